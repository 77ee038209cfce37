Eco-4: the ECO of rre_eco inside the make signoff of backend-11
===============================================================

``eco-4`` is the second half of ``backend-11``'s ``make signoff
SIGNOFF_ARGS=--record`` (a clean clone at ``bc52666``, empty build folder,
8 threads, 3 for the repair sessions): the updated kit (``make
kit-update``: 36 banned cells derived from the installed Liberty and LEF;
wire capacitance 10% up on M1 to M3 and 6% on M4 to M7), the ECO stage on
``backend-11``'s signed-off final database, its GDS, the sign-off run of
``rre_eco``, its own scripts and its hand-off views, all by that one make.

Rounds
------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS / TNS at SS (ps)
     - Hold WNS (ps)
     - Slew misses
   * - ``backend-11`` final, kit capacitance (sign-off)
     - +3.9 / 0.0
     - +6.1 (SS), +4.9 (FF)
     - 0
   * - The same layout at the new capacitance
     - -15.3 / -53.5
     - +10.0 (SS)
     - 4
   * - 10 banned instances swapped
     - -15.3 / -55.6
     - +10.0 (SS)
     - 4
   * - Repaired at SS (changed nets estimated)
     - +5.8 / 0.0
     - +10.0 (SS)
     - 0
   * - Hold at TT, FF (changed nets estimated)
     - 
     - +11.5 (TT), +3.9 repaired to +4.3 (FF)
     - 0
   * - Round 1 routed (33 min, 0 violations), extracted at the new
       capacitance
     - +6.1 / 0.0
     - +8.9 (SS), +11.0 (TT), +4.5 (FF)
     - 0
   * - Round 2
     - no change; the rounds end
     - 
     - 

The frozen database holds 10 banned instances (one ``AOI221x1``, two
``AOI211x1`` and seven ``OAI22x1``, all SLVT), each swapped in place for its
LVT twin of the same footprint and pins. The new capacitance costs 19.2 ps
of setup at SS before any swap (from +3.9 to -15.3 ps) and puts four pins
over the slew limit; the swaps cost 2.1 ps of TNS more. Round 1 made 32
changes: the 10 swaps, 3 buffers for slew, 15 flavor swaps, one resize and
one pin swap for setup at SS, the resized buffer moved by legalization, and
one hold cell at FF. 1,052 nets were marked for routing again and the wires
of 1,040 removed; the router ended clean after four iterations (714, 30,
13, 0 markers) at a peak of 33.1 GB. Round 2 found nothing to change on
round 1's extraction.

Most of those nets belong to two staging macros
(``u_staging.g_group[0].u_data_hi`` and ``u_data_lo``): one slew buffer went
in ahead of their shared write enable, so each macro had a pin on a new
net, and the change list marks every net of an instance whose pins moved to
another net. The route took 33 minutes against 24 for ``eco-3``'s 22 nets.
That over-marking is listed as open in the README; it was not changed here.

``eco/changed_instances.tsv`` is this run's list (``make eco-changes``).

Sign-off inside the make
------------------------

The sign-off command inside the same ``make signoff``, at ``bc52666``::

   SIGNOFF FAIL rre_eco (not signed off): 28 passed; failed: frozen, rebuilt; not applicable: antenna, levels, faults, record

Both failures are about files committed from ``eco-3``, the ECO on
``backend-9``'s database, and not about this layout:

* ``rebuilt``: the committed ``eco/changed_instances.tsv`` was ``eco-3``'s
  list, and this run's differs, since ``backend-11``'s database, and so the
  names of the instances that the ECO changes, differ from ``backend-9``'s.
* ``frozen``, item ``placement``: one start cell moved,
  ``rebuffer16658`` (111.726 to 111.402 um, the same row), the buffer that
  round 1 resized from ``BUFx6f`` to ``BUFx12f``; ``[frozen]`` listed no
  exception, since none was needed in ``eco-3``. Ports, logic, clock tree,
  pins, pin order and outline passed; no macro moved.

Every other check passed, with these figures:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps), path
     - Hold (ps), path
   * - func, SS
     - +6.1, ``u_regs.access_address[1]_reg`` to
       ``u_regs.response_read_data[15]_reg``
     - +8.9, ``cpl_tdata[15]`` to ``u_ingress.in_data[15]_reg``
   * - func, TT
     - +88.4, ``rsp_tready`` to ``u_release.rsp_tdata[341]_reg``
     - +11.1, as SS
   * - func, FF
     - +126.7, ``rsp_tready`` to ``u_release.rsp_tkeep[61]_reg``
     - +4.5, ``u_ingress.in_data[257]_reg`` to
       ``u_ingress.g_skid[1].data[257]_reg``
   * - shift, SS / TT / FF
     - +622.2 / +718.1 / +772.4, ``u_reg_port.we_q_reg`` to
       ``u_regs.access_write_reg``
     - as func

Clock pin slew 44.7 ps at TT (0 of 12,878 over 60), ``clk`` skew 79.2 ps,
port skew 33.1 ps at SS; IR drop VDD 2.34%, VSS 1.49%; power 137.30 mW;
drc 0 violations, lvs 7 of 7, routing 7 of 7 (0 violations, every layer and
cell from the updated LEF); gatesim 24 of 24. Its ``--record`` wrote these
figures to ``runs/signoff.csv``.

Sign-off with eco-4's files committed
-------------------------------------

``e6ed863`` commits this run's changed-instance list (the copy that ``make
eco-changes`` makes) and lists ``rebuffer16658`` under ``[frozen]`` with its
reason; it changes no flow script (the tree-stage split of ``bab5b68``
comes before it, a flow change that the sign-off command does not read).
The command with its release bars then
ran by hand on the same build folder (a clone at ``e6ed863`` whose
``build/`` links to this run's, with ``runs/signoff.csv`` as the make's
``--record`` left it), beside the make's own scripts of the level::

   SIGNOFF PASS rre_eco: 31 passed; not applicable: antenna, levels, faults

(``rebuilt`` 2 of 2, ``frozen`` 8 of 8 with the one exception allowed,
``record`` 17 of 17 against the figures that the make had written; every
other check with the figures above.)

The level's own scripts ran in the make after its sign-off run, and its
verdict script printed::

   rre_eco: SIGNOFF FAIL rre_eco (not signed off): 28 passed; failed: frozen, rebuilt; not applicable: antenna, levels, faults, record; own scripts: 7 of 7 passed

(the kit-update script with its five broken kits rejected; no banned master
among 977,857 instances of the final database, and a planted
``AOI211x1_ASAP7_75t_SL`` rejected; 73,206 cells, 4.3% SLVT; the final
floorplan check with its two planted wires rejected; scan shift of 16 chains
with 0 wrong bits; every hand-off view of the level written, one session a
corner for the Liberty views, ``clk`` latency 324.0 to 500.5 ps at SS
against 319.2 to 493.4 ps for ``rre``.) The whole ``make signoff`` took
6 hours 2 minutes (14:46 to 20:48), 15 minutes of it with the ECO's
detailed route held while the release run of ``rre`` went on beside it.

So the ECO level passes on ``backend-11``'s database only with files that
were committed after the run. With the flow not repeating a run exactly,
the committed list and exception of one run could not match the next. The
tree stage now runs in two sessions (``bab5b68``), and two clean runs at that
commit gave tree and global-route databases equal byte for byte to
``backend-11``'s (see the ``backend-11`` record), so a ``make signoff`` at a
commit that holds this list should give this database and this list again;
that run has not been made.
