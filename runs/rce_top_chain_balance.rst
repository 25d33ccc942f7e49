Top: scan chain balance
=======================

On the signed-off top the 16 scan chains held 2,301 to 2,545 flops, so a load
took 2,545 shift cycles against a mean of 2,405. Each chain's spine segment was
cut from the flops of its own slice column, and the columns hold very
different numbers of spine flops: 1,328 in column 0, 361 in column 1, 1,032 in
column 2 and 359 in column 3 (from the stitch lines of the placement log).
Chains in columns 0 and 2 took 258 to 332 spine flops each, those in columns
1 and 3 only 89 to 91.

Fix
---

``flow/rce_top/stitch.tcl`` now sorts all 3,080 spine flops west to east and
cuts them into 16 segments of 192 or 193 flops, which the chains take in column
order (2c, 2c+1, 2c+8 and 2c+9 for column c). A cut falls at the flop boundary
nearest its share and never between a synchronizer's two stages, and the
second stage still follows the first on the chain. The slice's four chains
hold 1,106, 1,106, 1,106 and 1,107 flops, so the even chains pass 2,212 slice
flops and the odd chains 2,213. With 193 spine flops on the even chains and
192 on the odd ones, every chain holds 2,405. The segments of columns 1 and 3
lie partly in the neighbouring columns (x from the first placement, before
the timing-driven pass)::

  scan chain 2: 193 spine flops at x 54.5 to 91.9 um and two lockup latches around g_slice\[1\].u_slice chains 0 and 1
  scan chain 11: 192 spine flops at x 127.9 to 176.0 um and two lockup latches around g_slice\[5\].u_slice chains 2 and 3
  scan chain 14: 193 spine flops at x 369.6 to 469.0 um and two lockup latches around g_slice\[7\].u_slice chains 0 and 1

Check
-----

The floorplan check adds each top chain's spine flops to the slice chains it
passes, traced in the slice layout of the same stage, and requires every chain
to lie within 1% of the mean. Lockup latches are not counted, as they add no
shift cycle. On the signed-off top it fails::

  MISS  balance: 16 chains are more than 1.0% (24.1 flops) off the mean 2405.0: chain 0 2544, chain 1 2545, chain 2 2301, ...

The selftest writes a copy of the built top with 60 spine flops moved from
chain 0 into chain 1, and requires the check to fail it on balance alone::

  MISS  balance: 2 chains are more than 1.0% (24.1 flops) off the mean 2405.0: chain 0 2345, chain 1 2465

Runs
----

In one build the top was synthesized and placed with the old stitching at
14:51, then placed with the new stitching at 14:56, routed at 14:59 and taken
to the final stage at 15:02. The old stitching was also rerun to detailed
route at 14:59 in a separate build on the same RTL. Its routed wire length equals that of the signed-off top to the
micron, so the first column below is the signed-off layout. The slice was not
rebuilt, and every figure is taken with the signed-off slice. On the final top
of 15:02 ``check-floorplan``, ``check-floorplan-selftest``, ``scan-shift`` and
``scan-shift-selftest`` passed (``FLOORPLAN_STAGE=final``)::

  rce_top: 17 targets met, 0 missed
  ok    balance: 16 chains of 2405 to 2405 flops with their slice chains, within 1.0% of the mean 2405.0; a load takes 2405 shift cycles
  rce_top scan shift: 18 passed, 0 failed

=====  ======================  ======================  ===================
Chain  Spine flops, old/new    Chain flops, old/new    Segment x (um)
=====  ======================  ======================  ===================
0      332 / 193               2,544 / 2,405           5.3 to 15.5
1      332 / 192               2,545 / 2,405           15.5 to 25.5
2      89 / 193                2,301 / 2,405           54.5 to 91.9
3      90 / 192                2,303 / 2,405           91.9 to 109.9
4      258 / 193               2,470 / 2,405           176.2 to 256.4
5      258 / 192               2,471 / 2,405           256.4 to 275.5
6      89 / 193                2,301 / 2,405           304.2 to 319.7
7      90 / 192                2,303 / 2,405           319.9 to 369.5
8      332 / 193               2,544 / 2,405           25.5 to 36.1
9      332 / 192               2,545 / 2,405           36.1 to 54.5
10     91 / 193                2,303 / 2,405           110.0 to 127.8
11     91 / 192                2,304 / 2,405           127.9 to 176.0
12     258 / 193               2,470 / 2,405           275.6 to 288.7
13     258 / 192               2,471 / 2,405           288.8 to 304.2
14     90 / 193                2,302 / 2,405           369.6 to 469.0
15     90 / 192                2,303 / 2,405           469.6 to 496.1
=====  ======================  ======================  ===================

===================================================  ======================  ======================
Figure                                               Old stitching           New stitching
===================================================  ======================  ======================
shift cycles for one load (longest chain)            2,545                   2,405
cycles of the shift simulation                       5,154                   4,874
scan link length, placed (um)                        14,915                  15,521
scan link length, final (um)                         15,783                  16,355
first global route, over adjusted capacity           17 tracks on 17 edges   15 tracks on 15 edges
incremental global route after repair, the same      43 tracks on 43 edges   56 tracks on 53 edges
detailed route violations                            0                       0
routed wire length (um)                              275,853                 272,888
top setup, final stage (ps)                          +84.1                   +69.1
top hold, final stage (ps)                           +2.4                    +2.6
===================================================  ======================  ======================

The scan link length is the sum of the Manhattan distances between successive
elements of every chain (cell centres, the scan ports, and the slices' scan
pins taken at the centre of their spine edge). It was computed by a one-off
script outside the repository and is an estimate of the scan wiring, not a
routed length. The segments that reach into the neighbouring columns cost
about 4% of scan wiring. The top's setup slack fell by
15 ps with the changed placement. The worst path was not examined.

Not run
-------

Sign-off, the GDS merge, the clock check, flat timing and the unknowns check
were not run on this top. The shift simulation ran with the signed-off slice's
netlist only. If the slice's flop count changes, the top's chains move apart
by a flop or two, which the 1% bound (24 flops) allows.
