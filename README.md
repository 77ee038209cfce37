# Rustaq-RRE

Rustaq-RRE (`rre`) is the poison-aware RDMA responder read engine of a 2x400G
NIC, one copy per port. It takes validated RDMA READ requests, cuts them into
4 KB response packets and 512-byte host reads on 128 tags, lands the
completions by tag in SEC-DED protected staging (twelve SRAM macros), and
releases them in request order as READ response packets with BTH and AETH.
A poisoned or uncorrectable chunk turns its packet into a NAK or stomps it
and puts its queue pair in error. It is built in ASAP7 for 1.1 GHz.

![Layout of rre, run backend-8](runs/backend-8-layout.png)

The design is **not signed off**. The RTL is frozen (see the
specification, section Floorplan). Run `backend-8` is the first whose
detailed route ended clean (0 violations in 29 minutes at 8 threads, after
macros stacked in one column were given a 2.16 um gap) and whose routed
database was repaired on its own extraction (`make fix`, `make patch`) and
judged whole by the sign-off command. It meets setup and hold at every
corner and mode (slack, electrical, corners), and passes drc, lvs, rtl,
equiv, ir, power and the other checks; it fails three: `gatesim` (every
bench test from one of its three start states, see below), `clocks` (35
clock pins over the 60 ps slew bar at TT, worst 96.8 ps) and `sdc` (the
scan ports carry no budget in mode func). Each stands in `signoff/pending`
with its figure and what is known of its cause. The ECO level `rre_eco`
(run `eco-2`) fails the same `clocks` and `sdc` items and passes
`gatesim`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench throughput, 1.0 us round trip | at least 400 Gb/s | 422.5 Gb/s | signoff `skid-function` |
| 4 KB packet, first to last beat | at most 65 cycles | 65 | signoff `skid-function` |
| Line and branch coverage | 90% | 100% of lines, 99.5% of branches | signoff `skid-function` |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20; 5 survivors, each with its reason in the verification notes | signoff `function3` (CI rehearsal at `ffbded7`) |
| Cells after synthesis | about 50,000 (ceiling 100,000) | 61,880 | `backend-8` (`9b41d64`) |
| SLVT share | at most 35% | 7.0% at synthesis | `skid-1` |
| Setup at SS after placement, ideal clocks | trial bar -45 ps, sign-off 0 | WNS -74.2 ps (-10.6 in `backend-7`; the placement moved with the stacking gap) | `backend-8` (`9b41d64`) |
| `hrd_ready` and `rsp_tready` after placement | within their budgets | +241.0 ps and +57.3 ps | `skid-1` |
| Core, 1.7:1 from 52% | derived, frozen | 336.96 x 198.72 um | `skid-1` |
| Register clock arrivals, `clk`, final database | within 45 ps of the mean (5% of the period) for port registers | all registers 413.8 to 529.9 ps at SS (mean 471.8), 261.7 to 343.3 ps at FF; the port skew items of the sign-off's `clocks` check pass (SRAMs 52 to 90 ps early at SS by design) | `backend-8` (`4cf350e`) |
| Hold cells, tree and global route | as few as the tree allows | 2,868 and 3,513 in all, 147 more in the routed-database repair and 1 in the patch (`backend-6`: 7,961 and 8,519) | `backend-8` (`9b41d64`, `977103e`, `d3bbded`) |
| Setup and hold at global route, SS | sign-off 0 | setup WNS -3.9 ps, hold +10.9 ps (FF +7.9 ps) | `backend-8` (`9b41d64`) |
| Global route overflow | none | 0 | `backend-8` (`9b41d64`) |
| Detailed route | no violation, at most about 2 hours | 0 violations after the fifth iteration, 29.4 minutes at 8 threads (13,781 markers after the first); the repair's three incremental routes 25 to 28 minutes each, 0 violations | `backend-8` (`9b41d64`) |
| Setup and hold on extracted parasitics, every corner and mode | sign-off 0 | setup WNS +7.4 ps (SS), hold +7.0 / +6.8 / +4.2 ps (SS / TT / FF); sign-off's slack check passes 39 of 39; the flow's per-corner report agrees to 0.1 ps | `backend-8` (`4cf350e`) |
| Staging read to response port | at most 7 cycles | 7, measured by the bench's own probe from the staging wrapper ports to `rsp_`; a copy with one more stage is refused at 8 (`make latency-bound`, `make latency-bound-test`) | workload, random and back-pressure runs |
| Static IR drop | at most 2.5% | passes (sign-off `ir`, 2 of 2) | `backend-8` (`4cf350e`) |
| Power | estimate 91 to 101 mW | 136.82 mW (the sign-off adds the locked macro power to the kit's placeholder SRAM views, see the specification, section Power) | `backend-8` (`4cf350e`) |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL: 26 checks passed; gatesim, clocks and sdc failed | `backend-8` (`4cf350e`) |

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
| `make ci` | The test command. Runs `signoff run` on lock, design, bench, coverage and mutants, then the flow through placement with its checks, the floorplan check and its negative cases, and `signoff run --early` on the placed database |
| `make sim` | The bench runs alone, with a verdict line for each |
| `make model` | Both Murphi models and their counterexample variants (outside CI) |
| `make place`, `make groute` | The flow up to a stage, each stage saved as a database in `build/flow/` |
| `make checks`, `make checks-test` | Four-state simulation, cell count and SLVT share, and their negative cases |
| `make signoff` | Both levels: for `rre` the whole flow to GDS, the full sign-off run, the project's own scripts and the hand-off views; then for `rre_eco` the updated kit, the ECO stage, its detailed route and GDS, its sign-off run, its own scripts and hand-off views. Each level is judged even if the other fails, and the last two lines give the verdict of each (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`; `ROUTE_END_ITER=N` stops detailed routing after iteration N, as in `backend-6`) |
| `make signoff-rre`, `make eco-signoff` | One level alone, with its own scripts and verdict line |
| `make fix`, `make patch` | The timing repair of `rre` on its routed database, in up to two rounds of repair and incremental route (`flow/fix.sh`), then a delay cell ahead of each hold endpoint that the repair left (`flow/patch.sh`), ahead of the final stage |
| `make final-timing` | The flow's last timing report: one session a mode and corner on the final database and its extraction |
| `make kit-update`, `make eco` | The updated kit in `build/kit/` (banned cells derived from Liberty and LEF, wire capacitance raised), and the ECO of `rre_eco` on the final `rre` database in up to two rounds of repair and incremental route (`flow/eco_rounds.sh`), with its antenna check, fill and views |
| `make handoff` | GDS, LEF abstract, netlist, SPEF and Liberty at SS, TT and FF, SDC per mode and pin order of a level in `build/handoff/LEVEL/` (`HANDOFF_LEVEL=rre` by default), described in `doc/integration.rst` |

A clean `make ci` took 34 minutes on 15 cores, beside a detailed route. `build/` may be a link to a cache folder. Every stage depends on the content
of its inputs, so a fresh checkout rebuilds everything from committed files.

## What is open

Each miss of the last sign-off run (`backend-8`) stands in
`signoff/pending` with its figure and what is known of its cause:

- `gatesim`: on the final netlist every bench test fails from its seed-1
  start state (the runs from all ones and from seed 2 pass): the host model
  reports a read that the design issued before the first `rst_n` pulse still
  unreturned 2,049 cycles later. The same 48 runs passed on the database one
  delay cell earlier, and `equiv` passes, so the two netlists are equal in
  function and the added cell changes only the order in which the simulator
  deals out the flops' random start values. The cause, in the design or in
  the host model, is not found yet. A simulation-only assertion in the
  ingress is known to fire before the first reset from some random start
  states (see the verification notes); the two may be related.
- `clocks`: 35 clock pins over 60 ps of slew at TT (worst 96.8 ps), all on
  the last nets behind split clock gates and one in the register file. The
  gated subtrees' leaf nets need a buffer or a larger driver.
- `sdc`: the scan ports carry 0 ns of input and output delay in mode func,
  not a budget against the mean clock arrival. This check failed in
  `backend-6` too and had no pending row; any change to the constraints
  reruns the flow from the floorplan.
- The flow's final stage reports SS hold as -3.1 ps where sign-off reads
  +7.0 ps, because it loads both corners in one session; `make
  final-timing` (one session a mode and corner) agrees with sign-off to
  0.1 ps and is the flow's last report.
- The routed-database repair's own estimates were off by up to 24 ps on
  nets it changed (see the run record); its rounds and the hold patch
  judge only extracted results, at the cost of one incremental route
  (25 to 28 minutes) each.
- Five mutants survive the bench. For each, the verification notes give the
  reason that no test from the specification can catch it.
- The ECO level `rre_eco` (run `eco-2`, on the final database of
  `backend-8`): 10 banned instances swapped in place for their LVT twins,
  the new capacitance's 16.7 ps of setup at SS won back, 46 nets routed
  again clean in 32 minutes, and its first sign-off run: SIGNOFF FAIL, 28 checks passed, clocks and sdc failed (setup +2.0 ps and hold +4.1 ps at the new capacitance, power 137.42 mW).
  Like `rre` it fails `clocks` (worst 101.1 ps at TT) and `sdc`, and it
  passes `gatesim`, `slack`, `frozen` (pins, pin order, outline and
  placement kept, one widened buffer excepted) and `rebuilt` (pin order
  equal to `rre`'s, changed-instance list). Only the first of the ECO's
  two rounds ran. Release 1.0 is not named.
