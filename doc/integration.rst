===============================
Hubnerite-RCE integration notes
===============================

``rce_top`` is a hard block of 502.42 x 238.95 um with its header and command ports on the west
edge, its result ports on the east edge, and clock, resets, AXI4-Lite and scan on the south edge.
The port behaviour is specified in the interface document. These notes collect what the chip around
it and the software that drives it must do.

Clocks
======

The block takes ``clk`` (1.111 ns) at the centre of the south edge and divides it by two inside for
the AXI domain. The divided clock leaves on ``axi_clk``, and the AXI master must be clocked from that
pin. The AXI input and output budgets (1.2 ns) count from ``axi_clk``, so the master and its wires
must be timed against it rather than against a clock divided elsewhere. ``axi_clk`` has no edges
while both resets are asserted, so the master must not need its clock during a joint reset.

The block's port budgets count from the mean clock arrival at its port registers, which the block's
own tree places at that arrival. The chip supplies ``clk`` with the budgets below.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - ports
     - budget
     - reference
   * - ``hdr_valid``, ``hdr_data``
     - 450 ps input delay
     - ``clk``
   * - ``hdr_credit``, ``hdr_online``
     - 450 ps output delay
     - ``clk``
   * - ``cmd_valid``, ``cmd_data``
     - 555 ps input delay
     - ``clk``
   * - ``cmd_ready``
     - 555 ps output delay
     - ``clk``
   * - ``res_valid``, ``res_data``
     - 500 ps output delay
     - ``clk``
   * - ``axi_*``
     - 1.2 ns input and output delay
     - ``axi_clk``
   * - ``scan_*``
     - 40% of the 10 ns shift period
     - ``clk``

Resets
======

``rst_n`` and ``axi_rst_n`` are asynchronous and active low, and each must be held low for at least
eight ``clk`` cycles. They can be applied alone or together. A core reset alone restarts the header
and command streams and clears the peer table, the posted receives and the free lists, and leaves
the context table alone. An AXI reset alone disables every context and flushes every posted receive,
and leaves the peer table and free lists alone.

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
  never stalls. A post is outstanding until a header matches it or a FLUSH removes it.
* Returns are never held up by posts, so handles can always be given back. A return to a full list
  (256 handles) is dropped and counted.
* After an AXI reset, enable the contexts again and post the receives again. The connections and
  the free lists are kept.
* Read the counters after traffic has settled. Set CONTROL HOLD for a consistent set of readings,
  and write CONTROL CLEAR to clear them.
* Peer accesses and counter reads get SLVERR while ``hdr_online`` is low. Writes must be privileged,
  peer accesses secure, and peer writes must set all four byte strobes.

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

Scan
====

The block has 16 scan chains on ``scan_in`` and ``scan_out``, shifted with ``scan_en`` high and
``clk`` at 10 ns. Each chain passes a spine segment and two chains of one slice, with a lockup latch
where it enters the slice and another where it leaves. The chains hold 2,301 to 2,545 flops, so a
full load takes 2,545 shift cycles. A chain inverts its data when it holds an odd number of
inverting stages, because the scan flops have only an inverted output: chains 0, 4, 8, 11, 12 and 14
pass their data true and the other ten invert it (``make scan-shift`` prints each chain's length and
polarity). Every clock gate opens with ``scan_en``, so the
AXI domain shifts with the rest. In the RTL ``scan_out`` is tied to zero and the chains are stitched
by the flow.

Views
=====

``make top-views`` writes the block's views into ``build/rce_top/`` beside the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - contents
   * - ``final.gds``
     - layout with the cells, register files (empty cells, as the kit ships them) and slices merged
   * - ``rce_top.lef``
     - abstract with pins and obstructions up to M7, supply pins on M9
   * - ``rce_top_slow.lib``, ``rce_top_typical.lib``, ``rce_top_fast.lib``
     - timing view for each corner, each written in a session of its own from the functional
       constraints without port drivers
   * - ``final.v``, ``final.spef``
     - netlist with the slices as instances, and the top's extracted parasitics
   * - ``rce_top.sdc``
     - functional constraints as the views were written
   * - ``build/rce_slice/final.v``, ``rce_slice_slow.spef`` and the other corners
     - the slice's netlist and parasitics, for flat timing with one copy for each slice instance

The register-file views are typical only, so timing figures that rest on them are estimates.
