Backend-15: the release 1.1 flow past its global-route gate
===========================================================

``backend-15`` is the flow at commit ``aa29609`` (the scan reorder by
shared clock path, trial ``T2``) from the tree stage on, with the repair
route's retry of commit ``d3bd02f`` (below). The stages up to the scan
chains were taken by their digests from ``backend-14``'s build, whose
inputs they share, and ``make`` rebuilt the rest at 8 threads (3 for the
repair sessions).

The tree passed its gate at the tree stage and failed it at global route
(1,825 hold cells against 1,800), so ``make signoff`` stopped ahead of the
detailed route, as the flow means it to. The run was then taken on past
that gate by hand, to measure the rest of the flow on this tree: ``make -o
build/flow/reports/tree_gate_groute.txt`` for the stages, then the sign-off
command and each own script as ``make signoff`` runs them, also with
``-o`` on that report (``tree-gate`` itself ran as it stands and fails).
It is therefore a trial and signs off nothing. The tree of the committed
flow (trial ``U8``, clock trials record) holds 1,527 hold cells at global
route and has not been routed.

Times
-----

Tree 12 minutes, its last session 1, global route 10, detailed route 37 (0
violations), repair 51 after a restart (below: round 1 with 199 changed
instances and a route of 26 minutes, round 2 with 2 and a route of 24),
hold patch 25 (6 delay cells, 10 nets), final stage and GDS 7.

The first repair round stopped after 30 minutes: its detailed route ended
with ``DRT-1231`` on ``u_staging.low_pair_data[301]_reg/SI``, a pin that
the round had not changed, without an access point. The route session of
every repair and ECO round (``flow/eco_route.sh``) now records such a pin,
takes its net's wires as well and runs the route again, up to five times;
in the restarted repair the second attempt routed clean.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (``backend-11``)
     - ``backend-15``
   * - Hold cells at the tree / global route / final
     - 2,878 / 3,198 / 3,299
     - 1,482 / 1,825 / 1,940
   * - Cells, spares and their ties aside, final
     - 73,202
     - 69,534 (72,184 with the 2,650 spares and ties)
   * - Worst clock pin slew at TT, tree / global route (``make tree-gate``)
     - 54.2 / not run
     - 52.8 / 46.5
   * - Setup at SS after global route
     - +0.5
     - +1.0
   * - Setup at SS and hold at FF, final stage (``func``)
     - +3.9 / +4.9 (sign-off)
     - +6.4 / +4.1
   * - Repair: changed instances, nets routed again, rounds
     - 
     - 199 and 303, then 2 and 4; hold patch 6 delay cells

The final hold cells and cells are those of ``make cell-classes`` below.

At global route the hold cells split into 966 between gated and free
registers (346 from the ingress input registers to its skid registers,
171 from the release's skid registers to its output registers, 183 between
two gates of the release's rotator), 409 on inputs, 372 on scan links and
76 on SRAM write data (``make hold-classes`` at that stage); the scan links
took 868 in ``backend-14``.

Sign-off
--------

``signoff run signoff/rre.toml -j 8 --record`` on the final database
(01:19 to 02:11)::

   SIGNOFF PASS rre: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures: ``power_mw`` 128.24 (goal at most 130.0), setup +6.4 ps and
hold +4.1 ps at the worst corners, 58,871 timed endpoints, cell area
10,476 um2. ``--record`` wrote them to this build's ``runs/signoff.csv``,
which is not committed: the committed file keeps release 1.0's figures.
The sign-off passes, but the tree failed its own gate at global route, so
this run names nothing.

The level's own scripts ran after it, one ``make -o
build/flow/reports/tree_gate_groute.txt CHECK`` each, as ``make signoff``
runs them::

   rre: SIGNOFF PASS rre: 29 passed; not applicable: frozen, antenna, levels, faults, record; own scripts: 13 of 13 passed

That count is not a pass of the tree gate: with ``-o`` on its global-route
report, ``make tree-gate`` found both reports current and ran nothing, while
the gate had failed at global route (1,825 hold cells against 1,800, the
report left as ``tree_gate_groute.txt.failed``). The other twelve ran
(``tree-gate-test`` with its two negative cases, ``recovery-targets`` with
the figures below, the scan shift and four-state simulations, the cell
mix, the floorplan check and its negative cases, the latency bound and its
cases, and the hand-off views of ``rre``).

The ECO level on the kit update was then built on this database
(``make -o`` as above, 01:19 to 03:27, its route waiting for the sign-off
run's lock): round 1 swapped the 10 banned instances, repaired setup at SS
from -10.7 to +5.1 ps and changed 52 instances, whose 25 nets routed again
in 32 minutes with 0 violations (the route of 1.0's first ECO round took
1,052 nets); round 2 changed 2 instances and routed 2 nets in 29 minutes.
54 changed instances in all. The ECO's repair reports 3 slew misses at SS
left after its electrical repair in both rounds (``slew 3`` in
``eco.out``), which no sign-off run has judged. ``rre_eco`` has no
sign-off run on this database: the run takes about 50 minutes and would
not have ended inside this session, and the committed changed-instance
list and ``[frozen]`` exception remain release 1.0's.

``make cell-classes`` on the final database (``scripts/cell_classes.tcl``):
45,139 logic, 12,872 scan flops, 1,940 hold cells, 5,511 repair buffers,
1,437 port buffers, 1,849 clock tree buffers, 271 balance buffers, 30 SRAM
clock buffers, 2 trunk buffers, 367 gate copies and 29 clock gates, 81 tie
cells, 2,650 spare cells and ties: 72,184 cells without macros, taps and
fill, 69,534 without the spares.

``make clock-arrivals`` and ``scripts/recovery_targets.sh`` on the same
database (run by hand with ``-o`` on the gate's report, as the stages
were): mean clk register arrival 484.2 / 365.7 / 298.2 ps at SS / TT / FF
(release 1.0: 476.0 / 357.8 / 291.1, so +8.2 / +7.9 / +7.1 ps, inside the
10 ps window), spread 83.1 / 67.1 / 59.3 ps; every recovery target passes
(1,940 hold cells against 2,000, 69,534 cells against 70,000).

Layout
------

.. figure:: backend-15-layout.png

   The final layout of ``backend-15`` (``reports/layout.png``, written by
   ``flow/layout_png.py`` from the GDS).
