Tops: ECO 3, AXI outputs in a joint reset and posts at an AXI reset
===================================================================

Two faults of the spine, present since release 1.1, were seen in simulation of the RTL of releases
1.2 and 1.4. A response that the master held with BREADY or RREADY low stayed valid through a joint
reset and was taken at the first ``axi_clk`` edge after it, because the divider's toggle was held in a
joint reset, so ``clk_axi`` had no edges and the synchronous resets of the ready and response
registers never acted. A POST accepted at the third or fourth edge after ``axi_rst_n`` fell (*E* + 2,
*E* + 3) survived the reset, because the flush was injected at the first cycle with an empty lookup
register (*E* + 3), ahead of those posts, which still found their context enabled. The testbench's
check of the AXI outputs in reset skipped joint resets, and no case posted at those edges.

ECO 3 mends both in ``eco3/rtl.patch``: the toggle runs through every reset and is cleared while the
count after a joint reset is odd, and the flush request also waits for ``accepting`` and the input
register. The specification (ECO 3) describes the change, the mapping at each grade and the directed
cases. The patched testbench fails on the RTL of releases 1.2 and 1.4 in every run (``axi_clk`` stopped
at power-up), with 16 posts MATCHED at *E* + 2 and *E* + 3 in ``axi_reset`` and responses valid in and
taken after the reset in ``reset_phase`` (676 errors at 900 MHz, 682 at 1 GHz), and passes all twelve
runs on the patched RTL at both periods, in two and four states.

Starts
------

``make release-1.2-layouts`` and ``make eco3g-base`` rebuilt releases 1.2, 1.3 and 1.4 from an empty
build folder in about five minutes, and every final DEF and GDS matched its recorded checksum
(release 1.4: ``runs/release_1_4_layouts.sha256``, new with this change, DEF ``9daf3eef...``, GDS
``55ff6831...``).

First divider change
--------------------

The first change cleared the toggle in the first cycle after a joint reset (no joint reset and
``hold[3]``), through a spare OA21 at 1 GHz and a new OA21x2 at 900 MHz. Both tops were laid out and
partly signed off with it. A reading of the plan (review row X1) then found that a core reset ending in
the cycle in which an AXI reset begins reaches the divider as a joint reset of one cycle, because the
core reset leaves its synchronizer one stage later, so the clear came at *E* + 3 and lost a ``clk_axi``
edge: ``axi_bvalid`` fell at *E* + 5 in one phase, where release 1.4 gives *E* + 4. The same reading
found the first change taking a request after a joint reset one edge later than release 1.4.

The toggle is now cleared while ``hold[0]`` is set, at the second, fourth, sixth and eighth cycles after
a joint reset. Only the first of these can change it, a cycle after the joint reset ends. A side-by-side
simulation of the divider, both reset synchronizers and the AXI register block against release 1.4's
divider, over 232 sequences of core and AXI resets of 8 and 12 cycles at offsets of -14 to +14 cycles in
both phases of ``clk_axi`` (not kept in the repository), gave::

    max bvalid-low offset new 4 old 15
    min gap new 2 max gap new 3
    handshake new-old diffs [0]

``axi_bvalid`` is low by *E* + 4 in every sequence, ``clk_axi`` never comes faster than every second
edge and has at most one period of three, and the first request after every reset is taken at the same
edge as with release 1.4. In the layouts the toggle's AND2 keeps its place and takes ``hold[0]``'s
inverted output, so the divider needs no spare and no new cell.

1 GHz: trials
-------------

Five routes of the flush mapping were made, with the first divider change.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - trial
     - mapping
     - result
   * - 1
     - NAND2 of ``accepting`` and ``in_valid`` on ``spare_c02_nand2_0``, the spare nearest the flush
       logic
     - router: one short on M3 between ``in_valid``'s net (pin B) and the NAND2's output, after 64
       rounds
   * - 2
     - the NAND2's inputs swapped
     - the same short with ``accepting``'s net on pin B
   * - 3
     - ``spare_c02_nand2_0`` passed over
     - routed clean; sign-off's electrical check failed on 4 pins, ``spare_c02_nand2_2/A`` at 349 ps and
       ``hold7329/A`` at 345 ps of slew at SS (limit 320 ps), since the two registers at the command
       port drove 85 um of new wire
   * - 4
     - NAND2 in cluster c00 by those registers; AO21 nearest to the NAND2 and the flush logic
       (``spare_c01_ao21_1``)
     - router: three end-of-line spacing faults on M2 at the AO21's pins
   * - 5
     - AO21 nearest to the three loads that it drives (``spare_c01_ao21_0``)
     - routed clean; slack, electrical, frozen, routing and equivalence passed, 17 nets

The partial run of trial 5 read the top alone at +69.19 ps setup and +13.38 ps hold, against release
1.4's +69.20 and +13.43 ps. The hold path is release 1.4's worst, the scan hop from
``u_core_reset_sync.rst_n[4]`` to ``rst_n[3]``, and its capture clock's leaf net carried 1.3 aF more
from the new wires::

    release 1.4    clkbuf_leaf_5_clk_spine_0/Y  13.9096 fF   required 0.2766 ns   slack (MET) 0.0134
    trial 5        clkbuf_leaf_5_clk_spine_0/Y  13.9109 fF   required 0.2767 ns   slack (MET) 0.0134

No release may lower the top's hold slack (review row Q8), so that scan input takes a spare buffer. The
first attempt took ``spare_c02_buf_0``, which ECO 2 uses on the scan input of its owed grant register:
the edit had counted only functional loads as use. A spare whose output drives any pin now counts as
used, and the buffer came from c01. The nets goal was raised from 17 to 20 for the repair after that
partial run, and set to the final mapping's 16 when the divider change left the OA21.

1 GHz: final layout
-------------------

Four spares are used and 16 nets routed, with no router violation and no antenna or routing fault in
the final stage::

    eco3: 4 spare cells used, 16 nets gain or lose a pin
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-9903] check_drc: 0 violations.

900 MHz
-------

Release 1.2's top has no spares. The ECO stage moved the toggle AND2's input, added the AND3 of the
flush request and legalized it with every other cell locked, routed the touched nets incrementally,
and the base flow's repair added four buffers for slew on the long flush nets (``accepting`` and
``in_valid`` at the command port, x = 21 and 48 um, against the flush logic at x = 118 um) and no hold
buffer::

    new cell eco3_flush_inject_gate     AND3x1_ASAP7_75t_R  at  84.942 114.480, 0.206 um from its aim
    [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
    [INFO RSZ-0033] No hold violations found.
    cells added: 5

A partial sign-off run measured 5 cells added and 11 nets rerouted, from which the goals were set: the
six nets that the edits touch, the four that the buffers add, and ``_05593_``, which the router moved
beside them with its pins unchanged. It read the top alone at +116.64 ps setup and +11.15 ps hold,
against release 1.2's +117.15 and +11.15 ps. With the first divider change the same top had 6 cells
and 13 nets, with no other net moved.

Sign-off
--------

The slices were signed off first under the release bars on the rebuilt layouts of releases 1.2 and 1.3:
SIGNOFF PASS at ``rce_slice`` (29 passed, 29 min) and ``rce_slice_1ghz`` (29 passed, 29 min). The tops'
figures were recorded by runs of their own (``--record`` with size, placement, routing, power, levels,
slack, exceptions, constrained and bench), since sign-off refuses to record in a release run, and each
top was then signed off whole under the release bars::

    SIGNOFF PASS rce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rce_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rce_top_1ghz_eco3: 31 passed; not applicable: antenna, rebuilt, faults       (64 min)
    SIGNOFF PASS rce_top_eco3: 31 passed; not applicable: antenna, rebuilt, faults            (60 min)
    figures: ... power_mw=124.61 period_ns=1 setup_slack_ns=0.069189 hold_slack_ns=0.013532
    figures: ... power_mw=112.07 period_ns=1.111 setup_slack_ns=0.11664 hold_slack_ns=0.011152

These runs were made on the working build, from the committed scripts, one whole run at a time. The
release run on a clean clone is recorded in "Releases 1.2.1 and 1.4.1". Every own check of
``ECO3_OWN_CHECKS`` and ``ECO3G_OWN_CHECKS`` passed on the final layouts, run one target at a time
rather than by ``make eco3-signoff``. The four-state reset check judges these tops from the sixth edge
after release rather than the fifth, because the first known ``clk_axi`` edge comes one edge later than
in release 1.4, while the AXI domain is still held in reset. The mutant proofs' recipe did not count the
patched RTL among its inputs, so a first run on the final RTL reused the results of the first divider
change; the recipe now does, and all 11 proofs passed on the final RTL of both grades.

.. list-table:: Tops alone (sign-off) and flat
   :header-rows: 1
   :widths: 34 16 17 16 17

   * - figure
     - release 1.2
     - release 1.2.1
     - release 1.4
     - release 1.4.1
   * - setup SS: top alone, flat
     - +117.15, +119.0 ps
     - +116.64 ps, +118.3 ps
     - +69.20, +57.4 ps
     - +69.19 ps, +57.3 ps
   * - hold FF: top alone, flat
     - +11.15, +11.9 ps
     - +11.15 ps, +11.9 ps
     - +13.43, +13.5 ps
     - +13.53 ps, +13.5 ps
   * - power, block (workload at TT)
     - 112.07 mW
     - 112.07 mW
     - 124.61 mW
     - 124.61 mW
   * - cells added; nets rerouted
     - -
     - 5; 11
     - -
     - 0; 16

.. figure:: ../doc/images/rce_top_1ghz_eco3_area.png

   The changed area of release 1.4.1 (x 15 to 127 um, y 106 to 123 um): the command port's registers
   and cluster c00 (left), c01, the flush logic and c02, and the divider (right), with the 16 routed nets
   highlighted over the cells (``make eco3g-doc-picture``).

.. figure:: ../doc/images/rce_top_eco3_area.png

   The changed area of release 1.2.1 (x 18 to 125 um, y 103 to 119 um), with the nets that the edits
   touch highlighted (``make eco3-doc-picture``).
