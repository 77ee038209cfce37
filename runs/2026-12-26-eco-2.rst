Eco-2: the ECO of rre_eco on the routed database of backend-8
==============================================================

``eco-2`` runs the ECO stage (``make eco``, ``flow/eco_rounds.sh``) at
``4cf350e`` on the final database of ``backend-8``, with the updated kit
built by ``make kit-update`` (36 banned cells derived from the installed
Liberty and LEF; wire capacitance 10% up on M1 to M3 and 6% on M4 to M7 in
the technology LEF, the layer table and the extraction rules). Each session
times one corner on the extraction at the new capacitance.

First round
-----------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS / TNS at SS (ps)
     - Hold WNS (ps)
     - Slew misses
   * - ``backend-8`` final, kit capacitance (sign-off)
     - +7.4 / 0.0
     - +7.0 (SS), +4.2 (FF)
     - 0
   * - The same layout at the new capacitance
     - -9.3 / -35.8
     - +9.6 (SS)
     - 6
   * - 10 banned instances swapped
     - -9.3 / -37.8
     - +9.6 (SS)
     - 6
   * - Repaired at SS (changed nets estimated)
     - +5.1 / 0.0
     - +9.6 (SS)
     - 0
   * - Hold at TT, FF
     - 
     - +8.2 (TT), +1.3 to +4.1 (FF)
     - 0

The frozen database holds 10 banned instances: ``AOI221x1``, ``AOI211x1``
and ``OAI22x1`` in SLVT, each swapped in place for its LVT twin of the same
footprint and pins (no wire changes). The new capacitance costs 16.7 ps of
setup at SS before any swap and puts six pins over the slew limit; the
swaps cost 2 ps of TNS more. The round changed 36 instances (10 swaps,
5 for slew, 13 for setup at SS, 7 hold cells at FF, 1 moved by
legalization) and 46 nets to route again.

Its incremental detailed route waited for the sign-off run of
``backend-8`` (the two do not fit in the machine's 48 GB together), then
routed the 46 changed nets clean in 32 minutes at 8 threads, with its
antenna check, fill, views and extraction at the new capacitance. The
second round was stopped while extracting, for time, so this ECO is the
first round alone; ``make eco`` at this commit would run the second round
too. ``[frozen]`` in ``signoff/rre_eco.toml`` now excepts the one start
cell that moved (``place11116``, a buffer widened for setup at SS and moved
by legalization), and ``eco/changed_instances.tsv`` is this round's list.

Sign-off
--------

``make eco-gds`` and ``make eco-signoff SIGNOFF_ARGS=--record`` at
``1a100ac`` judged the ECO's final database:

::

   SIGNOFF FAIL rre_eco (not signed off): 28 passed; failed: clocks, sdc; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Check
     - Result
     - Figures
   * - frozen
     - PASS
     - 8 of 8; placement allows the 1 excepted change
   * - rebuilt
     - PASS
     - 2 of 2: the pin order equals ``rre``'s, the changed-instance list
       equals the committed one
   * - slack, electrical, corners
     - PASS
     - 39 of 39, 13 of 13, 14 of 14; setup +2.0 ps, hold +4.1 ps
   * - gatesim
     - PASS
     - 24 of 24
   * - drc, lvs, routing
     - PASS
     - 3 of 3, 7 of 7, 7 of 7
   * - rtl, equiv, bench, coverage, mutants, structure, design, crossings,
       placement, macros, parasitics, grid, ir, power, exceptions,
       constrained, goals, lock, size
     - PASS
     - power 137.42 mW
   * - clocks
     - FAIL
     - 14 of 16: 35 clock pins over 60 ps at TT, worst 101.1 ps at
       ``u_ingress.look_live_reg/CLK``
   * - sdc
     - FAIL
     - 21 of 23: the scan ports carry 0 ns of input and output delay in mode
       func

``runs/signoff.csv`` holds the 15 figures of this run beside those of
``backend-8``. The sign-off command took 48 minutes.

At the new capacitance the ECO meets setup and hold at every corner and
mode (``slack`` 39 of 39). ``gatesim`` passes all 24 items here, where the
final netlist of ``backend-8`` failed the 12 runs from its seed-1 start
state: the two netlists differ by the ECO's cells, which again changes the
order of the simulator's random start values. The clock slew misses are
those of ``rre`` (the ECO keeps the clock tree), a little worse at the new
capacitance (101.1 ps against 96.8).

The level's own scripts ran after the command in the same
``make eco-signoff``. Those that had ended when this record was written:

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Script
     - Result
     - Figures
   * - ``kit-update-test``
     - PASS
     - the clean kit gives 36 banned cells; a missing LEF cell, extraction
       rule table, layer RC, Liberty cell and routing layer are each
       rejected
   * - ``eco-banned``, ``eco-banned-test``
     - PASS
     - none of the ECO database's instances is a banned cell; a planted
       ``AOI211x1_ASAP7_75t_SL`` is rejected
   * - ``eco-cell-mix``
     - PASS
     - 73,761 cells (1.48 times the planned 50,000), SLVT 4.3%

   * - ``eco-check-floorplan``
     - PASS
     - the ECO database keeps the floorplan's pins, macros, keep-out and
       routing layers
   * - ``eco-scan-shift``
     - PASS
     - 16 chains of the ECO netlist, 256 bits each, 0 wrong

   * - ``eco-handoff``
     - PASS
     - GDS, LEF abstract, netlist, pin order, SPEF at the new capacitance,
       SDC per mode and Liberty per corner of ``rre_eco``, one session each

A weakness seen after the run and not yet looked into: the level's SPEF
files have the same size as those of ``rre`` (126,203,302 bytes) and its
Liberty views give the same clock latencies to 0.1 ps, where the ECO's own
extraction at the new capacitance differs, so the hand-off views of
``rre_eco`` may have been extracted with the installed rules.

The level's line: ``rre_eco: SIGNOFF FAIL rre_eco (not signed off): 28
passed; failed: clocks, sdc; ...; own scripts: 7 of 7 passed``.
