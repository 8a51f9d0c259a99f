# Comillan-IPF

Comillan-IPF is the L1 instruction-cache entangling prefetcher of the server core's front end, one copy per core.
It finds the heads of basic blocks in the fetch stream, times each demand miss to its fill, and entangles the missed
block with an earlier head that would have hidden that latency. When that head is fetched again, the block issues
prefetch requests for its destinations and for the blocks behind them. The entangled table has eight ways of 256 sets
in eight 256x64 SRAM macros, with the replacement ages in a ninth, 256x32 macro, and the block carries two pipeline
stages of the core's 600-bit L2-to-L1I fill bus. It is one flat block of 264 x 132 um in ASAP7 at 900 MHz, written in
SystemVerilog and built by the project's own Yosys and OpenROAD scripts.

<img src="doc/ipf_routed.png" width="528" alt="Routed layout of Comillan-IPF, release 1.2">

Release 1.2 routed, from the clean run's GDS at commit 10dceeb (`make eco-picture-routed`), signal layers M2 (grey)
to M7 (purple). The fakeram macros have no layout of their own.

## Targets and results

The figures come from one `RECORD=1 make -j2 signoff` in a fresh clone of commit 10dceeb with an empty build folder,
which rebuilt release 1.1 from synthesis, applied the release 1.2 ECO to it and signed off both (*Release 1.2 clean
run*). Release 1.1 reproduced its release build exactly, so its column equals the figures of commit 8b7dfd7. Setup is
read at SS (0.63 V, 100 C) with 5% OCV and 33 ps, hold at SS, TT and FF with 8 ps. The SRAM views are typical only, so
figures that rest on them are estimates.

| target (specification) | release 1.2 | release 1.1 |
|---|---|---|
| core clock 900 MHz (1.111 ns), setup | +5.3 ps, TNS 0 | +6.1 ps, TNS 0 |
| hold, every corner | +9.2 ps (FF), +15.0 ps (TT), +19.0 ps (SS) | same |
| register port 250 MHz, asynchronous | setup and hold met, crossings pass | same |
| scan shift 100 MHz | 16 chains (13,004 flops, 1,120 cycles) shift at 10 ns on the final netlist | same |
| port budgets, uncertainty, modes func, shift and bist | sign-off's sdc, constrained and exceptions checks pass | same |
| slew at most 0.32 ns, capacitance, fanout | worst 0.3185 ns at SS | same |
| clock-pin slew at most 60 ps at TT | 52.0 ps | same |
| port registers within 55.6 ps of their mean | 26.1 ps (SS), 32.4 ps (TT), 37.6 ps (FF) | same |
| core clock skew 80 ps | 50.8 ps (SS), 48.8 ps (FF) | same |
| SLVT at most 28% of cells | 3.3% of 75,007 cells | 3.3% of 74,999 cells |
| outline 2:1 at 52% utilization | 264 x 132 um, 51.79% | same |
| pin sides, signals on M1 to M7 | floorplan check passes, pins held by the [frozen] table | floorplan check passes |
| static IR drop under 3% at 1.25 x virus power | 2.59% (VDD), 2.38% (VSS) | same |
| no timing given up to the grid | setup +1.2 ps with the final grid against -19.9 ps with the macro row's grid at the core pitches (closing run's placement, global route) | same |
| fetch access to prefetch request at most 8 cycles | 7 cycles | same |
| one fetch access and one prefetch per cycle | 1,000 of each per 1,000 cycles | same |
| about 47,000 standard cells | 63,919 synthesized from the patched RTL (13,014 flops) | 63,724 |
| no control output unknown after reset | 6 of 6 known on the netlist and the patched RTL | 6 of 6 on the netlist and the RTL |
| BIST passing on the final netlist | STATUS 00000005, 000007fd with the stuck bit | same |
| bench, coverage and mutants | 12 of 12 runs, lines 99.8%, branches 98.95%, mutants 29 of 30, control 19 of 20, gate simulation passes | same |
| equivalence | 689 of 689 outputs and 13,014 registers against the patched RTL synthesized afresh | same against the RTL |
| power at the virus, SS (estimate) | 69.79 mW, 49.0 mW of it in the macros | same, typical workload 62.3 mW |
| the ECO's own bounds | 8 cells added, 24 nets rerouted (goal from the route's query), none moved, removed or resized | not applicable |

## Releases

| release | what changed | signed-off build | run record | sign-off verdict |
|---|---|---|---|---|
| 1.0 | first release, the flow of commit fc20cd9 rebuilt from synthesis | commit e000290 (tag `release-1.0` where present) | commit f94c10f | `SIGNOFF PASS ipf: 30 passed`, 31 with `--release`, own steps 10 of 11 (utilization 52.49% against 52%) |
| 1.1 | new netlist and layout of the same RTL, with scan chains ordered by clock leaf, synchronizer stages together and hold repaired by launch clock | commit 8b7dfd7 (tag `release-1.1` where present), rebuilt from synthesis unchanged at commit 10dceeb | commits a72d4ef and 049d33f | `SIGNOFF PASS ipf: 30 passed`, 31 with `--release`, own steps 12 of 12 (at 8b7dfd7 and at 10dceeb) |
| 1.2 | ECO on release 1.1's final database, after which CONTROL resets to 0x0000_0002 (pf_enable clear) and ID reads 0x4950_4602 | commit 10dceeb (the clean run; tag `release-1.2` where present stands at the earlier landing 96a823a) | commit 049d33f | `SIGNOFF PASS ipf-eco: 31 passed`, 32 with `--release`, own steps 12 of 12 |

A release is built with `git checkout COMMIT` at its signed-off build and then `make views` (releases 1.0 and 1.1) or
`make eco-views` (release 1.2, which builds release 1.1's database first). `make -j2 signoff` at commit 10dceeb
rebuilds and signs off releases 1.1 and 1.2 together.

## Open items

`signoff/pending` is empty. Each item is given in full in *Status and History*.

- Release 1.2's setup is +5.3 ps against +6.1 ps: no path delay changed, but the ECO moved one clock arrival by 17 fs
  and so the port budgets' reference register, and fbus_in[191] lost 1.2 ps (*Release 1.2 setup at sign-off*).
- The ECO route's obstructions carry no end of line. Held nets beside the router's markers are routed again (two in
  release 1.2); a fault the router does not mark is found only by sign-off's routing check.
- The release 1.2 bench does not sweep a CONTROL write against the end of initialization.
- At 1.000 ns release 1.2 misses setup by 104.9 ps on 2,783 endpoints (*Timing at a 1.000 ns core clock*).
- Global-route timing does not correlate with extraction: 1 of the 20 worst endpoints within 10 ps (mean -35.4 ps).
- `u_miss_tracker.search_limit[14]` keeps +14.2 ps extracted; useful skew on its gate's branch is not tried.
- The ECO's timing repair swaps threshold voltages only, since the resizer's swap on the routed database crashed.
- Sign-off counts macro power twice (kit Liberty and the limits' figure), so the IR figure is pessimistic.
- A fill-bus pattern that toggles more than random data draws 73.7 mW against the virus's 70.0 mW.

## Building and checking

The flow needs the installed OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and rumur, the ASAP7
platform in `$FLOW_HOME/platforms/asap7`, and `signoff`, the sign-off command, which the project does not contain.
Only `SIGNOFF PASS` from `signoff run signoff/ipf.toml` (release 1.1) or `signoff/ipf_eco.toml` (release 1.2) is a
sign-off. `build/` may be a link to a cache folder, and everything in it is rebuilt from the committed files, release
1.1's databases in `build/flow` and release 1.2's in `build/eco`. A stage is redone only when its inputs change.

| command | what it runs | threads | run time (clean run, 10dceeb) |
|---|---|---|---|
| `.ci/run`, which calls `make ci` | CI: `signoff run --only lock,design,bench,coverage,mutants` for release 1.1 and the release 1.2 patched copy, `make place`, `signoff run --early` on the placed database, the floorplan check and its planted faults | 8 (flow) | 18.1 min alone from a clean clone with an empty HOME (59cc24c) |
| `make place` | synthesis to detailed placement | 8 (`FLOW_THREADS`) | 15 min |
| `make gds views` | clock tree to GDS and the hand-off views | 8, detailed routing 11 (`ROUTE_THREADS`) | 3 h 34 min, detailed routing 2 h 21 min |
| `make eco-views` | release 1.2: the patched copy, its synthesis, the ECO's edit, route rounds, finishing, GDS and views | 8 | 39 min (beside release 1.1's sign-off) |
| `make -j2 signoff` | rebuilds what changed, then `signoff run` on both configurations and the 12 own steps on each final database; `RECORD=1` renews `runs/signoff.csv`, `RELEASE=1` applies the release bars | as above | 98 min for both (release 1.1 with its own steps 67 min); `--release` 35 min (1.1) and 30 min (1.2) |
| `make model` | the Murphi models, outside CI | 2 (rumur) | about 4 min (earlier run) |

## Documents

- [Comillan-IPF Specification](doc/specification.rst), with the floorplan, clocking and derived sizes
- [Comillan-IPF Interface](doc/interface.rst), ports, registers and the boot sequence
- [Comillan-IPF Integration Notes](doc/integration.rst), hand-off views, figures of each release and limitations
- [Comillan-IPF Design Review](doc/design_review.rst)
- [Comillan-IPF Status and History](doc/status.rst), with release 1.1's results in full, the state of the work, the RTL freeze, every make target and own check, and the repository map
- [Runs](runs/index.rst), with the [Release 1.1 run](runs/release_1_1.rst), the [Release 1.2 run](runs/release_1_2.rst),
  the [Release 1.2 clean run](runs/release_1_2_clean.rst) and [Timing at a 1.000 ns core clock](runs/speed_grade_1000ps.rst)
