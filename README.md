# Comillan-IPF

Comillan-IPF is the L1 instruction-cache entangling prefetcher of the server core's front end, one copy per core.
It finds the heads of basic blocks in the fetch stream, times each demand miss to its fill, and entangles the missed
block with an earlier head that would have hidden that latency. When that head is fetched again, the block issues
prefetch requests for its destinations and for the blocks behind them. The entangled table has eight ways of 256 sets
in eight 256x64 SRAM macros, with the replacement ages in a ninth, 256x32 macro, and the block carries two pipeline
stages of the core's 600-bit L2-to-L1I fill bus. It is one flat block of 264 x 132 um in ASAP7 at 900 MHz, written in
SystemVerilog and built by the project's own Yosys and OpenROAD scripts.

<img src="doc/ipf_routed.png" width="528" alt="Routed layout of Comillan-IPF, release 1.3">

Release 1.3 routed, from its GDS in the release 1.3 run (as `make eco-picture-routed` draws it), signal layers M2
(grey) to M7 (purple). The fakeram macros have no layout of their own.

## Targets and results

The figures come from the release 1.3 run (*Release 1.3 run*). A fresh clone of commit b5ae960 with an empty build
folder rebuilt the base design from synthesis of the mended RTL, the ECO of release 1.2 was applied to it, and `RECORD=1
make base-signoff` (commit 5584fcc) and `RECORD=1 make eco-signoff` (commit b6a8954) signed off both. The commits after
b6a8954 change documents, comments, RTL tests and CI only, so the RTL, constraints, flow, ECO and sign-off configuration
are those of b6a8954. The base has release 1.1's function, and release 1.3 is the hand-off. Setup
is read at SS (0.63 V, 100 C) with 5% OCV and 33 ps, hold at SS, TT and FF with 8 ps. The SRAM views are typical only,
so figures that rest on them are estimates.

| target (specification) | release 1.3 | base |
|---|---|---|
| core clock 900 MHz (1.111 ns), setup | +4.8 ps, TNS 0 | same |
| hold, every corner | +11.0 ps (FF), +17.3 ps (TT), +21.0 ps (SS) | same |
| register port 250 MHz, asynchronous | setup and hold met, crossings pass | same |
| scan shift 100 MHz | 16 chains (13,004 flops, 1,120 cycles) shift at 10 ns on the final netlist | same |
| port budgets, uncertainty, modes func, shift and bist | sign-off's sdc, constrained and exceptions checks pass | same |
| slew at most 0.32 ns, capacitance, fanout | worst 0.319 ns at SS | same |
| clock-pin slew at most 60 ps at TT | 43.9 ps | same |
| port registers within 55.6 ps of their mean | 21.2 ps (SS), 23.8 ps (TT), 27.2 ps (FF) | same |
| core clock skew 80 ps | 61.3 ps (SS), 39.6 ps (FF) | 61.5 ps (SS), 39.6 ps (FF) |
| SLVT at most 28% of cells | 2.6% of 74,502 cells | 2.6% of 74,494 cells |
| outline 2:1 at 52% utilization | 264 x 132 um, 51.65% | same |
| pin sides, signals on M1 to M7 | floorplan check passes, pins held by the [frozen] table | floorplan check passes |
| static IR drop under 3% at 1.25 x virus power | 2.60% (VDD), 2.38% (VSS) | same |
| no timing given up to the grid | setup +1.2 ps with the final grid against -19.9 ps with the macro row's grid at the core pitches (closing run's placement, global route) | same |
| fetch access to prefetch request at most 8 cycles | 7 cycles | same |
| one fetch access and one prefetch per cycle | 1,000 of each per 1,000 cycles | same |
| about 47,000 standard cells | 63,902 synthesized from the patched RTL (13,014 flops) | 63,768 synthesized (13,014 flops) |
| no control output unknown after reset | 6 of 6 known on the netlist and the patched RTL, 4 prefetch requests on each | 6 of 6 on the netlist and the RTL, 4 prefetch requests on each |
| BIST passing on the final netlist | STATUS 00000005, 000007fd with the stuck bit | same |
| bench, coverage and mutants | 12 of 12 runs, lines 99.8%, branches 98.95%, mutants 29 of 30, control 19 of 20, gate simulation passes | same |
| every RTL bit that is read has a driver (design review C-20) | undriven check passes on the patched RTL, `make expand-wait` passes | undriven check passes, `make expand-wait` passes |
| the fill's source search with no old-enough head looked up (design review C-22) | `make source-fallback` passes on the patched RTL | `make source-fallback` passes, and fails on its planted fault in 9 of 9 simulations |
| equivalence | 689 of 689 outputs and 13,014 registers against the patched RTL and its synthesized netlist | 689 of 689 outputs and 13,014 registers against the RTL and the synthesized netlist |
| power at the virus, SS (estimate) | 69.89 mW, 49.0 mW of it in the macros | same |
| the ECO's own bounds | 8 cells added, 23 nets rerouted (goal from the route's query), none moved, removed or resized | not applicable |

## Releases

| release | what changed | signed-off build | run record | sign-off verdict |
|---|---|---|---|---|
| 1.0 | first release, the flow of commit fc20cd9 rebuilt from synthesis | commit e000290 (tag `release-1.0` where present) | commit f94c10f | `SIGNOFF PASS ipf: 30 passed`, 31 with `--release`, own steps 10 of 11 (utilization 52.49% against 52%) |
| 1.1 | new netlist and layout of the same RTL, with scan chains ordered by clock leaf, synchronizer stages together and hold repaired by launch clock | commit 8b7dfd7 (tag `release-1.1` where present), rebuilt from synthesis unchanged at commit 10dceeb | commits a72d4ef and 049d33f | `SIGNOFF PASS ipf: 30 passed`, 31 with `--release`, own steps 12 of 12 (at 8b7dfd7 and at 10dceeb) |
| 1.2 | ECO on release 1.1's final database, after which CONTROL resets to 0x0000_0002 (pf_enable clear) and ID reads 0x4950_4602 | commit 10dceeb (the clean run; tag `release-1.2` where present stands at the earlier landing 96a823a) | commit 049d33f | `SIGNOFF PASS ipf-eco: 31 passed`, 32 with `--release`, own steps 12 of 12 |
| 1.3 | the expander's candidate bits mended in the RTL, a new netlist and layout of the base from synthesis, and release 1.2's ECO on it; function, ports and ID as in release 1.2 | commit b6a8954 | commits 348a797 and 3aac31a and this landing | `SIGNOFF PASS ipf-eco: 31 passed`, 32 with `--release`, own steps 13 of 13; the base `SIGNOFF PASS ipf: 30 passed`, 31 with `--release`, own steps 13 of 13 |

The RTL of releases 1.0 to 1.2 left four bits of the expander's request choice undriven. Their netlists tie the bits
to zero and so behave as the mended RTL, while RTL simulation of those releases can cut a waiting hit's destination
block short (*Comillan-IPF Design Review*, row C-20). A release is built with `git checkout COMMIT` at its signed-off
build and then `make views` (releases 1.0 and 1.1) or `make eco-views` (releases 1.2 and 1.3, which build their base
database first). `make -j2 signoff` at commit b6a8954 rebuilds and signs off the base and release 1.3 together.

## Open items

`signoff/pending` is empty. Each item is given in full in *Status and History*.

- The ECO route's obstructions carry no end of line. Held nets beside the router's markers are routed again (one in
  release 1.3); a fault the router does not mark is found only by sign-off's routing check.
- The release 1.3 bench, release 1.2's patched copy, does not sweep a CONTROL write against the end of initialization.
- `make source-fallback` makes heads without the looked-up bit only during initialization, and pairs only with a
  source that its size request has already allocated.
- `make expand-wait` does not catch the undriven bits from every start: one of its 8 seeds starts them at zero, and
  one of its five cases passes on the faulty RTL. The four-state run and the undriven check catch them.
- At 1.000 ns release 1.2's layout misses setup by 104.9 ps on 2,783 endpoints (*Timing at a 1.000 ns core clock*).
- Global-route timing does not correlate endpoint by endpoint with extraction (release 1.1's release build: 1 of the
  20 worst endpoints within 10 ps, mean -35.4 ps).
- The miss tracker's search_limit register is the worst endpoint at the global route (-3.6 ps on bit 15 in the release
  1.3 run); useful skew on its gate's branch is not tried.
- The ECO's timing repair swaps threshold voltages only, since the resizer's swap on the routed database crashed.
- Sign-off counts macro power twice (kit Liberty and the limits' figure), so the IR figure is pessimistic.
- A fill-bus pattern that toggles more than random data draws 73.7 mW on the closing run's layout against the virus's
  70.0 mW.

## Building and checking

The flow needs the installed OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and rumur, the ASAP7
platform in `$FLOW_HOME/platforms/asap7`, and `signoff`, the sign-off command, which the project does not contain.
Only `SIGNOFF PASS` from `signoff run signoff/ipf.toml` (the base) or `signoff/ipf_eco.toml` (release 1.3) is a
sign-off. `build/` may be a link to a cache folder, and everything in it is rebuilt from the committed files, the
base's databases in `build/flow` and release 1.3's in `build/eco`. A stage is redone only when its inputs change.

| command | what it runs | threads | run time (release 1.3 run) |
|---|---|---|---|
| `.ci/run`, which calls `make ci` | CI: `signoff run --only lock,design,bench,coverage,mutants` for the base and the release 1.3 patched copy, `make expand-wait`, `make source-fallback` and the undriven check on both, the planted faults of the source search bench and the undriven check, `make place`, `signoff run --early` on the placed database, the floorplan check and its planted faults | 8 (flow), 2 for each of the two bench chains beside it | 19.0 min alone from a clean clone with an empty HOME (9a64f7c) |
| `make place` | synthesis to detailed placement | 8 (`FLOW_THREADS`) | 15 min |
| `make gds views` | clock tree to GDS and the hand-off views | 8, detailed routing 11 (`ROUTE_THREADS`) | 3 h 21 min, detailed routing 2 h 18 min |
| `make eco-views` | release 1.3: the patched copy, the ECO's edit, route rounds, finishing, GDS and views | 8 | 26 min (beside the base's sign-off) |
| `make -j2 signoff` | rebuilds what changed, then `signoff run` on both configurations and the 13 own steps on each final database; `RECORD=1` renews `runs/signoff.csv`, `RELEASE=1` applies the release bars | as above | 55 min for the base, and 57 min for release 1.3 after `make eco-views` ran beside the base's, own steps included; `--release` 33 min (base) and 31 min (release 1.3), side by side |
| `make expand-wait` | the expander's destination windows on the RTL, Verilator from eight random starts and four-state Icarus | 2 | 40 s |
| `make source-fallback` | the fill's source search on the RTL, seven cases, Verilator from eight random starts and four-state Icarus; `make source-fallback-faults` runs it on the planted fault, where it must fail | 2 | 69 s, and 75 s for the planted fault |
| `make model` | the Murphi models, outside CI | 2 (rumur) | about 4 min (earlier run) |

## Documents

- [Comillan-IPF Specification](doc/specification.rst), with the floorplan, clocking and derived sizes
- [Comillan-IPF Interface](doc/interface.rst), ports, registers and the boot sequence
- [Comillan-IPF Integration Notes](doc/integration.rst), hand-off views, figures of each release and limitations
- [Comillan-IPF Design Review](doc/design_review.rst)
- [Comillan-IPF Status and History](doc/status.rst), with the state of the work, the RTL freeze, every make target and
  own check, and the repository map
- [Runs](runs/index.rst), with the [Release 1.3 run](runs/release_1_3.rst), the [Fill Source Search
  Bench](runs/source_fallback.rst), the [Release 1.2 clean run](runs/release_1_2_clean.rst) and [Timing at a
  1.000 ns core clock](runs/speed_grade_1000ps.rst)
