Backend-12: make signoff of both levels from a clean checkout at 6b0b761
=========================================================================

``backend-12`` is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone
at ``6b0b761``, with an empty build folder, at the pinned 8 threads (3 for
the repair sessions), and no other make run in that folder. It builds and
judges ``rre`` (this record), then the ECO level ``rre_eco`` on its final
database (run ``eco-5``, recorded apart). Its flow scripts are those of
``bab5b68`` (the placement and tree stages in two sessions each); the
commits after that one add ``eco-4``'s changed-instance list and
``[frozen]`` exception, and documents. Its question: does a clean run
repeat ``backend-11`` and ``eco-4`` exactly, so that the files committed
from them hold?

For its first 30 minutes (22:44 to 23:14, synthesis to global route) a
second make of this flow, started by mistake in a scratch folder of its own
(not this build folder), ran at 8 threads beside it and was then stopped.
It shared only the processors; the stages of this run that it overlapped
gave the same databases as ``backend-11``'s (below), so it changed the
run's time and nothing else.

The same databases as backend-11
--------------------------------

Every database of the flow equals ``backend-11``'s byte for byte (SHA-256
compared, first 8 digits shown):

.. list-table::
   :header-rows: 1

   * - Database
     - ``backend-12`` and ``backend-11``
   * - ``synth.v``, ``floorplan.odb``, ``place.odb``, ``scan.odb``
     - ``f6d3cd6d``, ``b12af8b8``, ``0d0d6b8f``, ``f6b59db5``
   * - ``cts.odb``, ``groute.odb``
     - ``51cdb2c1``, ``ad0cf02b``
   * - ``route.odb`` (13,865, 990, 546, 8, 0 markers)
     - ``c1352df0``
   * - Repair round 1 (``swapped``, ``eco_SS``, ``eco_TT``, ``eco_FF``,
       ``eco``, ``fix``; its changed-instance list)
     - each equal; list ``7e2d6112``
   * - ``fix.odb``, ``patch.odb`` (the patch changes nothing)
     - ``57258233``
   * - ``final.odb``, ``final.v``, ``final.def``
     - ``eaaf97d8``, ``1fb5acef``, ``aea63e4e``

``final.spef`` and ``final.gds`` differ only in the dates that they
carry: the extraction in its ``*DATE`` line, the rest equal; the stream
in 198 of its library and structure date records, every other record
equal (read record by record with a few lines of Python, by hand, not
committed). The layout picture is equal byte for byte. So every figure of ``backend-11``'s
record holds for this run, and is not repeated here.

Times: synthesis to GDS 2 hours 42 minutes (22:39 to 01:20), against 2
hours 10 minutes in ``backend-11``. Global route ended 7 minutes later
(the scratch make beside it), detailed route took 48 minutes (38), and the
repair's incremental route 36 (28), each alone on the machine.

Sign-off
--------

The sign-off command inside the same ``make signoff`` (01:21 to 02:25)::

   SIGNOFF PASS rre: 29 passed; not applicable: frozen, antenna, levels, faults, record

Each check gave the same items and figures as in ``backend-11`` (only the
order of the lines differs); its ``--record`` wrote the same 15 figures, so
``runs/signoff.csv`` is unchanged::

   bench_throughput_gbps=422.5 bench_packet_cycles=65 synth_cells=61866
   die_area_um2=69293 core_area_um2=66961 cell_area_um2=10796
   wire_length_um=7.795e+05 power_mw=136.71 period_ns=0.909
   setup_slack_ns=0.003901 hold_slack_ns=0.004896 timed_endpoints=58871
   exceptions=13 excepted_endpoints=348 max_delays_ns=0.9

The project's own scripts ran in the same make, and the verdict script
printed::

   rre: SIGNOFF PASS rre: 29 passed; not applicable: frozen, antenna, levels, faults, record; own scripts: 9 of 9 passed

(scan shift of 16 chains, 256 bits each, 0 wrong, the cut link rejected
at chain 5; 114 register reads and no unknown output in the four-state
simulation; 73,202 cells on the final database, 4.3% SLVT; the final
floorplan check with its two planted wires rejected; 7 cycles at most from
a staging read to the port, the extra stage and the limit of 6 rejected;
every hand-off view written, ``clk`` latency 319.2 to 493.4 ps at SS.)

Release bars
------------

Once the make's sign-off run had ended, ``signoff run signoff/rre.toml
--release -j 7`` ran by hand on the same build folder (its own output
folder), beside the make's own scripts and the start of the ECO; the ECO's
detailed route was held stopped until it ended, since the two do not fit in
the machine's memory together (this run's processes took 28.6 GB at their
peak)::

   SIGNOFF PASS rre: 30 passed; not applicable: frozen, antenna, levels, faults

It ran from 02:25 to 03:28, judged the same figures, and its ``record``
check compared them with ``runs/signoff.csv`` (17 of 17 passed). The ECO's
detailed route was held for 15 minutes of it (03:13 to 03:28).

The ECO level of the same make (``eco-5``, recorded apart) ended in
``SIGNOFF PASS rre_eco: 30 passed`` with its own scripts 7 of 7, so this
run signs off release 1.0 at ``6b0b761``. The whole make took 7 hours 5
minutes (22:39 to 05:44).

.. figure:: backend-11-layout.png

   The final layout of ``backend-12``, equal byte for byte to
   ``backend-11``'s picture (``reports/layout.png``).
