Specification
=============

``rre`` is the responder read engine of the NIC. It takes validated RDMA
READ requests, cuts them into 4 KB response packets and 512-byte host reads
on up to 128 tags, lands the completions by tag in ECC-protected staging, and
releases the data in request order as READ response packets with BTH and
AETH inserted. A poisoned or uncorrectable chunk turns its packet into a NAK
or stomps it and puts its queue pair in error. The NIC holds two copies, one
for each 400G port.

We build it as one flat level, ``rre``, in ASAP7 at 1.1 GHz. The late kit
update is closed as a second level, ``rre_eco``, by an ECO on the routed
database. What is seen at the ports and registers is in :doc:`interface`.
The ordering protocol and the release schedule are in :doc:`protocol`.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - Core clock ``clk``
     - 1.1 GHz (909 ps) at SS, 0.63 V, 100 C, 5% OCV, 27 ps setup and 8 ps
       hold uncertainty. Hold also at FF.
   * - Register clock ``reg_clk``
     - 200 MHz, asynchronous, 100 ps setup and 8 ps hold uncertainty.
   * - Throughput
     - 400 Gb/s sustained, one 64-byte beat per cycle within a packet, a 4 KB
       packet in 65 cycles.
   * - Staging read to response port
     - At most 7 cycles.
   * - Size
     - About 50,000 cells and 14 macros. SLVT at most 35% of cells.
   * - Floorplan
     - Rectangle 1.7:1, 52% starting utilization, signals on M1 to M7,
       supply on M8 and M9, 30 x 30 um keep-out at the southeast corner.
   * - Static IR drop
     - 2.5% per rail.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Clock
     - Period
     - Uncertainty
     - Domain
   * - ``clk``
     - 909 ps
     - 27 ps, 8 ps
     - Everything except the register port.
   * - ``reg_clk``
     - 5.0 ns
     - 100 ps, 8 ps
     - The ``reg_clk`` half of the register handshake.

* ``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk``
  domain. Each is asserted asynchronously and released through a two-stage
  synchronizer. All other flops take a synchronous reset from a synchronizer,
  because ASAP7 has no scan flop with an asynchronous reset.
* The handshake halves use a reset of their own, made from both raw resets
  and synchronized into each domain, so that they stay in reset while either
  domain is. The ``reg_clk`` half also samples each reset pin through a
  two-flop synchronizer of its own, to find every assertion of a reset, even
  one asserted while the handshake reset is still being released.
* The only crossings are the register handshake (a request toggle and a
  response toggle, each through a two-flop synchronizer, with the request
  and the read data held stable in flops while the toggle crosses) and the
  resets, which also reach the two reset pin synchronizers of the register
  port. The constraints bound them with ``set_max_delay`` of 900 ps with
  ``-ignore_clock_latency``, under one ``clk`` period, and there is no false
  path between the clocks.
* Modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz,
  ``scan_en`` and ``test_mode`` are 1, and ``test_mode`` bypasses the reset
  synchronizers. Clock gates are ``ICGx1`` cells behind ``rre_clock_gate``,
  enabled by ``enable | scan_en | test_mode``.
* Full scan has 16 chains. Chain 0 holds the ``reg_clk`` flops and chains 1
  to 15 the ``clk`` flops, balanced and stitched by placement. Once the
  clock tree is built, each chain is reordered between its fixed ends so
  that the flops of one clock leaf follow one another, and a change of leaf
  goes where the two leaves' clock paths share most of the tree: the
  timer derates each side's own part of the clock by 5% and takes the
  pessimism off the shared part, so a link between a gated and a free leaf,
  which share only the trunk, misses hold at FF unless its capture comes
  well ahead of its launch. The reset synchronizers stay out of the chains.

Reset lengths
~~~~~~~~~~~~~

Both resets must be held for at least 20 ns, four ``reg_clk`` cycles. The
copy of a reset in the other domain passes a two-stage synchronizer of that
domain. Two edges of the slower clock, one cycle for metastability and one
for a toggle that may be crossing make four ``reg_clk`` cycles, and 20 ns is
22 ``clk`` cycles, far more than the two ``clk`` cycles that the core needs.

The quiet period after ``rst_n`` is 2,048 cycles (1.86 us). It exceeds the
longest host round trip that the NIC allows (1.3 us) with 0.56 us of margin,
and is a power of two so that its counter is one 11-bit register.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - ``rre_intake``
     - Four-entry request queue. Samples the queue pair's enable and epoch at
       acceptance. ``desc_ready`` is a flop.
   * - ``rre_segmenter``
     - Cuts requests into packets and host reads, issues tags in circular
       order under ``TAG_LIMIT``, writes each tag's record into the tag table
       and its line count into tag state. Owns the quiet period.
   * - ``rre_tag_state``
     - Expected and landed line counts, poison and packet-end flags of every
       tag, in flops. Takes one ingress update and one issue each cycle, and
       presents the head packet to the release.
   * - ``rre_ingress``
     - Two-entry skid buffer on ``cpl_``, discard rules, SEC-DED encoding and
       the staging write.
   * - ``rre_staging``
     - Twelve macros in four row groups, one write and one read each cycle.
   * - ``rre_release``
     - Starts a packet when all its lines have landed, reads staging one line
       a cycle, corrects, rotates, inserts the header and drives ``rsp_``.
       Sends NAKs, stomps, drains and raises events.
   * - ``rre_ecc_encode``, ``rre_ecc_decode``
     - SEC-DED (72,64) on each 64-bit word.
   * - ``rre_rotate``, ``rre_header``
     - Byte rotation by the address offset less the header length, and the
       BTH and AETH bytes.
   * - ``rre_context``
     - The context macro (destination queue pair, P_Key, MSN) and the error
       bits and epochs in flops.
   * - ``rre_regs``, ``rre_reg_port``
     - The registers in the ``clk`` domain and the ``reg_clk`` half of the
       handshake.

Tags and throughput
-------------------

400 Gb/s is 45.5 bytes per ``clk`` cycle, so a 4 KB packet must leave on
average every 90.1 cycles. It takes 8 host reads when aligned and 9 when not,
so a tag is issued every 11.3 or 10.0 cycles. A packet of 65 beats carries
63.0 bytes a cycle, so the response link is busy 72% of the time at the
target rate.

The host round trip *T* runs from a read's transfer on ``hrd_`` to its first
line's transfer on ``cpl_``. A tag is held from its issue to its last staging
read, which is at the latest the end of its packet's staging reads, and we
size for that bound. For tag *i* of a packet of *n* tags issued every *d*
cycles it is *T*, plus the wait for the packet's last tag, (*n*-1-*i*) *d*,
plus about 65 cycles of streaming, so the average hold is
*T* + (*n*-1) *d*/2 + 65, plus the cycles in which the last lines land and
the packet waits to start. Those depend on the traffic, so the longest *T*
below is measured on the RTL, with 110 READ requests of 4 KB over four
queue pairs, each read's lines returned back to back *T* cycles after the
read, and no back-pressure on ``rsp_``. For aligned traffic it is about 30
cycles shorter than the hold without those cycles gives.

.. list-table::
   :header-rows: 1
   :widths: 22 14 20 24 20

   * - Traffic
     - *n*, *d*
     - Tags busy at *T* = 1,100 cycles
     - Longest *T* at 400 Gb/s
     - Gb/s at *T* = 1,430 cycles
   * - Aligned 4 KB
     - 8, 11.3
     - 108
     - 1,300 cycles (1.18 us)
     - 367.6
   * - Unaligned 4 KB
     - 9, 10.0
     - 121
     - 1,170 cycles (1.06 us)
     - 339.1

Only 120 to 128 tags meet the target for unaligned traffic at a 1.0 us round
trip, so ``TAGS`` is 128, the most that the 7-bit tag allows. One tag costs
about 30 cells, so the range moves the cell count by under 0.5%. The staging
store holds 8 lines of 64 bytes for every tag, 1,024 lines in all.

The target is missed at the longest round trip that the NIC allows, 1.3 us
(*T* = 1,430 cycles), at the rates of the last column. The hold above then
needs at least 136 tags for aligned and 153 for unaligned traffic, more than
the 7-bit tag gives. No policy for freeing tags can close the gap on the
workload's traffic with the lines that the segmenter reads for each packet.
A tag carries at most 8 lines and is held for at least *T*, and 128 tags are
allowed, so at most 1,024 lines land in any *T* cycles. The workload's lines
carry 63.2 payload bytes on average (878,392 bytes in 13,889 lines, bench
run ``workload_1p3us`` of run backend-16). Even a tag freed in the cycle that
its last line lands would therefore give at most 1,024 x 63.2 / 1,430 =
45.3 bytes a cycle (398.6 Gb/s). The design, which also holds each tag until
its packet has streamed, gives 326.7 Gb/s on the workload in that run.

The outstanding-tag limit never goes below 9, the most tags that one packet
takes, because a packet starts only when all its tags have landed.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 22 8 20 20

   * - Use
     - Macro
     - Count
     - Size (um)
     - Ports
   * - Staging data, 1,024 x 512
     - ``fakeram7_256x256``
     - 8
     - 33.25 x 84.0
     - one read or write
   * - Staging check bits, 1,024 x 64
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - one read or write
   * - Tag table, 128 x 64
     - ``fakeregfile_128x64``
     - 1
     - 8.36 x 33.6
     - one read, one write
   * - Queue pair context, 256 x 64
     - ``fakeram_256x64``
     - 1
     - 16.72 x 42.0
     - one read or write

The macros take 26,136 um2. A staging row group is one line of each of its
three macros, addressed by ``{tag, beat[2]}``, and the row group is
``beat[1:0]``. The macros' Liberty views are typical only, so we derate them
by 10%: 240 ps from clock to read data and 55 ps of setup. Figures that rest
on them are estimates. Their pins are on the west edge on M4, so a macro
faces a channel in R0 or MY only.

Release pipeline
----------------

The release starts a packet only when every tag of it has landed, then reads
one staging line a cycle and streams the packet with no idle beat. The data
path has six register stages.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Stage
     - Work
     - Place
   * - 1
     - Macro read and first row-group mux
     - Channels between facing columns
   * - 2
     - Transit and final mux
     - East region
   * - 3
     - Syndrome and correction
     - East region
   * - 4, 5
     - Byte rotation
     - East region, in ``rsp_`` bit order
   * - 6
     - Merge of two lines with the header
     - ``rsp_`` output register

An output beat joins the tail of one line and the head of the next, so the
older line waits one cycle. The newest line reaches the port 6 cycles after
its read and the held line 7, which is the bound. The bound counts cycles
with ``rsp_tready`` high, from the edge at which the macros take the read
address to the edge at which the byte is loaded into the ``rsp_`` output
register. ``rsp_tready`` drives the output register and a one-beat skid
register directly. The stages in front stall on the registered skid flag,
one cycle after ``rsp_tready`` falls, because a direct stall would have to
reach about 4,000 flops and the staging macros' controls within the port
budget. The count therefore takes ``rsp_tready`` of the cycle before each
step. An RTL assertion in the release checks the bound byte by byte in every
bench run. Counted instead from the cycle after the read up to and including
the load, one case reaches 8: a line taken by stage 1 in the very cycle in
which back-pressure starts.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Interface
     - Outside delay
     - Left inside the block at SS (909 ps less delay and 27 ps)
   * - ``desc_``, ``rsp_``
     - 410 ps
     - 472 ps
   * - ``cpl_``, ``hrd_``
     - 360 ps
     - 522 ps
   * - ``err_`` (out, 10 fF)
     - 450 ps
     - 432 ps
   * - ``reg_``
     - 2.0 ns of 5.0 ns
     - 2.9 ns

Every input except a ready lands in a flop within 20 um of its pin, and every
output leaves a flop placed the same way. ``rsp_tready`` and ``hrd_ready``
drive the enables of their output registers directly, because a valid/ready
link needs them in the cycle they arrive. The ready paths have the 472 and
522 ps above for the buffer tree to 580 and 78 flops. Behind the ``hrd_``
output register the segmenter keeps one skid entry and issues tags on the
registered skid flag, so ``hrd_ready`` never reaches the issue logic. One
more read can therefore be issued after ``hrd_ready`` falls, and up to two
issued reads can wait ahead of the port.

An input's hold check starts from the clock at the register nearest the
mean arrival, early-derated by 5%, and ends at its capture register,
late-derated by 5%, with no common path between the two. A capture register
at the mean therefore misses hold by about 35 ps at FF behind a ``BUFx4``
port buffer. From release 1.1 the data inputs' port buffers are
``HB4xp67``, the kit's slowest delay cell, which the budgets above carry
with room. The clock, reset, test and ready inputs keep ``BUFx4``.

A staging read spends 240 ps in the macro and leaves about 430 ps for the
first row-group mux and the wire to the channel register. The transit stage
crosses up to 210 um from the channels to the east region.

Clock tree
----------

The ``clk`` tree is built by OpenROAD's tree builder with ``BUFx12``
buffers and the clock wires timed on M5, and then finished in our own
steps (``flow/cts.tcl``):

* Each clock gate is split by location into copies that drive at most 32
  registers spanning at most 40 um in x and in y, so that a gate sits among
  its registers.
* Sinks are clustered by count and diameter, at most 24 registers within
  30 um. Clustered by the buffer's load limit, as in release 1.0, the leaves
  held 8.5 registers within about 5 um, each on a ``BUFx12``. The builder's
  dummy loads (930 inverters in 1.0) are left out.
* Each leaf buffer that drives registers only takes the smallest master of
  ``BUFx4``, ``BUFx6f``, ``BUFx8``, ``BUFx10`` and ``BUFx12`` that keeps the
  slew at its registers within 40 ps at SS on placement estimates. In the
  trials 965 of 1,208 leaves took ``BUFx4``.
* Registers that the builder leaves on a net of tree buffers, farther than
  30 um from its driver, get a ``BUFx4`` leaf of their own (one such
  register read 105 ps of clock slew at TT in ``backend-13``).
* A gate copy whose registers capture from free registers, through at most
  three inverters or buffers, is fed from the register tree instead of the
  builder's gate tree, which shares only the trunk with the register tree:
  from the ancestor net of the free leaf that launches into most of its
  registers (at least a quarter of them) whose arrival at SS plus the
  copy's own delay comes nearest that leaf's registers, within 25 ps, among
  nets whose driver lies within 30 um. A net that would take more than
  four such gates gets a ``BUFx12`` of its own for them, fed beside the
  net's driver, so that it comes about as late. A path from a free to a
  gated register then shares all but the last levels of its two clocks,
  and the 5% derate applies to those alone.
* The SRAM clock pins are left out of the build and then fed, each through
  two ``BUFx12`` of its own, from the tree node that brings the SRAM about
  70 ps ahead of the mean register at SS. The first buffer stands beside the
  tree buffer that feeds it, so that the node carries one input pin and not
  the wire to the macro, and the second at the macro pin, so that the pin
  sees a short net.
* The leaves are balanced to the median leaf arrival at SS within 20 ps:
  each clock gate is first delayed as a whole, as far as its latest register
  allows, so that its enable keeps its time, and early leaves are then
  delayed in 20 ps steps by ``BUFx4``.
* The delay that the latency needs goes into a trunk of ``BUFx12`` between
  the clock port and the tree, until the mean register arrival at SS is
  within 5 ps of 490 ps at this stage. The stage that would overshoot takes
  the buffer master that lands nearest.
* The tree's supplies are connected, and its buffers are then fixed
  (``dont_touch``) for the repairs that follow. The clock gates stay free,
  since their enables are data.

An SRAM needs 50 ps of input hold at every corner, and its write data comes
straight from registers. With the SRAMs on register leaves, about 2,500
delay buffers held those inputs. The read data leaves an SRAM 218 ps after
its clock, so the earlier clock costs no hold there and adds the same margin
to the read paths.

Clock pin slew follows the length of the last tree net. On the routed
database of run ``backend-8``, extracted at TT, every last net whose
farthest register lay more than about 60 um from its driver had a pin over
55 ps, and 35 pins exceeded the 60 ps limit. The clusters and the gate
copies therefore keep every last net short, and ``scripts/clock_report.tcl``
lists the nets beyond 45 um at the tree stage and on the final database.

Latency and skew
~~~~~~~~~~~~~~~~

The top balances its clock to the block's mean register arrival, which
release 1.0 hands off as 476.0, 357.8 and 291.1 ps at SS, TT and FF on its
extracted final database (``backend-11``). Release 1.1 is a drop-in, so its
mean must stay within 10 ps of those figures at each corner. A tree 116 ps
shorter would clock the port registers that much early against a top
balanced for 1.0 (at SS, ``rsp_tready`` to the release's output registers
would go from +3.9 to about -112 ps). At the tree stage 1.0 read 490.6 ps at
SS and 299.8 ps at FF on placement estimates, so the trunk aims at 490 ps
there. The extraction of the routed layout then lands below the tree
stage's figure by a margin that varies from layout to layout: 9.4 ps in run
``backend-16`` and 3.5 ps in run ``backend-17``, whose 488.2 ps at SS missed
by 12.2 ps. The hold patch therefore trims the trunk on the extraction of
the repaired route (``flow/trunk_trim.tcl``), with the three corners in one
session. It can take out up to two middle trunk stages, whose input net
then feeds the next stage and is routed again, and give trunk stages the
RVT flavor of their master, which keeps every pin and wire. The trunk's
buffers stand in adjacent rows, so a middle stage's removal is counted as
its own arrival step, and each flavor choice is timed. The configuration
nearest 1.0's means at the worst of the three corners is kept; a trunk
already within 3 ps of them at every corner is left alone. SLVT is not
offered, since the kit update bans it. The delay sits in the trunk because both sides of every
register-to-register path share it, and common-path pessimism removal takes
it out of the 5% derate. In the leaves, as in 1.0's balancing, it is derated
on both sides of every path between two leaves.

The skew targets follow from three rules:

* Every register on a port path must lie within 5% of the period (45.45 ps)
  of the mean arrival at every corner.
* Clock pin slew must stay within 60 ps at TT on the final database. The
  kit update may not touch the tree and read 5% more slew in ``eco-4``
  (44.7 against 42.6 ps at TT), and routing spread the tree in 1.0 (skew 50
  ps after the tree, 79 ps on the final database). The tree is therefore
  gated at 57 ps at TT at the tree stage and at global route
  (``make tree-gate``), and the leaf sizing aims at 40 ps at SS.
* Each ps of skew between neighbouring leaves costs hold cells, most of all
  on scan links and on paths between gated and free registers. Hold cells
  are gated at 1,600 at the tree stage and 1,800 at global route, under the
  2,000 of the final database.

Balancing to the median within 20 ps keeps the leaves within about -20 and
+40 ps of the mean at the tree stage (trial ``G1``: 480.0 to 516.3 ps between
the 3rd and 97th percentile, mean 495.5 ps at SS), inside the port rule with
room for routing.

Timing margins
~~~~~~~~~~~~~~

The flow times both corners with the 5% derates of the constraints and
repairs setup with no margin and hold with 10 ps at both corners, after the
tree and again after global routing. Extracted parasitics after detailed
routing moved some hold paths by up to 30 ps from their global-route estimate
in run ``backend-6``, mostly on port paths, and the 10 ps cover the bulk of
that shift without a buffer on every short path. The last report of the
flow reads the extracted parasitics of each corner and must agree with the
sign-off figures within a few ps.

The routed database is then timed on its own extraction and repaired
(``make fix``), one corner a session as sign-off times them: tie cells
split to one a load, setup and slew at SS, hold at TT and FF, and setup
once more at SS, with 5 ps of setup and 4 ps of hold margin, by flavor
swaps, sizing and buffers only, with every other cell locked. The changed
nets are routed again, and a second round starts from the new extraction.
In run ``backend-8`` the routed database missed setup by 31 ps at SS and
hold by 24 ps, and the estimates that a round uses for the nets it changes
were off by 20 ps on the enable of the staging write gate, so one round is
not enough.

A round routes again only the nets whose pins changed: a net that gained or
lost a pin, and every net of a cell that moved or took a master of other pin
shapes. The incremental global route drops the wires of every net on a
changed cell, also for a flavor swap, so each repair detaches the wires for
its duration and attaches them again at its end. A round whose only changes
are flavor swaps therefore leaves every net routed: its route stage skips
the detailed route and writes the round's database, and the rounds end.
The ECO's rounds do the same and still write the fill and the views, and
``scripts/check_changes.sh`` holds the ECO's database to its
changed-instance list.

A split clock gate is clocked near the root of its gated subtree, about
250 ps ahead of the registers that launch its enable. The staging write
gate's enable comes through some 600 ps of logic, so four of its split
copies missed setup at SS by 6 to 25 ps on the routed database. The repair
clocks such a gate later with one or two BUFx4 (about 18 ps each) ahead of
its clock pin, as far as the setup slack of the paths that its own
registers launch allows (74 ps or more for these four); the hold that this
costs at those registers' inputs is repaired with the rest.

``repair_timing -hold`` can report an endpoint as mended by cells that it
puts on other nets: in ``backend-8`` one endpoint kept -1.6 ps at FF
through the repair's second round. The hold patch (``make patch``) then puts
a delay cell right ahead of each endpoint that still misses hold, with the
repair's margin, on the repaired route's own extraction, and routes the
changed nets again. Ahead of that, at SS, it buffers the loads of any net
still over the 320 ps slew limit, because ``repair_design`` leaves a net
that case analysis holds constant: in ``backend-16`` the far loads of the
``test_mode`` net read 382 ps. One BUFx6f goes halfway between the driver
and the slow loads (``flow/slew_patch.tcl``), and each ECO round runs the
same step. Last, the patch trims the clock trunk to release 1.0's mean
register arrival (section Latency and skew). The flow's last timing report is ``make final-timing``,
one session a mode and corner on the final database and its extraction; the
final stage prints its func figures at SS and FF from the same sessions. It
reads the flop libraries through a copy whose clock gates keep their rising
edge once ``test_mode`` holds SE high (``mended_liberty`` in
``flow/util.tcl``; read as installed, the timer passes no rising edge
through them in mode ``shift``, while sign-off times those registers). In
run ``backend-11`` it agreed with the sign-off figures to 0.1 ps at every
corner of both modes; in ``backend-9``, before it read the mended copy, its
shift-mode hold on the port paths had differed by up to 4.1 ps. The repair
sessions read the installed libraries, since they leave scan enable free,
where the gates' arcs are whole.

Each stage runs at a pinned thread count (8; 3 for the repair sessions),
and ``make`` runs each in a session of its own from the saved database of
the stage before. A step that follows multithreaded steps in the same
session did not always repeat: in the placement stage, repair and
legalization gave a different database from run to run until they moved
to a session of their own (``flow/place_repair.tcl``), and the mirroring
at the end of the tree stage varied by one register between two clean runs
of ``backend-11``'s commit, while the same mirroring in a fresh session
repeated, so it too runs in a session of its own (``flow/cts_finish.tcl``).
Two clean runs since gave ``backend-11``'s databases byte for byte through
global route (see that run's record), and ``backend-12``, a whole clean
``make signoff``, gave every database of ``backend-11`` and of its ECO
(``eco-4``) byte for byte, to the final ones of both levels; the extraction
and the GDS differ only in the date that each carries.

Floorplan
---------

The core area is the synthesized cell area plus the macro area over 52%.
The die is a 1.7:1 rectangle with a 2.16 um margin around the core. The
RTL is frozen, and with it the outline:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cell area
     - 9,137 um2 (61,890 cells)
   * - Macro area
     - 26,136 um2 (14 macros)
   * - Core
     - 336.96 x 198.72 um
   * - Die
     - 341.28 x 203.04 um

The core sides are rounded to multiples of 2.16 um. The figures come from the
synthesis of the frozen RTL (run ``skid-1``). A later RTL change needs a
reason from a report, a review finding or a failing test, and must keep
this outline.

The flow no longer derives the outline from the netlist. ``flow/floorplan.tcl``
builds the die and core at the frozen figures above, which ``flow/setup.tcl``
holds, and logs the share of the core that the cells and macros fill. A
smaller netlist, after area recovery for example, therefore keeps every
macro, row and pin where release 1.0 put them, and the floorplan check fails
a database with any other die or core. From the released netlist it gave
the floorplan database of release 1.0 byte for byte.

::

              desc_ (north, west end)                      err_ (north, east end)
   +-----------------------------------------------------------------------------+
   | intake    | A   |ch1| B   | C   |ch2| D   | E |ch3| tag table, context      |
   | segmenter |RG0  |   |RG1  |RG2  |   |RG3  |ecc|   | release, rotator,       |
   | hrd_      | MY  |   | R0  | MY  |   | R0  |MY |   | header                  |
   | ingress   |     |   |     |     |   |     |   |   |        rsp_ (east)      |
   | cpl_      |     |   |     |     |   |     |   |   |                         |
   |---------------- south strip: registers, clock entry ------------| keep-out |
   | scan_          reg_             clk, rst_n                      | 30 x 30  |
   +-----------------------------------------------------------------------------+

* Five macro columns sit flush with the north core edge. Macros stacked in
  one column stand 2.16 um apart (45 M4 pitches, 8 rows): abutting macros
  left the router an M4 spacing fault at the lowest read-data pin of each
  upper macro, against the obstruction of the macro below. A staging column
  is 170.16 um tall, the check column 174.48 um.
  A staging column holds the low and high halves of one row group, so the
  two macros that face each other across a channel hold the same bits of two
  row groups at the same height, and each first-level mux joins two pins level
  with it.
* The channels are about 20 um wide. A 256-bit half line needs 512 vertical
  wires along a 168 um column pair only at its ends, since the buses enter and
  leave sideways at the height of their pins.
* The west region holds the intake, segmenter, ingress, ECC encoder and tag
  state. The east region holds the tag table and context macros at the north
  edge, the release pipeline and the rotator in the bit order of the ``rsp_``
  pins.
* The thermal sensor keep-out at the southeast corner has a hard placement
  blockage, routing blockages on M1 to M7, and no pins.

Spare cells
-----------

We place spare cells with the base layout, so that a late logic fix can be
made in the metal layers alone. The mix follows the cells that the logic
uses. We counted the masters of the synthesized netlist of release 1.0
(61,866 cells) by function. A non-inverting gate is counted with its
inverting form (AND with NAND, OR with NOR, AO with AOI, OA with OAI),
because an ECO builds it from that gate and an inverter. Buffers (3,818),
clock gates, majority and tie cells are left out, which leaves 58,003
cells. A cluster of 14 spares takes each function at its share, rounded.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 12 32 18

   * - Function
     - Logic cells
     - Share
     - Share of 14
     - Spares in a cluster
     - Spares in all
   * - NAND, AND
     - 13,417
     - 23.1%
     - 3.2
     - ``NAND2x1`` 2, ``NAND3x1`` 1
     - 150
   * - Flops
     - 12,878
     - 22.2%
     - 3.1
     - ``SDFHx1`` 3
     - 150
   * - OAI, OA
     - 8,871
     - 15.3%
     - 2.1
     - ``OAI21x1``, ``OAI22x1``
     - 100
   * - Inverters
     - 7,522
     - 13.0%
     - 1.8
     - ``INVx1`` 2
     - 100
   * - AOI, AO
     - 7,129
     - 12.3%
     - 1.7
     - ``AOI21x1``, ``AOI22x1``
     - 100
   * - NOR, OR
     - 4,688
     - 8.1%
     - 1.1
     - ``NOR2x1``
     - 50
   * - XNOR, XOR
     - 3,498
     - 6.0%
     - 0.8
     - ``XNOR2x2``, or ``XOR2x2`` in every fourth cluster
     - 38 and 12
   * - Total
     - 58,003
     -
     - 14
     -
     - 700

* Fifty clusters give 700 spares, about 1% of the 73,000 cells of the final
  database.
* Within a function the spares follow the common input counts. Two-input
  gates are 84% of the NAND and AND cells, and AO21 and AOI21 are 90% of
  theirs. OA211 is 42% of its function, but the kit has OAI211 only in the
  thin ``xp5`` drive that the flow bars, so the second OAI is an OAI22.
  XNOR2 outnumbers XOR2 five to one, and an XNOR2 with an inverter serves
  as an XOR2.
* The gates are RVT, as synthesis maps the logic, which also leaks least.
  The kit update bans only SLVT cells, so no spare is ever swapped by the
  ECO of ``rre_eco``. The flops are ``SDFHx1_ASAP7_75t_L``, the master of
  12,872 of the 12,878 flops.
* Every input, a flop's clock too, is held low by a ``TIELOx1_ASAP7_75t_L``
  of its own, 39 in a cluster and 1,950 in all. The tie repair of the fix
  stage gives each load of a shared tie cell a new tie and a new net, so a
  tie shared by a cluster would send hundreds of nets to the router.
* The spares are made at the start of the global-route stage
  (``flow/spares.tcl``), after the clock tree and the scan chains, so that
  neither sees them. The clusters lie in the logic regions only: the core
  less the bounding box of the 14 macros, which holds the channels and the
  halos, and less the keep-out, each widened by 4 um. The centers are the
  points of a square grid at the widest pitch that gives at least 50 of
  them (21.2 um), thinned evenly to 50, so 27 clusters are in the west
  region, 11 in the south strip and 12 in the east region. Each spare takes
  the free site nearest its cluster's center, and each tie the free site
  nearest its input pin, with the placement padding kept.
* Every other cell is locked while the spares are legalized. On release
  1.0's clock tree database no other cell moved and no spare moved.
* The logic gates and ties carry dont_touch, so that no repair sizes,
  buffers or replaces them. Without it the tie repair of the fix stage
  (``repair_tie_fanout``) replaced all 1,950 ties, under new names. The
  flops carry none, because a dont_touch flop stops the tree builder and the
  repair (ODB-0370), and no timing path reaches them. The global-route
  stage stops if its repairs changed a spare. Its repairs on release 1.0's
  tree database, and the fix stage's tie, slew, setup and hold repairs run
  after them on placement estimates, left every spare and tie as made.
* All spares and ties are named ``spare_`` (``flow/setup.tcl``), and nothing
  else is. The stitch and reorder steps leave spare flops off the chains,
  the scan shift script leaves them out of the flop count, and the
  floorplan check holds every spare input to a spare tie of its own. Each
  stops on a flop with a tied clock and no prefix, and on a chain member
  with the prefix.
* Spares count in the power and in the placed cells, but not in the cell
  count of the function, which ``scripts/cell_mix.tcl`` reports apart.

Rails are on M1 and M2, straps on M5 and M6 cover the macros' M4 supply
pins, and the mesh climbs to M9. The requirements give no bump map, so we
assume one: a VDD and a VSS bump every 50 um in each direction, each modeled
by the points of the M9 straps under its 16 um pad as an ideal source. At
2.5% of the supply the drop limit is 17.5 mV at 0.7 V. The drops of the
levels add, so the limit must be shared with the NIC level. No share has
been agreed, and the block is held to the whole 2.5% on these sources.

The tag table has a grid of its own, with M5 straps at 1.08 um over it in
place of the core pitch of 5.4 um. In run ``backend-6`` it drew 7.6 mW
(about 11 mA) from 280 um2, ten times the density of a staging macro, while
the core grid crossed it with one M5 strap for each rail. It was the only
point over the limit (17.8 mV, 2.54%), with 12.9 mV at the worst cell next
to it. Eight straps for each rail carry that current with 352 vias to the
macro's M4 rails in place of 44.

We planned 91 to 101 mW, with 41 mW for the macros (4 mW for each 256x256
and 1.5 mW for each smaller macro) and 50 to 60 mW for the logic. The
sign-off of release 1.0 (``backend-11``) gives 136.7 mW on the workload at
TT, of which the logic takes 49.1 mW, inside the estimate. The excess is in
the macros, which that figure counts twice: the sign-off adds the planned
figure to each macro and also takes the power of the kit's SRAM views.
Those views charge 1.345 pJ on every clock edge whether or not the macro is
enabled, which is about 3 mW for each of the 15 macro clock pins at
1.1 GHz. Every macro figure is therefore an estimate.

.. list-table:: Power of release 1.0 (``backend-11``) on the workload at TT, in mW
   :header-rows: 1
   :widths: 60 20 20

   * - Group
     - Cells
     - Power
   * - Macros, planned figure added by the sign-off
     - 14
     - 41.0
   * - Macros, kit views
     - 14
     - 44.8
   * - Clock tree buffers
     - 2,165
     - 13.7
   * - Clock balancing buffers
     - 1,411
     - 4.9
   * - Clock gates, gate copies, dummy loads and SRAM clock buffers
     - 1,349
     - 1.3
   * - Flops (their clock pins among it)
     - 12,878
     - 16.4
   * - Hold cells
     - 3,299
     - 0.4
   * - Other repair and port buffers
     - 6,880
     - 5.5
   * - Logic
     - 45,139
     - 6.6
   * - Leakage, macros and logic
     -
     - 1.9
   * - Total
     -
     - 136.7

The breakdown groups the sign-off's own per-instance power by class of cell
(``make power-groups``, run on a clean rebuild of release 1.0 whose
databases equal ``backend-11``'s, see that run's record). The tree, its
balancing and its dummy loads take 19.0 mW, more than the logic and its
repair buffers together. Release 1.1 recovers it in the tree (section Clock
tree), and the power goals of the sign-off configurations are 130.0 mW for
``rre`` and 131.0 mW for ``rre_eco``.

Kit update
----------

After closure a script builds the updated kit from the installed one. It
bans SLVT AOI and OAI cells of four or more inputs and the smallest SLVT XOR2
and XNOR2, and raises wire capacitance by 10% on M1 to M3 and 6% on M4 to M7
in copies of the technology LEF and the extraction rules. ``rre_eco`` starts
from the routed ``rre`` database, swaps the banned cells, repairs timing and
routes incrementally with no macro, pin or outline change, and with every
cell of ``rre`` at its place, which sign-off's frozen check holds. A resize
that the repair makes stays only where the wider master fits at the cell's
origin, inside its row and clear of every other cell of the start;
otherwise the cell takes its old master back, is marked ``dont_touch``, and
the repair runs again to find another way (at most three times a session,
``undo_moving_resizes`` in ``flow/eco_setup.tcl``). Only added cells are
legalized. In run ``release-1.2`` legalization had shifted three widened
buffers by up to 0.32 um, and frozen failed.

The banned list is derived, not typed: the script reads the installed
Liberty (function, input count, drive strength at TT) and the cell LEFs, and
prints the list with its count. It stops with an error on a kit that it
cannot read: a missing layer, rule table or cell.

The installed technology LEF gives its routing layers no resistance or
capacitance; the kit states wire RC only in the flow's layer table
(``set_layer_rc`` per layer, per micron) and in the extraction rules. The
script therefore writes the updated LEF's values from that table: for M1 to
M7 it adds ``RESISTANCE RPERSQ`` (the table's ohms per micron times the
layer's default width) and ``CAPACITANCE CPERSQDIST`` (the table's
capacitance per micron, scaled by the layer's factor, over the default
width). The script stops if the LEF already carries a value, so that a kit
that changes this is noticed. The same factors scale the layer table
itself, which the ECO's repair uses for estimated wires, and the coupling
and fringe columns of the extraction rules' OVER, UNDER, DIAGUNDER and
OVERUNDER tables of each layer; resistance columns stay. The blended wire
RC for unrouted nets takes the larger factor (1.10). Extraction of the
ECO's database and the sign-off of ``rre_eco`` use the scaled rules; the
updated LEF is the one that ``rre_eco`` names for its platform.
