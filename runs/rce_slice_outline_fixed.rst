Slice: outline fixed at 36 match entries
========================================

With ``MATCH_DEPTH`` at 36 in the package, the slice was synthesized and placed
again, and its outline was fixed so that the top can plan around it. The core is
106.704 x 99.360 um inside a die of 111.024 x 103.680 um (a margin of 2.16 um).
It holds the routed cells, estimated from the synthesized netlist as in the
first placement, with the taps and the macros at 52%.

The RTL moved twice during these runs (versions of 23:05 and 23:11 UTC, which
changed the filter, the peer table and the slice's top). The fixed outline took
both: the estimate printed by the floorplan went from 52.4% to 52.1% routed.

Report lines
------------

::

  outline: synthesized 2289 um2, scan 323, placed 2716, routed 2879, macros 2583; core 106.704 x 99.360 um, die 111.024 x 103.680 um; routed utilization about 52.1%
  peer row: pin channels 9.936 um
  scan: 4425 flops swapped, 235 of them RVT beside register file pins
  clock gating: 614 gates, 3620 of 4425 flops gated (81.8%)
  scan chain 3: 1107 flops, from u_posts.queue_q\[1\]\[87\]$_DFFE_PP_ to u_io.out_data_q\[96\]$_SDFFE_PP0P_
  Startpoint: rst_n (input port clocked by clk)
  Endpoint: u_posts.removed_q[0]$_SDFF_PP0_
                               102.6   slack (MET)

Figures
-------

==========================  ==================  ==================  ==================
Figure                      32 entries          36 entries, 23:05   36 entries, 23:11
==========================  ==================  ==================  ==================
synthesized cells           12,058              14,692              14,033
registers                   3,748               4,343               4,425
core (um)                   102.384 x 95.040    106.704 x 99.360    106.704 x 99.360
placed cells                12,963              15,709              15,122
placed cell area (um²)      2,324.8             2,747.8             2,720.6
utilization, placed         51.0%               50.8%               50.6%
setup WNS, SS (ps)          +89.5               +60.2               +102.6
setup TNS, SS (ps)          0                   0                   0
hold WNS, SS, ideal (ps)    +23.5               +23.5               +23.6
LVT / RVT / SLVT            1.7 / 98.3 / 0%     1.5 / 98.5 / 0%     1.2 / 98.8 / 0%
==========================  ==================  ==================  ==================

At 23:05 the worst paths ran from the forwarding select of the filter into its
entry register (the peer loop). At 23:11 the filter's loop had been rebuilt and
the worst path is the reset port into the post queue, through the reset's
buffer tree, with 0.6 ns of input budget.

Not checked
-----------

The 6% growth for the clock tree and repair is still an estimate, so the routed
utilization is known only after routing. Clocks are ideal.
