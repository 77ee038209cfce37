# Rustaq-RRE

Rustaq-RRE (`rre`) is the poison-aware RDMA responder read engine of a 2x400G
NIC, one copy per port. It takes validated RDMA READ requests, cuts them into
4 KB response packets and 512-byte host reads on 128 tags, lands the
completions by tag in SEC-DED protected staging (twelve SRAM macros), and
releases them in request order as READ response packets with BTH and AETH.
A poisoned or uncorrectable chunk turns its packet into a NAK or stomps it
and puts its queue pair in error. It is built in ASAP7 for 1.1 GHz.

![Layout of rre, run backend-9](runs/backend-9-layout.png)

Both levels are **signed off**: run `backend-9` gives `SIGNOFF PASS rre:
29 passed` (setup +4.4 ps and hold +4.1 ps at the worst corners, clock pin
slew 42.6 ps at TT, drc, lvs, gatesim and every other check passing), and
the ECO level on its database, run `eco-3`, gives `SIGNOFF PASS rre_eco: 30
passed` (10 banned instances swapped, the new wire capacitance's 15.4 ps of
setup won back, setup +1.3 ps). The project's own scripts pass on both (9 of
9 and 7 of 7). The clock tree now keeps each gate copy's and balance
buffer's registers close together, the scan ports carry budgets in mode
func, and the bench's host model no longer answers a read of no line
without end (see the run records). Those two runs were made by hand in one
build folder. Run `backend-10`, one `make signoff-rre` from a clean checkout
at `b2ec739` with the same flow, gives `SIGNOFF PASS rre: 29 passed` as well
(setup +5.7 ps, hold +4.6 ps), with a database that differs from
`backend-9`'s, since the placement step does not repeat exactly (see "What
is open"). Release 1.0 is not named.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench throughput, 1.0 us round trip | at least 400 Gb/s | 422.5 Gb/s | signoff `skid-function` |
| 4 KB packet, first to last beat | at most 65 cycles | 65 | signoff `skid-function` |
| Line and branch coverage | 90% | 100% of lines, 99.5% of branches | signoff `skid-function` |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20; 5 survivors, each with its reason in the verification notes | signoff `function3` (CI rehearsal at `ffbded7`) |
| Cells after synthesis | about 50,000 (ceiling 100,000) | 61,880 | `backend-9` (`c74094a`) |
| SLVT share | at most 35% | 7.0% at synthesis | `skid-1` |
| Setup at SS after placement, ideal clocks | trial bar -45 ps, sign-off 0 | WNS -74.2 ps (-10.6 in `backend-7`; the placement moved with the stacking gap) | `backend-9` (`c74094a`) |
| `hrd_ready` and `rsp_tready` after placement | within their budgets | +241.0 ps and +57.3 ps | `skid-1` |
| Core, 1.7:1 from 52% | derived, frozen | 336.96 x 198.72 um | `skid-1` |
| Register clock arrivals, `clk`, final database | within 45 ps of the mean (5% of the period) for port registers | port registers within 33.6 ps of the mean at SS (mean 475.9 ps), 26.2 ps at TT, 22.8 ps at FF; skew of all registers 80.6 ps (sign-off figure; `backend-8` 116.1) | `backend-9` (`c74094a`, sign-off at `f18ebf1`) |
| Clock pin slew at TT, final database | at most 60 ps | 42.6 ps worst, 0 of 12,878 clock pins over (`backend-8`: 96.8 ps, 35 over) | `backend-9` (sign-off at `f18ebf1`) |
| Hold cells, tree and global route | as few as the tree allows | 2,878 and 3,200 in all, 83 more in the routed-database repair and none in the patch (`backend-6`: 7,961 and 8,519) | `backend-9` (`c74094a`) |
| Setup and hold at global route, SS | sign-off 0 | setup WNS 0.0 ps, hold +14.4 ps (FF +10.0 ps) | `backend-9` (`c74094a`) |
| Global route overflow | none | 0 | `backend-9` (`c74094a`) |
| Detailed route | no violation, at most about 2 hours | 0 violations after the fifth iteration, 40 minutes for the stage at 8 threads (13,966 markers after the first); the repair's incremental route 25 minutes, 0 violations | `backend-9` (`c74094a`) |
| Setup and hold on extracted parasitics, every corner and mode | sign-off 0 | setup WNS +4.4 ps (SS), hold +5.4 / +8.3 / +4.1 ps (SS / TT / FF); sign-off's slack check passes 39 of 39 | `backend-9` (sign-off at `f18ebf1`) |
| Staging read to response port | at most 7 cycles | 7, measured by the bench's own probe from the staging wrapper ports to `rsp_`; a copy with one more stage is refused at 8 (`make latency-bound`, `make latency-bound-test`) | workload, random and back-pressure runs |
| Static IR drop | at most 2.5% | VDD 2.34%, VSS 1.46% (sign-off `ir`, 2 of 2) | `backend-9` (sign-off at `f18ebf1`) |
| Power | estimate 91 to 101 mW | 136.71 mW (the sign-off adds the locked macro power to the kit's placeholder SRAM views, see the specification, section Power) | `backend-9` (sign-off at `f18ebf1`) |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS: 29 checks passed | `backend-9` (sign-off at `f18ebf1`) |
| Whole `make signoff-rre` from a clean checkout | SIGNOFF PASS | SIGNOFF PASS: 29 checks passed; setup +5.7 ps, hold +4.6 ps | `backend-10` (`b2ec739`) |
| Whole sign-off run, ECO level `rre_eco` | SIGNOFF PASS | SIGNOFF PASS: 30 checks passed; setup +1.3 ps, hold +4.0 ps at the new capacitance | `eco-3` (sign-off at `b2ec739`) |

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

- Release 1.0 is not named: `rre_eco` passed (`eco-3`) on `backend-9`'s
  database, by hand in that run's build folder, while the clean `make
  signoff-rre` (`backend-10`) gave another database, on which the ECO level
  has not run; one `make signoff` of both levels from a clean checkout and
  `signoff run --release` are still to be run.
- `backend-9` was signed off by the sign-off command run by hand on its
  final database, and its own scripts by the commands of their make
  recipes, because a second `make` in the same build folder at another
  thread count had rebuilt the stages up to the tree beside the running
  route (see the run record). `backend-10` repeated the flow by one `make
  signoff-rre` from a clean checkout and passed.
- The placement step does not repeat exactly: three placements at 8
  threads from the same power-grid database differed, though their global
  placements were equal. Its repair and legalization, run in a session of
  their own from the saved global placement, repeated exactly four times
  (at 8 and at 1 thread), so the stage is to be split into two sessions;
  not yet done, since it needs a whole run to show that the later stages
  repeat too. A clean `make` therefore does not rebuild `backend-9`'s
  databases bit for bit.
- The repair stage (`flow/fix.sh`) keeps the last routed database when a
  round leaves no net to route, so a round that only swaps flavors is not
  kept (in `backend-9`, one swap worth 2 ps of setup at SS).
- The flow's final stage reports both corners in one session, which places
  the port budgets against one reference for both; `make final-timing`
  (one session a mode and corner) is the flow's last report.
- Five mutants survive the bench. For each, the verification notes give the
  reason that no test from the specification can catch it.
- The hand-off views of `rre_eco` in `eco-2` came from `rre`'s database
  (the level's files were picked by `?=`, which the environment of a
  recursive make overrode); mended in `flow/handoff.mk`, and `eco-3`'s
  views come from its own database and extraction rules.
- The flow's per-corner report (`make final-timing`) agrees with sign-off
  to 0.1 ps in mode func; in mode shift its port-path hold differs by up to
  4.1 ps, because its sessions read the kit's Liberty as installed, through
  whose clock gates the timer passes no rising edge once `test_mode` holds
  SE high (the flow's own checks already read a mended copy).
