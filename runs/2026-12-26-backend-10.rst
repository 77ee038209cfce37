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
