Backend-10: one make signoff-rre from a clean checkout
======================================================

``backend-10`` is ``make signoff-rre SIGNOFF_ARGS=--record`` in a clean
clone at ``b2ec739``, with an empty build folder, at the pinned 8 threads
(3 for the repair sessions), and nothing else run in that folder. Its flow
inputs are those of ``backend-9`` (``c74094a``); later commits touch the
bench, the sign-off configuration and the documents only. It was started
at 10:22 beside the sign-off run of ``eco-3``; its detailed route waited
9 minutes for that run to end, since the two do not fit in the machine's
memory together.

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - ``backend-10``
     - ``backend-9``
   * - Placement
     - Setup WNS (ps), ideal clocks
     - -74.2
     - -74.2
   * - Tree
     - Gate copies; balance buffers by round
     - 396; 412, 461, 301, 147, 90
     - the same
   * - Tree
     - Setup WNS / TNS, hold SS / FF (ps); hold cells
     - -31.3 / -502.4, -8.9 / -6.5; 2,878
     - the same
   * - Global route
     - Setup WNS, hold SS / FF (ps); hold cells; overflow
     - +0.5, +14.4 / +10.0; 3,198; 0
     - 0.0, +14.4 / +10.0; 3,200; 0
   * - Detailed route
     - Markers after each iteration; time of the iterations
     - 13,860, 988, 560, 26, 0; 42 min
     - 13,966, 1,003, 490, 6, 0; 38.5 min
   * - Routed database, extracted
     - Setup SS (WNS / TNS), hold SS / FF (ps)
     - -26.2 / -76.5, -10.5 / -13.3
     - -15.2 / -29.0, -11.3 / -11.0
   * - Repair round 1
     - Changed instances
     - 197: 83 tie cells, 10 clock gate delay buffers, 10 at SS, 5 for
       slew, 2 hold cells at TT, 87 at FF; route 27 min, 0 violations
     - 186
   * - Round 1 routed, extracted
     - Setup SS, hold SS / TT / FF (ps)
     - +5.7, +13.5 / +9.8 / +4.6
     - +4.4, +5.4 / +8.3 / +4.1
   * - Repair round 2, hold patch
     - Changes
     - none, none
     - 1 flavor swap (not kept), none

Up to the tree the two runs report the same figures; from global route on
their figures part, as their placements need not be equal (the placement
step varies from run to run, see the ``backend-9`` record). Synthesis to GDS took 2 hours 14 minutes, 9 of them
waiting.

Sign-off
--------

The sign-off command inside the same ``make signoff-rre``:

::

   SIGNOFF PASS rre: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps), path
     - Hold (ps), path
   * - func, SS
     - +5.7, ``rsp_tready`` to ``u_release.rsp_tkeep[61]_reg``
     - +13.5, ``u_release.u_rotate.held[293]_reg`` to the scan input of
       ``u_release.g_bank[0].header_bytes[50]_reg``
   * - func, TT
     - +87.9, as SS
     - +9.8, as SS
   * - func, FF
     - +128.2, as SS
     - +4.6, ``u_ingress.in_data[165]_reg`` to the scan input of
       ``u_ingress.look_data[120]_reg``
   * - shift, SS / TT / FF
     - +627.4 / +721.7 / +774.9, ``u_reg_port.we_q_reg`` to
       ``u_regs.access_write_reg``
     - as func

Clock pin slew 42.6 ps at TT (0 of 12,878 over 60), ``clk`` skew 79.1 ps,
port skew 33.5 ps; IR drop VDD 2.34%, VSS 1.46%; power 136.72 mW; drc 0
violations, lvs 7 of 7, routing 0 violations over 779,517 um of wire;
gatesim 24 of 24. ``runs/signoff.csv`` is renewed from this run.

The project's own scripts ran in the same ``make signoff-rre`` and the
verdict script printed::

   rre: SIGNOFF PASS rre: 29 passed; not applicable: frozen, antenna, levels, faults, record; own scripts: 9 of 9 passed

(scan shift of 16 chains with 0 wrong bits and the cut link rejected; no
unknown output in the four-state simulation; 73,199 cells, inside the cell
mix bars; the final floorplan check passed with its two planted wires
rejected; 7 cycles from a staging read to the port, with the extra stage
and the tighter limit rejected; every hand-off view written.) ``make`` then
ended with ``Error 1``: ``scripts/verdict.sh`` compared the command's whole
last line with ``SIGNOFF PASS`` and so reported a failure on a passing run,
the first it had seen. That comparison is mended at ``b8d492c`` and checked
on this run (exit 0) and on failing and missing runs (exit 1).

Clock report on the final database and its extraction (``make
build/flow/reports/clock_final.txt`` after the run)::

   clk      registers fast  sinks 12789 insertion  268.1  290.9  320.2 skew  52.0
   clk      registers slow  sinks 12789 insertion  442.3  475.8  521.4 skew  79.1
   clk      srams     fast  sinks    14 insertion  212.4  233.5  247.8 skew  35.4
   clk      srams     slow  sinks    14 insertion  359.9  388.7  408.0 skew  48.1
   reg_clk  registers fast  sinks    89 insertion   44.0   45.7   47.2 skew   3.2
   reg_clk  registers slow  sinks    89 insertion   74.2   75.9   77.5 skew   3.2
   leaf span: 1527 nets drive clock sinks, 1 reach farther than 45 um, farthest 61.8 um

.. figure:: backend-10-layout.png

   The final layout of ``backend-10`` (``reports/layout.png``).
