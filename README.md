# Comillan-IPF

Comillan-IPF is the L1 instruction-cache entangling prefetcher of the server core's front end, one copy per core.
It finds the heads of basic blocks in the fetch stream, times each demand miss to its fill, and entangles the missed
block with an earlier head that would have hidden that latency. When that head is fetched again, the block issues
prefetch requests for its destinations and for the blocks behind them. The entangled table has eight ways of 256 sets
in eight 256x64 SRAM macros, with the replacement ages in a ninth, 256x32 macro. The block also carries two pipeline
stages of the core's 600-bit L2-to-L1I fill bus. It is one flat block in ASAP7 at 900 MHz, written in SystemVerilog
and built by the project's own Yosys and OpenROAD scripts.

![Placed design](doc/ipf_placed.png)

The placed design of the run *Head lookup in cycle 2* on 260 x 130 um: the macro row across the middle with the read
logic in its channels, and the logic north and south of it (`make picture`).

The design is not signed off. It is placed, not routed, and misses the clock at placement by 369 ps.

## Targets and results

Figures come from the runs named, recorded under `runs/`: the placement of commit 309af33 and the bench, coverage and
mutant runs of commits 9c35218 and 7f148af. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 33 ps setup uncertainty, on the placed design with ideal clocks.

| target (specification) | result | run |
|---|---|---|
| core clock 900 MHz (1.111 ns) | setup WNS -368.7 ps, TNS -48.9 ns in func and bist; not met | Head lookup in cycle 2 |
| register port 250 MHz, asynchronous | reg_clk setup slack +1,582 ps; crossings bounded by one clk period | Head lookup in cycle 2 |
| scan shift 100 MHz | setup slack +4,582 ps in shift | Head lookup in cycle 2 |
| hold, 8 ps uncertainty, slow and fast corners | -6.7 ps at the slow corner before the clock tree; fast corner not run | Head lookup in cycle 2 |
| port budgets, uncertainty, derates, modes func, shift and bist | constraints pass sign-off's early checks (lock, taps, sdc, constrained, exceptions) | `make early` |
| SLVT at most 28% of cells | 0% (one cell); 78.8% RVT, 21.2% LVT | Head lookup in cycle 2 |
| outline 2:1 at 52% utilization | 260 x 130 um, 49.9% placed; routed utilization not measured | Head lookup in cycle 2 |
| pin sides, fill bus at one height west and east, signals on M1 to M7 | all pass the floorplan check | `make check` |
| core clock skew 80 ps | not measured: no clock tree yet | |
| static IR drop under 3% at 1.25 x virus power | estimate 1.88% (VDD) and 1.82% (VSS) at an estimated 56 mW, so 2.35% at 1.25 x; sign-off's drop on the placed cells not run | Outline from the placed design |
| fetch access to prefetch request at most 8 cycles | 7 cycles | bench, latency run |
| one fetch access and one prefetch per cycle | 1000 fetches and 1000 prefetches per 1000 cycles | bench, virus run |
| about 47,000 standard cells | 62,551 synthesized at PQ_DEPTH 24 (12,788 scan flops); the planned size is corrected to the synthesized count | Head lookup in cycle 2 |
| bench, coverage and mutants | bench 16 of 16 items; lines 99.8%, branches 98.9% (commit 9c35218); mutants 25 of 30 (bar 26), control 17 of 20 (bar 14) (commit 7f148af) | signoff --only design,bench,coverage,mutants |

The drop figures are estimates on the floorplan database with the specification's macro power and an assumed spread of
the logic power. The SRAM views are typical only, and every timing figure that depends on them is an estimate in that
sense too.

## State

Closed:

- the specification, the interface, the design review with its later rows, and the integration notes (`doc/`)
- the RTL of every unit, at full size, and the reference model
- the testbench: all twelve runs pass, and coverage meets its bar
- the Murphi models of the register crossing and of the table copies, which pass and fail on each planted fault
- constraints for func, shift and bist, and the flow through detailed placement with scan stitched into 16 chains
- the grid's drop estimate on the floorplan, and the floorplan and scan check on the placed design

Open, each with its figure in `signoff/pending` or above:

- setup timing at placement, 313 ps short of the -56 ps bar; `runs/head_lookup.rst` lists the paths
- mutants: 25 of 30 caught against 26; the five survivors need better tests
- clock tree, routing, GDS, the hand-off views, the full `signoff run`, gate simulation, scan shift simulation and the
  four-state reset simulation are not built or run yet
- RTL freeze is not declared, so the outline of 260 x 130 um is not yet fixed

## Building and checking

The tools are the installed OpenROAD, Yosys with read_slang, Verilator, KLayout and rumur, the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`, and `signoff`, the project's sign-off command, which the project needs and does not
contain. Only `SIGNOFF PASS` from `signoff run signoff/ipf.toml` is a sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement, sign-off's early checks on the placed database, and the floorplan check with its planted faults (`.ci/run` installs what it calls and runs it) |
| `make place` | synthesis, floorplan, power grid, scan replacement, global placement, scan stitching and detailed placement into `build/flow/results` |
| `make ir` | the grid's static drop estimate on the floorplan database |
| `make check`, `make check-faults` | the floorplan and scan check on the placed design, and on a copy with planted faults |
| `make early` | `signoff run --early` on the placed database |
| `make model` | the Murphi models (outside CI, about four minutes) |
| `make picture` | the layout picture above |

Each stage writes a checkpoint and is redone only when the content of its inputs changes. `build/` may be a link to a
cache folder; everything in it is rebuilt from the committed files.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/` | the testbench with the project's SRAM models, the reference model, and the Murphi models in `model/murphi` |
| `constraints/` | the SDC of the modes func, shift and bist |
| `flow/` | the synthesis, floorplan, power grid, scan and placement scripts, with their settings in `flow/config.tcl` |
| `scripts/` | the project's own checks, the CI script and the picture script |
| `signoff/` | the sign-off configuration, the locked limits and the open items (`signoff/pending`) |
| `doc/` | the specification, the interface, the design review and the integration notes |
| `runs/` | the table of runs and the record of each run that decided something |
| `tests/` | test inputs the project writes (`tests/cases`) and the planted faults for sign-off (`tests/faults`) |
