Backend-13 and backend-14: the first release 1.1 flow
=====================================================

``backend-13`` is the first whole flow of ``rre`` with the release 1.1
tree, the scan reorder by leaf arrival, the frozen outline and the spare
cells: ``make signoff-rre`` from a clean checkout at commit ``a081614``,
8 threads, 3 for the repair sessions. Its hold patch crashed the timer at
FF (below) and ran again with the fixed ``flow/patch.tcl`` of commit
``02d5e71``, copied into the checkout; the run is otherwise at
``a081614``. It ran before the tree gates and the repair and ECO changes
were in the flow, and its tree still had the SRAM clock scheme of trial
``G1``. ``backend-14`` is the flow at commit ``d445f1d`` (the SRAM pin
buffers, the leaf buffers of far registers and the delay cells on the data
inputs) through global route, to judge the tree that the next whole run
will route. Its tree failed the hold gate, so its global route was run by
hand past ``make``.

Neither run signs off release 1.1. ``rre_eco`` was not rebuilt, the
committed changed-instance list and ``[frozen]`` exception are still 1.0's,
and no whole ``make signoff`` has run with the 1.1 flow.

Times
-----

``backend-13``, stage by stage (the restarts aside): synthesis to the scan
chains 9 minutes, tree 10, global route 8, detailed route 34 (13,983,
960, 428, 1 and 0 markers, against 38 to 48 minutes in 1.0), repair 40 (one
round with a route of 23 minutes, a second round with no change), hold
patch 25 (its route 20), final stage and GDS 2. That is 2 hours 8 minutes
to GDS, against 2 hours 10 minutes in ``backend-11``.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0 (``backend-11``)
     - ``backend-13``
     - ``backend-14`` (to global route)
   * - ``power_mw``, sign-off, workload at TT
     - 136.7
     - 128.25
     - not routed
   * - Hold cells at the tree / global route / final
     - 2,878 / 3,198 / 3,299
     - 2,464 / 2,840 / 2,850
     - 1,961 / 2,259 / not routed
   * - Cells, spares and their ties aside (final)
     - 73,202
     - 70,365 (73,015 with 2,650 spares and ties)
     - 69,762 at global route
   * - Clock tree, balance and trunk buffers
     - 2,165, 1,411, none (930 dummy loads)
     - 1,848, 268, 2 (no dummy loads)
     - as ``backend-13``, 271 balance buffers, 1 more leaf buffer
   * - Mean clk arrival, final, SS / TT / FF (ps)
     - 476.0 / 357.8 / 291.1
     - 485.3 / 365.6 / 297.8
     - 500.7 / 376.6 / 305.8 at the tree
   * - Spread of the clk registers, final, SS / TT / FF (ps)
     - 79.1 / 62.1 / 52.0
     - 73.3 / 64.8 / 60.9
     - 
   * - Worst clock pin slew at TT, tree / global route (``make tree-gate``)
     - 54.2 / not run
     - 341.2 / 186.8 (SRAM clock pins)
     - 51.7 / 47.9
   * - Setup at SS after global route
     - +0.5
     - +0.2
     - +1.1
   * - Global route overflow
     - 0
     - 0
     - 0

The hold cells of ``backend-14`` at global route split into 868 on scan
links, 400 on inputs (800 in 1.0), 844 between gated and free registers,
145 on SRAM write data (35 in 1.0) and 2 others. Hold cells, cells and
the tree's hold gate stay open (``signoff/pending``).

Causes and fixes in this run
----------------------------

* The SRAM clock buffer beside its tap drove the whole wire to the macro,
  and the macro pins read up to 341 ps of slew at TT at the tree stage
  (``make tree-gate`` on ``backend-13``'s tree database). ``backend-14``
  has a second buffer at each macro pin and reads 51.7 ps worst.
* The hold patch found two endpoints at FF (``u_ingress.g_skid[0]`` and
  ``[1]``, ``data[483]``, at +0.6 and +1.7 ps) and crashed the timer
  (signal 11 in ``sta::Path::vertex``) reading the second path after the
  first delay cell went in. The patch now reads every endpoint before it
  inserts; run again, it added the two cells and routed them clean.
* The mean arrival lands 9.3, 7.8 and 6.7 ps above 1.0's at SS, TT and FF,
  inside the 10 ps window at each corner, because the second trunk
  ``BUFx12`` overshot the target by 5.5 ps. The trunk now chooses the master
  of its last stage.

Sign-off
--------

``signoff run signoff/rre.toml -j 8`` on ``backend-13``'s build (17:32 to
18:05)::

   SIGNOFF FAIL rre (not signed off): 26 passed; failed: grid, ir, clocks, record; not applicable: frozen, antenna, levels, faults

* ``grid``: 4,268 supply pins of the 2,134 tree buffers on no supply net,
  and so ``ir``, which cannot count their current. The tree stage fixed its
  buffers (``dont_touch``) before ``global_connect`` ran, and
  ``global_connect`` skips fixed cells. The tree stage now connects the
  supplies first (commit ``50a11d4``).
* ``clocks``: ``u_ingress.count_cpl_landed_reg/CLK`` at 105.1 ps of slew at
  TT against 60 ps, the register that the tree builder left 63 um out on a
  net of tree buffers. Such registers now get a leaf buffer of their own,
  and ``backend-14``'s tree reads 51.7 ps worst at the tree stage.
* ``record``: power and cell area moved from the recorded 1.0 figures
  (128.25 against 136.72 mW, 10,553 against 10,796 um2); the run was not
  made with ``--record``.
* Setup and hold pass at every corner and mode (``slack``, 39 of 39), as do
  drc, lvs, routing, gatesim, equivalence and the goals. This configuration
  predates the power goal; 128.25 mW is under its 130.0.

Power by group, sign-off's figure grouped by ``make power-groups``:

.. list-table::
   :header-rows: 1

   * - Group, mW
     - Release 1.0
     - ``backend-13``
   * - Clock tree buffers
     - 13.741 (2,165)
     - 9.586 (1,848)
   * - Balance buffers
     - 4.895 (1,411)
     - 0.879 (268)
   * - Dummy loads and trunk buffers
     - 0.353 (930)
     - 0.025 (2)
   * - SRAM clock and gate delay buffers
     - 0.327
     - 0.378
   * - Gate copies and clock gates
     - 0.613
     - 0.616
   * - Flops
     - 16.443
     - 16.512
   * - Hold cells
     - 0.431 (3,299)
     - 0.376 (2,850)
   * - Other repair and port buffers
     - 5.542
     - 5.527
   * - Logic
     - 6.637
     - 6.632
   * - Macros, both figures, and leakage
     - 87.734
     - 87.724
   * - Total
     - 136.715
     - 128.254

The 1,848 tree buffers draw 9.59 mW, where 1.0's 2,165 ``BUFx12`` drew
13.74 mW; 1.0's 757 buffers of the deepest level alone drew 5.61 mW. The hold cells of the final database split into
884 on scan links, 957 on inputs, 910 between gated and free registers,
90 on SRAM inputs and 9 others (``make hold-classes``); ``backend-14``'s
input buffers take the input class to 400 at global route.

Layout
------

.. figure:: backend-13-layout.png

   The final layout of ``backend-13`` (``reports/layout.png``, written by
   ``flow/layout_png.py`` from the GDS).

.. figure:: backend-13-spares.png

   The placement of ``backend-13``'s final database with the 700 spare
   cells and their 1,950 tie cells in red (``flow/placement_png.py`` with
   ``spares=spare_``): 27 clusters in the west region, 11 in the south strip
   and 12 in the east, none in the macro array, its channels or the
   thermal keep-out.
