Runs
====

One row per run that decided something. Slack is setup at SS unless noted,
in ps, with 5% OCV and 27 ps uncertainty. Area is the design area reported by
OpenROAD (cells and macros).

.. list-table::
   :header-rows: 1
   :widths: 11 13 10 10 12 12 9 8 15

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold (SS / FF)
     - Hold cells (tree / global route)
     - Overflow
     - DRC
     - Area (um2)
   * - ``trial-1``
     - placement
     - -189.2
     - -2,163.5
     - not timed
     - none
     - not routed
     - 
     - 35,763
   * - ``trial-2``
     - global route of the placement
     - -42.0
     - -197.6
     - not timed
     - none
     - none over 100%
     - 
     - 35,821
   * - ``backend-1``
     - global route, stopped
     - -1,227
     - -207,597
     - +30.3 / +8.4
     - not counted
     - 6 (M6)
     - 
     - 37,419 after the tree
   * - ``backend-2``
     - detailed route, stopped
     - -101 after the tree
     - -2,406
     - +9.2 / +3.8 after the tree
     - not counted
     - 0
     - 
     - 
   * - ``backend-3``
     - detailed route, stopped in iteration 1
     - -71.2 at global route
     - -9,511
     - -0.4 / -7.1
     - about 13,000 / not counted
     - 0
     - 22,117 after iteration 0
     - 37,873 at global route
   * - ``backend-4``
     - global route
     - -67.4
     - -1,564
     - -2.0 / -4.9
     - about 13,000 / not counted
     - 0
     - 
     - 37,770
   * - ``backend-5``
     - global route
     - -41.5
     - -3,669
     - +3.0 / -13.5
     - not counted
     - 0
     - 
     - 
   * - ``skid-1``
     - global route
     - -57.6
     - -137.9
     - +11.9 / -4.6
     - not counted
     - 0
     - 
     - 37,857
   * - ``scan-1``
     - placement, stopped
     - -96.9
     - -188.2
     - not timed
     - none
     - not routed
     - 
     - 35,933
   * - ``restitch-1``
     - clock tree
     - -61.2
     - -1,503
     - +8.5 / +6.1
     - not counted
     - not routed
     - 
     - 37,340
   * - ``backend-6``
     - GDS and whole sign-off run, route stopped after one iteration
     - -13.6 extracted (0.0 at global route)
     - -21.5
     - -1.6 / -8.1 extracted
     - 7,961 / 8,519
     - 0
     - 16,733 router markers
     - 37,407 at global route
   * - ``channels-1``
     - placement, rejected
     - -292.7
     - not kept
     - not timed
     - none
     - not routed
     - 
     - 36,217
   * - ``trial-7``
     - global route; route stopped in iteration 0
     - -0.7
     - -1.6
     - +23.3 / +9.8
     - 3,153 / 3,323
     - 0
     - 
     - 37,136
   * - ``balance-1``
     - clock tree, on the placement of ``trial-7``
     - +1.3
     - 0.0
     - +12.3 / +7.5
     - 3,185 / not routed
     - not routed
     - 
     - 
   * - ``backend-7``
     - detailed route, stopped in iteration 4
     - -22.7 at global route
     - -30.3
     - +16.2 / +9.2 at global route
     - 3,239 / 3,525
     - 0
     - 15,982 router markers after iteration 0, 9 after iteration 4
     - 37,246 at global route
   * - ``layers-1``
     - detailed route, 8 markers left after iteration 26
     - +0.3 at global route
     - 0.0
     - +11.7 / +9.3 at global route
     - 3,239 / 3,523
     - 0
     - 13,491 router markers after iteration 0, 8 (M4 spacing) from iteration 4 on
     - 37,245 at global route
   * - ``eco-1``
     - ECO repair and incremental global route; detailed route out of memory
     - +5.7 with changed nets estimated (-34.5 before repair)
     - 0.0
     - +5.2 / +4.0, changed nets estimated
     - 100 added by the ECO to the 8,519 of ``backend-6``
     - 
     - not routed
     - 
   * - ``backend-8``
     - whole sign-off run: SIGNOFF FAIL, 26 passed; gatesim, clocks, sdc failed
     - +7.4 (sign-off, every corner and mode)
     - 0.0
     - +7.0 / +4.2 (sign-off; TT +6.8)
     - 2,868 / 3,513, and 148 in the routed-database repair and patch
     - 0
     - 13,781 router markers after iteration 0, 0 after iteration 4 (29.4 min); drc and lvs pass
     - 37,164 at global route
   * - ``eco-2``
     - whole sign-off run of ``rre_eco``: SIGNOFF FAIL, 28 passed; clocks, sdc failed
     - +2.0 (sign-off; -9.3 at the new capacitance before repair)
     - 0.0
     - +4.1 (sign-off)
     - 7 added by the ECO
     - 0
     - 0 after the incremental route (32 min); drc and lvs pass
     - 
   * - ``backend-9``
     - whole sign-off run: SIGNOFF PASS, 29 passed
     - +4.4 (sign-off, every corner and mode)
     - 0.0
     - +5.4 / +4.1 (sign-off; TT +8.3)
     - 2,878 / 3,200, and 83 in the routed-database repair
     - 0
     - 13,966 router markers after iteration 0, 0 after iteration 4 (40 min); drc and lvs pass
     - 37,146 at global route
   * - ``eco-3``
     - whole sign-off run of ``rre_eco``: SIGNOFF PASS, 30 passed
     - +1.3 (sign-off; -11.0 at the new capacitance before repair)
     - 0.0
     - +4.0 (sign-off)
     - 3 added by the ECO
     - 0
     - 0 after the incremental route (24 min); drc and lvs pass
     - 
   * - ``backend-10``
     - ``make signoff-rre`` from a clean checkout: SIGNOFF PASS, 29 passed
     - +5.7 (sign-off, every corner and mode)
     - 0.0
     - +13.5 / +4.6 (sign-off; TT +9.8)
     - 2,878 / 3,198, and 89 in the routed-database repair
     - 0
     - 13,860 router markers after iteration 0, 0 after iteration 4 (42 min); drc and lvs pass
     - 
   * - ``backend-11``
     - ``make signoff`` of both levels from a clean checkout: SIGNOFF PASS, 29 passed; with ``--release``, 30 passed
     - +3.9 (sign-off, every corner and mode)
     - 0.0
     - +6.1 / +4.9 (sign-off; TT +8.5)
     - 2,878 / 3,198, and 95 in the routed-database repair
     - 0
     - 13,865 router markers after iteration 0, 0 after iteration 4 (38 min); drc and lvs pass
     - 
   * - ``eco-4``
     - ``rre_eco`` in ``backend-11``'s ``make signoff``: SIGNOFF FAIL, 28 passed (frozen and rebuilt, on files committed from ``eco-3``); release run with ``eco-4``'s files at ``e6ed863``: SIGNOFF PASS, 31 passed
     - +6.1 (sign-off; -15.3 at the new capacitance before repair)
     - 0.0
     - +8.9 / +4.5 (sign-off; TT +11.1)
     - 1 added by the ECO
     - 0
     - 0 after the incremental route of 1,052 nets (33 min); drc and lvs pass
     - 
   * - ``backend-12``
     - ``make signoff`` of both levels from a clean checkout at ``6b0b761``: every ``rre`` database equal to ``backend-11``'s byte for byte; SIGNOFF PASS, 29 passed; with ``--release``, 30 passed
     - +3.9 (as ``backend-11``)
     - 0.0
     - +6.1 / +4.9 (TT +8.5)
     - as ``backend-11``
     - 0
     - as ``backend-11`` (48 min); drc and lvs pass
     - 
   * - ``eco-5``
     - ``rre_eco`` in ``backend-12``'s ``make signoff`` at ``6b0b761``: every ECO database equal to ``eco-4``'s byte for byte; SIGNOFF PASS, 30 passed; release 1.0 with ``backend-12``
     - +6.1 (as ``eco-4``)
     - 0.0
     - +8.9 / +4.5 (TT +11.1)
     - 1 added by the ECO
     - 0
     - 0 after the incremental route of 1,052 nets (39 min); drc and lvs pass
     - 
   * - ``rebuild-1.0``
     - ``make flow`` from a clean checkout at ``6b0b761`` on a new machine: every database equal to ``backend-11``'s byte for byte; measured by class
     - as ``backend-11``
     - 
     - 
     - 2,878 / 3,198 (3,299 final)
     - 0
     - as ``backend-11``
     - 
   * - clock trials ``basefull`` to ``G9``
     - tree stage only, on ``rebuild-1.0``'s scan database
     - -24.3 after the tree (``G9``; 1.0 -32.9)
     - 
     - +16.2 / +10.0 (``G9``)
     - 2,042 (``G9``; 1.0 2,878)
     - not routed
     - 
     - 
   * - ``backend-13``
     - ``make signoff-rre`` at ``a081614`` (the patch of ``02d5e71``): the 1.1 tree and spares to GDS; SIGNOFF FAIL, 26 passed (grid, ir, clocks, record); 128.25 mW
     - +5.5 (sign-off)
     - 0.0
     - +13.7 / +4.7 (sign-off; TT +10.5)
     - 2,464 / 2,840 (2,850 final)
     - 0
     - 13,983 router markers after iteration 0, 0 after iteration 4 (34 min); drc and lvs pass
     - 10,553 cells (sign-off)
   * - ``backend-14``
     - the flow at ``d445f1d`` to global route; the tree's hold gate fails, global route run by hand past it
     - +1.1 at global route
     - 0.0
     - +17.1 / +8.3 at global route
     - 1,961 / 2,259
     - 0
     - not routed
     - 
   * - ``backend-15``
     - the flow at ``aa29609`` with the route retry of ``d3bd02f``; the tree's hold gate fails at global route, the rest run by hand past it
     - +6.4 (final stage)
     - 0.0
     - +19.9 / +4.1 (final stage)
     - 1,482 / 1,825 (1,940 final)
     - 0
     - 0 violations after detailed route (37 min)
     - 
   * - ``backend-16``
     - release 1.1: the RTL repairs of ``594cd12`` with the flow of ``754ba7d``; sign-off of both levels
     - +5.1 (sign-off)
     - 0.0
     - +10.5 / +4.1 (sign-off)
     - 1,144 / 1,213
     - 0
     - 0 violations after detailed route (43 min)
     - 36,558 (cells 10,422, macros 26,136)
   * - ``release-1.1``
     - ``make signoff SIGNOFF_ARGS=--record`` at ``78455be`` over ``backend-16``'s build, every stage by digest: SIGNOFF OPEN at both levels (only the listed 1.3 us goal), own scripts 13 of 13 and 9 of 9
     - +5.1 (sign-off; ``rre_eco`` +5.7)
     - 0.0
     - +10.5 / +4.1 (sign-off)
     - 1,144 / 1,213
     - 0
     - as ``backend-16``
     - 36,558 (cells 10,422, macros 26,136)
   * - ``backend-17``
     - release 1.2: the RTL repairs of ``490cdc4`` with the flow of ``988fd17`` (third start; the second failed the tree gate at global route, 59.7 ps)
     - +8.6 (flow)
     - 0.0
     - +4.4 / +4.1 (flow)
     - 966 / 1,125
     - 0
     - 0 violations after detailed route (39 min)
     - not read
   * - ``release-1.2``
     - ``make signoff SIGNOFF_ARGS=--record`` at ``2d7fca0`` over ``backend-17``'s build, every stage by digest: ``rre`` SIGNOFF OPEN (only the listed 1.3 us goal), own script recovery-targets failed (arrival); ``rre_eco`` SIGNOFF FAIL on frozen (3 cells moved)
     - +8.6 (sign-off)
     - 0.0
     - +4.1 (sign-off)
     - 966 / 1,125
     - 0
     - as ``backend-17``
     - not read
   * - ``backend-18``
     - release 1.2 with the trunk trim and the in-place ECO of ``3fbab11``, from an empty build folder at ``93d54a9``: ``rre`` to GDS, mean clk arrival 474.8 / 356.3 / 289.6 ps (SS / TT / FF); ECO level in place (45 instances, no start cell moved); judged in ``release-1.3``
     - +8.4 (flow)
     - 0.0
     - +4.2 / +4.1 (flow)
     - 966 / 1,125
     - 0
     - 0 violations after detailed route (84 min)
     - not read
   * - ``release-1.3``
     - ``make signoff SIGNOFF_ARGS=--record`` at ``24d16a8`` over ``backend-18``'s build, every stage by digest: SIGNOFF OPEN at both levels (only the listed 1.3 us goal), own scripts 13 of 13 and 9 of 9
     - +8.4 (sign-off; ``rre_eco`` +5.5)
     - 0.0
     - +4.1 (sign-off; ``rre_eco`` +4.0)
     - 966 / 1,125
     - 0
     - as ``backend-18``
     - 36,596 (cells 10,460, macros 26,136)

Records:

* ``trial-1`` and ``trial-2``: :doc:`2026-12-24-trial-placement`
* ``backend-1``: :doc:`2026-12-24-backend-first-pass`
* ``backend-2`` to ``backend-5``: :doc:`2026-12-25-backend-second-pass`
* ``skid-1``, ``scan-1`` and ``restitch-1``: :doc:`2026-12-25-rtl-freeze`
* ``backend-6``: :doc:`2026-12-25-backend-6`
* ``channels-1``, ``trial-7`` and ``balance-1``: :doc:`2026-12-25-closure-trials`
* ``backend-7`` and ``layers-1``: :doc:`2026-12-25-backend-7`
* ``eco-1``: :doc:`2026-12-25-eco-1`
* ``backend-8``: :doc:`2026-12-26-backend-8`
* ``eco-2``: :doc:`2026-12-26-eco-2`
* ``backend-9``: :doc:`2026-12-26-backend-9`
* ``eco-3``: :doc:`2026-12-26-eco-3`
* ``backend-10``: :doc:`2026-12-26-backend-10`
* ``backend-11``: :doc:`2026-12-26-backend-11`
* ``eco-4``: :doc:`2026-12-26-eco-4`
* ``backend-12``: :doc:`2026-12-26-backend-12`
* ``eco-5``: :doc:`2026-12-26-eco-5`
* ``rebuild-1.0``: :doc:`2026-12-27-release-1.0-measured`
* clock trials: :doc:`2026-12-27-clock-trials`
* ``backend-13`` and ``backend-14``: :doc:`2026-12-27-backend-13`
* ``backend-15``: :doc:`2026-12-27-backend-15`
* ``backend-16``: :doc:`2026-12-28-backend-16`
* ``release-1.1``: :doc:`2026-12-29-release-1.1`
* ``backend-17``: :doc:`2026-12-29-backend-17`
* ``release-1.2``: :doc:`2026-12-29-release-1.2`
* ``backend-18``: :doc:`2026-12-30-backend-18`
* ``release-1.3``: :doc:`2026-12-30-release-1.3`

Sign-off runs of the function group (``signoff run --only
lock,design,bench,coverage,mutants``):

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Throughput
     - 4 KB packet
     - Mutant survivors
   * - ``bench1`` (lock, design, bench)
     - PARTIAL, all passed
     - 432.9 Gb/s
     - 65 cycles
     - not run
   * - ``mut1`` (coverage, mutants)
     - PARTIAL, all passed
     - 
     - 
     - 10
   * - ``function2``
     - PARTIAL, all passed
     - 422.5 Gb/s
     - 65 cycles
     - 6
   * - ``skid-function`` (the frozen RTL)
     - PARTIAL, all passed
     - 422.5 Gb/s
     - 65 cycles
     - 6
   * - ``function3`` (the CI rehearsal at ``ffbded7``, with the new reset, R12 and tag cases)
     - PARTIAL, all passed
     - 422.5 Gb/s
     - 65 cycles
     - 5
   * - ``ci-function`` (the bench with the context write, second reset and 1.3 us runs, before ``e82df28``)
     - FAIL on the listed 1.3 us goal alone (``--only`` with goals), all else passed
     - 412.7 Gb/s (1.3 us: 326.7)
     - 65 cycles
     - 5
