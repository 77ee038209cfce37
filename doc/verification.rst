Verification
============

The top-level testbench drives every port of ``rre`` and checks every
output against a reference model written from the interface specification
alone. The model is a SystemVerilog package that sees the same port
transfers as the block. From the accepted requests, the lines that the host
returns, the poison marks, the register writes and the staging error
injections, it predicts every host read (tag, address and line count), every
response beat (data, ``rsp_tkeep``, ``rsp_tlast`` and ``rsp_stomp``), every
error event and every register value. It keys host reads and completions by
tag, and response packets by issue order, which keeps each queue pair in PSN
order.

Bench structure
---------------

* The host model takes host reads (with ``hrd_ready`` random where a run
  asks for it) and answers each after a programmable round trip. Lines of
  different tags interleave line by line in random order, and lines of one
  tag stay in address order. Line data is a function of the host address and
  of the number of ``clk`` resets seen, so the data of a read issued before
  a reset never matches a read issued after it. Chosen lines carry poison.
  Completions can come in bursts. Where a run asks for it, ``hrd_ready``
  rises only in the cycle after ``hrd_valid`` is seen, as a sink may do on a
  valid/ready link, so a block that waits for ready before raising valid
  hangs.
* Link monitors check the valid/ready rules of every output, that no
  transfer completes on any link while ``rst_n`` is asserted, that
  ``reg_ack`` stays low while either reset is asserted and for the first two
  ``reg_clk`` edges after it ends, that no packet has an
  idle cycle while ``rsp_tready`` is high, and that ``desc_ready`` is low
  while ``CTRL.enable`` is 0.
* The register master follows the ``reg_req``/``reg_ack`` rules. An access
  with no acknowledge after 200 ``reg_clk`` cycles is reported as dropped,
  unless a reset aborted it.
* Resets are asserted at a random point inside a ``clk`` cycle and held for
  the specified minimum of 20 ns unless stated otherwise. Every run starts
  with both resets together at that length from the power-up state.
* A watchdog ends a run that exceeds its cycle budget or sees no transfer on
  any link for 30,000 cycles while work is outstanding.

Each run ends with ``BENCH PASS`` only if every check passed. A mismatch is
reported with ``$error`` and a ``BENCH FAIL`` line that gives the expected
and the seen value.

Runs
----

The clock period is 0.909 ns, as given to every run.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Run
     - What it checks
     - Review finding
   * - ``test=workload``
     - Aligned and unaligned READs of 4 to 64 KB over 16 queue pairs, with
       a 1.0 us (1,100 cycle) round trip and no back-pressure. Prints
       ``FIGURE throughput_gbps`` (payload bits over a 12,000-cycle window
       after warm-up) and ``FIGURE packet_cycles`` (first to last beat of the
       longest 4 KB packet, inclusive).
     - R3
   * - ``test=random +seed=1``, ``+seed=2``
     - Zero-length READs alone, between longer READs of one queue pair and
       at a tag limit of 9. PSN and MSN wrap. Random lengths from 0 to
       20,000 bytes at unaligned addresses, round trips from 40 to 1,540
       cycles with heavy reordering, tag limit changes in flight, extra lines
       for a tag that has all its lines, and lines for tags that are not
       outstanding. A zero-length READ right after a packet has left an empty
       block. Zero-length and one-line READs of two queue pairs back to back
       while context commands run. Phases in which the host returns every
       line of a tag on consecutive cycles. Seed 1 uses 8 queue pairs, seed 2
       uses 3.
     - R4
   * - ``test=backpressure``
     - Random traffic with ``rsp_tready`` and ``hrd_ready`` random, long
       response stalls, bursty completions and gaps between requests. Then a
       one-cycle host round trip with stalls of 300 to 600 cycles in the
       middle of packets while tags wrap, and a stall of one to three cycles
       at every beat position of a 65-beat packet while completions arrive
       on every cycle.
     - R5 (offsets straddling two lines)
   * - ``test=poison``
     - NAK in place of an unstarted packet, drain of later packets and
       requests while in error, the clear at ten points of the drain, a
       poisoned Middle packet, a second poisoned request while in error, and
       two queue pairs failing together. Other queue pairs run throughout.
     - R9
   * - ``test=poison_long``
     - A request of three 4 KB packets whose first line is poisoned, with
       the clear landing before each of its 16 later tags in turn (the host
       holds ``hrd_ready`` low after a set number of reads). Then, for two
       queue pairs in turn, a 128 KB READ poisoned in its first line with
       three more READs of that queue pair (8 KB, zero-length and 100 bytes)
       and one of another queue pair accepted behind it, and the clear
       written while the long READ still has host reads to issue, so the
       three are still in the intake. The bench checks that condition at the
       clear and fails if it does not hold. The three must be drained, the
       other queue pair's READ and the READs accepted after the clear must
       be sent. Then a 256 KB READ poisoned in its first packet and cleared
       while hundreds of its host reads are still to be issued, with other
       queue pairs running. Nothing of the failed request may leave after
       its NAK, every later packet is drained and counted, and a request
       accepted after the clear is sent.
     - R9, R12
   * - ``test=ecc``
     - Single-bit errors corrected and counted, double-bit errors stomping
       the packet at the first beat that carries the line, on first, last and
       middle lines of First and Middle packets, through ``ECC_INJECT``.
     -
   * - ``test=registers``
     - Reset values, every field, unlisted addresses, ignored address bits,
       the ``TAG_LIMIT`` floor of 9 and ceiling of 128, the context through
       ``CTX_CMD``, counters and their clearing, ``STATUS`` and
       ``OUTSTANDING``, the closed intake, disabled queue pairs, and limits of
       0 to 9 with unaligned 4 KB packets.
     - R8
   * - ``test=reset_traffic``
     - ``rst_n`` alone in mid-traffic while the host keeps returning old
       completions, checking that none lands and that ``CNT_CPL_DISCARDED``
       matches; ``reg_rst_n`` alone in mid-traffic; both together; an access
       in the first ``reg_clk`` cycle after each. After the second ``clk``
       reset the host returns the old lines as late as the quiet period
       allows.
     - R1, R7
   * - ``test=reset_handshake``
     - ``reg_rst_n`` alone, ``rst_n`` alone and both together, asserted at 24
       points spread over a register write, then a read or a write in the
       first ``reg_clk`` cycle after the reset ends, with a check that the
       interrupted write is never replayed. Then zero-length READs accepted
       around the last cycle of the quiet period.
     - R2, R7
   * - ``test=short_packets``
     - Zero-length READs and READs of up to 151 bytes over six queue pairs
       back to back, with ``rsp_tready`` high 60 % of cycles and a host that
       raises ``hrd_ready`` only after ``hrd_valid``. Meanwhile 60
       ``CTX_CMD`` reads of busy and idle queue pairs and 20 ``CTX_CMD``
       writes of idle ones, each checked by reading it back. The written
       queue pairs are then enabled, and their packets must carry the MSN
       that was written. Then zero-length READs between READs of 9 and 20 KB
       while ``hrd_ready`` is held low for 300 to 600 cycles.
     -
   * - ``test=tags``
     - ``rst_n`` with about 100 tags waiting for lines, then one line for
       every tag number after the quiet period, all of which must be
       discarded and counted. Five walks through every tag number at limits of
       9 to 24, with stray lines for tags outside the outstanding window and
       extra lines for tags that have all their lines. Then errors on 22
       queue pairs spread over all 256, cleared in three rounds, with every
       ``QP_ERROR`` word read after each clear.
     - R1

Cases from the protocol models
------------------------------

Each case that the protocol models give for the testbench is run as
follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Run
   * - Clear during a long request
     - ``test=poison_long``
   * - Reset with completions still returning
     - ``test=reset_traffic``, with the full round trip after the first
       ``clk`` reset and the latest allowed return after the second
   * - Tag limit below one packet's tags
     - ``test=registers``
   * - Two lines of one tag back to back
     - ``test=random`` (both seeds), ``test=ecc`` and ``test=registers``
   * - Zero-length request into an empty block
     - ``test=random`` and ``test=reset_handshake``
   * - Tag reissued while its packet is held
     - ``test=backpressure``
   * - Stall between a staging read and stage 1
     - ``test=backpressure``. The data is checked byte by byte, but the bench
       cannot see the skid buffer, so it does not check when ``cpl_tready``
       falls.
   * - Back-to-back short packets of one queue pair
     - ``test=random`` and ``test=short_packets``

Limits of the bench
-------------------

* A clear is written only after the queue pair's error event has been seen,
  and no request of that queue pair is offered while the clear is in
  flight. The same holds for ``QP_ENABLE`` and ``CTRL``. A clear that races
  the error itself is therefore not run.
* Double-bit errors are placed only in First and Middle packets, and ECC
  errors only in words that hold bytes of the packet.
* Counters, ``STATUS``, ``OUTSTANDING`` and ``QP_ERROR`` are compared when
  the block is idle or where their value cannot change.
* A tag may be freed before its packet leaves the port, so the bench checks
  only that a tag is never reissued before all its lines have landed, and
  that the tags still waiting for lines never exceed ``TAG_LIMIT``.
* The stray lines of ``test=tags`` stay outside the outstanding window, so
  no run sends a stray line onto an outstanding tag on purpose.

Mutation results
----------------

The sign-off mutation run ``function2`` drew 30 mutants over all modules and
20 in control logic and passed both bars. Six survive, and each is listed
here with what is known of it. The run ``skid-function`` on the frozen RTL
caught 27 of 30 and 17 of 20. Its three mutants in the segmenter's skid
entry were caught, and its six survivors lie, as in ``function2``, in
``rre_reg_port``, ``rre_rf_128x64``, ``rre_tag_state`` and ``rre_release``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Status
   * - ``rre_reg_port``: the handshake reset held inactive in the
       ``reg_ack`` logic
     - The change shows only at the first ``reg_clk`` edge after the
       handshake reset asserts, where the raw resets already force
       ``reg_ack`` low for the 20 ns minimum. Only a reset shorter than the
       specified minimum could show it at the port.
   * - ``rre_rf_128x64``: the tag table's write clock inverted
     - Moves the write half a cycle early. No run reads a tag table row in
       the cycle of its write, so zero-delay simulation cannot see it. Not
       tested.
   * - ``rre_tag_state``: the reset of the per-tag live bits held inactive
     - ``test=tags`` sends a line for every tag after a reset with tags
       outstanding, and the mutant still survived. Not explained.
   * - ``rre_tag_state``: tag 83 never marked live at issue
     - A source-level copy of this change was caught by ``test=random``; the
       sign-off tool's version survived. Not explained.
   * - ``rre_tag_state``: the free of tag 36 always active
     - Clearing the live bit of tag 36 early seems never to hit a tag whose
       lines are still due. Not explained.
   * - ``rre_release``: a packet-constant bank taken as always busy
     - ``test=short_packets`` sends short packets back to back with
       back-pressure, and the mutant still survived. It may only cost cycles,
       which no run bounds. Not explained.

Own checks at sign-off
----------------------

``make signoff`` runs these after the ``signoff`` command, each one even
when an earlier one failed. Each has a negative case that must fail.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Target
     - What it checks
     - Negative case
   * - ``scan-shift``
     - A pattern shifted through every chain of the final netlist comes out
       unchanged after the chain's length.
     - ``scan-shift-test``: one link cut
   * - ``four-state-sim``
     - In Icarus, with every register starting unknown, no control output is
       unknown once both resets have been released.
     - ``four-state-sim-test``
   * - ``cell-mix``
     - Cell count against the planned 50,000 (ceiling 100,000) and an SLVT
       share of at most 35%, on the placed and the final database.
     - ``cell-mix-test``
   * - ``check-floorplan-final``
     - Utilization (fillers left out), keep-out, pin sides, macro places and
       routing layers of the final database. No routed signal shape may lie
       above M7 or in the keep-out.
     - ``check-floorplan-final-test``: a wire on M8 and one in the keep-out,
       each planted in the final database. ``check-floorplan-test`` plants
       the same wires and the placement faults in the placed database.
   * - ``latency-bound``
     - The largest number of ``rsp_tready`` cycles from a staging read to
       the port, over every payload byte of the workload, random and
       back-pressure runs, must be at most 7.
     - ``latency-bound-test``: a copy of the RTL with one more register
       stage between the staging read and the port must be refused, and so
       must a limit of 6 on the frozen RTL

The latency bound is measured by the testbench itself. The probe
(``tb/rre_latency_probe.sv``) is bound into ``rre`` by ``make
latency-bound`` only, because the sign-off bench must not reach inside the
design. It watches these signals and nothing else:

* the enable, write and row ports of the ``rre_sram_256x256`` and
  ``rre_sram_256x64`` wrappers of the four row groups, and the read data of
  the two data wrappers in the cycle after each read,
* the requests accepted on ``desc_``, which it cuts into packets and lines
  as the interface specification states,
* the beats loaded into the ``rsp_`` output register.

A read of a row group is a line read. A stalled front reads the same row in
the next cycles again, and such a run counts from its first read. Each
payload byte of a loaded beat is found in the line that its packet read for
it, in read order, and must equal the byte that the wrappers returned for
that line, so a wrong pairing fails the probe rather than giving a figure.
The age of a byte is the number of clock edges with ``rsp_tready`` high from
the edge of the first read up to, not including, the edge of the load, as
the specification counts it. The check builds the RTL with ``SYNTHESIS``
defined, which leaves out the release's own age stamps and its assertion of
the bound, so the two share nothing. A run with a stomped, drained or
acknowledged packet cannot be paired, which is why the check uses the
three runs above.

.. list-table:: Staging read to port, frozen RTL and the copy with one more stage
   :header-rows: 1
   :widths: 28 24 24 24

   * - Run
     - Payload bytes, frozen RTL
     - Largest, frozen RTL
     - Largest, one more stage
   * - ``test=workload``
     - 968,515
     - 7
     - 8
   * - ``test=random +seed=1``
     - 564,294
     - 7
     - 8
   * - ``test=backpressure``
     - 582,379
     - 7
     - 8

The copy is made at test time by ``tests/cases/release_extra_stage.sh``,
which registers the final row-group mux once more in the staging and gives
the release's slot pipeline a matching stage. Its bench runs pass, and only
the bound fails. The check and each negative case build in their own
folders under ``build/checks``. No SDC sets a clock-path transition limit,
so clock-pin slew has no own check.
