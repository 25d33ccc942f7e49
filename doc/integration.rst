===============================
Hubnerite-RCE integration notes
===============================

``rce_top`` is a hard block of 498.96 x 230.31 um with its header and command ports on the west
edge, its result ports on the east edge, and clock, resets, AXI4-Lite and scan on the south edge.
The port behaviour is specified in the interface document. These notes collect what the chip around
it and the software that drives it must do. Release 1.3 is the same block at 1.0 GHz, with the same
outline, pins and pin order, and the notes give its figures where they differ. Releases 1.2.1 and 1.4.1
are releases 1.2 and 1.4 with the reset behaviour that the interface document gives, on the same
outline, pins and pin order, and the notes hold for them as for the releases they repair.

Clocks
======

The block takes ``clk`` (1.111 ns, or 1.000 ns in release 1.3) at the centre of the south edge and
passes every second pulse of it to the AXI domain through a clock gate. That clock leaves on
``axi_clk``, and the AXI master must be clocked from that pin. ``axi_clk`` rises at every second
rising edge of ``clk`` and is high for half a ``clk`` period (a 25% duty cycle). The AXI input and
output budgets (1.2 ns) count from ``axi_clk``, so the master and its wires must be timed against it
on that waveform, not on a 50% clock or a clock divided elsewhere.

``axi_clk`` runs in every reset, a joint reset included, and never faster than every second ``clk``
edge. Once, at the end of a joint reset, one of its periods can last three ``clk`` cycles.

``clk`` must run while either reset is held, because every flop resets synchronously. ``scan_en``
must be held low in functional use. In shift it opens every clock gate, so ``axi_clk`` then follows
``clk``. Inside the block ``clk`` reaches a core flop within 595 ps. The clock tree, the divider and
the modes are described in the specification, sections Clocking, Modes and Clock tree.

The block's port budgets count from the mean clock arrival at its port registers, which the block's
own tree places at that arrival. The chip must meet them at the block's pins.

.. list-table:: Port budgets at the block's pins
   :header-rows: 1
   :widths: 30 30 15 25

   * - ports
     - max delay
     - min delay
     - reference
   * - ``hdr_valid``, ``hdr_data``
     - 450 ps input
     - 0
     - ``clk``
   * - ``hdr_credit``, ``hdr_online``
     - 450 ps output
     - 0
     - ``clk``
   * - ``cmd_valid``, ``cmd_data``
     - 555 ps input
     - 0
     - ``clk``
   * - ``cmd_ready``
     - 555 ps output
     - 0
     - ``clk``
   * - ``res_valid``, ``res_data``
     - 500 ps output
     - 0
     - ``clk``
   * - ``axi_*``
     - 1.2 ns input and output
     - 0
     - ``axi_clk``
   * - ``scan_en``, ``scan_in``, ``scan_out`` in ``func``
     - 445 ps, 400 ps in release 1.3 (40% of the period)
     - 0
     - ``clk``
   * - every port in ``shift`` (``clk`` at 10 ns)
     - 4.0 ns (40% of the period)
     - 0
     - ``clk``, ``axi_clk`` for ``axi_*``

The other budgets are the same in release 1.3, so the AXI master and its wires have 800 ps of the
2.0 ns ``axi_clk`` period inside the block rather than 1,022 ps, and the chip's side keeps its 1.2 ns.

``rst_n`` and ``axi_rst_n`` have no budget at the pins. Inside the block their wire to the first
synchronizer stage is bounded to one ``clk`` period and is not checked for hold.

Resets
======

``rst_n`` and ``axi_rst_n`` are asynchronous and active low, and each must be held low for at least
eight ``clk`` cycles. They can be applied alone or together. A core reset alone restarts the header
and command streams and clears the peer table, the posted receives and the free lists, and leaves
the context table alone. An AXI reset alone disables every context and flushes every posted receive,
and leaves the peer table and free lists alone.

Applied together, the two resets need eight cycles of overlap, and a shorter pulse must not be
applied. The reset latencies and the state each reset clears are given in the interface document,
section Resets, and the synchronizers and reset copies in the specification, section Resets.

Header link
===========

The link layer must treat ``hdr_online`` as the condition for holding credits. When it falls the link
discards every credit it holds and sends nothing. When it rises the engine gives exactly eight
credits on ``hdr_credit`` and then one for each header. The link must never send a header without a
credit, because a configuration op waits for a cycle without a header and gets one only when the link
runs out of credits. With that rule a peer access is answered within 31.1 ns whatever the link's
credit loop, up to eight cycles. Headers that arrive while ``hdr_online`` is low are dropped and
counted.

Software rules
==============

* After a core reset, open every connection (peer write, OPEN) and return overflow handles before
  traffic. The free lists start empty, so until handles are returned every header that finds no
  receive is NO_BUFFER.
* Map each context to the slice that holds its connections (connections 1,024 *s* to
  1,024 *s* + 1,023 live in slice *s*). A header whose connection is in another slice is MISROUTED.
* Issue a FLUSH of a context before reusing it for another consumer, so that no receive posted by the
  previous one can match the new one's headers.
* Keep at most ``MATCH_DEPTH`` + 2 = 38 posts outstanding in each slice, counted over every context
  mapped to it. Posts beyond that are dropped and counted in POSTS_DROPPED, and the command stream
  never stalls. A post is outstanding until the result of the header that matches it, or until 13
  cycles after the FLUSH that removes it is accepted.
* Returns are never held up by posts, so handles can always be given back. A return to a full list
  (256 handles) is dropped and counted.
* After an AXI reset, enable the contexts again and post the receives again. The connections and
  the free lists are kept.
* Read the counters after traffic has settled. Set CONTROL HOLD for a consistent set of readings,
  and write CONTROL CLEAR to clear them.
* Peer accesses and counter reads get SLVERR while ``hdr_online`` is low. Writes must be privileged,
  peer accesses secure, and peer writes must set all four byte strobes. From release 1.2 on, peer
  reads must be privileged too (ARPROT[0] = 1). ID reads 0x52434501 in release 1.1, 0x52434502 in
  releases 1.2, 1.2.1 and 1.3 and 0x52434503 in releases 1.4 and 1.4.1.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - ports
   * - west
     - ``hdr_valid``, ``hdr_data``, ``hdr_credit``, ``hdr_online``, ``cmd_valid``, ``cmd_data``,
       ``cmd_ready``
   * - east
     - ``res_valid``, ``res_data``
   * - south
     - ``clk`` at the centre, ``rst_n``, ``axi_rst_n``, ``scan_en``, ``scan_in``, ``scan_out`` beside
       it, and ``axi_clk`` with the 122 AXI pins under the west-most south slice

The block routes up to M7. M8 and M9 carry its power mesh, which the chip feeds at bumps on a 40 um
pitch for each rail, with rows over the peer-macro strips along the north and south edges. Of the
3% static IR-drop budget, 2.5% is the block's top level and 0.5% its slices.

Power
=====

The power and IR-drop figures are estimates. The register files count at a fixed 1.2 mW for each
128x64 and 1.0 mW for each smaller macro, because the kit's views carry placeholder power, and their
timing comes from typical-only views with a 10% derate (specification, Size plan and Power).

.. list-table:: Release 1.1 sign-off (workload run, TT)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - slice
     - block
   * - power (estimate)
     - 13.20 mW
     - 112.07 mW
   * - of which register files (fixed estimate)
     - 11.60 mW
     - 92.8 mW
   * - of which clock networks
     - 0.81 mW
     - 8.67 mW (eight slices and the spine)
   * - static IR drop, VDD and VSS (estimate)
     - 0.32% and 0.36%
     - 0.37% and 0.32% at the top level

Release 1.0 drew 14.49 mW a slice and 123.76 mW for the block.

Scan
====

The block has 16 scan chains on ``scan_in`` and ``scan_out``, shifted with ``scan_en`` high and
``clk`` at 10 ns. Each chain passes a segment of spine flops and two chains of one slice, with a lockup
latch where it enters the slice and another where it leaves. The spine's flops are cut west to east into
16 segments of equal count, taken by the chains in column order, so a segment can reach into the next
column. Every chain must lie within 1% of the mean length, counted in flops. The lockup latches add no
shift cycle and are not counted. In the routed top of the chain-balance run (run record "Top: scan chain
balance") every chain holds 2,405 flops, 192 or 193 of them on the spine, so a full load takes 2,405 shift
cycles. A chain inverts its data when it holds an odd number of inverting stages, because the scan flops
have only an inverted output. In that layout all 16 chains invert it (``make scan-shift`` prints each
chain's length and polarity). In release 1.2 the register that ECO 1 adds stands on chain 2, which then
holds 2,406 flops and passes its data uninverted. The other chains are unchanged, and a full load
takes 2,406 shift cycles. Every clock gate opens with ``scan_en``, so the
AXI domain shifts with the rest. In the RTL ``scan_out`` is tied to zero and the chains are stitched
by the flow.

Spare cells
===========

Release 1.3 carries spare cells for metal-only changes at both levels: 264 in each slice and 264 in
the spine, in clusters of three NAND2x1, three NOR2x1, two AO21x1, two OA21x2, three INVx2, two BUFx2,
one AO22x1 (the multiplexer, with a spare inverter on its select) and two SDFHx1, with four TIELOx1
that hold every input low. Their names start with ``spare_`` and name the cluster and the kind
(``spare_c02_nand2_1``), and each level's spare list gives every spare's cell, place, orientation and
region. A change reconnects a spare's inputs from its tie net (``spare_<cluster>_low_<n>``) and its
output, in metal only. The spare flops are on the scan chains and clocked from the gated branch of a
nearby register, so a change that uses one as a register keeps its chain and may move its clock pin to
another branch. Release 1.2 has no spares.

Hand-off set
============

``make handoff`` builds both levels from the checkout and lists the files of the set in
``build/handoff/manifest.tsv``. For release 1.3, ``make grade-handoff`` lists the same set from
``build/rce_slice_1ghz/`` and ``build/rce_top_1ghz/`` in ``build/grade_checks/handoff/manifest.tsv``,
with the spare list of each level (``rce_slice_spares.tsv``, ``rce_top_spares.tsv``) beside it; its
files have the same names, and its constraints are those below read with ``CLOCK_PERIOD=1000`` and
``CLOCK_TRANSITION=70`` in the environment. For release 1.2, ``make eco-handoff`` lists the same set with the
ECO'd top from ``build/rce_top_eco1/`` in ``build/rce_top_eco1/handoff/manifest.tsv``. Its slice
files are those of release 1.1, and the top's files have the same names and ports. For releases 1.2.1 and 1.4.1, ``make eco3-handoff`` and ``make
eco3g-handoff`` list the sets with the ECO'd tops from ``build/rce_top_eco3/`` and
``build/rce_top_1ghz_eco3/`` in their ``checks/handoff/manifest.tsv``, the second with the spare lists,
in which the spares that releases 1.4 and 1.4.1 use are marked with their function. The slice is built first, so that the top reads the routed slice's
views rather than the stand-ins its stages use while those are missing. The files stay where the flow
writes them, in ``build/rce_slice/`` and ``build/rce_top/``, and the constraints are read from
``constraints/``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file (``<level>`` is ``rce_slice`` or ``rce_top``)
     - contents
   * - ``final.odb``, ``final.def``
     - routed database and its DEF
   * - ``final.gds``
     - layout merged with the cells' layouts. The register files are empty cells, because the kit
       ships them as abstracts only. The top's GDS holds the slice's layout too.
   * - ``<level>.lef``
     - abstract with pins and obstructions. The top's reaches M7, with supply pins on M9.
   * - ``<level>_slow.lib``, ``<level>_typical.lib``, ``<level>_fast.lib``
     - timing view at SS, TT and FF, each written in a session of its own from the views constraints
   * - ``final.v``
     - netlist without taps and fillers. The top's holds the slices as instances.
   * - ``<level>_slow.spef``, ``<level>_typical.spef``, ``<level>_fast.spef``
     - extracted parasitics for each corner. The kit has one set of extraction rules, so the three
       files hold the same values.
   * - ``constraints/<level>.func.sdc``, ``constraints/<level>.shift.sdc``
     - function and shift modes, as sign-off reads them
   * - ``constraints/<level>.views.sdc``
     - function mode without port drivers, from which the timing views are written
   * - ``rce_slice.sdc``, ``rce_top.sdc``
     - constraints as the timer wrote them, for the slice the function mode of its final stage and
       for the top the views constraints
   * - ``build/rce_top/slice_budget_slow.lib``, ``slice_budget_fast.lib``
     - the slice's budget views, which the top was built against

The register files' views are not part of the set. They are the kit's LEF and typical-only Liberty
views of ``fakeregfile_128x64``, ``fakeregfile_32x46`` and ``fakeregfile_64x64``. Sign-off reads
copies of the Liberty views without their placeholder power, which ``make macro-views`` writes to
``build/macro_views/``.

The files under ``constraints/`` call the sign-off command's SDC procedure (``at_mean_arrival``), and the
views constraints source the function ones by their path in the repository. The written ``.sdc`` files
need neither.

The manifest has a line for each file with its level, kind, corner, mode, path, size in bytes and
SHA-256, and the commit of the checkout it was made in, marked dirty when the checkout held changes
that were not committed. The target fails and writes no manifest when a file is missing or empty
(``make handoff-selftest`` shows the refusal).

Both GDS files are written with zero time stamps, so a rebuild from the same commit gives the same
bytes. ``make gds-repeat`` writes each level's GDS a second time and compares the two with ``cmp``,
and ``make gds-repeat-selftest`` shows it failing on files written with time stamps.

Slice views by top stage
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - top stage
     - slice views read
   * - synthesis
     - ``slice_budget_slow.lib``
   * - layout, floorplan to final
     - ``rce_slice.lef``, ``slice_budget_slow.lib`` at SS and ``slice_budget_fast.lib`` at FF
   * - GDS
     - ``rce_slice.lef`` and the slice's ``final.gds``
   * - timing views
     - ``rce_slice.lef`` and the slice's view of the same corner
   * - sign-off
     - ``rce_slice.lef``, the slice's ``final.gds`` and its views at all three corners
   * - flat timing
     - the slice's ``final.v`` and ``rce_slice_<corner>.spef`` for each instance, with the top's
       ``final.v`` and ``final.spef``

The budget views hold the top to the slice's port budgets, so that the top's repairs do not spend the
slack that the slice's paths leave behind its pins. Sign-off and flat timing judge the top against
the real views.

The register-file views are typical only, so timing figures that rest on them are estimates.

Open items
==========

* The register files are abstracts with typical-only timing and placeholder power. Their GDS
  cells are empty, so the chip's GDS must supply their layouts, and every figure that rests on them
  is an estimate.
* Sign-off judged DRC on 240 of the top's 1,200 windows, as it draws them, and left out markers of
  14 rules that stock blocks also break. Current density was not checked, since the kit gives no
  limits.
* The spine's context-table enables and a few AXI flags stay behind the divider's gate alone, as
  one-bit sets that a gate does not pay for (specification, Clock gating).
