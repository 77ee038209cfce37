Backend-6: the frozen RTL to GDS and the first whole sign-off run
=================================================================

Run ``backend-6`` took the frozen RTL through every stage with the flow of
commit "Reroute incrementally only around each legalization at global
route". Synthesis to global route ran at 4 threads, detailed routing and
the later stages at 8. Detailed routing was stopped after its first
iteration (``ROUTE_END_ITER=0``), so the routed database still holds the
router's violations, and the sign-off run judges that database.

Tree and scan reorder
---------------------

The tree stage now reorders each scan chain by clock leaf before timing
repair::

   restitch: 16 chains, 12874 flops, leaf changes before 7008 after 1990, 9331 SI pins moved, 4 link buffers removed
   cts_balanced slow hold wns -106.9 tns -22295.0
   cts_balanced fast hold wns -91.0 tns -50882.0
   cts slow setup wns 3.2 tns 0.0
   cts slow hold wns 11.8 tns 0.0
   cts fast hold wns 7.1 tns 0.0

Hold repair finished at both corners with 7,961 buffers, against 13,088
for the same netlist without the reorder (``skid-1``), where it stopped at
its area limit. The clock report (``scripts/clock_report.tcl``) reads::

   clk      slow  sinks 12805 insertion  427.4  452.5  549.3 skew 122.0
   clk      fast  sinks 12805 insertion  263.8  283.8  357.8 skew  94.0
   reg_clk  slow  sinks    89 insertion   80.8   81.9   82.8 skew   2.0
   reg_clk  fast  sinks    89 insertion   46.8   47.7   48.5 skew   1.7

The sinks are the 12,894 registers. The skew is larger than the 88 ps of
``backend-3``, and its cause has not yet been looked into.

Global route
------------

The repair commands reroute their own changes incrementally. The flow had
wrapped them in an incremental session of its own, and two runs stopped
with an edge usage of 65535 (``GRT-0229`` inside repair in ``skid-1``,
``GRT-0228`` at the end of the session here). The stage now opens its own
session only around each legalization, as OpenROAD-flow-scripts does::

   Total          6844417       1349004           19.71%             0 /  0 /  0
   groute_before_repair slow setup wns -50.3 tns -3358.9
   [INFO RSZ-0032] Inserted 558 hold buffers.
   groute slow setup wns 0.0 tns 0.0
   groute slow hold wns 17.8 tns 0.0
   groute fast setup wns 161.3 tns 0.0
   groute fast hold wns 7.6 tns 0.0

The global route holds 86,084 instances, of which 7,776 are taps and
8,519 hold buffers, and 37,407 um2 of design area (56%).

Detailed route
--------------

The first iteration took 31 minutes at 8 threads and 32.5 GB, and left
16,733 violations, mostly at the cell pins on M2 and M3::

   [INFO DRT-0199]   Number of violations = 16733.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    138      0    109      0     17      0      5      0
   EOL                  0    785      0     74      0     44      0      5      0      2      0      0
   Metal Spacing        8    317      0    617      0     73      0     12      0      9      0      1
   Recheck             12   4050      0   2435      0    575      0    153      0     29      0      4
   Short                0   1181     34    207      5     77     14     67      9     51      2      0
   eolKeepOut           0   5112      0    269      0    198      0     27      0      6      0      0

The global route of ``skid-1``, without the scan reorder, gave
16,476 after its first iteration, and its second iteration was stopped
after 14 minutes. In ``backend-3`` the second iteration had not ended after
85 minutes. The first whole sign-off run therefore routes one iteration
(``make signoff ROUTE_END_ITER=0``), and the layout keeps the violations.

The flow's own report on the extracted parasitics::

   final slow setup wns -13.6 tns -21.5
   final slow hold wns -1.6 tns -1.6
   final fast setup wns 159.2 tns 0.0
   final fast hold wns -8.1 tns -29.0

.. image:: backend-6-layout.png

The GDS is 164 MB. The SRAM macros are empty cells in it, because the kit
has no layout for them.

Sign-off
--------

``make signoff ROUTE_END_ITER=0 SIGNOFF_ARGS=--record FLOW_THREADS=8`` ran
in a clean checkout of commit "Reroute incrementally only around each
legalization at global route", whose ``build/`` was a link to the cache
that held the stages up to global route. The command's results:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Result
     - Failing items
   * - routing
     - FAIL
     - 35 items, 9,247 router markers (5,043 end-of-line keep-out on M2,
       1,130 shorts on M2, 775 end-of-line spacing on M2, 598 spacing on
       M3) and 1,175 shorts in the trace; no open signal net
   * - lvs
     - FAIL
     - 898 shorts, VDD to VSS among them
   * - drc
     - FAIL
     - 13 rules, 221 markers (72 M4 bends, 44 V4 spacing, 40 and 38 M4
       spacing)
   * - slack
     - FAIL
     - setup at SS -13.6 ps at 3 endpoints (``u_ingress.source_tag[1]_reg``
       to ``look_landed[3]``); hold -12.8 ps at SS and -8.7 ps at TT
       (``cpl_tvalid`` to ``u_ingress.in_valid_reg``), -8.1 ps at FF on 20
       endpoints into the staging macros' ``wd_in``, in both modes
   * - electrical
     - FAIL
     - slew over 0.32 ns at 126 pins at SS, 85 at TT, 122 at FF, worst
       0.378 ns
   * - clocks
     - OPEN
     - clock pin slew over 60 ps at 16 pins at TT (worst 110 ps); 11 of
       1,349 port registers up to 48.7 ps from the mean arrival, against
       45.5 ps
   * - ir
     - FAIL
     - 2.54% (17.8 mV) at the tag table macro, against 2.5%
   * - rtl
     - FAIL
     - 1,758 registers and 10 tag table inputs differ from the RTL, 594
       undecided
   * - structure
     - FAIL
     - the allowance for constant ``hrd_addr[5:0]`` matched nothing, since
       the skid entry keeps those bits in flops; removed afterwards, and
       ``--only structure`` then passed
   * - sdc
     - FAIL
     - no port entry gave the scan ports a budget in ``func``; an entry of
       zero was added afterwards
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv,
       crossings, placement, macros, grid, power, corners, parasitics,
       constrained, exceptions, goals
     - PASS
     - 

The verdict line::

   SIGNOFF FAIL rre (not signed off): 18 passed; failed: rtl, structure, routing, ir, drc, lvs, slack, electrical, sdc; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Power is 138.4 mW at the sign-off power corner, above the 91 to 101 mW
that the specification estimates. The sign-off command took about 76
minutes after about 6 minutes of final stage and GDS, and the routing
check ended last, at 4,589 s. ``runs/signoff.csv`` holds the
15 main figures of this run.

The ``rtl`` failure is not understood. The final netlist is proved equal to
the synthesized one (``equiv``) and the gate-level bench passes
(``gatesim``), so the difference lies between the RTL and the synthesized
netlist as the check reads them. Its ``points.txt`` lists 40 registers
found in one design only (for example ``u_intake.read_pointer`` in the
netlist, ``u_release.bank_header`` bits in the RTL).

The project's own scripts ran after the command, in the same ``make
signoff`` (97 minutes in all):

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Script
     - Result
     - Figures
   * - ``scan-shift``
     - PASS
     - every chain of the reordered final netlist, 256 bits each, 0 wrong
   * - ``scan-shift-test``
     - PASS
     - a cut link in chain 5 is rejected
   * - ``four-state-sim``
     - PASS
     - 114 register reads, no unknown output
   * - ``cell-mix``
     - PASS
     - 78,294 cells in the final database (1.57 times the planned 50,000),
       SLVT 4.6%
   * - ``check-floorplan-final``
     - FAIL
     - the script stopped with a Tcl error in its routing-layer section,
       which had never run on a routed database (``dbWire`` has no
       ``getShapes``). Fixed afterwards with a wire path iterator; run by
       hand on the same final database it passes (utilization 55.9%). That
       section has no negative case yet.
   * - ``latency-bound``
     - PASS
     - 7 cycles at most over the workload, random and back-pressure runs
