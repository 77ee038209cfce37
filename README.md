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
place. On the frozen RTL, scan stitching, the clock trees, the scan reorder
by clock leaf and global routing meet setup and hold at both corners with
no overflow (run `backend-6`). Detailed routing is the open step: its first
iteration alone takes about half an hour, and the first whole sign-off run
routed one iteration only (see below).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench throughput, 1.0 us round trip | at least 400 Gb/s | 422.5 Gb/s | signoff `skid-function` |
| 4 KB packet, first to last beat | at most 65 cycles | 65 | signoff `skid-function` |
| Line and branch coverage | 90% | 100% of lines, 99.5% of branches | signoff `skid-function` |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20; 5 survivors, each with its reason in the verification notes | signoff `function3` (CI rehearsal at `ffbded7`) |
| Cells after synthesis | about 50,000 (ceiling 100,000) | 61,890 | `skid-1` |
| SLVT share | at most 35% | 7.0% at synthesis | `skid-1` |
| Setup at SS after placement, ideal clocks | trial bar -45 ps, sign-off 0 | WNS -47.6 ps, TNS -155.0 ps | `skid-1` |
| `hrd_ready` and `rsp_tready` after placement | within their budgets | +241.0 ps and +57.3 ps | `skid-1` |
| Core, 1.7:1 from 52% | derived, frozen | 336.96 x 198.72 um | `skid-1` |
| Clock skew, `clk` after the tree | 30 ps at port registers | 122 ps at SS, 94 ps at FF | `backend-6` |
| Hold buffers, tree and global route | as few as the tree allows | 7,961 and 558 | `backend-6` |
| Setup and hold at global route, SS | sign-off 0 | setup WNS 0.0 ps, hold +17.8 ps (FF +7.6 ps) | `backend-6` |
| Global route overflow | none | 0 | `backend-6` |
| Detailed route | no violation | 16,733 after the first iteration, where it was stopped | `backend-6` |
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
| `make signoff` | The whole flow to GDS, the full sign-off run, the project's own scripts and the hand-off views (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`; `ROUTE_END_ITER=N` stops detailed routing after iteration N, as in `backend-6`) |
| `make handoff` | GDS, LEF abstract, netlist, SPEF and Liberty at SS, TT and FF, SDC per mode and pin order of a level in `build/handoff/LEVEL/` (`HANDOFF_LEVEL=rre` by default), described in `doc/integration.rst` |

A clean `make ci` took 34 minutes on 15 cores, beside a detailed route. `build/` may be a link to a cache folder. Every stage depends on the content
of its inputs, so a fresh checkout rebuilds everything from committed files.

## What is open

Each miss of the sign-off run stands in `signoff/pending` with its figure.
The main ones, all from `backend-6`:

- Detailed routing. The first iteration takes about 30 minutes at 8
  threads and leaves about 16,700 violations, mostly at the cell pins on
  M2 and M3, and the second took more than 85 minutes in `backend-3`. The
  first whole sign-off run therefore routed one iteration only
  (`ROUTE_END_ITER=0`), so LVS finds 898 shorts, DRC about 220 violations,
  and the router's own check all of its markers.
- Timing on the extracted parasitics of that route misses by 13.6 ps
  (setup, 3 endpoints) and 8 to 13 ps (hold, up to 20 endpoints), and 126
  data pins and 16 clock pins are over their slew limits. Global route had
  met setup and hold.
- The `rtl` check reports 1,758 registers as differing from the RTL, while
  the final netlist is proved equal to the synthesized one and the
  gate-level bench passes. The cause is not yet found.
- Static IR drop is 2.54% at the tag table macro, against 2.5%.
- `clk` skew after the tree is 122 ps at SS, and 11 port registers lie
  3.3 ps beyond the port skew bar.
- The final database holds 78,294 cells, 1.57 times the planned 50,000
  (ceiling 100,000), of which about 8,500 are hold buffers.
- The own floorplan check of the final database stopped with a script error
  in `backend-6`. The fix and its routed negative cases
  (`check-floorplan-final-test`) pass on that database when the two targets
  are run by themselves, but have not yet run inside `make signoff`.
- Five mutants survive the bench. For each, the verification notes give the
  reason that no test from the specification can catch it.
