Release-1.1: one make signoff with every own script passing
===========================================================

``release-1.1`` is one ``make signoff SIGNOFF_ARGS=--record`` in a clean
clone at ``78455be``, at the pinned 8 threads, over the build folder of
``backend-16``. Between ``fc78605``, the commit of ``backend-16``'s ECO
level, and ``78455be`` only the run records, the README, the specification
and ``signoff/pending`` changed, so every stage of both levels was taken by
its content digest and only the sign-off runs, the own scripts and the
hand-off views ran. The make took 5,825 s (01:13 to 02:51).

The verdicts
------------

::

   rre: SIGNOFF OPEN rre (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record; own scripts: 13 of 13 passed
   rre_eco: SIGNOFF OPEN rre_eco (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record; own scripts: 9 of 9 passed

The only open item of each level is the 1.3 us throughput goal, a listed
miss in ``signoff/pending`` (326.7 Gb/s against 400). ``recovery-targets``,
which failed in ``backend-16``'s make for want of two cell classes, passed
in this one::

   recovery_targets: hold cells 1257, at most 2000: passed
   recovery_targets: cells 68750 without spares and their ties (2650), at most 70000: passed
   recovery_targets: mean arrival at SS 476.0 ps, release 1.0 476.0 ps: passed
   recovery_targets: mean arrival at TT 357.2 ps, release 1.0 357.8 ps: passed
   recovery_targets: mean arrival at FF 289.6 ps, release 1.0 291.1 ps: passed

Its row in ``signoff/pending`` was removed after this run. The other own
scripts of ``rre`` passed as in ``backend-16`` (scan shift of 16 chains of
12,874 flops with its three cases, the four-state simulation, the cell mix
at 68,750 cells and 3.5% SLVT, the final floorplan check and its cases, the
latency bound of 7 cycles, the tree gates at 1,144 and 1,213 hold cells and
their cases, the hand-off views). Those of ``rre_eco`` passed 9 of 9: no
banned cell among 988,871 instances, all 41 instances of
``eco/changed_instances.tsv`` as listed, and the scan shift, floorplan and
cell-mix checks on its final database.

Every figure that ``--record`` wrote equals ``backend-16``'s, so
``runs/signoff.csv`` is unchanged: power 127.61 and 128.17 mW, setup +5.1
and +5.7 ps at SS, hold +4.1 and +4.3 ps at FF, IR drop 2.30% on VDD,
workload 412.7 Gb/s and 326.7 Gb/s at 1.3 us, mutants 27 of 30 and 18 of 20.

The 1.3 us goal
---------------

Neither level can give ``SIGNOFF PASS`` while the 1.3 us goal stands. No
policy for freeing the 128 tags meets it on the workload's traffic with the
lines that the segmenter reads for each packet: a tag carries at most 8
lines and is held for at least the 1,430-cycle round trip, so at most 1,024
lines land in any 1,430 cycles, and the workload's lines carry 63.2 payload
bytes on average (878,392 bytes in 13,889 lines in this run's
``workload_1p3us``). That bounds the figure at 398.6 Gb/s even if a tag were
freed in the cycle that its last line lands.
The specification, section Tags and throughput, gives the derivation.

Not run
-------

* ``signoff run --release`` was not run: its bars allow nothing open, and
  the 1.3 us goal is open at both levels.
* No stage was rebuilt in this make.

A make from an empty build folder
---------------------------------

A second ``make signoff SIGNOFF_ARGS=--record`` in a clean clone at
``78455be``, over an empty build folder, started at 02:51 to rebuild every
stage and time the whole make in one piece. Synthesis, floorplan, grid,
placement and scan chains gave ``backend-16``'s databases byte for byte
(``synth.v`` SHA-256 ``c084b36e``, ``scan.odb`` ``5227f417``). The tree
stage did not: its database differs from ``backend-16``'s in 2,129 of
42.6 MB, in the order of object lists, while its reports (1,144 hold cells,
47.7 ps, every corner's slack) are equal. A third run of ``flow/cts.tcl`` at
8 threads on the same scan database gave a third database (815 and 1,371
bytes from the other two), so the tree stage is not repeatable run to run at
a fixed thread count. Its cause was not looked for. The detailed route then
took another course (0 violations), and the first repair round ended at
setup +6.6 ps at SS against ``backend-16``'s +5.1 ps, hold +4.1 ps at FF in
both.

The make from an empty build ended after 17,415 s (4 hours 50 minutes,
02:51 to 07:42), with a CTS probe running beside it at low priority for
part of that time::

   rre: SIGNOFF FAIL rre (not signed off): 27 passed; failed: electrical; open: goals; not applicable: frozen, antenna, levels, faults, record; own scripts: 13 of 13 passed
   rre_eco: SIGNOFF FAIL rre_eco (not signed off): 28 passed; failed: rebuilt; open: goals; not applicable: antenna, levels, faults, record; own scripts: 9 of 9 passed
   fail slew/func/FF: 7 pins over; worst _085974_/A 0.3221 ns (at most 0.32), _085922_/A 0.322 ns (at most 0.32)
   fail eco/changed_instances.tsv: differs from build/eco/changed_instances.tsv

The other database from the tree stage on left seven pins 2 ps over the
slew limit at FF, and ``flow/slew_patch.tcl`` looks at SS alone. The ECO on
that database changed other instances than the committed list. Both
failures follow from the tree stage's run-to-run differences. They were not
diagnosed or repaired in this session: the slew patch should judge every
corner, and the tree stage should repeat. A probe of ``flow/cts.tcl`` under
``setarch -R`` (to test address randomization as the cause) wrote no
database and was stopped, so the cause is still open.
