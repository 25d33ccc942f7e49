==========================
Hubnerite-RCE release 1.2
==========================

Hubnerite-RCE is the receive context engine of one 400G NIC port. It checks each packet header
against its connection's receive window and matches accepted headers against posted receives, at
one header per cycle at 900 MHz and a fixed latency of 13 cycles. It is built in ASAP7 as the hard
block ``rce_top``, 498.96 x 230.31 um, with eight hardened slices (``rce_slice``) on a spine.
Release 1.2 is release 1.1 with one functional change, ECO 1, made on the routed and signed-off top.
Release 1.1 is release 1.0 with the power of its clock networks recovered, at the RTL, clock, targets
and testbench of release 1.0.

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
       routed top (``make eco-gds eco-views``)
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
     - ``make handoff``
     - GDS, LEF abstract, Liberty views at three corners, netlist, parasitics and constraints of
       each level, with a manifest of the set (integration notes, section Hand-off set)
   * - sign-off configuration
     - ``signoff/``
     - configuration and locked limits of each level and of the ECO'd top, the top's bump file, and
       the pending list, which is empty
   * - project checks
     - ``scripts/``, ``mk/``
     - flat timing with a boundary summary of each slice, clock check, slice port budgets,
       floorplan check, level shares, scan shift simulation, a four-state reset check, the
       hand-off manifest, the GDS repeat check and the mutant proofs, each with a self-test, all
       run by ``make signoff`` and ``make release``
   * - mutant proofs
     - ``formal/``, ``mk/mutants.mk``
     - proofs that the surviving mutants are equivalent under the interface's legal-use rules
   * - documents
     - ``doc/``, ``runs/``
     - specification, interface, integration notes, design review and these notes, with the run
       table and the run records

Main figures
============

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
* Of the block's 112.07 mW, 92.8 mW is the register files' fixed estimate.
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

``signoff/pending`` is empty, and the release bars passed at both levels and on the ECO'd top.

* ECO 1 was to route only the nets that its edits touch. The router also moved the wires of eight
  untouched nets beside the new cells while it cleared ten M2 markers of its first pass (run record
  "Top: ECO 1"). Their pins are unchanged, and every check passed after it.
* The clock paths have no transition limit (review row Q13), and the cause of the slice's rise in
  hold buffers from release 1.0 to 1.1 has not been read (Q12). Neither was in the ECO's scope.
* Each spine gate's local tree keeps its BUFx12f root (Q14).

Release 1.0
===========

Release 1.0 is commit 6b2abec, rebuilt by ``make release`` on a clean clone (run record "Release
1.0"); commit a26ba6e then let the mutant proofs write through the build link. It is the block as
first signed off at both levels: slice 114.048 x 103.68 um and top 498.96 x 238.95 um, 719 clock
gates a slice and 402 in the spine (74.8% of the spine's flops gated), slice power 14.49 mW and block
power 123.76 mW, slice setup +74.6 ps and hold +12.0 ps, top setup +112.0 ps and hold +1.7 ps. The
README sets its figures beside those of release 1.1.
