# Rustaq-RRE

Rustaq-RRE (`rre`) is the poison-aware RDMA responder read engine of a 2x400G
NIC, one copy per port. It takes validated RDMA READ requests, cuts them into
4 KB response packets and 512-byte host reads on 128 tags, lands the
completions by tag in SEC-DED protected staging (twelve SRAM macros), and
releases them in request order as READ response packets with BTH and AETH.
A poisoned or uncorrectable chunk turns its packet into a NAK or stomps it
and puts its queue pair in error. It is built in ASAP7 for 1.1 GHz.

![Layout of rre, run backend-16](runs/backend-16-layout.png)

## Releases

| Release | Commit | Runs | Verdict |
|---|---|---|---|
| 1.0 | `6b0b761` | `backend-12`, `eco-5` | Signed off against the limits of its day: `SIGNOFF PASS` at both levels, own scripts 9 of 9 and 7 of 7. Its RTL has the two defects that 1.1 mends, and its limits had no 1.3 us throughput goal |
| 1.1 | `78455be` | `backend-16`, `release-1.1` | Not signed off: `SIGNOFF OPEN` at both levels, open only the listed 1.3 us throughput goal, which no policy for freeing the 128 tags can meet on the workload with the lines that the segmenter reads; own scripts 13 of 13 and 9 of 9. Its RTL has the two defects that 1.2 mends |
| 1.2 | `2d7fca0` | `backend-17`, `release-1.2` | Not signed off: `rre` `SIGNOFF OPEN` (only the 1.3 us goal) with own script recovery-targets failed (mean clk arrival 12.2 ps over 1.0's at SS); `rre_eco` `SIGNOFF FAIL` on frozen (3 cells that the ECO had resized were moved by its legalization) |

Release 1.0 rebuilds from its commit: a clean `make flow` at `6b0b761` on a
new machine gave every database of `backend-11` byte for byte (run record
"Release 1.0 measured by class"). Neither 1.0 nor 1.1 should be integrated,
because of the defects below.

### Release 1.2

Release 1.2 is the RTL of release 1.1 with two repairs:

- A `CTX_CMD` could wait for as long as a stall on `rsp_` held the release,
  and no other register could be reached meanwhile. A command now takes any
  cycle in which the release does not use the context port. A command
  write to the queue pair whose context the release has read and not yet
  decided replaces the release's copy of the word, so that packet carries
  the new context and the MSN write-back continues from the written MSN.
- An access raised after `reg_rst_n` ended, while `rst_n` was still
  asserted, was never taken. The register port now finds each assertion of
  either reset through a synchronizer on each reset pin, and counts
  `reg_req` low at any `reg_clk` edge after it, inside the reset or after.

Each has a bench phase that fails on 1.1's RTL and passes on 1.2's
(`context_stall` of the run `short_packets` and `reset_overlap` of the run
`reset_handshake`, verification notes). The interface now states that a
pin asserted again before any `reg_clk` edge has sampled it high is one
reset for the register port, and the phase `reset_twice` checks that. The
slew patch now runs at FF as well as SS, and the tree feeds large groups of
gate copies from several tap buffers.

1.2 was laid out anew on the frozen outline with the same pins and pin
order, as 1.1 was (run `backend-17`), and `rre_eco` was built again on it
(53 changed instances, setup +5.7 ps at the new capacitance). One `make
signoff SIGNOFF_ARGS=--record` from a clean checkout at `2d7fca0` judged
both levels on that build, every stage taken by its content digest (run
`release-1.2`):

    rre: SIGNOFF OPEN rre (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record; own scripts: 1 of 13 failed (recovery-targets)
    rre_eco: SIGNOFF FAIL rre_eco (not signed off): 28 passed; failed: frozen; open: goals; not applicable: antenna, levels, faults, record; own scripts: 9 of 9 passed

`rre` gives setup +8.6 ps, hold +4.1 ps, 128.18 mW and 329.8 Gb/s at 1.3
us, but its own script recovery-targets fails: the mean clk arrival is
488.2 ps at SS and 368.1 at TT, over 10 ps from 1.0's. `rre_eco` fails
frozen, because its legalization moved three cells of `rre` that the ECO
had resized to wider masters. Release 1.2 is not complete, and the figures
below are 1.1's. The flow now mends both causes: the hold patch trims the
clock trunk to 1.0's mean arrival on the extraction of the repaired route,
and the ECO keeps every cell of `rre` at its origin (specification,
sections Latency and skew and Kit update). Run `backend-18` laid out 1.2's RTL
with that flow from an empty build folder: `rre` reached GDS with setup
+8.4 ps and hold +4.1 ps in the flow's own timing and a mean clk arrival of
474.8 / 356.3 / 289.6 ps at SS / TT / FF (`make recovery-targets` passes),
and its ECO level kept the two buffers that had moved at their masters. No
sign-off run has judged that layout yet.

### Release 1.1

Release 1.1 is the RTL of release 1.0 with two repairs, laid out once with
the flow that recovers the power and cells of 1.0's clock tree and hold
repair, on the frozen outline with the same pins, pin order and clock
latency, and with spare cells for metal-only ECOs:

- A `CTX_CMD` write to a queue pair whose packets were leaving could be
  acknowledged and then overwritten by the release's MSN write-back. 1.1
  held register commands off from the release's context read to its
  write-back, which let a stall on `rsp_` hold a command (mended in 1.2).
- A register access raised after one reset and held across a second reset,
  asserted while the first was still being synchronized, was performed and
  acknowledged after `reg_req` fell. 1.1 kept the port's seen-low flag clear
  for as long as the handshake reset was low, which left an access raised
  between the end of `reg_rst_n` and a longer `rst_n` untaken (mended in
  1.2).

Each has a bench phase that fails on 1.0's RTL and passes on 1.1's
(verification notes; run record "Backend-16"). The repairs were laid out
anew rather than patched into 1.0's database, so no functional ECO script
or metal patch exists for them. Release 1.1 was laid out in run
`backend-16`, and one `make signoff SIGNOFF_ARGS=--record` from a clean
checkout at `78455be`, at the pinned 8 threads, judged both levels on that
build, every stage taken by its content digest (run `release-1.1`):

    rre: SIGNOFF OPEN rre (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record; own scripts: 13 of 13 passed
    rre_eco: SIGNOFF OPEN rre_eco (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record; own scripts: 9 of 9 passed

The only open item of each level is the 1.3 us throughput goal, a listed
miss (below), so release 1.1 is not signed off. `rre_eco` changed 41
instances (9 banned cells swapped, 29 resized for setup, 3 buffers), routed
6 nets again, moved no start cell, and ends at setup +5.7 ps and hold
+4.3 ps at the new capacitance.

| Figure | 1.0 (`backend-11`) | 1.1 target | 1.1 (`backend-16`) |
|---|---|---|---|
| `power_mw`, `rre`, sign-off on the workload | 136.7 | at most 130.0 | 127.61 mW (1.2: 128.18 mW, run `release-1.2`) |
| `power_mw`, `rre_eco` | 137.3 | at most 131.0 | 128.17 mW |
| Hold cells, tree / global route / final | 2,878 / 3,198 / 3,299 | at most 1,600 / 1,800 / 2,000 | 1,144 / 1,213 / 1,257 |
| Cells, spares and their ties aside, final | 73,202 | at most 70,000 | 68,750 (`make cell-classes`) |
| Mean clk register arrival, final, SS / TT / FF | 476.0 / 357.8 / 291.1 ps | within 10 ps of 1.0 | 476.0 / 357.2 / 289.6 ps |
| Clock pin slew at TT, tree / global route / final | 54.2 ps at the tree | at most 57 ps at the gates, 60 ps at sign-off | 47.7 / 51.3 ps over all clock pins (`make tree-gate`), 32.0 ps at the registers (sign-off) |
| Spare cells | none | about 1% | 700 cells and 1,950 ties (2,650) in 50 clusters |
| Outline | computed from the netlist | frozen at 341.28 x 203.04 um | frozen, with a check and negative cases |

The workload's traffic differs from 1.0's: the register port's first
access after a reset takes one `reg_clk` edge more, which moves the start of
the random requests, and the workload carries 412.7 Gb/s against 422.5 in
1.0. Its power figure is therefore close to, but not strictly comparable
with, 1.0's.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench throughput, 1.0 us round trip | at least 400 Gb/s | 412.7 Gb/s | `backend-16` |
| Bench throughput, 1.3 us round trip (the longest that the NIC allows) | at least 400 Gb/s | 326.7 Gb/s, missed: 128 tags of 8 lines bound this traffic at 398.6 Gb/s even if a tag were freed as its last line lands, and the design holds a tag until its packet has streamed (specification, section Tags and throughput; `signoff/pending`) | `backend-16` |
| 4 KB packet, first to last beat | at most 65 cycles | 65 | `backend-16` |
| Line and branch coverage | 90% | 100% of lines, 99.5% of branches | `backend-16` |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20; 5 survivors, each with its reason in the verification notes | `backend-16` |
| Cells after synthesis | about 50,000 (ceiling 100,000) | 61,725 (sign-off count; 71,400 placed cells on the final database) | `backend-16` |
| SLVT share | at most 35% | 6.3% at synthesis | `backend-16` |
| `hrd_ready` and `rsp_tready` after placement | within their budgets | +241.0 ps and +57.3 ps | `skid-1` |
| Core, 1.7:1 from 52% | derived, frozen | 336.96 x 198.72 um | `skid-1` |
| Register clock arrivals, `clk`, final database | within 45 ps of the mean (5% of the period) for port registers | port registers within 30.3 ps of the mean at SS (mean 476.0 ps), 22.1 ps at TT, 19.3 ps at FF; skew of all registers 83.5 ps (sign-off figure) | `backend-16` |
| Clock pin slew at TT, final database | at most 60 ps | 32.0 ps worst, 0 of 12,880 clock pins over | `backend-16` |
| Global route overflow | none | 0 | `backend-16` |
| Detailed route | no violation, at most about 2 hours | 0 violations after the fifth iteration, 43 minutes at 8 threads (13,360 markers after the first); the repair's incremental route 26 minutes, 0 violations | `backend-16` |
| Setup and hold on extracted parasitics, every corner and mode | sign-off 0 | setup WNS +5.1 ps (SS), hold +10.5 / +11.3 / +4.1 ps (SS / TT / FF); sign-off's slack check passes 39 of 39 | `backend-16` |
| Slew, capacitance and fanout | Liberty's and the SDC's limits | 0 pins over at every corner in both modes, worst slew 313.6 ps at SS against 320 ps, after the hold patch's slew step put one buffer on the `test_mode` net (4 pins at up to 382 ps before it) | `backend-16` |
| Staging read to response port | at most 7 cycles | 7, measured by the bench's own probe from the staging wrapper ports to `rsp_`; a copy with one more stage is refused at 8 (`make latency-bound`, `make latency-bound-test`) | `backend-16` |
| Static IR drop | 2.5% per rail, shared between the levels | VDD 2.30% (16.1 mV), VSS 1.38% on ideal sources at a bump map that we assume (integration notes). That leaves the NIC level 0.20% of the 2.5%, and no share has been agreed | `backend-16` |
| Power | estimate 91 to 101 mW | 127.61 mW (the sign-off adds the locked macro power to the kit's placeholder SRAM views, see the specification, section Power) | `backend-16` |
| Whole `make signoff` from a clean checkout | SIGNOFF PASS at both levels, own scripts pass | `rre`: SIGNOFF OPEN, 28 passed, open only the 1.3 us goal; own scripts 12 of 13 (recovery-targets failed on unclassified buffers, passes by hand after the fix). `rre_eco`: SIGNOFF OPEN, 29 passed, open only the 1.3 us goal; own scripts 9 of 9 | `backend-16` |
| Whole `make signoff` time, both levels | about 5 hours | not measured in one piece: the stages of `rre` to GDS took 2 hours 13 minutes, and the last make (the slew patch again, both sign-off runs, the ECO and the own scripts) 2 hours 54 minutes | `backend-16` |

The runs are recorded in `runs/`. Figures that rest on the SRAM macros'
typical-only Liberty views are estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `rre` |
| `tb/` | Self-checking testbench, reference model, host model, macro models |
| `model/` | Murphi models of the tag protocol and the release pipeline |
| `constraints/` | SDC by mode (`func`, `shift`) and by clock and interface |
| `flow/` | Tcl flow library, one script per stage, driven by `flow/Makefile.inc` |
| `scripts/`, `tests/` | The project's own checks and their negative cases |
| `signoff/` | Sign-off configuration and the open items in `signoff/pending` |
| `doc/` | Specification, interface, protocol notes, verification plan, review table, integration notes and the pin order |
| `runs/` | Run table and run records |

## Tools

The project needs the installed OpenROAD, Yosys (with `read_slang`),
Verilator 5, Icarus Verilog, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, `jq` and `bc`, and the machine's
`signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from
that command counts as signed off. `make model` also needs `rumur` (Debian
package).

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command. Runs `signoff run` on lock, design, bench, coverage and mutants, then the flow through placement with its checks, the floorplan check and its negative cases, the cases of the changed-instance check, and `signoff run --early` on the placed database |
| `make sim` | The bench runs alone, with a verdict line for each |
| `make model` | Both Murphi models and their counterexample variants (outside CI) |
| `make place`, `make groute` | The flow up to a stage, each stage saved as a database in `build/flow/` |
| `make checks`, `make checks-test` | Four-state simulation, cell count and SLVT share, and their negative cases |
| `make signoff` | Both levels: for `rre` the whole flow to GDS, the full sign-off run, the project's own scripts and the hand-off views; then for `rre_eco` the updated kit, the ECO stage, its detailed route and GDS, its sign-off run, its own scripts and hand-off views. Each level is judged even if the other fails, and the last two lines give the verdict of each (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`; `ROUTE_END_ITER=N` stops detailed routing after iteration N, as in `backend-6`) |
| `make signoff-rre`, `make eco-signoff` | One level alone, with its own scripts and verdict line |
| `make fix`, `make patch` | The timing repair of `rre` on its routed database, in up to two rounds of repair and incremental route (`flow/fix.sh`), then a buffer for the slow loads of each net that the repair left over the slew limit and a delay cell ahead of each hold endpoint that it left, and last a trim of the clock trunk to release 1.0's mean clk register arrival at SS, TT and FF (`flow/patch.sh`, `flow/trunk_trim.tcl`), ahead of the final stage |
| `make final-timing` | The flow's last timing report: one session a mode and corner on the final database and its extraction |
| `make kit-update`, `make eco` | The updated kit in `build/kit/` (banned cells derived from Liberty and LEF, wire capacitance raised), and the ECO of `rre_eco` on the final `rre` database in up to two rounds of repair and incremental route (`flow/eco_rounds.sh`), with every cell of `rre` kept at its origin (a resize that does not fit in place is undone and the repair runs again), with its antenna check, fill and views |
| `make measure`, `make power-groups` | Measurements of a built database for a before-and-after record, with `MEASURE_STAGE=final` (default), `groute` or `cts`: every instance in exactly one class (`cell-classes`), each hold cell by the path that its chain serves (`hold-classes`), the mean clk register arrival and its spread at SS, TT and FF (`clock-arrivals`), and the sign-off power figure by the same classes beside OpenROAD's own report (`power-groups`). Each has a `-test` target with its negative cases. They never rebuild the database that they read |
| `make tree-gate` | The gates that a tree must pass before the detailed route: clock pin slew at most 57 ps at TT and at most 1,600 and 1,800 hold cells at the tree stage and at global route (`tree-gate-test` for its negative cases) |
| `make recovery-targets` | The release 1.1 targets that sign-off does not judge, on the final database: hold cells, cells without spares and the mean clk arrival at SS, TT and FF against 1.0's (`recovery-targets-test` for its negative cases) |
| `make handoff` | GDS, LEF abstract, netlist, SPEF and Liberty at SS, TT and FF, SDC per mode and pin order of a level in `build/handoff/LEVEL/` (`HANDOFF_LEVEL=rre` by default), described in `doc/integration.rst` |

A clean `make ci` took 35 minutes on 15 cores with an empty `HOME`, beside a detailed route (at `e82df28`). `build/` may be a link to a cache folder. Every stage depends on the content
of its inputs, so a fresh checkout rebuilds everything from committed files.

## What is open

- The 1.3 us throughput goal of both levels is missed and listed in
  `signoff/pending`: 329.8 Gb/s against 400 on the workload's traffic in
  run `release-1.2` (326.7 in 1.1). A
  tag carries at most 8 lines and is held for at least the round trip, so
  128 tags bound this traffic, at 63.2 payload bytes a line, at 398.6 Gb/s
  even if a tag were freed as its last line lands. The design holds a tag
  until its packet has streamed. No policy for freeing tags can reach 400
  here with the lines that the segmenter reads for each packet. This alone
  keeps the verdict of each level at `SIGNOFF OPEN`.
- Release 1.2 (run `release-1.2`): `rre`'s mean clk arrival is 12.2 ps
  (SS) and 10.3 ps (TT) later than 1.0's, against 10 ps, and the ECO of
  `rre_eco` moved three cells of `rre` that it had resized (frozen fails).
  The flow's mends for both (trunk trim, ECO in place) have not yet been
  through a whole `make signoff`; run `backend-18` is the layout that
  carries them.
- No share of the 2.5% static IR limit has been agreed with the NIC level.
  On ideal sources at the bump map that we assume, the block takes
  VDD 2.30% (16.1 mV), VSS 1.38%, which leaves the NIC level 0.20%.
- The whole `make signoff` from an empty build folder took 4 hours 50
  minutes at `78455be` (run `release-1.1`), and failed as described below.
  The two sign-off runs and the detailed routes take the machine's memory
  one at a time, so they run in series.
- The tree stage (`flow/cts.tcl`) does not repeat byte for byte run to run
  at 8 threads (three runs on one scan database gave three databases, with
  equal reports). A `make signoff` at `78455be` from an empty build folder
  (4 hours 50 minutes) therefore built another layout, which failed sign-off:
  7 pins 2 ps over the slew limit at FF in `rre` (the slew patch then judged
  SS alone, and now runs at FF as well), and an ECO list in `rre_eco` that differs from the committed one
  (run record "Release-1.1"). Release 1.1 rests on `backend-16`'s build;
  a clean rebuild does not yet reproduce it.
- The register port's first access after a reset takes one `reg_clk` edge
  more than in 1.0, within the interface's rules. It moved the workload's
  random traffic, so 1.1's power figure is not measured on exactly 1.0's
  traffic.
- Five mutants survive the bench. For each, the verification notes give the
  reason that no test from the specification can catch it.
