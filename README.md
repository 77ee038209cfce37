# Rustaq-RRE

Rustaq-RRE (`rre`) is the poison-aware RDMA responder read engine of a 2x400G
NIC, one copy per port. It takes validated RDMA READ requests, cuts them into
4 KB response packets and 512-byte host reads on 128 tags, lands the
completions by tag in SEC-DED protected staging (twelve SRAM macros), and
releases them in request order as READ response packets with BTH and AETH.
A poisoned or uncorrectable chunk turns its packet into a NAK or stomps it
and puts its queue pair in error. It is built in ASAP7 for 1.1 GHz.

![Placed rre, run trial-2](runs/trial-2-placement.png)

The design is **not signed off**. The RTL, testbench, constraints and the
flow from synthesis to GDS are in place. Scan stitching, clock trees with
split and balanced clock gates, and global routing with no overflow have
run on the current RTL; the first detailed route, GDS and whole sign-off run
are still open (see below).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench throughput, 1.0 us round trip | at least 400 Gb/s | 422.5 Gb/s | signoff `function2` |
| 4 KB packet, first to last beat | at most 65 cycles | 65 | signoff `function2` |
| Staging read to response port | at most 7 cycles | held by the RTL assertion in every bench run | signoff `function2` |
| Line and branch coverage | 90% | passed | signoff `function2` |
| Mutants caught | 26 of 30, 14 of 20 in control | passed, 6 survivors listed in the verification notes | signoff `function2` |
| Cells after synthesis | about 50,000 (ceiling 100,000) | 61,363 | `trial-2` |
| SLVT share | at most 35% | 6.9% at synthesis | `trial-2` |
| Setup at SS after placement, ideal clocks | trial bar -45 ps, sign-off 0 | WNS -42.0 ps, TNS -197.6 ps | `trial-2` |
| Core, 1.7:1 from 52% | derived | 336.96 x 198.72 um | `trial-2` |
| Global route of the placement | no overflow in the channels | no tile over capacity, channels 70 to 95% | `trial-2` |
| Clock skew, `clk` after the tree | 30 ps at port registers | 88 ps at SS, 58 ps at FF | `backend-3` |
| Hold buffers, tree and global route | as few as the tree allows | 231 and 961 | `backend-4` |
| Setup at SS after global route | sign-off 0 | WNS -41.5 ps, TNS -3,669 ps | `backend-5` |
| Hold after global route, SS / FF | sign-off 0 | +3.0 / -13.5 ps | `backend-5` |
| Global route overflow | none | 0 | `backend-3` to `backend-5` |
| Staging read to response port, measured | at most 7 cycles | 7 (`make latency-bound`) | workload, random and back-pressure runs |
| Setup and hold after routing, IR drop, DRC, LVS | sign-off | not run | |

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
| `doc/` | Specification, interface, protocol notes, verification plan, review table |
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
| `make signoff` | The whole flow to GDS, the full sign-off run and the project's own scripts (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`; not yet completed once) |

A clean `make ci` took 39 minutes on 15 cores. `build/` may be a link to a cache folder. Every stage depends on the content
of its inputs, so a fresh checkout rebuilds everything from committed files.

## What is open

Each miss stands in `signoff/pending` with its figure. The main ones:

- No routed database, GDS or whole sign-off run exists yet. Detailed
  routing of `backend-3` (84,300 cells, 8 threads) left 22,117 violations,
  mostly on M2 and M3, after its first iteration of 1.5 hours and was
  stopped in the second, so setup and hold after routing, IR drop, DRC,
  LVS, equivalence and gate-level simulation are unmeasured, and `make
  signoff` has not completed once.
- Setup misses by up to 42 ps at global route (`backend-5`). In `backend-4` the worst paths were the
  ingress tag lookup, `hrd_ready` into the segmenter's state (the ready
  input should drive output enables only, which needs a register stage in
  the RTL), and the tag-state scan.
- The RTL is not frozen, because the `hrd_ready` change above is still due.
- Six mutants survive the bench; each is listed with its reason in the
  verification notes.
