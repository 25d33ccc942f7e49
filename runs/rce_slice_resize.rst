Slice: register-file power and a wider core
===========================================

Two figures of the routed slice missed the specification: its static IR drop
in the last whole sign-off run, and its utilization.

IR drop
-------

The whole run on the slice of 00:39 read 0.82% of drop against the slice's
0.5%, worst at the descriptor macro::

  ir drop/VDD fail 0.82057 % (at most 0.5), 5.74 mV at u_desc.g_extra.u_ram.u_macro (105.824, 86.304)
  ir drop/VSS fail 0.80743 % (at most 0.5), 5.65 mV at u_desc.g_extra.u_ram.u_macro (105.824, 85.536)

The power list that the check feeds to the solver (``ir/VDD.tcl``) charged
every register file about 6 mW: 6.17 mW for each 128x64 bank and 5.97 mW for
the two smaller macros, 60 of the slice's 64.9 mW. The specification sets
1.2 and 1.0 mW. The rest came from the kit's Liberty views, which carry a
placeholder energy of 1.345 pJ at each edge of both clock pins (4.84 mW at
900 MHz) and 129 uW of leakage, and to which sign-off adds the configured
macro power.

Fix: ``make macro-views`` writes copies of the three views without power data
(``scripts/macro_power_views.py``, which refuses a view that has none), and
both sign-off configurations name them. Timing is the kit's, unchanged. A run
of ``--only power,ir`` on the same layout then read:

  power total pass 15.18 mW on the run test=workload, mode func, corner TT
  ir drop/VDD pass 0.354 % (at most 0.5), 2.48 mV at macro_clock_buffer1544 (92.016, 34.29)
  ir drop/VSS pass 0.34471 % (at most 0.5), 2.41 mV at macro_clock_buffer1536 (101.088, 93.42)

The grid was not changed.

Utilization
-----------

The routed slice filled 53.1% of its 106.704 x 99.360 um core against 52%.
The core width must stay a whole number of 0.432 um steps, so that the
slices' spine-edge pins keep to the top's tracks. Seven steps (3.024 um) give
a core of 109.728 um and 51.7%, with the same height, so the top's rows and
spine are unchanged and its die grows to 498.96 x 238.95 um.

Port budgets from flat timing
-----------------------------

The slice's port budgets were then set again from flat timing (see the
specification, Timing budgets): inputs 465 ps max and 0 min, outputs 710 ps
max and -35 ps min. Three faults followed on the first rebuild, each mended in
the flow:

- The register-file clock lead fell to 29.6 ps at FF (cts.tcl stops under
  30). The register tree's root now takes a third stage when the lead comes
  within 5 ps of 30, which gave 39.3 ps.
- ``ready`` and ``res_valid`` also feed slice logic, which stayed on the pin
  side of their new port buffers (``eco: 2 ports meet logic``). The logic now
  moves to the buffer's input.
- Sign-off read shift hold at -0.24 ps (``hdr_data[7]``) where the flow read
  +0.54 ps. The routed repairs now start under 3 ps.

The input hold budget of 0 added about 400 hold buffers and took the slice to
52.1%, so the core gained two more 0.432 um steps (110.592 um).

Figures
-------

=====================================  ==============  ==============  ==============
Figure                                 slice of 00:39  slice of 04:10  slice of 05:12
=====================================  ==============  ==============  ==============
core width (um)                        106.704         109.728         110.592
port budgets, in / out (ps)            450/20, 600/-10 450/20, 600/-10 465/0, 710/-35
utilization (routed)                   53.1%           51.7%           51.7%
cells                                  17,382          17,367          17,973
setup slack, SS (ps)                   +146.5          +137.9          +135.4
hold slack (ps)                        +11.8           +11.8           +11.4
hold buffers, share of cell area       3.2%            3.34%           4.36%
IR drop VDD / VSS                      0.82% / 0.81%   passed          0.32% / 0.36%
power (workload, TT)                   64.9 mW         15.2 mW         15.2 mW
DRC and router markers                 0               0               0
=====================================  ==============  ==============  ==============

The whole sign-off run on the slice of 04:10 passed 27 checks and failed only
on a pending row that no longer had a fault behind it (``rce_*:record``); it
wrote ``runs/signoff.csv``. The whole run on the slice of 05:12, on commit
284dd79 with the extended testbench, gave::

  PASS  mutants      2 of 2 items passed
        all pass 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
        control pass 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
  PASS  ir           drop/VDD 0.31743 % (at most 0.5), drop/VSS 0.35814 %
  PASS  record       16 of 16 items passed
  figures: bench_mpps=900.1 bench_latency_cycles=13 synth_cells=14143 die_area_um2=11914
    core_area_um2=10988 cell_area_um2=3035.9 power_mw=15.187 setup_slack_ns=0.13535 hold_slack_ns=0.011386
  SIGNOFF PASS rce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The IR figures of the 04:10 run passed but were not kept, because that run's folder was
emptied by the next run before it was read.
