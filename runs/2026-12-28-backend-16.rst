Backend-16: the RTL repairs laid out with the release 1.1 flow
===============================================================

``backend-16`` lays out the RTL of commit ``594cd12``, which mends two
defects of release 1.0, with the flow of release 1.1 (the tree of trial
``U8``, the scan reorder by shared clock path, spares, the frozen outline
and pin order). It is one ``make signoff SIGNOFF_ARGS=--record`` in a clean
clone at ``3d36c12``, at the pinned 8 threads (3 for the repair sessions),
over a build folder in which ``make`` had built the stages of ``rre`` up to
its GDS from a clean clone at ``594cd12`` (16:21 to 18:35). The commits
between the two change the bench, the documents and ``signoff/pending``;
among the flow's inputs only ``design.json`` differs (its bench runs), so
the make ran synthesis again, got the same netlist byte for byte
(SHA-256 ``c084b36e``) and took every later stage by its digest.

The two defects
---------------

* A ``CTX_CMD`` write to a queue pair whose packets are leaving was
  acknowledged and then lost. The release reads the context word in
  RECORD and writes the MSN back, with the rest of the word as read, in the
  cycle after its decision, and DECIDE can wait on ``window_conflict``,
  ``bank_busy`` or ``advance``. The context port issued a register command
  in any cycle with no release access, so a write between the read and the
  write-back was overwritten. The release now holds commands off while it
  is in DECIDE (``ctx_access_hold``); RECORD and the write-back cycle are
  release accesses already. No other memory or register of the block is
  read, modified and written back by one requester while another can write
  it: the tag table and the staging store are written whole by one unit,
  ``ECC_INJECT``, the counters and the error bits give a write or an event
  a fixed priority in one cycle.
* An access caught by a second reset close behind the first was performed
  and acknowledged after ``reg_req`` fell. The register port cleared its
  seen-low flag only at the first ``reg_clk`` edge of a reset, found as the
  synchronized handshake reset low while its registered copy was high; a
  reset asserted within two edges of the end of another found the copy
  still high and was missed. The flag is now held clear for as long as the
  handshake reset is low, and on leaving it the sample of ``reg_req`` at the
  last edge inside the reset counts as seen low, so that a request raised
  as the reset pin ends is still taken. No other unit finds the start of a
  reset through a synchronized reset.

Each has a phase of a bench run that fails on the RTL before the repair
and passes after it (run on both by hand, not in CI):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Run, phase
     - Before the repair (``b5bc820``)
     - After
   * - ``short_packets``, context writes
     - ``BENCH FAIL QP 4 PSN 000291 ... starts 7 cycles after the CTX_CMD
       write's reg_ack and carries DestQP e2c451 P_Key acca MSN 701056,
       expected the new context DestQP 85fcdd P_Key 4e50 MSN 0817fe``
     - PASS, 48 writes
   * - ``reset_handshake``, second reset
     - ``BENCH FAIL TAG_LIMIT write cut by a second reset (reg_rst_n,
       request in the partial cycle, then rst_n 0.6 ns after it):
       acknowledged 11 reg_clk edges after it`` (154 of 324 rounds fail
       with the error limit raised)
     - PASS, 54 writes acknowledged before the second reset, 270 dropped

The register port's first access after a reset now waits one more
``reg_clk`` edge, which moves the start of the workload's traffic and with
it the random requests: the workload gives 412.7 Gb/s in the sign-off bench
against 422.5 Gb/s in release 1.0 (434.3 against 413.3 in a bench build of
the two RTLs by hand, with the context hold alone giving 434.3), so its
power figure is not strictly comparable with 1.0's.

The stages
----------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Time
     - Result
   * - Synthesis, floorplan, grid, placement, scan chains
     - 10 minutes (16:21 to 16:31)
     - 61,739 cells, 12,880 flops, 6.3% SLVT; 12,874 scan flops on 16
       chains
   * - Tree and its last session
     - 16 minutes
     - 1,144 hold cells, clock pin slew 47.7 ps at TT (gate 1,600 and
       57 ps); setup -8.5 ps at SS on placement estimates
   * - Global route
     - 8 minutes
     - 0 overflow; 1,213 hold cells, 51.3 ps (gate 1,800 and 57 ps); setup
       0.0 and hold +10.9 ps at SS
   * - Detailed route
     - 43 minutes
     - 13,360, 1,025, 440, 6 and 0 markers, 0 violations
   * - Repair
     - 47 minutes
     - round 1: setup at SS from -6.6 to +5.1 ps, hold at SS from -7.7 to
       +10.5 ps, 163 changed instances, 179 nets routed again in 26
       minutes with 0 violations; round 2 changed nothing
   * - Hold patch, final stage, GDS
     - 9 minutes
     - no endpoint left to patch; setup +5.1 ps at SS, hold +4.1 ps at FF

The tree passed both of its gates, so the detailed route ran as ``make``
means it to; no stage was taken past a gate.

First sign-off: four pins over the slew limit
---------------------------------------------

The make's first sign-off run of ``rre`` (18:35 to 19:23) ended::

   SIGNOFF FAIL rre (not signed off): 27 passed; failed: electrical; open: goals; not applicable: frozen, antenna, levels, faults, record
   fail slew/func/SS: 4 pins over; worst _074411_/A2 0.3824 ns (at most 0.32), _073412_/A2 0.3824 ns (at most 0.32)

The four pins are far loads of ``test_mode_buffered1405``, the net of
``test_mode``'s port buffer at (7.3, 2.7) um, whose loads reach (130, 7)
and (116, 119) um. The repair's own reports had counted them (``slew 4`` at
SS after every repair session) and left them: ``repair_design`` changes
nothing on a net that case analysis holds constant, which a session on the
final database with the sign-off constraints confirmed (no change, the same
four pins). The make was stopped (the ECO level's first route was waiting
for the lock), and ``flow/slew_patch.tcl`` added to the hold patch and to
each ECO round (commit ``754ba7d``): at SS, each net with a load over the
limit gets a BUFx6f for those loads halfway between its driver and their
centroid, in up to three passes, and the stage stops if a pin stays over
the limit. With the passes set to 0 by hand on the same database it
stopped as meant (``slew_patch: 4 pins over the slew limit at SS``, no
database written). A bar at 90% of the limit was tried first by hand and
dropped: it took 25 buffers on 11 nets and cost 54 ps of setup.

The make was then started again in a clean clone at ``754ba7d`` over the
same build (19:48): only the hold patch and what follows it ran again. The
patch put one buffer on that net (``slew_patch_117207`` at (54.3, 55.9) um),
routed its 2 nets again in 26 minutes with 0 violations, and left no
endpoint for a delay cell; setup stayed at +5.1 ps at SS.

Sign-off of rre
---------------

The second make's sign-off run (20:27 to 21:09)::

   SIGNOFF OPEN rre (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record
   fail bench_throughput_1p3us_gbps: 326.7 (at least 400) [open: ...]

Every check passes but the 1.3 us throughput goal, which ``signoff/pending``
lists as a miss (specification, section Tags and throughput). Electrical
now passes with the worst slew at 313.6 ps (SS). Figures (``--record``
wrote them to ``runs/signoff.csv``)::

   bench_throughput_gbps=412.7 bench_packet_cycles=65 bench_throughput_1p3us_gbps=326.7 synth_cells=61725
   die_area_um2=69293 core_area_um2=66961 cell_area_um2=10422 wire_length_um=7.862e+05 power_mw=127.61
   period_ns=0.909 setup_slack_ns=0.005113 hold_slack_ns=0.004122 timed_endpoints=58947 exceptions=13
   excepted_endpoints=348 max_delays_ns=0.9

IR drop 2.301% (16.1 mV) on VDD at ``macro_clock_pin_15`` and 1.377% on
VSS; clock pin slew at TT 32.0 ps; port registers within 30.3 ps of the
mean clk arrival at SS (limit 45.45 ps); mutants 27 of 30 and 18 of 20 with
the five known survivors.

The own scripts of ``rre`` in the same make::

   rre: SIGNOFF OPEN rre (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record; own scripts: 1 of 13 failed (recovery-targets)

``recovery-targets`` failed because ``scripts/cell_classes.tcl`` found five
instances that fit no class: the four ``clktap`` buffers of the tree
stage's gate taps and the slew patch's buffer. Both got a class (commit
``d3b8765``) and ``make recovery-targets`` was run again by hand on the same
final database: every target passes (1,257 hold cells against 2,000,
68,750 cells without the 2,650 spares and ties against 70,000, mean clk
arrival 476.0 / 357.2 / 289.6 ps at SS / TT / FF against 1.0's 476.0 /
357.8 / 291.1). ``make cell-classes-test``, which the make does not run,
then failed on two of its cases, written before the spare cells existed;
they now count the stage's own spares first (commit ``ec625b6``) and pass
3 of 3 on this database. The other twelve own scripts passed in the make
(scan shift of 16 chains with its three cases, the four-state simulation,
the cell mix at 68,750 cells and 3.5% SLVT, the final floorplan check with
its seven cases, the latency bound of 7 cycles and its two cases, the tree
gates at 1,144 and 1,213 hold cells, their two cases, and the recovery
targets' six cases).

``make cell-classes`` on the final database: 45,046 logic, 12,874 scan
flops, 6 flops without scan, 29 clock gates, 401 gate copies, 3 trunk
buffers, 1,932 tree buffers, 297 balance buffers, 30 SRAM clock buffers,
4 gate tap buffers, 1,257 hold cells, 5,353 repair buffers, 1,437 port
buffers, 81 tie cells and 2,650 spare cells and ties: 71,400 cells without
macros, taps and fill.

The ECO level
-------------

The ECO of ``rre_eco`` ran in the same make beside the sign-off of ``rre``
(its route waiting for the lock until 21:09). Round 1 swapped the 9 banned
instances and repaired setup at SS from -6.3 to +5.7 ps at the new
capacitance (8 slew misses at SS were repaired by ``repair_design``; the
slew step found none left); 41 changed instances (9 swaps, 29 resized for
setup, 3 buffers for slew), whose 6 nets routed again in 27 minutes with 0
violations. Round 2 changed nothing. Its list was copied to
``eco/changed_instances.tsv`` while its sign-off run waited for the lock,
and the command's frozen check on that build (``--only frozen``) passed
every kept item with 0 cells moved and refused only 1.0's exception, which
matched no change, so the ``[frozen]`` table lost its exception (commit
``fc78605``; the clean clone of the make was brought to it before the run).

Its sign-off run in the same make (21:57 to 22:40)::

   rre_eco: SIGNOFF OPEN rre_eco (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record; own scripts: 9 of 9 passed

``power_mw`` 128.17 (goal at most 131.0), setup +5.7 ps and hold +4.3 ps,
IR drop 2.30%, clock pin slew 32.9 ps at TT; frozen: 3 cells added, 38
resized, 0 moved, 6 nets rerouted. Both levels' ``--record`` figures are in
``runs/signoff.csv``.

Times and what was not run
--------------------------

The stages of ``rre`` to GDS took 2 hours 13 minutes (16:21 to 18:35); the
last make (19:48 to 22:42) took 2 hours 54 minutes for the slew patch, the
final stage, both sign-off runs, the ECO and the own scripts. The whole
``make signoff`` was not timed in one piece. No ``signoff run --release``
was run. No whole make has run since the cell class fix, so
``recovery-targets`` stands in ``signoff/pending``.
