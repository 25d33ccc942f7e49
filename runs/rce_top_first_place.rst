Top: first placement of the spine
=================================

The spine was synthesized with the slices as black boxes and taken through
floorplan, power grid, scan swap, global placement, chain stitching and
detailed placement with ``make top-place``. The slices were stand-in views made
from the placed slice (``scripts/slice_abstract.py``): its outline and pins,
and a Liberty view that times each slice port at its budget. Timing is at the
slow corner with ideal clocks, so every figure here is an estimate.

The first run missed setup by 148 ps, all of it on the scan outputs in
functional mode.

Cause
-----

Each top chain ended on the second of its slice's chains, so ``scan_out[i]``
was driven from a slice output pin. The stand-in view gives that pin the whole
output budget of the slice (511 ps from the clock), and the wire from a corner
slice to the south pins then used up the 445 ps left by the port's own budget.

Fix
---

The stitching now splits each chain's spine segment in two halves, one ahead
of the slice's chains and one after them, so every chain starts and ends on
spine flops. A synchronizer's two stages are never split.

Report lines
------------

::

  Startpoint: g_slice[7].u_slice (rising edge-triggered flip-flop clocked by clk)
  Endpoint: scan_out[15] (output port clocked by clk)
      536.5  536.5 ^ g_slice[7].u_slice/scan_out[3] (rce_slice)
                     780.6   data arrival time
  worst slack max 30.26
  worst slack min 22.30

Figures
-------

==========================  ======================  ======================
Figure                      chains end in a slice   spine flops at both ends
==========================  ======================  ======================
die (um)                    469.584 x 230.310       469.584 x 230.310
channels (um)               11.664                  11.664
spine cells                 not recorded            12,335
spine cell area (um²)       not recorded            2,014
setup WNS, SS (ps)          -147.6                  +30.3
setup TNS, SS (ps)          -1,514.4                0
hold WNS, SS, ideal (ps)    +22.1                   +22.3
placement overflow          not recorded            0.0998
==========================  ======================  ======================

The floorplan check (``scripts/check_floorplan.py``) passes on the second
placement: slices R0 and MX in their rows and columns, channels of 11.664 um
under blockages with no logic in them, pins on their edges, and 16 chains that
each pass two chains of their slice. Not run: clock tree, routing and any check
with parasitics. The early sign-off run on the placed DEF passes lock,
placement (taps), constrained, exceptions and sdc; paths into the slices were
not judged there, since it is given no slice Liberty.

A later run followed the slice's larger outline (111.024 x 103.680 um, from
its own floorplan at a greater match depth). The top then measured
486.864 x 238.950 um with the same channels and spine band, 12,425 spine cells
in 2,022 um², setup +30.3 ps and hold +23.4 ps. The M7 strap pitch follows the
column pitch, and was rounded down to the 2 nm grid after pdngen refused the
exact quotient as 1 nm under its least pitch.
