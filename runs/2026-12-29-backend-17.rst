Backend-17: release 1.2 laid out
================================

``backend-17`` lays out the RTL of release 1.2, which mends two defects of
release 1.1, on the frozen outline with the same pins and pin order, with
the flow of release 1.1 plus two changes: the slew patch runs at FF as well
as SS, and a gate tap of many clock gate copies is fed from several
buffers. Every stage was built by ``make`` from a clean clone, at the pinned
8 threads (3 for the repair sessions), in a build folder of its own, and
then the ECO level on its result. The run took three starts.

The two defects
---------------

* A ``CTX_CMD`` waited for as long as a stall on ``rsp_`` held the
  release. Release 1.1 held register commands off for the whole of DECIDE,
  so that a command write could not be overwritten by the MSN write-back,
  and DECIDE waits on ``advance``, which is low while ``rsp_tready`` is.
  The hold is gone. A command write to the queue pair whose context the
  release has read in RECORD, made while the release is in DECIDE, now also
  loads the command's word into the release's copy, with its MSN plus one
  beside it. The packet then carries the new context and the write-back
  continues from the written MSN. No other unit holds a requester for as
  long as the output is stalled, except the staging row group that a
  stalled read keeps, which the interface states (``cpl_tready`` can stay
  low for as long as a stall on ``rsp_`` holds the release).
* An access raised after ``reg_rst_n`` ended, while ``rst_n`` was still
  asserted, was never taken. Release 1.1 held the register port's seen-low
  flag clear while the synchronized handshake reset was low and then
  counted only the sample of ``reg_req`` at the last edge inside it. The
  port now samples each reset pin through a two-flop ``rre_sync`` of its
  own, finds each assertion as a falling edge of either, restarts the flag
  there from the two samples of ``reg_req`` taken since, and tracks
  ``reg_req`` through the reset as release 1.0 did. No other unit keeps a
  flag from one sample taken inside a reset.

The bench phases ``context_stall`` (run ``short_packets``) and
``reset_overlap`` (run ``reset_handshake``) fail on 1.1's RTL and pass on
1.2's. The phase ``reset_twice`` failed on the new port in 15 of its 324
rounds, all with the request raised at the instant the first reset ended
and the same pin asserted again 0.3 to 1.9 ns later, before any ``reg_clk``
edge. No logic clocked by ``reg_clk`` can tell that gap from one long
reset, so the interface now states that such a gap is one reset for the
port, and the phase checks it so: 15 rounds acknowledged after both resets
end (the latest at the seventh edge), 237 dropped.

A first trial of the context repair dropped the packet's write-back
instead of loading the command's word. The bench's ``context_stall`` phase
then saw the packet held in DECIDE by the stall leave 1,797 cycles after the
write's acknowledge with the old context, so the repair was changed before
the layout.

The three starts
----------------

#. At ``80fa901`` (the first trial of the context repair). Stopped
   in the repair stage when the bench showed the fault above.
#. At ``490cdc4``. The tree passed its gate (56.2 ps, 1,120 hold cells),
   but global route did not::

       tree_gate: groute clock pin slew at TT worst 59.7 ps (u_ingress.g_skid\[1\].u_clock_gate.u_icg_split5/CLK), 11 of 13310 pins over 57.0 ps
       tree_gate: groute FAILED

   All 11 pins, and the five more over 55 ps, were clock gate copies of the
   two ingress skid banks on one net, ``clktap_net_2``: a single BUFx12
   that the tree stage adds for a gate tap of more than four copies, here
   20 copies over about 23 by 28 um. The tap buffers now split such a
   group by location into groups of at most 8, one BUFx12 each.
#. At ``988fd17``, from the tree stage on (the stages before it were taken
   by digest). Eight tap buffers instead of the earlier ones.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``490cdc4``
     - ``988fd17``
   * - Clock pin slew at TT, tree stage
     - 56.2 ps
     - 31.5 ps
   * - Clock pin slew at TT, global route
     - 59.7 ps, 11 pins over 57 ps
     - 37.5 ps, none over
   * - Hold cells, tree stage / global route
     - 1,120 / 1,217
     - 966 / 1,125

Results
-------

From the flow's own reports of the third start (``build/flow/reports``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``backend-16`` (release 1.1)
     - ``backend-17``
   * - Setup WNS at SS, global route
     - 
     - +1.1 ps
   * - Detailed route
     - 0 violations, 43 min
     - 0 violations after the third optimization iteration, 38.6 min
   * - Repair (``flow/fix.sh``), two rounds
     - 
     - round 1: 142 instances, 198 nets routed again (25 min, 0 violations); round 2: 5 instances, 2 nets
   * - Final setup WNS, SS
     - +5.1 ps (sign-off)
     - +8.6 ps (flow)
   * - Final hold WNS, SS / FF
     - +10.5 / +4.1 ps (sign-off)
     - +4.4 / +4.1 ps (flow)
   * - Hold patch and slew patch at SS and FF
     - one slew buffer at SS
     - nothing to mend (``patch: 0 slew buffers, 0 delay cells, 0 nets to route again``)
   * - ``power_mw``, sign-off's power check alone
     - 127.61
     - 128.18 (``signoff run --only power``)

The ECO level's first round swapped the banned cells and repaired at the
new capacitance::

    eco: round 1: SS_last repaired setup wns 5.5 tns 0.0 hold wns 16.3 tns 0.0 slew 0 capacitance 0
    eco: round 1: 46 changed instances, 40 nets to route again
    eco: round 1: eco_route: detailed route took 26 min
    eco: round 1: eco_route: 0 routing violations

The workload's traffic moved with the register port's timing after reset:
the bench gives 434.3 Gb/s at 1.0 us and 348.2 Gb/s at 1.3 us on the RTL
(1.1: 412.7 and 326.7).

What was not checked
--------------------

The ECO level's second round changed 7 more instances (53 in all), routed 4
nets again with 0 violations and ended at setup +5.7 ps at SS. Run
``release-1.2`` judged ``rre`` on this build (SIGNOFF OPEN, only the 1.3 us
goal open, setup +8.6 ps and hold +4.1 ps at sign-off). The tree stage was
run once at ``988fd17``, so whether it repeats byte for byte was not
checked here.
