Top: static IR drop
===================

The top's share of the static drop is 2.5% of the 0.7 V supply. Sign-off's
``ir`` check feeds each rail at the bumps (``signoff/rce_top.bumps.toml``,
written by ``scripts/bumps.py`` from the grid's DEF) and draws the power of the
workload on the final netlist. The eight slices take 64.9 mW each, 519 of the
527 mW, so the drop is set by the path from the bumps to the slices' M6 supply
pins.

Cause
-----

The last whole run, on the routed top of 00:56, read 4.00% on VDD and 3.26%
on VSS, worst at the slices of the east (VDD) and west (VSS) columns::

  Net              : VDD
  Worstcase IR drop: 2.80e-02 V
  Percentage drop  : 4.00 %
  g_slice\[3\].u_slice,VDD,M1,427.4640,55.4370,0.671981

The segment currents in ``ir/VDD.current.csv`` show where the current goes.
The analysis takes a block's current from the middle of each of its supply pin
shapes (the solver joins one node at the middle of each shape to the block's
load), and the slice's pins are 0.288 um M6 strips across its whole width. On
the middle strips of slice 3, 3.3 mA came in along the 3.4 um of M6 from the VDD strap
at x 424.09 um and 1.6 mA along the 7.8 um from the one at 435.24 um, while
the strip's outer segments carried under 0.1 mA. At 1.32 ohm/um, those short
M6 runs alone hold about 15 mV.

To find each layer's part, the sign-off's own analysis script was run again
on the same database with one group of layers given almost no resistance:

================================  ==========
Layers made ideal                 VDD drop
================================  ==========
none                              4.00%
M8, V8, M9                        2.57%
V6, M7, V7                        3.33%
M5, V5, M6, V6                    0.45%
================================  ==========

So most of the drop is the M6 run inside the slices' pins, between the regular
M7 straps (one a rail every 11.15 um) and the middle of each pin. M8 and M9,
1.6 um straps at one a rail every 8 um, hold most of the rest.

Fix
---

``flow/rce_top/pdn.tcl`` now has, over each slice column, a second pair of M7
straps that straddles the slice's centre line, VDD to the west and VSS to the
east, 0.4 um apart. The gap leaves the track at the centre line, where each
slice's clock leg runs up from the spine, and the regular M7 pattern is
unchanged. M8 and M9 are 2 um wide, the widest the deck allows, on a 6.4 um
pitch with 1.2 um between them, and the bump file was written again from the
new grid (a 16 um pad now covers two or three M9 straps of its rail, and there
are 540 feed points a rail for 72 bumps). M7 is kept at 0.544 um, the widest
width of the technology's width table.

Each candidate was laid on the floorplan stage's database and analyzed with
the sign-off's script and the power of the run of 00:56. The kept grid is the
last row:

==================================================  ========  ========
Grid                                                VDD       VSS
==================================================  ========  ========
as routed (check of the method)                     4.00%     3.26%
centre pair 0.544 um, 0.256 um apart                2.52%     -
centre pair 1.2 um                                  2.24%     1.84%
centre pair 1.2 um, M8/M9 2 um on 8 um              1.65%     1.53%
centre pair 1.2 um, M8/M9 2 um on 6.4 um            1.30%     1.38%
centre pair 0.544 um 0.256 apart, M8/M9 6.4 um      1.58%     -
centre pair 0.544 um 0.4 apart, M8/M9 6.4 um        1.63%     1.72%
==================================================  ========  ========

The 1.2 um centre straps were dropped, because M7 allows no width over
0.544 um. Straps in the slices' own macro grid, which would keep them out of
the spine, took the regular M7 straps off the slices and were not kept.

Figures
-------

The grid was rebuilt from its stage with ``make top-final top-gds`` (router
markers 0, slow-corner setup +96.2 ps and fast-corner hold +2.9 ps at the final
stage, against +114.3 and +3.0 before), the bump file was written again with
``scripts/bumps.py``, and the check was run with ``signoff run
signoff/rce_top.toml --only power,ir --out build/signoff/top_ir``::

  PASS  power        3 of 3 items passed, 183 s
  FAIL  ir           2 of 3 items passed, 460 s
          fail pending/*: nothing fails under the pending row rce_top:ir: remove the row
  figures: power_mw=526.57

Both drop items passed. The one failure is the open row of the pending list,
which no longer has anything under it.

============================  ==============  ==============  =====
Figure                        before (00:56)  after (03:00)   limit
============================  ==============  ==============  =====
power (mW)                    527             526.6           -
VDD drop                      28.0 mV, 4.00%  11.4 mV, 1.63%  2.5%
VSS drop                      22.8 mV, 3.26%  12.1 mV, 1.73%  2.5%
worst place, VDD              slice 3         slice 7         -
feed points a rail            432             540             -
============================  ==============  ==============  =====

Not checked
-----------

Current density is not judged: the kit gives no limits. The slice's own drop
comes on top of the top's share and is judged in the slice's run.
