RTL freeze: host read skid entry, and the runs that decided it
================================================================

Three RTL versions were taken through the flow to compare the worst paths
that ``backend-3`` and ``backend-4`` showed. All stages ran at 4 threads
in a scratch build, from synthesis to global route with the flow of commit
"Take the tree's non-default rules off before global route".

Host read skid entry (``skid-1``)
---------------------------------

In ``backend-3`` and ``backend-4`` the input ``hrd_ready`` reached the
segmenter's ``bytes_left`` and ``page`` registers through about 16 cells,
because it stalled the issue directly. The segmenter now keeps one skid
entry behind the ``hrd_`` output register, and the issue waits on the
registered skid flag. ``hrd_ready`` drives only the output register's
enables, the two valid flags and the host read counter (78 endpoints).

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - ``trial-2`` to ``backend-5``
     - ``skid-1``
   * - Cells after synthesis
     - 61,363 (``trial-2``)
     - 61,890
   * - Setup after placement, ideal clocks, WNS / TNS (ps)
     - -42.0 / -197.6 (``trial-2``)
     - -47.6 / -155.0
   * - ``hrd_ready`` slack after placement (ps)
     - -2.3 (``trial-2``)
     - +241.0
   * - Setup after the tree and its repair, WNS / TNS (ps)
     - -50.3 / -1,491 (``backend-4``)
     - +1.2 / 0
   * - Setup at global route, WNS / TNS (ps)
     - -67.4 / -1,564 (``backend-4``)
     - -57.6 / -137.9
   * - Hold at global route, SS / FF (ps)
     - -2.0 / -4.9 (``backend-4``)
     - +11.9 / -4.6
   * - Hold buffers, tree and global route
     - 13,090 (``backend-4``) and 1,876 (``backend-5``)
     - 13,088 and 1,565
   * - Global route overflow
     - 0
     - 0

The bench passed all 12 runs, and ``signoff run --only
lock,design,bench,coverage,mutants`` passed with 902 of 902 lines, 439 of
441 branches and 27 of 30 mutants caught (17 of 20 in control). With
``hrd_ready`` held high the segmenter behaves as before, cycle for cycle.
With ``hrd_ready`` low one more read can be issued into the skid entry.

The worst paths left at global route are physical::

   -57.6 u_regs.tag_limit[0]_reg -> u_segmenter.tt_write_data[53]_reg
   -15.9 rsp_tready (input port clocked by clk) -> u_release.rsp_tdata[6]_reg
   -13.8 u_staging.rd_data[294]_reg -> u_release.correct_uncorrectable_words[4]_reg
    -3.3 u_tag_state.queue_count[1]_reg -> u_tag_state.scan_poison_reg
    -1.3 u_ingress.source_tag[0]_reg -> u_ingress.look_landed[1]_reg

The first ends at a tag record register next to the tag table macro in the
east, whose enable is the issue decision in the west. Its capture clock
arrives 63 ps before the launch clock, and the last two stages, a wire
buffer and the enable gate at the register, take 258 ps.

The first global route of ``skid-1`` stopped inside timing repair::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (577, 196) usage=65535 limit=3400

An edge usage of 65535 is an underflow. ``flow/groute.tcl`` now takes the
tree's double-spacing rules off the 918 clock nets before global routing,
and the run then finished.

Hold buffer count corrected
---------------------------

The hold buffer counts of ``backend-4`` in the earlier records (231 at the
tree, 961 at global route) were read from the ``RSZ-0032`` message, which
gives the buffers of the last repair pass only. Counted by instance name in
the saved databases, the tree stage of ``backend-4`` holds 13,090 hold
buffers, and the global route of ``backend-5`` 14,966 in all. ``backend-3``
holds 12,759 and 14,250, not the 1,359 and 1,492 recorded for it, so the
leaf balancing did not cut the hold buffers. The counts of ``backend-1``
and ``backend-2`` came from the same message and cannot be checked, since
their databases were not kept. Most of them
drive scan inputs (``SI``), because neighbours in a chain sit on clock
leaves with different arrival times.

Scan and lookup rewrites, not kept (``scan-1``)
-----------------------------------------------

Two logic rewrites were tried on top of ``skid-1``. The packet scan in the
tag state read its 128-entry flags from both of its index registers in
parallel and picked the result late, and the ingress lookup decoded the tag
before an AND-OR read. A Yosys induction proved the scan rewrite equivalent
at 865 of 874 points, and the lookup rewrite was checked by a SAT miter for
every tag. The bench passed, but the lookup rewrite let one new mutant
survive. The scan rewrite alone made placement worse::

   skid-1  place  wns max -47.6   tns max -155.0
   scan-1  place  wns max -96.9   tns max -188.2
   -96.9 _104023_ -> u_tag_state.scan_done_reg

Synthesis copied the two index registers for the read trees (``_104023_``
is one of the copies), and the trees' wires across the per-tag flags set the
delay. Both paths had only 3.3 and 1.3 ps left to gain at global route of
``skid-1``, so neither rewrite was kept.

Freeze
------

The RTL of commit "Issue host reads on a registered skid flag so hrd_ready
stays off the segmenter's state" is frozen. Its synthesis gives 9,137 um2 of
cells, so the outline stays at a 336.96 x 198.72 um core and a 341.28 x
203.04 um die.

Scan reorder after the tree (``restitch-1``)
--------------------------------------------

``flow/restitch.tcl`` now runs in the tree stage after balancing and
before timing repair. It traces every chain, keeps its ends and its
synchronizer pairs, and walks its middle again nearest-neighbour with a
penalty of 50 um for a change of clock leaf, so that the flops of one leaf
follow one another. It then traces the chains again and stops on any
difference in count, ends or pairs. Run ``restitch-1`` took the
``backend-4`` scan database through the tree stage with it, at 3 threads::

   restitch: 16 chains, 12792 flops, leaf changes before 6959 after 2025, 9403 SI pins moved, 2 link buffers removed

.. list-table::
   :header-rows: 1

   * - Tree stage, same scan database
     - ``backend-4``
     - ``restitch-1``
   * - Hold endpoints before repair
     - 8,681
     - 5,054
   * - Hold buffers (by instance count)
     - 13,090
     - 8,305
   * - Hold buffers on scan inputs
     - 5,019
     - 1,330
   * - Hold after repair, SS / FF (ps)
     - -9.4 / -33.2 (repair stopped at its area limit)
     - +8.5 / +6.1
   * - Setup after repair, WNS / TNS (ps)
     - -50.3 / -1,491
     - -61.2 / -1,503
   * - Cells at the last legalization
     - 82,332
     - 77,548

The worst setup paths of both runs end at the enables of the split ingress
write gate, not at scan links. The check inside the script was seen to
stop on five planted faults in scratch copies: a dropped ``SI`` connection
before and after the reorder, two swapped links, a flop moved in the order
without rewiring, and a wrong flop count in ``scan_chains.txt``. The scan
shift simulation has not yet been run on a reordered netlist.
