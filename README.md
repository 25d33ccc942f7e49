# Hubnerite-RCE

Hubnerite-RCE is the shared receive context engine of one 400G port of a supercomputer NIC. For every
packet header it checks the sequence number against the connection's receive window, matches accepted
headers against receives posted by software, and returns one result per header at a fixed latency of
13 cycles. It tracks 8,192 connections and takes one header per cycle. It is built in ASAP7 as eight
hardened slices (`rce_slice`) mirrored north and south of a spine (`rce_top`), with 80 register-file
macros, in two speed grades: 900 MHz (releases 1.2 and 1.2.1) and 1.0 GHz (releases 1.3, 1.4 and 1.4.1).

![routed top of release 1.3, whose metal releases 1.4 and 1.4.1 change](doc/images/rce_top_1ghz_routed.png)

**Status: releases 1.2.1 (900 MHz) and 1.4.1 (1 GHz), signed off at both levels by `make release` on
a clean clone of commit 0319bf0.** The run rebuilt every level to GDS from an empty build folder, gave
SIGNOFF PASS under the release bars at `rce_slice`, `rce_top_eco3`, `rce_slice_1ghz` and
`rce_top_1ghz_eco3`, and passed every own check on both ECO'd tops (run record "Releases 1.2.1 and
1.4.1").

Releases 1.2.1 and 1.4.1 are releases 1.2 and 1.4 with ECO 3, which mends two faults of the spine. In a
joint reset `axi_clk` had no edges, so a response that the master held stayed valid through the reset
and was taken after it. Now `axi_clk` runs in every reset, and the AXI ready and valid outputs are low
within five cycles after `axi_rst_n` falls, as in an AXI reset alone. A POST accepted at the third or
fourth edge after `axi_rst_n` fell escaped the reset's flush. Now the flush follows every command
accepted before `cmd_ready` fell (interface document, Resets). ID is unchanged in each grade. At 1 GHz
the change is metal-only on release 1.4's routed top: one gate input moves, four spare cells are
rewired and 16 nets routed, and only M2 to M7 and V1 to V6 differ in the GDS. At 900 MHz one cell is
added to release 1.2's routed top, with four buffers of the repair, and 11 nets are routed. The levels
are `rce_top_eco3` and `rce_top_1ghz_eco3`, on the slices of releases 1.2 (`rce_slice`) and 1.3
(`rce_slice_1ghz`). The ECO is described in the specification (ECO 3) and its runs in the run record
"Tops: ECO 3".

Release 1.4 is release 1.3 with ECO 2, a metal-only change that keeps a waiting read from being held
off by writes presented back to back (run record "Top: ECO 2"), and release 1.3 is the 1 GHz grade of
release 1.2. Release 1.4 is commit 8ad8bf3, release 1.3 commit 46594a9 (built from 16e9340) and release
1.2 commit 42f08b8; the same tree rebuilds each of them, and `make release` checks the final DEF and
GDS of releases 1.2, 1.3 and 1.4 against their recorded checksums before the ECO starts. The release
notes say what changed and why.

## Releases 1.2.1 and 1.4.1 against 1.2 and 1.4

Sign-off figures of the ECO'd tops alone against the tops they start from, flat timing and the
project's own checks, each from its release's `make release` run.

| figure | 1.2 | 1.2.1 | 1.4 | 1.4.1 |
|---|---|---|---|---|
| setup slack SS: top alone, flat | +117.15 ps, +119.0 ps | +116.64 ps, +118.3 ps | +69.20 ps, +57.4 ps | +69.19 ps, +57.3 ps |
| hold slack FF: top alone, flat | +11.15 ps, +11.9 ps | +11.15 ps, +11.9 ps | +13.43 ps, +13.5 ps | +13.53 ps, +13.5 ps |
| worst setup, hold through an ECO 3 cell (SS, FF) | none | +317.1 ps, +16.9 ps | none | +229.9 ps, +22.2 ps |
| cells added, removed, moved, resized | none | 5, 0, 0, 0 | none | 0, 0, 0, 0 |
| nets rerouted (goal) | none | 11 (11) | none | 16 (16) |
| spares used, unused by spine column | none | none | 13; 54, 65, 66, 66 | 17; 50, 65, 66, 66 |
| GDS layers changed | none | not compared (cells added) | none | M2 to M7, V1 to V6 (M1 same mask) |
| power, block (workload at TT) | 112.07 mW | 112.07 mW | 124.61 mW | 124.61 mW |

## Release 1.4 against 1.3

Sign-off figures of the top alone (`rce_top_1ghz_eco2` against `rce_top_1ghz`), flat timing and the
project's own checks. Release 1.4's come from its release run, release 1.3's from its own.

| figure | 1.3 | 1.4 (ECO 2) |
|---|---|---|
| setup slack SS: top alone, flat | +69.8 ps, +57.4 ps | +69.2 ps, +57.4 ps |
| hold slack FF: top alone, flat | +11.5 ps, +13.5 ps | +13.4 ps, +13.5 ps |
| worst setup from the AXI valid inputs at SS: `axi_awvalid`, `axi_wvalid`, `axi_arvalid` | +235.7, +182.4, +268.5 ps | +208.3, +151.8, +264.2 ps |
| worst setup, hold through a used spare (SS, FF) | none | +138.5 ps (read data bit 0), +25.3 ps (a scan hop buffer) |
| owed register's clock pin: slew SS, arrival SS | none | 35.5 ps (limit 70 ps), 505.1 ps (clk_axi insertion 532.2 ps, skew 51.9 ps, as in 1.3) |
| spares used, by kind | none | 2 INVx2, 2 OA21x2, 2 AO21x1, 2 NOR2x1, 1 NAND2x1, 3 BUFx2, 1 SDFHx1 |
| cells added, removed, moved, resized | none | 0, 0, 0, 0 |
| nets rerouted (goal 31) | none | 31 |
| GDS layers changed | none | M2 to M7, V1 to V6 (M1 same mask) |
| unused spares by spine column | 66, 66, 66, 66 | 54, 65, 66, 66 (twelve of c02 in column 0, one of c03 in column 1) |
| power, block (workload at TT) | 124.60 mW | 124.61 mW |

## Release 1.3 against 1.2

Sign-off figures at the levels' own corners (power: the workload run at TT, register files at the
specification's fixed power), flat timing and the project's own checks, from the release runs of both.

| figure | 1.2 (900 MHz) | 1.3 (1 GHz) |
|---|---|---|
| clock period, `clk` and `clk_axi` | 1.111 ns, 2.222 ns | 1.000 ns, 2.000 ns |
| setup slack SS: slice, top alone, flat | +147.5, +117.2, +119.0 ps | +57.0, +69.8, +57.4 ps |
| hold slack FF: slice, top alone, flat | +11.6, +11.2, +11.9 ps | +13.2, +11.5, +13.5 ps |
| flat shift setup SS, hold FF | +977.3 ps, +11.9 ps | +791.8 ps, +13.5 ps |
| power, block (workload at TT; register files fixed) | 112.07 mW | 124.60 mW |
| slice: register files, clock network, flops, logic | 11.60, 0.81, 0.43, 0.36 mW | 12.90, 0.94, 0.48, 0.40 mW |
| spine: clock network, flops, logic | 2.19, 1.83, 2.46 mW | 2.14, 2.02, 2.73 mW |
| cells: slice, top, all levels | 16,615, 20,586, 153,506 | 16,804, 20,884, 155,316 (without spares 16,540, 20,620, 152,940) |
| spare cells: slice, top | none | 264 (1.57%), 264 (1.26%) |
| outline: slice, top | 114.048 x 99.36 um, 498.96 x 230.31 um | the same |
| slice utilization | 51.63% | 51.91% (51.65% without spares) |
| hold buffers, share of cell area: slice, top | 6.00%, 6.64% | 5.99%, 5.11% (6.05%, 5.16% without spares) |
| gated flops: slice, spine | 96.2%, 91.4% | 96.2%, 91.5% (the spares behind gates) |
| insertion SS: `clk`, `clk_axi` (limits 595, 714 ps) | 507.4, 509.2 ps | 522.8, 532.2 ps |
| flat skew SS: `clk`, `clk_axi` (limit 100 ps) | 46.8, 31.1 ps | 56.3, 51.9 ps |
| tap spread SS (limit 20 ps) | 6.6 ps | 8.2 ps |
| worst clock-path transition SS: top, slice | 85.4 ps (`axi_clk`), 63.5 ps (no limit) | 58.3 ps, 64.3 ps (limit 70 ps) |
| SLVT share: slice, top (limit 25%) | 0%, 0% | 0%, 0% |
| LVT share: slice, top | 3.3%, 16.5% | 4.5%, 18.2% |
| static IR drop: slice (0.5%), top (2.5%) | 0.36%, 0.37% | 0.48%, 0.42% |
| scan: slice chains, top chains, shift cycles | 1,106 to 1,107, 2,405 to 2,406, 2,406 | 1,112 to 1,113, 2,418 to 2,420, 2,420 |
| mutants caught: slice, top (all, control draw) | 100%/95%, 90%/85% | 100%/95%, 90%/85% |
| throughput, latency | 900.1 Mpps, 13 cycles | 1,000 Mpps, 13 cycles |

The grade keeps release 1.2's outlines, pin edges and order, floorplan and utilization. Synthesis,
placement, the trees and the repairs run at 1.000 ns, and the slice port budgets were drawn again from
flat timing at 1 GHz (490 and 10 ps in, 650 and −30 ps out; specification, Speed grade 1 GHz). No
path needed SLVT cells, and no RTL changed. Closed with release 1.3: the review rows G1 to G5, Q10
(spares), Q12 (the slice's hold buffers read), Q13 (clock transition limit), Q14 (gate tree roots
sized: 0.32 mW of the spine's workload power saved, measured against the same top with BUFx12f roots;
run record "Speed grade 1 GHz", Gate tree roots), Q15 (make by content) and Q17 (`gds-repeat` and the
four-state bench on the new layouts). Q16 waits for the grade's first ECO.

## Targets and results

Figures are those of release 1.3 from its release run unless the last column names another.
`runs/runs.csv` has every run, and `runs/signoff.csv` the figures that sign-off recorded.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 1.0 GHz (1.000 ns) at SS, 5% OCV, 33 ps setup uncertainty | slice setup +57.0 ps SS; top alone +69.8 ps SS | sign-off of each level |
| hold (FF, 8 ps uncertainty) | met, and at least release 1.2's | slice +13.2 ps; top alone +11.5 ps | sign-off of each level |
| flat timing, both levels, extracted | met at SS and FF, both modes | func setup +57.4 ps SS, hold +13.5 ps FF; shift setup +791.8 ps, hold +13.5 ps | `make grade-flat-timing` |
| slice port budgets | drawn again from flat timing at 1 GHz | inputs 490 ps max, 10 ps min; outputs 650 ps max, −30 ps min; every slice pin within them | `make grade-slice-budgets`; specification, Speed grade 1 GHz |
| throughput | 1,000 Mpps | 1,000 Mpps | bench run `test=workload` at 1.0 ns |
| latency | 14 cycles at most, equal for every slice | 13 cycles, equal | bench run `test=workload` |
| outline | slice at most 11,830 um², top at most 120,100 um² | slice 114.048 x 99.36 um (11,331.8 um²); top 498.96 x 230.31 um (114,915.5 um²) | sign-off goals |
| slice utilization | 52% | 51.91% (routed) | `make grade-level-shares` |
| channels between slices | 12 um at most | 11.664 um | `make grade-check-floorplan` |
| tap arrival spread | 20 ps or less | 8.2 ps SS, 5.8 ps TT, 4.6 ps FF | `make grade-clock-check` |
| insertion delay | 595 ps to a core flop, 714 ps through the divider | 522.8 ps (`clk`), 532.2 ps (`clk_axi`) at SS | `make grade-clock-check` |
| flat skew | 100 ps or less | 56.3 ps over the `clk` flops and 51.9 ps over the 455 `clk_axi` flops at SS | `make grade-clock-check` |
| clock transition | 70 ps at SS on every clock-path pin, both levels | top 58.3 ps, slice 64.3 ps at SS; met at every corner in both modes | `make grade-clock-check` |
| SLVT share | 25% at most per level | 0% at both levels | `make grade-level-shares` |
| hold buffers | under 8% of cell area | slice 5.99%, top 5.11% | `make grade-level-shares` |
| spare cells | about 1% to 2% of each level's cells, spread, none in a channel | 264 a level: 1.57% of the slice, 1.26% of the top; every region holds them | `make grade-check-floorplan` |
| clock gating | used throughout | 96.2% of slice flops, 91.5% of spine flops gated | `make grade-level-shares` |
| static IR drop | 0.5% slice, 2.5% top | slice 0.48% (VSS; VDD 0.35%), top 0.42% (VDD; VSS 0.38%) | sign-off of each level |
| cells | about 24,000 per slice, 204,000 in all | 16,804 per slice and 20,884 at the top, 155,316 in all | `make grade-level-shares` |
| scan | every flop on a chain | 4 slice chains of 1,112 to 1,113 flops; 16 top chains of 2,418 to 2,420 flops with two lockup latches each, 2,420 shift cycles | `make grade-scan-shift grade-check-floorplan` |
| mutants | 85% of the draw, 70% of the control draw | slice 100% and 95%; top 90% and 85%; every survivor settled by a proof | sign-off; `make grade-mutant-proofs` |

The slice is smaller than the estimate at every match depth that the specification allows, so the
depth is 36, the nearest (run record "Slice: size against the match array depth"). Figures that rest
on the register files' typical-only views are estimates, and so are power and IR drop, which count each
register file at the specification's fixed power.

## Layout

The slice (`doc/images/rce_slice_routed.png`, release 1.2) holds its eight peer banks in four facing
pairs along the south edge, the descriptor and free-list macros at the east edge and its pins on the
spine edge. The top places four slices R0 in the south row and four mirrored (MX) in the north row
around a 24 um spine. Headers and commands enter on the west edge, results leave on the east edge, and
the clock, resets, scan and AXI4-Lite ports are on the south edge. In release 1.3 twelve clusters of
spare cells stand over each slice's logic and along the spine band.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, release notes |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds the register-file models |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model, directed-case generator, Murphi models |
| `eco/` | the patches of ECO 1 (release 1.2, and the source of release 1.3) to the RTL, the testbench and the reference model, applied by `make eco-source` to a copy |
| `eco2/` | the patches of ECO 2 (release 1.4), applied after ECO 1's by `make eco2-source` |
| `eco3/` | the patches of ECO 3 (releases 1.2.1 and 1.4.1), applied by `make eco3-source` after ECO 1's for 900 MHz and after ECO 1's and ECO 2's for 1 GHz |
| `formal/` | miter proofs of the surviving mutants, with the patches that make each mutant (`make mutant-proofs`) |
| `tests/cases/` | directed cases and their expected results (generated by `model/gen_expect.py`) |
| `constraints/` | SDC by level and mode (`func`, `shift`), with the clock period and clock transition limit as variables, and the constraints for the timing views |
| `flow/` | layout stages (floorplan, grid, scan, spares, placement, clock tree, routing, ECO, views) |
| `tools/` | synthesis script, make recipes and notes for the tools in use (see `tools/README.rst`) |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks and generators (see below) |
| `runs/` | run table, run records and the layout checksums of releases 1.2 and 1.3 |

## Use

The test command, which CI runs, is:

    make ci

It runs the sign-off command's source and bench checks on both levels, its mutant check on the slice and
its coverage check on the top, the reference model's tests, the ECO's patches with the patched model's
tests and the sign-off command's source and bench checks of `rce_top_eco1`, `rce_slice_1ghz` and
`rce_top_1ghz`, ECO 2's patches with its patched model's tests and the source and bench checks of
`rce_top_1ghz_eco2`, ECO 3's patches and the source and bench checks of `rce_top_eco3` and
`rce_top_1ghz_eco3`, the slice through placement with its equivalence proof, the top through placement,
early sign-off of both levels and the floorplan check. The sign-off runs and the flow steps run side by
side (`CI_JOBS`, 8 at a time, each sign-off run in its own folder under `build/ci/`). On a clean clone of commit 0b033c8 with an empty HOME,
`.ci/run` passed in 10 min 27 s (2026-12-26) while sign-off runs of the tops were using the same
machine. ECO 3's source and bench checks took about 3 min each, side by side with the others, and the
slice's sources and bench with its mutant check is the longest step, at 10 min 15 s in that run.

Other targets:

| target | does |
|---|---|
| `make eco2-source`, `make eco2-layout eco2-synth` | ECO 2: the patched sources, then the ECO'd top of release 1.4 in `build/rce_top_1ghz_eco2/` from release 1.3's layouts, which are rebuilt first and checked against `runs/release_1_3_layouts.sha256`, and the patched RTL resynthesized for equivalence |
| `make eco3-source`, `make eco3-synth eco3g-synth` | ECO 3: the patched sources of both grades, then the ECO'd tops of release 1.2.1 in `build/rce_top_eco3/` and release 1.4.1 in `build/rce_top_1ghz_eco3/`, from the layouts of releases 1.2 and 1.4, which are rebuilt first and checked against `runs/release_1_2_layouts.sha256` and `runs/release_1_4_layouts.sha256`, and the patched RTL resynthesized for equivalence |
| `make eco3-signoff` | releases 1.2.1 and 1.4.1: the layouts, the sign-off command on `rce_slice`, `rce_top_eco3`, `rce_slice_1ghz` and `rce_top_1ghz_eco3`, then every check of the project's own on both ECO'd tops (`ECO3_OWN_CHECKS` and `ECO3G_OWN_CHECKS` in `mk/eco3.mk`) |
| `make release` | releases 1.2.1 and 1.4.1 under the sign-off command's release bars |
| `make eco2-signoff`, `make eco2-release` | release 1.4: the layouts, the sign-off command on `rce_slice_1ghz` and `rce_top_1ghz_eco2`, then every check of the project's own on the ECO'd top (`ECO2_OWN_CHECKS` in `mk/eco2.mk`); the release bars and release 1.2's checksums with the second |
| `make grade-layout` | release 1.3: the 1 GHz slice and top to GDS and their hand-off views, in `build/rce_slice_1ghz/` and `build/rce_top_1ghz/` |
| `make grade-signoff`, `make grade-release` | release 1.3: the layouts, the sign-off command on both levels, then every check of the project's own on them (release bars and release 1.2's checksums with the second) |
| `make grade-handoff` | release 1.3's hand-off set with its spare lists and manifest (integration notes, Hand-off set) |
| `make bench` | the testbench's twelve runs in the two-state simulator (the four-state target is in `tools/README.rst`) |
| `make model` | the Murphi models (needs Debian's `rumur`; not part of CI) |
| `make slice-views`, `make top-gds top-views` | release 1.1's slice and top (the base of release 1.2) through routing, GDS and views |
| `make eco-source`, `make eco-gds eco-views` | ECO 1: the patched sources, then the ECO'd top of release 1.2 in `build/rce_top_eco1/` |
| `make signoff`, `make release-1.2` | release 1.2: both base levels and ECO 1 rebuilt and signed off, with every own check (release bars with the second) |
| `make release-1.2-layouts` | release 1.2's final DEF and GDS rebuilt and compared with `runs/release_1_2_layouts.sha256` |
| `make clock-tree-report` | each level's clock tree as built: gates and the registers behind them, buffers, slew, wire and the capacitance that the free-running part switches |

Releases 1.3 and 1.2 are built from the same tree: `make grade-layout` builds release 1.3 and `make
grade-release` signs it off; `make release-1.2-layouts` builds release 1.2, and `make release-1.2` signs
it off. Commit 46594a9 holds release 1.3 as it was released, 42f08b8 release 1.2 and 9c0756b release 1.1.

The checks of the project's own, each with a self-test that must see it fail on a bad input, run on
release 1.4.1 as `eco3g-` targets and on release 1.2.1 as `eco3-` targets (`make eco3-signoff`), on
release 1.4 as `eco2-` targets (`make eco2-signoff`), on release 1.3 as `grade-` targets (`make
grade-signoff`) and on release 1.2 under `make signoff`:

| target | checks |
|---|---|
| `flat-timing` | setup and hold of both levels together with extracted parasitics, both modes, slow and fast corners, and a boundary summary of each slice |
| `clock-check` | tap spread, insertion delay, flat skew, a clock arrival at every register, and each level's clock transition limit at every clock-path pin, at every corner in both modes |
| `slice-budgets` | every slice pin in flat timing against the slice's port budgets |
| `check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains and their balance, lockups, routing layers, and the spare cells by region, share, mix and chain |
| `level-shares` | SLVT share, hold-buffer area, slice utilization and the share of gated flops, per level, with and without spares |
| `scan-shift` | a shift simulation through every chain of both levels |
| `xcheck` | a four-state simulation from an unknown state in which no control output stays unknown after reset |
| `bench-poppy` | the four-state runs of the testbench (on release 1.3, the patched testbench at 1.0 ns) |
| `handoff` | every file of the hand-off set present and listed in the manifest, with the spare lists |
| `gds-repeat`, `gds-merge-selftest` | both GDS written twice and compared byte for byte; the top's merge refuses a changed slice cell |
| `mutant-proofs` | the surviving mutants proven equivalent under the interface's legal-use rules (SymbiYosys) |
| `slice-equivalence` | the placed slice proved equal to the RTL, spares included on release 1.3 |
| `eco-paths` and the `eco-` checks | the same checks on release 1.2's ECO'd top with the release 1.1 slices |
| `eco2-paths` | setup and hold through every spare that ECO 2 used, and from the AXI request inputs, both modes, slow and fast corners |
| `eco2-gds-diff` | the ECO'd GDS against release 1.3's, layer by layer: only M2 to M7 and V1 to V6 may differ |
| `eco2-check-floorplan` | the floorplan check on the ECO'd top, with the unused spares counted by region and the used ones listed |
| `eco2-splice-selftest` | the splice of the routed nets refuses a routed file in which another net carries wiring |
| `eco3-paths`, `eco3g-paths` | setup and hold through every cell that ECO 3 added or used, both modes, slow and fast corners |
| `eco3g-gds-diff` | the 1 GHz ECO'd GDS against release 1.4's, layer by layer: only M2 to M7 and V1 to V6 may differ |

The machine needs the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS counts),
OpenROAD, OpenSTA, Verilator, KLayout with its Python module, SymbiYosys with Yosys and Yices, GNU patch, and ASAP7 in the OpenROAD flow's platform
folder (`$FLOW_HOME/platforms/asap7`). The synthesis, layout, simulation and equivalence tools and
their versions are listed in `tools/README.rst`.

## Open items

`signoff/pending` is empty. Noted, and not closed by a bar:

- ID does not tell releases 1.2.1 and 1.4.1 from releases 1.2 and 1.4, since ECO 3 was to change
  nothing else.
- When a core reset ends in the cycle in which an AXI reset begins, the engine does a joint reset of
  one cycle, which also clears the context slice fields (review row X4). Every release does so; the
  interface document states it (Joint reset).
- ECO 3's post case posts at *E* to *E* + 3 only: no RETURN, FLUSH, post to a disabled context or post
  dropped for lack of credit at those edges (review row X3).
- In release 1.2.1 one net that ECO 3 does not touch (`_05593_`) is routed anew beside its nets, with
  its pins unchanged, and the nets goal counts it. ECO 3's goals at both grades were set after partial
  sign-off runs of trial layouts, not before the first run as review row Q16 asks (run record "Tops:
  ECO 3").
- The slice's minimum output delay at 1 GHz is −30 ps, not the −40 ps that the budget rule gives from
  the worst need seen (−25.6 ps on a layout of the top before the last), since −40 ps took the slice
  over its 52% utilization. The final layouts need −18.2 ps (specification, Speed grade 1 GHz, Slice
  port budgets).
- The top's hold repair holds both corners in one session, where a `clk_axi` register takes the slow
  corner's divider latency at the fast corner, so hold paths from `clk_axi` to `clk` look longer to it
  than to sign-off (review row Q18). Release 1.3's worst hold (+11.5 ps) is such a path. A metal-only
  ECO cannot change the repair, so the fix waits for the next base build.
- ECO 2 routes 31 nets against its goal of 31, with both repairs that the goal allows. Its goal was set
  from the final mapping's count after two trial routes of earlier mappings (run record "Top: ECO 2").
- The read's 34-cycle bound of release 1.4 is asserted but not reached in the tests: the longest wait
  seen is 28 `axi_clk` cycles, since no peer op met its worst-case response time.
- In release 1.4 the owed register's clock leaf was chosen from a trial's reading of its slew rather
  than before any flop was chosen (review row M3); its pin reads 35.5 ps at SS.
- The slice's routed repairs still pad ends that meet their margin (about 700 cells by the reading of
  review row Q12), and the chains are stitched by location rather than by clock gate; neither was
  changed.
- Sign-off's equivalence check proves the final netlists against the synthesized ones with the placed
  spares added (`scripts/spare_netlist.py`), since it could not decide spare flops that the
  synthesized netlist lacks.
- Four facts under the proof of top mutant 21 are read from the RTL rather than proven (run record
  "Top mutants, first run on the passing testbench").
- The slice has about 16,800 cells against the estimate of 24,000 at the largest allowed match depth.
- Power and IR drop rest on the specification's fixed register-file power (1.334 and 1.112 mW a macro
  at 1 GHz), since the kit's views carry only placeholder energies, and the register files have no
  layout in the kit, so their GDS cells are empty.
- Sign-off's DRC runs on a drawn share of the windows (240 of the top's 1,200) and leaves out the
  rules that the kit's stock blocks also break.
- Sign-off's own proofs of the surviving top mutants grow past 40 GB and are ended by the machine's
  memory during a whole top run, without failing the check.
- Release 1.2's open items stand for it: the eight neighbour nets that ECO 1's router moved (review
  row Q16), and the patched testbench's checks that no bad input was seen to trip (run record "Top:
  ECO 1").
