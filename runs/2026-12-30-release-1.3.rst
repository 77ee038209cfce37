Release-1.3: the make signoff on backend-18's build
===================================================

``release-1.3`` is one ``make signoff SIGNOFF_ARGS=--record`` in a clean
clone at ``24d16a8``, at the pinned 8 threads, over the build folder of
``backend-18``. Release 1.3 is the RTL of release 1.2, unchanged, laid out
by the flow of ``3fbab11`` (the trunk trim of the hold patch and the
in-place ECO of ``rre_eco``). ``backend-18`` built every stage of both
levels from an empty build folder at ``93d54a9``; between that commit and
``24d16a8`` only the documents, the run records and the committed ECO list
changed. Every stage was therefore taken by its content digest, and only
the tree gates, the sign-off runs, the own scripts and the hand-off views
ran. The make started at 14:20 and ended at 16:32 (2 hours 12 minutes).

The make's verdict lines::

    rre: SIGNOFF OPEN rre (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record; own scripts: 13 of 13 passed
    rre_eco: SIGNOFF OPEN rre_eco (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record; own scripts: 9 of 9 passed

At each level the only open item is the 1.3 us throughput goal, listed as
missed in ``signoff/pending`` (329.8 Gb/s against 400). Every other check of
the sign-off command passed, among them bench 16 of 16, gatesim 24 of 24,
coverage, mutants, equiv, rtl, crossings, electrical 13 of 13, slack 39 of
39, clocks 16 of 16, ir, drc, lvs and routing, and at ``rre_eco`` frozen 7
of 7 with 0 changes in ports, logic, clock tree, placement, pins, pin order
and outline. Release 1.3 is therefore not signed off: only ``SIGNOFF PASS``
is, and the goal cannot be met by any policy for freeing tags on this
traffic (specification, section Tags and throughput).

Figures
-------

As ``--record`` wrote them to ``runs/signoff.csv`` (committed with this
record), and as the sign-off's report gave them:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``release-1.2``, ``rre``
     - ``release-1.3``, ``rre``
     - ``release-1.3``, ``rre_eco``
   * - Setup slack, sign-off
     - +8.6 ps
     - +8.4 ps
     - +5.5 ps
   * - Hold slack, sign-off
     - +4.1 ps
     - +4.1 ps
     - +4.0 ps
   * - ``power_mw``
     - 128.18
     - 128.18
     - 128.77
   * - Bench throughput at 1.0 us
     - 422.5 Gb/s
     - 422.5 Gb/s
     - 422.5 Gb/s
   * - Bench throughput at 1.3 us (goal 400)
     - 329.8 Gb/s
     - 329.8 Gb/s
     - 329.8 Gb/s
   * - 4 KB packet, first to last beat
     - 65 cycles
     - 65 cycles
     - 65 cycles
   * - Cells after synthesis
     - 62,088
     - 62,088
     - 62,088
   * - Cell area
     - not read
     - 10,460.3 um2
     - 10,462.1 um2
   * - Wire length
     - not read
     - 800.0 mm
     - 800.0 mm
   * - Mean clk register arrival at SS / TT / FF (clocks)
     - 488.2 / 368.1 / 300.5 ps
     - 474.8 / 356.3 / 289.6 ps
     - not read
   * - Port register skew, clk, SS (at most 45.45 ps)
     - not read
     - 34.7 ps
     - 35.5 ps
   * - Clock skew, all registers
     - not read
     - 90.6 ps
     - 91.9 ps
   * - Clock pin slew at TT (at most 60 ps)
     - not read
     - 35.2 ps
     - 36.1 ps
   * - Static IR drop, VDD / VSS (at most 2.5%)
     - not read
     - 2.26% (15.8 mV) / 1.63%
     - 2.26% (15.9 mV) / 1.65%
   * - Line / branch coverage
     - not read
     - 100% / 99.5% (440 of 442)
     - 100% / 99.5%
   * - Mutants caught, all / control
     - not read
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20

"Not read" marks a figure that the record of ``release-1.2`` did not give
and that was not looked up for this table. The ``release-1.2`` arrivals are
those of its failed own script recovery-targets.

The mutant run's four survivors were 14 (the tag table's write clock
inverted), 21 (the reset term of the live bits' clear stuck at 1), 93
(the issue of tag 83 no longer winning over its free) and 102 (the bank of
``at_correct`` taken as 1 in ``bank_busy``). The verification notes give
the reason for the first, third and fourth, and for a reset mutant of the
live bit of tag 56. The sign-off's text for mutant 21 names no tag, so
whether it is that same mutant was not established.

Own scripts
-----------

``rre``, 13 of 13 passed. Among their lines::

    cell_mix: build/flow/final.odb: 69171 cells, 1.38 of the planned 50000; 14 macros, 916184 taps and fillers, 2650 spare and tie cells
    cell_mix: LVT 21936, RVT 43631, SLVT 3604 (5.2% of cells, limit 35%)
    latency_bound: passes, 7 cycles at most against a limit of 7
    recovery_targets: hold cells 1170, at most 2000: passed
    recovery_targets: cells 69171 without spares and their ties (2650), at most 70000: passed
    recovery_targets: mean arrival at SS 474.8 ps, release 1.0 476.0 ps: passed
    recovery_targets: mean arrival at TT 356.3 ps, release 1.0 357.8 ps: passed
    recovery_targets: mean arrival at FF 289.6 ps, release 1.0 291.1 ps: passed
    scan_shift: 12878 scan flops on 16 chains, 150 spare flops left out
    handoff: ss clk latency min 297.9 max 523.0 ps

``rre_eco``, 9 of 9 passed. Among their lines::

    check_banned: build/eco/final.odb passes, none of 987982 instances is one of the 36 banned cells
    check_changes: build/eco/final.odb passes, all 45 instances of build/eco/changed_instances.tsv (46 lines) as listed
    cell_mix: build/eco/final.odb: 69189 cells, 1.38 of the planned 50000; 14 macros, 916129 taps and fillers, 2650 spare and tie cells
    handoff: ss clk latency min 302.3 max 530.5 ps

The ECO list has 46 rows on 45 instances, since one added buffer was
resized in the second round (run record "Backend-18"). The message of
``24d16a8`` calls them 46 changed instances; 45 is the count.

What was not done
-----------------

* This run judged ``backend-18``'s build, which ``make`` built from an
  empty build folder. It did not rebuild the layout; the tree stage does
  not repeat byte for byte at 8 threads, so a rebuild from an empty folder
  may give another layout, which this run does not vouch for.
* The whole ``make signoff`` from an empty build folder on this machine
  takes about 9 hours: 4 hours 45 minutes for ``rre`` to GDS and 2 hours 6
  minutes for the ECO level (``backend-18``), then this run's 2 hours 12
  minutes. It was not run in one piece.
* ``signoff/pending`` still names run ``release-1.2`` for the 329.8 Gb/s
  figure, which this run gave again; it was left as judged.
