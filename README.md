# Hubnerite-RCE

Hubnerite-RCE is the shared receive context engine of one 400G port of a supercomputer NIC. For every
packet header it checks the sequence number against the connection's receive window, matches accepted
headers against receives posted by software, and returns one result per header at a fixed latency of
13 cycles. It tracks 8,192 connections and takes one header per cycle at 900 MHz. It is built in ASAP7
as eight hardened slices (`rce_slice`) mirrored north and south of a spine (`rce_top`), with 80
register-file macros.

![routed top](doc/images/rce_top_routed.png)

**Status: release 1.2, signed off.** Release 1.2 is release 1.1 with one functional change, ECO 1, made
on the routed and signed-off top: a read of the peer window with ARPROT[0] = 0 gets SLVERR and starts no
peer op, and ID reads 0x52434502 (interface document, Responses). `make release` on a clean clone of
commit 42f08b8, with the default thread counts, rebuilt both levels and the ECO to GDS, gave SIGNOFF
PASS at `rce_slice`, `rce_top` and `rce_top_eco1` under the release bars with nothing open, and passed
every check of the project's own (run record "Release 1.2", `runs/release_1_2.rst`). The base levels'
final DEF and GDS were equal byte for byte to release 1.1's. The RTL, testbench, cases, constraints and
base flow are release 1.1's; the change stands as patches in `eco/`, which make applies to a copy, and
as the ECO stage `flow/rce_top_eco1/eco.tcl` on the routed top (specification, ECO 1; run record "Top:
ECO 1", `runs/rce_top_eco1.rst`). Release 1.1 is commit 9c0756b (run record "Release 1.1",
`runs/release_1_1.rst`) and release 1.0 commit 6b2abec. The release notes in `doc/release_notes.rst` say
what changed and why.

## Release 1.2 against 1.1

The figures of both releases come from the release 1.2 run (commit 42f08b8), whose sign-off of
`rce_top` is release 1.1's top rebuilt unchanged; the ECO'd top's layout was equal byte for byte to the
working build that recorded them. The slices are those of release 1.1.

| figure | 1.1, top | 1.2, top (ECO 1) |
|---|---|---|
| cells added, removed, moved, resized | | 13, 0, 0, 0 |
| nets rerouted (sign-off's count) | | 34 |
| placed cells at the top | 20,573 | 20,586 |
| registers at the top | 3,081 | 3,082 |
| setup slack, SS, top alone | +117.2 ps | +117.2 ps |
| hold slack, FF, top alone | +11.2 ps | +11.2 ps |
| flat func setup SS, hold FF | +119.0 ps, +11.9 ps | +119.0 ps, +11.9 ps |
| flat shift setup SS, hold FF | +977.3 ps, +11.9 ps | +977.3 ps, +11.9 ps |
| hold buffers, share of the top's cell area | 6.64% | 6.64% |
| power, block, workload at TT | 112.07 mW | 112.07 mW |
| spine clock network, flops, logic | 2.19, 1.83, 2.46 mW | 2.19, 1.83, 2.46 mW |
| mutants caught, all and control draw | 90%, 85% | 90%, 85% |
| coverage, lines and branches | 99.5%, 99.5% | 99.5%, 99.5% |

Of the 13 new cells, eleven are the edits (an input buffer on `axi_arprot[0]`, the new ARPROT[0]
register on the clock gate and scan chain of `ar_prot[1]`, two cells of the privilege term and six of
the ID bits) and two are repeaters that the repair put on the port's 100 um net. The repair added no
hold buffer. Closed with ECO 1: the review rows E1 to E5 and Q11 (thread defaults now 8, the recorded
build's count). Open: Q13 (no clock transition limit yet) and the items below.

## Release 1.1 against 1.0

Power comes from sign-off's power check on the workload run (`test=workload`, TT), split into its
groups. The register files count at the specification's fixed estimate, 11.60 mW a slice.

| figure | 1.0, slice | 1.1, slice | 1.0, top | 1.1, top |
|---|---|---|---|---|
| power, all | 14.49 mW | 13.20 mW | 123.76 mW | 112.07 mW |
| register files, or the eight slices at the top | 11.60 mW | 11.60 mW | 115.96 mW | 105.58 mW |
| clock network | 2.07 mW | 0.81 mW | 3.08 mW | 2.19 mW |
| flops | 0.44 mW | 0.43 mW | 2.37 mW | 1.83 mW |
| logic | 0.39 mW | 0.36 mW | 2.35 mW | 2.46 mW |
| leakage, within the groups above | 0.007 mW | 0.004 mW | 0.007 mW | 0.008 mW |
| gated flops | 96.0% | 96.2% | 74.8% | 91.4% |
| clock gates | 719 | 88 | 402 | 271 |
| cells | 17,908 | 16,615 | 20,459 | 20,573 |
| setup slack, SS | +74.6 ps | +147.5 ps | +112.0 ps | +117.2 ps |
| hold slack, FF | +12.0 ps | +11.6 ps | +1.7 ps | +11.2 ps |

The block's power beside its register files fell from 30.96 mW (8 x 2.89 mW in the slices and
7.80 mW in the spine) to 19.26 mW (8 x 1.60 and 6.49), 37.8% less. The clock networks gave 10.94 mW
of the 11.69 mW: 19.61 mW in 1.0, 8.67 mW in 1.1. In the spine the logic rose by 0.11 mW, since the
3 ps hold margin added hold buffers. The changes:

- Synthesis had split every enable into gates of up to six registers, 719 in a slice, whose clock
  pins were 1,484 fF of the 2,676 fF that a slice's free-running clock charged each cycle. Gates now
  take up to 64 registers in the slice and 16 in the spine (run records "Slice: larger clock gates
  and a lower core" and "Top: clock gates of the spine and their trees").
- The spine's status counters, held count, route register and AXI registers were ungated because
  their enables read the other clock, which synthesis does not gate. Synthesis now reads the divider's
  output as `clk` behind a gate (run record "Spine: registers with load enables and no clock gate").
- The spine's gates move to the middle of their registers before their trees are built.
- The slice's core is 4.32 um lower, to keep 52% utilization with fewer cells, and the top's die is
  8.64 um lower.
- The top's hold repairs keep a 3 ps margin.

## Targets and results

Figures are those of release 1.2, the slice of release 1.1 and the ECO'd top, from the release 1.2 run
unless the last column names another. `runs/runs.csv` has every run, and `runs/signoff.csv` the
figures that sign-off recorded.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 900 MHz (1.111 ns) at SS, 5% OCV, 33 ps setup uncertainty | slice setup +147.5 ps SS; top alone +117.2 ps SS | sign-off of each level and of the ECO'd top |
| hold (FF, 8 ps uncertainty) | met | slice +11.6 ps; top alone +11.2 ps | sign-off of each level and of the ECO'd top |
| flat timing, both levels, extracted | met at SS and FF, both modes | func setup +119.0 ps SS, hold +11.9 ps FF; shift setup +977.3 ps, hold +11.9 ps | `make eco-flat-timing` (and `flat-timing` for release 1.1) |
| slice port budgets | set by the team, rebudgeted once from flat timing | inputs 465 ps max, 0 min; outputs 710 ps max, -35 ps min; every slice pin within them in flat timing | `make slice-budgets` (release 1.1 top); specification, Timing budgets |
| throughput | 900 Mpps | 900.1 Mpps | bench run `test=workload` |
| latency | 14 cycles at most, equal for every slice | 13 cycles, equal | bench run `test=workload` |
| outline | slice at most 11,830 um², top at most 120,100 um² | slice 114.048 x 99.36 um (11,331.8 um²); top 498.96 x 230.31 um (114,915.5 um²) | sign-off goals |
| slice utilization | 52% | 51.63% (routed) | `make level-shares` |
| channels between slices | 12 um at most | 11.664 um | `make check-floorplan` |
| tap arrival spread | 20 ps or less | 6.6 ps SS, 6.3 ps TT, 5.7 ps FF | `make eco-clock-check` |
| insertion delay | 595 ps to a core flop, 714 ps through the divider | 507.4 ps (`clk`), 509.2 ps (`clk_axi`) at SS | `make eco-clock-check` |
| flat skew | 100 ps or less | 46.8 ps over the 38,028 `clk` flops and 31.1 ps over the 453 `clk_axi` flops at SS | `make eco-clock-check` |
| SLVT share | 25% at most per level | 0% at both levels | `make eco-level-shares` |
| hold buffers | under 8% of cell area | slice 6.00%, top 6.64% | `make eco-level-shares` |
| clock gating | used throughout | 96.2% of slice flops, 91.4% of spine flops gated; every ungated group listed in the specification with its cause | `make level-shares` |
| static IR drop | 0.5% slice, 2.5% top | slice 0.32% VDD, 0.36% VSS; top 0.37% VDD, 0.32% VSS | sign-off of each level |
| cells | about 24,000 per slice, 204,000 in all | 16,615 per slice and 20,586 at the top, 153,506 in all | `make eco-level-shares` |
| scan | every flop on a chain | 4 slice chains of 1,106 to 1,107 flops; 16 top chains of 2,405 flops (chain 2: 2,406), each with two lockup latches, 2,406 shift cycles | `make eco-scan-shift`, `make eco-check-floorplan` |
| mutants | 85% of the draw, 70% of the control draw | slice 30 of 30 and 19 of 20; ECO'd top 27 of 30 and 17 of 20, the draw of release 1.1; every survivor settled by a proof | sign-off; `make eco-mutant-proofs` |

The slice is smaller than the estimate at every match depth that the specification allows, so the
depth is 36, the nearest (run record "Slice: size against the match array depth"). Figures that rest on the register files'
typical-only views are estimates, and so are power and IR drop, which count each register file at the
specification's fixed power.

Release 1.0 (commit 6b2abec) measured: slice setup +74.6 ps and hold +12.0 ps, top +112.0 ps and
+1.7 ps; flat func setup +68.3 ps and hold +2.6 ps; slice die 114.048 x 103.68 um, top 498.96 x
238.95 um; slice utilization 51.84%; `clk` insertion 543.4 ps and skew 61.8 ps, `clk_axi` 533.8 ps and
36.0 ps; taps within 4.9 ps; hold buffers 4.60% and 4.73%; IR drop slice 0.32% and 0.36%, top 0.38%
and 0.34%; 17,908 cells a slice and 20,459 at the top.

## Layout

The slice (`doc/images/rce_slice_routed.png`) holds its eight peer banks in four facing pairs along
the south edge, the descriptor and free-list macros at the east edge and its pins on the spine edge.
The top places four slices R0 in the south row and four mirrored (MX) in the north row around a 24 um
spine. Headers and commands enter on the west edge, results leave on the east edge, and the clock,
resets, scan and AXI4-Lite ports are on the south edge.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds the register-file models |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model, directed-case generator, Murphi models |
| `eco/` | the patches of ECO 1 (release 1.2) to the RTL, the testbench and the reference model, applied by `make eco-source` to a copy |
| `formal/` | miter proofs of the surviving mutants, with the patches that make each mutant (`make mutant-proofs`) |
| `tests/cases/` | directed cases and their expected results (generated by `model/gen_expect.py`) |
| `constraints/` | SDC by level and mode (`func`, `shift`), and the constraints for the timing views |
| `flow/` | layout stages (floorplan, grid, scan, placement, clock tree, routing, ECO, views) |
| `tools/` | synthesis script, make recipes and notes for the tools in use (see `tools/README.rst`) |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks and generators (see below) |
| `runs/` | run table and records |

## Use

The test command, which CI runs, is:

    make ci

It runs the sign-off command's source and bench checks on both levels, its mutant check on the slice
and its coverage check on the top, the reference model's tests, the ECO's patches with the patched
model's tests and the sign-off command's source and bench checks of `rce_top_eco1`, the slice through
placement with its equivalence proof, the top through placement, early sign-off of both levels and the
floorplan check.
Other targets:

| target | does |
|---|---|
| `make bench` | the testbench's twelve runs in the two-state simulator (the four-state target is in `tools/README.rst`) |
| `make model` | the Murphi models (needs Debian's `rumur`; not part of CI) |
| `make slice-views` | the slice through routing, GDS and its hand-off views |
| `make top-gds top-views` | the top through routing, GDS and its hand-off views |
| `make handoff` | both levels' hand-off set with its manifest (integration notes, Hand-off set) |
| `make clock-tree-report` | each level's clock tree as built: gates and the registers behind them, buffers, slew, wire and the capacitance that the free-running part switches |
| `make eco-source` | the patched copy of the RTL, testbench and model in `build/rce_top_eco1/src/` |
| `make eco-gds eco-views` | ECO 1 on the routed top, then its GDS and hand-off views in `build/rce_top_eco1/` |
| `make eco-handoff` | the hand-off set of release 1.2 (the release 1.1 slice and the ECO'd top) with its manifest |
| `make signoff` | both levels rebuilt to GDS, the sign-off command on each, ECO 1 built and signed off on the routed top, then the project's own checks on both levels and on the ECO'd top |
| `make release` | the same under the sign-off command's release bars, with which nothing may be open |

Release 1.1 is the base of release 1.2, and the base flow rebuilds it unchanged: `make slice-views
slice-gds top-gds top-views` builds the release 1.1 slice and top, and `signoff run
signoff/rce_top.toml` signs off that top. Commit 9c0756b holds release 1.1 as it was released.

`make signoff` runs these checks of the project's own on the final layouts, each with a self-test
that must see it fail on a bad input:

| target | checks |
|---|---|
| `flat-timing` | setup and hold of both levels together with extracted parasitics, both modes, slow and fast corners, and a boundary summary of each slice |
| `clock-check` | tap spread, insertion delay and flat skew of every clock at every corner |
| `slice-budgets` | every slice pin in flat timing against the slice's port budgets |
| `check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains and their balance, lockups and routing layers |
| `level-shares` | SLVT share, hold-buffer area, slice utilization and the share of gated flops, per level |
| `scan-shift` | a shift simulation through every chain of both levels |
| `xcheck` | a four-state simulation from an unknown state in which no control output stays unknown after reset |
| `handoff` | every file of the hand-off set present and listed in the manifest |
| `gds-repeat`, `gds-merge-selftest` | both GDS written twice and compared byte for byte; the top's merge refuses a changed slice cell |
| `mutant-proofs` | the surviving mutants proven equivalent under the interface's legal-use rules (SymbiYosys) |
| `eco-flat-timing`, `eco-clock-check`, `eco-check-floorplan`, `eco-level-shares`, `eco-scan-shift`, `eco-xcheck`, `eco-handoff`, `eco-mutant-proofs` | the same checks on the ECO'd top with the release 1.1 slices, and the proofs on the patched RTL |
| `eco-paths` | setup and hold of the paths that the ECO made or changed, flat, both modes, slow and fast corners |

The machine needs the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS counts),
OpenROAD, OpenSTA, Verilator, KLayout with its Python module, SymbiYosys with Yosys and Yices, GNU patch, and ASAP7 in the OpenROAD flow's platform
folder (`$FLOW_HOME/platforms/asap7`). The synthesis, layout, simulation and equivalence tools and
their versions are listed in `tools/README.rst`.

## Open items

`signoff/pending` is empty. Noted, and not closed by a bar:

- Four facts under the proof of top mutant 21 are read from the RTL rather than proven: the match
  array's search tag while no search is valid, the cut-out units answering alike, the register
  block's op codes and the egress counters (run record "Top mutants, first run on the passing
  testbench").
- Each spine gate's local tree has a BUFx12f root, also where the gate drives a few registers; these
  roots draw 0.54 mW, and a smaller root was not tried.
- The slice has about 16,600 cells against the estimate of 24,000 at the largest allowed match depth.
- Power and IR drop rest on the specification's fixed register-file power, since the kit's views
  carry only placeholder energies, and the register files have no layout in the kit, so their GDS
  cells are empty. Their clock pins (25 fF each in their views) are half of a slice's free-running
  clock load.
- Sign-off's DRC runs on a drawn share of the windows (240 of the top's 1,200) and leaves out the
  rules that the kit's stock blocks also break.
- ECO 1 was to route only the nets that its edits touch. The router also moved the wires of eight
  untouched nets beside the new cells, one of them a leaf net of the `clk_axi` register tree, while
  it cleared ten M2 markers of its first pass; their pins are unchanged and every timing and clock
  check passed after it (run record "Top: ECO 1").
- The clock paths have no transition limit in the constraints (review row Q13); ECO 1 rebuilt no
  tree, so the limit is left for the next change of the tree.
- The slice's rise in hold buffers from release 1.0 to 1.1 has not been read (review row Q12); ECO 1
  changes no slice.
- The patched testbench has checks that no bad input was seen to trip, listed in the run record
  "Top: ECO 1".
