Backend-7: every closure fix from a clean checkout
==================================================

``backend-7`` runs ``make signoff SIGNOFF_ARGS=--record`` from a clean
checkout of ``0b3294f`` at the pinned 8 threads, with ``make groute`` first so
that the detailed route could start as soon as global routing ended. Against
``backend-6`` it carries:

* synthesis that keeps the read address flops of the arrays and the flops
  whose D is constant, so that every RTL register has a flop of its own name
  for the ``rtl`` check;
* the tag table's own M5 straps at 1.08 um;
* one free site beside every cell at every legalization;
* the SRAM clock pins fed about 70 ps ahead of the registers, the kit's
  delay cells for hold, and the balancing that delays only the registers of
  a mixed tree buffer (runs ``trial-7`` and ``balance-1``);
* slew and load repaired at global route with 20% to spare.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - ``backend-6``
     - ``backend-7``
   * - Synthesis
     - Cells, flops
     - 61,890, 12,880
     - 61,880, 12,878
   * - Placement
     - WNS / TNS (ps), ideal clocks
     - -47.6 / -155
     - -10.6 / -12.9
   * - Tree
     - Setup WNS, hold SS / FF (ps)
     - +3.2, +11.8 / +7.1
     - +0.4, +11.2 / +8.8
   * - Tree
     - Hold cells
     - 7,961
     - 3,239
   * - Global route
     - Setup WNS / TNS (ps)
     - 0.0 / 0.0
     - -22.7 / -30.3
   * - Global route
     - Hold SS / FF (ps)
     - +17.8 / +7.6
     - +16.2 / +9.2
   * - Global route
     - Hold cells
     - 8,519
     - 3,525
   * - Global route
     - Overflow, usage
     - 0, 19.71%
     - 0, 19.69%
   * - Global route
     - Design area (um2)
     - 37,407
     - 37,246
   * - Detailed route
     - Pin access
     - 7 min 11 s
     - 21 s
   * - Detailed route
     - First iteration: time, markers
     - 31 min, 16,733
     - 28.5 min, 15,982

The clock arrivals at global route, from ``scripts/clock_report.tcl``:

::

   clk      registers fast  sinks 12789 insertion  277.3  298.6  333.9 skew  56.6
   clk      registers slow  sinks 12789 insertion  449.8  476.4  517.3 skew  67.5
   clk      srams     fast  sinks    14 insertion  232.2  243.4  255.3 skew  23.0
   clk      srams     slow  sinks    14 insertion  371.9  393.2  415.6 skew  43.7

Every register lies within 41 ps of the mean at SS and 36 ps at FF, inside
the 45 ps of the port skew rule, and the SRAMs are clocked 61 to 105 ps
ahead of the mean at SS (43 to 66 ps at FF).

Diagnosis
---------

The padding did what the marker map of ``backend-6`` suggested for pin
access, which fell from 7 minutes to 21 seconds, but not for the markers.
The first iteration again left about 16,000, with the same mix:

::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0      0    123      0     90      0
   EOL                  0      0    738      0     67      0     40      0      2
   Metal Spacing        5      0    340      0    657      0     71      0     10
   Recheck             12      0   3883      0   2339      0    515      0    126
   Short                0      1   1129     24    170      5     96      7     61
   eolKeepOut           0      0   4824      0    283      0    177      0     15

So the end-of-line keep-out and the shorts on M2 are not made between
abutting cells. Global route put 31% of the reduced M2 and M3 capacity to
use and 1.7% of M7, so the next candidate is to move more of the demand
above M3, judged on the first iteration's count.

Setup at global route misses by 22.7 ps on ``u_ingress.source_tag[1]_reg``
to ``look_expected[0]``, the same cone as in ``backend-6``. Between its late
launch clock (509.7 ps) and early capture clock (432.9 ps) lie 77 ps, most
of it the 5% derates on about 480 ps of insertion.

Detailed route
--------------

The route converged quickly once past its first iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Time (min)
     - Markers after it
   * - 0
     - 28.5
     - 15,982
   * - 1
     - 35.6
     - 1,605
   * - 2
     - 10.2
     - 848
   * - 3
     - 3.3
     - 22
   * - 4
     - 0.2
     - 9 (8 spacing on M4, 1 on M3)

We stopped it after 79 minutes, in its fifth iteration, to route the global
route of ``layers-1`` instead (see below). The router writes its log in
blocks, and the log then showed only the start of the second iteration; the
later iterations appeared only when the process ended. That stop was a
mistake, and ``backend-7`` has no routed database and no sign-off verdict.
The route of ``backend-6``'s frozen RTL would have ended in about 80 minutes
at 8 threads, inside the target of two hours.

``layers-1`` is the same run from the tree on, with 0.8 of M2 and 0.65 of M3
held back at global route in place of 0.5 on both. It put 56% less on M2,
had no overflow, and met setup (+0.3 ps) and hold (+11.7 / +9.3 ps) at global
route with 3,523 hold cells.

The detailed route of ``layers-1`` left 13,491 markers after its first
iteration (30.5 minutes, beside a CI run), against 15,982 for ``backend-7``:
shorts on M2 fell from 1,129 to 402 and end-of-line keep-out on M2 from
4,824 to 3,669. In its second iteration the kernel ended it for lack of
memory, when a dry run of ``make signoff`` had started a whole sign-off run
beside it: make executes a recipe line that calls ``$(MAKE)`` even under
``-n``. The sign-off run now has a recipe line of its own. The route of
``layers-1`` was started again.

The second route of ``layers-1`` ran alone and converged faster than that of
``backend-7``:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Time (min)
     - Markers after it
   * - 0
     - 24.8
     - 13,491
   * - 1
     - 34.1
     - 1,038
   * - 2
     - 6.3
     - 440
   * - 3
     - 1.8
     - 12
   * - 4 to 26
     - about 1 each
     - 8, all spacing on M4

After 67 minutes the route was down to 8 spacing markers on M4, and the
router's later iterations on the stubborn tiles did not remove them. It was
still iterating when this record was written (iteration 27, about 85 minutes
in), so there is no final database, extracted timing or sign-off verdict for
``layers-1`` yet. The same 8 M4 markers (with one on M3) were left by
``backend-7``. The router's report of iteration 45 places every one of them
where two macros of a column abut: the wire on the upper macro's
``rd_out[0]`` pin, whose pin lies at the macro's bottom edge, is closer than
the M4 spacing to the obstruction of the macro below it (for example at
103.21, 116.88 um between the low and high halves of row group 0, and at
279.50, 167.28 um under the tag table). They come from the floorplan, which
stacks the macros with no gap, and no routing iteration can remove them.
A gap of a few M4 pitches between stacked macros is the fix for the next
run.
