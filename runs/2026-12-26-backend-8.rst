Backend-8: the stacking gap, the routed-database repair and the first whole sign-off
====================================================================================

``backend-8`` is the first run whose detailed route ended clean and whose
routed database was timed, repaired and judged whole. It was built from an
empty build folder at the pinned 8 threads (3 for the repair sessions):
synthesis to detailed route at ``9b41d64``; the routed-database repair
(``make fix``) at ``977103e``; the hold patch (``make patch``) at
``d3bbded``; the final stage, GDS and the sign-off run at ``4cf350e``,
which adds only the final clock report. No input of a stage changed between
those commits except the stage's own scripts, and every stage hangs on the
content of its inputs, so ``make signoff`` at the last of them rebuilds the
same databases (the stages up to the patch were not rebuilt from a clean
checkout at that commit in one piece). Against ``layers-1`` it carries:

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

Detailed route
--------------

The 2.16 um gap between stacked macros removed the 8 M4 spacing markers
that ``backend-7`` and ``layers-1`` could not route away. The route ended
clean after its fifth iteration, in 29.4 minutes at 8 threads (``layers-1``:
67 minutes to 8 markers), at a peak of 32.2 GB. The first iteration took
11.9 minutes where ``layers-1`` took 24.8.

Timing of the routed database
-----------------------------

Extracted, the routed database missed setup at SS by 31.0 ps (TNS -165.6 ps)
and hold by 23.8 ps at one endpoint, and five pins broke the slew limit. The
slew misses came from tie cells: synthesis left a single ``TIEHIx1`` driving
76 pins across the die (the tag table's write mask, the reset synchronizers
and flops with a constant input), 420 fF at 1.9 ns of slew. The setup misses
were the split copies of the staging write gate (``u_ingress.u_write_gate``):
each copy is clocked near the root of its gated subtree, 250 ps ahead of the
register that launches its enable (263.5 ps against 510.9 ps at SS), and the
enable comes through some 600 ps of logic from ``u_ingress.look_user``.

A first repair in one round (sizing, flavor swaps and pin swaps, no tie or
gate handling) left -16.1 ps of setup on the same gates after its route: the
setup repair had counted a pin swap on the gate's enable driver as 24 ps of
gain, with the swapped nets estimated, and a later session swapped it back.
The repair as run here splits the tie cells, clocks the four failing copies
later (two ``BUFx4`` ahead of ``u_icg_split28``, ``30`` and ``31``, one ahead
of ``29``; each copy's own registers had 74 ps or more of setup to give), and
leaves pin swaps out:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Changes
   * - Routed, extracted
     - -31.0
     - -23.8 (SS)
     - 
   * - Round 1, repaired (changed nets estimated)
     - +7.4
     - +4.0 (FF)
     - 248 instances
   * - Round 1 routed (28 min), extracted
     - +7.4
     - +6.3 (SS), -1.6 (FF)
     - 
   * - Round 2, repaired
     - +7.4
     - +4.2 (FF)
     - 5 hold cells at FF
   * - Round 2 routed (25 min), extracted
     - +7.4
     - -1.6 (FF)
     - 
   * - Hold patch, routed (27 min)
     - +7.4
     - +4.2 (FF)
     - 1 delay cell

The round-2 hold repair reported ``u_ingress.g_skid[0].data[483]_reg/D``
(-1.6 ps at FF) as mended, but its five delay cells went on other nets and the
route kept the miss, as ``signoff help closing`` warns for
``repair_timing -hold``. The hold patch (``make patch``) puts a delay cell
right ahead of each endpoint that still misses on the repaired route's
extraction; here that one endpoint.

The flow's per-corner report (``make final-timing``: one session a mode and
corner on the final database and its extraction) and the sign-off timing
agree to 0.1 ps on the database before the patch (partial sign-off run on
that database, stopped to free memory for the patch route):

.. list-table::
   :header-rows: 1

   * - Corner (func)
     - Flow setup / hold (ps)
     - Sign-off setup / hold (ps)
   * - SS
     - +7.4 / +7.0
     - +7.4 / +7.0
   * - TT
     - +112.3 / +7.6
     - +112.3 / +7.6
   * - FF
     - +151.6 / -1.6
     - +151.6 / -1.6

The final stage's own report, which loads both corners in one session,
reads SS hold as -3.1 ps there: with several corners loaded, the port
budgets are placed against one reference register for all corners. That
report stays as a quick look; the per-corner one is the flow's last word.

Clock tree on the final database
--------------------------------

From ``scripts/clock_report.tcl`` on the final database and its extraction
(insertion in ps, minimum, mean and maximum):

::

   clk      registers fast  sinks 12789 insertion  261.7  289.6  343.3 skew  81.6
   clk      registers slow  sinks 12789 insertion  413.8  471.8  529.9 skew 116.1
   clk      srams     fast  sinks    14 insertion  230.4  241.2  248.7 skew  18.2
   clk      srams     slow  sinks    14 insertion  381.6  399.6  419.3 skew  37.7
   reg_clk  registers fast  sinks    89 insertion   44.2   45.8   47.5 skew   3.3
   reg_clk  registers slow  sinks    89 insertion   74.5   76.1   77.8 skew   3.3

The spread at SS (-58 / +58 ps around the mean) is wider than at global
route in ``backend-7`` (-27 / +41 ps): the four write gate copies clocked
later carry their registers 18 to 36 ps later, and the repair's hold cells
and the extraction move the rest. The port registers stay inside the port
skew bar (the sign-off's port skew items pass).

Sign-off
--------

The sign-off command ran on the final database at ``4cf350e``
(``make signoff-rre SIGNOFF_ARGS=--record``). The worst paths of its timing
check, per mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps), path
     - Hold (ps), path
   * - func, SS
     - +7.4, ``u_staging.rd_data[210]_reg`` to ``u_release.correct_single_words[3]_reg``
     - +7.0, ``cpl_tdata[26]`` to ``u_ingress.in_data[26]_reg``
   * - func, TT
     - +111.6, ``rsp_tready`` to ``u_release.rsp_tkeep[61]_reg``
     - +6.8, ``desc_data[3]`` to ``u_intake.in_data[3]_reg``
   * - func, FF
     - +151.6, ``rsp_tready`` to ``u_release.rsp_tkeep[61]_reg``
     - +4.2, ``u_ingress.in_data[76]_reg`` to ``u_ingress.g_skid[0].data[76]_reg``
   * - shift, SS
     - +629.0, ``u_reg_port.we_q_reg`` to ``u_regs.access_write_reg``
     - +7.0, as func
   * - shift, TT
     - +722.4, as SS
     - +6.8, as func
   * - shift, FF
     - +771.4, ``u_reg_port.wdata_q[4]_reg`` to ``u_regs.access_data[4]_reg``
     - +4.2, as func

Results by check:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Result
     - Figures
   * - lock, rebuilt, size, structure, design, crossings, equiv,
       placement, bench, coverage, mutants, macros, parasitics, corners,
       exceptions, constrained
     - PASS
     - 
   * - lvs
     - PASS
     - 7 of 7 (the GDS's metal and vias traced to the cells' pins; the kit
       has no LVS deck)
   * - drc
     - PASS
     - 3 of 3 (the deck on 147 of the die's 735 windows; markers in 16 rules
       that stock blocks break too are not judged)
   * - slack, electrical
     - PASS
     - 39 of 39, 13 of 13
   * - rtl
     - PASS
     - 7 of 7
   * - ir, power, grid
     - PASS
     - 2 of 2, 4 of 4, 7 of 7
   * - gatesim
     - FAIL
     - 12 of 24: every test of the final netlist from its seed-1 start
       state (see below)
   * - clocks
     - FAIL
     - 14 of 16: 35 clock pins over 60 ps of slew at TT, worst 96.8 ps at
       ``u_ingress.look_live_reg/CLK``
   * - sdc
     - FAIL
     - 21 of 23: the scan ports carry 0 ns of input and output delay in mode
       func
   * - routing
     - PASS
     - 6 of 6

The verdict line::

   SIGNOFF FAIL rre (not signed off): 26 passed; failed: gatesim, clocks, sdc; not applicable: frozen, antenna, levels, faults, record

Power is 136.82 mW at the sign-off power corner (138.4 mW in
``backend-6``), synthesized cells 61,866 (kit cells), die 69,293 um2 and
7.8187e5 um of wire. ``runs/signoff.csv`` holds the 15 figures of this run.
The sign-off command took 46 minutes.

The gate-level failure is the same in all twelve tests: at 1.864 us the
host model reports a read that the design issued before the first
``rst_n`` pulse still unreturned 2,049 cycles later. The runs from all ones
and from seed 2 pass. On the database one delay cell earlier (the partial
sign-off run before the hold patch) all 48 runs passed, and ``equiv``
passes here, so the two netlists are equal in function; the one added cell
changes the order in which the simulator deals out the flops' random start
values. Where the read from before the reset is lost, in the design or in
the host model, is not found yet.

The slow clock pins are the last nets behind split clock gates (the
ingress look and write gates, the staging check pairs, the release's
corrected words) and one in ``u_regs``; ``backend-6`` had 16 over, worst
110 ps. The scan ports' missing budget in mode func failed ``sdc`` in
``backend-6`` as well, without a pending row.

The project's own scripts ran after the command in the same
``make signoff-rre`` and all passed (``own scripts: 9 of 9 passed``):

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Script
     - Result
     - Figures
   * - ``scan-shift``, ``scan-shift-test``
     - PASS
     - 16 chains of the final netlist, 256 bits each, 0 wrong; a cut link in
       chain 5 is rejected
   * - ``four-state-sim``
     - PASS
     - no unknown output
   * - ``cell-mix``
     - PASS
     - 73,749 cells in the final database (1.47 times the planned 50,000),
       SLVT 4.3%
   * - ``check-floorplan-final``, ``check-floorplan-final-test``
     - PASS
     - the final database accepted; a wire on M8 and a wire in the keep-out
       rejected
   * - ``latency-bound``, ``latency-bound-test``
     - PASS
     - 7 cycles at most from a staging read to the port; a copy with one
       more stage (8) and a limit of 6 rejected
   * - ``handoff``
     - PASS
     - GDS, LEF abstract, netlist, pin order (1,442 pins, equal to the
       committed one), SPEF, SDC per mode and Liberty per corner, one
       session each; ``clk`` latency 338.1 to 500.9 ps at SS, 261.5 to
       395.2 ps at TT, 215.4 to 333.1 ps at FF
