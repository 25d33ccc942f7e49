Both levels: whole sign-off runs that pass
==========================================

The slice of 05:12 and the top of 05:50 were judged by whole sign-off runs
from a clean work tree of commits 284dd79 (slice) and 2df38cf (top), one run
at a time, with the testbench of 62109b4 and the slice budgets of efbd3af.
Both give SIGNOFF PASS. The top's run took 67 minutes with ``-j 4``, the
slice's about 30.

Report lines
------------

Slice::

  PASS  mutants      all pass 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
  PASS  ir           drop/VDD 0.31743 % (at most 0.5), drop/VSS 0.35814 %
  PASS  slack        setup/func/SS 0.13535 ns; hold 0.011386 ns
  SIGNOFF PASS rce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top::

  PASS  slack        setup/func/SS pass 0.093154 ns (at least 0), scan_lockup_15_in/Q to g_slice[7].u_slice/scan_in[2]
                     hold/func/FF pass 0.001754 ns (at least 0), u_axi_regs.w_data[4]$_DFFE_PP_/QN to u_axi_regs.op_base[7]$_DFFE_PP_/SI
  PASS  mutants      all pass 90 % (at least 85), 27 of 30 caught
                     control pass 85 % (at least 70), 17 of 20 caught
  PASS  coverage     lines 99.532 % (851 of 855), branches 99.492 % (392 of 394)
  PASS  ir           drop/VDD 0.42214 % (at most 2.5), 2.95 mV at g_slice[6].u_slice (314.496, 183.513)
                     drop/VSS 0.37243 % (at most 2.5), 2.61 mV at g_slice[3].u_slice (441.072, 55.053)
  PASS  power        129.5 mW on the run test=workload, mode func, corner TT
  PASS  equiv        3081 of 3081 registers, 1552 of 1552 macro inputs proved equal to the synthesised netlist
  PASS  drc          ran 258 rules on 245 of the die's 1224 windows
  PASS  levels       build/signoff/rce_slice/report.json says PASS
  PASS  goals        bench_mpps 900.1 (at least 900), bench_latency_cycles 13 (at most 14)
  SIGNOFF PASS rce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures
-------

======================================  ==============  ==============
Figure                                  rce_slice       rce_top
======================================  ==============  ==============
setup slack, SS (ps)                    +135.4          +93.2
hold slack, FF (ps)                     +11.4           +1.8
cells placed (fill and taps aside)      17,973          20,926
utilization                             51.7%           85.9% (slices
                                                        as macros)
power, workload at TT (mW)              15.2            129.5
IR drop VDD / VSS                       0.32% / 0.36%   0.42% / 0.37%
mutants caught, all draw                30 of 30        27 of 30
DRC and router markers                  0               0
======================================  ==============  ==============

The top's setup figure is the lockup latch that feeds slice 7's scan input in
function mode. Its hold figure is a scan path between two AXI registers.

Not judged here
---------------

- The top's run reads the slices through their Liberty views, so paths inside
  the slices are left to the slice's run and to flat timing (``make
  flat-timing``: func setup +91.7 ps SS, hold +2.4 ps FF on the same layouts).
- The DRC deck ran on 245 of 1224 windows, as sign-off draws them, and 255,378
  markers of 14 rules that stock blocks break too were not judged.
- The top's mutant check could not try its three survivors for equivalence,
  since its proof was killed for memory (``yosys exited with -9``). The
  survivors' reasons are in ``runs/rce_top_mutants.rst``.
- Sign-off's clock skew figure for the top's own registers is 102.9 ps, with
  the ``clk_axi`` registers counted; the limits set no bar on it. The
  project's clock check measures 54.5 ps over the core clock's flops and
  103.5 ps over the ``clk_axi`` flops.

The project's own checks
------------------------

Each target of ``make signoff``'s check list then ran on the same layouts,
with its self-test, and passed::

  flat-timing         PASS func slow: setup 91.7 ps, hold 15.3 ps; func fast: setup 326.2 ps, hold 2.4 ps
                      PASS shift slow: setup 974.9 ps, hold 15.3 ps; shift fast: setup 1042.8 ps, hold 2.4 ps
  clock-check         taps within 1.9 ps (SS), 2.9 ps (FF); clk insertion 544.7 ps, skew 54.5 ps;
                      clk_axi insertion 574.6 ps (clk_axi spread 103.5 ps, reported)
  slice-budgets       PASS 2472 slice pins within the budgets, at the slow and the fast corner
  check-floorplan     rce_slice: 13 targets met; rce_top: 16 targets met
  level-shares        SLVT 0% at both levels; hold buffers 4.36% and 4.47%; slice 51.67%
  scan-shift          4 slice chains and 16 top chains pass
  xcheck              both levels: every control output known after the minimum reset

``make signoff`` was then run as one command on a clean clone of commit
b49178f, with an empty build folder. It rebuilt both levels (their final DEFs
equal byte for byte to the ones above), ran both whole sign-off runs and every
check with its self-test, and ended::

  SIGNOFF PASS rce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS rce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  signoff: every level and check passed

In that run the top's record check compared its figures with
``runs/signoff.csv`` and passed, so 30 checks passed against 29 before.
