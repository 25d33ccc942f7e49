==========================
Hubnerite-RCE release 1.0
==========================

Hubnerite-RCE is the receive context engine of one 400G NIC port. It checks each packet header
against its connection's receive window and matches accepted headers against posted receives, at
one header per cycle at 900 MHz and a fixed latency of 13 cycles. It is built in ASAP7 as the hard
block ``rce_top``, 498.96 x 238.95 um, with eight hardened slices (``rce_slice``) on a spine.
Release 1.0 is the block as signed off at both levels, handed to chip integration.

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
     - configuration and locked limits of each level, the top's bump file, and the pending list,
       which is empty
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

The figures come from ``make release`` on a clean clone of commit 6b2abec (run record "Release
1.0"), which rebuilt both levels, ran the sign-off command on each under the release bars and then
every check of the project's own on the same layouts. The mutant proofs failed there because they
could not write through the build link; commit a26ba6e fixed that alone, and they then passed in the
same clone.

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - figure
     - value
     - run
   * - sign-off verdict
     - SIGNOFF PASS under the release bars at both levels, nothing open
     - ``make release``
   * - setup slack, SS
     - slice +74.6 ps, top alone +112.0 ps
     - sign-off of each level
   * - hold slack, FF
     - slice +12.0 ps, top alone +1.7 ps
     - sign-off of each level
   * - flat timing, both levels extracted
     - ``func`` setup +68.3 ps (SS), hold +2.6 ps (FF). ``shift`` setup +976.2 ps, hold +2.6 ps.
     - ``make flat-timing``
   * - slice port budgets
     - every slice pin within 465/0 ps in and 710/−35 ps out
     - ``make slice-budgets``
   * - throughput and latency
     - 900.1 Mpps, 13 cycles for every slice
     - bench run ``test=workload``
   * - clock tree, SS
     - taps within 4.9 ps, ``clk`` insertion 543.4 ps and skew 61.8 ps, ``clk_axi`` insertion
       533.8 ps and skew 36.0 ps
     - ``make clock-check``
   * - outline
     - slice 114.048 x 103.68 um (11,824.5 um²), top 498.96 x 238.95 um (119,226.5 um²)
     - sign-off goals
   * - cells
     - 17,908 a slice, 20,459 at the top, 163,723 in all
     - ``make level-shares``
   * - slice utilization
     - 51.84%
     - ``make level-shares``
   * - gated flops
     - slice 96.0%, spine 74.8%
     - ``make level-shares``
   * - power, workload at TT
     - slice 14.49 mW, block 123.76 mW (estimate)
     - sign-off of each level
   * - static IR drop, VDD and VSS
     - slice 0.32% and 0.36%, top 0.38% and 0.34% (estimate)
     - sign-off of each level
   * - mutants
     - slice 30 of 30 and 19 of 20, top 27 of 30 and 17 of 20 caught; each survivor proven
       equivalent in legal use
     - sign-off; ``make mutant-proofs``
   * - scan
     - 4 chains of 1,106 or 1,107 flops a slice, 16 top chains of 2,405 flops, each with two
       lockup latches; 2,405 shift cycles
     - ``make scan-shift``
   * - DRC and router markers
     - 0 at both levels
     - sign-off of each level

Known limitations
=================

* The register files are the kit's estimate-grade views. Their Liberty views are typical only and
  take a 10% derate, and their power data are placeholders, so sign-off reads copies without power
  and counts each macro at the specified 1.2 or 1.0 mW. They are abstracts only, with no GDS
  layout, so the block's GDS holds them as empty cells. Macro timing, macro hold and every power
  and IR figure are estimates.
* Of the block's 123.76 mW, 92.8 mW is the register files' fixed estimate.
* The slices came out at about 18,000 cells and the block at about 164,000, against estimates of
  24,000 and 204,000. The match array is already at the deepest depth that the specification
  allows (36), and no logic was added to reach the estimate.
* The top's hold slack is thin: +1.7 ps alone and +2.6 ps flat at FF.
* DRC was judged as sign-off draws it, on 240 of the top's 1,200 windows, and markers of 14 rules
  that stock blocks also break were not judged. Current density was not checked, since the kit
  gives no limits.
* The proofs of mutants 11 and 21 rest on one step each that is read from the RTL rather than
  proven (run record "Top mutants, first run on the passing testbench").
* Synthesis left the egress's status counters and some AXI registers without load-enable gates
  (specification, Clock gating).

Open items
==========

``signoff/pending`` is empty, and the release bars passed at both levels.
