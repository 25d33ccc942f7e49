Top: H-tree, routing and flat timing
====================================

The placed top was taken through the clock tree, routing, the routed ECO stage
and the final write with ``make top-final``, first on the stand-in slice views
and then on the routed slice's LEF and Liberty views. Flat timing and the
clock check (``make flat-timing clock-check``) read the top's and the slice's
final netlists with their extracted parasitics.

H-tree
------

``flow/rce_top/htree.tcl`` finds the clock port and the eight slice clock pins,
and derives the nodes from them: the spine's mid line halfway between the two
rows of taps, the column centres, the quarter points between column pairs and
the centre. BUFx16f buffers are placed at the nodes, and the wires are kept to
M7 for the trunk and the legs and to M6 along the spine. The slice taps
arrived within 4 ps of one another on every run.

The spine's registers first hung on one root for each column, and the tree
builder balanced the gated registers only against their own gate. Registers
behind a gate came 60 to 150 ps after the ungated ones, and the registers of
the column roots differed by 50 ps among themselves. Each column centre now
drives separate roots for registers, clock gates, port registers and the gates
in front of port registers. After the local trees are built, each root is
delayed by BUFx4 cells until the mean arrival of its registers meets the
latest root or the slices' port registers, whichever is later. The slice's
latency is read from its Liberty view (``max_clock_tree_path`` at the sharpest
edge, 220.6 ps at the slow corner).

The divider's clock gate was first clocked from its column centre. The
clk_axi tree behind it is six levels deep, so its registers came 110 ps after
the clk registers, and hold repair spent about 240 buffers on scan links from
clk to clk_axi flops. The gate is now clocked from the end of the trunk and
delayed with the other roots. A first try fed it from the trunk near the gate
itself; the long branch loaded the trunk and moved every tap 60 ps later.

Hold buffers
------------

The first routed top on the slice's views held 2,704 hold buffers, 7.9% of
the spine's cell area, and the next one 2,203 (6.3%). Three causes were found:

- Repair at global route with a hold margin of 10 ps, and later 2 ps, padded
  about 1,000 endpoints that met hold. Hold repair now runs after the tree and
  on the routed, extracted top only, with a margin of -0.1 ps, which stops the
  padding of ends that already meet.
- Port registers sat on gated trees that came up to 76 ps after the mean
  arrival that their budgets count from. They now hang on their own roots.
- Input ports reached their registers through a single gate. A buffer is now
  put on every port (``buffer_ports``), which also gives sign-off its port
  buffers.

The scan enable was a constant in the flow's constraints, so no repair looked
at its net, and 88 of its pins were over the 320 ps slew limit at the slow
corner. The flow now reads the functional constraints with the scan enable
left free.

Figures
-------

Top-only timing below uses the slice's Liberty views, at each corner in a
session of its own, with estimated wires up to global route and extracted
parasitics after. Flat timing and the clock check read both levels' netlists
and parasitics.

==============================  ====================  ====================
Figure                          second routed top     final
==============================  ====================  ====================
spine cell area (um²)           2,838                 2,801
hold buffers, share of area     2,203, 6.3%           1,326, 4.0%
setup WNS SS / FF, routed (ps)  +122.8 / +354.4       +114.3 / +343.7
hold WNS SS / FF, routed (ps)   +38.1 / +10.6         +24.2 / +3.0
router DRC markers              0                     0
tap spread SS / FF (ps)         4.3 / 3.4             3.9 / 3.7
flat setup SS / FF (ps)         not run               +116.5 / +332.6
flat hold SS / FF (ps)          not run               +24.3 / +2.9
==============================  ====================  ====================

Stages of the final run, top-only, worst slack in ps (setup / hold):

===========  ===============  ===============
Stage        SS               FF
===========  ===============  ===============
placed       +9.2 / +47.9     +354.9 / +17.9
cts          +33.5 / +30.1    +343.2 / +7.4
global rte   +49.2 / -7.2     +342.2 / -11.6
routed       +114.3 / -3.9    +343.7 / -9.9
eco          +114.3 / +24.2   +343.7 / +3.0
final        +114.3 / +24.2   +343.7 / +3.0
===========  ===============  ===============

Global routing ended with no edge short of tracks (85 edges over the adjusted
capacity, each with free tracks). Detailed routing ended with 0 markers.

Clock check, final layout, functional mode:

===========================  ========  ========  ========  =====
Figure                       SS        TT        FF        limit
===========================  ========  ========  ========  =====
tap arrival spread (ps)      3.9       4.0       3.7       20
insertion, clk (ps)          535.8     383.7     297.6     595
insertion, clk_axi (ps)      605.6     428.2     328.6     714
skew over clk registers      64.5      36.0      26.5      100
===========================  ========  ========  ========  =====

Report lines
------------

::

  htree: taps 270.0 to 274.1 ps, slice port latency 220.6 ps, target 492.9 ps
  htree: clk_ports_0_buffer mean 496.5 ps after 6 delay buffers
  PASS func slow: setup 116.5 ps, hold 24.3 ps
  PASS func fast: setup 332.6 ps, hold 2.9 ps
  PASS func slow: taps within 3.9 ps, clock tree targets met

Both project checks were seen to fail on bad inputs: flat timing on a clock
period cut by half (setup -788.2 ps), and the clock check on limits of 0.1 ps
for the taps, 1 ps of skew and 100 ps of insertion, where it named all three
misses.

Not checked
-----------

The skew and insertion figures of the H-tree stages were balanced on
placement estimates; only the extracted figures above are measured. The
slice's own hold margin (4 to 6 ps worse flat than alone) shows in the fast
corner's +2.9 ps, which is the smallest margin of the flat run.
