ECO-1: the kit update on the backend-6 database
===============================================

Run ``eco-1`` applied the late kit update to the routed database of
``backend-6`` (``final.odb``, detailed route stopped after one iteration)
with ``make kit-update eco``. The sessions ran at 2 and 3 threads. The
detailed route of the ECO ran out of memory, so this run ends at the
repaired database with its incremental global route, and nothing after
that stage was judged.

Kit update
----------

``scripts/kit_update.py`` derives the banned cells from the SLVT Liberty
functions at TT and the cell LEF, and scales the wire capacitance::

   kit_update: 36 banned cells from /opt/orfs/flow/platforms/asap7
   kit_update: kept, inverting gates of three levels that are neither AOI nor OAI: A2O1A1Ixp33_ASAP7_75t_SL A2O1A1O1Ixp25_ASAP7_75t_SL O2A1O1Ixp33_ASAP7_75t_SL O2A1O1Ixp5_ASAP7_75t_SL
   kit_update: capacitance rows scaled in rcx_patterns.rules: M1 117 (x1.10), M2 213 (x1.10), M3 264 (x1.10), M4 311 (x1.06), M5 323 (x1.06), M6 315 (x1.06), M7 278 (x1.06)

The 36 are 18 AOI and 14 OAI cells of four to nine inputs, and
``XOR2xp5`` and ``XNOR2xp5``, whose drive resistance (4.27 and 4.07 kohm)
is about three times that of the x2 cells. The frozen database holds 20
of them: 11 ``AOI211x1``, 2 ``AOI221x1`` and 7 ``OAI22x1``, all SLVT. The
flow's don't-use list already bars every ``*xp*`` cell, so no XOR2 or
XNOR2 was affected. Each was swapped for its LVT twin, which has the same
pins and footprint, so none moved and no wire changed.

Cost of the new capacitance
---------------------------

Each mode and corner was timed in a session of its own, as sign-off times
them, on the frozen database with the kit's and with the updated
extraction rules (``make eco-timing``). With the kit's rules the figures
equal those of the backend-6 sign-off run. Slack is in ps, and the SS
figures rest on the SRAMs' typical-only views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (kit, new)
     - Setup TNS (kit, new)
     - Hold WNS (kit, new)
     - Slew misses (kit, new)
   * - func SS
     - -13.6, -34.5
     - -21.5, -217.7
     - -12.8, -11.8
     - 126, 193
   * - func TT
     - +126.4, +122.1
     - 0, 0
     - -8.7, -7.3
     - 85, 99
   * - func FF
     - +180.1, +176.9
     - 0, 0
     - -8.1, -8.2
     - 122, 132
   * - shift SS
     - +647.8, +641.4
     - 0, 0
     - -13.6, -12.2
     - 126, 193
   * - shift TT
     - +732.9, +729.0
     - 0, 0
     - -8.5, -8.0
     - 85, 99
   * - shift FF
     - +773.6, +771.1
     - 0, 0
     - -8.8, -7.8
     - 122, 132

The new capacitance costs 20.9 ps of setup at SS, where 38 endpoints then
fail, and 3 to 6 ps at the other corners. Hold gains about 1 ps. The swap
to LVT leaves the worst slack and moves SS TNS to -220.7 ps.

Repair
------

Setup and slew were repaired at SS, then hold at TT and at FF, then setup,
slew and hold once more at SS, each in a session with that corner alone.
A first version read the SDC before the parasitics, so ``at_mean_arrival``
picked its reference register without wire delay, and the frozen SS hold
read -21.0 ps against sign-off's -12.8. Later sessions read the frozen
extraction without the nets that the ECO had changed, and the first
filter missed the 76 of them whose names hold dots, which OpenRCX writes
as ``\.``. Both are fixed. The sessions report::

   SS repaired setup wns 5.7 tns 0.0 hold wns 4.2 tns 0.0 slew 6 capacitance 0
   TT repaired setup wns 122.4 tns 0.0 hold wns 5.2 tns 0.0 slew 0 capacitance 0
   FF repaired setup wns 176.2 tns 0.0 hold wns 4.0 tns 0.0 slew 0 capacitance 0
   SS_last before setup wns -4.0 tns -4.0 hold wns 5.2 tns 0.0 slew 0 capacitance 0
   SS_last repaired setup wns 5.7 tns 0.0 hold wns 5.2 tns 0.0 slew 0 capacitance 0

The changes are listed in ``eco/changed_instances.tsv``: the 20 swaps,
133 added buffers (33 for slew, 100 for hold, of which 97 at FF), 77
resized instances (71 flavor swaps and 6 size changes), 6 instances with
swapped pins and 2 cells moved by legalization. Timed
again one mode and corner at a time, with the changed nets estimated at
placement:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup, hold
     - TT setup, hold
     - FF setup, hold
     - Slew misses
   * - func
     - +5.7, +5.2
     - +122.4, +6.8
     - +176.2, +4.0
     - 0
   * - shift
     - +641.4, +6.1
     - +729.0, +5.7
     - +771.1, +3.6
     - 0

A sign-off run of the frozen check alone, on this database against the
frozen one, passes all 8 items (ports, logic, clock tree, placement with
the two listed moves, pins, pin order, outline)::

   cells_added 133, cells_removed 0, cells_resized 97, cells_moved 2, nets_rerouted 325

Of the 325 nets, the incremental global route removed the wires of those
on flavor-swapped cells too, although their pins kept their shapes, so
they must be routed again.

Detailed route
--------------

The detailed route of the changed nets was started once, at 2 threads
under a 14 GB virtual memory limit, on the database of an earlier
version of the repair. It stopped after 34 minutes with ``Error: out of
memory`` at 13.8 GB resident, while it was still reading the route
guides, before its first iteration.

Not done
--------

* Detailed route, antenna check, fill, final extraction and GDS of the
  ECO, and so every sign-off check that reads them.
* The ``sdc`` check of an early run fails on the scan ports in func mode
  for ``rre_eco``, as it does for ``rre`` on its own final database.
