=============
Design review
=============

The architecture was reviewed before design work by working concrete cases through it: area and pin
counts against the floorplan, budgets across boundaries and corners, the clock and power plans and
the design's own hazards. Each finding below has a failing case, and the architecture carries the
fix. R1 to R15 came from the first reading and S1 to S5 from a second reading of the fixed plan.
Q1 to Q5 came from a reading of the signed-off design, Q6 to Q10 from a reading of release 1.0 and
Q11 to Q14 from a reading of release 1.1, Q15 to Q17 from a reading of release 1.2 and Q18 to Q21
from a reading of release 1.3, each without running the flow. E1 to E5 came from a reading of the plan of ECO 1 (release 1.2), given with the
requirements, the interface document, the AXI register block's RTL and the top's sign-off configuration,
and G1 to G5 from a reading of the plan of the 1 GHz speed grade (release 1.3), given with the
requirements, the locked limits of both grades and the project's constraints, sign-off configurations
and specification. M1 to M4 came from a reading of the plan of ECO 2 (release 1.4), given with the
requirements, the whole plan and read access to release 1.3. X1 to X5 came from a reading of the plan of
ECO 3 (releases 1.2.1 and 1.4.1), given with the specification, the interface document, the patches and
the ECO'd netlists, with small simulations of the divider and the command ingress. Rows Q10 and Q12 to Q14 say how release
1.3 closes them, and rows Q16 and Q18 to Q21 how release 1.4 does.
Test names are those of the testbench runs, the directed cases in ``tests/cases`` and the flow's
checks.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - With the free list empty, a header at the base sequence committed its window in the filter
       stage, then failed to get a handle two stages later. Its result was NO_BUFFER and the
       retransmission was a DUPLICATE, so the message was lost.
     - serious
     - The match search runs beside the filter and the window commits only with a match or a reserved
       handle. NO_BUFFER leaves the entry unchanged.
     - case r1_no_buffer_retransmit, case murphi_no_buffer_forward, bench run test=limits, Murphi
       window model
   * - R2
     - With eight credits and a three-cycle credit loop, withholding a single credit still left the
       link enough to send every cycle, so a peer access waiting for an empty input cycle never ran.
     - serious
     - While an op waits no credit is returned. The link runs dry within eight headers, the op takes
       the first empty cycle and the owed credits are repaid. The worst-case response is stated.
     - bench run test=peer_traffic, with credit loops of 3 and 8 cycles
   * - R3
     - A 33rd post to a full slice waited at the head of a single command queue and dropped
       ``cmd_ready``, so returns for other slices waited behind it until those ran out of handles.
     - serious
     - Each slice has a two-entry command queue, returns are taken at once and the spine keeps a
       post credit count per slice.
     - case s2_post_overflow_drop, bench run test=limits
   * - R4
     - With the free list empty, a return and a pop met in one cycle. Either the pop found no handle
       although one existed, or it read a macro word in the cycle of its write.
     - serious
     - Head and tail words in flops, whole-word macro writes, reads only of words written a cycle
       earlier, and a bypass from tail to head while the list is short.
     - case r4_free_list_order, bench run test=limits (0 to 5 handles; the macro model gives X on a
       same-cycle read)
   * - R5
     - Software read a connection, headers moved its base on, and software wrote the old entry back
       to clear the count. The base went back, later packets were OUT_OF_WINDOW and old duplicates
       were accepted again.
     - serious
     - Peer writes are field-masked read-modify-write ops in the filter stage (OPEN, CLOSE,
       CLEAR_COUNT, READ), ordered with the headers.
     - bench runs test=config and test=random (CLEAR_COUNT and READ among headers on the same
       connection), model test test_ops_keep_window_moved_by_headers
   * - R6
     - Sequence 101 arrived before 100 on one connection with two posts for one tag, and 101 took the
       older post.
     - minor
     - None needed. Matching follows the arrival order of accepted headers, and message order on a
       connection is the sender's and the fabric's. The interface states this.
     - case r6_arrival_order
   * - R7
     - In a joint reset the divider's gate was held closed, so no AXI register saw an edge while in
       reset, and the divider's phase after release was random against an outside half-rate master.
     - serious
     - ``clk_axi`` is forwarded on ``axi_clk``, which clocks the AXI master, and the AXI budgets count
       from that pin. The reset of the AXI registers is settled by S3.
     - bench run test=reset_phase (joint reset from a random start, released in both ``clk``
       phases), sign-off's gate-level simulation from random states
   * - R8
     - The match-free count and the free-list pointers started at random values. Their load enables
       never rose during a minimum-length reset, so their gated clocks never ticked and they stayed
       unreset.
     - serious
     - Every clock gate's enable includes its domain's synchronous reset.
     - bench run test=reset_phase at minimum length from a random start, and the same run in the
       four-state simulator
   * - R9
     - A core reset alone with the link holding five credits: the link spent them during reset and
       initialization and the headers vanished, while an idle link kept eight and received eight more.
     - serious
     - ``hdr_online`` is low from a core reset until initialization ends, the link holds no credits
       while it is low, and headers that arrive anyway are dropped and counted.
     - bench run test=core_reset (link holding 0, 3 and 8 credits)
   * - R10
     - A peer read was injected and a core reset followed before its result returned, so RVALID never
       rose. In another case an AXI reset fell during a peer write and the late result answered the
       next read.
     - serious
     - The AXI side answers an op cut off by a core reset with SLVERR. Every op carries an epoch bit
       that flips at each AXI reset, and stale results are dropped.
     - bench runs test=core_reset and test=axi_reset (each reset at 36 delays into a peer read and
       a peer write)
   * - R11
     - (3,200 + 2,583) um² on a 108 x 103 um core is 52% before scan, the clock tree and repair, which
       add 8 to 24% on this kit, so the routed slice would reach 55 to 60%.
     - serious
     - The core is sized from the routed area. With 36 match entries the slice's core is 106.7 x
       99.4 um and the die 487 x 239 um.
     - floorplan check (``make check-floorplan``) on the routed slice
   * - R12
     - The peer rows at the north and south edges draw about 2.6 W/mm² from the macros alone. Scaled
       from a drop of 2.7% at 1.6 W/mm² with 50 um bumps, the top would need about 2.6% against a 2%
       share, while a slice's own drop is near 0.2%.
     - serious
     - The 3% is shared as 0.5% in the slice and 2.5% at the top. Bumps on a 40 um pitch are modelled
       over their pad area, with rows over the peer strips.
     - sign-off IR drop at both levels
   * - R13
     - A 50 ps macro clock advance at the slow corner shrinks to about 25 ps at the fast corner, where
       the typical-only macro view still asks for 50 ps of hold, and an SLVT flop beside a macro pin
       missed by 2 ps.
     - minor
     - The advance is defined at the fast corner, at least 30 ps there, and registers that drive a
       macro pin directly are not LVT or SLVT.
     - sign-off hold at FF, flat timing (``make flat-timing``), the slice flow's check that registers
       driving a macro pin are RVT
   * - R14
     - The 122 pins of a 17-bit AXI4-Lite port fill 98% of the M5 slots under a 12 um channel.
     - minor
     - The AXI pins are spread under the column-0 south slice, with their wires running north on M7
       over it.
     - floorplan check (pin sides)
   * - R15
     - The west input and east output registers sit on a 540 ps tree, so a 500 ps ideal-clock budget
       leaves outputs 88 ps short and inputs 113 ps short of hold.
     - not accepted
     - The port budgets count from the mean clock arrival at the registers, so the insertion cancels.
       The I/O registers are clocked at that mean arrival.
     - sign-off clock and SDC checks at the top, flat timing (``make flat-timing``)
   * - S1
     - A context was handed to a new consumer while receives posted by the previous one were still in
       the match arrays, so the new consumer's headers matched stale descriptors. Receives also
       survived an AXI reset.
     - serious
     - A FLUSH command removes the receives of one context or of all, in every slice and queue.
       Software flushes before reusing a context, and an AXI reset flushes everything.
     - case s1_flush_context_reuse, bench runs test=random and test=axi_reset (AXI reset flush)
   * - S2
     - With the spine stalling on a post beyond the credits, more than ``MATCH_DEPTH`` + 2 posts to
       one slice stopped the whole command stream, returns included.
     - serious
     - At most ``MATCH_DEPTH`` + 2 posts are outstanding per slice. Further posts are dropped and
       counted, and returns never wait behind posts.
     - case s2_post_overflow_drop, bench run test=limits
   * - S3
     - With the gate held open through a joint reset (the first fix of R7), ``clk_axi`` ran at the
       full 900 MHz, twice its timed rate, while the AXI registers were in reset.
     - serious
     - The gate is never held open. Up to release 1.4 it stayed closed during a joint reset; from
       releases 1.2.1 and 1.4.1 the toggle runs at half rate through it (row X1). After a joint reset
       the AXI-domain reset is held for eight more ``clk`` cycles, so the AXI registers reset on a
       clock at its timed rate.
     - bench run test=reset_phase; every run checks that ``axi_clk`` is never faster than half the
       ``clk`` rate
   * - S4
     - During an AXI reset ``cmd_ready`` stayed high while the context table was being cleared, so
       commands were routed by half-cleared entries. Clearing the slice fields on an AXI reset alone
       sent returns to slice 0, and returns for a disabled context were lost with their handles.
     - serious
     - ``cmd_ready`` is low during an AXI reset, the slice fields are cleared only when both resets
       are asserted, and returns are routed by the slice field even for a disabled context.
     - case s4_return_disabled_context, bench runs test=limits and test=axi_reset (``cmd_ready``
       during an AXI reset)
   * - S5
     - Two AXI resets in quick succession flipped the epoch twice, so the result of an op issued before
       the first reset carried the current epoch again and answered a new access.
     - serious
     - After an AXI reset the AXI ready signals stay low until any outstanding op has returned and
       been discarded, or a core reset has cleared it.
     - bench run test=axi_reset (two short AXI resets with a peer op outstanding, six variants)
   * - Q1
     - On the signed-off layout the 452 ``clk_axi`` flops spread over 103.5 ps at SS, and the
       project's clock check passed because it judged skew on ``clk`` alone.
     - serious
     - The clock check holds every clock to 100 ps. The divider's output drives two roots, one for
       its ungated flops and one for the gates behind it, and the faster is delayed to the slower
       inside the ``clk_axi`` branch (36.0 ps at SS).
     - ``make clock-check``, seen to fail on the old layout; run record "Top: clk_axi skew"
   * - Q2
     - The match array's age matrix (630 flops a slice) loaded only on an insertion but had no
       clock gate.
     - moderate
     - The matrix loads as a whole under one enable, so synthesis gates it. The specification lists
       the gated share of each level and every ungated group with its reason.
     - bench, slice mutants and equivalence in sign-off; ``make level-shares``; run record "Slice:
       age-matrix clock gating and outline"
   * - Q3
     - The top's scan chains held 2,301 to 2,545 flops, so shift time followed the longest.
     - minor
     - The spine flops are cut into sixteen equal segments, and every top chain holds 2,405 flops.
     - ``make check-floorplan`` (chains within 1% of the mean), ``make scan-shift``
   * - Q4
     - Seven surviving mutants were argued equivalent without proof.
     - moderate
     - Slice mutant 23 of the new draw is killed by a bench step. The other seven are proven
       equivalent by miters under the interface's legal-use rules.
     - ``make mutant-proofs``; the mutant run records
   * - Q5
     - The GDS merge wrote a time stamp, so a rebuild was not byte-identical.
     - minor
     - Both levels' GDS are written with zero time stamps.
     - ``make gds-repeat``
   * - Q6
     - In release 1.0, 74.8% of the spine's flops were gated. The egress's status counters (396
       flops), the held count (32) and the AXI and context-table registers behind the divider's gate
       alone (184) had load enables but no gates, and the cause was not known.
     - moderate
     - Synthesis gives no gate to a register whose enable reads a register of another clock, and
       every one of these groups reads ``clk_axi`` and ``clk``. Synthesis now reads the divider's
       output as ``clk`` behind a gate; 91.4% of the spine's flops are gated. The remaining groups and
       their causes are listed in the specification.
     - ``make level-shares``; run record "Spine: registers with load enables and no clock gate"
   * - Q7
     - Power was given as one figure a level, and no change had aimed at the clock networks, which
       were two thirds of the power that can move.
     - moderate
     - The README sets the power groups of both releases side by side. Gates share their enable up to
       64 registers in the slice and 16 in the spine, and the spine's gates stand at their registers;
       the free-running clock of a slice charges 1,054 fF a cycle instead of 2,676 fF.
     - sign-off's power check in the release runs; ``make clock-tree-report``; run records "Slice:
       larger clock gates and a lower core" and "Top: clock gates of the spine and their trees"
   * - Q8
     - The top's hold slack was +1.7 ps alone and +2.6 ps flat at FF, so a later change could take it
       below zero unseen.
     - minor
     - Both hold repairs of the top keep a 3 ps margin. No release may lower the top's hold slack.
     - sign-off of the top; ``make flat-timing``
   * - Q9
     - Two steps of the mutant proofs rested on the RTL as read: the egress's use of the counter
       select (top mutant 11) and the model of the op pipeline (top mutant 21).
     - minor
     - Mutant 11's miter now holds the egress on both sides and compares the AXI read data. Four
       proofs derive mutant 21's pipeline model from the slice and the spine; four smaller facts
       (the match array's search tag while idle, the cut-out units answering alike, the op codes
       of the register block and the egress counters) are still read from the RTL and are listed
       in the run record.
     - ``make mutant-proofs mutant-proofs-selftest``; run record "Top mutants, first run on the
       passing testbench"
   * - Q10
     - The block has no spare cells, so a change after tape-out would need base layers.
     - note
     - Release 1.3 carries 264 spare cells at each level in 12 clusters (NAND2, NOR2, AO21, OA21,
       inverters, buffers, an AO22 as the multiplexer and two scan flops, inputs tied low), spread over
       the slice's logic and along the spine band, the flops on the chains and on gated branches
       (specification, Speed grade 1 GHz, Spare cells). Release 1.2 has none.
     - ``make grade-check-floorplan grade-check-floorplan-selftest`` (spares per region, none in a
       channel, share, mix, chains); sign-off equivalence of both grade levels; ``make grade-scan-shift
       grade-xcheck``; the spare lists of ``make grade-handoff``
   * - Q11
     - The flow's thread counts defaulted to 6 at both levels while the recorded figures and the
       release run used 8, and the layouts differ with the count.
     - moderate
     - Both defaults are 8, the count of the recorded build.
     - ``make release`` on a clean clone with the defaults; run record "Release 1.2" (final DEF and GDS
       checksums of both base levels against release 1.1)
   * - Q12
     - Hold buffers rose to 6.00% of cell area in the slice and 6.64% at the top in release 1.1, and
       the slice's cause was not read.
     - minor
     - Read on the release 1.1 slice before the grade's repairs were set: 986 of the 2,055 cells sit on
       scan hops between two gates' trees, 946 on the port paths of the 0 and −35 ps minimum port
       delays, none on a register-file path, and the routed repairs pad ends that meet their margin
       (specification, Speed grade 1 GHz, Hold). The grade's minimum input delay (10 ps) takes cells
       off the inputs, and the top pads only the ends under its margin.
     - ``make grade-level-shares`` (with and without spares); run record "Speed grade 1 GHz"
   * - Q13
     - The constraints set no transition limit on clock paths, and some clock buffers read over 60 ps
       at SS.
     - minor
     - The grade's constraints hold every clock-path pin of both levels to 70 ps in both modes
       (``CLOCK_TRANSITION``), and the tree scripts build to it: repeaters on the H-tree's long legs, a
       buffer per column, a BUFx16f on ``axi_clk`` and delay buffers ahead of the roots. Release 1.2
       keeps its trees and sets no limit.
     - ``make grade-clock-check`` (every corner, both modes); ``make clock-check-selftest`` (fails on
       release 1.2's tree); sign-off of both grade levels (electrical, sdc)
   * - Q14
     - Each spine gate's local tree has a BUFx12f root, and paths that gained slack in release 1.1 were
       not downsized.
     - note
     - In the grade each gate's root is sized to its load, the smallest buffer within 80% of the
       transition limit: 123 BUFx2, 110 BUFx3, 38 BUFx4 and 2 BUFx6f in place of BUFx12f, which saves
       0.32 mW of the spine's workload power (7.213 against 6.895 mW). Paths are not downsized.
     - sign-off's power check on the grade's top, with and without the sizing (run record "Speed
       grade 1 GHz")
   * - Q15
     - The ECO's make rules were date-based, so a checkout laid anew with an old build folder rebuilt
       the whole base top.
     - minor
     - Every stage of the top, the ECO and the grade is redone when the content of its inputs changes,
       with stamps like the slice's.
     - a make run after every source file's date was changed, which rebuilt nothing; run record
       "Release 1.3"
   * - Q16
     - The router moved the wires of eight nets that ECO 1 did not touch, and the ECO's goals were
       written after its first trials.
     - minor
     - Accepted for ECO 1. ECO 2 routes only the nets that gain or lose a pin, with every other net
       held as special wiring in a scratch session, and splices their wiring into the edited DEF. Its
       goals were set from the mapping's count and committed before the routed runs of the final
       mapping (two trial routes of earlier mappings came before), and never changed.
     - sign-off ``nets_rerouted`` of ``rce_top_1ghz_eco2``: 31, the count of nets that gain or lose a
       pin, against the goal of 31; ``make eco2-splice-selftest``
   * - Q17
     - ``gds-repeat`` on the ECO'd GDS and the four-state simulator on the patched testbench were not
       run for release 1.2.
     - minor
     - Both run on the grade: ``gds-repeat`` on its two GDS files and the four-state runs of the
       patched testbench at 1.0 ns.
     - ``make grade-gds-repeat grade-bench-poppy``; run record "Release 1.3"
   * - Q18
     - The top's routed hold repair loads both corners in one session, so ``clk_axi`` to ``clk`` hold
       paths look longer to it than to sign-off; one layout of the grade kept a scan hop at +10.6 ps.
     - moderate
     - Open. The fix (the fast-corner repair in a session of its own) changes the base layers, which a
       metal-only ECO keeps, so it waits for the next base build. ECO 2 runs no hold repair of its own
       and keeps release 1.3's hold figures.
     - none yet; sign-off hold of ``rce_top_1ghz_eco2`` and ``make eco2-flat-timing`` show the ECO keeps
       them
   * - Q19
     - The slice's minimum output delay at 1 GHz is −30 ps where the budget rule gives −40 ps from an
       earlier layout's need.
     - minor
     - Accepted for release 1.3. The budget check is run again on the ECO'd top, whose slices and slice
       paths are release 1.3's.
     - ``make eco2-slice-budgets`` in the release run of release 1.4
   * - Q20
     - The slice's static IR drop on VSS is 0.48% against its 0.5% share.
     - minor
     - ECO 2 changes no slice and no power, so the figure stands. A derivative that adds macro power or
       density budgets the slice grid first.
     - sign-off IR of ``rce_slice_1ghz`` and ``rce_top_1ghz_eco2`` in the release run
   * - Q21
     - ``runs/signoff.csv`` kept the top's power from an earlier whole run, not from the release run.
     - minor
     - The sign-off command records only in a run of one's own and refuses ``--record`` in a release,
       which compares with the record. ``rce_top_1ghz_eco2``'s figures were recorded by a run on the
       final layouts (power with each slice's own run, 124.61 mW), and the README and release notes
       quote the release run's own report, which the record check holds within 2% of them.
     - sign-off's record check in the release run of release 1.4
   * - E1
     - ``axi_arprot[0]`` had no load in release 1.1, so the port got no buffer, and edits derived from
       the patched RTL would let the port drive the new register's logic directly.
     - serious
     - The ECO adds ``eco1_axi_arprot0_buf`` on the port, beside the buffer of ``axi_arprot[1]``.
     - sign-off of ``rce_top_eco1`` (electrical, structure)
   * - E2
     - The new register adds two scan chain hops, and the new port path has a minimum input delay of
       0 against ``axi_clk``, while the plan had no hold repair after the edits.
     - serious
     - The base flow's routed hold repair runs after the edits with its 3 ps margin, in the functional
       mode with the scan enable free and in the shift mode.
     - sign-off of ``rce_top_eco1`` (slack at FF in both modes); ``make eco-flat-timing eco-paths``
   * - E3
     - The top's configuration listed ``axi_arprot[0]`` as an unread input.
     - minor
     - The ECO's configuration leaves that entry out.
     - sign-off of ``rce_top_eco1`` (structure)
   * - E4
     - The interface document stated that unprivileged reads are allowed and that ID is 0x52434501.
     - minor
     - The interface document states the behaviour of release 1.2 beside that of release 1.1, and the
       patched testbench was written from it.
     - the ECO's twelve directed cases in the patched bench (runs test=config and test=reset_phase;
       specification, ECO 1, Directed cases of release 1.2)
   * - E5
     - The plan's own checks on the ECO'd top left out the four-state check and the floorplan and
       chain check.
     - minor
     - Both run on the ECO'd top, with the flat timing, clock, level-share, scan shift and hand-off
       checks.
     - ``make signoff`` (``eco-xcheck``, ``eco-check-floorplan`` and the other ECO checks)
   * - G1
     - The AXI budgets stay 1.2 ns against an ``axi_clk`` that falls from 2.222 to 2.0 ns, so AXI and
       ``clk_axi`` paths lose 222 ps, and the synthesis-only AXI delay of 89 ps would be 111 ps too
       kind at 1 GHz.
     - serious
     - Every figure derived from the period comes from ``CLOCK_PERIOD`` in the constraints (synthesis
       AXI delay 200 ps, scan delays 400 ps, reset bound 1,000 ps), and the AXI port and clock-crossing
       paths were read at placement and on the routed top.
     - sign-off slack of ``rce_top_1ghz``; ``make grade-flat-timing``; specification, Speed grade 1 GHz,
       Timing closure
   * - G2
     - Release 1.2 would keep about +8 ps flat at the slice 2 inputs and +36 ps inside the slice at
       1 GHz, and the plan named no lever while it forbids RTL changes; it also gave the register-file
       clock lead as 60 ps at SS where release 1.1 has 108.1 ps.
     - serious
     - The plan names the levers and the measured lead. Synthesis, placement, the trees and repair run
       at 1.0 ns, the slice budgets were drawn again from flat timing (490, 10, 650 and −30 ps), and the
       lead was read against the paths into and out of the register files and kept (75.2 ps at SS,
       42.5 ps at FF). No path needed SLVT.
     - placed and repaired timing within 5% of the period before routing; sign-off and ``make
       grade-flat-timing grade-slice-budgets``; run record "Speed grade 1 GHz"
   * - G3
     - Spare flops behind a gate that is closed in function mode have no clock arrival, and the clock
       check skipped registers without an arrival.
     - serious
     - Spare flops hang on the gated branch of the nearest register behind a load-enable gate, and the
       clock check fails on any register without a clock arrival, in both modes.
     - ``make clock-check-selftest`` (a netlist with an open clock pin); ``make grade-clock-check``
   * - G4
     - The clock transition limit had no value, and the clock check read the limit from the top's
       function-mode constraints only, skipped shift mode and stopped at cell pins, so ``axi_clk``
       was never read.
     - serious
     - 70 ps at SS on every clock-path pin, the ``axi_clk`` port included, at both levels, every corner
       and both modes, each level held to its own constraints.
     - ``make grade-clock-check``; ``make clock-check-selftest`` (fails on release 1.2's tree at 70 ps)
   * - G5
     - Spares could land in a channel and count in the shares, the flat-timing self-test matched
       ``-period 1111``, each outline has one row step left, the plan's note on the divider in a joint
       reset contradicted the specification, and the plan did not carry the hold floor of Q8.
     - minor
     - Spares stay out of the channels, shares are given with and without spares, the self-test halves
       the period variable, the outlines are release 1.2's (no row added), the divider in a joint reset
       behaves as the specification states (Clocking, Resets), and hold stays at least release 1.2's. Not accepted: the 1,000
       Mpps goal stands, and the grade keeps ID 0x52434502.
     - ``make grade-check-floorplan grade-level-shares grade-flat-timing-selftest grade-flat-timing``;
       sign-off goals (outline, ``bench_mpps``)
   * - M1
     - The grant is held in four registers, the state and the three ready registers, whose idle logic
       gives a write priority on its own. A map of the state's next state alone, with a grant owed and
       all three valids high, lets the write handshake without being served.
     - serious
     - The map replaces the write grant at all four registers' idle logic, the read grant's input
       included, and the script stops on any other load of the write grant.
     - directed case with a grant owed and all three valids high; sign-off equivalence against the
       resynthesized patched RTL; ``nets_rerouted``
   * - M2
     - "A read waits for at most one write" fails when ARVALID rises during a write granted with
       nothing owed and another write follows.
     - moderate
     - The bound is the access in progress plus one write, 34 ``axi_clk`` cycles with the responses
       taken at once (interface document, AXI4-Lite port), and the testbench asserts the write count
       in every run.
     - the back-to-back directed case and the bound's assertion in every run
   * - M3
     - A gated ``clk_axi`` net with a BUFx2 root has about 10 um of wire left under the 70 ps limit,
       while the clusters lie about 40 um apart.
     - moderate
     - The owed register takes the free-running ``clk_axi`` leaf of the ready registers (a BUFx6f
       with seven sinks, not a gate root), and its clock pin reads 35.5 ps at SS with the new wire,
       against 34.1 ps at the leaf's other pins and the 70 ps limit.
     - ``make eco2-clock-check`` at every corner in both modes
   * - M4
     - A spare-buffer repair reroutes nets that the mapping does not count, so a goal set from the
       mapping alone is broken by the plan's own repair.
     - moderate
     - The goal counts the mapping's 27 nets and four for two spare-buffer repairs (31), committed
       before the routed runs of the final mapping. Two repairs were made: a second scan hop buffer
       (one net) and a buffer from cluster c03 on the top's worst hold path of release 1.3 (three nets,
       its tie net counted), 31 nets in all.
     - sign-off goal ``nets_rerouted`` of ``rce_top_1ghz_eco2`` (31 of 31)
   * - X1
     - A core reset that ends in the cycle in which an AXI reset begins reaches the divider as a joint
       reset of one cycle, since the core reset leaves its synchronizer one stage later. With the
       toggle cleared in the first cycle after a joint reset, that clear came at *E* + 3 and lost a
       ``clk_axi`` edge, and ``axi_bvalid`` fell only at *E* + 5 in one phase.
     - serious
     - The toggle is cleared while the count after a joint reset is odd, so the first clear comes a
       cycle later, after the first ``clk_axi`` edge of the AXI reset. The interface document states
       that this sequence is a joint reset.
     - side-by-side simulation of 232 reset sequences (``axi_bvalid`` low by *E* + 4 in each);
       directed case ``core_reset_into_axi_reset``
   * - X2
     - The interface document's bound for taking requests after a joint reset (nine ``axi_clk``
       cycles) was one edge short in one phase of the first divider change.
     - minor
     - With the final divider the first request after a joint reset is taken at the same edge as in
       release 1.4, at most 17 ``clk`` edges after ``axi_rst_n`` is first seen high, within the nine
       cycles stated.
     - side-by-side simulation of 232 reset sequences; testbench deadline of every joint reset
   * - X3
     - The post case covers posts only: no RETURN, FLUSH, post to a disabled context or post dropped
       for lack of credit at *E* + 2 or *E* + 3, and the response case releases both resets together.
     - minor
     - Not added. Every accepted command is routed ahead of the flush by the same condition (the
       input and lookup registers empty and ``accepting`` low), which the reading checked for every
       subset of commands accepted at *E* to *E* + 3.
     - ``posts_at_axi_reset``; open item of the README
   * - X4
     - The one-cycle joint reset of X1 also clears the context slice fields, which an AXI reset alone
       keeps. Release 1.4 does the same.
     - minor
     - None in this change (it is not caused by it). The interface document states that the sequence is
       a joint reset.
     - interface document, Joint reset
   * - X5
     - At 900 MHz the plan said that no cell of release 1.2 changes, while the repair moves two existing
       loads of ``accepting`` behind its new buffer.
     - minor
     - The specification says so. Places and masters of every cell of release 1.2 are unchanged.
     - sign-off ``frozen`` and goals of ``rce_top_eco3``
