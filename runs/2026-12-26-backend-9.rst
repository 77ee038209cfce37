Backend-9: span-limited clock tree, scan port budgets, and SIGNOFF PASS for rre
===============================================================================

``backend-9`` is the first run of ``rre`` that the sign-off command passes:
``SIGNOFF PASS rre: 29 passed``. Against ``backend-8`` it carries three
changes, each aimed at one of that run's three failed checks:

* ``clocks`` (35 clock pins over the 60 ps slew limit at TT): the copies of
  a split clock gate now drive at most 32 registers spanning at most 40 um
  in x and in y (count alone before), and the balance buffers that delay
  part of a tree buffer's registers are placed one among each group of
  registers within 30 um (one for all of them before), at ``c74094a``;
* ``sdc`` (0 ns budgets on the scan ports in mode func): the scan ports get
  the budgets of the functional ports on their clock (410 ps, chain 0 2.0 ns),
  at ``c74094a``;
* ``gatesim`` (every test from the seed-1 start state): a defect of the
  bench's host model, found by a trace, mended at ``772267f`` (see below).

How the run was made
--------------------

The flow ran from an empty build folder at ``c74094a``, with
``make gds power-sources`` at the pinned 8 threads (3 for the repair
sessions): synthesis at 06:50, GDS at 08:57. Two things happened beside it
that the record must state:

* During the detailed route, a second ``make`` in the same build folder (for
  the tree stage's clock report, at 2 threads) found the settings file with
  another thread count, as it should, and ran synthesis to the tree again at
  2 threads. The route had already read the 8-thread global route, and the
  repair, patch and final stages that followed used the 8-thread route; but
  the build folder then held a 2-thread tree database beside it, and the
  digests of the repair, patch and final stages had read the 2-thread
  settings. A later ``make`` there would rebuild from the floorplan.
* The sign-off command was therefore run by hand on that final database
  (``signoff run signoff/rre.toml -j 8 --record`` in a clean clone at
  ``f18ebf1``, whose later commits touch no input of a flow stage), and the
  project's own scripts by the commands of their make recipes, in the same
  order as ``make signoff-rre``. The pin order for the ``rebuilt`` check was
  written by ``flow/handoff_layout.tcl`` first, as the make rule does.

A rebuild from the floorplan at 8 threads in a copy of the build folder, to
show that the stages repeat, gave a different tree database (``cts.odb``),
and a second placement at 8 threads from the same power-grid database gave
a placement different from the first and equal to the 2-thread one. The
floorplan and power-grid databases were equal at 2 and 8 threads. So the
placement step does not repeat exactly from run to run on this machine, even
at a fixed thread count. A third placement at 8 threads gave a third
database, while its global placement (``global_place.odb``, saved inside
the stage) was equal in all three and in the 2-thread run. The stage's
second half (``repair_design``, ``repair_timing``, legalization and
mirroring) run in a session of its own from that saved global placement
gave one and the same database four times, twice at 8 threads and twice at
1. The variation therefore comes from running the repair in the same
session as the multithreaded global placement, not from the thread count;
splitting the stage into two sessions is the likely cure, not yet run
through a whole flow. The rebuild was stopped at global route to free the machine. The
final database of this record is therefore not one that a new ``make``
reproduces bit for bit; it is the one signed off.

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - ``backend-9``
     - ``backend-8``
   * - Synthesis
     - Cells, flops
     - 61,880, 12,878
     - same netlist
   * - Placement
     - Setup WNS (ps), ideal clocks
     - -74.2
     - -74.2
   * - Tree
     - Clock gates split
     - 29 into 396
     - 29 into 330
   * - Tree
     - Balance buffers by round
     - 412, 461, 301, 147, 90 (1,411)
     - 314, 922, 395, 82, 77 (1,790)
   * - Tree
     - Setup WNS / TNS, hold SS / FF (ps)
     - -31.3 / -502.4, -8.9 / -6.5
     - -74.1 / -1,106, +10.6 / +7.7
   * - Tree
     - Hold cells
     - 2,878
     - 2,868
   * - Global route
     - Setup WNS, hold SS / FF (ps)
     - 0.0, +14.4 / +10.0
     - -3.9, +10.9 / +7.9
   * - Global route
     - Hold cells, overflow, usage
     - 3,200, 0, 22.57%
     - 3,513, 0, 22.65%
   * - Detailed route
     - Time of the stage, markers after each iteration
     - 40 min: 13,966, 1,003, 490, 6, 0
     - 29.4 min: 13,781, 1,035, 458, 4, 0
   * - Detailed route
     - Peak memory
     - 32.2 GB
     - 32.2 GB
   * - Routed database, extracted
     - Setup SS (WNS / TNS), hold SS / TT / FF (ps), slew misses
     - -15.2 / -29.0, -11.3 / +0.1 / -11.0, 13
     - -31.0, -23.8 (SS), 5
   * - Routed database, extracted
     - Worst clock pin slew at TT (own query)
     - 42.6 ps
     - 96.8 ps
   * - Repair round 1
     - Changed instances
     - 186: 83 tie cells, 7 clock gate delay buffers on 5 gates, 7 at SS,
       6 for slew, 1 hold cell at TT, 82 at FF
     - 248
   * - Repair round 1, routed (25 min, 0 violations) and extracted
     - Setup SS, hold SS / TT / FF (ps)
     - +4.4, +5.4 / +8.3 / +4.1
     - +7.4, +6.3 (SS), -1.6 (FF)
   * - Repair round 2
     - Changed instances
     - 1 flavor swap and no net to route; the rounds end
     - 5 hold cells
   * - Hold patch
     - Delay cells
     - 0 (no endpoint under 4 ps at TT or FF)
     - 1

The wall time from synthesis to GDS was 2 hours 7 minutes.

``flow/fix.sh`` ends the rounds when one leaves no net to route again, and
then keeps the last routed database: round 2's one flavor swap (2 ps of setup
at SS, ``_083128_`` to ``OR2x6_ASAP7_75t_SL``) was not kept, although a
flavor swap needs no routing. Setup at SS stays +4.4 ps. This is left as it
is; the repair stage's own description says that the rounds end when one
changes nothing.

Clock tree
----------

At the tree stage the report reads 1 of 1,527 last tree nets farther than
45 um from its driver (61.8 um, ``u_ingress.u_write_gate`` copy 18, 10
registers), and the register arrivals at SS 468.6 to 519.0 ps (skew 50.3 ps).
These figures are from the 2-thread tree database described above; the
trial of the same tree on ``backend-8``'s scan database at 8 threads gave
the same figures.

On the routed database extracted at TT (an own query of every clock pin's
slew, ``openroad`` with the TT views), the worst clock pin read 42.6 ps, on
that same 61.8 um net, against 96.8 ps in ``backend-8``. Sign-off's clock
figures on the final database:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``backend-9``
     - ``backend-8``
   * - Clock pin slew at TT, worst
     - 42.6 ps (``u_ingress.wr_data[399]_reg/CLK``), 0 of 12,878 over 60
     - 96.8 ps, 35 over
   * - Skew of ``clk`` (sign-off figure)
     - 80.6 ps
     - 116.1 ps
   * - Mean ``clk`` arrival at SS / TT / FF
     - 475.9 / 357.6 / 290.9 ps
     - 471.8 / 354.8 / 289.6 ps
   * - Port skew, worst
     - 33.6 ps at SS (limit 45.5), 0 of 1,353 port registers over
     - passed

Sign-off
--------

``SIGNOFF PASS rre: 29 passed; not applicable: frozen, antenna, levels,
faults, record``. The run took 41 minutes. The worst paths of its timing
check:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps), path
     - Hold (ps), path
   * - func, SS
     - +4.4, ``rsp_tready`` to ``u_release.rsp_tkeep[61]_reg``
     - +5.4, ``cpl_tdata[15]`` to ``u_ingress.in_data[15]_reg``
   * - func, TT
     - +91.6, as SS
     - +8.3, as SS
   * - func, FF
     - +134.4, as SS
     - +4.1, ``u_staging.high_pair_data[1]_reg`` to ``u_staging.rd_data[1]_reg``
   * - shift, SS
     - +627.7, ``u_reg_port.we_q_reg`` to ``u_regs.access_write_reg``
     - +5.4, as func
   * - shift, TT
     - +721.9, as SS
     - +8.3, as func
   * - shift, FF
     - +775.0, as SS
     - +4.1, as func

Results by check (items passed):

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Result
     - Figures
   * - lock, rebuilt, size, structure, design, equiv, bench, crossings,
       coverage, placement, grid, macros, parasitics, corners, exceptions,
       constrained, goals
     - PASS
     - the pin order equals the committed one
   * - gatesim
     - PASS
     - 24 of 24: every test from seed 1, 2, 3 and all ones, synthesized and
       final netlist
   * - clocks
     - PASS
     - 16 of 16, figures above
   * - sdc
     - PASS
     - 23 of 23, the scan ports' budgets included
   * - slack, electrical
     - PASS
     - 39 of 39, 13 of 13
   * - lvs
     - PASS
     - 7 of 7: 0 shorts, 0 of 75,421 nets open (the GDS's metal and vias
       traced to the cells' pins; the kit has no LVS deck)
   * - drc
     - PASS
     - 3 of 3: 0 violations (the deck on 147 of the die's 735 windows;
       107,479 markers in 16 rules that stock blocks break too are not
       judged)
   * - routing
     - PASS
     - 6 of 6: 0 violations, 0 of 75,419 signal nets open, 779,639 um of
       wire
   * - rtl, mutants
     - PASS
     - 7 of 7 (517 of 42,122 compare points rest on 20,000 random cycles),
       2 of 2
   * - ir
     - PASS
     - 2 of 2: VDD 2.34% (16.4 mV at ``macro_clock_15``), VSS 1.46%
   * - power
     - PASS
     - 136.71 mW on ``test=workload`` at TT: macros 87.6, clock 20.0,
       sequential 16.5, combinational 12.6, leakage 1.9

``runs/signoff.csv`` was renewed by this run (``--record``).

The project's own scripts ran after the command, by the commands of their
make recipes in the order of ``make signoff-rre``, and the verdict script
printed::

   rre: SIGNOFF PASS rre: 29 passed; not applicable: frozen, antenna, levels, faults, record; own scripts: 9 of 9 passed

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
     - 73,192 cells in the final database (1.46 times the planned 50,000),
       SLVT 4.3%; the placement it also read is the 2-thread one described
       above (64,433 cells, SLVT 4.0%)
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
       session each; ``clk`` latency 318.9 to 494.7 ps at SS, 242.2 to
       379.2 ps at TT, 197.9 to 311.7 ps at FF

The scan chain report that ``scan-shift`` reads (``reports/scan_chains.txt``)
was rewritten by the 2-thread rerun of the scan stage; it is equal, line for
line, to that of the 8-thread rebuild and to ``backend-8``'s.

The flow's last report (``flow/eco_timing.tcl``, one session a mode and
corner on the final database and its extraction, run by the commands of
``make final-timing``) against the sign-off figures:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Flow setup / hold (ps)
     - Sign-off setup / hold (ps)
   * - func, SS
     - +4.4 / +5.4
     - +4.4 / +5.4
   * - func, TT
     - +91.6 / +8.3
     - +91.6 / +8.3
   * - func, FF
     - +134.4 / +4.1
     - +134.4 / +4.1
   * - shift, SS
     - +627.7 / +5.6
     - +627.7 / +5.4
   * - shift, TT
     - +721.9 / +4.2
     - +721.9 / +8.3
   * - shift, FF
     - +775.0 / +0.9
     - +775.0 / +4.1

In mode func the two agree to 0.1 ps. In mode shift the flow's hold on the
port paths differs by up to 4.1 ps (worst ``cpl_tdata[15]`` to
``u_ingress.in_data[15]_reg``, +0.9 ps at FF in the flow's report, where
sign-off's worst hold at FF is +4.1 ps on another path). The cause: in mode
shift ``test_mode`` holds every clock gate's SE high, and with the kit's
Liberty as installed the timer then passes no rising edge through a clock
gate (the condition on the gate's fall arc, which the flow's own checks
already strip from a copy of the Liberty, but ``flow/eco_timing.tcl`` does
not). The registers behind the gates then have no clock in the flow's
shift sessions, and the mean clock arrival that places the port budgets is
taken without them: 284.7 ps at FF in shift against 290.9 ps in func (a
session of each on the final database), where sign-off reads 290.9 ps in
both. ``backend-8``'s report showed the same kind of difference. Sign-off's
figures are the ones that count; the flow's shift-mode report is not
trusted until its sessions read the same Liberty copy.

Clock report on the final database and its extraction
(``scripts/clock_report.tcl``, insertion in ps, minimum, mean, maximum):

::

   clk      registers fast  sinks 12789 insertion  268.1  290.9  321.1 skew  53.0
   clk      registers slow  sinks 12789 insertion  442.3  475.9  522.9 skew  80.6
   clk      srams     fast  sinks    14 insertion  212.2  233.4  249.4 skew  37.2
   clk      srams     slow  sinks    14 insertion  359.6  388.6  410.1 skew  50.5
   reg_clk  registers fast  sinks    89 insertion   44.0   45.7   47.2 skew   3.2
   reg_clk  registers slow  sinks    89 insertion   74.2   75.9   77.5 skew   3.2
   leaf span: 1527 nets drive clock sinks, 1 reach farther than 45 um, farthest 61.8 um

