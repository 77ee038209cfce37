Backend-18: release 1.2 laid out with the trunk trim and the in-place ECO
========================================================================

``backend-18`` lays out the RTL of release 1.2 (unchanged since
``backend-17``) with two flow changes of ``3fbab11`` that answer the two
failures of run ``release-1.2``:

* The hold patch (``flow/patch.sh``) ends with a trim of the clock trunk
  (``flow/trunk_trim.tcl``) on the extraction of the repaired route, with
  SS, TT and FF loaded in one session. Candidates take out up to two middle
  trunk stages and give up to all five stages their RVT flavor; the one
  nearest release 1.0's mean clk register arrival (476.0 / 357.8 /
  291.1 ps) at the worst of the three corners is kept.
* The ECO of ``rre_eco`` keeps every cell of ``rre`` at its origin. A
  resize stays only where the wider master fits at the cell's origin, in
  its row and clear of every other start cell; otherwise the old master
  comes back, the cell is marked ``dont_touch`` and the repair runs again
  (``undo_moving_resizes`` in ``flow/eco_setup.tcl``). Only added cells are
  legalized.

Every stage was built by ``make`` from a clean clone at ``93d54a9`` (the
flow of ``3fbab11`` plus the specification's text) into an empty build
folder, at the pinned 8 threads (3 for the repair sessions), on a new
machine of the same kind, which is slower than the one of ``backend-17``
(see Times).

Why the arrival moved
---------------------

``release-1.2`` read 488.2 ps at SS against release 1.0's 476.0. The tree
stage aims the trunk at 490 +/- 5 ps on placement estimates, which in
``backend-16`` gave 476.0 ps on the final extraction. The margin between the
two is not the same from layout to layout. ``scripts/clock_arrivals.sh``
on the tree stage's database, and on the final one, read:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Mean clk register arrival at SS
     - tree stage
     - final, before the trim
     - change
   * - ``backend-16``
     - 485.4 ps
     - 476.0 ps
     - -9.4 ps
   * - ``backend-17``
     - 491.7 ps
     - 488.2 ps
     - -3.5 ps
   * - ``backend-18``
     - 492.0 ps
     - 488.2 ps
     - -3.8 ps

So the tree stage alone cannot hold the final mean within 10 ps of 1.0's,
and the tap buffers of ``988fd17``, first suspected in ``release-1.2``, are
not the cause. The trim works on the routed extraction instead.

Results
-------

The stages up to the repair gave the figures of ``backend-17``: tree gate
31.5 ps and 966 hold cells, global route 37.5 ps and 1,125 hold cells with
setup +1.1 ps at SS and no overflow, detailed route 0 violations, repair
round 1 142 changed instances and 198 nets, round 2 5 instances and 2 nets,
setup +8.6 ps at SS. The trim then read (``build/flow/patch.out``)::

    patch: trunk_trim: mean register arrival SS 488.2 / TT 368.1 / FF 300.5 ps, release 1.0 SS 476.0 / TT 357.8 / FF 291.1 ps
    patch: trunk_trim: chosen: 1 out, 1 in RVT: SS 474.8 / TT 356.3 / FF 289.6 ps expected, 1.5 ps from release 1.0
    patch: trunk_trim: after the change, the joined net as pins only: SS 474.7 / TT 356.2 / FF 289.5 ps
    patch: 0 slew buffers, 0 delay cells, 2 trunk changes, 1 nets to route again
    patch: eco_route: 0 routing violations

The stage ``clktrunk_215521`` was taken out and ``clktrunk_115520`` became
``BUFx12_ASAP7_75t_R``. Its 15 candidates ranged from 1.5 to 51.6 ps from
1.0's means. The final stage and the recovery targets on the final
database::

    final func SS setup wns 8.4 tns 0.0 hold wns 4.2 tns 0.0 slew 0 capacitance 0
    final func FF setup wns 174.2 tns 0.0 hold wns 4.1 tns 0.0 slew 0 capacitance 0
    recovery_targets: hold cells 1170, at most 2000: passed
    recovery_targets: cells 69171 without spares and their ties (2650), at most 70000: passed
    recovery_targets: mean arrival at SS 474.8 ps, release 1.0 476.0 ps: passed
    recovery_targets: mean arrival at TT 356.3 ps, release 1.0 357.8 ps: passed
    recovery_targets: mean arrival at FF 289.6 ps, release 1.0 291.1 ps: passed

The spread of the clk register arrivals at SS is 90.6 ps (447.1 to
537.7). Synthesis gave 62,088 kit cells, 6.7% SLVT. The layout:

.. image:: backend-18-layout.png

The ECO level
-------------

The ECO of ``rre_eco`` on this database (``make eco-gds eco-changes`` in
the same clone) ran from 07:35 to 09:41. Its first round kept two start
cells at their masters, the two that release 1.2's ECO had widened and
moved::

    eco: round 1: eco: rebuffer14917 keeps BUFx6f_ASAP7_75t_SL: the wider master does not fit at its place
    eco: round 1: eco: rebuffer15887 keeps BUFx6f_ASAP7_75t_SL: the wider master does not fit at its place
    eco: round 1: SS frozen setup wns -11.5 tns -29.8 hold wns -1.6 tns -4.5 slew 10 capacitance 0
    eco: round 1: SS_last repaired setup wns 5.5 tns 0.0 hold wns 17.9 tns 0.0 slew 0 capacitance 0
    eco: round 1: FF repaired setup wns 168.3 tns 0.0 hold wns 4.0 tns 0.0 slew 0 capacitance 0
    eco: round 1: 43 changed instances, 40 nets to route again
    eco: round 1: eco_route: 0 routing violations
    eco: round 2: SS frozen setup wns -9.3 tns -14.3 hold wns 17.9 tns 0.0 slew 1 capacitance 0
    eco: round 2: SS_last repaired setup wns 5.5 tns 0.0 hold wns 17.9 tns 0.0 slew 0 capacitance 0
    eco: round 2: 3 changed instances, 2 nets to route again
    eco: round 2: eco_route: 0 routing violations

The committed list ``eco/changed_instances.tsv`` (``24d16a8``) holds the
changes of both rounds in 46 rows on 45 instances: 11 banned SLVT cells
swapped to LVT, 16 cells of ``rre`` resized in place, and 18 buffers added,
one of which (``wire17270``) round 2 resized again. The incremental routes
took 42 and 46 minutes, and the GDS was written at 09:41. The figures in
this section are the ECO's own timing at the raised wire capacitance on
its own extraction; sign-off's figures for this level are in run record
"Release-1.3".

Times
-----

Synthesis to the tree gate took 38 minutes (02:50 to 03:28), global route
12, detailed route 84 (36 for its first iteration alone, against 38.6
minutes for the whole route of ``backend-17``), the repair 1 hour 42
minutes (05:07 to 06:49; incremental routes of about 53 and 23 minutes),
the patch 40 minutes (its sessions with the trim 17, the route of the
joined trunk net 22), and the final stage, GDS and picture 6 minutes: 4
hours 45 minutes for ``rre`` to GDS. The ECO level then took 2 hours 6
minutes, so both levels took 6 hours 51 minutes from an empty build folder
on this machine. A clean ``make ci`` ran beside the first two hours at low
priority and passed 7 of 7 in 68 minutes.

What was not done
-----------------

This record has no sign-off verdict: the layout was judged by one ``make
signoff`` afterwards, recorded in run record "Release-1.3". Whether the
layout equals ``backend-17``'s byte for byte was not checked: that build
folder was not on this machine. Its reports agree with ``backend-17``'s at
every stage read, except the tree stage's mean arrival (492.0 against
491.7 ps).
