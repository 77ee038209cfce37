Clock tree trials for release 1.1
=================================

Release 1.0 spends most of its logic power in the ``clk`` tree. These
trials looked for the cause on the tree stage alone and judged each change
there, before any route. Every trial started from the scan database of a
clean rebuild of release 1.0 (``r10``, commit ``6b0b761``, whose databases
equal ``backend-11``'s byte for byte through ``final.odb``) and ran the tree
stage at 3 threads with a copy of ``flow/cts.tcl`` whose settings could be
varied. That copy and its statistics script are not in the repository; the
chosen settings are in ``flow/cts.tcl`` and ``flow/restitch.tcl``, and
``backend-13`` is the first full run with them.

The power figures below are OpenROAD's ``report_power`` at SS for the clock
group on placement estimates with the default activity. They compare the
trials with one another and are not the sign-off figure, which is at TT on
the workload.

What the 1.0 tree is
--------------------

Rebuilt as in 1.0 (trial ``basefull``), the tree stage gives 2,175
``BUFx12`` tree buffers, 930 dummy-load inverters that the tree builder adds
to even out branch loads, 1,411 balancing ``BUFx4`` and 396 gate copies.
Its leaves hold 8.5 registers on average within about 5 um, because the
builder clusters sinks by the buffer's load limit (``CTS-0032``, at most 15
sinks). A walk from the clock port shows six levels of single buffers
(about 250 ps at SS) before the tree branches.

The builder's own tree reaches a mean register arrival of 452.6 ps at SS.
The 1.0 balancing then lifted every leaf to the 97th percentile of the
leaves, and since the lifted leaves move that percentile, its target crept
from 481.6 to 497.9 ps over five rounds (``cts.log``). The mean rose to
487.0 ps, all of it in the leaves, where the timer derates it on both
sides of every path between two leaves.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 12 12 12

   * - Trial
     - Change against the one before
     - Clock group (mW)
     - Mean / p97 / max at SS (ps)
     - Hold cells at the tree
     - Setup at SS after repair
   * - ``basefull``
     - release 1.0's tree stage
     - 14.7
     - 490.6 / 509.9 / 520.6
     - 2,878
     - -32.9
   * - ``A``, ``B``
     - clusters of up to 24 registers within 30 um; ``B`` also without dummy loads (tree only)
     - 8.5 (``B``, before balancing)
     - 449.4 / 474.3 / 498.2 (``B``)
     - not run
     - not run
   * - ``L4``
     - each leaf buffer sized to the smallest master that keeps 50 ps of slew at SS; SRAM clocks before the balancing; balance to the median within 20 ps; trunk buffers to the 1.0 mean
     - 8.5
     - 469.3 / 521.4 / 543.9
     - 2,774, hold missed by 93 ps
     - -60.0
   * - ``F3``
     - slew limit 40 ps; tree buffers fixed during repair
     - 8.0 before repair
     - 506.2 / 551.7 / 566.8 before repair
     - stopped (RSZ-3006 on a fixed clock gate)
     - 
   * - ``F1``
     - SRAM clock buffers beside their tap instead of at the macro
     - 8.0 before repair
     - 495.8 / 516.5 / 535.4 before repair
     - stopped (a script edit during its run)
     - 
   * - ``F2``
     - as ``F1``, late leaves given a larger driver
     - 8.2 before repair
     - 495.0 / 521.1 / 545.5 before repair
     - not counted
     - 
   * - ``G2``
     - as ``F1``, clock gates left free during repair
     - 8.5
     - 495.5 / 516.3 / 534.7
     - 2,610, hold missed by 23 ps
     - -27.7
   * - ``G1``
     - as ``G2``, scan order prefers earlier leaves
     - 8.5
     - about as ``G2``
     - 2,464, hold met (+10.9 / +10.0 ps)
     - -24.7

Causes and fixes
----------------

* The leaves were small and strong. Clustering by count and diameter gave
  1,221 leaves of 10.5 registers (span within 20.5 um at the 97th
  percentile), and sizing each leaf buffer to its load put 965 of them on
  ``BUFx4`` and 170 on ``BUFx6f``, with 4 left on ``BUFx12``. Without the
  dummy loads and with the balancing to the median, the clock group fell
  from 14.7 to about 8.5 mW, and the balancing took 268 buffers instead of
  1,411.
* In ``L4`` the repair resized the tree for setup: it took the gate tree to
  SLVT and moved registers up to 60 ps earlier, which cost 60 ps of setup
  and left hold missed by 93 ps. The tree's buffers are now fixed during
  repair. Fixing the clock gates too stopped ``repair_design`` with
  ``RSZ-3006`` on a gate enable (``F3``), so the gates stay free.
* The late tail came from the SRAM clock buffers. Placed at the macro, each
  loaded its tree node with the wire to the macro pin, and the registers of
  those nodes came up to 35 ps late (``F3``, 97th percentile 551.7 ps).
  Beside the tree buffer that feeds it, the same buffer left the tail at
  516.5 ps (``F1``). Larger drivers for the late leaves made it worse
  (``F2``), since their input load slows the parent net.
* Scan links between leaves carried the leaves' skew. With a move to a later
  leaf costing 3 um for each ps of difference at FF, the reorder took the
  hold cells at the tree from 2,610 to 2,464 and hold was met (``G1``).

Hold cells by class
-------------------

On ``backend-13``'s tree database (the settings of ``G1``) the 2,464 hold
cells split into 849 on scan links, 757 on inputs, 772 between gated and
free registers, 82 on SRAM inputs and 4 others (``make hold-classes``).
Against release 1.0's tree stage (1,268, 722 and 887) the scan links fell
and the rest stayed. The later trials aimed at the two large classes left:

.. list-table::
   :header-rows: 1
   :widths: 12 50 18 20

   * - Trial
     - Change against ``G1``
     - Hold cells at the tree
     - Setup at SS after repair
   * - ``G4``
     - leaves of input registers balanced to 30 ps below the median
     - 2,464
     - -24.7
   * - ``G3``
     - as ``G4``, and each gate delayed to its registers' mean, not its latest
     - 2,453
     - -59.4
   * - ``G5``
     - tree built with ``-no_insertion_delay``
     - stopped: free registers came 80 ps ahead of gated ones
     - 
   * - ``G6``
     - data input port buffers made ``HB1xp67``
     - 2,478
     - -24.3
   * - ``G9``
     - data input port buffers made ``HB4xp67``
     - 2,042
     - -24.3
   * - ``R1``
     - each gate copy fed from the register tree node nearest its arrival
     - stopped: the 395 gate pins slowed the register tree to a mean of 560 ps
     - 

An input's hold check runs from the clock at the reference register of the
port budgets, early-derated, to the capture register, late-derated, with no
common path. At FF a completion input captured at the mean arrival missed
hold by 35.3 ps behind its ``BUFx4`` port buffer before repair. ``G4``
changed nothing because the balancing only delays leaves and those leaves
were not early. ``HB1xp67`` adds too little delay, while ``HB4xp67`` in
the place of the port buffer held 422 more endpoints without a cell
(``G9``), and is now in ``flow/cts.tcl``. The paths between gated and free
registers share only the trunk, since the tree builder puts the gate copies
on a tree of their own. Feeding the gates from the register tree (``R1``)
is the fix at that cause, but the gate pins must then be buffered and
balanced against the register tree; that is not done yet.

The single SRAM clock buffer beside its tap left the macro pins with up to
341 ps of slew at TT (``backend-13``'s tree database, ``make tree-gate``).
Each SRAM clock now has a second buffer at the macro pin, and the registers
that the builder left far out on tree nets get a leaf buffer of their own
(one of them read 119 ps). With both, the tree stage of ``flow/cts.tcl`` on
``backend-13``'s scan database read 49.9 ps worst at TT, no pin over 57 ps,
and 2,362 hold cells (trial ``M3``).

Last trials on ``backend-14``'s scan database with ``flow/cts.tcl`` as
committed (``M7``), the trunk's last stage chosen among the buffer masters:
the mean at the trunk came to 492.8 ps at SS (495.8 with two ``BUFx12`` in
``backend-14``), the clock pin slew at TT to 49.9 ps worst, and the hold
cells at the tree to 1,964. Two variants changed little: SRAMs 90 ps ahead
instead of 70 (``M5``, 1,963 hold cells) and 8 um for each ps of a later
leaf in the scan reorder instead of 3 (``M6``, 1,958). On ``backend-14``'s
tree the hold cells split into 836 on scan links, 377 on inputs, 717
between gated and free registers and 29 on SRAM write data at the tree
stage; at global route the SRAM write data class grew to 145.

The global-route stage, run by hand on the tree databases of ``M7`` and
``M5`` (without the tree stage's final mirroring session), gave:

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup at SS
     - Hold cells
     - Scan links, inputs, between gates, SRAM write data
   * - ``M7`` (SRAMs 70 ps ahead)
     - -5.0
     - 2,285
     - 863, 410, 943, 67
   * - ``M5`` (SRAMs 90 ps ahead)
     - -5.6
     - 2,458
     - 886, 443, 1,127, 0

The earlier SRAM clock removes the SRAM class, but the class between gated
and free registers moved by 184 cells between two trees that differ only
in the SRAM taps, so that class follows small changes of the tree and no
trial here settles it. Both trees miss setup at SS by about 5 ps after the
global-route repair, where ``backend-14`` met it by 1.1 ps.

Two more gate trials, on the settings of ``G9``, fed each gate copy
through a ``BUFx4`` of its own placed beside a register tree node, so that
the node carries one pin: ``R2`` chose the node nearest in arrival and
left the gated registers between 355 and 633 ps at SS; ``R3`` chose only
nodes no later than the gate's own clock and let the balancing delay the
rest, which took 819 balance buffers, a mean of 515 ps, 2,582 hold cells
and -36.4 ps of setup after repair, against 2,042 and -24.3 in ``G9``. A
gate's arrival below a new tap is not predicted well enough by its clock
pin's arrival before the move, so this fix needs its own balancing of the
gated subtrees and is not in the flow.

The trunk brings the mean back to 1.0's: two ``BUFx12`` ahead of the tree
gave a mean of 495.5 ps at SS and 302.9 ps at FF at this stage, against
490.6 and 299.8 in ``basefull``.

Not yet judged here: the clock pin slew at TT (the flow loads SS and FF
only), the power on the workload, and anything after the tree stage. One
SRAM (the tag table's read clock) came 40 ps ahead of the mean at SS and
20 ps after it at FF in ``G1``, outside the 50 to 110 ps advance that the
specification asks; ``backend-13`` shows whether it holds.

Hold misses before repair, and trials T1 to T4
----------------------------------------------

The tree-stage database of ``M7`` was loaded with its 1,964 hold cells
taken out (``remove_buffers``), and every endpoint within 10 ps of a hold
miss was listed with the clock arrivals of both registers and the arrival
of the last tree node that their clock paths share. The scripts that did it
are not in the repository. On placement estimates at FF, 2,591 endpoints
were under 10 ps: 1,327 register ``D`` pins, 852 scan ``SI`` pins and 378
inputs (at SS, 266 inputs and 188 ``SI`` pins).

* Of the 1,327 ``D`` misses, 1,081 ran from a free register to a gated one,
  and 1,097 shared only the trunk. The tree builder gives the registers a
  tree of their own (``clk_regs``) beside the tree that feeds the clock
  gates and matches the two with chains of single delay buffers at their
  tops (88 to 216 ps at SS on the register side), so a gated and a free
  register share only the trunk, 57 to 88 ps at SS, and the timer derates
  the rest of both clock paths by 5%.
* 851 of the 852 ``SI`` misses changed clock leaf. With the 5% derates, the
  slack of each fitted 14.4 ps (standard deviation 3.9) plus the launch's
  lead over the capture, less 5% of both arrivals, plus 10% of the shared
  node's arrival: a link between leaves that share little of the tree
  misses hold even when both leaves come at the same time.
* The input misses are captured by registers whose leaves come 10 to 30 ps
  after the mean at FF, the reference of the input budgets.

Trials on ``backend-14``'s scan database with ``flow/cts.tcl`` at commit
``ee57768`` and one change each, 4 threads, hold cells at the tree stage:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Hold cells
     - Scan links, inputs, between gates, SRAM write data
   * - ``M7``
     - none
     - 1,964
     - 836, 380, 717, 29
   * - ``T1``
     - each gate's latest register balanced to the median instead of 20 ps
       above it
     - 2,050
     - 745, 461, 770, 72
   * - ``T2``
     - scan reorder costs a leaf change by the estimate above, 5 um for
       each ps short of 12 ps
     - 1,482
     - 349, 380, 721, 30
   * - ``T3``
     - as ``T2``, and the register tree's top chain cut and fed from the
       gate tree
     - 1,469
     - 361, 272, 834, 0
   * - ``T4``
     - as ``T2``, and leaves more than 10 ps after the median take a larger
       driver, in up to four rounds
     - 1,490
     - 346, 366, 712, 64

In ``T1`` the paths from gated to free registers took the cells that the
paths the other way gave up (331 against 23). ``T3`` moved cells from the
inputs and SRAMs to the paths between gates, and ``T4`` changed the sum by
8. Only ``T2`` is in the flow (``flow/restitch.tcl``), and ``backend-15``
is the first full run with it.

Gate copies fed from the register tree: trials U1 to U6
-------------------------------------------------------

``backend-15`` (the flow with ``T2``'s reorder) read 1,825 hold cells at
global route against the gate of 1,800: 966 between gated and free
registers (346 from the ingress input registers to its skid registers, 171
from the release's skid registers to its output registers, 183 between two
gates of the release's rotator), 409 on inputs, 372 on scan links and 76 on
SRAM write data. At global route the free registers' clocks came 14.0 ps
later at SS than on placement estimates and the gated ones 9.3 ps later, so
the paths from gated to free registers, 22 at the tree, took 228 cells.

These trials feed a gate copy from the register tree when its registers
capture, through at most three inverters or buffers, from free registers:
on the ancestor net of the launching leaf whose arrival at SS plus the
copy's own delay comes nearest that leaf's registers, within 25 ps.
``backend-14``'s scan database, 4 threads; hold cells at the tree stage
and, where run, at global route (``flow/groute.tcl`` on the trial's tree
database), with the tree gate (``scripts/tree_gate.tcl``) at TT:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against ``T2``
     - Gates moved
     - Hold cells, tree / global route
     - Scan, inputs, between gates, SRAM at global route
     - Worst clock pin slew at TT, tree / global route
   * - ``U1``
     - launching leaf feeds at least half of the copy's registers
     - 16
     - 1,352 / not run
     - 
     - not run
   * - ``U2``
     - no taps; reorder with 14 ps and 8 um for each ps
     - 0
     - 1,445 / not run
     - 
     - not run
   * - ``U3``, ``U3m``
     - at least a quarter (``U3m``: the same in ``flow/cts.tcl``)
     - 75
     - 1,366 / 1,568
     - 432, 601, 408, 126
     - 120.0 / 105.4 (37 and 54 pins over 57 ps)
   * - ``U5``
     - as ``U3``, tap driver within 30 um of the gate
     - 52
     - 1,324 / 1,415
     - 399, 585, 389, 40
     - 54.1 / 75.5 (16 pins over 57 ps)
   * - ``U6``
     - as ``U5``, at most 4 such gates on a tap net
     - 23
     - 1,344 / 1,776
     - 
     - 41.8 at global route
   * - ``U7``
     - as ``U6``, at most 6
     - 29
     - 1,357 / 1,929
     - 
     - not run
   * - ``U8``
     - as ``U5``; a tap net that would take more than 4 gates gets a
       ``BUFx12`` for them, fed beside its driver
     - 52 (3 tap buffers)
     - 1,214 / 1,527
     - 
     - 52.8 / 53.8 (no pin over 57 ps)
   * - ``V1``
     - as ``U3``, and input leaves fed from higher in the tree
     - 75
     - 1,484 / not run
     - 
     - not run

``U3`` and ``U5`` took the class between gates from 966 cells to about 400
at global route, but the gates that they hung on the input registers' tree
nets made those later, and the input class rose from 409 to about 600. In
``U5`` 13 skid gate copies went onto one ``BUFx12`` net, which read 75 ps of
clock pin slew at TT at global route. Retapping the input leaves higher
(``V1``) landed them 8 to 16 ps off their target and cost hold cells.

``U6`` and ``U7`` kept the slew by leaving most skid gates on the gate tree,
and their global-route counts (1,776 and 1,929 from 1,344 and 1,357 at the
tree) show again how far that stage moves the class between gates. ``U8``
moved the same gates as ``U5`` and gave the crowded tap nets a buffer of
their own: 1,214 hold cells at the tree and 1,527 at global route, setup
+0.6 ps at SS after the global-route repair, and 53.8 ps of clock pin
slew at TT at worst there, so it passes both tree gates with room. Its
taps are in ``flow/cts.tcl``; no run has routed them yet.
