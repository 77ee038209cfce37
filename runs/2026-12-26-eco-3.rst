Eco-3: the ECO of rre_eco on the signed-off database of backend-9
=================================================================

``eco-3`` runs the ECO stage on the final database of ``backend-9`` (the
one that ``SIGNOFF PASS rre`` judged), with the updated kit built by
``make kit-update`` (36 banned cells derived from the installed Liberty and
LEF; wire capacitance 10% up on M1 to M3 and 6% on M4 to M7). As for
``backend-9``'s own scripts, the stage ran by the command of its make recipe
(``flow/eco_rounds.sh 3 8 2``) in ``backend-9``'s build folder, at
``f18ebf1``, because ``make`` there would first have rebuilt ``rre`` from
the floorplan (see the ``backend-9`` record); the GDS, the sign-off run and
the own scripts ran the same way, by the commands of the recipes in
``flow/eco.mk`` and ``flow/handoff.mk``, at ``b2ec739``.

Rounds
------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS / TNS at SS (ps)
     - Hold WNS (ps)
     - Slew misses
   * - ``backend-9`` final, kit capacitance (sign-off)
     - +4.4 / 0.0
     - +5.4 (SS), +4.1 (FF)
     - 0
   * - The same layout at the new capacitance
     - -11.0 / -54.5
     - +9.4 (SS)
     - 2
   * - 10 banned instances swapped
     - -11.0 / -56.6
     - +9.4 (SS)
     - 2
   * - Repaired at SS (changed nets estimated)
     - +5.4 / 0.0
     - +9.4 (SS)
     - 0
   * - Hold at TT, FF (changed nets estimated)
     - 
     - +11.5 (TT), +3.3 repaired to +4.0 (FF)
     - 0
   * - Round 1 routed (24 min, 0 violations), extracted at the new
       capacitance
     - +1.3 / 0.0
     - +9.3 (SS), +11.1 (TT), +4.0 (FF)
     - 0
   * - Round 2
     - no change; the rounds end
     - 
     - 

The frozen database holds 10 banned instances (``AOI221x1``, ``AOI211x1``
and seven ``OAI22x1`` in SLVT), each swapped in place for its LVT twin of
the same footprint and pins. The new capacitance costs 15.4 ps of setup at
SS before any swap (from +4.4 to -11.0 ps) and puts two pins over the slew
limit; the swaps cost 2.1 ps of TNS more. Round 1 changed 35 instances: the
10 swaps, 2 buffers for slew, 19 flavor swaps or resizes and 1 pin swap for
setup at SS, and 3 hold cells at FF; 22 nets were routed again (the wires of
6 removed), clean after three iterations (162, 6, 0 markers), at a peak of
31.9 GB. Round 2 found nothing to change on round 1's extraction. The
estimate that round 1 used for its changed nets read +5.4 ps at SS where the
routed extraction reads +1.3 ps.

No start cell moved (``cells_moved`` 0 in the frozen check), so
``[frozen]`` in ``signoff/rre_eco.toml`` now lists no exception; the one
that ``eco-2`` needed (``place11116``) failed the check's ``listed`` item
here, as an exception that matches no change. ``eco/changed_instances.tsv``
is this run's list.

Sign-off
--------

The sign-off command (``signoff run signoff/rre_eco.toml -j 8 --record``)
on the ECO's final database, after the level's pin order was written from
that database:

::

   SIGNOFF PASS rre_eco: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps), path
     - Hold (ps), path
   * - func, SS
     - +1.3, ``u_ingress.look_user[1]_reg`` to the enable of
       ``u_ingress.u_write_gate.u_icg_split41``
     - +9.3, ``cpl_tdata[15]`` to ``u_ingress.in_data[15]_reg``
   * - func, TT
     - +91.0, ``rsp_tready`` to ``u_release.rsp_tkeep[61]_reg``
     - +11.1, as SS
   * - func, FF
     - +131.2, as TT
     - +4.0, ``u_ingress.in_data[192]_reg`` to
       ``u_ingress.g_skid[0].data[192]_reg``
   * - shift, SS / TT / FF
     - +622.6 / +718.3 / +772.6, ``u_reg_port.we_q_reg`` to
       ``u_regs.access_write_reg``
     - as func

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Check
     - Result
     - Figures
   * - frozen
     - PASS
     - 7 of 7: ports, logic, clock tree, placement, pins, pin order and
       outline unchanged; 5 cells added, 29 resized, 0 moved or removed,
       59 nets with new wires
   * - rebuilt
     - PASS
     - 2 of 2: the pin order written from the ECO database equals
       ``doc/rre_pins.csv``; the changed-instance list equals
       ``eco/changed_instances.tsv``
   * - clocks
     - PASS
     - 16 of 16: clock pin slew 44.4 ps at TT (42.6 in ``rre``), port skew
       33.4 ps at SS
   * - sdc
     - PASS
     - 23 of 23
   * - slack, electrical, corners, parasitics
     - PASS
     - 39 of 39, 13 of 13, 14 of 14, 3 of 3
   * - drc, lvs, routing
     - PASS
     - 0 violations; 7 of 7; 7 of 7
   * - gatesim
     - PASS
     - 24 of 24
   * - ir, power
     - PASS
     - VDD 2.34%, VSS 1.49%; 137.30 mW
   * - every other check
     - PASS
     - 

``runs/signoff.csv`` holds this run's 15 figures for ``rre_eco``.

The level's own scripts ran after the command, by the commands of their
make recipes in the order of ``make eco-signoff``::

   rre_eco: SIGNOFF PASS rre_eco: 30 passed; not applicable: antenna, levels, faults, record; own scripts: 7 of 7 passed

* ``kit-update-test``: the updated kit accepted (36 banned cells); a missing
  LEF cell, extraction rule, layer RC, Liberty cell and routing layer each
  rejected.
* ``eco-banned``, ``eco-banned-test``: none of the ECO database's 977,880
  instances is banned; a planted ``AOI211x1_ASAP7_75t_SL`` rejected.
* ``eco-cell-mix``: 73,197 cells, SLVT 4.3%.
* ``eco-check-floorplan``: the ECO database passes the floorplan check.
* ``eco-scan-shift``: 16 chains of the ECO netlist, 256 bits each, 0 wrong.
* ``eco-handoff``: the level's views from its own database, with the
  updated technology LEF and extraction rules (its ``spef.log`` reads
  ``build/kit/rcx_patterns.rules``; ``rre``'s reads the installed rules).
  ``clk`` latency 323.5 to 500.8 ps at SS, 245.8 to 384.1 ps at TT, 200.8 to
  315.8 ps at FF (``rre``: 318.9 to 494.7, 242.2 to 379.2, 197.9 to
  311.7 ps). In ``eco-2`` the views of ``rre_eco`` had come from ``rre``'s
  database, as ``flow/handoff.mk`` let the environment of a recursive make
  choose the level's files; that is mended.
