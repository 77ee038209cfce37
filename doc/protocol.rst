Tag protocol and release pipeline models
========================================

The ordering of ``rre`` rests on three rules. Tags are issued and freed in one
circular order, completions land by tag and never by arrival order, and
packets leave in issue order once every tag of them has landed. We checked
these rules in two Murphi models, and the RTL of the segmenter, the tag
state, the ingress and the release follows the schedule that they fixed. The first model treats the block and
the host as exchanged messages. The second follows the release and its tables
clock edge by clock edge. Both run with ``make model``, which calls the
Makefile in ``model/`` and writes everything under ``build/model/``.

Every fix below is part of the specification. The cycle schedule at the end
is the one the RTL must follow.

Running the models
------------------

``make -C model`` generates each verifier with ``rumur --threads 1``,
compiles it with ``cc -O2 -mcx16`` and runs it under a 300 s time-out. A run
that times out, reports an error or prints no state count fails the target.
The same target also runs each counterexample as a variant of its model,
made by ``sed`` from the model source, and fails unless that variant stops
with its expected message. A variant that the edit leaves unchanged also
fails.

.. list-table:: Runs of ``make -C model`` on this checkout, one thread
   :header-rows: 1
   :widths: 30 40 15 15

   * - Run
     - Configuration
     - States
     - Time
   * - ``tag_protocol``
     - with one ``clk`` reset
     - 5,195,219
     - 86 s
   * - ``tag_protocol_no_reset``
     - no reset, so deadlock is checked in every state
     - 1,293,677
     - 18 s
   * - ``release_pipeline``
     - every fix on, unbounded traffic
     - 181,980
     - 68 s
   * - eight variants
     - one fix or assumption removed each
     - 22 to 411,433
     - 0 to 41 s

The whole target took 4 min 52 s, compilation included. Times vary by
about a third between runs on a shared machine.

Message model
-------------

``model/tag_protocol.m`` has one rule per message or decision. The requester
sends a READ request, the segmenter issues one tag, the host returns one line
for a tag, the release takes the packet at the head, software clears a queue
pair's error, and ``rst_n`` resets the ``clk`` domain. A message that no
state expects stops the run with an assertion.

What it covers:

* Tags issued in circular order under ``TAG_LIMIT``, each with its record
  (queue pair, epoch, PSN, first and last tag of its packet) and its expected
  and landed line counts and poison flag.
* Host lines returned in any order between tags and in order within a tag.
  Each line lands in staging line {tag, beat}.
* Release in issue order. A packet starts only when all its tags are issued
  and landed. A zero-length request takes one tag with no lines and lands at
  issue.
* Poison. The packet becomes an Acknowledge with a NAK syndrome, its queue
  pair goes to error with one event, and later packets of that queue pair
  drain once landed. An uncorrectable staging word found during a packet is a
  release outcome that stomps the packet with the same error handling.
* Clearing the error, which advances the 2-bit epoch only when the bit was
  set. A request takes the epoch that stands when it is accepted.
* A ``clk`` reset with host reads still outstanding. The block then issues no
  read and discards every line until the quiet period ends, and discards any
  line whose tag is not outstanding or already has all its lines.

What it checks:

* A released line holds the data of its own tag's current issue.
* Response packets and Acknowledges of one queue pair leave in increasing
  PSN order.
* No packet of a request leaves after that request's Acknowledge or stomped
  packet.
* A drained packet belongs to a queue pair on which an error was raised while
  its request was live.
* A tag is reissued only after its last line has landed, and no line of an
  outstanding read is discarded.
* No deadlock. Every run ends in a state where all requests are finished, and
  any other state with no enabled rule is an error.
* At most two epochs of one queue pair are live at once.

Size: 2 queue pairs, 3 tags with a limit of 2, up to 2 lines a tag, up to 2
tags a packet, up to 2 packets a request, 3 requests a run, one poisoned
line, one uncorrectable word and one reset. The limit is below the tag count,
so tags wrap while others are outstanding, and equals the most tags one
packet takes.

What it leaves out:

* The four-entry intake. The model holds one request in the segmenter.
  Requests that wait in the intake already carry their epoch, and the
  request being cut already spans a clear, so the intake adds no new order.
* Requester retries after a NAK. PSNs of one queue pair only increase.
* Register accesses other than the error clear, ``QP_ENABLE`` and
  ``CTRL.enable``.
* Timing, staging row groups and the data path, which are in the second
  model.
* A second reset within one host round trip, which the model rejects with an
  assertion.

Decisions
~~~~~~~~~

* We chose each request's shape tag by tag as it is cut (lines of this tag,
  whether the packet ends, whether the request ends). This gives every shape
  within the bounds without storing it at acceptance.
* The release decides a whole packet at the head: send, NAK, stomp or drain.
  Draining waits until every tag of the packet has landed, because a tag is
  freed only after its last line.
* The end of the quiet period is an environment assumption: it comes only
  after every line of a read issued before the reset has been returned. In
  the RTL this is the 2,048-cycle count, which must exceed the longest host
  round trip that the NIC allows.
* With a reset rule in the model, a deadlocked state could still take the
  reset and would not be reported. We therefore also run the model without a
  reset, where any stuck state is an error.
* The epoch is stamped into the request at acceptance and copied into every
  tag of it. The invariant on live epochs held at this size, and it holds in
  general because an error is raised only by the packet at the head, so every
  tag of an older epoch has left by then. A 2-bit epoch therefore never
  aliases, and the rule in the interface specification that limits clears to
  three per outstanding request is a safe margin and not a need.

Counterexamples
~~~~~~~~~~~~~~~

Epoch stamped at tag issue (``epoch_at_issue``). QP 0 sends a request of two
packets. The first packet's tag is issued with epoch 0 and its line arrives
poisoned. The release sends the NAK for PSN 0 and QP 0 goes to error.
Software clears the error and the epoch becomes 1. The segmenter now issues
the second packet's tag and stamps epoch 1. Its line lands and the release
sends PSN 1 after the NAK. Fix adopted: the epoch is sampled once, when the
request is accepted, and stamped into every tag of it.

Quiet period without the round-trip bound (``quiet_unbounded``). QP 0's
first tag (tag 0) is issued and ``rst_n`` resets the block while the host
still owes its line. A new request is accepted, the quiet period ends, and
tag 0 is issued again for it. The old line arrives first and lands on the new
tag 0 as its only line. The new line then finds tag 0 full and is discarded,
so the packet would carry the old data. Fix adopted: no read is issued for 2,048 cycles after a
reset, and the interface specification requires every completion of a read
issued before the reset to arrive before that quiet period ends.

Limit below one packet's tags (``limit_below_packet``, limit 1). QP 0's
packet needs two tags. The first is issued and lands, the limit stops the
second, and the release waits for a tag that can never be issued. Fix
adopted: ``TAG_LIMIT`` is never below the most tags one packet takes (9 in
the block), so the register clamps smaller values.

Release pipeline model
----------------------

``model/release_pipeline.m`` has a single rule, one ``clk`` edge, chosen
together with the inputs of that cycle: whether the segmenter issues a tag
and its shape, which tag's next line the host offers, and ``rsp_tready``.
All decisions of a cycle use the state at the start of the cycle, as
flops do.

What it covers:

* The tag table as a two-port register file whose read data comes one cycle
  after the address. The segmenter writes a row at issue and the release
  reads the head's row. A read at the edge of a write to the same row returns
  the old row.
* The tag state in flops (expected and landed counts) written by the
  segmenter at issue, counted by the ingress and read by the release.
* The ingress: a two-entry skid buffer with ``cpl_tready`` low when it is
  full, an index stage that reads the landed count, and a write stage that
  writes staging and counts the line.
* The staging store as one single-port macro column per row group
  (``beat[1:0]``). A read wins over a write in the same group and the write
  waits. A macro's output latch changes at every access, read or write, as in
  the kit's behavioral model.
* The release: start at the head, one staging read a cycle, freeing of tags,
  stage 1 capture of the macro output, and stalls on ``rsp_tready``.
* The context port: MSN read at the start of every packet, MSN plus one
  written back for a Last or Only packet.

What it checks: every line captured in stage 1 is the line read for its
packet (its tag's current issue and its own beat), the tag table row used at
a start is the head's own, no line of an outstanding read is discarded, a tag
is reissued only after its last line has landed, every MSN read at a start
includes every earlier Last or Only packet of its queue pair, and from every
state the pipeline can empty (a liveness property).

Size: 2 queue pairs, 3 tags with a limit of 2, up to 2 lines a tag (so two
row groups meet), up to 2 tags a packet, zero-length packets, a two-entry
skid buffer, and traffic without end. The model keeps one generation bit
per tag instead of an issue number and the MSN modulo 2, which still tells a
current line or MSN from a stale one. Rows and lines of a freed tag are
cleared in the model, which is safe because only the unfixed release reads
them again.

What it leaves out:

* Release stages 2 to 6. They advance together on ``rsp_tready`` and read no
  table, so they cannot change what the tables hold. The 7-cycle bound is
  checked by the RTL assertion on the release.
* Poison, NAK, stomp and draining, which the message model covers. A drained
  tag is freed at the head with no staging read, which adds no new access.
* Register commands on the context port. A command takes any cycle in which
  the release does not use the port. A command write to the queue pair whose
  context the release has read and not yet decided replaces the release's
  copy of the word, so the packet carries the new context and the MSN
  write-back continues from the written MSN. The model joins the context
  read and the decision in one step and has no cycle between them, so this
  is checked by the bench (phases ``context_write`` and ``context_stall`` of
  the run ``short_packets``).
* A lower bound on the host round trip. Lines may come back the cycle after
  the read, which covers the real 1 us and more.
* The ECC value and the rotation of bytes.

Decisions
~~~~~~~~~

* The ingress reads the landed count in one stage and writes staging in the
  next. The 128-entry count mux, the row group compare and the fan-out to
  twelve macros from the west edge do not fit one cycle at 1.1 GHz.
* In the RTL the counts are read one stage ahead of the index stage, because
  the count mux and the discard decision together do not fit one cycle at
  the slow corner either. Only the write stage lands lines, so the counts
  miss at most the line that lands at the edge of the lookup, and the landing
  flag adds it back. The index stage then sees the count that the model's
  index stage reads. The model keeps the single index stage, so this split
  is covered by the testbench and not by the model.
* The landed count is incremented at the edge of the staging write, not when
  the beat index is read. A release that sees a tag landed therefore finds
  every line written, and the hazard of a read before its write cannot arise.
* The tag table read address is the head after this edge's frees, so the next
  row is ready one cycle after a packet ends.
* The context write-back is made at the edge after the start, from the read
  data plus one. A start's read takes the port ahead of it.
* Stage 1 captures the macro output only when ``rsp_tready`` is high, so the
  whole release stalls as one.
* The context read data returns in the cycle after the start, as the first
  line does, so the MSN is registered beside stage 1 and travels with the
  packet's first beat to the merge. The model does not follow stages 2 to 6,
  so this part of the schedule is not checked by it.

Counterexamples
~~~~~~~~~~~~~~~

Two lines of one tag back to back (``no_beat_bypass``). Tag 0 expects two
lines. Line 0 is in the write stage and is written at edge *e*, which makes
landed 1 after *e*. In the same cycle line 1 is in the index stage, reads
landed 0 and takes beat 0 too. Both lines go to {0, 0}, landed reaches 2,
and the release reads {0, 1}, which was never written. Fix adopted: the index
stage adds one when the write stage writes a line of the same tag in that
cycle.

Zero-length request into an empty block (``no_record_qualified``). With no
tag outstanding, the segmenter issues tag 0 for a zero-length request at
edge *e*, and the release reads row 0 at the same edge and gets the old row.
Tag 0 lands at issue, so in the next cycle the release starts the packet with
the previous issue's record (queue pair, PSN, message flags). Fix adopted: the
read data carries a valid bit that is set only when the head tag was
outstanding before the edge of the read, and a start needs it.

Tag freed at the start of its packet (``no_free_after_read``). A packet of
tag 0 (two lines) and tag 1 starts, and both tags are freed at the start
edge. While the release still reads tag 0
the segmenter reissues it for a zero-length request, which writes tag 0's
expected count to 0. The release, walking tag 0's lines, runs past the count
it now reads (the verifier stops on the out-of-range beat). With a longer
host reply the new issue's lines would overwrite staging before the old
reads. Fix adopted: a tag is freed at the edge of its last staging read, and
a zero-length tag at its start.

Stage 1 stalled with its data in the macro (``no_claim_while_stalled``).
The release reads {0, 0} from row group 0 at edge *e*, and ``rsp_tready`` is
low in the next cycle, so stage 1 does not capture. The group is idle as far
as the release is concerned, so the waiting write of tag 1 beat 0 goes to
group 0 at edge *e+1* and replaces the macro output with the old contents of
{1, 0}. Stage 1 captures that when the stall ends. Fix adopted: while a read
is not yet captured, the release keeps its row group, so the write waits in
the skid buffer (``cpl_tready`` may then fall).

Back-to-back packets of one queue pair (``no_msn_wait``). Two zero-length
requests of QP 0 are issued. The first, an Only packet, starts at edge *e*
and reads MSN 0. The second is at the head in the next cycle and starts at
edge *e+1*, taking the context port ahead of the first packet's write-back,
so it reads MSN 0 again. Fix adopted: no packet starts in a cycle where a
context write-back is due. This costs one cycle after a Last or Only packet
of at most one line, since longer packets keep the release busy for that
cycle anyway.

Cycle schedule
--------------

The schedule below holds for every tag and every cycle. Edge *e* ends the
cycle in which the stage acts. A stall holds the stage and everything behind
it.

.. list-table::
   :header-rows: 1
   :widths: 15 25 25 35

   * - Stage
     - Reads
     - Writes at edge *e*
     - Stall or bypass
   * - Segmenter issue
     - outstanding count after the previous edge, ``TAG_LIMIT``
     - tag table row, expected count, landed count 0, poison 0, ``hrd_``
       read (none for a zero-length tag)
     - Waits while the count is at the limit. A tag freed at *e* is issued
       from *e+1*.
   * - Ingress accept
     - ``cpl_`` line
     - skid buffer entry
     - ``cpl_tready`` is low while the skid buffer holds two lines at the
       start of the cycle.
   * - Ingress lookup
     - skid head (its tag from a flop loaded at the edge before), live bit,
       landed count and expected count of its tag (flops)
     - lookup register {line, tag, poison, live, landed, expected} and a
       landing flag
     - The landing flag is set when the write stage writes the same tag in
       this cycle. Waits while the lookup register is held.
   * - Ingress index
     - lookup register, write register
     - write register {tag, beat, line, poison}
     - Beat is the looked-up landed count, plus one for the landing flag,
       plus one when the write stage writes the same tag in this cycle (the
       line indexed in the cycle before). Discarded when the tag was not
       outstanding at the lookup or the beat is not below expected. Waits
       while the write register is held.
   * - Ingress write
     - write register
     - staging {tag, beat} in group ``beat[1:0]``, landed count plus one,
       poison flag
     - Waits while the release reads that group in this cycle or holds an
       uncaptured read of it.
   * - Release row read
     - tag table row at the head after this edge's frees
     - row data register and its valid bit (head outstanding before *e*)
     - None. The row is ready in the next cycle.
   * - Release start
     - row data and valid bit, expected and landed counts of the packet's
       tags (flops)
     - context read of the queue pair, first staging read {head, 0}
     - Needs an idle release, ``rsp_tready`` high, a valid row for the head,
       every tag of the packet issued and landed, and no context write-back
       due.
   * - Release read
     - packet position (tag, beat), expected count of that tag
     - staging read in group ``beat[1:0]``. The tag is freed at the edge of
       its last read (a zero-length tag at its start).
     - One read a cycle while ``rsp_tready`` is high. The read owns its group
       against the ingress write.
   * - Context write-back
     - context read data
     - MSN plus one for a Last or Only packet, written back whole at the
       edge after its decision
     - No start in this cycle. A register command that writes the same
       queue pair between the context read and the decision replaces the
       word that is written back. A register command waits only in the
       cycles of the context read and the write-back.
   * - Stage 1, read and row group mux
     - macro output of the group read at the previous edge
     - stage 1 register, MSN register for the packet's first beat
     - Captures only with ``rsp_tready`` high. While it waits, its group
       stays owned by the release.
   * - Stages 2 to 6
     - previous stage
     - transit and final mux, syndrome and correction, rotator 1, rotator 2,
       merge with the header into the ``rsp_`` register
     - All advance with ``rsp_tready``. The newest line reaches the port at
       the sixth edge after its read and the held line at the seventh.

Cases for the testbench
-----------------------

Each case below is a counterexample of the models. The testbench must run it
and check the outcome given.

Clear during a long request
   A queue pair sends a request of at least three 4 KB packets. The first
   packet's first completion line is poisoned, and the error is cleared
   while the segmenter is still cutting the same request, once before each
   of its later tags is issued in separate runs. The bench checks that the
   NAK is the last packet of that request on ``rsp_``, that every later
   packet of the request is drained and counted, and that a request accepted
   after the clear is sent normally.

Reset with completions still returning
   About a hundred tags are outstanding when ``rst_n`` is asserted for its
   minimum length. The host model keeps returning every old completion with
   its full round trip after the reset, while new requests wait for the quiet
   period. The bench checks that no old line leaves in a response, that every
   new packet carries its own data, and that the discard counter equals the
   number of old lines returned after the reset. A second run lets the host
   return old lines as late as the quiet period allows.

Tag limit below one packet's tags
   The bench writes ``TAG_LIMIT`` values from 0 to 9 and sends unaligned
   4 KB packets, which take 9 tags each. It checks the value read back and
   that every packet completes, so that no limit below 9 reaches the tag
   counter.

Two lines of one tag back to back
   The host returns a tag's lines on consecutive cycles with ``cpl_tvalid``
   held high, for tags of 2 to 8 lines, while the release reads the same row
   groups so that some writes wait. The bench checks every payload byte of
   the packets by tag and line.

Zero-length request into an empty block
   With no tag outstanding, a zero-length READ arrives, then another right
   after a packet has left, and one in the first cycle after the quiet period.
   The bench checks each Only packet's PSN, queue pair and MSN, and that
   the record of the tag's previous issue is never used.

Tag reissued while its packet is held
   The host model answers with its shortest latency and ``rsp_tready`` is
   held low for hundreds of cycles in the middle of a packet, while the
   segmenter keeps issuing tags up to the limit so that tags wrap onto the
   held packet's tags. The bench checks the held packet's data byte by byte
   and that no tag of it is reissued before its last line was read.

Stall between a staging read and stage 1
   ``rsp_tready`` falls for one to three cycles at every beat position of a
   packet while completions for other tags arrive on every cycle and aim at
   the same row group. The bench checks the packet's data byte by byte, and
   that ``cpl_tready`` falls only while the skid buffer is full.

Back-to-back short packets of one queue pair
   One queue pair sends zero-length READs and one-line READs back to back,
   alternating with another queue pair, while register commands read the
   context. The bench checks that each Last or Only packet carries an MSN one
   above the previous one of its queue pair, that no MSN is repeated or
   skipped, and that every register command completes.
