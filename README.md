# Comillan-IPF

Comillan-IPF is the L1 instruction-cache entangling prefetcher of the server core's front end, one copy per core.
It finds the heads of basic blocks in the fetch stream, times each demand miss to its fill, and entangles the missed
block with an earlier head that would have hidden that latency. When that head is fetched again, the block issues
prefetch requests for its destinations and for the blocks behind them. The entangled table has eight ways of 256 sets
in eight 256x64 SRAM macros, with the replacement ages in a ninth, 256x32 macro. The block also carries two pipeline
stages of the core's 600-bit L2-to-L1I fill bus. It is one flat block in ASAP7 at 900 MHz, written in SystemVerilog
and built by the project's own Yosys and OpenROAD scripts.

![Placed design](doc/ipf_placed.png)

The placed design on 264 x 132 um (RTL of commit 5fc255f, the full pass, `make picture`), with each unit's
registers in its own colour and the other cells in grey: the macro row across the middle, the miss tracker (yellow) to
the west, the history (green) across the north, the expander (blue) and the prefetch queue (orange) to the north-east,
the update engine (purple) south of the row, the registers and counters (teal), BIST engine (navy) and register port
(brown) in the south-east, and the fill bus's two columns (dark red) on the west and east edges.

![Routed design](doc/ipf_routed.png)

The routed design (the footprint ECO run, `make picture-routed`): the signal layers M2 (grey) to M7 (purple) from the
final GDS; the grid's M8 and M9 straps are left out. The fakeram macros have no layout of their own, so the macro row
shows only the wiring over it.

The design is not signed off. The first full `make signoff` from an empty build folder ran every check to a verdict
(RTL of commit 5fc255f, flow of commit c98e25c; `runs/footprint_eco.rst`): `SIGNOFF FAIL` with 26 checks passed and
three failed. Timing is met on extracted parasitics in every mode and corner (setup +3.1 ps, hold +0.4 ps), and
the routing, DRC, LVS, IR drop, power, gate simulation and equivalence (final against synthesized netlist) checks
pass. The three failures are listed
in `signoff/pending`: the final netlist is not proved equal to the RTL (rtl), the clock pins' slew and the port
registers' skew at the typical and fast corners (clocks), and the slew of the scan enable's net into the clock gates'
clones (electrical). The second `make signoff` on the same build, with those rows listed and the project's two
checks fixed for the finished database, ended `SIGNOFF OPEN ipf (not signed off): 27 passed; open: rtl, clocks,
electrical`, the record check included, and the project's eight steps passed (`signoff: 8 passed, 0 failed`).

## Targets and results

Figures come from the runs named, recorded under `runs/`: the bench, coverage and mutant runs of commit 86fafcb, the
full pass on 264 x 132 um (`runs/full_pass.rst`) for the figures before routing, and the footprint ECO run
(`runs/footprint_eco.rst`): the RTL of commit 5fc255f with the flow of commit c98e25c, from an empty build folder
through routing, the ECO, the GDS, the views and `make signoff`, whose sign-off figures are in `runs/signoff.csv`.
Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 33 ps setup uncertainty, hold at the slow and fast
corners with 8 ps. The SRAM views are typical only, so every figure that depends on them is an estimate.

| target (specification) | result | run |
|---|---|---|
| core clock 900 MHz (1.111 ns) | met: +3.1 ps, TNS 0, on extracted parasitics after the ECO (before it -3.6 ps on five endpoints); sign-off's slack check passes in func, shift and bist at every corner (54 of 54) | footprint ECO run, `final.rpt` and sign-off |
| hold, 8 ps uncertainty, slow and fast corners | met: +0.4 ps in func and +6.8 ps in shift after the ECO, extracted; sign-off's slack check passes | footprint ECO run |
| register port 250 MHz, asynchronous | reg_clk paths are part of the setup and hold rows; the crossings pass sign-off's crossings check on the final netlist (9 of 9) | footprint ECO run |
| scan shift 100 MHz | all 16 chains shift at 10 ns on the final netlist in simulation (12,903 flops, 1,113 cycles); sign-off's slack check passes in shift | `scripts/scan_shift.sh` and sign-off, footprint ECO run |
| port budgets, uncertainty, derates, modes func, shift and bist | constraints pass sign-off's early checks | `make early` |
| SLVT at most 28% of cells | 2.8% of 76,115 cells on the final database | footprint ECO run, `scripts/vt_share.tcl` |
| core clock skew 80 ps | 80.1 ps at the slow and 79.5 ps at the fast corner over all clk sinks, macros included, on extracted parasitics (`scripts/clock_skew.tcl` as corrected after the run; the 59.1 ps that it first reported had no wire parasitics), so the slow corner is over by 0.1 ps, and sign-off's skew of the port registers fails at the typical and fast corners (61.4 and 68.9 ps against 55.6 ps), listed in `signoff/pending` | footprint ECO run |
| outline 2:1 at 52% utilization | 264 x 132 um, fixed at RTL freeze; 52.00% of the core with cells, taps and macros (17,643 um2), fillers not counted | footprint ECO run, `scripts/check_floorplan.tcl` |
| pin sides, fill bus at one height west and east, signals on M1 to M7 | pass on the final database | `scripts/check_floorplan.tcl` in `make signoff` |
| static IR drop under 3% at 1.25 x virus power | 2.58% (VDD) and 2.37% (VSS) at 1.25 x, from sign-off's static drop of 12.98 and 11.96 mV on the routed design; sign-off's ir check passes | footprint ECO run, `scripts/ir_scaled.py` |
| no control output unknown after reset | pass on the final netlist: every valid, ready, ack and error output known from the first cycle after reset, 816 clk cycles of traffic | `scripts/reset_x.sh`, footprint ECO run |
| fetch access to prefetch request at most 8 cycles | 7 cycles | bench, latency run |
| one fetch access and one prefetch per cycle | 1000 fetches and 1000 prefetches per 1000 cycles | bench, virus run |
| about 47,000 standard cells | 62,734 synthesized at PQ_DEPTH 24 (12,903 scan flops); the planned size is corrected to the synthesized count | RTL timing fixes and the synthesis delay target |
| bench, coverage and mutants | bench 16 of 16 items; lines 99.8%, branches 98.9%; mutants 29 of 30 (bar 26), control 17 of 20 (bar 14) | signoff --only design,bench,coverage,mutants, commit 86fafcb |
| gate simulation, BIST on the netlist | every bench run passes on the synthesized and the final netlist, BIST included (24 of 24) | sign-off gatesim, footprint ECO run |
| equivalence | the final netlist equals the synthesized one (6 of 6); against the RTL, 1 output and 3,218 registers are not proved equal, 316 of them proved to differ, cause not found (`signoff/pending`) | sign-off equiv and rtl, footprint ECO run |

## State

A closing run from an empty build folder is under way on the RTL and flow of commit 292b2f0 (`runs/index.rst` will
carry its rows). It carries a fix at the cause of each open class below: synthesis that keeps every RTL register as its
own named flop and an expander that stores only each slot's significant delta bits (rtl: the check passes on the
synthesized netlist), a reset for the register crossing's request level (the four-state simulation of the RTL passes),
the scan enable repaired after the clock-gate clones exist (electrical), and a skew step that balances the port
registers at the slow and fast corners and holds each clock driver to a slew target (clocks). The figures below are
those of the footprint ECO run until the closing run's replace them.

Closed:

- the specification, the interface, the design review with its later rows, and the integration notes (`doc/`)
- the RTL of every unit, at full size, and the reference model; RTL freeze is declared below
- the testbench: all twelve runs pass, coverage meets its bar and runs in CI, and mutants pass their bars (29 of 30)
- the Murphi models of the register crossing and of the table copies, which pass and fail on each planted fault
- constraints for func, shift and bist, and the flow from synthesis to GDS and the hand-off views, one script per stage
- placed timing within 5% of the period in every mode (func and bist -9.8 ps, shift +4,576 ps), on the frozen outline
- the back end on the frozen outline: the clock tree, hold repair, the skew step ahead of routing (`flow/skew.tcl`),
  global routing with its sizing and hold repair, detailed routing without a marker in one pass (1 hour 42 minutes
  at 14 threads), the footprint-keeping ECO, fillers, the GDS and the hand-off views, from an empty build folder
- timing on extracted parasitics in every mode and corner: setup +3.1 ps, hold +0.4 ps (sign-off's slack, corners,
  constrained, exceptions and sdc checks pass)
- sign-off's layout and deck checks on the final database and GDS: placement, macros, grid, routing, DRC, LVS,
  parasitics, power and IR drop; and its logic and function checks but rtl: size, structure, crossings, equivalence
  with the synthesized netlist, gate simulation (24 of 24), bench, coverage and mutants
- CI from a clean clone with an empty HOME: `ci: 5 passed, 0 failed` in 573 s (9.6 minutes) against the aim of 20
  (commit 0fb64eb, at 8 threads on the present machine; the 22.4 minutes of commit d108002 were on an earlier machine)
- the project's own checks on the final database: scan shift through all 16 chains, the four-state reset simulation
  of the netlist, the SLVT share (2.8%), clock skew (59.1 ps as first reported, without wire parasitics; 80.1 ps on extracted parasitics, over the limit), the floorplan and scan check, and the drop at 1.25
  times the virus power (2.58%), each seen to fail on a planted fault

Open, each with its figure in `signoff/pending` or above:

- rtl: the final netlist is not proved equal to the RTL. fetch_ready and 3,218 registers' next states are not
  proved, 316 registers proved to differ (u_history's youngest entry and evicted line, its pick and stamps,
  u_miss_tracker.search_limit, u_mbist.ram_addr_q), and 569 RTL registers have no partner. The final netlist equals
  the synthesized one and passes every bench run, so the difference lies between the RTL and synthesis; whether it is
  a real difference or one of reading or of unreachable states is not yet found. This is the first recorded run of
  the check
- clocks: the slew at 26 clock pins reads 65.7 ps at the typical corner against 60 ps, and the skew of the clk port
  registers 61.4 ps (typical) and 68.9 ps (fast) against 55.6 ps, while it passes at the slow corner (52.8 ps)
- electrical: 70 pins over the 0.32 ns slew limit at the slow corner, worst 0.458 ns, on the scan enable's net into
  the clones of the miss tracker's clock gates, which the tree's stage makes after its repair_design; the fix is a
  repair_design with the scan enable free after the clones exist, ahead of detailed routing, so a new route
- the ECO's setup repair is the ECO's own threshold-voltage swap, because the resizer's swap on the routed database
  stopped on a segmentation fault in the global router's incremental update; the ECO's skew step found no driver to
  change (each late driver at the fastest flavour, each early one at the slowest)
- `flow/eco.tcl` carries its setup and hold threshold-voltage repairs as two procs of the same shape (found by the
  duplicates check); merging them changes the ECO stage's input, so it waits for the next rebuild
- the four-state simulation of the RTL itself, as distinct from the netlist, leaves reg_ack unknown, because the
  crossing's request register has no reset; the netlist check passes and is the one that `make signoff` runs

## RTL freeze

The RTL is frozen as of commit 5fc255f. The runs since then call for no RTL change: placement meets its bar in every
mode, the tree's setup repair reaches +0.8 ps before hold repair, and the remaining misses are of the clock tree and of
hold repair's cost to setup. After global routing the design holds 11,577 um2 of standard cells and 5,969 um2 of macros,
with taps 53.7% of the 260 x 130 um outline's core. The outline that gives 52% on that design, 2:1 with the same core
margin, is 264 x 132 um, and it is fixed from now on. The full pass runs on it. The macro row stays centred on the middle
bump row (y = 60 um), so its height, the floorplan check's centre line and the bump feed points in signoff/ipf.toml are
unchanged, and the pins follow the die. On the routed design of the footprint ECO run the outline holds 52.00% of
the core (17,643 um2 of cells, taps and macros, fillers not counted). The rtl check's differences between the RTL and
synthesis are open; should their cause be in the RTL, that is a reason from a failing check for a change. Later RTL changes need a reason from a report, a review or a failing test.

## Building and checking

The tools are the installed OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and rumur, the ASAP7
platform in `$FLOW_HOME/platforms/asap7`, and `signoff`, the project's sign-off command, which the project needs and does
not contain. Only `SIGNOFF PASS` from `signoff run signoff/ipf.toml` is a sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement, sign-off's early checks on the placed database, and the floorplan check with its planted faults (`.ci/run` installs what it calls and runs it) |
| `make place` | synthesis, floorplan, power grid, scan replacement, global placement, scan stitching and detailed placement into `build/flow/results` |
| `make gds` | the clock trees, hold repair, the skew step, global and detailed routing, the ECO, finishing and the GDS |
| `make views` | the hand-off views in `build/flow/results/views`: GDS, abstract LEF, Liberty at the slow and fast corners, final netlist, SPEF and SDC |
| `make signoff` | rebuilds what has changed through the GDS and views, then runs `signoff run signoff/ipf.toml` and the project's own checks (`scripts/signoff.sh`); with `RECORD=1` it renews `runs/signoff.csv` |
| `make ir` | the grid's static drop estimate on the floorplan database |
| `make check`, `make check-faults` | the floorplan and scan check on the placed design, and on a copy with planted faults |
| `make skew`, `make skew-faults` | core clock skew on the final database, and the same check failing on the placed database, which has no tree |
| `make early` | `signoff run --early` on the placed database |
| `make model` | the Murphi models (outside CI, about four minutes) |
| `make picture`, `make picture-routed` | the layout pictures above, from the placed DEF and the final GDS |

The project's own checks are `scripts/scan_shift.sh` (all 16 chains shifted at 10 ns in Icarus), `scripts/reset_x.sh`
(four-state reset simulation of the netlist), `scripts/vt_share.tcl`, `scripts/clock_skew.tcl`,
`scripts/check_floorplan.tcl` and `scripts/ir_scaled.py` (the drop at 1.25 times virus power, with its map).
`tests/cases/own_check_faults.sh` plants a fault for each and expects it to fail.

Each stage writes a checkpoint and is redone only when the content of its inputs changes. Settings of the stages up to
placement are in `flow/config.tcl`, those of the clock tree and later in `flow/config_back.tcl`. `build/` may be a link
to a cache folder; everything in it is rebuilt from the committed files.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/` | the testbench with the project's SRAM models, the scan and gate-level benches of the own checks, the reference model, and the Murphi models in `model/murphi` |
| `constraints/` | the SDC of the modes func, shift and bist |
| `flow/` | one script per stage from synthesis to the views, with their settings |
| `scripts/` | the project's own checks, the CI and sign-off scripts and the picture script |
| `signoff/` | the sign-off configuration, the locked limits and the open items (`signoff/pending`) |
| `doc/` | the specification, the interface, the design review and the integration notes |
| `runs/` | the table of runs and the record of each run that decided something |
| `tests/` | test inputs the project writes (`tests/cases`) and the planted faults for sign-off (`tests/faults`) |
