Comillan-IPF Status and History
===============================

Comillan-IPF has four releases of one design. Release 1.0 is the first, release 1.1 is a new gate netlist and layout
of the same RTL, release 1.2 is a functional ECO on release 1.1's final database that changes two register values,
and release 1.3 is release 1.2's function from the mended RTL, on a new layout. Each release is built by checking out
the commit of its signed-off build, which its section below names, and running make.

Release 1.3
-----------

The RTL of releases 1.0 to 1.2 declared the expander's ``candidate`` with six bits and drove two, and its request
choice read all six. In RTL simulation from random or unknown start values a destination lookup could be loaded with
no candidate, and its result replaced the size of a waiting hit's destination (*Comillan-IPF Design Review*, row
C-20). Synthesis tied the four bits to zero, so the netlists of those releases behave as the mended RTL. The mended
RTL synthesizes to 63,768 cells against 63,724, so the base design was rebuilt from synthesis with the flow unchanged,
and release 1.2's ECO was applied to the new base. Release 1.3 has release 1.2's function, ports and ID
(0x4950_4602). The base, built by ``make views``, has release 1.1's function and is signed off as the ECO's start.

The release 1.3 run (*Release 1.3 run*) built both in a fresh clone of commit b5ae960 with an empty build folder.
``RECORD=1 make base-signoff`` ended ``SIGNOFF PASS ipf: 30 passed`` and ``RECORD=1 make eco-signoff`` ended
``SIGNOFF PASS ipf-eco: 31 passed``, with the project's 13 own steps passing on each final database, and ``signoff
run --release`` on the same databases ended ``SIGNOFF PASS ipf: 31 passed`` and ``SIGNOFF PASS ipf-eco: 32 passed``.
The rtl check proved each final netlist equal to its RTL. The README gives the figures.

Release 1.2 is superseded by release 1.3. The ECO's scripts and patches in eco/ are the same for both, and the
commits of each release's build are in the README's table of releases.

Release 1.2
-----------

Release 1.2 changes two register values and nothing else in the function, the ports or the layout's placement. After
a core reset CONTROL reads 0x0000_0002 (learn_enable set, pf_enable clear), so that the table trains from reset and no
prefetch request leaves the block until software sets pf_enable, and ID reads 0x4950_4602. Boot software must write
CONTROL after STATUS shows the table initialized (*Comillan-IPF Interface*, section Boot sequence).

The change is an ECO on release 1.1's final database. Release 1.1's RTL and flow scripts are unchanged and still build
its database. The RTL, bench and model changes are patches in eco/, applied to a copy in build/eco/source.
eco/release_1_2.tcl adds eight gates and routes their 22 nets globally, and eco/route.tcl routes them in detail with
every other net held as it is. Where the router leaves markers against held shapes, the held nets beside them are
routed again in a further round (two in release 1.2). signoff/ipf_eco.toml signs the ECO off against the same limits.
Its [frozen] table holds release 1.1's ports, pins, outline, placement and clock tree, and its goals bound the change
(8 cells added, 24 nets rerouted, none moved, removed or resized).

The first sign-off of the ECO, ``RECORD=1 make eco-signoff`` at commit b75e42d, ended ``SIGNOFF PASS ipf-eco: 31
passed``, but the project's own steps passed 11 of 12 there, because BIST in gate simulation had compiled release
1.1's bench (fixed at 7d69fa9), and the ECO had started from a release 1.1 database that make had not rebuilt. The
release 1.2 clean run (*Release 1.2 clean run*) rebuilt release 1.1 from synthesis in a fresh clone of commit 10dceeb
with an empty build folder, applied the ECO to it and ran ``RECORD=1 make -j2 signoff``. Release 1.1 reproduced its
release build exactly and ended ``SIGNOFF PASS ipf: 30 passed``, release 1.2 ended ``SIGNOFF PASS ipf-eco: 31
passed``, and the 12 own steps passed on each final database. ``signoff run --release`` on the same databases
ended ``SIGNOFF PASS ipf: 31 passed`` and ``SIGNOFF PASS ipf-eco: 32 passed``. The README gives the figures.

Release 1.1
-----------

Release 1.1 was signed off at commit 8b7dfd7 (tag release-1.1 where present). The release 1.1 run (*Release 1.1 run*)
built the flow from synthesis in a clean checkout with an empty build folder. Its release build then rebuilt that
folder from the skew step with each synchronizer's stages moved together (commit f8023d0), and from the ECO onward
with hold repaired to 9 ps by launch clock (commit 63e8efd). On it ``RECORD=1 make signoff`` at commit 8b7dfd7 ended
``SIGNOFF PASS ipf: 30 passed`` with signoff/pending empty, ``signoff run signoff/ipf.toml --release`` ended
``SIGNOFF PASS ipf: 31 passed``, and the project's 12 own steps passed. The routed design fills 51.79% of the core,
under the 52% of the frozen outline (52.49% in release 1.0).

The RTL, the bench, the ports and the outline are those of release 1.0, and the gate netlist and the layout are new:

- The scan chains are ordered by clock leaf after the tree, with each chain's ends and length kept, so test patterns
  must come from this release's netlist.
- The tree's buffers are held out of the tree stage's setup repair.
- Hold delay at the global route goes on the short paths' own branches where the shared data input has no setup room.
- The skew step keeps each synchronizer's stages within 10 um.
- The routed ECO repairs setup to 5 ps and hold to 9 ps, and slows a launching clock branch where a hold path has no
  slower cell.

*Comillan-IPF Design Review*, rows C-11 to C-15, gives the causes.

.. image:: ipf_placed.png
   :width: 600
   :alt: Placed design of release 1.1

The placed design on 264 x 132 um (the release 1.1 run, ``make picture``) shows each unit's registers in its own colour
and the other cells in grey. The macro row runs across the middle, with the miss tracker (yellow) to the west, the
history (green) across the north, and the expander (blue) and the prefetch queue (orange) to the north-east. The update
engine (purple) lies south of the row. The registers and counters (teal), the BIST engine (navy) and the register port
(brown) are in the south-east, and the fill bus's two columns (dark red) stand on the west and east edges. The routed
picture (``make picture-routed``) shows the signal layers M2 (grey) to M7 (purple) from the final GDS, without the
grid's M8 and M9 straps.

Release 1.0
-----------

Release 1.0 is commit e000290 (tag release-1.0 where present), and it stays buildable from that commit. Its figures
are in *Release run*.

Results of release 1.1
----------------------

The figures come from the release build of the release 1.1 run (*Release 1.1 run*, section The release build, with
the sign-off figures in runs/signoff.csv), signed off at commit 8b7dfd7, except where a row names another run. Timing
is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 33 ps setup uncertainty, and hold at the slow, typical and
fast corners with 8 ps. The SRAM views are typical only, so every figure that depends on them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 24 54 22

   * - target (specification)
     - result
     - run
   * - core clock 900 MHz (1.111 ns)
     - Met at +6.1 ps, TNS 0, on extracted parasitics after the ECO (-13.6 ps before it, 12 threshold-voltage swaps
       for setup). Sign-off's setup items pass in func, shift and bist at every corner.
     - release 1.1 run
   * - hold, 8 ps uncertainty, every corner
     - Met at +9.2 ps (FF), +15.0 ps (TT) and +19.0 ps (SS) in func, shift and bist (+8.5 ps in release 1.0). The ECO
       took the FF figure from +5.3 ps by slowing one launching clock branch (two swaps).
     - release 1.1 run
   * - register port 250 MHz, asynchronous
     - reg_clk paths meet setup and hold, and the crossings pass sign-off's crossings check on the final netlist.
     - release 1.1 run
   * - scan shift 100 MHz
     - All 16 chains shift at 10 ns on the final netlist in simulation (13,004 flops, 1,120 cycles), and setup and
       hold in shift pass.
     - scripts/scan_shift.sh and sign-off, release 1.1 run
   * - port budgets, uncertainty, derates, modes func, shift and bist
     - Sign-off's sdc, constrained and exceptions checks pass.
     - release 1.1 run
   * - slew at most 0.32 ns, capacitance, fanout
     - Met at every corner, worst 0.3185 ns at the slow corner (_073420_/A).
     - release 1.1 run
   * - clock-pin slew at most 60 ps at TT
     - Met at 52.0 ps (u_table_ctrl.rd2_valid). u_reg_reset.first_q, 61.5 ps in the first build, sits beside its
       second stage (design review C-15).
     - release 1.1 run, sign-off's clocks check
   * - port registers within 5% of the period (55.6 ps) of their mean
     - 26.1 ps (SS), 32.4 ps (TT) and 37.6 ps (FF), against 28.5, 32.2 and 38.3 ps in release 1.0
     - release 1.1 run, sign-off's clocks check
   * - core clock skew 80 ps
     - 50.8 ps (SS) and 48.8 ps (FF), against 60.7 and 55.4 ps in release 1.0, over all 13,014 registers and 9 macros,
       on extracted parasitics
     - release 1.1 run, scripts/clock_skew.tcl
   * - SLVT at most 28% of cells
     - 3.3% of 74,999 cells
     - release 1.1 run, scripts/vt_share.tcl
   * - outline 2:1 at 52% utilization
     - 264 x 132 um, fixed at RTL freeze. Met at 51.79% of the core (17,570 um2 of cells, taps and macros), against
       52.49% in release 1.0.
     - release 1.1 run, scripts/check_floorplan.tcl
   * - pin sides and order, fill bus at one height west and east, signals on M1 to M7
     - pass
     - release 1.1 run, scripts/check_floorplan.tcl
   * - static IR drop under 3% at 1.25 x virus power
     - 2.59% (VDD) and 2.38% (VSS), from 13.04 and 11.97 mV at the virus power. The map is doc/ipf_ir_map.png, and
       sign-off's ir check passes.
     - release 1.1 run, scripts/ir_scaled.py
   * - no timing given up to the grid
     - Func setup +1.2 ps with the final grid against -19.9 ps with the macro row's grid at the core pitches, on
       global-route parasitics (*Timing with and without the macro row's extra grid*).
     - closing run's placement
   * - no control output unknown after reset
     - Pass on the final netlist and on the RTL, with 6 of 6 control outputs known from the cycle after reset.
     - scripts/reset_x.sh, release 1.1 run
   * - BIST passing on the final netlist
     - All nine macros tested, 5,120 accesses each, STATUS 00000005. The stuck bit fails ways 0 to 7 (STATUS
       000007fd), as in RTL.
     - scripts/bist_gate.sh, release 1.1 run
   * - fetch access to prefetch request at most 8 cycles
     - 7 cycles
     - bench, latency run
   * - one fetch access and one prefetch per cycle
     - 1000 fetches and 1000 prefetches per 1000 cycles
     - bench, virus run
   * - about 47,000 standard cells
     - 63,724 synthesized (13,014 flops). The planned size is corrected to the synthesized count.
     - release 1.1 run
   * - bench, coverage and mutants
     - Bench 16 of 16 items (12 runs), lines 99.8%, branches 98.95%, mutants 29 of 30 (bar 26) and in control logic
       19 of 20 (bar 14).
     - release 1.1 run
   * - gate simulation
     - Every bench run passes on the synthesized and the final netlist (24 of 24).
     - release 1.1 run
   * - equivalence
     - The final netlist equals the synthesized one (6 of 6) and the RTL (689 of 689 outputs, 13,014 of 13,014
       registers).
     - release 1.1 run
   * - power at the virus and a typical workload
     - 69.8 mW at SS at the virus, 49.0 mW of it in the macros (estimate), and 62.3 mW at the bench's random run with
       fill-cycle data on the fill bus, against 69.8 and 62.2 mW in release 1.0. Leakage is 1.78 mW.
     - release 1.1 run, scripts/power_groups.py, signoff/ipf_typical.toml

State of the work
-----------------

Closed
~~~~~~

- The specification, the interface, the design review with its closure rows C-1 to C-15, and the integration notes
  for hand-off.
- The RTL of every unit at full size, and the reference model. The register crossing's request level has its reset,
  and the expander keeps only each slot's significant delta bits, both with their reasons (RTL freeze, below).
- The testbench. All twelve runs pass, coverage meets its bar, and the mutant check catches 29 of 30, and 19 of 20 in
  control logic. The two survivors (way 2's mode-1 decode with a mode bit stuck, and the looked-up bit of the lookup
  copy) cannot change any output that a write can reach, as *Closing run* explains. The bench and the reference model
  are locked for release 1.1 and did not change.
- The Murphi models of the register crossing and of the table copies.
- Constraints for func, shift and bist, and the flow from synthesis to GDS and the hand-off views, one script per
  stage. It was rebuilt from synthesis in a clean checkout in the release 1.1 run, and from the skew step in its
  release build (detailed routing 1 hour 59 minutes at 11 threads).
- Utilization at 51.79% of the core on the frozen outline (52.49% in release 1.0). The scan chains are ordered by
  clock leaf after the tree, which took the hold cells from 476 to 227 um2.
- Clock-pin slew. The register port's reset synchronizer had its first stage 99 um from its second and its clock pin
  at 61.5 ps at TT in the first build. The skew step now keeps each synchronizer's stages within 10 um
  (scripts/check_synchronizers.tcl, design review C-15), and the worst pin is 52.0 ps.
- Hold at FF, at +5.3 ps before the release build's ECO on u_mbist.fail_addr_q[7], whose path had no slower flavour.
  The ECO now slows the launching flop's clock buffers in such a case, to +9.2 ps.
- The two miss-tracker endpoints that the scan-order experiment left under the global route's setup margin.
  u_miss_tracker.expiring[10] was fixed by the short-branch step (C-13). u_miss_tracker.search_limit[14] stays at
  +14.9 ps at the release build's global route (+16.4 ps in the first), held back by clock skew against it, and is
  +14.2 ps extracted.
- Equivalence of the final netlist with the RTL and with the synthesized netlist, the clock tree's skew and the port
  registers' skew, setup and hold in every mode and corner, slew, IR drop at 1.25 times the virus power, DRC, LVS and
  routing.
- Power at the virus and at a typical workload (signoff/ipf_typical.toml, *Comillan-IPF Integration Notes*, section
  Power).
- The project's 12 own steps on the release build's final database, run by ``make signoff`` after its sign-off: scan
  shift, the four-state reset simulation of the netlist and of the RTL, BIST in gate simulation, the SLVT share, clock
  skew, the synchronizer stages, the floorplan check, the IR map, the views' read-back and the planted faults.
- The hand-off views. LEF, Liberty at SS, TT and FF, and each mode's SDC are committed under views/ and compared with
  the rebuilt ones by sign-off. The netlist, SPEF and GDS are built by ``make views``, and scripts/read_views.py reads
  the views back.
- BIST in gate simulation on the final netlist, with the stuck-bit fault caught there (``make bist-gate`` and
  ``make bist-faults``).
- The project's own checks, each seen to fail on a planted fault: scan shift, the four-state reset simulation of the
  netlist and of the RTL, the SLVT share, clock skew, the synchronizer stages, the floorplan and scan check, the IR
  map, the views' read-back and BIST.
- CI from a clean clone with an empty HOME. It ended ``ci: 5 passed, 0 failed`` in 16.2 minutes at commit 8b7dfd7,
  beside the release build's sign-off, and ``ci: 6 passed, 0 failed`` at commit b75e42d with the release 1.2 ECO's
  function checks added (lock, design, bench, coverage and mutants on the patched copy). Alone on the machine, at
  commit 59cc24c, it ended ``ci: 6 passed, 0 failed`` in 1,088 s (18.1 minutes), under the 20 minutes it aims at. With
  the expander test and the undriven check added, at commit 3f99666, it ended ``ci: 11 passed, 0 failed`` in 16
  minutes 58 seconds alone, and at commit 897080c in 15 minutes 5 seconds alone. With the source search bench and its
  planted fault added, it ended ``ci: 14 passed, 0 failed`` in 1,186 s at commit 4e35107, and ``ci: 15 passed, 0
  failed`` in 1,142 s (19.0 minutes) alone at commit 9a64f7c, with the benches beside the flow.

- Both releases rebuilt from synthesis and signed off in one run (*Release 1.2 clean run*, commit 10dceeb), with the
  12 own steps passing on each final database and release 1.1 equal to its release build.
- The expander's undriven candidate bits (C-20), mended in the RTL and caught by ``make expand-wait`` and by the
  undriven check (scripts/undriven.sh), both in CI and each seen to fail on the RTL before the mend. The undriven check
  also runs in the own steps on each release's RTL, which are 13 from release 1.3 on.
- The four-state reset check runs the boot sequence and fails when no prefetch request left the block (C-21); 4
  prefetch requests on the netlist and the RTL of the base and of release 1.3.
- The base rebuilt from synthesis of the mended RTL and release 1.3 on it, both signed off (*Release 1.3 run*).
- The ECO route's neighbours found by query, with the goal on rerouted nets set from that query before the run, and
  the 0.8 ps of release 1.2's setup read path by path.
- The fill's source search when valid heads are old enough but none of them is looked up (C-22), checked by ``make
  source-fallback`` on the RTL of the base and of release 1.3 and seen to fail on the planted fault in all 9
  simulations (*Fill Source Search Bench*). Both run in CI. The RTL is unchanged.

Open
~~~~

signoff/pending is empty. These items stay open:

- The ECO's detailed routing holds every other net and puts its shapes near the ECO in as obstructions, which
  carry no end of line, and the router cannot move them. Where it leaves markers, the held nets beside them are routed
  again in a further round, and the stage fails after three rounds. A fault that the router does not mark is found
  only by sign-off's routing check.
- The bench of releases 1.2 and 1.3 does not sweep a CONTROL write against the end of initialization. It accepts either outcome
  where the interface leaves a core reset across a CONTROL write free, and it infers from the 8-cycle latency limit
  that a hit reached the expander before the boot write (*Release 1.2 run*, section The bench).
- Correlation of the global route with extraction is a listed miss. On the first build of the release 1.1 run the
  core skew agrees within 1 ps at the slow corner and 8 ps at the fast one, but of the 20 worst setup endpoints
  extracted only 14 lie within 10 ps of the global route's figure, and on the release build only 1 (mean -35.4 ps,
  largest -59.6 ps at a macro's address input). A fit of each layer's resistance and capacitance brought the address
  inputs within 3 ps but made others up to 27.5 ps pessimistic, so the flow keeps the kit's layer RC. On the worst
  path read on both sides, the macro's clock arrives 24.4 ps earlier extracted (shorter routed clock wire), and the
  address net's drivers see 23 to 31% more load extracted. The flow's parasitics are not changed for it (*Release 1.1
  run*, sections Global route against extraction and The release build).
- The miss tracker's search_limit register is held back by clock skew against it, and useful skew on the search
  gate's branch, at that cause, is not tried. In the release 1.3 run search_limit[15] is the one negative endpoint at
  the global route (-3.6 ps), repaired by the ECO's threshold-voltage swaps.
- ``make source-fallback`` makes heads without the looked-up bit only during initialization, never by a lookup
  refused a slot, makes each pair on a source that its size request has already allocated, and never has the
  destination in the table.
- ``make expand-wait`` catches the undriven bits on 7 of its 8 random starts (seed 4 starts them at zero), and its
  case wait31_behind passes on the faulty RTL in both simulators. The four-state run and the undriven check catch
  them.
- The ECO's setup, hold and slew repairs are threshold-voltage swaps of the ECO's own, because the resizer's swap on
  the routed database stopped on a segmentation fault in the global router's incremental update.
- Sign-off counts each macro's kit Liberty power and adds the limits' macro power on top, so the IR figure rests on
  more macro current than the specification's.
- A fill-bus pattern that toggles more bits than random data draws more than the virus (73.7 mW with the bench's
  usual pattern on the closing run's layout). The 1.25 times margin of the IR target covers it.
- flow/scan_replace.tcl and flow/scan_stitch.tcl keep their own copies of the synchronizer patterns' check and the
  clock port walk, and the stitch step's removal of unloaded cells has the same shape as the scan order's. They were
  left as they are so that the placed database stays that of release 1.0.

RTL freeze
----------

The RTL was frozen as of commit 5fc255f, with the outline of 264 x 132 um that gave 52% on the globally routed design
of the time. Two changes followed, each with its reason from a check. The rtl check of the footprint ECO run found 322
of the expander's buf_delta registers to be copies of each slot's top bit, which synthesis merged and the check could
not pair. The buffers now keep the 97 significant bits of each (commit d62bcda). The four-state simulation of the RTL
left reg_ack unknown after reset, because the register crossing's request level had no reset. reg_rst now clears it
while core-ready is seen low, which in two-valued logic changes nothing (commit d215bab). Later RTL changes need a
reason from a report, a review or a failing test.

Make targets and own checks
---------------------------

The tools are the installed OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and rumur, the ASAP7
platform in $FLOW_HOME/platforms/asap7, and ``signoff``, the project's sign-off command, which the project needs and
does not contain. Only ``SIGNOFF PASS`` from ``signoff run signoff/ipf.toml`` (the base) or
``signoff run signoff/ipf_eco.toml`` (release 1.3) is a sign-off.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - command
     - what it does
   * - ``make ci``
     - The test command. It runs ``signoff run --only lock,design,bench,coverage,mutants`` for the base and for the
       ECO's patched copy, ``make expand-wait``, ``make source-fallback`` and the undriven check on both, the planted
       faults of the source search bench and of the undriven check, the flow through detailed placement, sign-off's
       early checks on the placed database, and the floorplan check with its planted faults. The RTL benches run in
       two chains beside the flow. ``.ci/run`` installs what it calls and runs it.
   * - ``make place``
     - Synthesis, floorplan, power grid, scan replacement, global placement, scan stitching and detailed placement into
       build/flow/results.
   * - ``make gds``
     - The clock trees, hold repair, the skew step, global and detailed routing, the ECO, finishing and the GDS.
   * - ``make views``
     - The hand-off views in build/flow/results/views: GDS, abstract LEF, Liberty at the slow, typical and fast
       corners, final netlist, SPEF and each mode's SDC. views/ holds the committed copies of the small ones.
   * - ``make signoff``
     - Rebuilds what has changed through the GDS and views, runs ``signoff run signoff/ipf.toml`` and the project's
       own checks (scripts/signoff.sh), and runs ``make eco-signoff``. With ``RECORD=1`` it renews runs/signoff.csv, and with ``RELEASE=1``
       sign-off applies the release bars.
   * - ``make ir``
     - The grid's static drop estimate on the floorplan database.
   * - ``make check``, ``make check-faults``
     - The floorplan and scan check on the placed design, and on a copy with planted faults.
   * - ``make skew``, ``make skew-faults``
     - Core clock skew on the final database, and the same check failing on the placed database, which has no tree.
   * - ``make synchronizers``
     - Each synchronizer's stages within 10 um of each other on the final database.
   * - ``make bist-gate``, ``make bist-faults``
     - BIST in gate simulation on the final netlist with and without the stuck bit, and the check failing when its
       fault plants nothing.
   * - ``make early``
     - ``signoff run --early`` on the placed database.
   * - ``make expand-wait``
     - The expander's destination windows on the RTL (tests/cases/expand_wait), in Verilator from eight random
       starts and in four-state Icarus on the RTL as Yosys elaborates it.
   * - ``make source-fallback``, ``make source-fallback-faults``
     - The fill's source search on the RTL (tests/cases/source_fallback), seven cases in Verilator from eight random
       starts and in four-state Icarus, and the same bench on the RTL with tests/faults/source_fallback_found.patch,
       which must fail in every simulation.
   * - ``make eco-source``
     - Release 1.3: the copy of the RTL, bench and model in build/eco/source with the patches in eco/ applied, and
       build/eco/design.json.
   * - ``make eco-final``, ``make eco-gds``, ``make eco-views``
     - Release 1.3: release 1.2's ECO on the base's final database (eco/release_1_2.tcl, eco/route.tcl), then the
       base's finishing, GDS and view stages on it, into build/eco.
   * - ``make eco-signoff``
     - Release 1.3: ``signoff run signoff/ipf_eco.toml`` and the project's own checks on the ECO's database.
       ``make signoff`` runs it as well as the base's.
   * - ``make model``
     - The Murphi models (outside CI, about four minutes).
   * - ``make picture``, ``make picture-routed``
     - The layout pictures, from the placed DEF and the final GDS.

The project's own checks are scripts/scan_shift.sh (all 16 chains shifted at 10 ns in Icarus), scripts/undriven.sh
(every bit that the elaborated RTL reads has a driver), scripts/reset_x.sh
(four-state reset simulation of the netlist and, with RTL=1, of the RTL), scripts/bist_gate.sh (BIST on the final
netlist in Verilator), scripts/vt_share.tcl, scripts/clock_skew.tcl, scripts/check_synchronizers.tcl,
scripts/check_floorplan.tcl, scripts/ir_scaled.py (the drop at 1.25 times virus power, with its map) and
scripts/read_views.py. tests/cases/own_check_faults.sh plants a fault for each of those on the database and expects
it to fail, and tests/cases/undriven_faults.sh does so for the undriven check. The RTL benches share
tests/cases/ipf_harness.svh and run under scripts/rtl_case.sh.

scripts/power_groups.py and scripts/virus_tables.sh give the virus workload's power by group and its table accesses.
``signoff run signoff/ipf_typical.toml --only power --out build/flow/power_typical`` gives the power of a typical
workload (the bench's random run with ``+fbus_fill_data``), which scripts/power_groups.py splits the same way.
scripts/area_classes.tcl splits a database's area into logic, flops, clock gates, clock tree, hold cells, port and
repair buffers, taps and macros.

The parasitics' correlation uses three scripts. scripts/correlation_route.tcl routes a global-route database briefly
for an extraction of its own. scripts/rc_correlation.tcl writes each setup endpoint's slack and each net's wire by
layer under the global route's estimate (``PARASITICS=global_route``, with the layer RC of ``RC_FILE``) or under a
SPEF, and scripts/rc_correlation.py compares two such sides and fits each layer's resistance and capacitance.
``SKEW_PARASITICS=global_route`` has the clock skew check read the global route's estimate.

The detailed router runs at 11 threads (``ROUTE_THREADS``), the other stages at 8 (``FLOW_THREADS``). Each stage
writes a checkpoint and is redone only when the content of its inputs changes. Settings of the stages up to placement
are in flow/config.tcl, those of the clock tree and later in flow/config_back.tcl. build/ may be a link to a cache
folder, and everything in it is rebuilt from the committed files.

Repository
----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - folder
     - contents
   * - rtl/
     - the RTL, one module per file
   * - tb/, model/
     - the testbench with the project's SRAM models, the scan and gate-level benches of the own checks, the reference
       model, and the Murphi models in model/murphi
   * - constraints/
     - the SDC of the modes func, shift and bist
   * - flow/
     - one script per stage from synthesis to the views, with their settings
   * - scripts/
     - the project's own checks, the CI and sign-off scripts and the picture script
   * - signoff/
     - the sign-off configurations of the base (ipf.toml) and of release 1.3, the ECO on it (ipf_eco.toml), the locked
       limits and the open items (signoff/pending)
   * - eco/
     - release 1.2's function change: the RTL, bench and model patches and the ECO's scripts on the base's final
       database, which give release 1.3
   * - views/
     - the hand-off views that sign-off compares with the rebuilt ones, release 1.3's in views/eco (generated, see
       views/README.rst)
   * - doc/
     - the specification, the interface, the design review, the integration notes and this page
   * - runs/
     - the table of runs and the record of each run that decided something
   * - tests/
     - test inputs and benches the project writes (tests/cases) and the planted faults (tests/faults)
