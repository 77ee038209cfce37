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
