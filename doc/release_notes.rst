=========================================
Hubnerite-RCE releases 1.4.1 and 1.2.1
=========================================

Hubnerite-RCE is the receive context engine of one 400G NIC port. It checks each packet header
against its connection's receive window and matches accepted headers against posted receives, at
one header per cycle and a fixed latency of 13 cycles. It is built in ASAP7 as the hard block
``rce_top``, 498.96 x 230.31 um, with eight hardened slices (``rce_slice``) on a spine. Release 1.3 is
the 1 GHz speed grade of release 1.2, the levels ``rce_slice_1ghz`` and ``rce_top_1ghz``, and release
1.4 is release 1.3 with ECO 2, a metal-only change of its top (``rce_top_1ghz_eco2``). Releases 1.4.1
and 1.2.1 are releases 1.4 and 1.2 with ECO 3, a repair of two faults of the spine at both speed grades
(``rce_top_1ghz_eco3`` and ``rce_top_eco3``). Release 1.2
is release 1.1 with one functional change, ECO 1, made on the routed and signed-off top, and release
1.1 is release 1.0 with the power of its clock networks recovered.

What changed in 1.4.1 and 1.2.1
===============================

Two faults of the spine were present in every release from 1.1 to 1.4. The divider held its toggle in
a joint reset, so ``axi_clk`` had no edges while both resets were low, and the AXI ready and response
registers, which reset at ``axi_clk`` edges, kept their values. A response that the master held with
BREADY or RREADY low stayed valid through the reset and was taken at the first ``axi_clk`` edge after
it, for a transfer that the reset had discarded. The flush of an AXI reset was injected as soon as the
lookup register was empty, ahead of commands still accepted up to the fourth edge after ``axi_rst_n``
fell, so a POST accepted at the third or fourth edge survived the reset and could match a header after
it.

* ``axi_clk`` now runs in every reset, at every second ``clk`` edge, and the AXI ready and valid outputs
  are low within five cycles after ``axi_rst_n`` falls in a joint reset too. The divider is cleared a
  cycle after a joint reset ends, which can stretch one ``axi_clk`` period to three ``clk`` cycles and
  restarts it in the phase of earlier releases, so requests are taken again at the same edge as before.
  Masters must allow ``axi_clk`` to run while ``axi_rst_n`` is low, as AXI does.
* The flush now waits until the command port's accept flag and input register are clear, so every
  command accepted before ``cmd_ready`` fell reaches the slices ahead of it and every post among them
  is flushed.
* The change is a third patch set in ``eco3/`` (RTL and testbench; the reference model is unchanged),
  applied after ECO 1's patches at 900 MHz and after ECO 1's and ECO 2's at 1 GHz. ID reads as in the
  release that each repairs. The patched testbench judges ``axi_clk`` and the AXI outputs in every
  reset and adds three directed cases. The post and response cases fail on the RTL of releases 1.2 and
  1.4, and the third fails on a divider cleared in the first cycle after a joint reset.
* At 1 GHz the ECO is metal-only on release 1.4's routed top: the divider's gate takes a new input,
  four spare cells are rewired, one of them a buffer that keeps release 1.4's hold slack on a scan hop,
  and only the 16 nets that gain or lose a pin are routed. Only M2 to M7 and V1 to V6 differ from
  release 1.4's GDS.
* At 900 MHz release 1.2's top has no spares, so the divider's gate takes a new input, one cell is
  added in a free site, and the repair adds four buffers on the long flush nets; 11 nets are routed.
  No cell of release 1.2 moves or goes.
* ``rce_top_eco3`` and ``rce_top_1ghz_eco3`` have their own sign-off configurations on their locked
  limits, with ``[frozen]`` tables on releases 1.2 and 1.4 and goals for the cells and nets that change.

What changed in 1.4
===================

The idle AXI slave granted a write whenever AWVALID and WVALID were high, so writes presented back to
back could hold a waiting read off for as long as they continued. From release 1.4 a write granted
while ARVALID is high owes the next grant to the read, and a read waits for the access in progress
and at most one more write (34 ``axi_clk`` cycles with the responses taken at once). A write alone
or a read alone is granted as before. ID reads 0x52434503. The interface document gives both
releases' behaviour and what each reset does to the owed grant.

* The change is a second patch set in ``eco2/`` (RTL, testbench and reference model), applied after
  ECO 1's by ``make eco2-source``. The patched testbench asserts the read's bound in every run and
  has ten directed cases. The back-to-back case fails on release 1.3's RTL.
* The ECO is metal-only on the routed top of release 1.3, which ``make eco2-base`` rebuilds and holds
  to its checksums. Thirteen spare cells are rewired: nine gates and a scan flop of cluster c02 make
  the owed grant and the ID bit, and three spare buffers keep the hold slack of the scan hops and of
  the top's worst hold path of release 1.3. The owed register's clock pin moves to a free-running
  ``clk_axi`` leaf. No cell is added, removed, moved or resized.
* Only the 31 nets that gain or lose a pin are routed, with every other net held as special wiring
  in a scratch session, and their wiring is spliced into the edited DEF. Only M2 to M7 and V1 to V6
  differ in the GDS, which ``make eco2-gds-diff`` checks layer by layer.
* ``rce_top_1ghz_eco2`` has its own sign-off configuration on its locked limits, with a ``[frozen]``
  table that keeps ports, pins, pin order, outline, placement, base layers and M8, M9, V7 and V8 of
  release 1.3, and goals set before the routed runs (no cell added, removed, moved or resized; 31 nets
  rerouted at most).

What changed in 1.3
===================

Release 1.3 implements the function of release 1.2 again at 1.000 ns (1,000 Mpps). The RTL is
``rtl/`` with the ECO 1 patch, the testbench is the patched one at 1.0 ns, and the ports, pin edges and
order, outlines, floorplan, utilization and latency are release 1.2's. The same flow scripts and
constraints build it into folders of its own with four settings, and build release 1.2 unchanged
without them.

* Period. The constraints take the period from ``CLOCK_PERIOD`` and derive the synthesis-only AXI
  delay (200 ps), the scan port delays (400 ps) and the reset bound (1,000 ps) from it. Synthesis,
  placement, the trees and every repair run at 1.000 ns.
* Slice budgets. The slice's port budgets were drawn again from flat timing of the grade's first
  and final layouts, with the same 30 ps setup and 10 ps hold margins: 490 ps and 10 ps in, 650 ps
  and −30 ps out (465, 0, 710 and −35 ps at 900 MHz).
* Clock transitions. ``CLOCK_TRANSITION`` holds every clock-path pin of both levels to 70 ps in both
  modes. The H-tree has a repeater on each long leg and a buffer for each column, the ``axi_clk``
  port buffer is a BUFx16f on M7, and the balancing's delay buffers go ahead of the roots. The
  clock check measures every clock-path pin, forwarded ports included, at every corner in both modes,
  and fails on a register without a clock arrival.
* Gate tree roots. Each spine gate's tree root is sized to its load (123 BUFx2, 110 BUFx3, 38 BUFx4
  and 2 BUFx6f in place of BUFx12f), which saves 0.32 mW of the spine's workload power,
  measured against the same top built with BUFx12f roots.
* Spare cells. Each level carries 264 spares in 12 clusters for metal-only changes: NAND2, NOR2,
  AO21, OA21, inverters, buffers, an AO22 as the multiplexer and two scan flops a cluster, inputs tied
  low. Spare flops are on the scan chains and on gated branches. Equivalence is proved against the
  synthesized netlist with the placed spares added, and the floorplan check, level shares and
  hand-off set cover them.
* Hold. The top's routed hold repair takes a 15 ps margin and pads only the ends under it. The
  slice's hold buffers of release 1.1 were read first (specification, Speed grade 1 GHz, Hold).
* Make. The top's, the ECO's and the grade's stages are redone when their inputs' content changes,
  not their dates. ``make release`` signs off release 1.3 and checks release 1.2's layout checksums;
  ``make release-1.2`` signs off release 1.2.

.. list-table:: Release 1.3 against 1.2 (sign-off of each level, flat timing, own checks)
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - 1.2, 900 MHz
     - 1.3, 1 GHz
   * - setup slack SS: slice, top alone, flat
     - +147.5, +117.2, +119.0 ps
     - +57.0, +69.8, +57.4 ps
   * - hold slack FF: slice, top alone, flat
     - +11.6, +11.2, +11.9 ps
     - +13.2, +11.5, +13.5 ps
   * - power, block (workload at TT)
     - 112.07 mW
     - 124.60 mW
   * - cells: slice, top (spares included)
     - 16,615, 20,586
     - 16,804, 20,884
   * - hold buffers: slice, top
     - 6.00%, 6.64%
     - 5.99%, 5.11%
   * - worst clock-path transition at SS: top, slice
     - 85.4 ps, 63.5 ps
     - 58.3 ps, 64.3 ps
   * - insertion SS: ``clk``, ``clk_axi``
     - 507.4, 509.2 ps
     - 522.8, 532.2 ps

What changed in 1.2
===================

A read of the peer window with ARPROT[0] = 0 (unprivileged) now gets SLVERR. It returns zero data, is
counted once in the SLVERR counter and starts no peer op, so it takes no header slot and withholds no
credit. Reads of the register half and every write behave as in release 1.1. ID reads 0x52434502, so
that software can tell the two releases apart. The peer entries hold the sequence state of every
connection, which unprivileged software must not read. The interface document gives the behaviour of
both releases side by side.

* The RTL change keeps all three ARPROT bits from the read handshake and requires ARPROT[0] for a peer
  read's op. It stands as a patch in ``eco/``, with the testbench's and the reference model's, and
  ``make eco-source`` applies them to a copy. The RTL, testbench, cases and base flow are release
  1.1's, and the base flow rebuilds the release 1.1 layouts byte for byte.
* The ECO stage edits the routed top of release 1.1 with eleven cells, found and wired by query:
  an input buffer on ``axi_arprot[0]`` beside the other AXI input buffers, the new register on the
  clock gate and scan chain of ``ar_prot[1]``, two cells of the privilege term and six of the ID bits
  (specification, ECO 1). New cells take free sites with every other cell locked, the touched nets
  are routed again, and the base flow's hold repair runs with its 3 ps margin in both modes, padding
  only ends that miss it. Fill, extraction, views and GDS follow as in the base flow.
* ``rce_top_eco1`` has its own sign-off configuration with the top's limits, a ``[frozen]`` table
  that holds ports, pins, pin order, outline and placement to the signed-off top, goals for the cells
  and nets that the ECO changes, equivalence against the patched RTL resynthesized, and the patched
  bench. ``make signoff`` and ``make release`` build and sign it off after both base levels.
* The patched testbench has twelve directed cases in its config and reset_phase runs (specification,
  ECO 1, Directed cases of release 1.2).
* The thread counts of both levels default to 8, the count of the recorded build (review row Q11).

.. list-table:: Release 1.2 against 1.1, top level (sign-off, workload run at TT for power)
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - top 1.1
     - top 1.2
   * - cells added, removed, moved, resized
     -
     - 13, 0, 0, 0
   * - nets rerouted (sign-off's count)
     -
     - 34
   * - setup slack SS, top alone and flat
     - +117.2 ps, +119.0 ps
     - +117.2 ps, +119.0 ps
   * - hold slack FF, top alone and flat
     - +11.2 ps, +11.9 ps
     - +11.2 ps, +11.9 ps
   * - hold buffers, share of cell area
     - 6.64%
     - 6.64%
   * - power, block
     - 112.07 mW
     - 112.07 mW

Two of the 13 cells are repeaters that the repair put on the port's 100 um net. The router also moved
the wires of eight nets that the edits did not touch (run record "Top: ECO 1").

What changed in 1.1
===================

Sign-off's power check of release 1.0 split the block's 30.96 mW beside its register files into
19.61 mW of clock networks, 5.89 mW of flops and 5.45 mW of logic. The clock networks were the
target, and the spine had 777 ungated flops whose RTL gives them load enables.

* Clock gates. Synthesis had split each enable into gates of up to six registers: 719 in a slice,
  716 of them sharing their enable with other gates. A gate's clock pin loads the free-running tree
  with 2.06 fF, against 0.45 fF for a flop, so the gates' pins were more than half of a slice's
  free-running clock load. The synthesis script now puts up to 64 registers behind a gate in the
  slice (88 gates) and up to 16 in the spine, where wider gates spread the flat skew to 104.9 ps.
* Gating in the spine. Synthesis gives no load-enable gate to a register whose enable reads a
  register of another clock. The egress's status counters and held count read ``clk_axi``, the
  route register reads the AXI op request, and the AXI registers and the context table read
  ``clk``. Synthesis now reads the top's functional constraints with the divider's output as
  ``clk`` behind a gate; layout and sign-off read them as before. The spine's gated share rose from
  74.8% to 91.4%, and every group left ungated is listed in the specification with its cause.
* Gate placement. The H-tree script moves every spine gate to the middle of its registers before
  the local trees are built. One gate had stood 160 um from its registers and spread the
  ``clk_axi`` flops over 102 ps.
* Outline. The slice lost about 1,500 cells, so its core is two 2.16 um steps lower (95.04 um) to
  keep 52% utilization. The top's die is 8.64 um lower and its bump file was regenerated.
* Hold at the top. Both hold repairs of the top keep a 3 ps margin, so that no release lowers the
  top's hold slack. It rose from +1.7 to +11.2 ps.
* Proofs. The proof of top mutant 11 now holds the egress on both sides, and four new proofs derive
  most of mutant 21's pipeline model from the RTL.
* Reports. ``make clock-tree-report`` reads each level's clock tree as built.

.. list-table:: Release 1.1 against 1.0 (sign-off's power check, workload run at TT)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - slice 1.0
     - slice 1.1
     - top 1.0
     - top 1.1
   * - power beside the register files or slices
     - 2.89 mW
     - 1.60 mW
     - 7.80 mW
     - 6.49 mW
   * - clock network
     - 2.07 mW
     - 0.81 mW
     - 3.08 mW
     - 2.19 mW
   * - flops
     - 0.44 mW
     - 0.43 mW
     - 2.37 mW
     - 1.83 mW
   * - logic
     - 0.39 mW
     - 0.36 mW
     - 2.35 mW
     - 2.46 mW

The block's power beside its register files fell by 37.8%, to 19.26 mW, and the clock networks gave
10.94 mW of the 11.69 mW saved. Leakage (under 0.01 mW a level at TT) was not worth moving cells to
slower threshold voltages, and the paths that gained slack were not downsized.

Contents
========

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - item
     - where
     - notes
   * - RTL
     - ``rtl/``
     - SystemVerilog, one module per file, frozen at commit 73ac53a with one change since, the
       clock gating of the match array's age matrix. ``rtl/macros/`` holds the register-file
       models, written to the pins of the kit's LEF.
   * - testbench
     - ``tb/``
     - self-checking top-level testbench, twelve runs (``make bench``)
   * - ECO 1
     - ``eco/``, ``flow/rce_top_eco1/``
     - patches of the RTL, testbench and reference model for release 1.2, and the ECO stage on the
       routed top (``make eco-gds eco-views``); the patched copy is also the source of release 1.3
   * - ECO 2
     - ``eco2/``, ``flow/rce_top_1ghz_eco2/``
     - patches of the RTL, testbench and reference model for release 1.4, and the metal-only stages on
       release 1.3's routed top (``make eco2-layout``)
   * - ECO 3
     - ``eco3/``, ``flow/rce_top_eco3/``, ``flow/rce_top_1ghz_eco3/``
     - patches of the RTL and testbench for releases 1.2.1 and 1.4.1, the cell edit on release 1.2's
       routed top and the metal-only stages on release 1.4's (``make eco3-layout eco3g-layout``)
   * - speed grade 1 GHz
     - ``mk/grade.mk``, ``signoff/*_1ghz.toml``, ``designs/*_1ghz.json``
     - release 1.3: the flow and constraints of release 1.2 run with the grade's settings into
       ``build/rce_slice_1ghz/`` and ``build/rce_top_1ghz/`` (``make grade-layout``), with their
       sign-off configurations on the grade's locked limits
   * - reference model and cases
     - ``model/``, ``tests/cases/``
     - Python reference model, directed cases with their expected results, Murphi models of the
       duplicate filter and the peer pipeline
   * - constraints
     - ``constraints/``
     - SDC of each level for the functional (``func``) and scan shift (``shift``) modes, and the
       functional constraints as the timing views are written
   * - layout flow
     - ``flow/``, ``tools/``
     - both levels from synthesis to GDS: floorplan, power grid, scan, placement, clock tree,
       routing, ECO, fill and GDS merge. The tool of each step is listed in ``tools/README.rst``.
   * - hand-off views
     - ``make grade-handoff``, ``make handoff``
     - GDS, LEF abstract, Liberty views at three corners, netlist, parasitics and constraints of
       each level, with a manifest of the set and, for release 1.3, the spare lists (integration
       notes, section Hand-off set)
   * - sign-off configuration
     - ``signoff/``
     - configuration and locked limits of each level and of the ECO'd top, the top's bump file, and
       the pending list, which is empty
   * - project checks
     - ``scripts/``, ``mk/``
     - flat timing with a boundary summary of each slice, clock check, slice port budgets,
       floorplan check, level shares, scan shift simulation, a four-state reset check, the
       four-state bench, the hand-off manifest, the GDS repeat check, the mutant proofs and the
       slice's equivalence proof, each with a self-test, run on release 1.3 by ``make
       grade-signoff`` and ``make release`` and on release 1.2 by ``make signoff``
   * - mutant proofs
     - ``formal/``, ``mk/mutants.mk``
     - proofs that the surviving mutants are equivalent under the interface's legal-use rules
   * - documents
     - ``doc/``, ``runs/``
     - specification, interface, integration notes, design review and these notes, with the run
       table and the run records

Main figures
============

Releases 1.2.1's and 1.4.1's figures come from ``make release`` on a clean clone of commit 0319bf0
(run record "Releases 1.2.1 and 1.4.1"), which rebuilt the layouts of releases 1.2, 1.3 and 1.4
against their checksums, built both ECO'd tops on them, gave SIGNOFF PASS under the release bars at
``rce_slice`` and ``rce_slice_1ghz`` (29 checks passed each) and at ``rce_top_eco3`` and
``rce_top_1ghz_eco3`` (31 passed each, goals and record included), and passed every own check on both
ECO'd tops, in 4 h 2 min.
The 1 GHz top holds +13.53 ps alone at FF (1.4: +13.43 ps) and +69.19 ps setup alone at SS (1.4: +69.20 ps),
and its flat timing is release 1.4's (+57.3 ps setup at SS, +13.5 ps hold at FF). The 900 MHz top holds
+11.15 ps alone (1.2: +11.15 ps) and +116.64 ps setup (1.2: +117.15 ps), and +118.3 ps and +11.9 ps flat. The
README gives the ECO's figures beside those of releases 1.2 and 1.4.

Release 1.4's figures come from ``make release`` on a clean clone of commit 58a7b95 (run record
"Release 1.4"), which rebuilt release 1.3's layouts against their checksums, built the ECO'd top on
them, gave SIGNOFF PASS at ``rce_slice_1ghz`` (29 checks passed) and ``rce_top_1ghz_eco2`` (31 passed,
goals and record included) under the release bars, passed every own check on the ECO'd top and rebuilt
release 1.2's layouts against their checksums, in 1 h 48 min. Its last line reads ``eco2-release:
release 1.4 signed off on release 1.3's layouts, release 1.2 rebuilt unchanged``. An earlier release
run of commit 03accb3 failed in ``eco2-paths``, whose recipe timed outside the grade's settings, and
led to the fix in commit 6cd7dcc. The ECO'd top keeps release 1.3's flat timing (+57.4 ps setup at SS,
+13.5 ps hold at FF), holds +13.4 ps alone at FF (1.3: +11.5 ps) and +69.2 ps setup alone at SS (1.3:
+69.8 ps), and draws 124.61 mW on the workload (1.3: 124.60 mW). The README gives the ECO's figures
beside release 1.3's.

Release 1.3's figures come from ``make release`` on a clean clone (run record "Release 1.3"), which
built both grade levels, signed them off under the release bars, ran every check of the project's own
on them, and rebuilt release 1.2's layouts against their checksums. The README's tables give them
beside release 1.2's. The run was on a clean clone of commit 16e9340 from an
empty build folder and took 2 h 34 min; it gave SIGNOFF PASS at ``rce_slice_1ghz`` (29 checks passed)
and ``rce_top_1ghz`` (30 passed), both record checks included, and its last line reads
``grade-release: release 1.3 signed off, release 1.2 rebuilt unchanged``. The grade's final DEF and GDS
checksums are kept with the run record, for the next release to check.

Release 1.2
-----------

The figures come from ``make release`` on a clean clone of commit 42f08b8 (run record "Release
1.2"), which rebuilt both levels and ECO 1 with the default thread counts, ran the sign-off command on
each level and on the ECO'd top under the release bars, and then every check of the project's own on
the same layouts. The base levels' final DEF and GDS were equal byte for byte to release 1.1's, so the
slice's figures and those of the top alone are release 1.1's. Top figures are the ECO'd top's.

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - figure
     - value
     - run
   * - sign-off verdict
     - SIGNOFF PASS under the release bars at ``rce_slice``, ``rce_top`` and ``rce_top_eco1``,
       nothing open
     - ``make release``
   * - setup slack, SS
     - slice +147.5 ps, top alone +117.2 ps
     - sign-off of each level and of the ECO'd top
   * - hold slack, FF
     - slice +11.6 ps, top alone +11.2 ps
     - sign-off of each level and of the ECO'd top
   * - flat timing, both levels extracted
     - ``func`` setup +119.0 ps (SS), hold +11.9 ps (FF). ``shift`` setup +977.3 ps, hold +11.9 ps.
     - ``make eco-flat-timing``
   * - slice port budgets
     - every slice pin within 465/0 ps in and 710/−35 ps out
     - ``make slice-budgets``
   * - throughput and latency
     - 900.1 Mpps, 13 cycles for every slice
     - bench run ``test=workload``
   * - clock tree, SS
     - taps within 6.6 ps, ``clk`` insertion 507.4 ps and skew 46.8 ps, ``clk_axi`` insertion
       509.2 ps and skew 31.1 ps
     - ``make eco-clock-check``
   * - outline
     - slice 114.048 x 99.36 um (11,331.8 um²), top 498.96 x 230.31 um (114,915.5 um²)
     - sign-off goals
   * - cells
     - 16,615 a slice, 20,586 at the top, 153,506 in all
     - ``make eco-level-shares``
   * - slice utilization
     - 51.63%
     - ``make level-shares``
   * - gated flops
     - slice 96.2% (88 gates), spine 91.4% (271 gates)
     - ``make eco-level-shares``
   * - power, workload at TT
     - slice 13.20 mW, block 112.07 mW (estimate)
     - sign-off of each level and of the ECO'd top
   * - static IR drop, VDD and VSS
     - slice 0.32% and 0.36%, top 0.37% and 0.32% (estimate)
     - sign-off of each level
   * - mutants
     - slice 30 of 30 and 19 of 20, top 27 of 30 and 17 of 20 caught on the patched RTL and bench;
       each survivor proven equivalent in legal use, on the RTL of both releases
     - sign-off; ``make mutant-proofs eco-mutant-proofs``
   * - scan
     - 4 chains of 1,106 or 1,107 flops a slice, 16 top chains of 2,405 flops (chain 2: 2,406), each
       with two lockup latches; 2,406 shift cycles
     - ``make eco-scan-shift``
   * - DRC and router markers
     - 0 at both levels and on the ECO'd top
     - sign-off of each level and of the ECO'd top

Known limitations
=================

* The register files are the kit's estimate-grade views. Their Liberty views are typical only and
  take a 10% derate, and their power data are placeholders, so sign-off reads copies without power
  and counts each macro at the specified 1.2 or 1.0 mW. They are abstracts only, with no GDS
  layout, so the block's GDS holds them as empty cells. Macro timing, macro hold and every power
  and IR figure are estimates. Their clock pins are half of a slice's free-running clock load.
* Of the block's 112.07 mW in release 1.2, 92.8 mW is the register files' fixed estimate, and in
  release 1.3 103.2 mW (1.334 and 1.112 mW a macro at 1 GHz).
* The slices came out at about 16,600 cells and the block at about 153,000, against estimates of
  24,000 and 204,000. The match array is already at the deepest depth that the specification
  allows (36), and no logic was added to reach the estimate.
* DRC was judged as sign-off draws it, on 240 of the top's 1,200 windows, and markers of 14 rules
  that stock blocks also break were not judged. Current density was not checked, since the kit
  gives no limits.
* Four facts under the proof of top mutant 21 are read from the RTL rather than proven (run record
  "Top mutants, first run on the passing testbench").

Open items
==========

``signoff/pending`` is empty. The README lists what releases 1.2.1 and 1.4.1 leave open: ID, which
does not tell them from releases 1.2 and 1.4, the one-cycle joint reset that a core reset ending as an
AXI reset begins gives in every release, the post case's narrow cover and the net that the router moved
at 900 MHz. It also lists what release 1.3 leaves open: the slice's minimum
output delay set under the budget rule's figure for utilization, the hold repair's view of
``clk_axi``-to-``clk`` paths and the slice's repairs that pad ends meeting their margin.

* ECO 1 was to route only the nets that its edits touch. The router also moved the wires of eight
  untouched nets beside the new cells while it cleared ten M2 markers of its first pass (run record
  "Top: ECO 1"). Their pins are unchanged, and every check passed after it.
* Release 1.2 keeps its trees without a transition limit and its BUFx12f gate roots; release 1.3
  closes review rows Q12 to Q14 for the grade.

Release 1.0
===========

Release 1.0 is commit 6b2abec, rebuilt by ``make release`` on a clean clone (run record "Release
1.0"); commit a26ba6e then let the mutant proofs write through the build link. It is the block as
first signed off at both levels: slice 114.048 x 103.68 um and top 498.96 x 238.95 um, 719 clock
gates a slice and 402 in the spine (74.8% of the spine's flops gated), slice power 14.49 mW and block
power 123.76 mW, slice setup +74.6 ps and hold +12.0 ps, top setup +112.0 ps and hold +1.7 ps. The
README sets its figures beside those of release 1.1.
