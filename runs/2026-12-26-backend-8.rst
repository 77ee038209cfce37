Backend-8: the stacking gap, the routed-database repair and the first whole sign-off
===================================================================================

``backend-8`` is the first run whose detailed route ended clean and whose
routed database was timed, repaired and judged whole. It was built from an
empty build folder at the pinned 8 threads (3 for the repair sessions):
synthesis to detailed route at ``9b41d64``; the routed-database repair
(``make fix``) at ``977103e``; the hold patch (``make patch``), the final
stage, GDS and the sign-off run at ``d3bbded``. No input of a stage changed
between those commits except the stage's own scripts, and every stage hangs
on the content of its inputs, so ``make signoff`` at the last of them
rebuilds the same databases. Against ``layers-1`` it carries:

* macros stacked in one column 2.16 um apart (45 M4 pitches, 8 rows), in
  place of abutting;
* the timing repair of the routed database in up to two rounds (new), with
  one tie cell for each load and clock gates clocked later where their
  enable misses setup;
* a delay cell ahead of each hold endpoint that the repair left (new).

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - ``backend-8``
   * - Synthesis
     - Cells, flops
     - 61,880, 12,878 (same netlist as ``backend-7``)
   * - Floorplan
     - Die, core
     - 341.28 x 203.04 um, 336.96 x 198.72 um (unchanged)
   * - Placement
     - Setup WNS (ps), ideal clocks
     - -74.2 (``u_regs.access_address`` to ``response_read_data``)
   * - Tree
     - Clock gates split, balancing buffers by round
     - 29 into 330; 314, 922, 395, 82, 77
   * - Tree
     - Setup WNS / TNS, hold SS / FF (ps)
     - -74.1 / -1,106, +10.6 / +7.7
   * - Tree
     - Hold cells
     - 2,868
   * - Global route
     - Setup WNS / TNS, hold SS / FF (ps)
     - -3.9 / -5.8, +10.9 / +7.9
   * - Global route
     - Hold cells, overflow, usage
     - 3,513, 0, 22.65%
   * - Detailed route
     - Time, markers after each iteration
     - 29.4 min: 13,781, 1,035, 458, 4, 0
   * - Detailed route
     - Peak memory
     - 32.2 GB
   * - Routed database, extracted
     - Setup SS, hold SS (ps), slew misses
     - -31.0, -23.8, 5
   * - Repair round 1
     - Changed instances
     - 248: 83 tie cells, 7 clock gate delay buffers, 16 at SS, 7 hold
       cells at TT, 135 at FF
   * - Repair round 1, routed and extracted
     - Setup SS, hold SS (ps)
     - +7.4, +6.3
   * - Repair round 2
     - Changed instances
     - 5 hold cells at FF
   * - Hold patch
     - Changed instances
     - 1 delay cell
