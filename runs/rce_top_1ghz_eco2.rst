Top: ECO 2, fair AXI arbitration (metal-only)
=============================================

ECO 2 adds the owed read grant and the new ID to the routed 1 GHz top of release 1.3, from its spare
cells and with new metal only. The stages are ``flow/rce_top_1ghz_eco2/eco.tcl`` (netlist edits),
``route.tcl`` (the changed nets routed alone in a scratch session, then spliced) and ``final.tcl``
(checks and views). They start from ``build/rce_top_1ghz/final.odb``, rebuilt by ``make eco2-base``,
whose DEF and GDS matched ``runs/release_1_3_layouts.sha256`` (final DEF ``c38d4e5f...``, GDS
``e29d79d8...``). Each stage takes seconds to two minutes. The specification (ECO 2) describes the
mapping and gives the table of used spares.

Trials
------

Two trials of the mapping were routed before the sign-off goals were committed. The goals were set
from the mapping's count of nets that gain or lose a pin, not from a routed result, and were not
changed afterwards.

The first trial put the owed grant on ``spare_c02_flop_1``. Its scan input comes from
``spare_c02_flop_0``, which hangs on a gated ``clk_axi`` branch (``clknet_0__04103_``) that arrived
44 ps ahead of the free-running leaf at FF, and flat timing failed::

    FAIL func fast: setup 248.8 ps, hold -7.0 ps
    spare_c02_flop_1/SI (SDFHx1_ASAP7_75t_R)  275.4  268.4   -7.0 (VIOLATED)

The second trial took ``spare_c02_flop_0``, whose scan input comes from ``u_ctx_table.slice[22][1]``,
and passed at +8.7 ps, under the top's +13.5 ps flat in release 1.3 (review row Q8 allows no release
to lower it). In that trial the owed register's clear also read the read grant's AND4 gate beside the
ready registers, so the AXI inputs crossed the 30 um to the cluster twice, and the owed register's
data path kept +47.5 ps at SS, the worst of the top::

    Startpoint: axi_wvalid (input port clocked by axi_clk)
    Endpoint: spare_c02_flop_0 (rising edge-triggered flip-flop clocked by clk_axi)    47.5   slack (MET)

The mapping then took the clear from enabled and ARVALID at a spare NOR2 in the cluster (with a grant
owed, an idle sample with both high always grants the read), passed over a flop fed by its cluster's
other flop, and put a spare BUFx2 on the owed register's scan input. That mapping touches 27 nets, and
the goal of 31 (27, and four for two spare-buffer repairs) was committed (7b1228a). Its routed run kept
+11.4 ps flat at FF on the hop from the owed register to ``spare_c02_flop_1``, whose gated branch now
arrived after the leaf. The one repair that the goal allows for was made: the second spare BUFx2 on
that flop's scan input, one more net.

The final run
-------------

Twelve spares of cluster c02 are used and 28 nets routed. The router reported no violation, and the
final stage's checks found no antenna or routing fault::

    eco2 route: 22043 nets held, 28 to route
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO DRT-9903] check_drc: 0 violations.

Flat timing is release 1.3's to the tenth of a picosecond, and every path through a used spare meets
with room (``make eco2-paths``; the worst are the read data bit 0 at +252.4 ps SS and the scan hops at
+25.6 ps FF)::

    PASS func slow: setup 57.4 ps, hold 35.9 ps
    PASS func fast: setup 248.3 ps, hold 13.5 ps
    PASS shift slow: setup 791.8 ps, hold 35.9 ps
    PASS shift fast: setup 895.5 ps, hold 13.5 ps

The owed register's clock pin reads 35.5 ps of slew at SS (34.1 ps at the leaf's other pins, limit
70 ps) and arrives 505.1 ps after the clock source, 3.1 ps after the ready registers on the same leaf.
The ``clk_axi`` skew (51.9 ps) and insertion (532.2 ps) at SS are release 1.3's, and the clock check
passes at every corner in both modes.

Only M2 to M7 and V1 to V6 differ from release 1.3's GDS, and M1 keeps its mask (``make
eco2-gds-diff``)::

    changed layers: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    same mask: M1
    failing layers: none

.. figure:: ../doc/images/rce_top_1ghz_eco2_area.png

   The changed area: the spine logic of the AXI block (left) and cluster c02 (centre right), with the
   28 routed nets highlighted over the cells.

Sign-off
--------

A first sign-off run of the groups logic, timing, layout and decks failed only its equivalence check,
on three spare flops that had taken the clock nets of their gates by name: the resynthesized netlist
numbers its nets otherwise. ``scripts/spare_netlist.py`` now finds each spare flop's gate by the
registers that it clocks, and the check passed (6 of 6 items), with the owed register matched to
``spare_c02_flop_0``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3
     - release 1.4
   * - flat setup SS, hold FF (func)
     - +57.4 ps, +13.5 ps
     - +57.4 ps, +13.5 ps
   * - cells, spares unused
     - 20,884, 264
     - 20,884, 252
   * - nets rerouted (goal 31)
     - -
     - 28
   * - changed layers
     - -
     - M2 to M7, V1 to V6
