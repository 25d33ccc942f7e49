===========================================
Hubnerite-RCE receive context engine
===========================================

Hubnerite-RCE is the shared receive context engine of one 400G NIC port. For every incoming packet
header it checks the sequence number against its connection's receive window, matches accepted
headers against receives posted by software, and gives one result per header at a fixed latency. It
tracks 8,192 connections and 64 contexts, takes one header per cycle (900 Mpps at 900 MHz) and is
built in ASAP7 as eight hardened slices (``rce_slice``) on a spine (``rce_top``).

Port behaviour, registers and ordering rules are given in the interface document. The RTL is frozen
at commit 73ac53a. A later RTL change needs a reason from a report, a review or a failing test. One
such change was made: the match array's age matrix loads as a whole, so that it is clock gated
(commit 04ed4de, after a review of the signed-off design found it ungated).

Data flow
=========

Headers enter at the west edge. The spine registers each header, checks its parity, looks up its
context and sends it east along a chain of four header stations, one per slice column. Each station
drives the header ports of the south and north slice of its column. The slice named by the context
table runs the duplicate filter and the match search and drives its result into the merge station of
its column. The merge stations form a second chain beside the first, so every result passes the same
number of stations whichever slice produced it. Latency is therefore the same for every slice,
results leave in header order and two results never meet in one merge station.

A header sampled at clock edge *e* is in the west input register during cycle 0 (the cycle after
edge *e*) and its result is in the east output register during cycle 13.

.. list-table:: Pipeline of a header sent to column *c* (c = 0 to 3)
   :header-rows: 1
   :widths: 12 58 30

   * - cycle
     - stage
     - place
   * - 0
     - west input register (``hdr_*`` ports)
     - spine, west end
   * - 1
     - parity check, context lookup, route register
     - spine, west end
   * - 2 + c
     - header station of column c
     - spine, column centre
   * - 3 + c
     - slice input port register, peer-table address
     - slice, spine edge
   * - 4 + c
     - peer-table read and bank multiplexer, read register
     - slice, peer macros
   * - 5 + c
     - duplicate filter, window update and match search side by side, filter register
     - slice
   * - 6 + c
     - winner register and clear, descriptor address, overflow handle taken
     - slice
   * - 7 + c
     - descriptor read register
     - slice
   * - 8 + c
     - slice output port register
     - slice, spine edge
   * - 9 + c to 12
     - merge stations c to 3
     - spine
   * - 13
     - east output register (``res_*`` ports)
     - spine, east end

The latency of 13 cycles is one below the limit of 14. The spare cycle is kept for a spine stage
that placement may show to be needed, and every slice would take it equally.

A header whose parity fails, whose context is disabled or whose connection belongs to another slice
still travels through the slice named by the context table, marked to pass (slice ops 5 to 7), so
that its result keeps the fixed latency. It changes no state there.

Commands (posted receives, returned buffers and flushes) enter at the west edge, are routed by the
context table and travel east with the headers. Their path from the ``cmd`` ports to a slice's
command port is exactly one cycle longer than the header path, which gives the ordering rule of the
interface document: a command accepted at edge *e* is seen by every header sampled at edge *e* + 1 or
later and by no header sampled earlier.

An AXI4-Lite access to a peer entry becomes a configuration op. The ingress withholds header credits
until an input cycle arrives without a header, sends the op east in that slot, and takes its result
off the result chain at the east end.

Formats
=======

Bit positions are those of ``rtl/rce_pkg.sv``.

.. list-table:: Header, 128 bits (``hdr_data``)
   :header-rows: 1
   :widths: 20 15 65

   * - field
     - bits
     - use
   * - conn
     - 12:0
     - connection index. Bits 12:10 name the slice, bits 2:0 the peer bank, bits 9:3 the word.
   * - seq
     - 36:13
     - sequence number
   * - tag
     - 60:37
     - match tag
   * - ctx
     - 66:61
     - destination context
   * - opcode
     - 71:67
     - packet opcode, copied to the result
   * - length
     - 85:72
     - packet length, copied to the result
   * - message
     - 119:86
     - message data, read only by the parity check
   * - parity
     - 127:120
     - bit *i* is the even parity of bits 16\ *i* + 15 to 16\ *i* of ``{8'b0, hdr_data[119:0]}``

.. list-table:: Command, 96 bits (``cmd_data``)
   :header-rows: 1
   :widths: 20 15 65

   * - field
     - bits
     - use
   * - opcode
     - 1:0
     - 0 NOP, 1 POST, 2 RETURN, 3 FLUSH
   * - ctx
     - 7:2
     - context, which selects the slice through the context table
   * - tag (POST)
     - 31:8
     - tag of the posted receive
   * - mask (POST)
     - 55:32
     - ignore mask, a 1 ignores that tag bit
   * - descriptor (POST)
     - 95:56
     - buffer descriptor returned on a match
   * - handle (RETURN)
     - 23:8
     - overflow handle given back to the free list. Bits 95:24 are not used.
   * - all (FLUSH)
     - 8
     - 1 flushes every context, 0 only ctx. Bits 95:9 are not used.

.. list-table:: Result, 112 bits (``res_data``)
   :header-rows: 1
   :widths: 20 15 65

   * - field
     - bits
     - use
   * - status
     - 3:0
     - status code (table below)
   * - ctx
     - 9:4
     - header's ctx
   * - conn
     - 22:10
     - header's conn
   * - seq
     - 46:23
     - header's seq
   * - opcode
     - 51:47
     - header's opcode
   * - length
     - 65:52
     - header's length
   * - buffer
     - 111:66
     - MATCHED: ``{posting ctx (6), descriptor (40)}``. UNEXPECTED: ``{6'b0, header tag (24),
       handle (16)}``. Zero for every other status.

``res_data`` is zero in every cycle in which ``res_valid`` is low.

.. list-table:: Peer entry, 64 bits (one word of a peer macro)
   :header-rows: 1
   :widths: 20 15 65

   * - field
     - bits
     - use
   * - window
     - 31:0
     - received window. Bit *d* is sequence base + *d*.
   * - base
     - 55:32
     - expected sequence number
   * - count
     - 62:56
     - duplicate count, saturating at 127
   * - open
     - 63
     - connection open

Inside the engine a slice receives ``hdr_op[2:0]`` and ``hdr_data[85:0]``, which is header bits 85:0.
For a configuration op the seq field carries the base of an OPEN and tag bit 0 carries the op's
epoch. The op result (status 10, OP_DONE) never reaches ``res_*``. It carries the op's ctx (0) in
bits 9:4, conn in bits 22:10, the epoch in bit 23 and the entry after the op in bits 111:48.

.. list-table:: Slice ops (``hdr_op``)
   :header-rows: 1
   :widths: 10 30 60

   * - code
     - op
     - effect in the slice
   * - 0
     - HEADER
     - filter, match and free list as described below
   * - 1
     - OPEN
     - open = 1, base = op's seq field, window = 0, count = 0
   * - 2
     - CLOSE
     - open = 0, other fields kept
   * - 3
     - CLEAR_COUNT
     - count = 0
   * - 4
     - READ
     - no change
   * - 5, 6, 7
     - PASS_NO_CONTEXT, PASS_MISROUTED, PASS_HEADER_ERROR
     - no change, the result carries that status

Checks and status
=================

The spine checks each header in this order and the first failing check sets the status: parity
(HEADER_ERROR), context enable (NO_CONTEXT), then conn bits 12:10 against the context's slice field
(MISROUTED). The slice then checks the open flag (CLOSED) and runs the duplicate filter (DUPLICATE,
OUT_OF_WINDOW). A header that passes all of these is accepted and gets MATCHED, UNEXPECTED or
NO_BUFFER.

.. list-table:: Status codes
   :header-rows: 1
   :widths: 10 22 68

   * - code
     - status
     - state changed
   * - 1
     - MATCHED
     - window committed, winning receive removed
   * - 2
     - UNEXPECTED
     - window committed, one overflow handle popped
   * - 3
     - NO_BUFFER
     - none
   * - 4
     - DUPLICATE
     - count incremented (saturating)
   * - 5
     - OUT_OF_WINDOW
     - none
   * - 6
     - CLOSED
     - none
   * - 7
     - NO_CONTEXT
     - none
   * - 8
     - MISROUTED
     - none
   * - 9
     - HEADER_ERROR
     - none
   * - 10
     - OP_DONE
     - internal result of a configuration op

Duplicate filter
================

With base *B* and window *W* of the header's connection, a header with sequence number *P* gives the
distance *d* = (*P* − *B*) mod 2\ :sup:`24`.

* *d* ≥ 2\ :sup:`23`: DUPLICATE (behind the base).
* *d* < 32 and *W*\ [*d*] = 1: DUPLICATE.
* 32 ≤ *d* < 2\ :sup:`23`: OUT_OF_WINDOW.
* *d* < 32 and *W*\ [*d*] = 0: accepted.

For an accepted header the new window is *W* with bit *d* set. The base then advances by *n*, the
number of consecutive ones from bit 0 of the new window, and the window shifts right by *n* with
zeros entering at bit 31. A full window (*n* = 32) moves the base by 32 and leaves the window empty.

The update is committed only if the header is MATCHED or UNEXPECTED. A header that finds neither a
receive nor a free handle is NO_BUFFER and leaves the entry as it was, so the sender's
retransmission is accepted later. A DUPLICATE increments the count and never reaches the match array,
so it consumes neither a receive nor a handle. OUT_OF_WINDOW and CLOSED change nothing.

Peer loop
---------

The filter register at the end of stage 5 + c is written into the peer macro one cycle later. A
header on the same connection one cycle behind takes the filter register directly. Headers two and
three cycles behind read the macro before the write landed (a read in the cycle of a write to the
same word returns the old word), so two older updates are kept in forwarding registers. The youngest
matching update wins. The forwarding selects are compared one stage early, so the loop holds only
the update logic and a registered select. The commit condition comes from the match search and the
free-list count, which start from registers outside the loop, and adds one multiplexer at its end.
Configuration ops are read-modify-write operations in the same stage with field masks, so they are
ordered with the headers around them and never roll back a window that headers have moved.

Match array
===========

Each slice holds ``MATCH_DEPTH`` (36) posted receives in flops. An entry holds valid, ctx (6), tag
(24) and ignore mask (24). It matches a header when it is valid, its ctx equals the header's and
``((entry.tag ^ header.tag) & ~entry.mask) == 0``. The search compares every entry at once and an age
matrix selects the oldest matching entry. This is the masked associative search with priority readout
of Verenik, Girel, Seitkulov and Tatur, *Simulation Model of Vector Processor Solving the Problem of
Path Finding in Graph* (sections on the graphodynamic machine model and on the instruction set), with
two differences: a mask bit here ignores a tag bit rather than selecting it, and priority goes to the
oldest entry rather than to a fixed position.

The search runs in stage 5 + c beside the filter, since it needs no peer data, and only accepted
headers consume a receive. The winner is registered and cleared in stage 6 + c. The next header's
search already leaves out an entry whose clear is pending, so a receive consumed by one header never
matches the next one, on any connection (the second one-cycle loop: registered clear, valid mask,
search, winner register). Entry *i* owns descriptor word *i* of the descriptor macro, and a cleared
entry is not reallocated until its descriptor has been read, because a write and a read of one word
in one cycle are not defined.

Matching follows the order in which accepted headers reach the slice. The order of messages on one
connection is set by the fabric and the sender.

Free list
=========

Each slice keeps 256 overflow handles of 16 bits as a FIFO, four handles to a 64-bit word of a 64x64
macro. Returned handles are pushed and an accepted header without a match pops one (UNEXPECTED). The
head word and the partly filled tail word are held in flops. The macro is written only with whole
words and read only at words written at least one cycle earlier, and the tail register feeds the
head directly while the list is short, so a pop never finds the list empty while it holds a handle.
Handles for headers still in stages 5 and 6 are counted as reserved. A return to a full list is
dropped, pulses ``ret_drop`` and is counted. The list is empty after a core reset, so software must
return handles before unexpected messages can be accepted.

Commands
========

A RETURN is routed by the slice field of its context, even when the context is disabled, and is
taken by the slice at once. A POST is routed the same way, needs the context to be enabled, and
enters the slice's two-entry command queue, from which it is inserted into a free match entry. The
spine keeps a credit count for each slice, starting at ``MATCH_DEPTH`` + 2 = 38 (the array and the
queue), and decrements it for every POST it sends. The slice returns credits on ``cmd_credit`` (up to
38 in one cycle, six bits) for every entry consumed by a match and every entry or queued post removed
by a FLUSH. A POST for a slice with no credit, or for a disabled context, is dropped and counted, so
the command stream never stalls and returns never wait behind posts. A FLUSH is sent to every slice
and removes the receives of its context (or of every context) from the match arrays and the command
queues. A NOP is accepted and dropped.

The command skid buffer holds two commands and ``cmd_ready`` comes from a register.

Configuration ops
=================

A peer access from the AXI side is carried as an op with a connection, a base (OPEN only) and an
epoch bit. The ingress holds it until an input cycle without a header, withholding credits meanwhile
(see the interface document for the credit rules and the worst-case response time), and injects it
in that slot with ``hdr_op`` set. The op reaches the slice named by conn bits 12:10 and acts in the
filter stage. Its OP_DONE result is taken off at the east end, and the AXI side answers the access
with the entry as it is after the op. The epoch bit flips at every AXI reset and a result whose
epoch differs from the current one is dropped.

Size plan
=========

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - level
     - estimate (cells)
     - ceiling in the limits
     - SLVT share
   * - ``rce_slice``
     - 24,000
     - 48,000
     - 25% at most
   * - spine (``rce_top`` own cells)
     - 12,000
     - 24,000
     - 25% at most
   * - all levels
     - 204,000
     -
     -

The match array depth moves the slice size most. The first synthesis gave 12,058 slice cells at a
depth of 32 and 13,786 at 36, well under the estimate of 24,000 at every depth in the accepted range
of 24 to 36, so the depth is set to 36, the nearest. Throughput does not depend on it. Entries 32 to
35 keep their descriptors in flops beside the 32-word macro.

.. list-table:: Memories
   :header-rows: 1
   :widths: 34 12 12 42

   * - macro (size)
     - per slice
     - total
     - use
   * - fakeregfile_128x64 (8.36 x 33.6 um)
     - 8
     - 64
     - peer table, one bank of 128 connections each
   * - fakeregfile_32x46 (6.08 x 16.8 um)
     - 1
     - 8
     - matched descriptors
   * - fakeregfile_64x64 (8.36 x 28.0 um)
     - 1
     - 8
     - overflow free list

Every macro sits behind a wrapper (``rce_ram_peer``, ``rce_ram_desc``, ``rce_ram_free``) with a model
written to the LEF's pins. The Liberty views are typical only. They take a 10% derate, and every
figure below that rests on them (macro timing, macro hold, macro power) is an estimate.

Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 26

   * - clock
     - source
     - period
     - insertion limit
   * - ``clk``
     - port
     - 1.111 ns
     - 595 ps to any core flop
   * - ``clk_axi``
     - clock gate on ``clk``, enabled every other cycle by a toggle register
     - 2.222 ns
     - 714 ps
   * - ``axi_clk``
     - output port, forwarded ``clk_axi``
     - 2.222 ns
     -

``clk_axi`` is declared on the gate output as a clock generated from ``clk`` with its edges 1, 2 and
5 (``-edges {1 2 5}``), so it rises at every second rising edge of ``clk`` and is high for half a
``clk`` period (a 25% duty cycle). It is forwarded on ``axi_clk``, which clocks the AXI master, so the
AXI budgets (1.2 ns in and out) count from that pin and the divider's phase needs no agreement with
the outside. Paths between ``clk`` and ``clk_axi`` are ordinary synchronous paths of one ``clk``
period. A signal from ``clk`` to ``clk_axi`` is held until the AXI side has taken it, because a
one-cycle pulse can fall between two ``clk_axi`` edges.

In the functional mode ``clk_axi`` never runs faster than every second ``clk`` edge. The toggle runs
through every reset, so the AXI registers are reset at ``clk_axi`` edges in a joint reset as in an AXI
reset alone. One cycle after a joint reset ends, the toggle is cleared, which gives it a known phase and
can stretch one ``clk_axi`` period to three ``clk`` cycles but never shortens one (ECO 3). The AXI-domain
reset is then held for eight more ``clk`` cycles, which hold three or four ``clk_axi`` edges.

Resets
======

``rst_n`` (core) and ``axi_rst_n`` (AXI domain) are asynchronous, active low, and are synchronized in
the ``clk`` domain by two-flop synchronizers (``rce_reset_sync``). The core synchronizer is followed
by a third register stage that makes one copy for each spine unit, so that its first stage feeds a
single flop. Every flop resets synchronously, since the ASAP7 scan flops have no reset pin. Every
clock gate's enable therefore includes its domain's reset, so that gated registers see an edge while
their reset is asserted. The slices receive a registered copy of the unit copy in their column.

A core reset alone clears the pipeline, the match arrays, command queues and free lists, the spine's
credit counts (back to 38 per slice) and owed header credits, and the clk-domain counters. It drops
``hdr_online`` and ``cmd_ready`` and then runs initialization, which clears the 128 words of every
peer bank in 128 cycles (every connection closed). The AXI side answers a peer op cut off by the
reset with SLVERR. The context table, CONTROL, the epoch and ``clk_axi`` keep running.

An AXI reset alone disables every context (the slice fields are kept), clears CONTROL and the
SLVERR counter, flips the epoch, flushes every posted receive in every slice and holds the AXI ready
signals and ``cmd_ready`` low. After it ends, the AXI ready signals stay low until any op
outstanding at the reset has returned and been discarded, or a core reset has cleared it. The core
pipeline keeps running and headers get NO_CONTEXT until software enables their context again.

A joint reset does both and also clears the context slice fields. It ends with the divider toggle
cleared once and the AXI-domain reset stretched, as described under Clocking.

The reset latencies of the interface document follow from these stages. A core reset reaches the
spine units' copies at the third ``clk`` edge after ``rst_n`` falls, so ``hdr_online``, ``hdr_credit``
and ``cmd_ready`` are low after the fourth. An AXI reset passes the two synchronizer stages and the
divider's reset register, so ``cmd_ready`` is low after the fourth edge and the AXI handshake and
response registers after the next ``clk_axi`` edge, the fourth or fifth ``clk`` edge. After
``axi_rst_n`` rises, the AXI registers leave reset at the fourth or fifth ``clk`` edge, the slave is
enabled one ``clk_axi`` edge later if no op is outstanding, and it takes a waiting request two
``clk_axi`` edges after that, at the eleventh ``clk`` edge at the latest.

The minimum lengths in the interface document (eight ``clk`` cycles for each reset port) are
derived as follows. Register stages after the synchronizer delay the reset but do not shorten it,
and only the synchronizer's assertion and release, each of which may take one edge more when the
input changes close to an edge, can cut it. Eight cycles therefore keep every reset copy asserted for
at least six ``clk`` edges, which are three ``clk_axi`` edges whatever the divider's phase, so the
AXI side always sees a core reset (and completes an outstanding op with SLVERR) and the AXI
registers always see their own reset. Every flop needs only one edge with its reset asserted,
because the clock gates open during reset.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - mode
     - description
   * - ``func``
     - functional, ``scan_en`` = 0, ``clk`` at 1.111 ns
   * - ``shift``
     - scan shift, ``scan_en`` = 1, ``clk`` at 10 ns. Every clock gate takes ``scan_en`` as its test
       enable, so ``clk_axi`` follows ``clk`` and every chain shifts on every edge.

Floorplan
=========

The die is four slice columns wide. The south slices are placed R0 and the north slices MX, so
every slice has its ports and clock pin on its spine edge. Channels between columns are at most
12 um wide and hold only wires and repeaters.

Slice (R0 instance). The routed slice is held to 52% utilization, counting cells, taps and macros
over the core. About 3,200 um² of synthesized cells grow by about 15% through scan, the clock tree
and repair to about 3,680 um². With 2,583 um² of macros the slice holds about 6,260 um², which at 52%
needs a core of about 12,050 um². The slice came out smaller than that estimate (see Size plan), and
its core is 110.592 x 95.040 um inside a die of 114.048 x 99.360 um. The first routed slice filled
53.1% of a core 106.704 um wide. The width was raised by seven 0.432 um steps of the top's grid, and
by two more when the port budgets from flat timing added hold buffers at the inputs, for 51.7%
routed (51.8% once the age matrix was gated). The outline goal of 11,830 um² that the limits gained at
RTL freeze was met by narrowing the east and west margins from 2.16 to 1.728 um, which keeps the
core. Release 1.1's larger clock gates took about 1,500 cells out of the slice, and the core lost
two 2.16 um steps of height for 51.6% routed. The eight peer macros stand in one row along the edge away from the spine as four facing
pairs, each pair sharing a pin channel. The descriptor and free-list macros stand at the east edge
near the result ports with their pins facing west. The header and command registers sit at the
north-west, the filter above the peer row, the match array in the middle and the result stage at the
north-east. Macro pins are on the left edge on M4.

Slice pins face the spine. ``hdr_valid``, ``hdr_op``, ``hdr_data``, ``cmd_valid`` and ``cmd_data``
are in the west half of that edge, ``res_valid``, ``res_data``, ``cmd_credit`` and ``ret_drop`` in
the east half, ``clk`` at the centre, and ``rst_n``, ``ready`` and ``scan_*`` beside it. The 319 pins
fit the 114 um edge on M4 and M5.

Top. From south to north the die holds the south slice row, the spine and the north slice row. The
spine is about 24 um tall for the header, command and result chains (about 130, 100 and 113 bits).
The die is 498.96 x 230.31 um (114,915.5 um², against the goal of 120,100 um²): four slices of
114.048 um, three channels of 11.664 um and the edge margins across, two slices of 99.36 um, the
24.03 um spine and the margins up. The west end of the spine holds the
ingress and the context table, the east end the egress and counters, and the stations sit at the
column centres.

.. list-table:: Top pin edges
   :header-rows: 1
   :widths: 15 85

   * - edge
     - ports
   * - west
     - ``hdr_*`` (including ``hdr_credit`` and ``hdr_online``), ``cmd_*``
   * - east
     - ``res_*``
   * - south
     - ``clk`` at the centre with ``rst_n``, ``axi_rst_n`` and ``scan_*`` beside it. ``axi_*`` and
       ``axi_clk`` under the column-0 south slice, with their wires running north to the spine on M7
       over that slice.

The AXI port needs 122 pins, which would fill 98% of the M5 slots under a 12 um channel, so it is
spread under the column-0 south slice.

Clock tree
==========

``clk`` reaches a core flop through three trees. A scripted H-tree carries it from the south pin to
the eight slice clock pins, the slice tree carries it on to the slice's flops and register
files, and local trees built from the H-tree's column nodes carry it to the spine's flops. The
divider's clock gate has a separate branch. ``flow/rce_top/htree.tcl`` builds the H-tree, the
divider branch, the gate copies and the spine's local trees in the top's clock tree stage, on the
placed top.

.. list-table:: Insertion budget
   :header-rows: 1
   :widths: 52 16 16 16

   * - part
     - budget
     - limit
     - release 1.1, SS
   * - H-tree, south pin to slice clock pin
     - 280 ps
     -
     - 271 to 278 ps (placement parasitics)
   * - slice tree, clock pin to flop
     - 260 ps
     -
     - 243.4 ps at most, 231.2 ps mean (slice alone)
   * - total to a core flop
     - 540 ps
     - 595 ps
     - 507.4 ps (an egress counter register)
   * - through the divider gate to a ``clk_axi`` flop
     - about 640 ps
     - 714 ps
     - 509.2 ps

Flat skew is 100 ps or less over the flops of each clock. The tap arrivals lie within 20 ps. The
header, command and result port registers of the spine are clocked at the mean arrival of the tree,
and the port budgets count from that arrival, so the insertion delay cancels at the ports.

H-tree
------

The script finds its end points by query, so it follows the floorplan. The taps are the ``clk``
pins of the ``rce_slice`` instances, taken at the centre of their pin shapes. The columns are the
taps' x positions. The spine's mid line lies halfway between the lowest and the highest tap, which
the mirrored north row keeps at equal distance from both rows. The quarter points lie halfway
between columns 0 and 1 and between columns 2 and 3, and the centre halfway between the quarter
points. The root is placed just inside the south edge above the ``clk`` pin.

.. list-table:: H-tree levels
   :header-rows: 1
   :widths: 14 40 34 12

   * - level
     - buffer
     - net
     - layer
   * - trunk
     - 1, above the ``clk`` pin
     - up the centre channel to the centre buffer
     - M7
   * - half
     - 1, at the centre on the mid line
     - along the spine to the quarter buffers
     - M6
   * - quarter
     - 2, at the quarter points on the mid line
     - along the spine to two column centres, feeding the legs and local roots of both
     - M6
   * - leg
     - 8, at the column centres, one row south or north of the mid line
     - to one slice clock pin
     - M7

The H-tree buffers are BUFx16f (RVT), so a tap is four buffers from the pin. Each level's net is
held to its layer. The slice clock pins are moved from ``clk`` to their leg nets, and once all
branches are built ``clk`` drives the trunk buffer alone.

Divider branch
--------------

The divider's gate (``u_clock_div.u_gate.u_cell``) is found as the source pin of the generated
clock ``clk_axi`` in the constraints. Its clock input is moved to a separate net, driven from the
trunk by a BUFx16f one row south of the centre buffer, ahead of the H-tree's branches. The
``clk_axi`` tree behind the gate is deeper than a column's local tree, and a gate clocked from a
column node put the ``clk_axi`` flops about 110 ps after the ``clk`` flops. The branch is then
delayed with the local roots (see Balancing below).

Behind the gate the loads are split between two roots, each a BUFx16f 3 um from the gate's output.
``clk_axi_gates`` takes the clock gates behind the divider and ``clk_axi_registers`` takes the other
loads, mainly flops. A gated flop comes about 80 ps after an ungated one, by its gate and the tree
behind it, which alone spread the ``clk_axi`` flops over 100 ps. With a root for each kind, the
faster one is delayed to the slower one. The script stops with an error when either root would have
no load.

When the gate's output net reaches the ``axi_clk`` port directly, the script moves the gate's loads
to a net of their own and places a BUFx12f at the gate to drive the port, because the wire to the
south edge would otherwise load the gate's weak output. In the release layout the port already had
an output buffer from placement, and no such buffer was added.

Clock gate copies
-----------------

Synthesis gives a gate to at most 16 registers of one enable, and a few enable groups of the spine
spread along it (a merge station's result bits span about 80 um). Such a gate would need a deep tree
of its own, later than the other branches. For each gate but the divider's, the script sorts the
flops behind it by x and cuts them into stretches of at most 20 um, measured from each stretch's
first flop. Each stretch after the first gets a copy of the gate, with the same clock, enable and
test enable, placed at the mean position of its flops. The gate itself moves to the mean position
of the flops left to it, since the placer leaves a gate near the logic of its enable (one stood
160 um from its registers). A copy clocked from ``clk`` joins the spine's sinks. The release layout
has 34 copies.

Local trees
-----------

The remaining clock pins on ``clk`` are the spine's sinks: flops, the 32 lockup latches, clock
gates and gate copies. Each sink goes to the nearest column and to one of four roots there, so that
gated flops can be balanced against ungated ones by delaying the faster root. Port registers are
the flops that start or end a path at the ``hdr_*``, ``cmd_*`` and ``res_*`` ports, found by query.
Where such a flop is behind a gate, the gate takes its place.

.. list-table:: Local roots of column *c*
   :header-rows: 1
   :widths: 30 50 20

   * - root net
     - sinks
     - offset east of the column centre
   * - ``clk_spine_c``
     - flops and lockup latches
     - 3 um
   * - ``clk_gates_c``
     - clock gates
     - 6 um
   * - ``clk_ports_c``
     - port registers
     - 9 um
   * - ``clk_port_gates_c``
     - clock gates in front of port registers
     - 12 um

A root is made only where it has sinks, as a BUFx16f on the mid line fed by its column's quarter
net. The release layout has 12 roots for 1,132 sinks, 64 of them port registers or the gates in
front of them. The tree buffers are then legalized and fixed in place.

The tree builder (``clock_tree_synthesis``) then builds a tree on the output net of each clock gate
and on each local and ``clk_axi`` root, with BUFx4, BUFx6f, BUFx8 and BUFx12f (RVT), a skew target of 25 ps and
wires priced on M5. A gated net left off the list would stay unbuffered. The gate nets are listed
first, deepest gate first, so each tree is built knowing the latency of the trees behind its sinks.

Balancing
^^^^^^^^^

All delays are measured at the slow corner on placement parasitics. The faster ``clk_axi`` root is
delayed first, to the mean flop arrival of the slower one. The local roots and the divider branch
are then delayed to one target, the later of the latest root's mean flop arrival and the mean tap
arrival plus the slice's port latency. The slice's latency is read from its Liberty view
(``max_clock_tree_path`` at the sharpest edge), which stands for its port registers, since the
earliest sinks in the slice are the register files, whose clocks are advanced on purpose. In both
steps a root takes BUFx4 delay cells at its output one at a time, and stops before the cell that
would overshoot its target by more than half a step, at 12 cells at most. The tree buffers and the
H-tree's nets are then kept from later repair (``set_dont_touch``).

The figures below come from the clock tree stage of the release 1.1 layout (run record "Release
1.1").

.. list-table:: Tree build of release 1.1 (clock tree stage, SS, placement parasitics)
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - buffers placed by the script
     - 28 BUFx16f (12 H-tree, 1 divider branch, 2 ``clk_axi`` roots, 13 local roots)
   * - clock gate copies
     - 34
   * - local trees and their buffers
     - 286 trees, 392 buffers
   * - slice port latency from the slice's view
     - 221.8 ps
   * - ``clk_axi`` roots, mean flop arrival
     - 421.6 ps (gates), 409.5 ps (registers, after 2 delay cells)
   * - balance target
     - 495.9 ps
   * - delay cells
     - 50 on 15 roots, 1 to 6 each

Release 1.0 had 7 gate copies and 416 local trees with 568 buffers.

Checks and figures
------------------

The script stops with an error when a slice clock pin is not on ``clk``, when the taps are not eight
or do not stand in four columns, when a pin has no shape, when ``clk`` still drives a pin
besides the trunk buffer, when a root has no flop behind it and when a flop has no rising clock
arrival. It prints the nodes, the number of gate copies, buffers, sinks and roots, the range of tap
arrivals and each root's mean after its delay cells. It does not measure skew after routing. Tap
spread, insertion delay and skew are checked by ``make clock-check`` on the extracted flat layout
at each corner.

.. list-table:: Clock check of release 1.1 (function mode, extracted, run record "Release 1.1")
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - SS
     - TT
     - FF
     - limit
   * - tap arrival spread
     - 6.6 ps
     - 6.3 ps
     - 5.7 ps
     - 20 ps
   * - insertion, ``clk``
     - 507.4 ps
     - 371.3 ps
     - 301.9 ps
     - 595 ps
   * - insertion, ``clk_axi``
     - 509.2 ps
     - 363.0 ps
     - 281.0 ps
     - 714 ps
   * - skew over the 38,028 ``clk`` flops
     - 46.8 ps
     - 30.8 ps
     - 34.9 ps
     - 100 ps
   * - skew over the 452 ``clk_axi`` flops
     - 31.1 ps
     - 24.5 ps
     - 20.2 ps
     - 100 ps

Release 1.0 had 543.4 ps of ``clk`` insertion and 61.8 ps of ``clk`` skew at SS, and 533.8 ps and
36.0 ps on ``clk_axi``. Skew is taken between the midpoints of early and late arrival, so the 5% derate of the whole tree
does not count as skew. Before the ``clk_axi`` roots were split, the ``clk_axi`` flops spread over
103.5 ps at SS. Their earliest were AXI data registers behind the divider's gate alone (427 ps
midpoint) and their latest the flops behind a second gate (531 ps), and the clock check then held
the limit to the ``clk`` flops only (run record "Top: clk_axi skew").

Slice tree
----------

The slice's register tree is built from its clock pin with LVT buffers (BUFx2 to BUFx16f) at a skew
target of 40 ps, with the register-file clock pins taken off while it is built. The register files
then hang on a separate branch. Three trunk buffers beside the root take the clock pin's net,
one for each half of the peer row and one for the descriptor and free-list macros, and each macro
gets its own BUFx12f at its clock pins. BUFx12f stages ahead of the register tree's root, which the
macros skip, make the macro clock arrive early. Stages are added, two at least and four at most,
until the fast corner's lead is 35 ps or more, and the slice's clock tree stage stops with an error
under 30 ps. The release 1.1 slice has two.

The typical-only macro views ask for 50 ps of input hold at every corner (an estimate), which the
advance meets with the register's clock-to-output delay rather than with buffers. Read data gains
the same time, and the address and write paths have the slack to give it. Registers that drive a
macro pin directly are not LVT or SLVT.

.. list-table:: Slice tree of release 1.1 (final stage, extracted, slice alone)
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - SS
     - FF
   * - flop arrival, 4,425 flops
     - 213.4 to 243.4 ps
     - 124.4 to 141.1 ps
   * - skew
     - 29.9 ps
     - 16.7 ps
   * - register-file clock lead over the mean flop arrival
     - 108.1 ps
     - 56.7 ps

In release 1.0 the flops arrived within 18.8 ps at SS. Its 719 small gates each had a tree of the
same two levels, and the 88 gates of release 1.1 carry trees of different widths.

Power
=====

M8 and M9 carry a mesh over the whole die, fed at bumps on a 40 um pitch for each rail, each bump
modelled over its pad area on the M9 straps. Slices use M1 and M2 rails with straps up to M6, and
their supply pins are on M6. The top joins them through M7.

The static IR-drop limit of 3% is shared between the levels because their drops add: 0.5% inside a
slice and 2.5% at the top. Macros are counted at 1.2 mW for each 128x64 and 1.0 mW for each smaller
one (estimates), which is 11.6 mW per slice and 92.8 mW for the die. The kit's register-file views
carry placeholder energies (1.345 pJ at each edge of both clock pins) and leakage, which at 900 MHz come to about
5 mW a macro on top of those figures. Sign-off therefore reads copies of the views without power data
(``make macro-views``), so that each macro counts at the estimate alone. Timing uses the views
unchanged. A slice's peer row (114 x 33.6 um, 9.6 mW) draws about 2.5 W/mm² from the macros
alone, at the north and south edges of the die, so rows of bumps are placed over the peer strips.

Test
====

Every flop is on a scan chain. A slice has four chains of 1,106 or 1,107 flops. At the top each of
the 16 chains passes a segment of spine flops and two chains of one slice. The spine's flops are cut
west to east into 16 segments of equal count, so every top chain holds the same number of flops
(2,405) and a full load takes 2,405 shift cycles. The ASAP7 scan flop has only an inverted output,
so chains invert and the shift simulation allows for that. Where a top chain enters or leaves its
slice it changes clock branch, from the spine's local tree to the slice's tap or back. A lockup
latch (DLLx1, open while ``clk`` is low) stands on the spine side of both crossings, so a top chain
holds two latches. A slice has one clock tree, and its chains need none. No chain ends on the first
stage of a synchronizer.

Clock gating
============

Register groups with a load enable are gated by ICGx1 cells, which synthesis infers from the
enables of the RTL, and every gate takes ``scan_en`` as its test enable. Every gate's enable
includes its domain's synchronous reset. Synthesis puts up to 64 registers behind a gate in the
slice and up to 16 in the spine. The limits follow the local trees that layout builds behind each
gate: in the slice a gate of 64 registers gets a two-level tree, as small gates had before, and in
the spine wider gates gave deeper trees than the column roots could balance (run record "Top: clock
gates of the spine and their trees"). The match array's age matrix loads as a whole when a posted
receive is inserted, so its 630 flops a slice sit behind gates as well. ``make level-shares``
reports the share of gated flops on the routed layouts and lists every ungated register.

Synthesis reads the top's functional constraints with ``clk_axi_as_gated_clk`` set, which leaves
out ``clk_axi`` and counts the AXI registers as ``clk`` behind the divider's gate. It gives no
load-enable gate to a register whose enable reads a register of another clock, and the status
counters, the held count, the route register, the AXI registers and the context table all read
the other clock in their enables (run record "Spine: registers with load enables and no clock
gate"). Layout and sign-off read the constraints without the setting.

.. list-table:: Gated flops on the routed layouts
   :header-rows: 1
   :widths: 20 20 20 40

   * - level
     - flops
     - gated
     - clock gates
   * - ``rce_slice``
     - 4,425
     - 4,258 (96.2%)
     - 88
   * - ``rce_top`` (spine)
     - 3,080
     - 2,815 (91.4%)
     - 271 with copies, and the divider's gate, with 78 flops behind the divider's gate alone

A gate's clock pin loads the free-running tree with 2.06 fF (ICGx1, slow corner), and a flop's with
0.45 fF (SDFHx1), so a gate saves clock power only from about five registers that are often idle.

.. list-table:: Ungated register groups
   :header-rows: 1
   :widths: 22 38 40

   * - level
     - registers
     - cause
   * - slice
     - valid, winner and release bits of the match array (108 flops), the port, filter and result
       valid bits, the loop and forwarding selects, and the descriptor and free-list strobes
     - they load in every cycle, so a gate would never close
   * - slice
     - free-list count (9), free-list write word select (8), peer write word select (7) and other
       sets of up to six bits
     - sets too small to pay for a gate
   * - top
     - post credits of the command ingress (48), their registered returns (48) and spent bits (8),
       the merge stations' credits (48), the header ingress's credit counts (7), the egress's event
       registers (15), and the valid bits and drops of the ingresses, stations and merges
     - written in every cycle, without a load enable in the RTL
   * - top
     - reset synchronizers, the divider's toggle and the reset copies of each column and unit
       (about 25)
     - they must see every clock edge
   * - top
     - the context table's enable bits (64) and 12 single-bit AXI flags, behind the divider's gate
       alone
     - each has a load enable of its own, one bit wide, which a gate does not pay for
   * - top
     - the counters' carry bits (12)
     - the enable holds whenever the carry is set, so the register loads its next value or zero
       and synthesis needs no enable for it

Release 1.0 had 719 gates in a slice and 402 in the spine, with 74.8% of the spine's flops gated.
The age matrix's gating and the synthesis settings above were changed under RTL freeze, the first
in the RTL and the second in the synthesis script and constraints alone. The power of the workload
run by group is given in the README for both releases.

Timing budgets
==============

Top ports follow the requirements, counted from the mean clock arrival at the port registers. The
minimum delays are 0.

.. list-table:: Top port budgets (``func``)
   :header-rows: 1
   :widths: 40 30 30

   * - ports
     - delay
     - reference
   * - ``hdr_valid``, ``hdr_data``
     - 450 ps input
     - ``clk``
   * - ``hdr_credit``, ``hdr_online``
     - 450 ps output
     - ``clk``
   * - ``cmd_valid``, ``cmd_data``
     - 555 ps input
     - ``clk``
   * - ``cmd_ready``
     - 555 ps output
     - ``clk``
   * - ``res_valid``, ``res_data``
     - 500 ps output
     - ``clk``
   * - ``axi_*``
     - 1.2 ns input and output
     - ``axi_clk``
   * - ``scan_*``
     - 445 ps (40% of the period) input and output
     - ``clk``
   * - every port in ``shift``
     - 40% of the 10 ns period
     - ``clk``

``rst_n`` and ``axi_rst_n`` each enter a two-flop synchronizer. Their wire to the first stage is
bounded to one ``clk`` period without clock latency, and their hold check is dropped, because the
synchronizer absorbs the phase.

Setup uncertainty is 33 ps, hold uncertainty 8 ps and OCV 5%. Placed timing at the slow corner must
be within about 5% of the period before routing starts.

Slice port budgets
------------------

Each slice port is a register-to-register path inside the top. In the pipeline (see Data flow) the
header station of column *c* registers a header in cycle 2 + *c*, and the slice's input port
register and the peer macros' address pins take it at the next edge. The slice's output port
register (cycle 8 + *c*) feeds the merge station of its column. Commands and the slice's reset
copy come from registers of the same column in the same way, and ``ready`` goes to a register of the
header ingress at the west end. The top's port budgets end and start at the registers at the ends
of the spine, so no slice path shares a cycle with a top port, and the slice budgets are set by the
spine's paths alone.

Both ends of these paths count from the mean clock arrival at their port registers. The top's tree
delays the spine's roots to the slices' port registers (see Clock tree), so a station and the slice
register that it feeds differ in clock by the skew alone, for which 50 ps is allowed.

A station sits at its column centre. The header and command pins are in the west half of the slice's
spine edge and the result pins in the east half, so the farthest pin is about 57 um along the edge
and 12 um across half the spine from its station. With detours the wire is taken as up to 100 um
with one repeater. The first budgets were estimated from these distances, at the slow corner for
setup and the fast corner for hold.

.. list-table:: Station to slice input register, setup (SS)
   :header-rows: 1
   :widths: 70 30

   * - element
     - ps
   * - station register, clock to output
     - 80
   * - output buffer and channel wire to the slice pin (up to 100 um, one repeater)
     - 140
   * - allowed clock difference between station and slice port register
     - 50
   * - OCV, 5% of about 700 ps of data and divergent clock path
     - 35
   * - spine share
     - 305
   * - margin left to the spine
     - 145
   * - **input delay, max**
     - **450 (41% of 1.111 ns)**
   * - slice share: pin to the peer macros' address and read-enable pins across the slice (about
       100 um, fanout of eight macros), macro setup (50, derated 10%), setup uncertainty (33)
     - about 400, of 661 available

.. list-table:: Slice output register to merge station, setup (SS)
   :header-rows: 1
   :widths: 70 30

   * - element
     - ps
   * - channel wire and repeater from the slice pin to the merge station
     - 140
   * - merge station setup
     - 35
   * - allowed clock difference
     - 50
   * - OCV
     - 35
   * - spine share
     - 260
   * - merge station data select, fanout of 112 bits from ``res_valid``
     - 80
   * - margin left to the spine
     - 260
   * - **output delay, max**
     - **600 (54% of 1.111 ns)**
   * - slice share: clock to output (80), register to pin (20), setup uncertainty (33)
     - 133, of 511 available

An even split of 400 ps each way came first. It counted the slice's input path to a register at the
pin only, and left the merge station's select out, and was replaced by the figures above before any
layout.

For hold at the fast corner the station's clock-to-output delay (about 18 ps) and the shortest
station-to-pin wire (about 25 ps), less an early station clock of 25 ps, deliver data no earlier than
about 20 ps after the clock, which gave a minimum input delay of 0.020 ns. At the output, a 25 ps
minimum wire, a 10 ps station hold time and a late station clock of 25 ps require the data to hold
until 10 ps after the clock, which gave a minimum output delay of −0.010 ns.

Rebudget from flat timing
^^^^^^^^^^^^^^^^^^^^^^^^^

The budgets were set again once, from flat timing of the routed slice of 00:39 and the routed top of
02:46, with ``make slice-budgets`` (``scripts/slice_budgets.tcl``). On that layout flat timing met
with +131.9 ps of setup at SS and +2.9 ps of hold at FF (run table, row ``top_flat_0332``).

The check measures each pin of the eight slice instances at both corners, against that instance's
mean register clock arrival (register files left out). An input is read at the cells that it drives
inside the slice, and its figures are the latest and the earliest data arrival there. An output is
read at the cell that drives it, and its figures are the time the top needs after the mean clock
edge (the mean plus the period, less the required time) and the hold time it needs. The slice's wire
between that cell and its pin therefore counts on the top's side. The worst over the eight slices:

.. list-table:: Measured at the slice pins, layout of 00:39 and 02:46 (ps)
   :header-rows: 1
   :widths: 22 14 26 12 26

   * - group
     - setup (SS)
     - at
     - hold
     - at
   * - header inputs
     - 434.3
     - slice 7, ``hdr_data[3]``
     - 14.2 (FF)
     - slice 4, ``hdr_data[73]``
   * - command inputs
     - 427.0
     - slice 4, ``cmd_data[3]``
     - 12.2 (FF)
     - slice 1, ``cmd_data[42]``
   * - ``rst_n``
     - 308.6
     - slice 3
     - 30.1 (FF)
     - slice 4
   * - result outputs
     - 678.1
     - slice 5, ``res_valid``
     - −24.2 (SS)
     - slice 2, ``res_data[109]``
   * - ``cmd_credit``, ``ret_drop``
     - 314.4
     - slice 4, ``ret_drop``
     - −23.3 (SS)
     - slice 1, ``cmd_credit[0]``
   * - ``ready``
     - 639.7
     - slice 3
     - 24.3 (FF)
     - slice 0

The top used more than the first budgets at three places. Its result path needs 678 ps after the
slice pin (the merge station's select), input data can arrive 12 ps after the clock, and the top
needs outputs held 24 ps. Flat timing still met because the slice had slack behind those pins (its
output path takes about 133 ps of the 511 ps left to it).

Each new budget is the worst measured figure of the ports that share it, with 30 ps of setup margin
and 10 ps of hold margin, rounded to 5 ps against the slice (``BUDGET_SETUP_MARGIN`` and
``BUDGET_HOLD_MARGIN`` in ``mk/budgets.mk``).

.. list-table:: New budgets (ps)
   :header-rows: 1
   :widths: 18 14 30 14 12 12

   * - budget
     - first
     - set by
     - measured
     - with margin
     - new
   * - input, max
     - 450
     - slice 7 ``hdr_data[3]``, SS
     - 434.3
     - 464.3
     - 465
   * - input, min
     - 20
     - slice 1 ``cmd_data[42]``, FF
     - 12.2
     - 2.2
     - 0
   * - output, max
     - 600
     - slice 5 ``res_valid``, SS
     - 678.1
     - 708.1
     - 710
   * - output, min
     - −10
     - slice 2 ``res_data[109]``, SS
     - −24.2
     - −34.2
     - −35

The input hold budget of 0 added about 400 hold buffers at the slice inputs, for which the core was
widened (see Floorplan).

The routed slice's timing views leave slack behind most pins, which the top's repairs would spend, so
the top's synthesis and layout stages read copies of the views that hold it to these budgets. In the
copies every budgeted input asks for its data by the mean register clock plus the input budget, and
every output gives its data as late as the output budget allows at the slow corner and as early as
its hold budget allows at the fast corner. Sign-off and flat timing read the real views.
``make slice-budgets`` measures every slice pin in flat timing against the slice constraints and
fails on a pin beyond its budget.

.. list-table:: Slice pins on the release 1.0 layouts (2,472 pins, ps, run record "Release 1.0")
   :header-rows: 1
   :widths: 18 34 16 16 16

   * - budget
     - worst pin
     - measured
     - budget
     - headroom
   * - input, max
     - slice 0 ``cmd_data[5]``, SS
     - 412.0
     - 465
     - 53.0
   * - input, min
     - slice 0 ``hdr_data[38]``, FF
     - 19.1
     - 0
     - 19.1
   * - output, max
     - slice 4 ``res_valid``, SS
     - 545.5
     - 710
     - 164.5
   * - output, min
     - slice 1 ``cmd_credit[1]``, SS
     - −30.7
     - −35
     - 4.3

.. list-table:: Slice SDC port budgets (``func``, relative to the mean clock arrival at the slice port registers)
   :header-rows: 1
   :widths: 45 20 20 15

   * - ports
     - max
     - min
     - share of period
   * - inputs ``hdr_*``, ``cmd_valid``, ``cmd_data``, ``rst_n``, ``scan_en``, ``scan_in``
     - 0.465 ns
     - 0
     - 42%
   * - outputs ``res_*``, ``cmd_credit``, ``ret_drop``, ``ready``, ``scan_out``
     - 0.710 ns
     - −0.035 ns
     - 64%
   * - every port in ``shift``
     - 4.0 ns
     - 0
     - 40% of 10 ns

The slice SDC applies these delays with the clock's source latency set to the slice tree's insertion
at the port registers, so the insertion cancels as it does at the top.

Derived sizes and margins
=========================

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - quantity
     - value
     - limit or basis
   * - latency, west input to east output register
     - 13 cycles
     - 14 at most
   * - throughput
     - 1 header per cycle, 900 Mpps
     - 900 Mpps
   * - peer table
     - 8,192 entries, 1,024 per slice in 8 banks of 128
     - 8,192 connections
   * - posted receives per slice
     - 36 in the array and 2 queued
     - POST credits 38, ``cmd_credit`` 6 bits
   * - match array flops per slice
     - 1,980 entry bits and 630 age bits
     - 36 x 55 and 36 x 35 / 2
   * - overflow handles per slice
     - 256 of 16 bits in 64 words of 64 bits
     -
   * - header credits
     - 8
     - credit loop of up to 8 cycles
   * - slice routed area
     - planned about 6,260 um² on 12,200 um² (51%); routed 5,427 um² on 10,511 um² (51.6%)
     - 52% utilization
   * - die
     - planned about 500 x 246 um; built 498.96 x 230.31 um
     - four slices wide
   * - clock insertion to a core flop
     - planned 540 ps; built 507.4 ps, 87.6 ps margin
     - 595 ps
   * - clock insertion through the divider
     - planned about 640 ps; built 509.2 ps, 204.8 ps margin
     - 714 ps
   * - macro clock advance at FF
     - 30 ps at least
     - 50 ps macro hold (estimate)
   * - static IR drop
     - 0.5% slice, 2.5% top
     - 3%
   * - macro power
     - 11.6 mW per slice, 92.8 mW in all (estimate)
     - 1.2 and 1.0 mW per macro
   * - scan
     - 4 chains of about 1,100 flops per slice, 16 at the top
     - 10 ns shift
   * - worst-case AXI peer op response
     - 14 ``axi_clk`` cycles (31.1 ns)
     - interface document
   * - hold buffers
     - under 8% of cell area
     -

ECO 1 (release 1.2)
===================

Release 1.2 is release 1.1 with one change in the AXI register block, made as an ECO on the routed and
signed-off top. A read of the peer window with ARPROT[0] = 0 gets SLVERR and starts no op, and ID reads
0x52434502 (see the interface document, Responses). The slices, the ports, the constraints and every other
unit are unchanged. The RTL, the testbench and the reference model of release 1.1 stay as they are, and
the change stands as patches in ``eco/`` that ``make eco-source`` applies to a copy in the build folder.

RTL change
----------

The register block keeps all three bits of ARPROT from the read handshake (release 1.1 kept bits 2:1),
and a peer read starts its op only with ``ar_prot[0]`` set. A peer read without it is answered at once
with SLVERR and zero data and is counted, like every other refused access. ID is a constant of the
block.

Gate-level edits
----------------

The edits are derived from the RTL change and made by ``flow/rce_top_eco1/eco.tcl`` on the signed-off
database. Registers are found by name, and the decode nets that the ID bits need are found by function:
the script reads each net's fan-in back to registers through AND gates, buffers and inverters and takes
the net nearest the read-data registers that is high exactly for the wanted register values.

.. list-table::
   :header-rows: 1
   :widths: 32 14 54

   * - cell
     - type
     - function
   * - ``eco1_axi_arprot0_buf``
     - BUFx2
     - input buffer of ``axi_arprot[0]``, beside that of ``axi_arprot[1]`` at the south edge
   * - ``eco1_ar_prot0_gate``
     - AND2x2
     - data of the new register, the port bit and the local reset, as for ``ar_prot[1]``
   * - ``u_axi_regs.ar_prot[0]``
     - SDFHx1
     - the new register, on the clock gate and scan enable of ``ar_prot[1]`` and just ahead of it on
       its chain, so that both new chain hops stay within that gate's branch
   * - ``eco1_ar_prot0_inv``, ``eco1_ar_prot_priv``
     - INVx1, AND2x2
     - ``!ar_prot[1] && ar_prot[0]``, which replaces ``!ar_prot[1]`` at every load that is not a scan input
   * - ``eco1_id_state_gate``, ``eco1_id_read_gate``
     - AND3x1, AND3x1
     - an ID read: ACCESS state, a read, word 0, the register half and ARPROT[2] = 0
   * - ``eco1_id_read_inv``, ``eco1_id_bit0_gate``
     - INVx1, AND2x2
     - read data bit 0 cleared on an ID read
   * - ``eco1_out_of_reset_gate``, ``eco1_id_bit1_gate``
     - NOR2x1, AO21x1
     - read data bit 1 set on an ID read while neither AXI reset is asserted

In release 1.1 ``ar_prot[1]`` is read only in the peer read's condition, as ``!ar_prot[1]``, and the
patched condition reads ``!ar_prot[1] && ar_prot[0]``, so each functional load of the register takes the
AND of both. The two ID bits differ from release 1.1 only in a cycle that loads ID into the read data,
so bit 0 is cleared and bit 1 set in exactly that cycle. Bit 1 is also kept clear under the read data's
reset, which that cycle can meet when ``axi_rst_n`` falls during an ID read.

ECO steps
---------

The stage reads the routed top of release 1.1, removes the fillers, makes the edits under incremental
global routing, and places each new cell at the middle of the cells that it connects. Every cell of
release 1.1 is locked while the new cells are legalized, so that they take free sites beside their
logic. The wires of the nets that the edits touch are removed and those nets are routed again. The
router can still move a neighbour's wires to clear a marker, and in ECO 1 it moved those of eight
untouched nets (run record "Top: ECO 1"). The base flow's routed hold repair then runs with its 3 ps
margin, in the functional mode with the scan enable free and in the shift mode, with the cells of
release 1.1 locked and kept from resizing, and padding only ends that miss the margin. The base flow's
final stage lays the fillers, extracts and writes the views, and the GDS is merged as for the base. The
script stops if any cell of release 1.1 has moved, changed or gone.

The new register adds one flop and one inversion to top chain 2, which then holds 2,406 flops and
passes its data uninverted from ``scan_in[2]`` to ``scan_out[2]``. The chains stay within 1% of their
mean.

Directed cases of release 1.2
-----------------------------

The patched testbench holds twelve directed cases for release 1.2, each printed with its name and
verdict. They run inside the bench's existing runs, since sign-off allows twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - case
     - run
     - what is checked
   * - ``unprivileged_peer_low``, ``unprivileged_peer_high``
     - config
     - an unprivileged read of each word beside a full-rate stream on its connection: SLVERR, zero
       data, the SLVERR counter one higher, no edge without a header in the 28 after the handshake,
       every result as the model gives it without an op, and the entry unchanged on a privileged read
   * - ``prot_values``
     - config
     - ARPROT 000, 001, 011, 010, 101, 111, 100 and 110 on a peer read: OKAY only for 001, one SLVERR
       and one count for each other value
   * - ``unprivileged_registers``
     - config
     - ID (0x52434502), CONTROL, STATUS, a status counter, a context entry and the SLVERR counter read
       with ARPROT 000: OKAY and their values
   * - ``privileged_peer``
     - config
     - both words read with ARPROT 001: OKAY and the entry
   * - ``prot_between_reads``
     - config
     - privileged, unprivileged and privileged reads of one word back to back
   * - ``prot_after_handshake``
     - config
     - ARPROT changed right after the handshake has no effect on that read
   * - ``write_with_unprivileged_read``
     - config
     - a peer write and an unprivileged read presented together: the write first, then SLVERR
   * - ``unprivileged_peer_offline``
     - reset_phase
     - an unprivileged peer read while ``rst_n`` is low: one SLVERR and one count
   * - ``after_core_reset``, ``after_axi_reset``, ``after_joint_reset``
     - reset_phase
     - an unprivileged peer read as the first access after each reset: one SLVERR, no op, and the
       entry as the reset left it

Speed grade 1 GHz (release 1.3)
===============================

Release 1.3 implements the function of release 1.2 again at 1.0 GHz, as the levels ``rce_slice_1ghz``
and ``rce_top_1ghz``. The RTL is ``rtl/`` with the ECO 1 patch applied (the copy that ``make
eco-source`` writes), the testbench is the patched one run at 1.0 ns (``+period_ns=1.0``), and the
latency stays 13 cycles. The ports, the top's pin edges and order, the floorplan plan, the 52% slice
utilization, the corners, the uncertainties, the 5% OCV and the 100 MHz shift clock are those of
release 1.2. The grade is built by the same flow scripts and constraints into folders of its own
(``build/rce_slice_1ghz``, ``build/rce_top_1ghz``), with its settings given to make: ``CLOCK_PERIOD``
(1000), ``CLOCK_TRANSITION`` (70), ``SPARE_CELLS`` (1) and ``HOLD_MARGIN`` (15). Without them the
scripts build release 1.2 unchanged.

Clock period and derived figures
--------------------------------

Each level's constraints take the period from ``CLOCK_PERIOD`` and derive the figures that follow from
it. The sign-off configurations of the grade set the same variable through their modes. The absolute
budgets of the statement of work stay as they are.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - figure
     - 900 MHz
     - 1 GHz
     - derivation
   * - ``clk`` period
     - 1111 ps
     - 1000 ps
     - ``CLOCK_PERIOD``
   * - ``clk_axi`` and ``axi_clk`` period
     - 2222 ps
     - 2000 ps
     - two ``clk`` periods (``-edges {1 2 5}``)
   * - AXI time left inside the block
     - 1022 ps
     - 800 ps
     - two periods less the 1.2 ns AXI budget
   * - synthesis-only AXI delay against ``clk``
     - 89 ps
     - 200 ps
     - 1200 ps less one period
   * - scan port delays
     - 445 ps
     - 400 ps
     - 40% of the period, rounded up
   * - reset bound (``set_max_delay``)
     - 1111 ps
     - 1000 ps
     - one period

AXI and ``clk_axi`` paths therefore lose 222 ps against release 1.2, and ``clk`` paths 111 ps.

Slice port budgets at 1 GHz
---------------------------

The slice budgets count from the mean clock arrival at the slice's port registers, as at 900 MHz
(see Timing budgets), and the slice constraints hold one set for each period. The grade's set was
drawn from flat timing of its first routed layouts, built with the 900 MHz budgets, by ``make
grade-slice-budgets``.

.. list-table:: Measured at the slice pins, first 1 GHz layouts (ps)
   :header-rows: 1
   :widths: 24 12 30 12 22

   * - group
     - setup (SS)
     - at
     - hold
     - at
   * - header inputs
     - 456.5
     - slice 0, ``hdr_data[65]``
     - 30.0 (FF)
     - slice 1, ``hdr_op[0]``
   * - command inputs
     - 416.9
     - slice 3, ``cmd_data[83]``
     - 22.2 (FF)
     - slice 1, ``cmd_data[61]``
   * - ``rst_n``
     - 354.1
     - slice 7
     - 52.5 (FF)
     - slice 6
   * - result outputs
     - 616.1
     - slice 7, ``res_valid``
     - −9.9 (SS)
     - slice 4, ``res_data[90]``
   * - ``cmd_credit``, ``ret_drop``
     - 320.1
     - slice 0, ``ret_drop``
     - 2.1 (SS)
     - slice 4, ``cmd_credit[0]``
   * - ``ready``
     - 532.2
     - slice 5
     - 11.8 (SS)
     - slice 4

The header inputs kept 8.5 ps of the 465 ps budget, as the plan expected of the slice 2 inputs. The
spine's paths keep their absolute lengths when the period falls, so the setup figures barely move
against 900 MHz, and the 111 ps that the period loses falls on the slice's side of every port.

The setup margin covers the change of the top's paths from one layout to the next, which a budget
must absorb in either direction. Between the layout that set the 900 MHz budgets and release 1.0's,
the worst input moved by 22.3 ps (434.3 to 412.0 ps). The margin stays 30 ps, 3% of the period, and
the hold margin 10 ps. Each budget is the worst figure of its ports with the margin, rounded to 5 ps
against the slice.

.. list-table:: Slice port budgets (``func``, ps)
   :header-rows: 1
   :widths: 28 18 18 36

   * - budget
     - 900 MHz
     - 1 GHz
     - set by (1 GHz)
   * - input, max
     - 465
     - 490
     - slice 0 ``hdr_data[65]``, 456.5 + 30
   * - input, min
     - 0
     - 10
     - slice 1 ``cmd_data[61]``, 22.2 − 10
   * - output, max
     - 710
     - 650
     - slice 7 ``res_valid``, 616.1 + 30
   * - output, min
     - −35
     - −30
     - slice 6 ``res_data[83]``, −25.6, drawn again (see below)

The slice keeps 510 ps for its input paths and 350 ps for its output paths at 1 GHz. The minimum
output delay was first drawn as −20 ps (slice 4 ``res_data[90]``, −9.9 − 10). The top's routed hold
repair then came to pad only the ends under its margin (see Hold), which left the merge stations
needing 25.6 ps of hold after slice 6's ``res_data[83]`` at SS. The rule gives −40 ps there, but the
slice's hold buffers for it took its utilization to 52.05%, over the 52%, so the budget is −30 ps, with
4.4 ps of margin against that need and 11.8 ps against the final top's (−18.2 ps at slice 7's
``res_data[79]``). The higher minimum input delay needs fewer hold buffers at the slice's inputs than
at 900 MHz.

Timing closure
--------------

Synthesis, placement, the clock trees and every repair run at the new period. The plan's levers were
read against the worst paths of each level and of flat timing before any was used.

- Slice. On the first layout the worst paths were the result outputs (+29.7 ps against the 900 MHz
  output budget), each behind two hold buffers for the −35 ps minimum output delay. The new budgets
  moved 60 ps of the output budget to the slice. The worst path into a register file is the peer
  banks' read enable (+53.8 ps at SS) and the worst out of one is a read-data register (+515.5 ps);
  hold at the register-file inputs is +29.1 ps at FF.
- Register-file clock lead. The tree stage keeps its rule (two stages ahead of the register tree, a
  third if the lead at FF falls within 5 ps of 30 ps), which gives a lead of 75.2 ps at SS and 42.5 ps
  at FF on the grade's tree, against 108.1 and 56.7 ps in release 1.1. A larger lead would cost the
  read-enable path, and a smaller one the +29.1 ps of hold at the register-file inputs, so it was not
  moved.
- Top. Placed with ideal clocks the worst path ran from a command credit counter of slice 7 to the
  spent count (−110.3 ps), across the spine; the repair against the built tree took it to within
  5% of the period before routing, and routing and the routed repair closed it. On the routed top the worst AXI input path (to a clock
  gate's enable) keeps +182.3 ps at SS and the worst AXI output +211.1 ps. The worst path between the
  clocks runs from ``clk_axi`` to an egress counter, at +57.2 ps.
- Cell flavours. The repairs use RVT and LVT cells. No path needed SLVT, so its share stays 0% at
  both levels. Registers that drive a register-file pin stay RVT (see Test).

Clock transition
----------------

At 1 GHz every pin of every clock path is held to 70 ps at SS, at both levels: tree buffers and their
inputs, clock gates, register and register-file clock pins, and the forwarded ``axi_clk`` port. Each
level's constraints set the limit (``set_max_transition -clock_path``) in both modes, and the clock
check measures it at every corner in both modes, each level against its own constraints. At 900 MHz
the H-tree's quarter inputs read up to 81.8 ps and the ``axi_clk`` port 85.4 ps. The tree scripts
build to the limit as follows.

- H-tree. Each 125 um leg from the centre to a quarter point gets a repeater at its middle, and each
  column gets a BUFx16f of its own two rows north of the mid line, which drives its two slice legs
  and its local roots. A single quarter buffer had driven both columns' loads over 120 um.
- ``axi_clk``. The port's output buffer, which placement sets in the spine about 100 um from the pin,
  becomes a BUFx16f, and its net is held to M7.
- Balancing. The delay buffers that hold a root back go ahead of the root, so that the root keeps
  driving its own wire. Behind the divider's root a BUFx4 had driven the 100 um to the divider's gate
  at 79.8 ps.
- Slice. The register tree was already built to 55 ps, and its worst pin, a register-file clock
  buffer, reads 63.1 ps at SS.

The two added levels of the H-tree lengthen every tap path by the same amount, and the balancing
delays the local roots to match.

Spine gate trees
----------------

Each spine clock gate's local tree gets its root from the tree builder, a BUFx12f, even for a few
registers. Under the grade's transition limit each root is then sized to its load before the
balancing: the smallest RVT buffer (BUFx2, BUFx3, BUFx4, BUFx6f, BUFx8, BUFx12f) whose output and load
pins stay within 80% of the limit at SS on placement parasitics, the rest being left to the routed
wires. The divider's gate keeps its root, since the ``clk_axi`` balancing depends on its latency. On
the grade's top 123 roots are BUFx2, 110 BUFx3, 38 BUFx4 and 2 BUFx6f.

Hold
----

The slice's hold buffers of release 1.1 (6.00% of its cell area, 2,055 cells) were read on its
routed layout before the grade's repairs were set. All but four come from the function mode's
repairs, and the fast corner sets the count of every group.

.. list-table:: Hold buffers of the release 1.1 slice by path
   :header-rows: 1
   :widths: 56 14 14

   * - path
     - cells
     - share of cell area
   * - scan hop, flop to the next flop's scan input
     - 986
     - 2.69%
   * - input port to flop
     - 639
     - 2.07%
   * - flop to output port
     - 307
     - 0.89%
   * - flop to flop, functional
     - 101
     - 0.27%
   * - scan ports
     - 22
     - 0.07%
   * - register-file pins
     - 0
     - 0%

No hold buffer sits on a register-file path, so the register-file clock lead prevents hold buffers
rather than causing them. Almost every scan-hop buffer is on a hop between two clock gates' trees,
since the chains are stitched by location, and the SDFH cell's scan input keeps a hold check in the
function mode. The port groups follow the minimum port delays of 0 and −35 ps. The routed repairs
also pad ends that already meet their margin (739 cells in the slice).

The grade keeps the slice's repairs as they are, and its higher minimum input delay (10 ps) needs
fewer hold buffers at the slice's inputs. The top's routed hold repair takes a 15 ps margin and
pads only the ends under it (``HOLD_MARGIN``), as ECO 1's did. With the 3 ps margin of release 1.2
the spine's paths came out at +10.3 ps flat, under release 1.2's +11.9 ps, and padding every end near
a 13 ps margin took the top's hold buffers to 10.25% of its cell area. Sign-off reads the top about
3 ps under the stage's own figure, hence 15 ps. The repair's session holds both corners, and there a
``clk_axi`` register takes the slow corner's latency up to the divider at the fast corner too, so a
hold path from ``clk_axi`` to ``clk`` looks longer to the repair than to sign-off, which times one
corner at a time. On one layout such a scan hop (from ``u_axi_regs.error_count[23]`` into a merge
station) kept +10.6 ps at FF at the top alone whatever the margin. On the final layouts the top alone
keeps +11.5 ps (``u_ctx_table.table_rst_n`` to ``u_clock_div.table_rst_n``, also from ``clk_axi`` to
``clk``) and flat timing +13.5 ps, both at least release 1.2's.

Spare cells
-----------

Both levels carry spare cells for metal-only changes, in 12 clusters a level. Each cluster holds
three NAND2x1, three NOR2x1, two AO21x1, two OA21x2, three INVx2, two BUFx2, one AO22x1 and two SDFHx1,
with four TIELOx1 that tie every input low, ten inputs to a tie at most. ASAP7 has no multiplexer
cell, so the multiplexer is the AO22 with a spare inverter on its select. A cluster has 22 cells, so
a level has 264, 1.57% of the slice's cells and 1.21% of the top's on the grade's layouts.

The flow places the clusters after the first global placement, before the scan chains are stitched.
In the slice the points form a grid of four columns and three rows over the core above the peer row,
and a point that falls on a register file moves north of it. At the top the points are spread along
the spine band in two staggered rows, one cluster for each twelfth of its length, so none lies in a
channel or over a slice. The cells return to their points before legalization, the repairs leave
the gates, ties and tie nets alone, and the flops stay free for the tree builder.

A spare flop takes its data input from a tie, its scan enable from ``scan_en`` and its place on a
chain by location like every other flop. Its clock is the gated net of the nearest register behind a
load-enable gate, so the tree builder balances it on that gate's branch and it sees an edge only
while the gate is open. A gate that clocks other gates, such as the ``clk_axi`` divider's, is passed
over. A metal change can move a spare flop's clock pin to another branch.

The spares are not in the RTL. Sign-off's equivalence check could not decide spare flops that have
no counterpart in the synthesized netlist, so the grade proves its final netlist against the
synthesized one with the placed spares added (``scripts/spare_netlist.py``), each spare flop on the
output of the same gate. The floorplan check counts the spares of each region (the slice's
quadrants, the spine's columns) and fails on a region without them, a spare in a channel or off the
spine band, a share outside 1% to 2%, a cluster short of its mix and a spare flop off the chains. The
level shares are given with and without spares, and the hand-off set lists every spare with its
place.

ECO 2 (release 1.4)
===================

Release 1.4 is release 1.3 with one change in the AXI register block, made as a metal-only ECO on the
routed 1 GHz top with its spare cells. The slices, the ports, the pins, the outline, the placement and
every base layer are those of release 1.3, so only metal and via masks change. The change is a second
patch set in ``eco2/``, which ``make eco2-source`` applies to a copy after ECO 1's patches, so releases
1.2 and 1.3 still rebuild from the frozen sources byte for byte. The level is ``rce_top_1ghz_eco2``,
built in ``build/rce_top_1ghz_eco2`` from the routed top of release 1.3, which ``make eco2-base`` first
rebuilds and holds to its recorded checksums.

RTL change
----------

The idle grant keeps the write's priority unless a read is owed the grant. ``grant_write`` is enabled,
AWVALID and WVALID without (``read_owed`` and ARVALID), and ``grant_read`` is enabled and ARVALID
without ``grant_write``. Both feed the state register's idle branch and the three ready registers, so
the four registers that hold the grant always agree. ``read_owed`` is set when a write is granted with
ARVALID high and cleared when a read is granted. It is reset with the ready registers, by the AXI
domain's own reset (``domain_rst_n`` or its local copy), which is synchronous to ``clk_axi``, so a
joint reset clears it at the ``clk_axi`` edges while the domain is held in reset. In release 1.4
``axi_clk`` stops in a joint reset, and the register is cleared at the four edges that follow. A core
reset alone leaves it as it is. ID is 0x52434503.

Mapping
-------

``flow/rce_top_1ghz_eco2/eco.tcl`` finds the logic by query on the routed database. The ready registers
are found by name, and their next-state gates give the write grant (enabled, AWVALID and WVALID at one
AND3 gate), the idle state, the read grant's AND4 gate and its inputs. The state register's idle
branch takes the write grant at one pin of its bit 0 and one of its bit 1 logic. The script stops if
the write grant has a load outside these four pins and the state register's clock enable (an OR of
the write grant with enabled and ARVALID, which the owed grant leaves unchanged). The ID read is found
by function, as a net that is high exactly in the ACCESS state, reading, address word 0, the register
half, ARPROT[2] = 0 and out of both AXI resets.

Spares are taken from the cluster nearest to the logic that they join. Both spine clusters beside the
AXI block lie about 30 um from it, and c02 (x = 106 um) is the nearer to the read data registers and
to the ready registers' clock leaf, so every spare of the change is in c02. One repair buffer comes
from c03, c02 having none left.

.. list-table:: Spares used by ECO 2
   :header-rows: 1
   :widths: 22 14 64

   * - spare
     - cell
     - function
   * - ``spare_c02_inv_0``
     - INVx2
     - ARVALID inverted
   * - ``spare_c02_oa21_0``
     - OA21x2
     - write grant: (not owed or not ARVALID) and the release 1.3 write grant. Replaces the latter at
       the two ready registers' and the state register's pins.
   * - ``spare_c02_inv_2``
     - INVx2
     - the new write grant inverted, which replaces the NAND2 of AWVALID and WVALID at the read
       grant's AND4 gate. The NAND2 stays in place with no load.
   * - ``spare_c02_nand2_1``
     - NAND2x1
     - write grant with ARVALID, inverted (sets the owed grant)
   * - ``spare_c02_nor2_1``
     - NOR2x1
     - enabled and ARVALID, from the enabled register's inverted output
   * - ``spare_c02_ao21_0``
     - AO21x1
     - (idle and enabled and ARVALID) or nothing owed: the owed grant kept, inverted
   * - ``spare_c02_oa21_1``
     - OA21x2
     - next owed state before reset, inverted
   * - ``spare_c02_nor2_0``
     - NOR2x1
     - next owed state, cleared while the AXI domain is in reset
   * - ``spare_c02_flop_0``
     - SDFHx1
     - the owed grant register
   * - ``spare_c02_buf_0``
     - BUFx2
     - scan input of the owed grant register (hold of its scan hop)
   * - ``spare_c02_buf_1``
     - BUFx2
     - scan input of the next flop on the chain (hold repair)
   * - ``spare_c03_buf_1``
     - BUFx2
     - scan input of ``u_clock_div.table_rst_n`` (hold repair, see below)
   * - ``spare_c02_ao21_1``
     - AO21x1
     - read data bit 0 or the ID read, into ``axi_rdata[0]``

With a grant owed and ARVALID high, a write grant is impossible and every idle sample with enabled
grants the read, so the clear is taken from enabled and ARVALID rather than from the read grant's
AND4 gate by the ready registers, which would bring the AXI inputs back across the 30 um twice. The
map with each spare's distance to the logic it joins is written to ``eco2_map.txt`` and into the
hand-off's spare list.

Owed grant register
-------------------

Spare flops hang on gated branches of the tree. The owed grant register's clock pin is moved in metal
to the free-running ``clk_axi`` leaf of the ready registers (``clknet_leaf_1_clk_axi_registers``,
driven by a BUFx6f, eight sinks with the new one). A flop whose scan input comes from its own
cluster's other flop is passed over, because that flop sits on a gated ``clk_axi`` branch that arrives
ahead of the leaf at FF. The register keeps its scan enable and its place on its chain between
``u_ctx_table.slice[22][1]`` and ``spare_c02_flop_1``. Both of its scan hops join the leaf to a gated
branch of the same clock, and each takes one spare BUFx2, so that the hops keep the top's hold slack of
release 1.3 (review row Q8). Its data and its reset come from the spare gates above, so the flop is
cleared through its data input like the other registers of the block.

The new wires couple to their neighbours in extraction. On the top's worst hold path of release 1.3,
from ``u_ctx_table.table_rst_n`` to the scan input of ``u_clock_div.table_rst_n``, sign-off read
+11.2 ps at FF against +11.5 ps, since the capture clock's spine net arrived 0.7 ps later. No release
may lower the top's hold slack (review row Q8), so that scan input takes a spare BUFx2 as well, and
the top alone then holds +13.4 ps.

Routing
-------

Only the nets that gain or lose a pin are routed: 31 in all, the spares' inputs taken off their ties,
their outputs, the nets that they join or leave, the moved clock pin's two nets and the three scan
inputs with their buffers.
``flow/rce_top_1ghz_eco2/route.tcl`` reads the edited top from its DEF into a scratch session and
turns every other net with wires, the clock tree included, into a special net whose wires are special
wires, so that the router can neither move nor rip them up. The power grid is special already. The
router then routes the 31 nets alone on M2 to M7, and ``scripts/def_splice.py`` takes their wiring into
the edited DEF, which keeps every other line of release 1.3. The splice stops if the scratch file holds
wiring of any net outside the list, or if a listed net connects differently there. The final stage
reads the spliced DEF, checks placement, supplies, antennas and routing rules, extracts and writes the
views. No cell is added, removed, moved or resized, and no fill changes.

Masks
-----

``make eco2-gds-diff`` compares the ECO'd GDS with release 1.3's layer by layer
(``scripts/gds_layer_diff.py``). Every cell but the top must be equal on every layer, and the top's
shapes and instances are compared by layer, an instance counting on every layer of its cell. A
difference is allowed on M2 to M7 and V1 to V6 only. A new V1 via brings an M1 landing shape inside a
cell pin, so a change on another layer passes only where the merged mask there is unchanged. The
self-test fails a buffer moved by one site and a shape on M8 and passes a shape on M3.

Directed cases of release 1.4
-----------------------------

The patched testbench holds a monitor in every run and ten directed cases, each printed as ``eco2 case
NAME: pass`` or ``fail``. The monitor counts, for every read, the write handshakes after the first
``axi_clk`` edge with ARVALID high and before the read's handshake, and fails at more than one. During
the directed cases a ready without its valid also fails. The reference model gains the grant rule and
the owed flag (``Engine.axi_grant``), which an AXI or joint reset clears and a core reset keeps.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - case
     - run
     - checks
   * - ``back_to_back``
     - config
     - six writes back to back with a read presented at 52 different delays: one write handshake while
       the read waits, its data, and the wait within 34 ``axi_clk`` cycles
   * - ``write_beside_read``
     - config
     - a write and a read presented at one idle edge with nothing owed: the write first
   * - ``owed_beside_write``
     - config
     - a grant owed with AWVALID, WVALID and ARVALID high: the read first with its data, then the write,
       answered once and seen by a read-back
   * - ``read_during_write``
     - config
     - ARVALID rising during a write granted with nothing owed, at 30 delays, and another write at the
       idle sample: the read after that write, within the bound
   * - ``owed_at_core_reset``, ``owed_at_axi_reset``, ``owed_at_joint_reset``
     - core_reset, axi_reset, reset_phase
     - a grant owed when the reset comes: kept by a core reset, cleared by the others
   * - ``first_access_after_core_reset``, ``..._axi_reset``, ``..._joint_reset``
     - core_reset, axi_reset, reset_phase
     - a write and a read presented in the first cycle after the reset: the write first

On the release 1.3 RTL the back-to-back case fails (five write handshakes while the read waited, 80
``axi_clk`` cycles), and so do the owed case, the read during a write and the owed grant at a core
reset. The other six pass there by design and guard the 1.4 logic: an RTL copy whose resets never
clear the owed grant failed the four AXI and joint reset cases. The longest wait seen is 28 cycles,
since no peer op reached its worst-case response time, so the 34-cycle bound is not tested at its edge.

ECO 3 (releases 1.2.1 and 1.4.1)
================================

Releases 1.2.1 and 1.4.1 are releases 1.2 and 1.4 with two changes in the spine, made as ECOs on both
routed tops. The slices, the ports, the pins, the outline and every cell of the start stay as they are.
The change is a third patch set in ``eco3/``, which ``make eco3-source`` applies to two copies: after
ECO 1's patches for 900 MHz, and after ECO 1's and ECO 2's for 1 GHz. ID is unchanged in each grade. The
levels are ``rce_top_eco3``, built in ``build/rce_top_eco3`` from the routed top of release 1.2, and
``rce_top_1ghz_eco3``, built in ``build/rce_top_1ghz_eco3`` from the routed top of release 1.4. Both
starts are rebuilt first and held to their recorded checksums (``make release-1.2-layouts`` and ``make
eco3g-base``).

RTL change
----------

Divider. The toggle now runs through every reset: its next state is NOT ``toggle`` unless ``hold[0]`` is
set, when it is cleared. ``hold`` is 8 throughout a joint reset and counts down to 0 after it, so the
toggle is cleared at the second, fourth, sixth and eighth cycles after a joint reset ends. ``clk_axi``
therefore keeps its edges in a joint reset, and the ready and response registers of ``rce_axi_regs``,
which reset synchronously on ``clk_axi``, are low within five ``clk`` cycles after ``axi_rst_n`` falls,
as in an AXI reset alone. The clear gives the toggle a known phase after power-up, where both resets
are low from the start and a free-running toggle would stay unknown in a four-state simulation. Only
the first clear can change the toggle, since after it the toggle is low at each later clear anyway. It
lengthens one ``clk_axi`` period to three ``clk`` cycles when the toggle would have risen, never
shortens one, and leaves ``clk_axi`` in the phase that release 1.2 and 1.4 restart it in, so the AXI
domain leaves reset at the same edge as before. The clear comes a cycle after the joint reset ends, so
that it cannot delay the first ``clk_axi`` edge of an AXI reset that begins there: the core reset leaves
its synchronizer one stage later than the AXI reset enters its own, so when ``axi_rst_n`` falls in the
cycle in which ``rst_n`` rises the engine sees a joint reset of one cycle, which in every release also
clears the context slice fields.

Flush of an AXI reset. ``rce_cmd_ingress`` injects FLUSH_ALL once in an AXI reset of an online core.
The request (online, AXI domain in reset, not yet flushed) now also waits for ``accepting`` and the
input register to be clear as well as the lookup register. ``accepting`` falls at the fourth edge
after ``axi_rst_n`` falls (*E* + 3), so every command accepted up to then reaches the route register
ahead of the flush and is flushed with the slice's other receives, where release 1.2 and 1.4 let a
POST accepted at *E* + 2 or *E* + 3 follow it. The flush is routed at *E* + 4 at the earliest, and at
*E* + 6 after a command accepted at *E* + 3.

Mapping at 1 GHz
----------------

``flow/rce_top_1ghz_eco3/eco.tcl`` finds the logic by query on the routed database of release 1.4
(``flow/common/netlist_queries.tcl``). The toggle's next-state gate is an AND2 of its inverted output
and the inverted joint reset, whose input is the cube of both synchronized resets low. The AND2 keeps its
place and takes the inverted output of ``hold[0]`` at its second pin, so the divider needs no spare.
The flush request appears inverted as one clause of four registers (AXI domain reset, lookup valid,
flush flag and online), which loads the route valid register's gate, the broadcast register's AO331 gate
and the enable of the route data registers, and the flush flag's next state takes the request again at
an AO21 gate from the lookup and online registers. The script stops if any of these is shaped otherwise.

.. list-table:: Spares used by ECO 3 at 1 GHz
   :header-rows: 1
   :widths: 22 14 64

   * - spare
     - cell
     - function
   * - ``spare_c00_nand2_0``
     - NAND2x1
     - ``accepting`` or ``in_valid``, from both registers' inverted outputs
   * - ``spare_c01_ao21_0``
     - AO21x1
     - the inverted flush request, or a command pending (A1 and A2 both take the NAND2's output).
       Replaces the clause at its three loads.
   * - ``spare_c02_nand2_2``
     - NAND2x1
     - flush flag kept or set: the flag, or the held request. Replaces the AO21 at the flag's AND3
       gate, which stays in place with no load.
   * - ``spare_c01_buf_1``
     - BUFx2
     - scan input of ``u_core_reset_sync.rst_n[3]`` (hold repair, see below)

The NAND2 stands in cluster c00 beside the two registers at the command port, since their outputs are
weak and already loaded. In a trial with the NAND2 in c02, 85 um east, both read 349 ps of slew at SS
against the limit of 320 ps. The AO21 stands in c01, the nearest cluster to the route registers with an
AO21 left, and the flag's NAND2 in c02 beside the flag. ``spare_c02_nand2_0`` is passed over: in two
trials the router left a short on M3 between its output and whichever input took pin B. Spares whose
output drives any pin, a scan input included, count as used by release 1.4.

The new wires couple to their neighbours in extraction. On the top's worst hold path of release 1.4,
the scan hop from ``u_core_reset_sync.rst_n[4]`` to ``u_core_reset_sync.rst_n[3]`` (+13.43 ps at FF),
sign-off read 0.06 ps less, since the capture clock's leaf net carried 1.3 aF more. No release may lower
the top's hold slack (review row Q8), so that scan input takes a spare BUFx2 from c01, the nearest
cluster with a buffer left.

Mapping at 900 MHz
------------------

Release 1.2's top has no spares. ``flow/rce_top_eco3/eco.tcl`` moves the second input of the toggle's
AND2 to the inverted output of ``hold[0]``, as at 1 GHz, and adds one AND3x1 of the flush request (there
a cube of the same four registers at one AND4 gate, which loads the flag's OA211 gate and the route
registers) with the inverted ``accepting`` and ``in_valid``, which takes every load of the request. The
new cell stands at the middle of the cells that it joins and is legalized with every other cell locked.
The touched nets are routed again by incremental global and detailed routing. The repair of the base
flow then adds four buffers on the long flush nets (``accepting`` at x = 21 um and ``in_valid`` at
x = 48 um against the flush logic at x = 118 um) for their slew, and no hold buffer. No cell of release
1.2 changes its place or master, and the fill is placed again by the base flow's final stage. The
repair moves two existing loads of ``accepting`` (an inverter and a hold buffer) behind its new buffer.

Routing and masks
-----------------

At 1 GHz only the 16 nets that gain or lose a pin are routed: the spares' inputs taken off their ties,
their outputs, the nets that they join or leave, and the two inputs of the toggle's AND2. ``flow/rce_top_1ghz_eco3/route.tcl`` routes them
alone in a scratch session with every other net held as special wiring, as ECO 2 did, and
``scripts/def_splice.py`` takes their wiring into the edited DEF. ``make eco3g-gds-diff`` compares the
GDS with release 1.4's layer by layer: only M2 to M7 and V1 to V6 may differ. At 900 MHz 10 nets are
routed: the six that the edits touch and the four that the buffers add.

Directed cases of releases 1.2.1 and 1.4.1
------------------------------------------

The testbench's patch in ``eco3/`` changes three checks of every run and adds three directed cases, each
printed as ``reset case NAME: pass`` or ``fail``. ``axi_clk`` must rise at every second ``clk`` edge in
every reset, power-up included, and may have one period of three cycles, ending two to six edges after
a joint reset ends. The five AXI ready and valid outputs are judged from five cycles after
``axi_rst_n`` falls until the AXI domain has left reset, in a joint reset too, and a B or R handshake
with no transfer outstanding fails. The reference model is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - case
     - run
     - checks
   * - ``posts_at_axi_reset``
     - axi_reset
     - in each slice, one POST accepted at edge *E*, *E* + 1, *E* + 2 or *E* + 3 of an AXI reset of eight
       cycles, then the context enabled again and a header with the post's tag: UNEXPECTED or
       NO_BUFFER, never MATCHED
   * - ``responses_at_joint_reset``
     - reset_phase
     - a CONTROL write or an ID read answered and held by the master, then a joint reset with
       ``axi_rst_n`` falling 0 to 6 cycles after ``rst_n``, in two phases of ``axi_clk`` (28 resets),
       after which the master takes every response: the outputs low in the reset and no response taken
   * - ``core_reset_into_axi_reset``
     - reset_phase
     - a response held by the master, then a core reset whose end is followed 0, 1 or 2 cycles later by
       an AXI reset, in both phases of ``axi_clk`` (12 resets): the outputs low from *E* + 4, no
       response taken, and the slice fields cleared only at offset 0, where the engine sees a joint
       reset of one cycle

On the RTL of releases 1.2 and 1.4 every run fails at power-up, where ``axi_clk`` has no edges in the
joint reset, the post case fails in every slice at *E* + 2 and *E* + 3 (16 headers MATCHED), and the
response case fails with responses valid in the reset and taken after it. The core reset case fails on
a divider cleared in the first cycle after a joint reset (``axi_rvalid`` still high at *E* + 4 after an
offset-0 start). Two throw-away RTL edits
showed the clock checks failing in the four-state simulator: a toggle cleared after a core reset alone
(a period of three cycles outside a joint reset) and a toggle never cleared (``axi_clk`` unknown after
power-up). After a joint reset a waiting request is taken at the same edge as in releases 1.2 and 1.4, at most 17
``clk`` edges after ``axi_rst_n`` is first seen high.

Reference model and directed cases
==================================

``model/rce_model.py`` is the reference model. It is exact at the ports, works in clock edges, and
applies a command after the header of its own edge. Where the interface document leaves the order
of two events free, the model stops with an error rather than picking one, so no directed case can
depend on such an order. ``model/make_cases.py`` writes the directed cases in ``tests/cases`` and
``model/gen_expect.py`` runs the model on each ``NAME.case`` and writes ``NAME.expect``
(``--check`` compares instead of writing). ``python3 -m pytest model`` runs the model's own tests.

A case holds setup lines, performed through the register port before traffic, and traffic lines
counted from cycle 0. Fields are hex unless noted.

.. list-table:: Case file lines
   :header-rows: 1
   :widths: 35 65

   * - line
     - meaning
   * - ``ctx CTX ENABLE SLICE``
     - context entry, all decimal
   * - ``open CONN BASE``
     - OPEN of a connection (decimal) with a 24-bit base
   * - ``hdr CYCLE HEX32``
     - header sampled at edge CYCLE (decimal)
   * - ``cmd CYCLE HEX24``
     - command accepted at edge CYCLE (decimal), with ``cmd_ready`` high
   * - ``res HEX28`` (expect)
     - result of each header, in header order, 13 edges after its sampling edge
   * - ``peer CONN HEX16`` (expect)
     - entry of each opened connection read back after the traffic has drained

Model checking
==============

Two Murphi models in ``model/murphi`` check the rules by which the peer table is read and written.
``window.m`` checks the duplicate filter against senders on a lossy network, one header at a time.
``pipeline.m`` checks the peer pipeline of one slice cycle by cycle, with the forwarding paths of the
peer loop. Both are checked with rumur from Debian's package, whose generated verifier is compiled
with ``cc -std=c11 -O2 -mcx16`` and run on two threads. ``make model`` builds and runs both, each
under a limit of 300 s, and fails on any violated property, deadlock, cover point not reached or
time-out. It is not part of CI.

Both models scale the peer entry down by the same rule. Sequence numbers are taken modulo 8
instead of 2\ :sup:`24`, the duplicate half-range is 4 instead of 2\ :sup:`23`, the window has two
bits instead of 32 and the duplicate count saturates at 1 instead of 127. The filter's rules are
otherwise unchanged, so a distance of 4 to 7 is DUPLICATE, 2 or 3 is OUT_OF_WINDOW and 0 or 1 is
accepted unless its window bit is set. Fields that a state does not use (an empty stage, a result
already checked) are undefined in the model, so they do not multiply the states, and a read of one
of them is an error.

Window model
------------

Two connections share the slice's receives and overflow handles, of which one is free at most and
which the host replaces at any time. Each connection has a sender with three messages, and
connection 1 is opened at base 6, so its sequence numbers wrap. The network holds up to two packets
of a connection, and it reorders, duplicates and loses packets, and loses acknowledgements. A sender
may send any message that is not yet acknowledged, so it can run past the window, and it
retransmits until the acknowledgement arrives. The host acknowledges a delivered message, and
acknowledges it again whenever a copy comes back as DUPLICATE.

.. list-table:: Properties of the window model
   :header-rows: 1
   :widths: 35 65

   * - property
     - check
   * - delivered exactly once
     - acceptance of a delivered message is an error, and so is DUPLICATE or OUT_OF_WINDOW for a
       message never delivered
   * - NO_BUFFER
     - the entry is left as it was, so the retransmission is accepted later (a DUPLICATE for it is
       the error above)
   * - base
     - the base sits at the first message not yet delivered, and every message below it is delivered
   * - window
     - window bit *b* is set exactly when message base + *b* is delivered, so bit 0 is always clear,
       and nothing beyond the window is delivered
   * - acknowledgement
     - only a delivered message is acknowledged
   * - progress
     - from every reachable state a state is reachable in which every message is delivered and
       acknowledged (a rumur liveness property), and no state other than that one lacks an enabled
       rule

Cover points make sure that OUT_OF_WINDOW, NO_BUFFER, acceptance ahead of the base, the base
wrapping past zero and the saturated count are all reached.

Pipeline model
--------------

The model follows one slice's peer path, one rule firing per clock cycle.

.. list-table:: Stages of the pipeline model
   :header-rows: 1
   :widths: 20 80

   * - stage
     - action
   * - port
     - a peer op puts its connection's bank and word on the peer bank, which samples them at the edge
   * - input
     - the bank's word arrives; the filter register or, failing that, the forwarding register
       replaces it when it holds the same bank and word; the loop select is compared
   * - read
     - read register and registered loop select; the filter computes and the commit is decided
   * - filter
     - filter register; its write reaches the bank at the end of the cycle, through the field mask
   * - forward
     - the previous filter result
   * - winner, descriptor, output
     - result path to the slice output register, six cycles after the port

The bank is a register file with one read and one write port. A read of the word written at the
same edge returns an arbitrary word, chosen by a rule of its own among all entry values, so
forwarding must replace it. Pass ops (NO_CONTEXT, MISROUTED and HEADER_ERROR headers) do not read or
write the bank and are not forwarding sources. The match search and free list are reduced to one bit
per header, chosen freely, that says whether a receive or a handle takes it.

Connection A always lives in the slice. A start state for each of three layouts places connection B:

* in another slice with the same bank and word as A, so that B reaches the slice only as a
  MISROUTED pass op;
* in the same bank as A at another word;
* in another bank at the same word index as A.

A and B start with different entries, so a word taken from the wrong connection shows. A run
injects three ops with any spacing, then drains. Each op of A is one of eleven: a header at the
base, one ahead of it (each with and without a buffer), one window past it, one behind it, OPEN,
CLOSE, CLEAR_COUNT, READ or a pass op. B takes headers at its base and pass ops. A sequential model
applies every op as it reaches the port. The filter must see exactly the entry that the sequential
model held before the op (data), every status and every OP_DONE entry must equal the sequential
model's, results must leave in injection order, and once the pipeline is empty the bank must hold
the sequential model's entries. Cover points make sure that each forwarding path, the loop, a read
under write and every status are reached.

Sizes and run times
-------------------

Measured with ``make model`` on two threads.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - model
     - states
     - rules fired
     - wall time
   * - ``window.m``
     - 2,121,800
     - 23,016,388
     - 147 to 160 s (about 55 s of it proving the liveness property)
   * - ``pipeline.m``
     - 1,396,749
     - 3,029,729
     - 18 to 19 s

Larger sizes were cut. The window model with four messages a connection had explored 32 million
states after 30 minutes with 4.6 million still queued. A pipeline model with four ops per run
explored 33.6 million states in 473 s.

Seeded faults
-------------

``make model-faults`` (about 5 minutes) applies each fault below to a copy of its model and
requires the run to fail with the message given. All nine fail as required.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - fault
     - change
     - failure
   * - no_buffer_commits
     - the window update commits without a buffer
     - base invariant
   * - duplicate_not_acknowledged
     - the host does not acknowledge a DUPLICATE again
     - liveness
   * - half_range_too_small
     - half-range 2 with three messages in flight
     - DUPLICATE for a message never delivered
   * - loop_removed
     - no one-cycle loop
     - filter data
   * - filter_register_not_forwarded
     - the filter register does not replace the bank word
     - filter data
   * - forwarding_register_removed
     - no forwarding register
     - filter data
   * - bank_bits_not_compared
     - the forwarding register is compared on the word bits alone
     - filter data
   * - uncommitted_update_forwarded
     - a NO_BUFFER header forwards the update it did not commit
     - filter data
   * - pass_op_forwarded
     - a pass op counts as a forwarding source
     - filter data

Decisions
---------

Writing the models fixed these rules, which the design must keep.

* The host's transport acknowledges a message again whenever the engine reports a copy of it as
  DUPLICATE. Without that, a lost acknowledgement makes the sender retransmit forever.
* The window rules are exact only while no copy of a packet is delivered more than 2\ :sup:`23`
  below the base, and no sender runs 2\ :sup:`23` or more ahead of it. A copy older than that is
  taken for a new packet, and a packet too far ahead is taken for a duplicate and lost.
* The word that the bank returns for a read at the edge of a write to the same word is never used.
  The forwarding register covers that case, so the design is correct whatever the bank returns.
* Every peer op, including READ and headers that write nothing (OUT_OF_WINDOW, CLOSED, NO_BUFFER),
  leaves the entry as it stands after the op in the filter register, and is a forwarding source.
  The select is compared a stage before the commit is known, so the commit multiplexer at the end
  of the loop must choose what the filter register holds, not only what the bank is written with.
* Forwarding compares connection bits 9 to 0 (bank and word). Pass ops are excluded as sources, so
  a misrouted header whose bits 9 to 0 equal a resident connection's changes nothing and takes
  nothing.
* The sequential reference applies ops in the order they reach the slice port, which is the order
  of the results.

Directed cases
--------------

Each case below was written by hand from a counterexample of the models, and its expected results
come from the reference model.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - covers
   * - ``murphi_forward_distances``
     - headers on one connection at distances 1, 2 and 3 cycles, each moving the base, the read at
       the edge of the write, and neighbours in the same bank and at the same word index between
   * - ``murphi_no_buffer_forward``
     - NO_BUFFER followed by its retransmission at distances 1, 2 and 3, with a handle returned or
       a receive posted between them
   * - ``murphi_alias_pass``
     - MISROUTED headers at the bank and word of a resident connection, and NO_CONTEXT and
       HEADER_ERROR headers on it, between its headers at distances 2 and 3
   * - ``murphi_window_limits``
     - the distance across the 2\ :sup:`24` wrap, distances 31, 32, 2\ :sup:`23` − 1 and
       2\ :sup:`23`, and a base that crosses a multiple of 64
   * - ``murphi_duplicate_reack``
     - retransmissions after a lost acknowledgement at distances 1, 2 and 3, counted, consuming no
       receive

What the models leave out
-------------------------

* Runs of more than three ops in the pipeline model, and more than three messages a connection or
  two packets in flight in the window model.
* Configuration ops in the window model, and OPEN, CLOSE, CLEAR_COUNT and READ on connection B in
  the pipeline model.
* The match array, the free list, the command queue and the timing of commands. Both models reduce
  them to whether a receive or a handle takes an accepted header.
* The arithmetic of the 24-bit filter. The scaled rules have the same structure, and the directed
  cases and the reference model cover the full widths.
* Reset, peer-bank initialization, the spine, credits and the AXI side, including the epoch bit.
* The bank mux and bank enables. The bank is modelled as one word per bank and word index in use.
