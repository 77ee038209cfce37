# Rustaq-RRE

Rustaq-RRE (`rre`) is the poison-aware RDMA responder read engine of a 2x400G
NIC, one copy per port. It takes validated RDMA READ requests, cuts them into
4 KB response packets and 512-byte host reads on 128 tags, lands the
completions by tag in SEC-DED protected staging (twelve SRAM macros), and
releases them in request order as READ response packets with BTH and AETH.
A poisoned or uncorrectable chunk turns its packet into a NAK or stomps it
and puts its queue pair in error. It is built in ASAP7 for 1.1 GHz.

![Layout of rre, run backend-18](runs/backend-18-layout.png)

## Releases

| Release | Commit | Runs | Verdict |
|---|---|---|---|
| 1.0 | `6b0b761` | `backend-12`, `eco-5` | Signed off against the limits of its day: `SIGNOFF PASS` at both levels, own scripts 9 of 9 and 7 of 7. Its RTL has the two defects that 1.1 mends, and its limits had no 1.3 us throughput goal |
| 1.1 | `78455be` | `backend-16`, `release-1.1` | Not signed off: `SIGNOFF OPEN` at both levels, open only the listed 1.3 us throughput goal, which no policy for freeing the 128 tags can meet on the workload with the lines that the segmenter reads; own scripts 13 of 13 and 9 of 9. Its RTL has the two defects that 1.2 mends |
| 1.2 | `2d7fca0` | `backend-17`, `release-1.2` | Not signed off: `rre` `SIGNOFF OPEN` (only the 1.3 us goal) with own script recovery-targets failed (mean clk arrival 12.2 ps over 1.0's at SS); `rre_eco` `SIGNOFF FAIL` on frozen (3 cells that the ECO had resized were moved by its legalization) |
| 1.3 | `24d16a8` | `backend-18`, `release-1.3` | Not signed off: `SIGNOFF OPEN` at both levels, open only the listed 1.3 us throughput goal; own scripts 13 of 13 and 9 of 9. Same RTL as 1.2, laid out again with the trunk trim and the in-place ECO |

Release 1.0 rebuilds from its commit: a clean `make flow` at `6b0b761` on a
new machine gave every database of `backend-11` byte for byte (run record
"Release 1.0 measured by class"). Neither 1.0 nor 1.1 should be integrated,
because of the defects below, nor 1.2, whose layout failed its checks.
Release 1.3 is the one to integrate. No release is signed off, since the
1.3 us throughput goal is missed (What is open).

### Release 1.3

Release 1.3 is the RTL of release 1.2, unchanged, laid out anew on the
frozen outline with the same pins and pin order by a flow that mends the
two failures of 1.2's layout (specification, sections Latency and skew and
Kit update):

- The hold patch ends with a trim of the clock trunk on the extraction of
  the repaired route: up to two middle stages out and RVT flavors, to the
  candidate nearest release 1.0's mean clk register arrival at SS, TT and
  FF. In 1.3 it took one stage out and gave one its RVT flavor.
- The ECO of `rre_eco` keeps every cell of `rre` at its origin. A resize
  that does not fit in place is undone and the repair runs again, and only
  added cells are legalized.

Run `backend-18` built both levels with `make` from an empty build folder
at `93d54a9`. `rre_eco` changed 45 instances (11 banned cells swapped, 16
resized in place, 18 buffers added) and routed 42 nets again in two
rounds. One `make signoff SIGNOFF_ARGS=--record` from a clean checkout at
`24d16a8`, at the pinned 8 threads, judged both levels on that build,
every stage taken by its content digest (run `release-1.3`):

    rre: SIGNOFF OPEN rre (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record; own scripts: 13 of 13 passed
    rre_eco: SIGNOFF OPEN rre_eco (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record; own scripts: 9 of 9 passed

The only open item of each level is the 1.3 us throughput goal, a listed
miss (What is open), so release 1.3 is not signed off. `rre` ends at
setup +8.4 ps and hold +4.1 ps, `rre_eco` at setup +5.5 ps and hold
+4.0 ps at the new capacitance, with no start cell moved (frozen: 0
changes). The targets that release 1.1 set for the clock tree and hold
repair, against 1.0:

| Figure | 1.0 (`backend-11`) | Target | 1.1 (`backend-16`) | 1.3 (`backend-18`, `release-1.3`) |
|---|---|---|---|---|
| `power_mw`, `rre`, sign-off on the workload | 136.7 | at most 130.0 | 127.61 | 128.18 |
| `power_mw`, `rre_eco` | 137.3 | at most 131.0 | 128.17 | 128.77 |
| Hold cells, tree / global route / final | 2,878 / 3,198 / 3,299 | at most 1,600 / 1,800 / 2,000 | 1,144 / 1,213 / 1,257 | 966 / 1,125 / 1,170 |
| Cells, spares and their ties aside, final | 73,202 | at most 70,000 | 68,750 | 69,171 |
| Mean clk register arrival, final, SS / TT / FF | 476.0 / 357.8 / 291.1 ps | within 10 ps of 1.0 | 476.0 / 357.2 / 289.6 ps | 474.8 / 356.3 / 289.6 ps |
| Clock pin slew at TT, tree / global route / final | 54.2 ps at the tree | at most 57 ps at the gates, 60 ps at sign-off | 47.7 / 51.3 ps over all clock pins, 32.0 ps at the registers (sign-off) | 31.5 / 37.5 ps over all clock pins, 35.2 ps at the registers (sign-off) |
| Spare cells | none | about 1% | 700 cells and 1,950 ties (2,650) in 50 clusters | 2,650 spare and tie cells (hand-off spare list) |
| Outline | computed from the netlist | frozen at 341.28 x 203.04 um | frozen, with a check and negative cases | frozen, checked |

The workload's traffic differs from 1.0's: the register port's first
access after a reset takes one `reg_clk` edge more, which moves the start of
the random requests, so the power figures are close to, but not strictly
comparable with, 1.0's.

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
`reset_handshake`, verification notes). The interface states that a
pin asserted again before any `reg_clk` edge has sampled it high is one
reset for the register port, and the phase `reset_twice` checks that.

1.2 was laid out in run `backend-17` and judged in run `release-1.2` at
`2d7fca0`. Its layout failed two checks, which release 1.3 mends: `rre`'s
own script recovery-targets (mean clk arrival 488.2 ps at SS and 368.1 at
TT, over 10 ps from 1.0's), and `rre_eco`'s frozen (its legalization moved
three cells of `rre` that the ECO had resized to wider masters).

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
(verification notes; run record "Backend-16"). The repairs of 1.1 and
1.2 were laid out anew each time (1.1, 1.2 and 1.3) rather than patched
into an earlier database, so no functional ECO script or metal patch
exists for them.
Release 1.1 was judged in run `release-1.1` at `78455be`: `SIGNOFF OPEN`
at both levels, open only the 1.3 us goal, own scripts 13 of 13 and 9 of 9.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench throughput, 1.0 us round trip | at least 400 Gb/s | 422.5 Gb/s | `release-1.3` |
| Bench throughput, 1.3 us round trip (the longest that the NIC allows) | at least 400 Gb/s | 329.8 Gb/s, missed: 128 tags of 8 lines bound this traffic at 398.6 Gb/s even if a tag were freed as its last line lands, and the design holds a tag until its packet has streamed (specification, section Tags and throughput; `signoff/pending`) | `release-1.3` |
| 4 KB packet, first to last beat | at most 65 cycles | 65 | `release-1.3` |
| Line and branch coverage | 90% | 100% of lines (907 of 907), 99.5% of branches (440 of 442) | `release-1.3` |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20; 4 survivors (What is open) | `release-1.3` |
| Cells after synthesis | about 50,000 (ceiling 100,000) | 62,088 (sign-off count; on the final database 69,171 cells besides 2,650 spare and tie cells, `make cell-mix`) | `release-1.3` |
| SLVT share | at most 35% | 6.7% at synthesis, 5.2% on the final database | `backend-18`, `release-1.3` |
| `hrd_ready` and `rsp_tready` after placement | within their budgets | +241.0 ps and +57.3 ps | `skid-1` |
| Core, 1.7:1 from 52% | derived, frozen | 336.96 x 198.72 um | `skid-1` |
| Register clock arrivals, `clk`, final database | within 45 ps of the mean (5% of the period) for port registers | port registers within 34.7 ps of the mean at SS (mean 474.8 ps), 21.7 ps at TT, 20.5 ps at FF; skew of all registers 90.6 ps (sign-off figures) | `release-1.3` |
| Clock pin slew at TT, final database | at most 60 ps | 35.2 ps worst, 0 of 12,884 clock pins over | `release-1.3` |
| Global route overflow | none | 0 | `backend-18` |
| Detailed route | no violation, at most about 2 hours | 0 violations, 84 minutes at 8 threads on the slower machine of `backend-18` (43 minutes in `backend-16`); the repair's incremental routes about 53 and 23 minutes, 0 violations | `backend-18` |
| Setup and hold on extracted parasitics, every corner and mode | sign-off 0 | setup WNS +8.4 ps (SS), hold +4.2 / +9.8 / +4.1 ps (SS / TT / FF); sign-off's slack check passes 39 of 39. `rre_eco`: setup +5.5 ps, hold +4.0 ps | `release-1.3` |
| Slew, capacitance and fanout | Liberty's and the SDC's limits | 0 pins over at every corner in both modes, worst slew 314.7 ps at SS against 320 ps | `release-1.3` |
| Staging read to response port | at most 7 cycles | 7, measured by the bench's own probe from the staging wrapper ports to `rsp_`; a copy with one more stage is refused at 8 (`make latency-bound`, `make latency-bound-test`) | `release-1.3` |
| Static IR drop | 2.5% per rail, shared between the levels | VDD 2.26% (15.8 mV), VSS 1.63% on ideal sources at a bump map that we assume (integration notes). That leaves the NIC level 0.24% of the 2.5%, and no share has been agreed | `release-1.3` |
| Power | estimate 91 to 101 mW | 128.18 mW (the sign-off adds the locked macro power to the kit's placeholder SRAM views, see the specification, section Power) | `release-1.3` |
| Whole `make signoff` from a clean checkout | SIGNOFF PASS at both levels, own scripts pass | `rre`: SIGNOFF OPEN, 28 passed, open only the 1.3 us goal; own scripts 13 of 13. `rre_eco`: SIGNOFF OPEN, 29 passed, open only the 1.3 us goal; own scripts 9 of 9 | `release-1.3` |
| Whole `make signoff` time, both levels | about 5 hours | not measured in one piece. On the slower machine of these runs: 4 hours 45 minutes for `rre` to GDS and 2 hours 6 minutes for the ECO level (`backend-18`), then 2 hours 12 minutes for the sign-off runs, own scripts and views over that build (`release-1.3`), about 9 hours in all | `backend-18`, `release-1.3` |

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

A clean `make ci` took 35 minutes on 15 cores with an empty `HOME`, beside a detailed route (at `e82df28`), and 51 minutes alone on the slower machine of release 1.3 (at `7dbe743`, 7 of 7 passed). `build/` may be a link to a cache folder. Every stage depends on the content
of its inputs, so a fresh checkout rebuilds everything from committed files.

## What is open

- The 1.3 us throughput goal of both levels is missed and listed in
  `signoff/pending`: 329.8 Gb/s against 400 on the workload's traffic in
  runs `release-1.2` and `release-1.3` (326.7 in 1.1). A
  tag carries at most 8 lines and is held for at least the round trip, so
  128 tags bound this traffic, at 63.2 payload bytes a line, at 398.6 Gb/s
  even if a tag were freed as its last line lands. The design holds a tag
  until its packet has streamed. No policy for freeing tags can reach 400
  here with the lines that the segmenter reads for each packet. This alone
  keeps the verdict of each level at `SIGNOFF OPEN`.
- No share of the 2.5% static IR limit has been agreed with the NIC level.
  On ideal sources at the bump map that we assume, the block takes
  VDD 2.26% (15.8 mV), VSS 1.63% (`release-1.3`), which leaves the NIC
  level 0.24%.
- The whole `make signoff` from an empty build folder takes about 9 hours
  on the machine of `backend-18` and `release-1.3`, which is slower than
  the earlier ones (detailed route 84 minutes against 43), and has not been
  run in one piece for 1.3: `backend-18` built both levels with `make` from
  an empty folder, and `release-1.3` judged that build. The two sign-off
  runs and the detailed routes take the machine's memory one at a time, so
  they run in series.
- The tree stage (`flow/cts.tcl`) does not repeat byte for byte run to run
  at 8 threads (three runs on one scan database gave three databases, with
  equal reports). Release 1.3 rests on `backend-18`'s build; another build
  from an empty folder may give another layout, which `release-1.3` does
  not vouch for. (A rebuild at `78455be` gave a layout that failed
  sign-off, run record "Release-1.1"; the causes found there were mended.)
- The register port's first access after a reset takes one `reg_clk` edge
  more than in 1.0, within the interface's rules. It moved the workload's
  random traffic, so the power figures since 1.1 are not measured on
  exactly 1.0's traffic.
- Four mutants survive the bench in `release-1.3` (28 of 30 and 18 of 20
  caught): the tag table's write clock inverted, the reset term of a live
  bit's clear stuck at 1, the issue of tag 83 no longer winning over its
  free, and the bank of `at_correct` taken as 1 in `bank_busy`. The
  verification notes give the reason that no test from the specification
  can catch each of these kinds; the sign-off names no tag for the reset
  mutant, so its match with the one described there (tag 56) was not
  established.
- The integration notes' figures are release 1.0's (run `backend-11`)
  except the clock latencies, clock pin capacitances, mean register
  arrivals and IR drop, which are 1.3's (`release-1.3`). The port timing
  and reset figures there were not measured again on 1.3's layout.
