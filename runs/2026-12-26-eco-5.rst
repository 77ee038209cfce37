Eco-5: the ECO of rre_eco inside the make signoff of backend-12
===============================================================

``eco-5`` is the second half of ``backend-12``'s ``make signoff
SIGNOFF_ARGS=--record`` (a clean clone at ``6b0b761``, empty build folder,
8 threads, 3 for the repair sessions): the updated kit, the ECO stage on
``backend-12``'s final database (equal byte for byte to ``backend-11``'s),
its GDS, the sign-off run of ``rre_eco``, its own scripts and its hand-off
views, all by that one make. ``6b0b761`` holds ``eco-4``'s changed-instance
list and ``[frozen]`` exception, so this run asks whether the ECO repeats.

The same databases as eco-4
---------------------------

``make kit-update`` derived the same 36 banned cells and scaled the same
capacitance rows (M1 to M3 by 1.10, M4 to M7 by 1.06). Each step of the
ECO printed the figures of ``eco-4`` (see its record): 10 banned instances
in the frozen database (one ``AOI221x1``, two ``AOI211x1``, seven
``OAI22x1``, all SLVT, each swapped for its LVT twin); the new capacitance
costs 19.2 ps of setup at SS before repair (+3.9 to -15.3 ps) and puts 4
pins over the slew limit; round 1 made 32 changes and marked 1,052 nets for
routing again; the router ended clean after four iterations (714, 30, 13,
0 markers, 39 minutes against 33, peak 32.5 GB); round 2 found nothing to
change, at setup +6.1 ps and hold +8.9 / +11.0 / +4.5 ps (SS / TT / FF) on
round 1's extraction.

The ECO's final database, netlist and DEF equal ``eco-4``'s byte for byte
(SHA-256 ``b5b079ca``, ``82ea610b``, ``f5e7c641``), and its changed-instance
list equals the committed ``eco/changed_instances.tsv``.

Times: the kit update and the ECO's first repair round from 02:58 to 03:09
(beside the release run of ``rre``), the detailed route from 03:13, held
stopped until 03:28 while that release run ended, to 04:08, round 2 to
04:25, the GDS at 04:25.

Sign-off inside the make
------------------------

The sign-off command inside the same ``make signoff``, at ``6b0b761``::

   SIGNOFF PASS rre_eco: 30 passed; not applicable: antenna, levels, faults, record

It ran from 04:26 to 05:23. Each check gave the items and figures of
``eco-4``'s run, apart from the two that failed there on files committed
from ``eco-3``: ``rebuilt`` now passes 2 of 2 (the committed list equals
the one just built) and ``frozen`` 8 of 8, with the one exception that
``[frozen]`` lists (``rebuffer16658``, resized and moved 0.324 um by
legalization). Setup +6.1 ps (SS), hold +8.9 / +11.1 / +4.5 ps (SS / TT /
FF), clock pin slew 44.7 ps at TT, IR drop VDD 2.34%, power 137.30 mW, drc
0 violations, lvs 7 of 7, routing 7 of 7 on the updated LEF, gatesim 24 of
24. Its ``--record`` wrote the same 15 figures, so ``runs/signoff.csv`` is
unchanged.

The ECO's ``final.spef`` differs from ``eco-4``'s only in its date line,
and its ``final.gds`` only in 198 date records (read as for ``backend-12``).

The level's own scripts ran in the make after its sign-off run, and the
make ended at 05:44 with the verdict script's two lines::

   rre: SIGNOFF PASS rre: 29 passed; not applicable: frozen, antenna, levels, faults, record; own scripts: 9 of 9 passed
   rre_eco: SIGNOFF PASS rre_eco: 30 passed; not applicable: antenna, levels, faults, record; own scripts: 7 of 7 passed

(the kit-update script with its broken kits rejected; no banned master
among 977,857 instances of the final database, and a planted
``AOI211x1_ASAP7_75t_SL`` rejected; 73,206 cells on the final database;
the final floorplan check with its planted cases rejected; scan shift of 16
chains with 0 wrong bits; every hand-off view of the level written, one
session a corner for the Liberty views, ``clk`` latency 324.0 to 500.5 ps
at SS, as in ``eco-4``.) This is the run that signs off release 1.0 at
``6b0b761``, with ``backend-12``.

The command with its release bars (``signoff run signoff/rre_eco.toml
--release``) was started by hand on this build once the make's sign-off run
had ended (05:23), beside the level's own scripts; it ended at 06:24::

   SIGNOFF PASS rre_eco: 31 passed; not applicable: antenna, levels, faults

On ``eco-4``'s build, whose ECO
database is equal byte for byte, with the same committed configuration,
changed-instance list and ``runs/signoff.csv``, it gave ``SIGNOFF PASS
rre_eco: 31 passed``.

The whole ``make signoff`` took 7 hours 5 minutes (22:39 to 05:44), against
6 hours 2 minutes for ``backend-11``, the same work: its detailed routes
ran slower on the machine (48 minutes against 38 for the flow's, 36 against
28 for the repair's, 39 against 33 for the ECO's), a scratch make ran beside
its first 30 minutes (see the ``backend-12`` record), and the ECO's route
was held 15 minutes for the release run of ``rre``.
