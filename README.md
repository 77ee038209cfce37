# Rustaq-RRE

Rustaq-RRE (`rre`) is the poison-aware RDMA responder read engine of a 2x400G
NIC, one copy per port. It takes validated RDMA READ requests, cuts them into
4 KB response packets and 512-byte host reads on 128 tags, lands the
completions by tag in SEC-DED protected staging (twelve SRAM macros), and
releases them in request order as READ response packets with BTH and AETH.
A poisoned or uncorrectable chunk turns its packet into a NAK or stomps it
and puts its queue pair in error. It is built in ASAP7 for 1.1 GHz.

![Layout of rre, runs backend-11 and backend-12](runs/backend-11-layout.png)

## Releases

| Release | Commit | Runs | Verdict |
|---|---|---|---|
| 1.0 | `6b0b761` | `backend-12`, `eco-5` | Signed off: `SIGNOFF PASS rre: 29 passed` and `SIGNOFF PASS rre_eco: 30 passed`, own scripts 9 of 9 and 7 of 7 |
| 1.1 | not named | `backend-13`, `backend-15` (`rre` only, trials) | Not signed off; see "Release 1.1" |

Release 1.0 stays the released design. It rebuilds from its commit: a
clean `make flow` at `6b0b761` on a new machine gave every database of
`backend-11` byte for byte (run record "Release 1.0 measured by class").

### Release 1.0

Release 1.0 is signed off at commit `6b0b761` by run `backend-12`, one
`make signoff SIGNOFF_ARGS=--record` from a clean checkout at that commit,
at the pinned 8 threads:

    rre: SIGNOFF PASS rre: 29 passed; not applicable: frozen, antenna, levels, faults, record; own scripts: 9 of 9 passed
    rre_eco: SIGNOFF PASS rre_eco: 30 passed; not applicable: antenna, levels, faults, record; own scripts: 7 of 7 passed

- `rre`: every database of the flow equals `backend-11`'s byte for byte
  (the extraction and the GDS differ only in the date that they carry), so
  `backend-11`'s figures stand: setup +3.9 ps and hold +4.9 ps at the worst
  corners, clock pin slew 42.6 ps at TT, IR drop 2.34%, drc, lvs, gatesim
  and every other check passing. `signoff run --release` on the same build:
  `SIGNOFF PASS rre: 30 passed`. The flow's own last report agrees with
  sign-off to 0.1 ps in both modes.
- `rre_eco` (run `eco-5`): the ECO on the kit update swapped the 10 banned
  instances of the frozen database, won back the 19.2 ps of setup that the
  new wire capacitance cost, and ended at setup +6.1 ps and hold +4.5 ps;
  its final database equals `eco-4`'s byte for byte, and its changed-instance
  list the committed one. No banned master is left (own check). `signoff run
  --release` on the same build: `SIGNOFF PASS rre_eco: 31 passed; not applicable: antenna, levels, faults` (as on `eco-4`'s build, whose
  ECO database is the same).
- The hand-off views of both levels were written by the same make (see
  `doc/integration.rst`).
- The whole `make signoff` took 7 hours 5 minutes, over the target of about 5 hours
  (see "What is open").

### Release 1.1

Release 1.1 recovers the power and cells that 1.0 spends in its clock tree
and hold repair, on the frozen outline, with the same pins, pin order and
clock latency, and adds spare cells for metal-only ECOs. The testbench and
its workload are those of 1.0, so the power figures compare.

Not named yet: no tree of the 1.1 flow has passed both tree gates and been
routed, and no whole `make signoff` has run with it. The trial runs
`backend-13` and `backend-15` routed two earlier trees to GDS;
`backend-15`'s tree failed its gate at global route (1,825 hold cells
against 1,800) and was taken past it by hand to measure the rest of the
flow (see "What is open" and the run record "Backend-15").

| Figure | 1.0 (`backend-11`) | 1.1 target | Best so far | Run |
|---|---|---|---|---|
| `power_mw`, `rre`, sign-off on the workload | 136.7 | at most 130.0 | 128.24 mW (`SIGNOFF PASS rre: 29 passed`, a tree that fails its own gate) | `backend-15` |
| `power_mw`, `rre_eco` | 137.3 | at most 131.0 | not run | |
| Hold cells, final database | 3,299 | at most 2,000 | 1,940 in `backend-15` (1,825 at global route, a tree that fails its own gate); the committed tree, not routed: 1,527 at global route (trial `U8`) | `backend-15` |
| Cells, spares and their ties aside, final | 73,202 | at most 70,000 | 69,534 (`make cell-classes`) | `backend-15` |
| Mean clk register arrival, final, SS / TT / FF | 476.0 / 357.8 / 291.1 ps | within 10 ps of 1.0 | 484.2 / 365.7 / 298.2 ps | `backend-15` |
| Clock pin slew at TT, tree and global route | 54.2 ps at the tree | at most 57 ps (gate) | 52.8 and 46.5 ps (`backend-15`); 52.8 and 53.8 ps (trial `U8`) | `backend-15` |
| Spare cells | none | about 1% | 700 cells and 1,950 ties in 50 clusters | `backend-13` |
| Outline | computed from the netlist | frozen at 341.28 x 203.04 um | frozen, with a check and negative cases; backend-13's floorplan database equals 1.0's byte for byte | `make check-floorplan-test` |

The tree is clustered by count and diameter, each leaf buffer is sized to
its load, the builder's dummy loads are left out, the leaves are balanced
to the median, and the latency that the top expects sits in a trunk ahead
of the tree (specification, section Clock tree). The clock tree, its
balancing and dummy loads drew 19.0 mW in 1.0 (run record "Release 1.0
measured by class").

## Targets and results of release 1.0

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench throughput, 1.0 us round trip | at least 400 Gb/s | 422.5 Gb/s | signoff `skid-function` |
| 4 KB packet, first to last beat | at most 65 cycles | 65 | signoff `skid-function` |
| Line and branch coverage | 90% | 100% of lines, 99.5% of branches | signoff `skid-function` |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20; 5 survivors, each with its reason in the verification notes | signoff `function3` (CI rehearsal at `ffbded7`) |
| Cells after synthesis | about 50,000 (ceiling 100,000) | 61,866 (sign-off count; 73,202 placed cells on the final database) | `backend-11` (`bc52666`) |
| SLVT share | at most 35% | 7.0% at synthesis | `skid-1` |
| Setup at SS after placement, ideal clocks | trial bar -45 ps, sign-off 0 | WNS -74.2 ps (-10.6 in `backend-7`; the placement moved with the stacking gap) | `backend-11` (`bc52666`) |
| `hrd_ready` and `rsp_tready` after placement | within their budgets | +241.0 ps and +57.3 ps | `skid-1` |
| Core, 1.7:1 from 52% | derived, frozen | 336.96 x 198.72 um | `skid-1` |
| Register clock arrivals, `clk`, final database | within 45 ps of the mean (5% of the period) for port registers | port registers within 33.6 ps of the mean at SS (mean 476.0 ps), 26.1 ps at TT, 22.8 ps at FF; skew of all registers 79.1 ps (sign-off figure; `backend-8` 116.1) | `backend-11` (`bc52666`) |
| Clock pin slew at TT, final database | at most 60 ps | 42.6 ps worst, 0 of 12,878 clock pins over (`backend-8`: 96.8 ps, 35 over) | `backend-11` (`bc52666`) |
| Hold cells, tree and global route | as few as the tree allows | 2,878 and 3,198 in all, 95 more in the routed-database repair and none in the patch (`backend-6`: 7,961 and 8,519) | `backend-11` (`bc52666`) |
| Setup and hold at global route, SS | sign-off 0 | setup WNS +0.5 ps, hold +14.4 ps (FF +10.0 ps) | `backend-11` (`bc52666`) |
| Global route overflow | none | 0 | `backend-11` (`bc52666`) |
| Detailed route | no violation, at most about 2 hours | 0 violations after the fifth iteration, 38 minutes for the stage at 8 threads (13,865 markers after the first); the repair's incremental route 28 minutes, 0 violations | `backend-11` (`bc52666`) |
| Setup and hold on extracted parasitics, every corner and mode | sign-off 0 | setup WNS +3.9 ps (SS), hold +6.1 / +8.5 / +4.9 ps (SS / TT / FF); sign-off's slack check passes 39 of 39; the flow's own last report agrees to 0.1 ps in both modes | `backend-11` (`bc52666`) |
| Staging read to response port | at most 7 cycles | 7, measured by the bench's own probe from the staging wrapper ports to `rsp_`; a copy with one more stage is refused at 8 (`make latency-bound`, `make latency-bound-test`) | workload, random and back-pressure runs |
| Static IR drop | at most 2.5% | VDD 2.34%, VSS 1.46% (sign-off `ir`, 2 of 2) | `backend-11` (`bc52666`) |
| Power | estimate 91 to 101 mW | 136.71 mW (the sign-off adds the locked macro power to the kit's placeholder SRAM views, see the specification, section Power) | `backend-11` (`bc52666`) |
| Whole `make signoff` from a clean checkout, `rre` | SIGNOFF PASS, own scripts pass | SIGNOFF PASS: 29 checks passed; own scripts 9 of 9; `signoff run --release` on the same build: SIGNOFF PASS, 30 passed; every database equal to `backend-11`'s | `backend-12` (`6b0b761`) |
| Whole `make signoff` from a clean checkout, `rre_eco` | SIGNOFF PASS, own scripts pass | SIGNOFF PASS: 30 checks passed (rebuilt and frozen among them, with the committed list and exception); own scripts 7 of 7, no banned master among 977,857 instances; setup +6.1 ps, hold +4.5 ps at the new capacitance; every ECO database equal to `eco-4`'s | `eco-5` (`6b0b761`) |
| Whole `make signoff` time, both levels | about 5 hours | 7 hours 5 minutes at 8 threads in `backend-12`, with 15 minutes of the ECO's route held for a release run beside it and a stray make beside its first 30 minutes; 6 hours 2 minutes in `backend-11` | `backend-12` (`6b0b761`), `backend-11` (`bc52666`) |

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
| `make fix`, `make patch` | The timing repair of `rre` on its routed database, in up to two rounds of repair and incremental route (`flow/fix.sh`), then a delay cell ahead of each hold endpoint that the repair left (`flow/patch.sh`), ahead of the final stage |
| `make final-timing` | The flow's last timing report: one session a mode and corner on the final database and its extraction |
| `make kit-update`, `make eco` | The updated kit in `build/kit/` (banned cells derived from Liberty and LEF, wire capacitance raised), and the ECO of `rre_eco` on the final `rre` database in up to two rounds of repair and incremental route (`flow/eco_rounds.sh`), with its antenna check, fill and views |
| `make measure`, `make power-groups` | Measurements of a built database for a before-and-after record, with `MEASURE_STAGE=final` (default), `groute` or `cts`: every instance in exactly one class (`cell-classes`), each hold cell by the path that its chain serves (`hold-classes`), the mean clk register arrival and its spread at SS, TT and FF (`clock-arrivals`), and the sign-off power figure by the same classes beside OpenROAD's own report (`power-groups`). Each has a `-test` target with its negative cases. They never rebuild the database that they read |
| `make tree-gate` | The gates that a tree must pass before the detailed route: clock pin slew at most 57 ps at TT and at most 1,600 and 1,800 hold cells at the tree stage and at global route (`tree-gate-test` for its negative cases) |
| `make recovery-targets` | The release 1.1 targets that sign-off does not judge, on the final database: hold cells, cells without spares and the mean clk arrival at SS, TT and FF against 1.0's (`recovery-targets-test` for its negative cases) |
| `make handoff` | GDS, LEF abstract, netlist, SPEF and Liberty at SS, TT and FF, SDC per mode and pin order of a level in `build/handoff/LEVEL/` (`HANDOFF_LEVEL=rre` by default), described in `doc/integration.rst` |

A clean `make ci` took 34 minutes on 15 cores, beside a detailed route. `build/` may be a link to a cache folder. Every stage depends on the content
of its inputs, so a fresh checkout rebuilds everything from committed files.

## What is open

- Release 1.1 is not named. No tree of the flow has yet passed both tree
  gates and been routed. `backend-15` (the scan reorder by shared clock
  path) held 1,482 hold cells at the tree and 1,825 at global route against
  gates of 1,600 and 1,800, so `make signoff` stopped ahead of its detailed
  route; taken past the gate by hand, it came to 1,940 hold cells on its
  final database (`make cell-classes`), 69,534 cells without the spares, and
  `SIGNOFF PASS rre: 29 passed` at 128.24 mW; as a run past a failed gate
  it names nothing. The tree stage now also feeds the gate copies that
  capture from free registers from the register tree
  (trial `U8`: 1,214 and 1,527 hold cells at the tree and global route,
  53.8 ps of clock pin slew at TT), which no run has routed yet. Both items
  stand in `signoff/pending` with their figures.
- The repair route of `backend-15` stopped once with `DRT-1231` (a pin
  without an access point on a net that the round had not changed); the
  route session of every repair and ECO round now routes such a pin's net
  again and retries, up to five times (`flow/eco_route.sh`), and the
  restarted repair routed clean on its second attempt. No ECO level run has
  used the retry yet.
- `backend-13` ran before three fixes that the next run carries: the SRAM
  pins read up to 341 ps of clock slew at TT with a single buffer at the
  tree node, the hold patch crashed the timer when it found two endpoints,
  and the tree's supply pins were left unconnected because the tree was
  fixed (`dont_touch`) before `global_connect`, which failed sign-off's
  `grid` check.
- `rre_eco` has not been rebuilt on the 1.1 database: its changed-instance
  list and `[frozen]` exception are still release 1.0's, and its power goal
  (131.0 mW) is not yet measured.
- The whole `make signoff` now runs the ECO level beside `rre`'s sign-off
  run once `rre`'s inputs are built, with the sign-off runs and the ECO's
  detailed route kept apart by a lock for memory. That schedule passed CI
  but has not been run, so the whole make's time (7 hours 5 minutes in
  `backend-12`, 6 hours 2 minutes in `backend-11`, against about 5 hours)
  is not yet measured with it.
- The repair and ECO rounds were changed after release 1.0: a round routes
  again only the nets whose pins changed, the wires of the other nets are
  kept over the incremental global route, a round of flavor swaps alone is
  kept without a detailed route, and the final stage times SS and FF one
  session a corner. On copies of release 1.0's databases the first ECO
  round lists 12 nets to route again instead of 1,052, and the first repair
  round 308 instead of 632, with the same changed instances. No detailed
  route has been run with these changes.
- Five mutants survive the bench. For each, the verification notes give the
  reason that no test from the specification can catch it.
