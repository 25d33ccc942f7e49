=========================================
Hubnerite-RCE port and register interface
=========================================

``rce_top`` takes packet headers on a credit stream and commands on a valid/ready stream at the west
edge, gives one result per header on a valid stream at the east edge, and is set up through an
AXI4-Lite port on the south edge. This document gives everything that is seen at those ports. The
internal design is described in the specification.

Conventions. A header is *sampled at edge e* when ``hdr_valid`` is high before rising ``clk`` edge
*e*. A command is *accepted at edge e* when ``cmd_valid`` and ``cmd_ready`` are both high before edge
*e*. An output is *high after edge e* when it is driven from a register loaded at edge *e* and holds
during the following cycle. Every rising edge of ``axi_clk`` is a rising edge of ``clk``, and
``axi_clk`` rises at every second one, except once at the end of a joint reset (see Joint reset).

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 13 53

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.111 ns (release 1.3: 1.000 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI-domain reset, active low
   * - ``hdr_valid``
     - in
     - 1
     - ``clk``
     - a header is present
   * - ``hdr_data``
     - in
     - 128
     - ``clk``
     - header
   * - ``hdr_credit``
     - out
     - 1
     - ``clk``
     - one header credit returned in this cycle
   * - ``hdr_online``
     - out
     - 1
     - ``clk``
     - the engine takes headers and the link may hold credits
   * - ``cmd_valid``
     - in
     - 1
     - ``clk``
     - a command is present
   * - ``cmd_data``
     - in
     - 96
     - ``clk``
     - command
   * - ``cmd_ready``
     - out
     - 1
     - ``clk``
     - the engine accepts a command at the next edge
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - a result is present
   * - ``res_data``
     - out
     - 112
     - ``clk``
     - result, zero while ``res_valid`` is low
   * - ``axi_clk``
     - out
     - 1
     -
     - AXI clock (``clk_axi``, 2.222 ns; release 1.3: 2.000 ns), which must clock the AXI master. It
       rises at every second rising edge of ``clk`` and is high for half a ``clk`` period (a 25% duty
       cycle).
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - write address handshake
   * - ``axi_awaddr``
     - in
     - 17
     - ``axi_clk``
     - write address
   * - ``axi_awprot``
     - in
     - 3
     - ``axi_clk``
     - write protection
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - write data handshake
   * - ``axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - write data
   * - ``axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - write byte strobes
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1, 1
     - ``axi_clk``
     - write response handshake
   * - ``axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - write response, zero while ``axi_bvalid`` is low
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - read address handshake
   * - ``axi_araddr``
     - in
     - 17
     - ``axi_clk``
     - read address
   * - ``axi_arprot``
     - in
     - 3
     - ``axi_clk``
     - read protection. Bit 0 is read from release 1.2 on, and ignored in release 1.1.
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1, 1
     - ``axi_clk``
     - read data handshake
   * - ``axi_rdata``, ``axi_rresp``
     - out
     - 32, 2
     - ``axi_clk``
     - read data and response, zero while ``axi_rvalid`` is low
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``clk``
     - scan chains. ``scan_out`` is 0 in the RTL, where the chains are not yet stitched.

Formats
=======

.. list-table:: Header (``hdr_data``)
   :header-rows: 1
   :widths: 18 14 68

   * - field
     - bits
     - meaning
   * - conn
     - 12:0
     - connection, which belongs to slice conn[12:10]
   * - seq
     - 36:13
     - sequence number
   * - tag
     - 60:37
     - match tag
   * - ctx
     - 66:61
     - context
   * - opcode
     - 71:67
     - copied to the result
   * - length
     - 85:72
     - copied to the result
   * - message
     - 119:86
     - covered by parity only
   * - parity
     - 127:120
     - bit *i* = XOR of bits 16\ *i* + 15 to 16\ *i* of ``{8'b0, hdr_data[119:0]}`` (even parity per
       16-bit lane, lane 7 covering bits 119:112)

.. list-table:: Command (``cmd_data``)
   :header-rows: 1
   :widths: 18 14 68

   * - field
     - bits
     - meaning
   * - opcode
     - 1:0
     - 0 NOP, 1 POST, 2 RETURN, 3 FLUSH
   * - ctx
     - 7:2
     - context
   * - POST tag
     - 31:8
     - tag of the receive
   * - POST mask
     - 55:32
     - 1 ignores that tag bit
   * - POST descriptor
     - 95:56
     - returned in the result of the matching header
   * - RETURN handle
     - 23:8
     - handle pushed on the free list. Bits 95:24 are ignored.
   * - FLUSH all
     - 8
     - 1 flushes every context, 0 only ctx. Bits 95:9 are ignored.
   * - NOP
     -
     - bits 95:2 are ignored

.. list-table:: Result (``res_data``)
   :header-rows: 1
   :widths: 18 14 68

   * - field
     - bits
     - meaning
   * - status
     - 3:0
     - status code
   * - ctx, conn, seq
     - 9:4, 22:10, 46:23
     - the header's, for every status
   * - opcode, length
     - 51:47, 65:52
     - the header's, for every status
   * - buffer
     - 111:66
     - MATCHED: bits 45:40 the posting ctx, bits 39:0 the descriptor. UNEXPECTED: bits 45:40 zero,
       bits 39:16 the header's tag, bits 15:0 the overflow handle. Otherwise zero.

Status
======

Each header taken by the engine gives exactly one result. The checks run in the order of the table,
and the first that applies gives the status.

.. list-table::
   :header-rows: 1
   :widths: 6 18 76

   * - code
     - status
     - given when
   * - 9
     - HEADER_ERROR
     - a parity bit disagrees with its lane
   * - 7
     - NO_CONTEXT
     - the header's context is disabled
   * - 8
     - MISROUTED
     - conn[12:10] differs from the context's slice field
   * - 6
     - CLOSED
     - the connection is not open
   * - 4
     - DUPLICATE
     - *d* = (seq − base) mod 2\ :sup:`24` is 2\ :sup:`23` or more, or *d* < 32 and window bit *d* is
       set. The duplicate count of the entry increments, saturating at 127.
   * - 5
     - OUT_OF_WINDOW
     - 32 ≤ *d* < 2\ :sup:`23`
   * - 1
     - MATCHED
     - the header is accepted and a valid receive of its slice has the header's ctx and agrees with
       its tag in every bit that its mask does not ignore. The oldest such receive is removed.
   * - 2
     - UNEXPECTED
     - accepted, no receive matches and the slice's free list holds a handle, which is popped
   * - 3
     - NO_BUFFER
     - accepted, no receive matches and the free list is empty

For MATCHED and UNEXPECTED the window update commits: bit *d* is set, then the base advances past the
run of ones from bit 0 and the window shifts right by the same count. Every other status leaves the
peer entry unchanged, except the count of a DUPLICATE. A connection is opened, closed and read
through the peer window of the register map.

Header stream
=============

``hdr_online`` is low from a core reset until the engine's initialization has ended. While it is low
the link holds no credits and sends nothing. A header sampled at edge *e* is taken when
``hdr_online`` was high in the cycle before edge *e*. Otherwise it is dropped without a result and,
unless the core is in reset, counted in HEADERS_OFFLINE.

When ``hdr_online`` rises, ``hdr_credit`` is high in eight consecutive cycles, starting with the
first cycle in which ``hdr_online`` is high. Each pulse is one credit. After that the engine returns
one credit for each header taken. With no credit owed and no configuration op waiting, the credit for
a header sampled at edge *e* is high after edge *e* + 1. Credits that cannot be given at once (while
the first eight are given, or after edges *A* + 3 to *S* + 1 of a peer op with handshake edge *A* and
slot *S*) are owed and given one per cycle as soon as possible.
The first eight are given even while an op waits. The link must never have more than eight headers
sent and not yet answered by a credit. A header sent without a credit is still taken, but
configuration ops can then wait without bound.

The result of a header sampled at edge *e* is on ``res_valid`` and ``res_data`` after edge *e* + 13,
for every slice. The engine never stalls a header, so results leave in header order. In cycles with
no result ``res_valid`` is low and ``res_data`` is zero. An edge used for a configuration op has no
header and gives no result.

Command stream
==============

A command is accepted at an edge at which ``cmd_valid`` and ``cmd_ready`` are both high.
``cmd_ready`` comes from a register and is high whenever ``hdr_online`` is high and the AXI domain is
out of reset. The engine never stalls a command, so ``cmd_ready`` does not fall in normal operation.

* POST is routed by the slice field of its context. It is dropped and counted in POSTS_DROPPED if the
  context is disabled or if the slice already holds ``MATCH_DEPTH`` + 2 = 38 posts (in its match
  array and command queue). Software must keep at most 38 posts outstanding for each slice.
* RETURN is routed by the slice field of its context, even when the context is disabled, and is
  pushed on that slice's free list. A return to a full list (256 handles) is dropped and counted in
  RETURNS_DROPPED. Returns never wait behind posts.
* FLUSH removes every receive of its context (every context if bit 8 is set) from every slice,
  including posts waiting in the slice command queues. Software issues it before reusing a context.
* NOP is accepted and has no effect.

A command accepted at edge *e* is seen by every header sampled at edge *e* + 1 or later and by no
header sampled at edge *e* or earlier. The free list is a FIFO: handles are popped in the order in
which they were returned.

AXI4-Lite port
==============

The port runs on ``axi_clk``, which the master must use. The data bus is 32 bits and the address 17
bits. Bits 1:0 of an address are ignored. The slave serves one access at a time.

Handshakes. While idle, the slave samples the request channels at every ``axi_clk`` edge. If
``axi_awvalid`` and ``axi_wvalid`` are both high, ``axi_awready`` and ``axi_wready`` are high together
for the next cycle and the write is taken at the following edge. Otherwise, if ``axi_arvalid`` is
high, ``axi_arready`` is high for the next cycle. A write therefore wins over a read presented at
the same time, and a master must hold its valid signals until the handshake, as AXI requires. The
response is given with ``axi_bvalid`` or ``axi_rvalid`` and held until ``axi_bready`` or
``axi_rready``. The slave is idle again from the edge after the response handshake.

From release 1.4 a write that wins while ``axi_arvalid`` is high owes the next grant to the read.
At the next idle sample with ``axi_arvalid`` high the read is granted, even if ``axi_awvalid`` and
``axi_wvalid`` are high too, and the owed grant is cleared. A write alone or a read alone is granted
as in release 1.3, and a write presented together with a read, with no grant owed, still wins. A
read therefore waits for the access in progress when ``axi_arvalid`` rises and for at most one more
write. Counted from the first edge at which ``axi_arvalid`` is high to its handshake edge, it waits
at most 34 ``axi_clk`` cycles when ``axi_bready`` and ``axi_rready`` are held high and peer ops keep
to their worst-case response time below (two write accesses of 17 edges each, from the idle sample
that grants one to the idle sample after its response). In releases 1.1 to 1.3 writes presented back
to back hold a waiting read off for as long as they continue.

The owed grant is one register in the AXI domain. An AXI reset or a joint reset clears it, and a core
reset alone leaves it as it is. An access in the first cycle after an AXI or a joint reset therefore
finds nothing owed and is granted by the release 1.3 rule. After a core reset alone a read that was
owed the grant still gets it before the next write.
An idle sample with ARVALID low leaves the owed grant as it is, which a master that holds ARVALID
until its handshake never meets.

A register access responds within two ``axi_clk`` cycles of its handshake. A peer op responds within
the worst-case time given below.

Register map
------------

Address bit 16 selects the registers (0) or the peer window (1).

.. list-table::
   :header-rows: 1
   :widths: 17 13 10 60

   * - address
     - name
     - access
     - contents
   * - 0x00000
     - ID
     - RO
     - 0x52434503 in releases 1.4 and 1.4.1, 0x52434502 in releases 1.2, 1.2.1 and 1.3, 0x52434501 in
       release 1.1
   * - 0x00004
     - CONTROL
     - RW
     - bit 0 CLEAR: writing 1 clears every counter, reads 0. Bit 1 HOLD: while 1 no counter counts.
       CLEAR acts while HOLD is 1. Bits 31:2 read 0 and are ignored when written. Reset to 0 by an
       AXI reset.
   * - 0x00008
     - STATUS
     - RO
     - bit 0 ONLINE (the value of ``hdr_online``), bits 31:1 read 0
   * - 0x00020 + 4 (*s* − 1)
     - status counters
     - RO
     - results given with status *s* = 1 to 9 (0x00020 MATCHED to 0x00040 HEADER_ERROR)
   * - 0x00044
     - HEADERS_OFFLINE
     - RO
     - headers dropped while ``hdr_online`` was low
   * - 0x00048
     - POSTS_DROPPED
     - RO
     - posts dropped for want of a credit or for a disabled context
   * - 0x0004C
     - RETURNS_DROPPED
     - RO
     - returns dropped at a full free list
   * - 0x00050
     - SLVERR
     - RO
     - SLVERR responses given on either channel
   * - 0x00100 + 4 *ctx*
     - context entry
     - RW
     - bit 0 ENABLE, bits 6:4 SLICE, other bits read 0 and are ignored when written. Written only
       when ``axi_wstrb[0]`` is 1, and ``axi_wstrb[3:1]`` is ignored.
   * - 0x10000 + 8 *conn*
     - peer entry, low word
     - RW
     - read: a READ op, data = window[31:0]. Write: an op chosen by wdata[31:30] (below). Reads need
       ARPROT[0] = 1 from release 1.2 on.
   * - 0x10004 + 8 *conn*
     - peer entry, high word
     - RO
     - read: a READ op, data = {open, count[6:0], base[23:0]}. Write: SLVERR. Reads need ARPROT[0] =
       1 from release 1.2 on.

Every other address in the register half is unmapped. The counters are 32 bits wide and wrap at
2\ :sup:`32`. The counters from 0x00020 to 0x0004C are reset by a core reset and the SLVERR counter
by an AXI reset. A write to CONTROL with ``axi_wstrb[0]`` = 0 changes nothing.

.. list-table:: Peer write, low word
   :header-rows: 1
   :widths: 18 82

   * - wdata[31:30]
     - effect
   * - 0
     - no op, OKAY
   * - 1
     - OPEN: open = 1, base = wdata[23:0], window = 0, count = 0
   * - 2
     - CLOSE: open = 0, other fields kept
   * - 3
     - CLEAR_COUNT: count = 0

wdata[29:24] is ignored, and wdata[23:0] is read only by OPEN. A peer write must have
``axi_wstrb`` = 4'b1111. A read answers with the entry as it is after the op, and a write answers
after the op has acted. Ops act in the filter stage, between the headers sampled before and after the
op's slot, so an op never undoes a window update of a header.

Responses
---------

The response is OKAY (0) or SLVERR (2). An access that gets SLVERR has no effect and a read returns
zero data. It is counted once in the SLVERR counter, and gets one SLVERR, however many of the causes
below apply. SLVERR is given for:

* any access with AxPROT[2] = 1 (instruction access),
* a write with AWPROT[0] = 0 (unprivileged),
* a read of the peer window with ARPROT[0] = 0 (unprivileged), from release 1.2 on,
* a peer window access with AxPROT[1] = 1 (non-secure). Registers accept non-secure accesses.
* an unmapped address, or a write to ID, STATUS, a counter or a peer high word,
* a peer write with ``axi_wstrb`` other than 4'b1111,
* a peer window or counter access (0x00020 to 0x0004C) whose handshake edge follows a cycle in which
  ``hdr_online`` is low. If ``hdr_online`` falls between the handshake and the response, either
  response may be given.
* a peer op cut off by a core reset.

Release 1.2 differs from release 1.1 in two points only. ID reads 0x52434502 instead of 0x52434501,
and an unprivileged read of the peer window gets SLVERR. Such a read starts no peer op. It takes no
header slot, no credit is withheld for it, and the peer entry is unchanged. ARPROT is sampled with
the address at the read handshake, so a change of ``axi_arprot`` after the handshake has no effect on
that read. Reads of the register half are served without privilege in both releases, and writes need
AWPROT[0] = 1 in both. In release 1.1 ``axi_arprot[0]`` is ignored, and an unprivileged peer read is
served like a privileged one.

Release 1.3 is release 1.2 at 1.0 GHz. Its ports, registers, responses and cycle counts are release
1.2's, and ID reads 0x52434502. Only the clock periods and the times that follow from them differ.

Release 1.4 is release 1.3 with the owed read grant described under Handshakes, and ID reads
0x52434503. Its ports, responses, register map and timing are release 1.3's.

Releases 1.2.1 and 1.4.1 are releases 1.2 and 1.4 with the reset behaviour described under Resets,
and each keeps the ports, responses, register map, ID and timing of the release it repairs. In
releases 1.1 to 1.4 ``axi_clk`` has no edges while both resets are low, so the AXI outputs keep their
values through a joint reset, and a POST accepted at the last two edges before ``cmd_ready`` falls in
an AXI reset can escape its flush.

Worst-case response time of a peer op
-------------------------------------

The time from the handshake edge *A* of a peer read or write to ``axi_bvalid`` or ``axi_rvalid``
is at most 28 ``clk`` cycles, which is 14 ``axi_clk`` cycles or 31.1 ns (28.0 ns in release 1.3), provided ``hdr_online`` is
high and the link keeps to its credits. It is made up as follows.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - step
     - ``clk`` cycles
   * - the request crosses to the ``clk`` domain and reaches the ingress
     - 1
   * - credits are withheld for every header sampled from edge *A* + 2 on
     - 1
   * - at most eight headers can still arrive, at edges *A* + 2 to *A* + 9, because only eight credits
       exist and none is returned while the op waits
     - 8
   * - the op takes the first edge without a header, *A* + 10 at the latest
     - 0
   * - pipeline to the east output register
     - 13
   * - the result waits for the next ``clk_axi`` edge and is registered there
     - 2
   * - response register to ``axi_bvalid`` or ``axi_rvalid``
     - 2
   * - total, rounded up to an ``axi_clk`` edge
     - 28

The link's credit loop does not add to this. A loop of up to eight cycles only decides how many of
the eight credits are in flight, and every credit in flight is one of the eight headers counted
above. After the op's slot the owed credits are given one per cycle. A write with wdata[31:30] = 0
is answered as a register access.

Resets
======

Both reset ports are asynchronous and active low and are synchronized inside the engine.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 30 25 45

   * - reset
     - minimum low time
     - note
   * - ``rst_n`` alone
     - 8 ``clk`` cycles
     -
   * - ``axi_rst_n`` alone
     - 8 ``clk`` cycles
     - four ``axi_clk`` cycles
   * - both together
     - 8 ``clk`` cycles of overlap
     - four ``axi_clk`` cycles

A shorter pulse may or may not reset its domain and must not be applied.

Core reset alone
----------------

Within four cycles after ``rst_n`` falls, ``hdr_online``, ``hdr_credit`` and ``cmd_ready`` are low
and stay low until initialization has ended. A header whose result is not out by the time the reset
acts gives no result, so results may be missing for headers sampled up to 16 edges before ``rst_n``
falls. Every posted receive, queued post and free-list handle is lost, every connection is closed and
the counters from 0x00020 to 0x0004C read zero. ``hdr_online`` rises at most 150 cycles after
``rst_n`` rises, after the peer banks have been cleared, and eight credits follow. The context table,
CONTROL, the SLVERR counter and ``axi_clk`` are unaffected. An outstanding peer op is answered with
SLVERR within four ``axi_clk`` cycles after ``rst_n`` falls, and peer window and counter accesses get
SLVERR until ``hdr_online`` is high again. Other register accesses work throughout.

AXI reset alone
---------------

Within four ``clk`` cycles after ``axi_rst_n`` falls ``cmd_ready`` is low, and within five ``clk``
cycles ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low
(the AXI registers change only at ``axi_clk`` edges). An access in progress gets no response. A write
whose handshake has passed may or may not act, and what the reset clears stays cleared.

Every context is disabled, keeping its slice field, so headers get NO_CONTEXT and posts are dropped
until software enables the context again, while returns are still routed by the kept slice field.
Every posted receive in every slice is flushed, including posts accepted before ``cmd_ready`` fell.
Headers sampled up to edge *E* + 1, where *E* is the first ``clk`` edge after ``axi_rst_n`` falls,
see the contexts and the posted receives as before the reset, and headers sampled from *E* + 6 on get
NO_CONTEXT. Between these the order is free. The credits of the flushed receives count for every POST
accepted after the reset. CONTROL and the SLVERR counter are cleared. HOLD acts on events up to edge
*E* + 4 and on none from *E* + 6 on. ``hdr_online``, the credits, the peer table, the free lists and
the other counters are unaffected, and ``axi_clk`` keeps running.

``cmd_ready`` rises within four cycles after ``axi_rst_n`` rises. The slave takes requests again
within six ``axi_clk`` cycles after ``axi_rst_n`` rises or, if a peer op was outstanding at the
reset, once its result has returned and been discarded, which is at most 14 ``axi_clk`` cycles after
its handshake, whichever is later.

Joint reset
-----------

With both resets low the engine does both of the above and also clears the slice field of every
context. ``axi_clk`` keeps rising at every second rising edge of ``clk``, so the AXI ready and valid
outputs fall within five ``clk`` cycles after ``axi_rst_n`` falls, as in an AXI reset alone, and stay
low until the AXI domain has left reset. Once, at the end of a joint reset, one ``axi_clk`` period can
last three ``clk`` cycles. ``axi_clk`` never runs faster than every second ``clk`` edge (2.222 ns, or
2.000 ns in release 1.3). After either reset rises, the AXI domain stays in reset for eight more
``clk`` cycles and for as long as ``axi_rst_n`` is low. The slave takes requests again within nine
``axi_clk`` cycles after ``axi_rst_n`` rises.

The engine also does a joint reset when ``axi_rst_n`` falls in the ``clk`` cycle in which ``rst_n``
rises, because the core reset leaves its synchronizer one stage after the AXI reset enters its own. The
AXI outputs then fall as in an AXI reset alone, and the slice fields are cleared.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - two headers on one connection in consecutive cycles
     - the second sees the first's update in full (window, base, count). The same holds at any
       distance.
   * - a POST and a header with a matching tag
     - a POST accepted at edge *e* is matched by headers sampled at edge *e* + 1 or later, never by
       one sampled at edge *e* or earlier
   * - a match and an insert in one cycle
     - a receive consumed by a header is not matched by any later header, whatever its connection.
       A POST accepted in the same cycle is inserted beside it and is matched from the next header on.
   * - a POST while the match array is full, or while its only free entry was freed less than 6
       edges before
     - the post waits in the slice command queue. It is matched by headers sampled at edge *F* + 10 or
       later (and one edge after the post queued ahead of it), where *F* is the sampling edge of the
       header that freed its entry or the edge at which a FLUSH was accepted. It is never matched by
       headers sampled before *F* + 1. Between these the order is free. An entry freed at edge *F* is
       free for a POST accepted at edge *F* + 6 or later.
   * - a POST and the credit of a receive just consumed
     - a credit freed by a header sampled at edge *e* (or by a FLUSH accepted at edge *e*) counts for a
       POST accepted at edge *e* + 13 or later. A POST accepted earlier to a slice with 38 posts
       outstanding may or may not be dropped.
   * - a RETURN and a pop on one free list
     - a RETURN accepted at edge *e* is popped first by a header sampled at edge *e* + 1 or later.
       Handles are popped in the order returned.
   * - a RETURN to a full free list and a pop
     - a RETURN accepted at edge *e* to a list holding 256 handles is dropped. If a header sampled at
       edge *e* − 3 or later has popped the list, whether the return is dropped is free.
   * - a FLUSH beside posts and headers
     - a FLUSH accepted at edge *f* removes every receive of its context posted at an edge before *f*,
       in every slice. Posts accepted after edge *f* are kept. Headers sampled at edge *f* or earlier
       may still match the flushed receives, and headers sampled at *f* + 1 or later never do.
   * - a configuration op beside headers
     - the op acts between the header sampled before its slot and the one sampled after it. Its slot
       is the first edge without a header from *A* + 2 on.
   * - two AXI accesses
     - served one at a time. A write presented together with a read is served first, and the read's
       ARPROT is sampled at its own handshake after the write's response. From release 1.4, if a
       grant is owed to the read, the read is served first and the write waits.
   * - a context entry write beside headers and commands
     - headers sampled and commands accepted at or after the edge at which ``axi_bvalid`` rises see
       the new entry, and those before the write handshake see the old one. Between these the order
       is free.
   * - CONTROL CLEAR or HOLD beside counted events
     - a header sampled at edge *e* is an event at its result edge *e* + 13, or at *e* + 1 if it is
       dropped while ``hdr_online`` is low. A dropped POST accepted at edge *e* is an event at edge
       *e* + 3, and a dropped RETURN to slice *s* at edge *e* + 8 + (*s* mod 4). Events from the edge
       at which ``axi_bvalid`` rises on are counted after the clear, events before the write
       handshake are cleared. Between these the order is free. A counter read includes every event
       four ``clk`` cycles or more before its handshake.
   * - credits and ``hdr_online`` around a core reset
     - the link drops every credit when ``hdr_online`` falls. Headers sampled while it is low give no
       result. After it rises the engine gives exactly eight credits before returning any for new
       headers, whatever the link held before the reset.
   * - a peer op outstanding at a core reset
     - answered with SLVERR. The entry is cleared by the reset anyway.
   * - a peer op outstanding at an AXI reset
     - the op still acts on the peer entry, its result is discarded and no response is given. The
       AXI ready signals stay low until it has been discarded or a core reset has cleared it.
   * - two short AXI resets with a peer op outstanding
     - the second reset flips the epoch back, but no access can start until the op's result has been
       discarded, so that result never answers a later access.
   * - a POST or FLUSH during an AXI reset
     - not possible, ``cmd_ready`` is low. Posts accepted before ``cmd_ready`` fell are flushed by the
       reset or, where the context was already disabled, dropped and counted.
   * - an access in the first cycle after a reset
     - after a core reset alone, register accesses are served at once and peer accesses get SLVERR
       until ``hdr_online`` rises. After an AXI reset the access waits until the slave takes requests
       again and is then served normally. From release 1.2 on, an unprivileged peer read gets one
       SLVERR in either case.
