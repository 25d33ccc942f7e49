Top: ECO 1
==========

ECO 1 adds the privilege check of peer reads and the new ID to the routed top of release 1.1. The
stage ``flow/rce_top_eco1/eco.tcl`` starts from ``build/rce_top/final.odb``, which the base flow
rebuilt from the checkout with eight threads byte for byte equal to release 1.1 (final DEF
``7e38b91c...``, GDS ``ee65367d...``). The edits were derived from the RTL patch and are listed in the
specification (ECO 1, Gate-level edits). Five trials of the stage were run while it was written, each
in seconds, and two partial sign-off runs decided its last two changes.

Trials of the stage
-------------------

The first trial made the eleven cells and routed the 25 nets that they touch. The router reported no
violation and the wiring check no fault. The cube query found the decode nets of the ID read::

    ID read terms: net9800 _05083_ _05121_ _01081_ _00807_
    new cell u_axi_regs.ar_prot[0]$_DFFE_PP_      SDFHx1_ASAP7_75t_R     at   86.076  105.840,  0.432 um from its aim
    nets touched by the edits: 25
    [INFO DRT-0199]   Number of violations = 0.

The second trial timed the result with ideal clocks and read a setup slack of 168.6 ps, far from the
base's 100.5 ps, because the stage read the constraints before setting ``::clock_tree_built``. The
stage sets it first, as the base stages do.

The third trial ran the base flow's hold repair as it stands. No end missed the 3 ps margin, yet the
repair padded ends of the unchanged design::

    [INFO RSZ-0033] No hold violations found.
    [INFO RSZ-9495] 257 endpoints meet hold too narrowly for coupling and variation. They are padded ...
    [INFO RSZ-0032] Inserted 218 hold buffers.

The ECO's repair now passes ``-hold_missed_only`` (``tools/eco_hooks.tcl``), so it pads only ends that
miss the margin. With the cells of release 1.1 locked and kept from resizing, it then added two
repeaters on the new port's long net, into the south slices' row, and changed the port buffer's
threshold flavour::

    [INFO RCX-0910] Routed: setup slack 100.455, total 0.000, hold slack 11.884, pins at or over limits 1.
    [INFO RSZ-0039] Resized 1 instances.
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    [INFO RSZ-0033] No hold violations found.

Sign-off's parasitics check then failed on the five nets of the new register::

    fail SS: 5 of 21953 loaded nets have no or partial parasitics (unrouted or open?): _00806_, clknet_0__04086_, eco1_ar_prot0_d, eco1_ar_prot0_n, net4173

The register had been created as ``u_axi_regs.ar_prot[0]$_DFFE_PP_``, while the database keeps the
brackets of every other register's name escaped, so the DEF named it in a form that the extracted
parasitics did not match. It is now created as ``u_axi_regs.ar_prot\[0\]$_DFFE_PP_``, and the check
passes.

Chain position
--------------

With the new register behind ``ar_prot[1]`` on its chain, sign-off's hold slack at FF fell from
release 1.1's +11.2 ps to +10.9 ps, on the new hop into the next flop, which sits on another clock
branch::

    0.0109 Startpoint: u_axi_regs.ar_prot[0]$_DFFE_PP_ Endpoint: u_axi_regs.reading$_DFFE_PP_
    0.0112 Startpoint: g_column[1].u_station.hdr_data_out[41]$_DFFE_PP_ Endpoint: g_column[1].u_station.hdr_data_out[1]$_DFFE_PP_

The new register's output drives only an inverter and the scan input, so it switches sooner than
``ar_prot[1]``'s, which drove that hop in release 1.1. The register now goes just ahead of
``ar_prot[1]``, so that both new hops stay on the branch of their clock gate, and the hop into
``reading`` keeps its release 1.1 driver. The worst hold is release 1.1's path again, +11.2 ps.
``make eco-paths`` times the ECO's paths flat, with the release 1.1 slices:

::

    PASS func  fast u_axi_regs.ar_prot[0]$_DFFE_PP_/D            setup    804.4 ps, hold     76.2 ps
    PASS func  fast u_axi_regs.ar_prot[0]$_DFFE_PP_/SI           setup   2120.9 ps, hold     32.3 ps
    PASS func  fast u_axi_regs.ar_prot[1]$_DFFE_PP_/SI           setup   2130.3 ps, hold     23.8 ps
    PASS func  fast u_axi_regs.reading$_DFFE_PP_/SI              setup   2104.6 ps, hold     13.1 ps
    PASS func  fast u_axi_regs.axi_rdata[0]$_DFFE_PP_/D          setup    671.3 ps, hold     81.9 ps
    PASS func  fast u_axi_regs.axi_rdata[1]$_DFFE_PP_/D          setup    703.2 ps, hold     54.2 ps
    PASS func  slow u_axi_regs.axi_rdata[0]$_DFFE_PP_/D          setup    260.2 ps, hold    184.6 ps

The shift mode gives the same hold figures. The path from ``axi_arprot[0]``, with a minimum input
delay of 0, keeps 76.2 ps of hold at FF.

Sign-off
--------

A whole sign-off run of ``signoff/rce_top_eco1.toml`` with ``--record`` on this layout took 70 min and
wrote the ECO's figures into ``runs/signoff.csv``::

    PASS  frozen       5 of 5 items passed, 98 s
    PASS  slack        36 of 36 items passed, 237 s
    PASS  equiv        6 of 6 items passed, 411 s
    PASS  bench        15 of 15 items passed, 1050 s
    PASS  rtl          6 of 6 items passed, 1114 s
    PASS  coverage     3 of 3 items passed, 1271 s
    PASS  mutants      2 of 2 items passed, 3446 s
    PASS  drc          3 of 3 items passed, 4168 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: cells_added=13 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=34
    SIGNOFF PASS rce_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The equivalence check proved all 3,082 registers' next states, 158 outputs and 1,552 macro inputs equal
to the patched RTL resynthesized, and the RTL check the same against the patched RTL. The mutant draw
and its survivors (10, 11, 21, 90, 101 and 102) are those of release 1.1, since the patch changes none
of the drawn expressions; sign-off's own proof of the survivors was again stopped for memory.

Figures
-------

The figures of release 1.1 are those of the release run's top, and of the working build whose figures
``runs/signoff.csv`` records; the ECO's come from the run above.

=====================================  ==================  ==================
figure                                 release 1.1         release 1.2
=====================================  ==================  ==================
cells added / removed / moved                              13 / 0 / 0
cells resized                                              0
nets rerouted                                              34
placed cells                           20,573              20,586
registers                              3,081               3,082
setup slack, SS, top alone             +117.2 ps           +117.2 ps
hold slack, FF, top alone              +11.2 ps            +11.2 ps
flat func setup SS / hold FF           +119.0 / +11.9 ps   +119.0 / +11.9 ps
flat shift setup SS / hold FF          +977.3 / +11.9 ps   +977.3 / +11.9 ps
hold buffers, share of cell area       6.64%               6.64%
power, workload run (TT)               112.07 mW           112.07 mW
spine clock / flops / logic            2.193 / 1.833 /     2.193 / 1.833 /
                                       2.463 mW            2.463 mW
``clk_axi`` insertion / skew, SS       509.2 / 31.1 ps     509.2 / 31.1 ps
wire length                            268,781 um          269,055 um
mutants, all / control draw            90% / 85%           90% / 85%
coverage, lines / branches             99.5% / 99.5%       99.5% / 99.5%
DRC and router markers                 0                   0
=====================================  ==================  ==================

Of the 13 cells, eleven are the edits and two are repeaters that the repair put on the port's net, which
runs about 100 um north from the south edge to the register block. No hold buffer was added, and the
power moved by less than 1 uW.

Sign-off counts 34 nets rerouted. A one-off comparison of the NETS sections of the two final DEFs found
35 nets whose wiring changed: the 25 that the edits touch (eleven of them new), the two new nets of the
repeaters, and eight nets that the edits did not touch (``_05400_``, ``axi_awaddr[14]``,
``axi_wdata[30]``, ``clknet_leaf_1_clk_axi_registers``, ``net7377``, ``net8100``, ``net8949``,
``net9151``), whose pins are unchanged. The router's first pass over the touched nets left ten markers
on M2 (eight spacing, two shorts) beside the new cells, and its next passes cleared them by moving
those neighbours::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 10.
    Metal Spacing        8
    Short                2
    [INFO DRT-0195] Start 3rd optimization iteration.
    [INFO DRT-0199]   Number of violations = 0.

So the aim that only touched nets are routed again was missed by these eight nets, one of them a leaf
net of the ``clk_axi`` register tree. Holding them, for example as special wires in a session of their
own, was not tried.

Checks of the project's own on the ECO'd top
--------------------------------------------

Each ran on the ECO'd top and the release 1.1 slices, and passed:

::

    PASS func slow: setup 119.0 ps, hold 31.9 ps
    PASS func fast: setup 338.4 ps, hold 11.9 ps
    PASS shift slow: setup 977.3 ps, hold 23.2 ps
    PASS shift fast: setup 1042.8 ps, hold 11.9 ps
    PASS func slow: taps within 6.6 ps, clock tree targets met
    ok    balance: 16 chains of 2405 to 2406 flops with their slice chains, within 1.0% of the mean 2405.1; a load takes 2406 shift cycles
    PASS  rce_top hold: 6.64% of cell area (2368 cells named hold<N>, ...), bar under 8%
    PASS rce_top chain 2 (scan_in[2] -> scan_out[2]): 2406 flops, 2 lockup latches, true, 2470 cycles compared
    rce_top scan shift: 18 passed, 0 failed
    rce_top xcheck: 4 passed, 0 failed

These are ``make eco-flat-timing``, ``eco-clock-check``, ``eco-check-floorplan``,
``eco-level-shares``, ``eco-scan-shift`` and ``eco-xcheck``. ``make eco-handoff`` wrote the manifest of
the set with the ECO'd top, ``make eco-paths-selftest`` saw the path report fail on the release 1.1
top, which lacks the register, and ``make eco-mutant-proofs`` proved the survivors on the patched RTL
(run record "Release 1.2" holds the run of every check on a clean clone).

Not checked
-----------

- The goals of the ECO (at most 24 cells added, none removed or moved, at most 40 nets rerouted) were
  written from the plan of eleven cells and 25 touched nets after the first trials of the stage, and
  before its first sign-off run.
- The patched bench's report lists checks that no bad input was seen to trip: the back-to-back
  stimulus check of ``prot_between_reads``, the order and OPEN response checks of
  ``write_with_unprivileged_read``, the CONTROL value, the zero read-backs after the core and the joint
  reset, and the response check for ARPROT 011, 101 and 111 in particular (it fired for 000).
- The model leaves out ARPROT changing after the handshake and the write served before the read,
  since it has no AXI timing.
- The four-state simulator was not run on the patched bench; the four-state check of the netlist
  (``make eco-xcheck``) was.
- The GDS of the ECO'd top was not written twice for ``gds-repeat``; it is written by the same merge
  script as the base top's, which that check covers.
- Sign-off's own equivalence try of the mutant survivors was killed for memory, as in release 1.1.
