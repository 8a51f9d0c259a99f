# Comillan-IPF

Comillan-IPF is the L1 instruction-cache entangling prefetcher of the server core's front end, one copy per core.
It finds the heads of basic blocks in the fetch stream, times each demand miss to its fill, and entangles the missed
block with an earlier head that would have hidden that latency. When that head is fetched again, the block issues
prefetch requests for its destinations and for the blocks behind them. The entangled table has eight ways of 256 sets
in eight 256x64 SRAM macros, with the replacement ages in a ninth, 256x32 macro. The block also carries two pipeline
stages of the core's 600-bit L2-to-L1I fill bus. It is one flat block in ASAP7 at 900 MHz, written in SystemVerilog
and built by the project's own Yosys and OpenROAD scripts.

![Placed design](doc/ipf_placed.png)

The placed design on 264 x 132 um (the release 1.1 run, `make picture`), with each unit's registers in its own
colour and the other cells in grey: the macro row across the middle, the miss tracker (yellow) to the west, the
history (green) across the north, the expander (blue) and the prefetch queue (orange) to the north-east, the update
engine (purple) south of the row, the registers and counters (teal), BIST engine (navy) and register port (brown) in
the south-east, and the fill bus's two columns (dark red) on the west and east edges.

![Routed design](doc/ipf_routed.png)

The routed design (the release 1.1 run, `make picture-routed`): the signal layers M2 (grey) to M7 (purple) from the
final GDS; the grid's M8 and M9 straps are left out. The fakeram macros have no layout of their own, so the macro row
shows only the wiring over it.

**Release 1.2 is signed off** (tag `release-1.2`): the functional ECO on release 1.1's final database, which sets
CONTROL's reset value to 0x0000_0002 (prefetch off until software sets pf_enable) and ID to 0x4950_4602 (Release 1.2,
below). `RECORD=1 make eco-signoff` at commit b75e42d ended `SIGNOFF PASS ipf-eco: 31 passed` with `signoff/pending`
empty (`runs/release_1_2.rst`): setup +5.3 ps, hold +9.2 ps, 8 gates added and 23 nets rerouted, and nothing of
release 1.1's placement, pins or clock tree changed. Its own steps passed 11 of 12; BIST in gate simulation had
compiled release 1.1's bench against the ECO's netlist, and with the patched bench (`SOURCE_DIR`, commit
7d69fa9) it passed when run alone on the same database; the whole `make eco-signoff` was not run again after that. The table below gives release 1.1's figures, which release 1.2
keeps except where its run record says otherwise. Release 1.1's sign-off was not run again for release 1.2; its
database was rebuilt by make from unchanged inputs, and its configuration was split into `signoff/ipf_block.toml`
and `signoff/ipf_build.toml` with the same content.

**Release 1.1 is signed off** (tag `release-1.1`). The release 1.1 run (`runs/release_1_1.rst`) built the flow from synthesis in a clean checkout with an empty build folder; its release build then rebuilt that folder from the skew step with each synchronizer's stages moved together (commit f8023d0) and the ECO onward with hold repaired to 9 ps by launch clock (commit 63e8efd). On it `RECORD=1 make signoff` at commit 8b7dfd7 ended `SIGNOFF PASS ipf: 30 passed` with `signoff/pending` empty, `signoff run signoff/ipf.toml --release` ended `SIGNOFF PASS ipf: 31 passed`, and the project's 12 own steps passed. The routed design fills 51.79% of the core, under the 52% of the frozen outline (52.49% in release 1.0). Release 1.0 stays buildable from its tag `release-1.0` (commit e000290).

## Targets and results

Figures come from the release build of the release 1.1 run (`runs/release_1_1.rst`, The release build; sign-off
figures in `runs/signoff.csv`), signed off at commit 8b7dfd7, except where a row names another run. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 33 ps setup uncertainty, hold at the
slow, typical and fast corners with 8 ps. The SRAM views are typical only, so every figure that depends on them is an
estimate. Release 1.0's figures are in `runs/release_run.rst`.

| target (specification) | result | run |
|---|---|---|
| core clock 900 MHz (1.111 ns) | met: +6.1 ps, TNS 0, on extracted parasitics after the ECO (before it -13.6 ps; 12 threshold-voltage swaps for setup); sign-off's setup items pass in func, shift and bist at every corner | release 1.1 run |
| hold, 8 ps uncertainty, every corner | met: +9.2 ps (FF), +15.0 ps (TT), +19.0 ps (SS) in func, shift and bist (release 1.0: +8.5 ps); the ECO took the FF figure from +5.3 ps by slowing one launching clock branch (two swaps) | release 1.1 run |
| register port 250 MHz, asynchronous | reg_clk paths meet setup and hold; the crossings pass sign-off's crossings check on the final netlist | release 1.1 run |
| scan shift 100 MHz | all 16 chains shift at 10 ns on the final netlist in simulation (13,004 flops, 1,120 cycles); setup and hold in shift pass | `scripts/scan_shift.sh` and sign-off, release 1.1 run |
| port budgets, uncertainty, derates, modes func, shift and bist | sign-off's sdc, constrained and exceptions checks pass | release 1.1 run |
| slew at most 0.32 ns, capacitance, fanout | met at every corner, worst 0.3185 ns at the slow corner (_073420_/A) | release 1.1 run |
| clock-pin slew at most 60 ps at TT | met: 52.0 ps at u_table_ctrl.rd2_valid; u_reg_reset.first_q, 61.5 ps in the first build, sits beside its second stage (design review C-15) | release 1.1 run, sign-off clocks |
| port registers within 5% of the period (55.6 ps) of their mean | 26.1 ps (SS), 32.4 ps (TT), 37.6 ps (FF), against 28.5, 32.2 and 38.3 ps in release 1.0 | release 1.1 run, sign-off clocks |
| core clock skew 80 ps | 50.8 ps (SS) and 48.8 ps (FF), against 60.7 and 55.4 ps in release 1.0, over all 13,014 registers and 9 macros, on extracted parasitics | release 1.1 run, `scripts/clock_skew.tcl` |
| SLVT at most 28% of cells | 3.3% of 74,999 cells | release 1.1 run, `scripts/vt_share.tcl` |
| outline 2:1 at 52% utilization | 264 x 132 um, fixed at RTL freeze; met: 51.79% of the core (17,570 um2 of cells, taps and macros), against 52.49% in release 1.0 | release 1.1 run, `scripts/check_floorplan.tcl` |
| pin sides and order, fill bus at one height west and east, signals on M1 to M7 | pass | release 1.1 run, `scripts/check_floorplan.tcl` |
| static IR drop under 3% at 1.25 x virus power | 2.59% (VDD) and 2.38% (VSS), from 13.04 and 11.97 mV at the virus power; map in `doc/ipf_ir_map.png`; sign-off's ir check passes | release 1.1 run, `scripts/ir_scaled.py` |
| no timing given up to the grid | func setup +1.2 ps with the final grid against -19.9 ps with the macro row's grid at the core pitches, on global-route parasitics (`runs/grid_timing.rst`) | closing run's placement |
| no control output unknown after reset | pass on the final netlist and on the RTL: 6 of 6 control outputs known from the cycle after reset | `scripts/reset_x.sh`, release 1.1 run |
| BIST passing on the final netlist | all nine macros tested, 5,120 accesses each, STATUS 00000005; the stuck bit fails ways 0 to 7 (STATUS 000007fd), as in RTL | `scripts/bist_gate.sh`, release 1.1 run |
| fetch access to prefetch request at most 8 cycles | 7 cycles | bench, latency run |
| one fetch access and one prefetch per cycle | 1000 fetches and 1000 prefetches per 1000 cycles | bench, virus run |
| about 47,000 standard cells | 63,724 synthesized (13,014 flops); the planned size is corrected to the synthesized count | release 1.1 run |
| bench, coverage and mutants | bench 16 of 16; lines 99.8%, branches 98.95%; mutants 29 of 30 (bar 26), control 19 of 20 (bar 14) | release 1.1 run |
| gate simulation | every bench run passes on the synthesized and the final netlist (24 of 24) | release 1.1 run |
| equivalence | the final netlist equals the synthesized one (6 of 6) and the RTL: 689 of 689 outputs, 13,014 of 13,014 registers | release 1.1 run |
| power at the virus and a typical workload | 69.8 mW at SS at the virus, 49.0 of them in the macros (estimate), and 62.3 mW at the bench's random run with fill-cycle data on the fill bus, against 69.8 and 62.2 mW in release 1.0; leakage 1.78 mW | release 1.1 run, `scripts/power_groups.py`, `signoff/ipf_typical.toml` |

## Release 1.2

Release 1.2 changes two register values and nothing else in the function, the ports or the layout's placement: after
a core reset CONTROL reads 0x0000_0002 (learn_enable set, pf_enable clear), so that the table trains from reset and no
prefetch request leaves the block until software sets pf_enable, and ID reads 0x4950_4602. Boot software must write
CONTROL after STATUS shows the table initialized (*Comillan-IPF Interface*, Boot sequence). The change is an ECO on
release 1.1's final database: release 1.1's RTL and flow scripts are unchanged and still build its database; the
RTL, bench and model changes are patches in `eco/` applied to a copy in `build/eco/source`; `eco/release_1_2.tcl`
adds eight gates and routes their 22 nets globally, and `eco/route.tcl` routes them and one neighbour in detail
with every other net held as it is. `signoff/ipf_eco.toml` signs it off against the same limits, with release 1.1's ports, pins, outline,
placement and clock tree held by its [frozen] table and the change bounded by its goals (8 cells added, 23 nets
rerouted, none moved, removed or resized). The run is recorded in `runs/release_1_2.rst`.

## Changes from release 1.0

The RTL, the bench, the ports and the outline are unchanged; the gate netlist and the layout are new. The scan chains
are ordered by clock leaf after the tree, with each chain's ends and length kept, so test patterns must come from this
release's netlist; the tree's buffers are held out of the tree stage's setup repair; hold delay at the global route
goes on the short paths' own branches where the shared data input has no setup room; the skew step keeps each
synchronizer's stages within 10 um; and the routed ECO repairs setup to 5 ps and hold to 9 ps, slowing a launching
clock branch where a hold path has no slower cell. The design review's rows C-11 to C-15 give the causes.

## State

Closed:

- the specification, the interface, the design review with its closure rows C-1 to C-15, and the integration notes
  for hand-off (`doc/`)
- the RTL of every unit at full size, and the reference model; the register crossing's request level has its reset
  and the expander keeps only each slot's significant delta bits, both with their reasons (RTL freeze, below)
- the testbench: all twelve runs pass, coverage meets its bar, and the mutant check catches 29 of 30 and 19 of 20 in
  control logic; the two survivors (way 2's mode-1 decode with a mode bit stuck, and the looked-up bit of the lookup
  copy) cannot change any output that a write can reach, as `runs/closing_run.rst` explains. The bench and the
  reference model are locked for release 1.1 and did not change
- the Murphi models of the register crossing and of the table copies
- constraints for func, shift and bist, and the flow from synthesis to GDS and the hand-off views, one script per
  stage, rebuilt from synthesis in a clean checkout in the release 1.1 run, and from the skew step in its release
  build (detailed routing 1 hour 59 minutes at 11 threads)
- utilization: 51.79% of the core on the frozen outline (52.49% in release 1.0), with the scan chains ordered by
  clock leaf after the tree, which took the hold cells from 476 to 227 um2
- clock-pin slew: the register port's reset synchronizer had its first stage 99 um from its second and its clock pin
  61.5 ps at TT in the first build; the skew step now keeps each synchronizer's stages within 10 um
  (`scripts/check_synchronizers.tcl`, design review C-15), and the worst pin is 52.0 ps
- hold at FF: +5.3 ps before the release build's ECO on u_mbist.fail_addr_q[7], whose path had no slower flavour; the
  ECO now slows the launching flop's clock buffers in such a case, to +9.2 ps
- the two miss-tracker endpoints left under the global route's setup margin by the scan-order experiment:
  u_miss_tracker.expiring[10] by the short-branch step (C-13); u_miss_tracker.search_limit[14] stays at +14.9 ps at
  the release build's global route (+16.4 ps in the first), held back by clock skew against it, and +14.2 ps
  extracted
- equivalence of the final netlist with the RTL and with the synthesized netlist; the clock tree's skew and the port
  registers' skew; setup and hold in every mode and corner; slew; IR drop at 1.25 times the
  virus power; DRC, LVS and routing
- power at the virus and at a typical workload (`signoff/ipf_typical.toml`, the integration notes' Power)
- the project's 12 own steps on the release build's final database, run by `make signoff` after its sign-off: scan
  shift, the four-state reset simulation of the netlist and of the RTL, BIST in gate simulation, the SLVT share,
  clock skew, the synchronizer stages, the floorplan check, the IR map, the views' read-back and the planted faults
- the hand-off views: LEF, Liberty at SS, TT and FF, and each mode's SDC, committed under `views/` and compared with
  the rebuilt ones by sign-off; the netlist, SPEF and GDS by `make views`; read back by `scripts/read_views.py`
- BIST in gate simulation on the final netlist, with the stuck-bit fault caught there (`make bist-gate`,
  `make bist-faults`)
- the project's own checks, each seen to fail on a planted fault: scan shift, the four-state reset simulation of the
  netlist and of the RTL, the SLVT share, clock skew, the synchronizer stages, the floorplan and scan check, the IR
  map, the views' read-back and BIST
- CI from a clean clone with an empty HOME: `ci: 5 passed, 0 failed` in 16.2 minutes at commit 8b7dfd7, beside
  the release build's sign-off, and `ci: 6 passed, 0 failed` at commit b75e42d with the release 1.2 ECO's function
  checks added (lock, design, bench, coverage and mutants on the patched copy)

Open (`signoff/pending` is empty):

- release 1.2: the ECO's detailed routing holds every other net with its shapes near the ECO as obstructions, which
  carry no end of line; the first such route left a spacing fault against a held net that sign-off's routing check
  found, and that neighbour is now named in `eco/route.tcl` and routed again. A later ECO with other nets may meet
  the same fault elsewhere, and only sign-off's routing check finds it
- release 1.2: the bench does not sweep a CONTROL write against the end of initialization, accepts either outcome
  where the interface leaves a core reset across a CONTROL write free, and infers that a hit reached the expander
  before the boot write from the 8-cycle latency limit (`runs/release_1_2.rst`, The bench)
- release 1.2: setup at sign-off is +5.3 ps against release 1.1's +6.1 ps; the 0.8 ps are not read path by path
- CI took 21.1 minutes at commit b75e42d with the ECO's function checks added, run beside the ECO's sign-off, against
  the 20 minutes it aims at

- correlation of the global route with extraction, a listed miss: on the first build of the release 1.1 run the core
  skew agrees within 1 ps at the slow corner and 8 ps at the fast one, but of the 20 worst setup endpoints extracted
  only 14 lie within 10 ps of the global route's figure, and on the release build only 1 (mean -35.4 ps, largest
  -59.6 ps at a macro's address input). A fit of each layer's resistance and capacitance brought the address inputs
  within 3 ps but made others up to 27.5 ps pessimistic, so the flow keeps the kit's layer RC. The worst path read on
  both sides: the macro's clock arrives 24.4 ps earlier extracted (shorter routed clock wire), and the address net's
  drivers see 23 to 31% more load extracted; the flow's parasitics are not changed for it
  (`runs/release_1_1.rst`, Global route against extraction and The release build)
- u_miss_tracker.search_limit[14]: useful skew on the search gate's branch, its cause, is not tried
- the ECO's setup, hold and slew repairs are threshold-voltage swaps of the ECO's own, because the resizer's swap on
  the routed database stopped on a segmentation fault in the global router's incremental update
- sign-off counts each macro's kit Liberty power and adds the limits' macro power on top, so the IR figure rests on
  more macro current than the specification's
- a fill-bus pattern that toggles more bits than random data draws more than the virus (73.7 mW with the bench's
  usual pattern on the closing run's layout); the 1.25 times margin of the IR target covers it
- `flow/scan_replace.tcl` and `flow/scan_stitch.tcl` keep their own copies of the synchronizer patterns' check and
  the clock port walk, and the stitch step's removal of unloaded cells has the same shape as the scan order's; they
  were left as they are so that the placed database stays that of release 1.0

## RTL freeze

The RTL was frozen as of commit 5fc255f, with the outline of 264 x 132 um that gave 52% on the globally routed design
of the time. Two changes followed, each with its reason from a check. The rtl check of the footprint ECO run found 322
of the expander's buf_delta registers to be copies of each slot's top bit, which synthesis merged and the check could
not pair; the buffers now keep the 97 significant bits of each (commit d62bcda). The four-state simulation of the RTL
left reg_ack unknown after reset, because the register crossing's request level had no reset; reg_rst now clears it
while core-ready is seen low, which in two-valued logic changes nothing (commit d215bab). Later RTL changes need a
reason from a report, a review or a failing test.

## Building and checking

The tools are the installed OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and rumur, the ASAP7
platform in `$FLOW_HOME/platforms/asap7`, and `signoff`, the project's sign-off command, which the project needs and does
not contain. Only `SIGNOFF PASS` from `signoff run signoff/ipf.toml` (release 1.1) or `signoff run signoff/ipf_eco.toml`
(release 1.2) is a sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` for release 1.1 and for the release 1.2 ECO's patched copy, the flow through detailed placement, sign-off's early checks on the placed database, and the floorplan check with its planted faults (`.ci/run` installs what it calls and runs it) |
| `make place` | synthesis, floorplan, power grid, scan replacement, global placement, scan stitching and detailed placement into `build/flow/results` |
| `make gds` | the clock trees, hold repair, the skew step, global and detailed routing, the ECO, finishing and the GDS |
| `make views` | the hand-off views in `build/flow/results/views`: GDS, abstract LEF, Liberty at the slow, typical and fast corners, final netlist, SPEF and each mode's SDC; `views/` holds the committed copies of the small ones |
| `make signoff` | rebuilds what has changed through the GDS and views, then runs `signoff run signoff/ipf.toml` and the project's own checks (`scripts/signoff.sh`); with `RECORD=1` it renews `runs/signoff.csv`, and with `RELEASE=1` sign-off applies the release bars |
| `make ir` | the grid's static drop estimate on the floorplan database |
| `make check`, `make check-faults` | the floorplan and scan check on the placed design, and on a copy with planted faults |
| `make skew`, `make skew-faults` | core clock skew on the final database, and the same check failing on the placed database, which has no tree |
| `make synchronizers` | each synchronizer's stages within 10 um of each other on the final database |
| `make bist-gate`, `make bist-faults` | BIST in gate simulation on the final netlist with and without the stuck bit, and the check failing when its fault plants nothing |
| `make early` | `signoff run --early` on the placed database |
| `make eco-source` | release 1.2: the copy of the RTL, bench and model in `build/eco/source` with the patches in `eco/` applied, and `build/eco/design.json` |
| `make eco-final`, `make eco-gds`, `make eco-views` | release 1.2: the ECO on release 1.1's final database (`eco/release_1_2.tcl`, `eco/route.tcl`), then release 1.1's finishing, GDS and view stages on it, into `build/eco` |
| `make eco-signoff` | release 1.2: `signoff run signoff/ipf_eco.toml` and the project's own checks on the ECO's database; `make signoff` runs it after release 1.1's |
| `make model` | the Murphi models (outside CI, about four minutes) |
| `make picture`, `make picture-routed` | the layout pictures above, from the placed DEF and the final GDS |

The project's own checks are `scripts/scan_shift.sh` (all 16 chains shifted at 10 ns in Icarus), `scripts/reset_x.sh`
(four-state reset simulation of the netlist and, with RTL=1, of the RTL), `scripts/bist_gate.sh` (BIST on the final
netlist in Verilator), `scripts/vt_share.tcl`, `scripts/clock_skew.tcl`, `scripts/check_synchronizers.tcl`,
`scripts/check_floorplan.tcl`,
`scripts/ir_scaled.py` (the drop at 1.25 times virus power, with its map) and `scripts/read_views.py`.
`scripts/power_groups.py` and `scripts/virus_tables.sh` give the virus workload's power by group and its table
accesses. `signoff run signoff/ipf_typical.toml --only power --out build/flow/power_typical` gives the
power of a typical workload (the bench's random run with `+fbus_fill_data`), which `scripts/power_groups.py` splits the
same way. `scripts/area_classes.tcl` splits a database's area into logic, flops, clock gates, clock tree, hold
cells, port and repair buffers, taps and macros. The parasitics' correlation uses three scripts:
`scripts/correlation_route.tcl` routes a global-route database briefly for an extraction of its own,
`scripts/rc_correlation.tcl` writes each setup endpoint's slack and each net's wire by layer under the global route's
estimate (`PARASITICS=global_route`, with the layer RC of `RC_FILE`) or under a SPEF, and `scripts/rc_correlation.py`
compares two such sides and fits each layer's resistance and capacitance; `SKEW_PARASITICS=global_route` has the clock
skew check read the global route's estimate. The detailed router runs at 11 threads (`ROUTE_THREADS`), the other
stages at 8 (`FLOW_THREADS`).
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
| `signoff/` | the sign-off configurations of release 1.1 (`ipf.toml`) and of the release 1.2 ECO (`ipf_eco.toml`), the locked limits and the open items (`signoff/pending`) |
| `eco/` | release 1.2: the RTL, bench and model patches and the ECO's scripts on release 1.1's final database |
| `views/` | the hand-off views that sign-off compares with the rebuilt ones, release 1.2's in `views/eco` (generated; see `views/README.rst`) |
| `doc/` | the specification, the interface, the design review and the integration notes |
| `runs/` | the table of runs and the record of each run that decided something |
| `tests/` | test inputs the project writes (`tests/cases`) and the planted faults for sign-off (`tests/faults`) |
