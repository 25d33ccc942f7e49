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

Sign-off of that layout
-----------------------

A first sign-off run of the groups logic, timing, layout and decks failed only its equivalence check,
on three spare flops that had taken the clock nets of their gates by name: the resynthesized netlist
numbers its nets otherwise. ``scripts/spare_netlist.py`` now finds each spare flop's gate by the
registers that it clocks, and the check passed (6 of 6 items), with the owed register matched to
``spare_c02_flop_0``. The same run read the top alone at +11.2 ps hold at FF against release 1.3's
+11.5 ps, on release 1.3's worst path (``u_ctx_table.table_rst_n`` to the scan input of
``u_clock_div.table_rst_n``). Its capture clock, on the spine's tree, arrived 0.7 ps later, by the
coupling of the new wires, and review row Q8 lets no release lower the top's hold slack. The second
repair that the goal allows put a spare BUFx2 of cluster c03 (the nearest with a buffer left) on that
scan input: two nets and c03's tie net, 31 in all.

The final run
-------------

Thirteen spares are used and 31 nets routed. The router reported no violation, and the final stage's
checks found no antenna or routing fault::

    eco2: 13 spare cells used, 31 nets gain or lose a pin
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO DRT-9903] check_drc: 0 violations.

Flat timing equals release 1.3's at FF and in setup (``make eco2-flat-timing``)::

    PASS func slow: setup 57.4 ps, hold 35.4 ps
    PASS func fast: setup 248.7 ps, hold 13.5 ps
    PASS shift slow: setup 791.8 ps, hold 35.4 ps
    PASS shift fast: setup 895.5 ps, hold 13.5 ps

Every path through a used spare meets (``make eco2-paths``). The worst are the read data bit 0 at
+138.5 ps SS, the owed register's data at +209.3 ps SS and the scan hops at +25.3 ps FF. The AXI valid
inputs lose up to 30.6 ps at SS (``axi_wvalid`` +151.8 ps against +182.4 ps in release 1.3).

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

   The changed area of the final layout (x 79 to 151 um, y 101 to 123 um): the spine logic of the AXI
   block (left), cluster c02 (centre) and the c03 buffer (right), with the 31 routed nets highlighted
   over the cells (``flow/rce_top_1ghz_eco2/picture.tcl``).

.. list-table:: Top alone (sign-off) and flat
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3
     - release 1.4
   * - setup SS: top alone, flat
     - +69.8 ps, +57.4 ps
     - +69.2 ps, +57.4 ps
   * - hold FF: top alone, flat
     - +11.5 ps, +13.5 ps
     - +13.4 ps, +13.5 ps
   * - power, block (workload at TT)
     - 124.60 mW
     - 124.61 mW
   * - cells, spares unused
     - 20,884, 264
     - 20,884, 251
   * - nets rerouted (goal 31)
     - -
     - 31
   * - changed layers
     - -
     - M2 to M7, V1 to V6

Not done: the owed register's leaf was chosen before its slew with the new pin had been read; the
slew was read on the routed trials and the final layout.
