Release 1.0 measured by class
=============================

Release 1.1 is judged against release 1.0 by class of cell, by power group
and by class of hold path. This run (``rebuild-1.0``) rebuilt 1.0 from a clean checkout of
commit ``6b0b761`` on a new machine (``make flow``, 8 threads, 13:00 to
15:19, 2 hours 19 minutes) and measured its databases with the project's
new scripts (``make cell-classes``, ``make hold-classes``, ``make
clock-arrivals``, ``make power-groups``). The synthesized netlist and the
tree, global-route, routed and final databases equal ``backend-11``'s byte
for byte (SHA-256 ``f6d3cd6d``, ``51cdb2c1``, ``ad0cf02b``, ``c1352df0``,
``eaaf97d8``), so the figures below are ``backend-11``'s.

The power breakdown is sign-off's own per-instance power
(``signoff run signoff/rre.toml --only power``, TT, the workload, extracted
parasitics) grouped by ``scripts/power_groups.tcl``. OpenROAD's
``report_power`` on the same database, with sign-off's parasitics and
activity, gives the same figure for every group to 0.001 mW except the
macros and the logic fed by their read data (0.55 mW apart in all), because
sign-off reads its own copies of the SRAM views.

Cells by class
--------------

.. list-table::
   :header-rows: 1

   * - Class
     - Tree stage
     - Final database
   * - Logic from synthesis
     - 45,139
     - 45,139
   * - Scan flops and flops without scan
     - 12,878
     - 12,878
   * - Clock gates and gate copies
     - 396
     - 396
   * - Clock tree buffers (all ``BUFx12``)
     - 2,165
     - 2,165
   * - Clock dummy loads
     - 930
     - 930
   * - Balance buffers
     - 1,411
     - 1,411
   * - SRAM clock and gate delay buffers
     - 15
     - 23
   * - Hold cells
     - 2,878
     - 3,299
   * - Other repair buffers
     - 5,374
     - 5,443
   * - Port buffers
     - 1,437
     - 1,437
   * - Tie cells
     - 2
     - 81
   * - Total, macros, taps and fill aside
     - 72,625
     - 73,202

The 3,299 hold cells of the final database are 2,878 from the tree stage,
320 from global route and 101 from the repair on the routed database.

Power by group, in mW
---------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Power
   * - Macros, kit views
     - 14
     - 44.833
   * - Macros, planned figure added by sign-off
     - 14
     - 41.000
   * - Flops (14.78 inside the scan flops, the clock pins among it)
     - 12,878
     - 16.443
   * - Clock tree buffers
     - 2,165
     - 13.741
   * - of which the last level (757 leaf buffers)
     - 757
     - 5.606
   * - Balance buffers
     - 1,411
     - 4.895
   * - Clock dummy loads
     - 930
     - 0.353
   * - Gate copies and clock gates
     - 396
     - 0.613
   * - SRAM clock and gate delay buffers
     - 23
     - 0.327
   * - Hold cells
     - 3,299
     - 0.431
   * - Other repair buffers
     - 5,443
     - 4.708
   * - Port buffers
     - 1,437
     - 0.834
   * - Logic
     - 45,139
     - 6.637
   * - Leakage, macros and cells
     -
     - 1.901
   * - Total (sign-off's ``power_mw``)
     -
     - 136.715

The clock tree, its balancing and dummy loads take 19.0 mW, more than the
logic and its repair buffers together (11.3 mW).

Hold cells by class
-------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Tree stage
     - Global route
     - Final database
   * - Scan shift (to a scan input)
     - 1,268
     - 1,315
     - 1,333
   * - Input ports
     - 722
     - 800
     - 801
   * - Register to register under different gates
     - 887
     - 1,045
     - 1,127
   * - SRAM write data and other SRAM inputs
     - 0
     - 37
     - 37
   * - Reset synchronizer
     - 1
     - 1
     - 1

Of the final database's 1,127 cells between gates, 807 are on paths from
free to gated registers, 185 between two gates and 135 from gated to free.
Of its 801 input cells, 569 are on completions, 183 on descriptors, 48 on
the register port and 1 on ``hrd_ready``. The classes come from
``scripts/hold_classes.tcl``, which times each chain of hold cells in the
flow's session (both corners, scan enable free), not in sign-off's.

Mean clk register arrival
-------------------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean (ps)
     - Earliest to latest (ps)
   * - SS
     - 476.0
     - 442.5 to 521.6
   * - TT
     - 357.8
     - 331.6 to 393.7
   * - FF
     - 291.1
     - 268.3 to 320.3

These are the figures that release 1.1 must hold within 10 ps (the
integration notes hand them to the top).
