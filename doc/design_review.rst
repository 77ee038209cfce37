Design review
=============

Before design work the plan was read against the requirements, and concrete
cases were worked through it (resets in mid-traffic, completions out of
order, poison and uncorrectable data, back-pressure on each port) to find
where it breaks. Every finding below was shown with a failing case and is
fixed in the plan. A second reading of the plan added R12. The last column
names the testbench run or flow run that covers the case (see
:doc:`verification` for the runs).

.. list-table::
   :header-rows: 1
   :widths: 5 31 7 29 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - About 105 tags are outstanding when ``rst_n`` is asserted alone. Tag
       state clears and the tag pointer restarts at 0. The host returns an
       old tag 60 after a new tag 60 was issued, and the old data leaves
       under the new PSN with good check bits.
     - High
     - A quiet period of 2,048 cycles after ``rst_n``: no host read is
       issued and every completion line is accepted and discarded. Lines
       for a tag that is not outstanding are discarded and counted.
     - Bench runs ``reset_traffic`` and ``tags``: ``rst_n`` in mid-traffic while the host keeps
       returning old completions. No old byte may leave, and
       ``CNT_CPL_DISCARDED`` must match the host's count. Run ``tags`` also
       asserts ``rst_n`` in the cycle in which a tag is issued, for every
       eighth tag, and then no tag may be outstanding.
   * - R2
     - With the request toggle at 1, ``reg_rst_n`` alone clears it and the
       ``clk`` side repeats the last access, then ``reg_ack`` pulses with no
       request. With ``rst_n`` alone the last write is replayed into reset
       registers.
     - High
     - Each reset is synchronized into the other domain, both halves of the
       handshake stay in reset while either domain is, ``reg_ack`` stays low
       until both are out, and an access in flight is dropped for good.
     - Bench run ``reset_handshake``: each reset alone and both together, asserted
       in each ``clk`` cycle of a register write or read, then an access in
       the first cycle after the reset ends. Run ``reset_traffic``:
       ``reg_rst_n`` alone while a write crosses, with traffic running.
   * - R3
     - A first synthesis just over 50,000 cells pushes ``TAGS`` to 96. A tag
       is held for the round trip and about 90 more cycles, so 96 tags carry
       about 360 Gb/s at a 1.0 us round trip.
     - High
     - The tag lifetime is derived in :doc:`specification`. Only 120 to 128
       tags meet 400 Gb/s, the choice moves the cell count by under 0.5%, and
       ``TAGS`` is 128.
     - Bench run ``workload``: aligned and unaligned READs at a 1.0 us round
       trip, ``throughput_gbps`` at least 400.
   * - R4
     - A zero-length READ at PSN 20 after a 4 KB READ at PSN 19 has no host
       read and so no tag. The release never sees it, or a tag with zero
       expected lines never lands.
     - High
     - A zero-length READ takes one tag with zero lines and no host read.
       A tag has landed when its landed count equals its expected count, so
       it lands at issue.
     - Bench run ``random``: zero-length READs alone, between longer READs
       of one queue pair, and at the tag limit.
   * - R5
     - With a 16-byte header and an aligned address, output beat *k* holds
       the tail of line *k*-1 and the head of line *k*. Line *k*-1 waits one
       cycle for line *k*, so with seven stages its bytes leave 8 cycles after
       their read, at 63 of 64 offsets.
     - High
     - Syndrome and correction share one stage, so the newest line reaches
       the port in 6 cycles and the held line in 7.
     - An RTL assertion in the release checks the bound byte by byte at
       every offset, in every bench run. Runs ``random``, ``workload`` and
       ``backpressure`` use offsets that straddle two lines.
   * - R6
     - With two row groups stacked in one column, each first-level mux joins
       two pins 84 um apart, and about 1,040 vertical wires cross a 20 um
       channel that has about 960 usable tracks.
     - High
     - A column holds the low and high halves of one row group, so the
       macros that face each other across a channel hold the same bits of
       two row groups at the same height.
     - Global route of the placed floorplan, with its congestion picture in
       the run records and no overflow in the channels. The placed design
       (run ``trial-2``) has no tile over capacity, with the channels at 70
       to 95%. After the first clock tree (run ``backend-1``) 6 overflows
       appeared on M6, caused by 14,500 hold buffers of an unbalanced tree.
   * - R7
     - ``rst_n`` falls 300 ps into a cycle with ``desc_valid`` and
       ``desc_ready`` high. ``desc_ready`` comes from a flop with a
       synchronous reset and stays high to the edge, so the upstream counts a
       transfer that the intake drops.
     - High
     - Every handshake output is forced low by its domain's reset ahead of
       its port, and that path is bounded by the reset's maximum delay.
     - Link monitors in every bench run, with resets asserted at random
       points inside a cycle in ``reset_traffic``, ``reset_handshake`` and
       ``tags``, including the cycle in which ``hrd_`` presents a read.
   * - R8
     - The tag limit is set to 8 and an 8 KB READ at 0x1010 arrives. Its
       first packet needs 9 tags and waits for all of them, and no tag is
       ever freed.
     - Medium
     - The limit never goes below 9.
     - Bench run ``registers``: limits of 0 to 9 with unaligned 4 KB
       packets.
   * - R9
     - PSN 100 to 102 of one queue pair are outstanding, PSN 100 is
       poisoned and becomes a NAK, and software clears the error before PSN
       102 lands. PSN 102 leaves after the NAK with PSN 101 missing.
     - Medium
     - A clear advances the queue pair's 2-bit epoch, which every tag record
       carries, and the release drains tags of an older epoch.
     - Bench run ``poison``: the clear at each point of the drain.
   * - R10
     - With one feed point per bump at a 50 um pitch, the kit's notes read
       2.7% of drop at 1.6 W/mm2, so 2.5% is reached at about 98 mW in this
       core, against 41 mW of macros and 50 to 60 mW of logic.
     - Medium
     - Each bump is modeled by the points of the M9 straps under its 16 um
       pad.
     - The sign-off IR check with those sources.
   * - R11
     - ``rsp_tready`` must enable all 580 ``rsp_`` output flops in the cycle
       it arrives, and they span 167 um of the east edge, so it cannot land
       in a flop within 20 um of its pin.
     - Low
     - Ready inputs drive their output register enables directly within
       their budgets and are exempt from the 20 um rule.
     - The port-path report (``make port-paths``) and the floorplan check
       with the exemption. On the ``trial-2`` placement ``rsp_tready``
       reaches its 580 endpoints with +32.2 ps to spare. ``hrd_ready`` fails
       by 2.3 ps there and by 71 ps at global route of ``backend-3``, because
       it also feeds the segmenter's ``bytes_left`` and ``page`` registers
       through about 16 cells. The segmenter now has a skid entry behind
       the ``hrd_`` output register and issues on the registered skid flag,
       so ``hrd_ready`` drives the output register, the skid flag and the
       host read counter only. Its slack after this change has not yet been
       measured at global route or later.
   * - R12
     - A 1 MB READ of queue pair 5 takes about 21 us to cut. Its first packet
       is poisoned, the NAK leaves after about 1.1 us, and software clears the
       error at 5 us. If the epoch is stamped when each tag is issued, the
       remaining tags take the new epoch and about 190 packets of the failed
       READ leave after its NAK. Requests waiting in the intake have the same
       fault.
     - High
     - The epoch is sampled once, when the request is accepted at ``desc_``,
       and written into all its tags. A clear advances the epoch only when the
       error bit is set.
     - Bench run ``poison``, second phase: a long READ whose first packet is poisoned,
       with the clear while it is still being cut and other queue pairs
       running, and the message model's counterexample for an epoch stamped
       at issue. In the same run, three more READs of that queue pair wait
       in the intake at the moment of the clear, which the bench checks,
       and must be drained. A copy of the RTL that takes the epoch when a
       request leaves the intake fails this case.

Release 1.1
-----------

The plan for release 1.1 (clock and hold power on the frozen outline, spare
cells) was read in the same way against release 1.0's records.

.. list-table::
   :header-rows: 1
   :widths: 5 31 7 29 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The hold cells of the tree stage (2,878) were added to the 3,198
       counted at global route, but that count covers every hold cell of the
       database, so 1.0 holds about 3,300, not 6,171. A cell target resting
       on the double count cannot be met by the planned work.
     - High
     - Hold cells are counted on 1.0's final database by
       ``scripts/hold_classes.tcl``. The targets are at most 2,000 hold cells
       and at most 70,000 final cells, spares aside, with the cells broken
       down by class (``scripts/cell_classes.tcl``).
     - The before-and-after table of the 1.1 run record, by class.
   * - P2
     - A tied spare flop stops the chain stitching (no clock), breaks the
       scan shift script's flop count and fails the floorplan check's rule
       that every flop is a scan flop. A tie cell shared by a cluster is
       split one a load by the repair, which sends hundreds of nets to the
       route.
     - High
     - The spares are made at global route, after the tree and the chains.
       The stitch, reorder, scan shift and floorplan scripts know the
       ``spare_`` prefix, and every spare input has its own tie cell.
     - The negative cases of ``make scan-spares-test``,
       ``make scan-shift-test`` and ``make check-floorplan-test``, and the
       global-route stage with spares (0 overflow, no other cell moved).
   * - P3
     - Skew grew from 50 to 79 ps after the tree in 1.0, and the kit-update
       ECO, which may not touch the tree, read 5% more clock pin slew and
       7 ps more latency. A tree at 58 ps of slew in ``rre`` fails
       ``rre_eco``.
     - Medium
     - The tree is gated at the tree stage and at global route with room
       for both: clock pin slew at most 57 ps at TT and hold cells under
       1,600 and 1,800 (``make tree-gate``). The route waits for both gates.
     - ``make tree-gate`` and ``make tree-gate-test``; the tree figures of
       ``rre_eco`` beside ``rre``'s in the 1.1 run record.
   * - P4
     - The top balances its clock to the block's mean register arrival
       (476.0, 357.8 and 291.1 ps). A 360 ps tree would clock the port
       registers 116 ps early at the top, and ``rsp_tready`` to the
       release's output registers would go from +3.9 ps to about -112 ps.
     - Medium
     - Release 1.1 keeps the mean within 10 ps of 1.0's at each corner, with
       the delay in a trunk ahead of the tree.
     - The clock report of the 1.1 final database against 1.0's
       (``make clock-arrivals``).
   * - P5
     - ``flow/eco_rounds.sh`` appends a round's changes to the
       changed-instance list and then keeps the earlier round's database
       when the round changed no net, so the hand-off list names a swap that
       the layout lacks while the ``[[rebuilt]]`` check passes.
     - Medium
     - A round of flavor swaps alone is finished without a route (database,
       extraction, views), in the ECO and in the repair of ``rre``.
     - ``make eco-check-changes-test`` (an ECO list that names a swap that
       the database lacks must fail), and ``make eco-check-changes`` on every
       ECO, both among the ECO level's own sign-off scripts.
