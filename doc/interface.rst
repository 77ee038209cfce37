Interface
=========

This is what integration and verification see of ``rre``: its ports, the
rules of each link, the response packets, the registers, and the outcome
wherever two requests meet on one resource. Every rule below is testable at
the ports. Times are for ``clk`` at 1.1 GHz and ``reg_clk`` at 200 MHz.

Ports
-----

All ports are scalars or packed vectors. A transfer on a valid/ready link
happens at a rising ``clk`` edge where both are high. A source holds its
payload stable while valid is high and ready is low, and never drops valid
before the transfer.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 
     - Core clock, 1.1 GHz.
   * - ``rst_n``
     - in
     - async
     - Reset of the ``clk`` domain, active low.
   * - ``reg_clk``
     - in
     - 
     - Register port clock, 200 MHz, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - async
     - Reset of the ``reg_clk`` domain, active low.
   * - ``desc_valid``, ``desc_ready``
     - in, out
     - clk
     - READ request link.
   * - ``desc_data[127:0]``
     - in
     - clk
     - ``{len[31:0], addr[63:0], psn[23:0], qp[7:0]}``, ``qp`` in bits 7:0.
   * - ``hrd_valid``, ``hrd_ready``
     - out, in
     - clk
     - Host read link. Up to two issued reads wait ahead of the port, so the
       tag count can exceed the reads that have left by two.
   * - ``hrd_tag[6:0]``
     - out
     - clk
     - Tag of the host read.
   * - ``hrd_addr[63:0]``
     - out
     - clk
     - Host byte address, 64-byte aligned (bits 5:0 are zero).
   * - ``hrd_beats[3:0]``
     - out
     - clk
     - Number of 64-byte lines, 1 to 8, all inside one 512-byte block.
   * - ``cpl_tvalid``, ``cpl_tready``
     - in, out
     - clk
     - Completion link (AXI4-Stream).
   * - ``cpl_tdata[511:0]``
     - in
     - clk
     - One 64-byte line of host data, byte *i* in bits 8i+7:8i.
   * - ``cpl_tuser[7:0]``
     - in
     - clk
     - ``{poison, tag[6:0]}``.
   * - ``cpl_tlast``
     - in
     - clk
     - Last line of a tag's completion. Accepted and not used.
   * - ``rsp_tvalid``, ``rsp_tready``
     - out, in
     - clk
     - Response link (AXI4-Stream) to the transmit scheduler.
   * - ``rsp_tdata[511:0]``
     - out
     - clk
     - Packet bytes, byte *i* of a beat in bits 8i+7:8i.
   * - ``rsp_tkeep[63:0]``
     - out
     - clk
     - Valid byte lanes.
   * - ``rsp_tlast``
     - out
     - clk
     - Last beat of a packet.
   * - ``rsp_stomp``
     - out
     - clk
     - With ``rsp_tlast``: the packet is cut short and must be dropped.
   * - ``err_valid``
     - out
     - clk
     - One-cycle event, no back-pressure.
   * - ``err_qp[7:0]``, ``err_cause[1:0]``
     - out
     - clk
     - Queue pair and cause of the event (1 poisoned completion, 2
       uncorrectable staging word). Valid with ``err_valid``.
   * - ``reg_req``, ``reg_ack``
     - in, out
     - reg_clk
     - Register request and acknowledge.
   * - ``reg_we``
     - in
     - reg_clk
     - 1 for a write.
   * - ``reg_addr[15:0]``
     - in
     - reg_clk
     - Byte address. Bits 1:0 are ignored.
   * - ``reg_wdata[31:0]``, ``reg_rdata[31:0]``
     - in, out
     - reg_clk
     - Write and read data.
   * - ``scan_en``, ``test_mode``
     - in
     - 
     - Scan shift enable and test mode. Both 0 in functional operation.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 
     - Scan chains. ``scan_out`` is 0 in the RTL and is driven by the chains
       after stitching. In functional mode ``scan_in`` reaches no register
       and ``scan_out`` carries its chain's last flop; both have the port
       budget of their chain's clock (see the integration notes).

Normal operation
----------------

READ requests
~~~~~~~~~~~~~

A request ``{len, addr, psn, qp}`` asks for ``len`` bytes from host address
``addr``. It is cut into response packets of 4,096 payload bytes, the last
one shorter. Packet *k* carries the bytes from ``addr + 4096k`` up to
``min(addr + 4096(k+1), addr + len)`` and the PSN ``psn + k`` modulo 2^24.
A request of one packet is sent as an Only packet, a longer one as First,
Middle and Last packets. A zero-length request gives one Only packet with no
payload.

The intake holds four requests besides the one being cut. ``desc_ready`` is
low while the intake is full, while ``CTRL.enable`` is 0, and while ``rst_n``
is asserted. When a request is accepted, the block samples the queue pair's
enable bit and its error epoch (see `Errors and draining`_). A request for a
queue pair whose enable bit is 0 is dropped at once, sends nothing, issues no
host read and counts in ``CNT_DESC_DROPPED``.

Host reads
~~~~~~~~~~

Each packet is read from the host in one read per 512-byte-aligned block
that its bytes touch. The read covers that part of the packet, widened to
whole 64-byte lines, so ``hrd_addr`` is the first line and ``hrd_beats`` the
line count (1 to 8). An aligned 4 KB packet takes 8 reads and an unaligned
one 9. A line at a packet boundary is read by both packets.

Each read gets the next tag in circular order (0, 1, ..., ``TAGS``-1, 0,
...), where ``TAGS`` is 128. A zero-length request takes one tag and issues
no read. At most ``TAG_LIMIT`` tags are outstanding. Host reads leave in
the order of the packets, and the packets in the order of the requests.

A tag is outstanding from its issue until it is freed, which is never before
all lines of its packet have landed. A tag is freed at its last staging read.
A zero-length tag, and the tags of an Acknowledge or of a drained packet, are
freed at the release's decision on the packet. The last tag of a packet is
thus freed up to 7 cycles with ``rsp_tready`` high, and longer under a stall,
before the packet's last beat leaves. ``OUTSTANDING`` can therefore read 0 and
``STATUS.idle`` 1 while the last beats are still in the output pipeline.

For ``2,048`` cycles after ``rst_n`` ends (the quiet period, 1.86 us) no host
read is issued. Every completion of a read issued before ``rst_n`` must
arrive before the quiet period that follows it ends.

Completions
~~~~~~~~~~~

The host returns exactly ``hrd_beats`` lines for each read, in address order,
with the read's tag in ``cpl_tuser[6:0]``. Lines of different tags may
interleave in any order, line by line. A line with ``cpl_tuser[7]`` set is
poisoned. It lands like any other line and marks its tag.

A completion line is discarded and counted in ``CNT_CPL_DISCARDED`` when it
arrives during the quiet period, or when its tag is not outstanding or has
already received all its lines. Discarded lines are still accepted on the
link. ``cpl_tready`` can be low for a cycle or more when the staging store is
busy, and for as long as a stall on ``rsp_`` holds the release. It is low
while ``rst_n`` is asserted.

Response packets
~~~~~~~~~~~~~~~~

Packets leave in the order in which their requests were accepted, so every
queue pair's packets leave in PSN order. A packet starts only when every
line of it has landed, and then leaves with no idle cycle between beats while
``rsp_tready`` is high. Between packets there can be idle cycles. A packet
never starts in the cycle after a one-beat Last or Only packet of any queue
pair, because that cycle writes the MSN back.

A packet is a header followed by its payload. Packet byte 0 is byte lane 0
of the first beat. Every beat but the last has all 64 ``rsp_tkeep`` bits set.
The last beat has ``rsp_tlast`` set and ``rsp_tkeep`` bits 0 to *n*-1 set for
its *n* bytes. A 4,096-byte packet with a 16-byte header takes 65 beats.

The header is the Base Transport Header (BTH, 12 bytes), followed on First,
Last, Only and Acknowledge packets by the ACK Extended Transport Header
(AETH, 4 bytes). Middle packets have no AETH. Multi-byte fields are big
endian, most significant byte first.

.. list-table:: Header bytes
   :header-rows: 1
   :widths: 12 24 64

   * - Byte
     - Field
     - Value
   * - 0
     - OpCode
     - 0x0D First, 0x0E Middle, 0x0F Last, 0x10 Only, 0x11 Acknowledge
   * - 1
     - SE, M, PadCnt, TVer
     - Bits 5:4 are PadCnt, all other bits 0.
   * - 2-3
     - P_Key
     - From the queue pair's context.
   * - 4
     - FECN, BECN, reserved
     - 0
   * - 5-7
     - DestQP
     - From the queue pair's context.
   * - 8
     - AckReq, reserved
     - 0
   * - 9-11
     - PSN
     - The packet's PSN.
   * - 12
     - AETH syndrome
     - 0x1F (ACK, no credit count) on response packets, 0x63 (NAK, remote
       operational error) on Acknowledge packets.
   * - 13-15
     - AETH MSN
     - See below.

PadCnt is ``(4 - payload_bytes mod 4) mod 4`` on Last and Only packets and 0
otherwise. The pad bytes and the ICRC are added downstream, so the packet
holds the header and the payload bytes alone.

Each queue pair's context holds its destination queue pair number, its
P_Key and its message sequence number (MSN). First packets carry the MSN as
it stands. Last and Only packets carry the MSN plus one, modulo 2^24, and
write it back, so the next request of that queue pair sees it. An
Acknowledge carries the MSN as it stands and does not change it.

Errors and draining
~~~~~~~~~~~~~~~~~~~

Every staged line is protected by SEC-DED (72,64) on each 64-bit word. A
single-bit error in a word is corrected and counted in ``CNT_ECC_CORRECTED``.
A word with an uncorrectable error counts in ``CNT_ECC_UNCORRECTABLE``.

* Poison. When the packet at the head of the release has a line that arrived
  poisoned, the block sends one Acknowledge packet in its place (16 bytes,
  one beat, OpCode 0x11, the packet's PSN, syndrome 0x63), puts the queue pair
  in error and sends one event with cause 1. Its lines are not read from
  staging and count in no ECC counter.
* Uncorrectable word. When a line read for a started packet holds an
  uncorrectable word, the first output beat that carries any byte of that
  line is the packet's last. It has ``rsp_tlast`` and ``rsp_stomp`` set,
  ``rsp_tkeep`` as for a full beat (or as planned if it was the last beat
  anyway), and undefined data. The queue pair goes to error and one event
  with cause 2 is sent. The rest of that packet is drained. A stomped Last or
  Only packet still writes its MSN back. The check works on whole lines, so a
  bad word in a part of the first or last line that holds no packet byte
  stomps the packet too. The ECC counters count the words of every line read
  up to and including the first failing line of the packet.
* Draining. A packet is drained when, at the head, its queue pair is in
  error or its request's epoch differs from the queue pair's current epoch.
  Draining wins over poison, so a poisoned packet that is due to drain sends
  no Acknowledge and no event. Its tags are freed at the head once all
  their lines have landed, with no staging read and no output, and it counts
  in ``CNT_DRAINED``. Packets of other queue pairs keep their order and are
  not delayed beyond the head's wait for its lines.
* Clearing. Writing a queue pair number to ``QP_CLEAR`` clears its error
  bit. If the bit was set, the queue pair's 2-bit epoch advances by one.
  A request takes the epoch that stands when it is accepted at ``desc_``, so
  every request accepted before the clear, including the rest of the failed
  one and those still in the intake, is drained, and only requests accepted
  after the clear are sent. No packet of a failed request leaves after its
  Acknowledge or its stomped packet.

The epoch has two bits, so software must not clear one queue pair's error
more than three times while a request accepted before the first of those
clears is still outstanding.

When a clear and a new error of one queue pair fall in the same cycle, the
clear is applied first and the new error then sets the bit. Events leave at
most one per cycle, in the order of the packets that caused them.

Register port
-------------

A register access starts when the master raises ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata``, and holds them until it sees
``reg_ack``. ``reg_ack`` is high for exactly one ``reg_clk`` cycle, and for
a read ``reg_rdata`` is valid in that cycle. The master lowers ``reg_req`` in
the next cycle and keeps it low for at least one cycle before the next
access. An access takes about three ``clk`` and six ``reg_clk`` cycles,
because the request and the answer each cross through a two-stage
synchronizer. Accesses are performed in order, one at a time.

Registers
~~~~~~~~~

All registers are 32 bits. Unlisted addresses and unused bits read as 0,
and writes to them are ignored.
Counters are 32 bits, wrap, reset to 0, and are cleared by any write. An
event that meets the clearing write is counted after the clear.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x52524501
     - Block identifier.
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``enable``: the intake accepts requests.
   * - 0x0008
     - ``STATUS``
     - RO
     - 3
     - Bit 0 ``quiet``: the quiet period after ``rst_n`` is running. Bit 1
       ``idle``: no request in the intake or being cut, and no tag
       outstanding. It does not wait for the beats in the output pipeline.
   * - 0x000C
     - ``TAG_LIMIT``
     - RW
     - 128
     - Bits 7:0. A write stores ``max(9, min(value, 128))`` of the whole
       32-bit value, because one
       unaligned 4 KB packet takes 9 tags and starts only when all have landed.
   * - 0x0010
     - ``ECC_INJECT``
     - RW
     - 0
     - Bit 0 flips one data bit, bit 1 flips two, in the next line written to
       staging (discarded lines do not count). Bits 4:2 select the 64-bit word
       of the line. Bit 0 of the word is flipped, and bit 1 too for a double
       error, which wins when both bits are set. Bits 1:0 clear when the line
       is written.
   * - 0x0014
     - ``QP_CLEAR``
     - WO
     - 
     - Bits 7:0: clear this queue pair's error. Reads as 0.
   * - 0x0018
     - ``OUTSTANDING``
     - RO
     - 0
     - Bits 7:0: tags outstanding.
   * - 0x0020
     - ``CTX_QP``
     - RW
     - 0
     - Bits 7:0: queue pair for ``CTX_CMD``.
   * - 0x0024
     - ``CTX_DEST_QP``
     - RW
     - 0
     - Bits 23:0: destination queue pair number.
   * - 0x0028
     - ``CTX_PKEY``
     - RW
     - 0
     - Bits 15:0: P_Key.
   * - 0x002C
     - ``CTX_MSN``
     - RW
     - 0
     - Bits 23:0: MSN.
   * - 0x0030
     - ``CTX_CMD``
     - WO
     - 
     - Write 1: read the context of ``CTX_QP`` into the three registers above.
       Write 2: write them into it. The write is acknowledged only after the
       command is done. Reads as 0.
   * - 0x0040
     - ``CNT_DESC``
     - RC
     - 0
     - Requests accepted on ``desc_``, including those dropped.
   * - 0x0044
     - ``CNT_DESC_DROPPED``
     - RC
     - 0
     - Requests of disabled queue pairs.
   * - 0x0048
     - ``CNT_HOST_READS``
     - RC
     - 0
     - Host reads issued.
   * - 0x004C
     - ``CNT_CPL_LANDED``
     - RC
     - 0
     - Completion lines landed.
   * - 0x0050
     - ``CNT_CPL_DISCARDED``
     - RC
     - 0
     - Completion lines discarded.
   * - 0x0054
     - ``CNT_PACKETS``
     - RC
     - 0
     - Response packets sent whole (not Acknowledge, not stomped).
   * - 0x0058
     - ``CNT_NAKS``
     - RC
     - 0
     - Acknowledge packets sent.
   * - 0x005C
     - ``CNT_STOMPS``
     - RC
     - 0
     - Packets stomped.
   * - 0x0060
     - ``CNT_DRAINED``
     - RC
     - 0
     - Packets drained. A stomped packet counts in ``CNT_STOMPS`` only.
   * - 0x0064
     - ``CNT_ECC_CORRECTED``
     - RC
     - 0
     - Words corrected.
   * - 0x0068
     - ``CNT_ECC_UNCORRECTABLE``
     - RC
     - 0
     - Words found uncorrectable.
   * - 0x0080 + 4n
     - ``QP_ENABLE[n]``
     - RW
     - 0
     - n = 0 to 7. Bit i enables queue pair 32n + i.
   * - 0x00A0 + 4n
     - ``QP_ERROR[n]``
     - RO
     - 0
     - n = 0 to 7. Bit i is the error bit of queue pair 32n + i.

RC counters are read-only and cleared by any write. The context is not reset
and is written by software before a queue pair is enabled. When the release
needs the context in the same cycle as a ``CTX_CMD``, the release goes first
and the command waits. The release uses the port in two cycles of a packet,
so a command is never held by a stall on ``rsp_``.

A ``CTX_CMD`` write may also be made while packets of its queue pair leave.
Each packet carries the context as it stands when the packet is decided in
the release, which is about 8 cycles before its first beat while
``rsp_tready`` is high, and the MSN continues from the written value. Every
packet decided after the acknowledge therefore carries the new context. A
packet that was decided before the write and is then held by a stall on
``rsp_`` leaves with the old context, even after the acknowledge.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer of its own domain. Each is also synchronized into the other
domain, and both halves of the register handshake are held in reset while
either domain is.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Reset
     - Minimum
     - Effect
   * - ``rst_n``
     - 20 ns
     - Clears every ``clk``-domain state: the intake, the tags, the
       release, the registers (to their reset values), the error bits and
       epochs, and the counters. The staging store and the context memory
       keep their contents. A packet that is leaving is cut without
       ``rsp_tlast``, and the receiver discards it. The register handshake is
       aborted. The quiet period follows.
   * - ``reg_rst_n``
     - 20 ns
     - Clears the ``reg_clk`` side of the register port and aborts the
       handshake. Traffic and the ``clk``-domain registers are not affected.

The minimum is four ``reg_clk`` cycles. A reset must be sampled by two edges
of the slower clock to pass the other domain's synchronizer, with one cycle
of margin for metastability and one for the handshake toggle that may be
crossing at that moment.

* While ``rst_n`` is asserted, ``desc_ready``, ``cpl_tready``, ``hrd_valid``,
  ``rsp_tvalid`` and ``err_valid`` are low, forced low by the reset itself
  ahead of the port, so no transfer completes in the cycle in which the
  reset is asserted. While either reset is asserted or being synchronized,
  ``reg_ack`` is low.
* An access that is in flight when either reset is asserted is dropped and
  never acknowledged, and never performed later. After each assertion of
  either reset, the port takes a new access only once it has sampled
  ``reg_req`` low at a ``reg_clk`` edge after that assertion, during the
  reset or after it, so a master that kept ``reg_req`` high must lower it
  and start again. A master that starts an access in the first ``reg_clk``
  cycle after a reset ends, or while the other reset is still asserted,
  gets it performed once both domains are out of reset, unless a reset is
  asserted again before the access is acknowledged, which drops it as above.
* The port finds each assertion by sampling each reset pin at the rising
  ``reg_clk`` edges. A pin that is asserted again before any rising edge has
  sampled it high is one reset for the port, so an access started in that
  gap is performed as one started during the reset.
* The first completion can be taken at the fourth rising ``clk`` edge after
  ``rst_n`` rises, and is discarded during the quiet period. ``desc_ready``
  stays low until ``CTRL.enable`` is written to 1.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Resource
     - Outcome
   * - One queue pair, several requests
     - Served in acceptance order. The block does not check PSN continuity.
   * - A tag
     - Reissued only after it is freed (see `Host reads`_). A line for a tag
       that is not outstanding, or that has all its lines, is discarded and
       counted.
   * - Lines of several tags
     - Any interleaving is accepted. Each line lands at its tag and its place
       in that tag's order of arrival.
   * - A staging row group
     - Lines are stored by row group, the line's index in its read modulo 4.
       When a release read and a completion write need the same group in one
       cycle, the read goes first and the write waits one cycle. No line is
       lost or reordered, and ``cpl_tready`` may fall for a cycle.
   * - The context memory
     - The release goes first and a register command waits. Back-to-back
       packets of one queue pair see each other's MSN updates in order.
   * - A queue pair in error
     - New requests are still accepted, take the current epoch and are
       drained while the bit is set. Host reads are still issued for them.
   * - Clear and error in one cycle
     - The clear first, then the error (see `Errors and draining`_).
   * - ``QP_ENABLE`` written while requests are in flight
     - Only requests accepted afterwards see the new value.
   * - ``TAG_LIMIT`` lowered below the tags outstanding
     - No tag is issued until the count falls below the new limit.
   * - ``CTRL.enable`` cleared
     - Requests already accepted are completed.
