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
