# Rustaq-RRE

Rustaq-RRE (`rre`) is the poison-aware RDMA responder read engine of a 2x400G
NIC, one copy per port. It takes validated RDMA READ requests, cuts them into
4 KB response packets and 512-byte host reads on 128 tags, lands the
completions by tag in SEC-DED protected staging (twelve SRAM macros), and
releases them in request order as READ response packets with BTH and AETH.
A poisoned or uncorrectable chunk turns its packet into a NAK or stomps it
and puts its queue pair in error. It is built in ASAP7 for 1.1 GHz.

![Layout of rre, run backend-6, routed one iteration](runs/backend-6-layout.png)

The design is **not signed off**. The RTL is frozen (see the
specification, section Floorplan), and the flow from synthesis to GDS is in
place. The last whole sign-off run is `backend-6`, whose detailed route was
stopped after one iteration. The closure run `backend-7` carries the fixes
found since then (the `rtl` check's cause in synthesis, the tag table grid,
the SRAM clocks, the tree balancing, delay cells for hold and cell padding):
it met hold at both corners at global route with 3,525 hold cells in place
of 8,519, and missed setup there by 22.7 ps. Its detailed route came down
from 15,982 markers after the first iteration to 9 after the fifth, in 79
minutes at 8 threads, and was stopped there. Run `layers-1` holds back more
of M2 and M3 at global route and meets setup and hold there. Its route came
down to 8 spacing markers on M4 after four iterations (67 minutes), which
the later iterations did not remove. Each lies where two stacked macros
abut, at the upper macro's `rd_out[0]` pin, so the next run needs a small
gap between stacked macros. No routed database has been timed or signed
off yet.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench throughput, 1.0 us round trip | at least 400 Gb/s | 422.5 Gb/s | signoff `skid-function` |
| 4 KB packet, first to last beat | at most 65 cycles | 65 | signoff `skid-function` |
| Line and branch coverage | 90% | 100% of lines, 99.5% of branches | signoff `skid-function` |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20; 5 survivors, each with its reason in the verification notes | signoff `function3` (CI rehearsal at `ffbded7`) |
| Cells after synthesis | about 50,000 (ceiling 100,000) | 61,880 | `backend-7` |
| SLVT share | at most 35% | 7.0% at synthesis | `skid-1` |
| Setup at SS after placement, ideal clocks | trial bar -45 ps, sign-off 0 | WNS -10.6 ps, TNS -12.9 ps | `backend-7` |
| `hrd_ready` and `rsp_tready` after placement | within their budgets | +241.0 ps and +57.3 ps | `skid-1` |
| Core, 1.7:1 from 52% | derived, frozen | 336.96 x 198.72 um | `skid-1` |
| Register clock arrivals, `clk` at global route | within 45 ps of the mean (5% of the period) | -27 / +41 ps at SS, -21 / +35 ps at FF (SRAMs 61 to 105 ps early by design) | `backend-7` |
| Hold cells, tree and global route | as few as the tree allows | 3,239 and 3,525 in all (`backend-6`: 7,961 and 8,519) | `backend-7` |
| Setup and hold at global route, SS | sign-off 0 | setup WNS +0.3 ps, hold +11.7 ps (FF +9.3 ps) | `layers-1` |
| Global route overflow | none | 0 | `layers-1` |
| Detailed route | no violation, at most about 2 hours | 13,491 markers after the first iteration, 8 (M4 spacing) after the fourth, 67 minutes at 8 threads; later iterations left the 8 | `layers-1` |
| Setup and hold on extracted parasitics, SS | sign-off 0 | setup WNS -13.6 ps, hold -1.6 ps (FF -8.1 ps), flow's own report | `backend-6` |
| Staging read to response port | at most 7 cycles | 7, measured by the bench's own probe from the staging wrapper ports to `rsp_`; a copy with one more stage is refused at 8 (`make latency-bound`, `make latency-bound-test`) | workload, random and back-pressure runs |
| Static IR drop | at most 2.5% | 2.54% | `backend-6` |
| Power | estimate 91 to 101 mW | 138.4 mW | `backend-6` |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL: 18 checks passed; rtl, structure, routing, ir, drc, lvs, slack, electrical and sdc failed; clocks open | `backend-6` |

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
| `make fix` | The timing repair of `rre` on its routed database, in up to two rounds of repair and incremental route (`flow/fix.sh`), ahead of the final stage |
| `make kit-update`, `make eco` | The updated kit in `build/kit/` (banned cells derived from Liberty and LEF, wire capacitance raised), and the ECO of `rre_eco` on the final `rre` database in up to two rounds of repair and incremental route (`flow/eco_rounds.sh`), with its antenna check, fill and views |
| `make handoff` | GDS, LEF abstract, netlist, SPEF and Liberty at SS, TT and FF, SDC per mode and pin order of a level in `build/handoff/LEVEL/` (`HANDOFF_LEVEL=rre` by default), described in `doc/integration.rst` |

A clean `make ci` took 34 minutes on 15 cores, beside a detailed route. `build/` may be a link to a cache folder. Every stage depends on the content
of its inputs, so a fresh checkout rebuilds everything from committed files.

## What is open

Each miss of the last sign-off run (`backend-6`) stands in
`signoff/pending` with its figure and, where found, its cause and the run
that carries the fix:

- Detailed routing. No whole route has reached sign-off yet. The route of
  `backend-7` converged to 9 markers in 79 minutes and was stopped there;
  `backend-6`, the last sign-off run, routed one iteration only, so its LVS
  found 898 shorts, DRC about 220 violations, and the router's own check
  all of its markers.
- Setup misses by 13.6 ps on extracted parasitics in `backend-6` and by
  22.7 ps at global route in `backend-7`, on the same cone from
  `u_ingress.source_tag`. Hold missed by 8 to 13 ps at up to 20 endpoints in
  `backend-6`; the staging write-data case is removed at its cause by the
  earlier SRAM clocks.
- 126 data pins and 16 clock pins were over their slew limits in
  `backend-6`. The late clock pins and the 11 port registers beyond the port
  skew bar came from a tree buffer that the balancing delayed whole, fixed in
  `balance-1` and `backend-7`.
- Static IR drop was 2.54% at the tag table, against 2.5%; the tag table has
  its own M5 straps since `backend-7`.
- The `rtl` check failed in `backend-6` because synthesis folded read address
  flops into the array read ports and removed flops with a constant D. The
  synthesis fix passes the check on the resynthesized netlist; no sign-off
  run has passed it yet.
- Power is 138.4 mW against the estimate of 91 to 101 mW. The logic is
  within its estimate; the sign-off counts the macros twice (the planned
  figure and the kit's placeholder views), see the specification, section
  Power.
- The final database of `backend-6` holds 78,294 cells, 1.57 times the
  planned 50,000 (ceiling 100,000).
- Five mutants survive the bench. For each, the verification notes give the
  reason that no test from the specification can catch it.
- From a random start state, a simulation-only assertion in the ingress can
  fire before the first reset; the random-start runs use seeds that avoid
  it (see the verification notes).
- The floorplan check of the final database and its routed negative cases
  (`check-floorplan-final-test`) passed when run by themselves on the
  database of `backend-6`, and have not yet run inside `make signoff`.
- The ECO level `rre_eco` (run `eco-1`, on the database of `backend-6`):
  36 banned cells derived, 20 banned instances swapped, the new
  capacitance costs 20.9 ps of setup at SS, and repair wins it back with
  changed nets estimated. Its detailed route ran out of memory at 2 threads,
  so the ECO has no routed database, GDS or sign-off run yet, and
  `make signoff` does not yet build it. Release 1.0 is not named.
