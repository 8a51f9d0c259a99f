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

The design is not signed off. On the frozen 264 x 132 um outline it is placed, clock-tree built and routed: the
detailed router ended without a marker in one pass of 1 hour 51 minutes (flow of commit 633082a). On extracted
parasitics setup reads -40.6 ps and hold +0.3 ps before the ECO, and no routed ECO has ended: the first stopped in its setup repair
on a resizer error, and the second, with setup repaired to +0.1 ps, broke the clean route when its router pass over the
routed database left 9,424 markers. The GDS, the views and the full `signoff run` are not reached yet
(`runs/full_pass.rst`).

## Targets and results

Figures come from the runs named, recorded under `runs/`: the bench, coverage and mutant runs of commit 86fafcb, and the
full pass on 264 x 132 um (`runs/full_pass.rst`), the RTL of commit 5fc255f with the flow of commit 16bb156 through
global routing, rerun with commit 633082a through detailed routing, whose sign-off run is not reached; partial sign-off runs on the last run's databases on 260 x 130 um
are named per row. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 33 ps setup uncertainty, hold at the slow and fast
corners with 8 ps. The SRAM views are typical only, so every figure that depends on them is an estimate.

| target (specification) | result | run |
|---|---|---|
| core clock 900 MHz (1.111 ns) | placed -9.8 ps (ideal clocks); after the tree and hold repair -8.4 ps, TNS -22.5 ps; after global routing and its repair +0.1 ps, TNS 0 (global-route parasitics); routed, extracted, before the ECO -40.6 ps, TNS -0.94 ns; after the ECO not reached | full pass and its rerun |
| hold, 8 ps uncertainty, slow and fast corners | +14.8 ps in func at both corners after the tree's hold repair, +9.7 ps after global routing, +0.3 ps routed (extracted, slow corner) before the ECO; the fill bus's scan enables are timed under the shift constraints by the ECO, since under the core clock their setup blocks any delay | full pass |
| register port 250 MHz, asynchronous | reg_clk paths and the crossings are part of the setup and hold rows; crossings pass sign-off's crossings check | Clock trees and hold repair; sign-off on the tree's database |
| scan shift 100 MHz | all 16 chains shift at 10 ns in simulation (12,903 flops, 1,113 cycles); shift setup +4,576 ps placed | `scripts/scan_shift.sh` on the placed design of 5fc255f on 260 x 130 um; shift setup from the full pass |
| port budgets, uncertainty, derates, modes func, shift and bist | constraints pass sign-off's early checks | `make early` |
| SLVT at most 28% of cells | 1.7% after the tree's repair | full pass, `scripts/vt_share.tcl` on the last run |
| core clock skew 80 ps | 87.3 ps over all clk sinks, macros included, on the tree (insertion 364.7 to 451.9 ps, placement parasitics), 98.5 ps on global-route parasitics, 113.3 ps routed (extracted); the ECO's skew step (threshold voltage, then size of the tree's own drivers) took the routed figure to 80.3 ps, where it ran out of drivers to change; the final figure waits for the ECO | full pass and its rerun, `scripts/clock_skew.tcl`, ECO log |
| outline 2:1 at 52% utilization | 264 x 132 um, fixed at RTL freeze; 48% placed, 52% after the tree, hold repair and global routing (17,637 um2); routed not reached | full pass |
| pin sides, fill bus at one height west and east, signals on M1 to M7 | pass on the placed design; routed pins not yet checked | `make check` |
| static IR drop under 3% at 1.25 x virus power | estimate 1.81% (VDD) and 1.80% (VSS) at an estimated 56 mW on the 264 x 132 um floorplan, so 2.26% at 1.25 x; sign-off's drop at the virus power needs the routed design and is not reached | `make ir` on the full pass's grid |
| no control output unknown after reset | pass: every valid, ready, ack and error output known from the first cycle after reset, 816 clk cycles of traffic | `scripts/reset_x.sh`, placed design of 5fc255f |
| fetch access to prefetch request at most 8 cycles | 7 cycles | bench, latency run |
| one fetch access and one prefetch per cycle | 1000 fetches and 1000 prefetches per 1000 cycles | bench, virus run |
| about 47,000 standard cells | 62,734 synthesized at PQ_DEPTH 24 (12,903 scan flops); the planned size is corrected to the synthesized count | RTL timing fixes and the synthesis delay target |
| bench, coverage and mutants | bench 16 of 16 items; lines 99.8%, branches 98.9%; mutants 29 of 30 (bar 26), control 17 of 20 (bar 14) | signoff --only design,bench,coverage,mutants, commit 86fafcb |
| gate simulation, BIST on the netlist | every run passes on the synthesized netlist and on the clock tree's netlist, BIST included (24 of 24); the final netlist is not reached | sign-off gatesim |
| equivalence | the clock tree's netlist equals the synthesized one (6 of 6), clock gate clones included | sign-off equiv |

## State

Closed:

- the specification, the interface, the design review with its later rows, and the integration notes (`doc/`)
- the RTL of every unit, at full size, and the reference model; RTL freeze is declared below
- the testbench: all twelve runs pass, coverage meets its bar and runs in CI, and mutants pass their bars (29 of 30)
- the Murphi models of the register crossing and of the table copies, which pass and fail on each planted fault
- constraints for func, shift and bist, and the flow from synthesis to GDS and the hand-off views, one script per stage
- placed timing within 5% of the period in every mode (func and bist -9.8 ps, shift +4,576 ps), and setup and hold met
  after global routing on its parasitics (+0.1 ps and +9.7 ps), on the frozen outline
- the project's own checks: scan shift through all 16 chains, the four-state reset simulation, the SLVT share, the
  floorplan and scan check, each seen to fail on a planted fault
- gate simulation of every bench run, BIST included, and equivalence on the clock tree's netlist
- the placed design's sign-off checks of placement, macros, grid, structure and size, on the global route's database

Open, each with its figure in `signoff/pending` or above:

- the ECO, the GDS, the hand-off views and the full `signoff run` with `make signoff`: detailed routing is closed
  (one pass, no marker, 1 hour 51 minutes at 14 threads on the rerun), but the first routed ECO stopped in its setup
  repair on the resizer's error RSZ-0074 (rebuffering read the global routes that the skew step's resized drivers had
  left stale), and so did the `make signoff` behind it. The ECO's setup repair now keeps to size and threshold voltage;
  in its rerun setup reached +0.1 ps, but the router's pass over the routed database, read back in the ECO's session
  to reroute the 142 changed nets, took the clean route to 9,424 markers in its first iteration (the resumed pass of
  the first session did the same), and it was stopped. The next ECO either keeps to footprint-preserving threshold
  voltage swaps with no router call, with sizing and the skew step moved ahead of detailed routing, or runs in the
  routing stage's own session; neither is tried yet (`runs/full_pass.rst`). The views were written from a filled copy of the
  last run's global route, and the kit's deck passed on the grid, cells and fillers (`runs/grid_drc.rst`); neither has
  run on a routed database
- core clock skew against 80 ps: 87.3 ps on the tree, 98.5 ps on global-route parasitics and 113.3 ps routed; the
  ECO's skew step took the routed figure to 80.3 ps and had no driver left to change (`signoff/pending`, row
  clock_skew)
- setup on extracted parasitics: -40.6 ps before the ECO and -51.3 ps after its skew step, over 701 endpoints
- CI passes from a clean clone (commit d108002, five of five steps) in 22.4 minutes against its aim of 20, with the
  function checks beside the flow; global placement alone takes 14 minutes of it
- the four-state simulation of the RTL itself, as distinct from the netlist, leaves reg_ack unknown, because the
  crossing's request register has no reset; the netlist check passes and is the one that `make signoff` runs

## RTL freeze

The RTL is frozen as of commit 5fc255f. The runs since then call for no RTL change: placement meets its bar in every
mode, the tree's setup repair reaches +0.8 ps before hold repair, and the remaining misses are of the clock tree and of
hold repair's cost to setup. After global routing the design holds 11,577 um2 of standard cells and 5,969 um2 of macros,
with taps 53.7% of the 260 x 130 um outline's core. The outline that gives 52% on that design, 2:1 with the same core
margin, is 264 x 132 um, and it is fixed from now on. The full pass runs on it. The macro row stays centred on the middle
bump row (y = 60 um), so its height, the floorplan check's centre line and the bump feed points in signoff/ipf.toml are
unchanged, and the pins follow the die. Later RTL changes need a reason from a report, a review or a failing test.

## Building and checking

The tools are the installed OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and rumur, the ASAP7
platform in `$FLOW_HOME/platforms/asap7`, and `signoff`, the project's sign-off command, which the project needs and does
not contain. Only `SIGNOFF PASS` from `signoff run signoff/ipf.toml` is a sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement, sign-off's early checks on the placed database, and the floorplan check with its planted faults (`.ci/run` installs what it calls and runs it) |
| `make place` | synthesis, floorplan, power grid, scan replacement, global placement, scan stitching and detailed placement into `build/flow/results` |
| `make gds` | the clock trees, hold repair, global and detailed routing, the ECO, finishing and the GDS |
| `make views` | the hand-off views in `build/flow/results/views`: GDS, abstract LEF, Liberty at the slow and fast corners, final netlist, SPEF and SDC |
| `make signoff` | rebuilds what has changed through the GDS and views, then runs `signoff run signoff/ipf.toml` and the project's own checks (`scripts/signoff.sh`); with `RECORD=1` it renews `runs/signoff.csv` |
| `make ir` | the grid's static drop estimate on the floorplan database |
| `make check`, `make check-faults` | the floorplan and scan check on the placed design, and on a copy with planted faults |
| `make skew`, `make skew-faults` | core clock skew on the final database, and the same check failing on the placed database, which has no tree |
| `make early` | `signoff run --early` on the placed database |
| `make model` | the Murphi models (outside CI, about four minutes) |
| `make picture` | the layout picture above |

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
