# Comillan-IPF

Comillan-IPF is the L1 instruction-cache entangling prefetcher of the server core's front end, one copy per core.
It finds the heads of basic blocks in the fetch stream, times each demand miss to its fill, and entangles the missed
block with an earlier head that would have hidden that latency. When that head is fetched again, the block issues
prefetch requests for its destinations and for the blocks behind them. The entangled table has eight ways of 256 sets
in eight 256x64 SRAM macros, with the replacement ages in a ninth, 256x32 macro, and the block carries two pipeline
stages of the core's 600-bit L2-to-L1I fill bus. It is one flat block of 264 x 132 um in ASAP7 at 900 MHz, written in
SystemVerilog and built by the project's own Yosys and OpenROAD scripts.

<img src="doc/ipf_routed.png" width="528" alt="Routed layout of Comillan-IPF">

The routed design of release 1.1's release build (`make picture-routed`, commit a72d4ef), signal layers M2 (grey) to
M7 (purple). The fakeram macros have no layout of their own, so the macro row shows only the wiring over it.

## Targets and results

Release 1.2's figures come from `RECORD=1 make eco-signoff` at commit b75e42d and release 1.1's from `RECORD=1 make
signoff` at commit 8b7dfd7 (`runs/signoff.csv` and the run records). Setup is read at SS (0.63 V, 100 C) with 5% OCV
and 33 ps, hold at SS, TT and FF with 8 ps. The SRAM views are typical only, so figures that rest on them are estimates.

| target (specification) | release 1.2 | release 1.1 |
|---|---|---|
| core clock 900 MHz (1.111 ns), setup | +5.3 ps, TNS 0 | +6.1 ps, TNS 0 |
| hold, every corner | +9.2 ps (FF), +15.0 ps (TT), +19.0 ps (SS) | same |
| register port 250 MHz, asynchronous | setup and hold met, crossings pass | same |
| scan shift 100 MHz | 16 chains (13,004 flops) shift at 10 ns on the final netlist | same, 1,120 cycles |
| port budgets, uncertainty, modes func, shift and bist | sign-off's sdc, constrained and exceptions checks pass | same |
| slew at most 0.32 ns, capacitance, fanout | met | met, worst 0.3185 ns at SS |
| clock-pin slew at most 60 ps at TT | 52.0 ps | same |
| port registers within 55.6 ps of their mean | 26.1 ps (SS) | 26.1 ps (SS), 32.4 ps (TT), 37.6 ps (FF) |
| core clock skew 80 ps | 50.8 ps (SS), 48.8 ps (FF) | same |
| SLVT at most 28% of cells | 3.3% of 75,007 cells | 3.3% of 74,999 cells |
| outline 2:1 at 52% utilization | 264 x 132 um, 51.79% | same |
| pin sides, signals on M1 to M7 | floorplan check passes, pins held by the [frozen] table (6 of 6) | floorplan check passes |
| static IR drop under 3% at 1.25 x virus power | 2.59% (VDD), 2.38% (VSS) | same |
| no timing given up to the grid | setup +1.2 ps with the final grid against -19.9 ps with the macro row's grid at the core pitches (closing run's placement, global route) | same |
| fetch access to prefetch request at most 8 cycles | 7 cycles | same |
| one fetch access and one prefetch per cycle | 1,000 of each per 1,000 cycles | same |
| about 47,000 standard cells | 63,919 synthesized from the patched RTL | 63,724 (13,014 flops) |
| no control output unknown after reset | pass on the netlist and the patched RTL | 6 of 6 known |
| BIST passing on the final netlist | STATUS 00000005, 000007fd with the stuck bit, run alone (see below) | same, in the sign-off run |
| bench, coverage and mutants | 12 of 12 runs, lines 99.8%, branches 98.95%, mutants 29 of 30, control 19 of 20 | same, gate simulation 24 of 24 |
| equivalence | 689 of 689 outputs and 13,014 registers against the patched RTL synthesized afresh | same against the RTL |
| power at the virus, SS (estimate) | 69.79 mW, 49.0 mW of it in the macros | same, typical workload 62.3 mW |
| the ECO's own bounds | 8 cells added, 23 nets rerouted, none moved, removed or resized | not applicable |

## Releases

| release | what changed | signed-off build | run record | sign-off verdict |
|---|---|---|---|---|
| 1.0 | first release, the flow of commit fc20cd9 rebuilt from synthesis | commit e000290 (tag `release-1.0` where present) | commit f94c10f | `SIGNOFF PASS ipf: 30 passed`, 31 with `--release`, own steps 10 of 11 (utilization 52.49% against 52%) |
| 1.1 | new netlist and layout of the same RTL, with scan chains ordered by clock leaf, synchronizer stages together and hold repaired by launch clock | commit 8b7dfd7 (tag `release-1.1` where present) | commit a72d4ef | `SIGNOFF PASS ipf: 30 passed`, 31 with `--release`, own steps 12 of 12 |
| 1.2 | ECO on release 1.1's final database, after which CONTROL resets to 0x0000_0002 (pf_enable clear) and ID reads 0x4950_4602 | commit b75e42d (tag `release-1.2` where present), landed at 96a823a | commits d7b749e and 7d69fa9 | `SIGNOFF PASS ipf-eco: 31 passed`, own steps 11 of 12 (BIST in gate simulation) |

A release is built with `git checkout COMMIT` at its signed-off build and then `make views` (releases 1.0 and 1.1) or
`make eco-views` (release 1.2, which builds release 1.1's database first). `make signoff` repeats its sign-off, from
96a823a for release 1.2, because its BIST step needs the patched bench of commit 7d69fa9.

## Open items

`signoff/pending` is empty. Release 1.2 has no single run yet in which sign-off and all the project's own steps passed.

- Release 1.2's full `make signoff` with its 12 own steps is being redone in a clean run.
- Release 1.2's BIST in gate simulation failed in the b75e42d run (28 expected prefetches never issued) because it compiled release 1.1's bench, and passes alone with the patched bench.
- Release 1.2's setup is +5.3 ps against release 1.1's +6.1 ps, and the 0.8 ps are not read path by path.
- The ECO's detailed route sees held nets as obstructions without an end of line, so its first route left 8 markers against one held net, now routed again. A later ECO may meet the same fault elsewhere, which only sign-off's routing check finds.
- The release 1.2 bench does not sweep a CONTROL write against the end of initialization, accepts either outcome where a core reset meets a CONTROL write, and infers from the 8-cycle limit that a hit reached the expander before the boot write.
- CI took 21.1 minutes at commit b75e42d, beside the ECO's sign-off, against the 20 minutes it aims at.
- The global route's timing does not correlate with extraction, a listed miss. On release 1.1's release build only 1 of the 20 worst setup endpoints lies within 10 ps (mean -35.4 ps, largest -59.6 ps), and the flow keeps the kit's layer RC.
- `u_miss_tracker.search_limit[14]` stays at +14.9 ps at the global route (+14.2 ps extracted), and useful skew on the search gate's branch is not tried.
- The ECO repairs setup, hold and slew by its own threshold-voltage swaps, because the resizer's swap on the routed database stopped on a segmentation fault.
- Sign-off adds the limits' macro power to each macro's kit Liberty power, so the IR figure rests on more macro current than the specification's.
- A fill-bus pattern that toggles more bits than random data draws more than the virus (73.7 mW with the bench's usual pattern on the closing run's layout), which the IR target's 1.25 times margin covers.
- `flow/scan_replace.tcl` and `flow/scan_stitch.tcl` keep their own copies of the synchronizer patterns' check and the clock port walk, so that the placed database stays that of release 1.0.

## Building and checking

The flow needs the installed OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and rumur, the ASAP7
platform in `$FLOW_HOME/platforms/asap7`, and `signoff`, the sign-off command, which the project does not contain.
Only `SIGNOFF PASS` from `signoff run signoff/ipf.toml` (release 1.1) or `signoff/ipf_eco.toml` (release 1.2) is a
sign-off. `build/` may be a link to a cache folder, and everything in it is rebuilt from the committed files, release
1.1's databases in `build/flow` and release 1.2's in `build/eco`. A stage is redone only when its inputs change.

| command | what it runs | threads | run time (run) |
|---|---|---|---|
| `.ci/run`, which calls `make ci` | CI, with `signoff run --only lock,design,bench,coverage,mutants` for release 1.1 and the release 1.2 patched copy, `make place`, `signoff run --early` on the placed database, the floorplan check and its planted faults | 8 (flow) | 16.2 min (8b7dfd7), 21.1 min with the ECO's checks (b75e42d) |
| `make place` | synthesis to detailed placement | 8 (`FLOW_THREADS`) | 15 min (release 1.1 run) |
| `make gds`, `make views` | clock tree to GDS and the hand-off views | 8, detailed routing 11 (`ROUTE_THREADS`) | detailed routing 1 h 59 min (release build) |
| `make signoff` | rebuilds what changed, runs `signoff run signoff/ipf.toml` and the own steps, and runs `make eco-signoff`, with `RECORD=1` renewing `runs/signoff.csv` and `RELEASE=1` applying the release bars | as above | hours, total not recorded |
| `make eco-signoff` | release 1.2: the ECO's database, `signoff run signoff/ipf_eco.toml` and the own steps | as above | not recorded |
| `make model` | the Murphi models, outside CI | 2 (rumur) | about 4 min |

## Documents

- [Comillan-IPF Specification](doc/specification.rst), with the floorplan, clocking and derived sizes
- [Comillan-IPF Interface](doc/interface.rst), ports, registers and the boot sequence
- [Comillan-IPF Integration Notes](doc/integration.rst), hand-off views, figures of each release and limitations
- [Comillan-IPF Design Review](doc/design_review.rst)
- [Comillan-IPF Status and History](doc/status.rst), with release 1.1's results in full, the state of the work, the RTL freeze, every make target and own check, and the repository map
- [Runs](runs/index.rst), with the [Release 1.1 run](runs/release_1_1.rst) and the [Release 1.2 run](runs/release_1_2.rst)
