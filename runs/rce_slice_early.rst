Slice: first early sign-off run
===============================

``make slice-early`` ran sign-off's early checks on the placed DEF. Lock, tap
placement, exceptions and the constrained check passed in both modes. The
``sdc`` check failed on every port: the slice's configuration had no
``[[timing.port]]`` entry, so the SDC's budgets, driver and load had nothing to be
held against.

::

  FAIL  sdc          12 of 20 items passed, 31 s
        fail input_delay/func: cmd_data[0], cmd_data[10], cmd_data[11] and 189 more: no [[timing.port]] gives input_ns (the SDC has [0.03, 0.6] ns as written at SS)
        fail driver/func: clk, cmd_data[0], cmd_data[10] and 190 more: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver

Fix
---

The configuration needs entries for the slice budgets: inputs at 0.03 ns least
and 0.6 ns most, outputs at 0 and 0.6 ns in ``func``, 0 to 40% of the period in
``shift``, and the BUFx4 driver with a 5 fF load. The SDC already gives these
figures, counted from the mean clock arrival at the registers.
With these entries added to a scratch copy of the configuration, the early run
ended in SIGNOFF PARTIAL, the best verdict of an early run, in 45 s. Once the
configuration carried them, ``make slice-early`` gave the same verdict with the
lock check passing too (5 of 5 groups, 46 s).

==================  ===========  ==========================
Check               before       with the port entries
==================  ===========  ==========================
lock                pass         not compared (no lock copy)
placement (taps)    pass         pass
exceptions          pass         pass
constrained         pass         pass
sdc                 fail (8)     pass (20 of 20)
==================  ===========  ==========================

The scratch copy lay outside the checkout, where no locked copy of the limits
was found, so the lock check was not applicable there.
