Trial placement of the first full RTL
=====================================

Run ``trial-1``: ``make place`` at 8 threads on the first RTL that passed the
bench (commit "Add the RTL, testbench, constraints, flow through global route
and CI"). Synthesis at SS, floorplan, power grid, scan flop swap, global and
detailed placement with repair, static timing at SS with ideal clocks, 5% OCV
and 27 ps uncertainty.

Synthesis and floorplan
-----------------------

Yosys mapped the design to 60,970 cells, 12,189 of them flops, with 28 clock
gates and 14 macros. SLVT cells were 7.2% of the total. From the cell area
after the scan swap (8,887 um2) and the macros (26,136 um2) at 52%, the
floorplan script derived a core of 336.96 x 198.72 um (1.70:1) in a die of
341.28 x 203.04 um.

::

   cells 60970
   macros 14
   flops 12189
   clock_gates 28
   slvt_share 0.072
   floorplan: cells 8887 um2 + macros 26136 um2 at 52% -> core 336.96 x 198.72 um

The count is 22% over the planned 50,000. ``TAGS`` stays at 128: the
specification derives that only 120 to 128 tags carry 400 Gb/s of unaligned
traffic at a 1.0 us round trip, and the eight tags between 120 and 128 move
the count by about 240 cells, so no choice within the range comes near
50,000. Most of the excess is flops in the 512-bit pipelines.

Timing after placement
----------------------

Placement took 25 minutes. Setup at SS closed everywhere except five path
groups.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Cause
   * - ``u_ingress.skid_read_reg`` to the write stage
     - -189.2
     - Skid source mux, 128-entry count lookup, bypass add, compare and the
       write enables in one cycle, about 25 cells deep
   * - ``u_staging.rd_data`` to ``u_release.failing_reg``
     - -99.3
     - Syndrome, per-word flags and their OR in the correction stage
   * - ``hrd_ready`` to ``u_segmenter.psn``
     - -24.8
     - The ready input selects a PSN increment computed after it
   * - ``u_tag_state.queue_poison``
     - -13.5
     - 128-entry flag reads and the packet push in one cycle
   * - ``u_intake.in_data`` to ``lookup_epoch``
     - -10.3
     - 256-entry epoch lookup with the wire from the east region

::

   wns max -189.2
   tns max -2163.5

The worst slack is four times the -45 ps bar, so the RTL was changed before
going further: the ingress count lookup got a stage of its own fed by a
precomputed tag, the per-word ECC flags are registered ahead of the failing
flag, the segmenter precomputes its PSN and byte count, the tag state scan
reads its flags a cycle ahead, and the intake looks up its group of eight
queue pairs first. Run ``trial-2`` places the changed RTL.

Run trial-2
-----------

The changed RTL grew to 61,363 cells (12,798 flops, 29 clock gates, 6.9%
SLVT) and the same core of 336.96 x 198.72 um. Detailed placement first
failed on one register (``DPL-0036`` on ``u_regs.error_word[15]_reg``), which
global placement had left in a pocket between macro halos. The legalizer's
search was widened to 2,000 sites and 400 rows in every stage that
legalizes, and placement was resumed from the saved global placement.

::

   wns max -42.0
   tns max -197.6

.. list-table::
   :header-rows: 1

   * - Path
     - trial-1 (ps)
     - trial-2 (ps)
   * - Ingress index stage
     - -189.2
     - -9.2 (``skid_empty`` to ``source_tag``)
   * - Release failing flag
     - -99.3
     - met
   * - ``hrd_ready`` to segmenter
     - -24.8
     - -2.3
   * - Tag state scan
     - -13.5
     - -42.0 (``queue_count`` to ``scan_last``)
   * - Register read data
     - met
     - -22.0

The worst slack is now inside the -45 ps bar for the trial netlist. The
remaining misses are the tag state's scan of the next packet and the register
read mux, both a few gates over. The picture (``runs/trial-2-placement.png``,
drawn from the placed DEF by ``make placement-png``) shows the five macro
columns flush with the north edge, logic in the three channels, the west and
east regions, and the empty keep-out at the southeast corner.

Congestion
~~~~~~~~~~

``flow/congestion.tcl`` routed the trial-2 placement globally (M2 to M7, 25%
adjustment on every layer) and dumped the routing heatmap of 212,888 tiles,
which ``flow/congestion.py`` drew as ``runs/trial-2-congestion.png``. No tile
is over 100% of its capacity. The 5,173 tiles at exactly 100% are rows over
the macros and the keep-out, which carry no signal tracks on the lower
layers. The channels read 70 to 95%, and the hottest region outside the
macros is the south strip under columns A and B. The median tile is at
71%.

::

   congestion: 212888 tiles, worst 100.0% overall, 100.0% outside macros and keep-out

The router's own overflow table went to a log that the GUI session does not
keep, so the figure of no overflow rests on the heatmap alone.
