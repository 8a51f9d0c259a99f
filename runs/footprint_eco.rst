Skew step before routing and a footprint-keeping ECO
===================================================

The last full pass (full_pass.rst) routed without a marker, but its ECO could not end: the skew step and setup repair
resized cells on the routed database, and the router's pass over the finished route, read back in the ECO's session,
took it to 9,424 markers. This run moves everything that changes a footprint ahead of detailed routing and keeps the
routed ECO to threshold voltage swaps, whose flavours share one layout. It rebuilds from an empty build cache with the
frozen RTL on the 264 x 132 um outline, at 8 threads through global routing and 14 for detailed routing.

Placement and the tree
----------------------

Synthesis, placement, the tree and hold repair repeat the last full pass exactly: placed -9.8 ps (TNS -0.08 ns),
after the tree's hold repair -8.4 ps (TNS -22.5 ps) and hold +14.8 ps.

Skew step on global-route parasitics
------------------------------------

The skew step first ran inside the global route's stage, after repair_design, with the parasitics estimated again
after each pass. The setup repair that followed stopped at once, twice::

    clock skew: 1749 changes (vt and size)
    [INFO RSZ-0099] Repairing 187 out of 1875 (10.00%) violating endpoints...
    [ERROR EST-0104] inconsistent parasitics state

The second try rerouted the changed drivers' nets with an incremental global route before each estimate, and ended
the same way. Short trials on the tree's database, each with a global route, an estimate and one pass of setup repair,
found the cause: 21 cells changed by replace_cell or by the database's swapMaster between the estimate and the repair
stop repair_timing on EST-0104, clock buffers and data buffers alike, with or without an incremental route between;
with no change, or with placement parasitics, the same repair runs. The step therefore has a stage of its own
(``flow/skew.tcl``, 4_3_skew), on a trial global route of the tree's database, and the global route stage starts from
its database in a new session.

The step took the skew over all clk sinks from 98.5 ps to 65.0 ps in four passes. The changes of the fifth pass
left 67.2 ps, and the step stops when a pass makes the skew worse, so it ended there with 1,742 changes of threshold
voltage and size::

    clock skew: pass 0, 374.0 to 472.5 ps, skew 98.5 ps
    clock skew: pass 1, 381.1 to 457.7 ps, skew 76.6 ps
    clock skew: pass 4, 397.9 to 463.0 ps, skew 65.0 ps
    clock skew: pass 5, 395.7 to 463.0 ps, skew 67.2 ps

Global route
------------

Setup read -112.7 ps before the stage's repair (the last full pass: -76.2 ps), because the slower early sinks moved
the capture of the paths into them. The setup repair now works to a 30 ps margin, for the 40.6 ps by which the last
extraction read worse than these parasitics, and reached +6.2 ps with 1,065 cells resized (127 up in size, 938 in
threshold voltage) and 165 buffers. Hold repair found 553 endpoints under its 15 ps margin and added only two
buffers, since the scan enables' hold, which the functional constraints leave free for this step (-46.7 ps at
u_fill_bus.stage_one_q[579]), cannot be met without their setup. Hold read +7.5 ps in func afterwards, against +9.7 ps
in the last full pass. The route has no overflow at 987 mm, and utilization is 52% (17,630 um2).

Detailed route, first try
-------------------------

Detailed routing started from this database at 14 threads. Its first iteration left 30,832 markers (the full pass:
31,177). The session ended during the second iteration, and the stop ended the run and the build cache with it, so
nothing after the global route's database was kept.

Second try
----------

The next session rebuilt from an empty cache. Synthesis, placement, the tree, hold repair and the skew step repeated
the first try exactly (skew 98.5 to 65.0 ps, 1,742 changes; hold +14.8 ps), and so did the global route's stage
with one added step: after the functional hold repair, the constraints of the shift mode were read and hold
repaired again, so that the scan paths from a flop's output to the next scan input get the stage's 15 ps margin
while their setup, at the shift clock, is free. Those paths held the worst hold (+7.5 ps), the routed ECO cannot
slow their RVT launch flops by threshold voltage, and the worst hold fell 9.4 ps from global-route parasitics to
extraction in the full pass. Setup and the route came out as in the first try (+6.2 ps, no overflow), but the
shift repair inserted nothing, and two fill-bus scan inputs stayed at 7.5 and 7.6 ps::

    u_fill_bus.stage_one_q[589] QN (fast corner, clock at 221.9 ps) -> u_fill_bus.stage_one_q[592] SI
    (clock at 264.4 ps, less 22.7 ps of reconvergence): 41.9 ps of clock-to-output, 0.1 ps of wire, +7.5 ps

The kit's delay cells are barred with the other small cells, and the global route's stage, unlike the hold stage,
had not freed them. A trial on this database, rerouted, with the delay cells freed still inserted nothing; it counted 46
endpoints under the margin, the worst at +6.5 ps. The stage therefore now frees the delay cells and then puts a delay cell of
its own in front of each scan input that repair leaves under the margin, the smallest of the kit's four that lifts
it to 25 ps (the margin and the expected fall to extraction), placed at its flop, within the incremental global
route. In the trial that took two cells (HB4 and HB3, to +28.6 and +25.3 ps) and the worst hold of the shift mode to
+15.05 ps.

The rerun of the global route's stage with both changes kept setup at +6.2 ps and the route as before (no overflow,
987 mm). With the delay cells free, the functional hold repair, which still times the scan enables, took their worst
from -46.7 to -8.9 ps, and resized 114 cells. In the shift mode two scan inputs stayed under the margin, and the new
step gave each an HB2 cell::

    scan input delay cells: 2
      si_hold_027100 HB2xp67_ASAP7_75t_R before u_fill_bus.stage_one_q[592]$_DFF_P_/SI, hold 31.1 ps
      si_hold_127101 HB2xp67_ASAP7_75t_R before u_fill_bus.stage_one_q[586]$_DFF_P_/SI, hold 31.9 ps

Hold in func then read +14.6 ps (first try +7.5 ps), and utilization stayed at 52% (17,643 um2). Detailed routing
started from this database at 14 threads; its first iteration took 18 minutes and left 30,994 markers.

Detailed route and the ECO
--------------------------

The router ended without a marker in 1 hour 42 minutes of its own (1 hour 48 minutes for the stage with the
extraction): 30,994 markers after the first iteration, 5,686, 3,871, 176, 4 and 3 after the next, and none after the
last; the peak memory was 38.7 GB. On the extracted parasitics, before the ECO, setup read -3.6 ps (TNS -12.8 ps,
five endpoints; the full pass: -40.6 ps and -0.94 ns), hold +0.4 ps (full pass +0.3 ps) and the skew over all clk
sinks 80.1 ps (373.6 to 453.7 ps; full pass 113.3 ps)::

    worst slack max -3.63
    tns max -12.83
    worst slack min 0.41
    clock skew: pass 0, 373.6 to 453.7 ps, skew 80.1 ps

The ECO's skew step made no change: each driver on the late side was already at the fastest flavour and each on the
early side at the slowest, and no parent drives only one side. Its setup repair, the resizer's threshold-voltage
swap alone, stopped the ECO at its first move on a segmentation fault inside the global router's incremental update
(grt::GlobalRouter::addDirtyNet, called from the database's swapMaster), which has no global route on the routed
database. A single replace_cell on the same database, tried alone, ran. The ECO now repairs setup with its own
swaps, as it does hold: on each path under the margin, the driver with the most hold slack above 10 ps takes the next
faster flavour. Five swaps took setup to +3.1 ps; hold stayed at +0.4 ps in func and +6.8 ps in shift, with nothing
to repair::

    setup by threshold voltage: pass 0, 5 endpoints under 0.0 ps, worst -3.6 ps, 5 swaps
    setup by threshold voltage: pass 1, 0 endpoints under 0.0 ps, worst 3.1 ps, 0 swaps
    hold by threshold voltage, func: pass 0, 0 violating endpoints, worst 0.4 ps, 0 swaps
    hold by threshold voltage, shift: pass 0, 0 violating endpoints, worst 6.8 ps, 0 swaps

Finishing, views and the first whole sign-off run
-------------------------------------------------

The finishing stage stopped once on its own report (report_cell_usage takes no redirection) and ran after that fix:
497,064 fillers, and on its extraction setup +3.1 ps, TNS 0 and hold +0.4 ps in func. The GDS (klayout from the
final DEF and the cells' layouts) and the views followed. ``RECORD=1 make signoff`` then ran sign-off and the
project's checks on them, the first whole run of either on this design. Sign-off's verdict::

    SIGNOFF FAIL ipf (not signed off): 26 passed; failed: rtl, clocks, electrical; not applicable: frozen, antenna,
    rebuilt, levels, record

Passed: lock, design, size, structure, bench (16 of 16), coverage, equiv (6 of 6), grid, lvs (7 of 7), mutants,
placement, gatesim (24 of 24), macros, drc (3 of 3), crossings (9 of 9), parasitics, slack (54 of 54), corners,
power (69.0 mW), ir, constrained, exceptions, sdc, routing, goals and faults. The failures, excerpted::

    FAIL  electrical   10 of 19 items passed
            fail slew/func/SS: 70 pins over; worst u_miss_tracker.g_entry[11].u_gate.u_cell_clone_6/SE 0.4576 ns
                 (at most 0.32)
    FAIL  rtl          4 of 6 items passed
            fail outputs: 1 of 689 outputs differ from the RTL: fetch_ready
            fail registers: 3218 of 13111 registers' next states differ from the RTL: u_expand.claimed[1][0], ...
            note: 569 registers of the RTL have no partner: u_expand.buf_size[1][3], ...
            note: 168 registers of the final netlist have no partner: u_expand.buf_delta[0][258], ...
    FAIL  clocks       17 of 24 items passed
            fail slew/func/TT: 65.746 ps (at most 60), u_history.range_copy[67]$_DFF_P_/CLK; 26 of 12913 pins over
            fail port_skew/func/TT/clk: 0.06143 ns (at most 0.05555), u_fill_bus.stage_one_q[4]$_DFF_P_/CLK at
                 0.3341, mean 0.2727; 11 of 1464 port registers over
            fail port_skew/func/FF/clk: 0.068909 ns (at most 0.05555), ...; 111 of 1464 port registers over

The rtl check's list of points not proved holds 316 registers proved to differ, 20 undecided and 2,902 unmatched,
with 737 registers on one side only. The final netlist equals the synthesized one and passes every bench run in gate
simulation, so the difference lies between the RTL and synthesis; its cause is not found. The electrical failure sits
on one BUFx16f of the scan enable's tree that drives 92 loads from y = 28 to 119 um with 67 fF of wire, among them
the clones of the miss tracker's clock gates, which the tree's stage makes after its repair_design; the global
route's stage repairs with the scan enable held constant.

Of the project's checks, scan shift (16 chains), reset_x, the SLVT share (2.8%), clock skew (59.1 ps within 80 ps)
and the drop at 1.25 times the virus power (2.58% and 2.37%) passed. Two failed on the finished database for
reasons of their own: the floorplan check counted the fillers into the utilization (93.6%), and the planted scan
faults could not find the scan ports, whose names are escaped in the placed database and plain in the finished one.
Both were fixed, the floorplan check with a planted utilization fault of its own (53.00%, fails), and every row that
failed was listed in the open items.

Second sign-off run
-------------------

``make signoff`` again on the same build (nothing was rebuilt), with the three failing checks in the open items and
the two own checks fixed, ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN ipf (not signed off): 27 passed; open: rtl, clocks, electrical; not applicable: frozen, antenna,
    rebuilt, levels
    signoff: 8 passed, 0 failed

The floorplan check passed at 52.00% of the core (17,643 um2, 497,064 fillers not counted), and every planted fault
of the project's checks failed as expected.

What the next route needs, from this run: a repair_design with the scan enable free after the clock gates' clones
exist (electrical), the clock pins' slew and the port registers' skew at the typical and fast corners read and
repaired in the tree's and the skew step's stages (clocks), and the cause of the rtl check's differences, which lies
between the RTL and synthesis, found first on the synthesized netlist, which needs no route.
