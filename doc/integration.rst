Integration
===========

``rre`` is hardened once and placed twice in the NIC, one copy for each
400G port. The top sees a rectangular block with its signal pins on M4 and
M5 at the edges and its supply grid up to M9, fed from bumps straight above
it.

Every figure below comes from run ``backend-11``, one ``make signoff``
from a clean checkout at ``bc52666`` that the sign-off command passes for
``rre`` (``SIGNOFF PASS rre: 29 passed``, and 30 with its release bars), or
was measured on its final database, unless another run is named. Run
``backend-12``, the ``make signoff`` at ``6b0b761`` that signs off release
1.0 at both levels, rebuilt that final database byte for byte, and its ECO
level (``eco-5``) rebuilt the ECO database of ``backend-11``'s run
(``eco-4``) byte for byte, so the figures below are those of release 1.0
unless another run is named. The clock latencies, the clock pin
capacitances, the mean register arrivals and the IR drop are those of
release 1.3 (run ``release-1.3``, the ``make signoff`` at ``24d16a8`` on
``backend-18``'s build). The ECO level ``rre_eco``'s views come from its own
database and the updated kit, and give ``clk`` latencies about 1.5% longer
(302.3 to 530.5 ps at SS in ``release-1.3``).

Hand-off views
--------------

``make handoff`` writes the views of one level into
``build/handoff/LEVEL/`` from that level's routed database, and
``make signoff`` runs it as well. The level is ``rre`` by default, read from
``build/flow/final.odb``. ``HANDOFF_LEVEL=rre_eco`` takes the ECO level's
database and updated kit from ``build/eco/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``rre.gds``
     - Layout. The SRAM macros are empty cells, because the PDK has no
       layout for them.
   * - ``rre.lef``
     - Abstract from ``write_abstract_lef``: outline, pins, supply pins and
       the block's wiring as obstructions.
   * - ``rre.v``
     - Final netlist, with scan chains, clock trees, hold buffers, taps and
       fillers.
   * - ``rre_ss.lib``, ``rre_tt.lib``, ``rre_ff.lib``
     - Timing views of the ``func`` mode from ``write_timing_model``, each
       written in an OpenROAD session with that corner alone.
   * - ``rre_ss.spef``, ``rre_tt.spef``, ``rre_ff.spef``
     - Extracted parasitics. The PDK has one set of extraction rules, so the
       three files hold the same values.
   * - ``rre_func.sdc``, ``rre_shift.sdc``
     - The block's constraints for each mode, read on the final database and
       written flat by ``write_sdc``.
   * - ``rre_pins.csv``
     - Pin order, equal to the committed ``doc/rre_pins.csv``.
   * - ``rre_spares.csv``
     - Spare cells and their tie cells (section Spare cells).

Times are in ps and capacitances in fF, as in the PDK's Liberty.

Outline and placement
---------------------

* The die is 341.28 x 203.04 um with its origin at the lower left corner.
  The core is inset by 2.16 um on every side. Both were fixed at RTL freeze
  (specification, section Floorplan), and the ECO level keeps them.
* Every copy is placed in R0. The pin sides follow the data flow of the NIC,
  and the bump model below assumes that orientation.
* Signals use M1 to M7 inside the block, and M8 and M9 carry its supply
  straps over the whole outline. The abstract lists the block's wiring as
  obstructions, which leaves gaps between shapes, so the top should put its
  own routing blockage on M1 to M7 over the outline and route no signal
  across the block.

Pins
----

Each signal pin is a 0.024 um wide shape that reaches 0.2 um in from the die
edge, centered on a routing track. The order along each edge is generated
from the database into ``doc/rre_pins.csv`` (edge, order, name, direction,
layer and center of every pin). The sign-off run compares that file with the
one just built, and the ECO level must produce the same file.

.. list-table::
   :header-rows: 1
   :widths: 16 10 8 18 48

   * - Pins
     - Edge
     - Layer
     - Span (um)
     - Order
   * - ``cpl_`` (523)
     - west
     - M4
     - y 6.01 to 167.05
     - From the south: ``cpl_tvalid``, ``cpl_tready``, ``cpl_tlast``,
       ``cpl_tuser[0:7]``, ``cpl_tdata[0:511]``.
   * - ``hrd_`` (77)
     - west
     - M4
     - y 170.03 to 197.05
     - From the south: ``hrd_addr[0:63]``, ``hrd_beats[0:3]``,
       ``hrd_tag[0:6]``, ``hrd_valid``, ``hrd_ready``.
   * - ``desc_`` (130)
     - north
     - M5
     - x 6.01 to 64.00
     - From the west: ``desc_valid``, ``desc_ready``, ``desc_data[0:127]``.
   * - ``err_`` (11)
     - north
     - M5
     - x 317.29 to 335.29
     - From the west: ``err_valid``, ``err_qp[0:7]``, ``err_cause[0:1]``.
   * - ``rsp_`` (580)
     - east
     - M4
     - y 36.01 to 197.05
     - From the south, byte by byte: ``rsp_tdata[8k:8k+7]`` then
       ``rsp_tkeep[k]`` for k = 0 to 63, then ``rsp_tlast``, ``rsp_stomp``,
       ``rsp_tvalid``, ``rsp_tready``.
   * - Test (34)
     - south
     - M5
     - x 6.01 to 30.01
     - From the west: ``scan_en``, ``test_mode``, ``scan_in[0:15]``,
       ``scan_out[0:15]``.
   * - ``reg_`` (83)
     - south
     - M5
     - x 120.64 to 166.62
     - From the west: ``reg_req``, ``reg_ack``, ``reg_we``,
       ``reg_addr[0:15]``, ``reg_wdata[0:31]``, ``reg_rdata[0:31]``.
   * - Clocks, resets (4)
     - south
     - M5
     - x 169.64 to 172.62
     - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``.

The ``rsp_`` pins start 36 um up the east edge, above the keep-out.

Keep-out
--------

The 30 x 30 um square at the southeast corner of the die (x 311.28 to
341.28, y 0 to 30) is kept for the NIC's thermal sensor. The block has no
cell, pin or signal wire there. It holds a hard placement blockage and
routing blockages on M1 to M7, which the abstract shows as obstructions
over the whole square. The M8 and M9 supply straps run across it. Because
the square lies inside the block's outline, top-level tools see it as part
of the block, and the sensor's placement and wiring there must be set up by
hand at the top.

Supply and bump model
---------------------

* The block has one supply, ``VDD`` and ``VSS``, at 0.7 V at TT. In the
  abstract each supply pin carries the whole grid: rails on M1 and M2,
  straps on M5 to M7, and the top straps on M8 (horizontal) and M9
  (vertical). The M8 and M9 straps are 1.6 um wide, with one strap of each
  net every 8.64 um. The top connects to the block on M9.
* The requirements give no bump map, so the static IR figure rests on one
  that we assume: a 16 um VDD pad centered
  at (12.5 + 50i, 12.5 + 50j) um and a VSS pad at (37.5 + 50i, 37.5 + 50j) um
  from the block's origin. That gives 28 VDD and 24 VSS bumps over the
  block. Each bump feeds the grid at the crossings of its net's M8 and M9
  straps under its pad, 91 points for VDD and 88 for VSS. The points are
  generated by ``scripts/power_sources.tcl`` into
  ``signoff/rre_power_sources.toml``, which the sign-off run reads.
* With those sources and 128.2 mW on the sign-off run's workload at TT,
  the worst static drop is 2.26% (15.8 mV) on VDD, at the buffer that clocks
  one staging macro, and 1.63% on VSS, against the 2.5% limit
  (``release-1.3``; ``backend-6`` read 2.54% at the tag table macro before
  the grid was strengthened there).
* The sources are ideal, so the drop in the package, the bumps and the NIC's
  own grid adds to the block's. On these sources the block takes 2.26% of
  the 2.5% limit, which leaves the NIC level 0.24%. No share of the limit
  has been agreed between the levels.
* If the NIC's bumps differ from the assumed map, or a copy is placed at
  another offset or orientation, the block needs a new set of sources and a
  new IR run.

Clocks and latency
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 22 46

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Domain
   * - ``clk``
     - 909 ps
     - 27 ps, 8 ps
     - Everything except the register port.
   * - ``reg_clk``
     - 5.0 ns, asynchronous to ``clk``
     - 100 ps, 8 ps
     - The ``reg_clk`` half of the register handshake.

In ``shift`` both clocks run at 100 MHz. Each clock enters on its south pin
and drives its own tree, with clock gates inside. The views give this
insertion delay from the clock pin to the block's sinks (the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, rising edge), and
this input capacitance of the clock pin (``rre``'s views of run
``release-1.3``):

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Corner
     - ``clk`` min, max (ps)
     - ``clk`` pin (fF)
     - ``reg_clk`` min, max (ps)
     - ``reg_clk`` pin (fF)
   * - SS
     - 297.9, 523.0
     - 14.3
     - 60.6, 72.0
     - 5.3
   * - TT
     - 225.4, 392.1
     - 14.4
     - 45.6, 54.4
     - 5.4
   * - FF
     - 183.4, 325.4
     - 14.5
     - 36.9, 44.3
     - 5.5

* The views carry no OCV derate, because ``write_timing_model`` leaves the
  constraints' derates out, and no port driver, because they are written
  from the ``func`` constraints without ``set_driving_cell``. The top
  applies its own derate and its own clock driver.
* The ``max_clock_tree_path`` includes the SRAM clock pins. At SS the
  latest sink was the clock pin of a staging check bit macro in
  ``backend-11``; which sink is latest in 1.3 was not read.
* Port budgets count from the mean clock arrival at the block's registers,
  so the top balances its clock to that mean. Sign-off measured it on the
  final database at 474.8 ps for ``clk`` and 79.9 ps for ``reg_clk`` at SS,
  356.3 and 58.7 ps at TT, and 289.6 and 46.3 ps at FF (``release-1.3``;
  release 1.0 read 476.0 and 75.9, 357.8 and 56.8, 291.1 and 45.7 ps). (Those figures
  include the clock pin's driver in the sign-off constraints; the views,
  written without it, give each arc without that driver.)

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk``
domain. Both are active low, asserted asynchronously and released through
two-stage synchronizers inside the block, so the top needs no timing
relation between a reset's release and either clock. Each reset must be held
low for at least 20 ns, four ``reg_clk`` cycles. What each reset clears and the
first transfers after it are given in the interface, section Resets, and the
quiet period of 2,048 ``clk`` cycles after ``rst_n`` in its section Host
reads.

On assertion, the handshake outputs (``desc_ready``, ``cpl_tready``,
``hrd_valid``, ``rsp_tvalid``, ``err_valid``, ``reg_ack``) are forced low
through their force-low gates ahead of the port buffers. The views carry no
arc from a reset to those outputs, because the constraints end the reset
paths at the force-low gates. Inside the block the reset reaches the six
gates in 99 to 276 ps at SS, against a bound of 900 ps. A top that needs the
time from reset to output must take it from the netlist and the SPEF. The
views show only a setup arc from each reset to each clock, which is negative
at every corner.

In ``shift`` the resets are held high and ``test_mode`` bypasses the
synchronizers.

Port budgets
------------

The budgets below are the block's ``func`` constraints
(``constraints/rre_func.sdc``) and the limits of the sign-off configuration.
Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output sees 5 fF
(10 fF on ``err_``, the far neighbor).

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 48

   * - Interface
     - Clock
     - Outside delay
     - Pins
   * - ``desc_``
     - ``clk``
     - 410 ps
     - In and out, ``desc_ready`` too.
   * - ``cpl_``, ``hrd_``
     - ``clk``
     - 360 ps
     - In and out, ``cpl_tready`` and ``hrd_ready`` too.
   * - ``rsp_``
     - ``clk``
     - 410 ps
     - In and out, ``rsp_tready`` too.
   * - ``err_``
     - ``clk``
     - 450 ps
     - Out only.
   * - ``reg_``
     - ``reg_clk``
     - 2.0 ns
     - In and out.
   * - ``scan_in``, ``scan_out``
     - ``clk`` (chain 0 ``reg_clk``)
     - 410 ps (chain 0 2.0 ns) in ``func``, 3.0 ns in ``shift``
     - In ``func``, ``scan_in`` reaches no register (``scan_en`` low) and
       ``scan_out`` carries its chain's last flop.

* The minimum delay is 0 ps in both directions. The block assumes that a
  neighbor's data changes no earlier than the block's mean clock arrival,
  and its own outputs change no earlier than that either. The receiving
  register's hold time and the skew between the two ends are left to the
  top.
* Each budget counts from the mean arrival at the registers. The hand-off
  SDC names the register nearest that mean at every corner as its reference
  pin (``u_tag_state.live[127]_reg/CLK`` for ``clk`` and
  ``u_reg_port.reg_rdata[18]_reg/CLK`` for ``reg_clk`` in ``func``).
* The time left inside the block for each interface is derived in the
  specification, section Timing budgets.

Scan and test
-------------

The block has full scan with 16 chains. Chain 0 holds the 87 ``reg_clk``
flops and chains 1 to 15 the ``clk`` flops, 852 or 853 each, 12,874 flops in
all. Only the two reset synchronizers stay outside the chains. The scan flop
of the PDK (``SDFHx*``) has an inverting output, so a chain of odd length
(chain 0 and the even-numbered chains of 853) returns its data inverted at
``scan_out``. The chain lengths and the first and last flop of each chain
are reported by the stitch step in ``build/flow/reports/scan_chains.txt``.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Pin
     - ``func``
     - ``shift``
   * - ``scan_en``
     - held at 0
     - Held at 1, selecting the scan input of every scan flop.
   * - ``test_mode``
     - held at 0
     - Held at 1, opening every clock gate and bypassing the reset
       synchronizers.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``scan_in`` reaches no register; ``scan_out`` carries the chain's
       last flop (budgets in the table of port budgets)
     - Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``.

A shift simulation of the final netlist (``make scan-shift``) flushed 256
bits through every chain with no wrong bit in ``backend-11``. No ATPG pattern
set has been generated.

Spare cells
-----------

The block carries 700 spare cells for metal-only ECOs, in 50 clusters of 14
spread over the logic regions (27 in the west region, 11 in the south strip
and 12 in the east region), outside the macro array, its channels and the
keep-out. The mix is derived in the specification, section Spare cells.

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - Master
     - In a cluster
     - In all
     - Tie cells in all
   * - ``SDFHx1_ASAP7_75t_L``
     - 3
     - 150
     - 600 (CLK, D, SE, SI)
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - 100
     - 100
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 100
     - 200
   * - ``NAND3x1_ASAP7_75t_R``
     - 1
     - 50
     - 150
   * - ``NOR2x1_ASAP7_75t_R``
     - 1
     - 50
     - 100
   * - ``AOI21x1_ASAP7_75t_R``
     - 1
     - 50
     - 150
   * - ``AOI22x1_ASAP7_75t_R``
     - 1
     - 50
     - 200
   * - ``OAI21x1_ASAP7_75t_R``
     - 1
     - 50
     - 150
   * - ``OAI22x1_ASAP7_75t_R``
     - 1
     - 50
     - 200
   * - ``XNOR2x2_ASAP7_75t_R``
     - 1 (three clusters of four)
     - 38
     - 76
   * - ``XOR2x2_ASAP7_75t_R``
     - 1 (every fourth cluster)
     - 12
     - 24
   * - Total
     - 14
     - 700
     - 1,950

* Every input is held low by a ``TIELOx1_ASAP7_75t_L`` of its own beside
  it. An ECO that uses a spare removes the ties of the inputs that it
  connects. The outputs are open.
* Instances are named ``spare_CC_KIND_N`` (cluster, function, number in the
  cluster), their ties ``spare_CC_KIND_N_tie_PIN`` and the tie nets
  ``spare_CC_KIND_N_PIN``. No other instance has the prefix ``spare_``.
* ``make handoff`` writes the full list, with masters, places and the input
  that each tie holds, to ``rre_spares.csv`` in the hand-off folder.
* The spare flops are on no scan chain and in no clock tree, so the chain
  lengths above are unchanged. The logic gates and ties carry dont_touch,
  the flops do not.
* The figures of this section come from the spare step run in the
  global-route stage on release 1.0's clock tree database, which it passed
  with no routing overflow. The other figures of these notes are those of
  release 1.0, which has no spares.

SRAM views and what the top must check
--------------------------------------

The 14 macros (8 ``fakeram7_256x256``, 5 ``fakeram_256x64`` and one
``fakeregfile_128x64``) have one Liberty view, at typical, which the block's
views use at all three corners. The block's constraints derate the macros by
10% for it, to 240 ps from clock to read data and 55 ps of setup, and every
figure that rests on them is an estimate. This leaves the top to check:

* No macro lies on a port path, since every input ends at a flop and every
  output starts from one, so the port arcs of the views do not rest on the
  macros' timing.
* The block's internal slack at SS and FF is an estimate. Once the
  memories' real SS and FF views exist, the block must be timed again with
  them, and its hold repair at the macro inputs redone (the worst hold at
  FF in ``backend-11`` is +4.9 ps, between two ingress registers).
* The GDS holds the macros as empty cells, so DRC and LVS at the top treat
  them as black boxes until their layouts exist.
* The IR figure uses the specification's macro power (4 mW for each
  256x256, 1.5 mW for each smaller macro), not a measured one.
* The PDK's model of the register file has other ports than its LEF and
  Liberty. A gate-level simulation needs the models in ``tb/macros/``.

Open items
----------

Release 1.0 (``backend-12`` at ``6b0b761``) passes every check of the
sign-off command at both levels, and ``signoff/pending`` holds no row. The
command with its release bars passed ``rre`` on that build (30 passed) and
``rre_eco`` on that build too (``SIGNOFF PASS rre_eco: 31 passed; not applicable: antenna, levels, faults``). What the top should know:

* The figures rest on the SRAMs' typical-only views, as above.
* The flow repeated a run exactly at the pinned thread counts (8 for the
  flow and sign-off, 3 for the repair sessions): ``backend-12`` against
  ``backend-11``, once; other thread counts were not tried. A database
  rebuilt otherwise must be signed off again before its views replace
  these.

