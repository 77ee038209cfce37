First pass through scan, clock trees and global route
=====================================================

Run ``backend-1`` took the ``trial-1`` placement (the RTL before the timing
changes) through scan stitching, clock tree synthesis with setup and hold
repair at SS and FF, and global routing, at 8 threads. It stopped before
detailed routing, because global routing left overflow and setup was far
from met.

Scan
----

``flow/stitch.tcl`` built 16 chains by placement: chain 0 holds the 87
``reg_clk`` flops and chains 1 to 15 hold 806 or 807 ``clk`` flops each,
12,183 in all, each ordered nearest-neighbour from its ``scan_in`` pin. No
chain crosses a clock domain, so no lockup latch was needed, and every
synchronizer's first stage is followed by its own second stage. The own scan
shift simulation passed on every chain of the stitched netlist (3 min 44 s),
and failed as it should on a copy with one link cut (chain 5, 127 of 256 bits
wrong).

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion min / mean / max (ps)
     - Skew (ps)
   * - ``clk``
     - SS
     - 380 / 485 / 575
     - 195
   * - ``clk``
     - FF
     - 234 / 300 / 373
     - 139
   * - ``reg_clk``
     - SS
     - 86 / 87 / 88
     - 2.3
   * - ``reg_clk``
     - FF
     - 49 / 50 / 52
     - 2.8

The tree builder put the 28 clock gates on a tree of their own, and the
subtrees behind them came out unbalanced (``u_staging.high_pair`` at 431 ps
mean against 542 ps for ``low_pair``). Hold repair then added 14,526 buffers,
mostly in the west and east regions, and the design area rose to 37,419 um2
(56% utilization). The worst setup path after the tree was the ingress write
clock gate's enable at -455 ps, because that gate is clocked about 340 ps
ahead of the flops that launch its enable.

Global route
------------

::

   overflow 6 (one track on M6)
   wirelength 1.24 m (0.50 m estimated at placement)
   SS setup before repair: WNS -1227 ps, TNS -207,597 ps
   SS hold +30.3 ps, FF hold +8.4 ps

The router spent 46 minutes in its overflow iterations and the run was
stopped in its repair step. The cause is the tree, not the floorplan: the
hold buffers fill the regions where the channels open, and the unbalanced
gated branches cost several hundred picoseconds of setup.

Next
----

Balance the gated branches of the ``clk`` tree (level balancing or delay at
the early gates' inputs, and the gates placed near their flops), rerun from
the ``trial-2`` placement, and start detailed routing only with no overflow
and setup near met. Not run: detailed routing, fill, GDS, extraction and
the whole sign-off run.
