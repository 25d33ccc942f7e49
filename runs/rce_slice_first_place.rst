Slice: first placement at full size
===================================

The slice was synthesized from the complete RTL at ``MATCH_DEPTH`` 32 and taken
through floorplan, scan, clock gate check, global and detailed placement with
``make slice-place``. Timing was met at the slow corner with margin, but the
outline, sized by the plan's growth of 15% over the synthesized cell area, gave a
placed utilization of 53.2%, above the 52% that the routed slice must have.

Cause
-----

The slice holds 3,748 flops in 1,962 um² of synthesized cells, so the scan swap
alone adds 273 um² (14%). Repair in placement added another 4%, so the placed
area had already passed the plan's growth for scan, clock tree and repair
together.

Fix
---

The floorplan now estimates the routed cell area from the netlist: the exact
growth of each scan flop over its plain flop, 4% for repair in placement, and
6% more for the clock tree, hold and timing repair. The core is sized for 52%
with that area, the taps and the macros, at the plan's aspect.

Report lines
------------

::

  outline: synthesized 1962 um2, scan 273, placed 2325, routed 2464, macros 2583; core 102.384 x 95.040 um, die 106.704 x 99.360 um
  scan: 3748 flops swapped, 216 of them RVT beside register file pins
  clock gating: 523 gates, 3087 of 3748 flops gated (82.4%)
  scan chain 0: 937 flops, from u_io.in_hdr_q\[58\]$_DFFE_PP_ to u_io.cmd_data_q\[11\]$_DFFE_PP_
  Startpoint: u_filter.select_q[3]$_SDFF_PP0_
  Endpoint: u_filter.filter_entry_q[54]$_SDFFE_PP0P_
                                89.5   slack (MET)

Figures
-------

==========================  ==================  ==================
Figure                      plan's growth       growth by netlist
==========================  ==================  ==================
core (um)                   100.224 x 92.880    102.384 x 95.040
placed cells                12,916              12,963
placed cell area (um²)      2,320.8             2,324.8
utilization, placed         53.2%               51.0%
setup WNS, SS (ps)          +99.8               +89.5
setup TNS, SS (ps)          0                   0
hold WNS, SS, ideal (ps)    +23.5               +23.5
LVT / RVT / SLVT            1.6 / 98.4 / 0%     1.7 / 98.3 / 0%
==========================  ==================  ==================

Both runs place the peer row as four facing pairs on the south edge and the
descriptor and free-list macros at the east edge. The second run also gives the
placer the slice's routing layers (M2 to M6), which cost 6 ps. A global route of
the second placement, run as a probe and not kept, left 6 tracks of overflow,
the tightest spot in the pin channel of banks 6 and 7 at 90%.

Not checked yet
---------------

Clocks are ideal, so hold and the macro clock advance are not judged. The fast
corner was not loaded. The routed utilization rests on the 6% estimate until the
clock tree and routing stages exist. The macro views are typical only, so every
figure that passes through a macro is an estimate.
