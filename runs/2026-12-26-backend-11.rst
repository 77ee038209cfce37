Backend-11: make signoff of both levels from a clean checkout
=============================================================

``backend-11`` is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone
at ``bc52666``, with an empty build folder, at the pinned 8 threads (3 for
the repair sessions), and no other make run in that folder. It builds and
judges ``rre`` (this record), then the ECO level ``rre_eco`` on its final
database (run ``eco-4``, recorded apart). Against ``backend-10``
(``b2ec739``) its flow carries two changes:

* The placement stage runs in two sessions: global placement, saved as
  ``global_place.odb``, then repair, legalization and mirroring in a
  session of their own from that database (``flow/place_repair.tcl``).
* The flow's per-corner report (``make final-timing``) and its own checks
  read the flop libraries through one mended copy (``mended_liberty`` in
  ``flow/util.tcl``), so that in mode ``shift`` the clock gates pass their
  rising edge as the sign-off command times them. The repair sessions read
  the installed libraries, as before.

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - ``backend-11``
     - ``backend-10``
   * - Placement
     - Setup WNS (ps), ideal clocks
     - -74.2
     - -74.2
   * - Tree
     - Gate copies; setup WNS / TNS, hold SS / FF (ps)
     - 396; -31.3 / -502.4, -8.9 / -6.5
     - the same
   * - Global route
     - Setup WNS, hold SS / FF (ps); hold cells; overflow
     - +0.5, +14.4 / +10.0; 3,198; 0
     - the same
   * - Detailed route
     - Markers after each iteration; time of the stage
     - 13,865, 990, 546, 8, 0; 38 min
     - 13,860, 988, 560, 26, 0; 42 min
   * - Routed database, extracted
     - Setup SS (WNS / TNS), hold SS (ps)
     - -25.3 / -69.0, -10.5
     - -26.2 / -76.5, -10.5
   * - Repair round 1
     - Changed instances; route of the changed nets
     - 200 (83 tie cells, 92 hold at FF, 3 hold at TT, 10 at SS, 8 clock
       gate delay buffers, 5 for slew); 319 nets, 28 min, 0 violations
     - 197; 27 min, 0 violations
   * - Round 1 routed, extracted
     - Setup SS, hold SS / TT / FF (ps)
     - +3.9, +6.1 / +8.5 / +4.9
     - +5.7, +13.5 / +9.8 / +4.6
   * - Repair round 2, hold patch
     - Changes
     - 1 flavor swap (not kept, since it changes no net), none
     - none, none

Synthesis to GDS took 2 hours 10 minutes (14:46 to 16:55), detailed route
38 minutes of it.

Sign-off
--------

The sign-off command inside the same ``make signoff``::

   SIGNOFF PASS rre: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps), path
     - Hold (ps), path
   * - func, SS
     - +3.9, ``rsp_tready`` to ``u_release.rsp_tkeep[61]_reg``
     - +6.1, ``cpl_tdata[15]`` to ``u_ingress.in_data[15]_reg``
   * - func, TT
     - +86.6, as SS
     - +8.5, as SS
   * - func, FF
     - +125.9, as SS
     - +4.9, ``u_ingress.in_data[471]_reg`` to
       ``u_ingress.g_skid[0].data[471]_reg``
   * - shift, SS / TT / FF
     - +627.4 / +721.7 / +774.9, ``u_reg_port.we_q_reg`` to
       ``u_regs.access_write_reg``
     - as func

Clock pin slew 42.6 ps at TT (0 of 12,878 over 60), ``clk`` skew 79.1 ps,
port skew 33.6 ps at SS (limit 45.45); IR drop VDD 2.34%, VSS 1.46%; power
136.71 mW; drc 0 violations, lvs 7 of 7, routing 0 violations over
779,496 um of wire; gatesim 24 of 24. ``runs/signoff.csv`` is renewed from
this run.

The flow's per-corner report on the final database (the commands of ``make
final-timing``, run by hand into a folder of their own while ``make
signoff`` went on, so that no second make ran in its build folder) agrees
with the sign-off figures to 0.1 ps at every corner of both modes: setup
+3.9 / +86.6 / +125.9 ps and hold +6.1 / +8.5 / +4.9 ps in mode func, and
the same hold in mode shift. In ``backend-9`` its shift-mode hold had
differed by up to 4.1 ps, before it read the mended libraries.

Clock report on the final database and its extraction
(``scripts/clock_report.tcl`` with ``CLOCK_STAGE=final``, the command of
the make rule, run by hand)::

   clk      registers fast  sinks 12789 insertion  268.3  291.1  320.3 skew  52.0
   clk      registers slow  sinks 12789 insertion  442.5  476.0  521.6 skew  79.1
   clk      srams     fast  sinks    14 insertion  212.4  233.7  247.9 skew  35.5
   clk      srams     slow  sinks    14 insertion  360.0  389.1  408.2 skew  48.2
   reg_clk  registers fast  sinks    89 insertion   44.1   45.7   47.3 skew   3.3
   reg_clk  registers slow  sinks    89 insertion   74.2   75.9   77.6 skew   3.4
   leaf span: 1527 nets drive clock sinks, 1 reach farther than 45 um, farthest 61.8 um

The project's own scripts ran in the same ``make signoff`` and the verdict
script printed::

   rre: SIGNOFF PASS rre: 29 passed; not applicable: frozen, antenna, levels, faults, record; own scripts: 9 of 9 passed

(scan shift of 16 chains, 256 bits each, with 0 wrong bits, and the cut
link rejected at chain 5; 114 register reads and no unknown output in the
four-state simulation; 73,202 cells on the final database, 4.3% SLVT,
inside the cell mix bars; the final floorplan check passed with its two
planted wires rejected; 7 cycles at most from a staging read to the port
over three tests, with the extra stage and the limit of 6 rejected; every
hand-off view written, one session a corner for the Liberty views.)

Release bars
------------

Once the run's sign-off command had ended, ``signoff run signoff/rre.toml
--release -j 7`` ran on the same build folder (its own output folder, no
record), beside the project's own scripts and the start of the ECO level;
the ECO's detailed route was held stopped until it ended, since the two do
not fit in the machine's memory together::

   SIGNOFF PASS rre: 30 passed; not applicable: frozen, antenna, levels, faults

It judged the same figures, and its ``record`` check compared the 17
figures of ``runs/signoff.csv`` that this run had just written (17 of 17
passed).

Does the flow repeat?
---------------------

A second clean clone at ``bc52666`` (``make groute``, 8 threads, started
35 minutes after this run, beside its detailed route) gave databases equal
byte for byte to this run's for synthesis, floorplan, power grid, global
placement, placement and scan, so the two-session placement now repeats.
Its tree database (``cts.odb``) differed: one register,
``u_intake.g_entry[2].data[80]_reg``, was mirrored (``MY``) in one and not
(``R0``) in the other, and the tree stage's log differed only in the
mirroring step's count (23,205 against 23,206 instances).

Two more runs of the tree stage's script from the same scan database, each
saving its database just ahead of ``optimize_mirroring``, gave equal
databases there and different ones after it: the first as this run, the
second as the twin. ``optimize_mirroring`` alone, run four times in fresh
sessions (three at 8 threads, one at 1) from that saved database, gave one
and the same database each time. The variation therefore comes from
mirroring in the same session as the tree stage's multithreaded steps, as
it did in the placement stage before it was split. The global-route stage,
run three times in fresh sessions from this run's tree database (this run
and two trials at 8 threads), gave one and the same database.

The tree stage was then split the same way (``bab5b68``: the tree up to
legalization saved as ``cts_legal.odb``, then mirroring, checks and
reports in ``flow/cts_finish.tcl``). Two clean clones at that commit, run
side by side (``make groute``, 8 threads), gave databases equal byte for
byte to each other and to this run's from synthesis through global route:
``cts_legal.odb`` equal in both, and ``cts.odb`` and ``groute.odb`` equal to
``backend-11``'s, whose mirroring had come out as a fresh session's
(23,205 instances). One of the two clones was then routed on (``make
route``, 8 threads, alone on the machine's memory): its ``route.odb`` equals
this run's byte for byte, with the same markers after each iteration
(13,865, 990, 546, 8, 0). The repair, patch and final stages were not
repeated.

.. figure:: backend-11-layout.png

   The final layout of ``backend-11`` (``reports/layout.png``).
