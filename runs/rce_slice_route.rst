Slice: clock tree, routing and hand-off views
=============================================

The placed slice was taken through the clock tree, repair at both corners,
global and detailed routing, the ECO stage, fill and the final write with
``make slice-final slice-gds slice-views``. Timing was met at the slow and fast
corners on extracted parasitics in both modes, and the router left no marker.
Four runs decided the flow's shape. Each is described below.

Register file clock branch
--------------------------

The tree builder was first run with the register file clock pins taken off the
tree and then placed back on an earlier tree net. A buffer at each macro drives
50 fF (two 25 fF clock pins). Where the buffer stood at the tap, the wire to the
pins cost 30 to 65 ps at the fast corner, and where it stood at the pins, the
tap's long wire cost about 10 ps. Taps on second-level nets gave a lead of only
15 ps over the registers' mean at the fast corner, and taps on the root net
slowed the root, which raised the registers' skew from 14 to 32 ps.

The branch now starts at the clock port. Three trunk buffers (west and east
halves of the peer row, and the descriptor and free-list macros) feed one buffer
at each macro's clock pins, and two buffers ahead of the register tree's root
delay the registers. The macro branch has mostly wire delay, which changes
little between corners, so the lead is about twice as large at the slow corner
as at the fast one.

======================================  ============  ============
Estimate after the tree (ps)            branch on     branch from
                                        root net      the port
======================================  ============  ============
register skew, fast corner              31.8          13.5
register mean arrival, slow corner      209.0         237.2
macro pin lead over the mean, fast      32.1          38.0
macro pin lead over the mean, slow      70.7          90.5
======================================  ============  ============

Peer macro pin access
---------------------

The first detailed route left 604 markers, all at the pin edges of banks 1
and 7 (and a few at banks 0, 2 and 6), after six rounds with no further gain.
The pins are 24 nm squares on M4 at the macro's edge, and the macro's supply
bars start 48 nm inside it. An M5 track 4 nm inside the pin edge led the router
to drop vias onto the pins there, which broke spacing to the bars; banks 3
and 5, whose pin edges fell 12 and 28 nm from a track, routed clean. The peer
row now places every pin edge at a fixed offset from the M5 tracks (channels of
9.872 um), and the detailed route stage blocks V4 and M5 over the free strip
inside each pin edge while it routes.

::

  [WARNING DRT-9910] 604 violations are left after 6 rounds; this layout does not close.
  violation type: Lef58EolKeepOut
          srcs: net:_03161_ net:VDD
          bbox = (20.5040, 2.6400) - (20.5210, 2.6400) on Layer M4

===========================  ==============  ==============  ==============
Detailed route               first           pin edges off   and V4/M5 kept
                                             the tracks      out of the strip
===========================  ==============  ==============  ==============
markers at the end           604             3 (17 in a      0
                                             second run)
rounds                       6               23              7
wall time                    17 s            324 s           6 s
markers after the ECO stage  not run         0 (and 3)       0
===========================  ==============  ==============  ==============

Shift mode hold
---------------

The first whole sign-off run failed hold in shift mode at every corner, by
15.5 ps at the slow corner (``hdr_data[28]`` to ``u_io.in_hdr_q[28]``, 107
endpoints at the fast corner). Shift mode gives the ports a minimum delay of
0 ps, against 20 ps in function mode, and function-mode repair never sees these
paths. A shift-mode hold pass now follows the repair after the tree and the ECO
stage, on placement estimates and on extracted parasitics respectively.

::

  fail hold/shift/SS: -0.015483 ns (at least 0), hdr_data[28] to u_io.in_hdr_q[28]$_DFFE_PP_/D; 20 of 10746 endpoints miss

Port buffers
------------

The same run found six data ports that met logic with no buffer between
(``cmd_valid``, ``hdr_data[0]``, ``hdr_op[0..2]`` and one more). The repair
stage then put a buffer on every port whose net reached anything but a register
or a buffer (130 ports), and the second whole run still found ``hdr_valid``
meeting its clock gates directly: setup repair at global route had taken a
buffer out behind the port. Marking the ports' nets dont_touch kept the buffers
but stopped hold repair at the inputs, and hold then missed by 56 ps at the slow
corner, so that was dropped. Setup repair after the tree now keeps buffers
(``-skip_buffer_removal``), the global route stage puts back any port buffer
that is missing (three were), and the ECO and final stages stop on a port that
meets logic. The ECO and shift-mode stages also stop on negative slack or a
router marker, since the dont_touch run had passed through them with hold
failing. Each of these checks was seen to fail on a copy of the final layout
with the ``hdr_valid`` buffer taken out, or with 100 ps of hold uncertainty.

Figures
-------

All figures are from the stage logs of the final flow. Timing figures through a
register file rest on its typical-only view and are estimates.

====================  =========  =========  =========  =========  =========
Stage                 setup SS   setup FF   hold SS    hold FF    time (s)
====================  =========  =========  =========  =========  =========
tree (before repair)  +41.3      +324.9     -52.7      -21.2      3
repair                +149.3     +333.9     +23.3      +11.6      5
shift hold, placed    (shift)               +21.6      +12.1      2
global route          +118.6     +335.4     +25.8      +11.6      5
detailed route        +141.2     +343.0     +19.9      +11.8      7
ECO (function)        +141.2     +343.0     +19.9      +11.8      2
ECO (shift hold)      (shift)               +37.2      +12.3      5
final, extracted      +141.2     +343.0     +37.2      +12.3      2
====================  =========  =========  =========  =========  =========

Setup and hold are in ps and TNS is 0 at every stage after repair. Global
routing ended with no overflow. The final slice holds 17,382 cells in
2,992.0 um² (53.1% of the core with taps and macros), of which 1,171 hold
buffers take 3.19% of cell area. Cells are 93.3% RVT and 6.7% LVT (clock tree
buffers among them), with no SLVT. Fill, the final write, the GDS merge and the
three timing views take 2, 2, 12 and 2 s each.

==========================================  ============  ============
Clock (routed, extracted)                   slow          fast
==========================================  ============  ============
register mean arrival (ps)                  231.2         131.9
register arrival range (ps)                 222.0-240.1   124.8-138.7
register skew (ps)                          18.1          13.9
farthest register from the mean (ps)        9.2           7.1
register file pin lead over the mean (ps)   109.4         57.0
==========================================  ============  ============

Not checked
-----------

The hand-off Liberty views were written but not read back into a top-level
session here. The routed slice was not simulated. The macro lead at the slow
corner is about 50 ps above the plan's figure. Setup through the peer macros
was met by a wide margin, but the lead was not tuned down.
