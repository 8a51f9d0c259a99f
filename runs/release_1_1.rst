Release 1.1 run
===============

Release 1.0 (release_run.rst) routed to 52.49% of the core against the 52% at which the outline was fixed. The excess
was hold delay cells on scan links between flops of different clock leaves (scan_order.rst). This run brings the scan
order by leaf onto main, fixes the two miss-tracker endpoints that the experiment left under the global route's setup
margin, measures how far the global route's parasitics stand from the extracted ones, and rebuilds from synthesis in
a clean checkout with an empty build folder.

Scan order by leaf
------------------

``flow/scan_order.tcl`` was written again from the experiment's record and runs inside the tree stage, after the
clock gates are balanced and before setup repair. The tree stage holds the 2,215 buffers and inverters that drive
clock nets out of its setup repair. Driver lookup, the clock port walk, the synchronizer patterns and the chain walk
are defined once in ``flow/netlist.tcl``, which the tree stage, the skew step, the ECO, the floorplan check and the
scan shift check share. The stage reproduced the experiment's second run figure for figure::

    scan order: window 64, 8465 scan inputs moved, 58 cells removed
    scan order: links across leaves 8847 before, 2792 after; scan wires 38925 um before, 51403 um after
    setup repair: 2215 buffers and inverters of the tree held
    func: setup WNS -5.0 ps, TNS -23.8 ps; SLVT 2.9% of cells

The hold stage ended at -5.7 ps setup, +12.6 ps hold and 17,532 um2, and the skew step at 57.1 ps of core skew (66.5,
46.1 and 57.1 ps over its passes) with the port registers within 22.9 ps (SS) and 20.7 ps (FF) of their mean.

The two miss-tracker endpoints
------------------------------

The experiment left ``u_miss_tracker.expiring[10]`` at +4.8 ps and ``u_miss_tracker.search_limit[14]`` at +16.4 ps
at the global route, under its 30 ps setup margin. The first was read on this run's databases.

On the hold stage's database, on placement parasitics, the endpoint has +62.4 ps of setup and +20.8 ps of hold, and
no delay cell. At the global route the functional hold repair puts ``hold24135`` (HB4xp67) on its data input, and
the long path pays its 81.8 ps::

    u_tracker.time_q[0]/QN .. _097080_/Y (OR4x1) .. _097082_/Y (AND4x1) 1382.2
    hold24135/Y (HB4xp67)                                         81.8  1463.9
    u_miss_tracker.expiring[10]/D                                           slack 4.8 ps (SS)

The short path that the cell serves starts at the entry's own time stamp, ``g_entry[10].stamp[14]``, under the
entry's gated clock, which reaches its flops at 209.6 ps at the fast corner against 269.2 ps at the endpoint. It runs
through ``_097079_`` (OAI22x1), the same OR4x1 and AND4x1, with +59.9 ps of hold behind the delay cell. The stamp bits
join the long path in the last two gates, so a cell on the data input delays both.

The global route's stage now runs a step of its own ahead of the functional hold repair (``flow/hold_branch.tcl``).
An endpoint under the hold margin whose setup slack is less than the margin and the largest delay cell's 85 ps gets
its delay on the short path's own branch: walking back along its shortest path from the endpoint, the first input
whose setup slack has room for the delay. A round adds the smallest cell that lifts the endpoint to 25 ps of hold, or
the largest that the branch's setup slack allows, and the next round takes the next branch. What is left goes to the
repair as before. The scan-input delay cells use the same insertion.

Three tries preceded the step as it stands, each judged at the global route:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - try
     - result
   * - endpoints chosen by the room for the needed delay (2.5 times the hold shortfall), refreshed from the global
       route between cells
     - no endpoint chosen, since the shortfall was small, and the repair put the same 82 ps cell on
       ``expiring[10]``'s data input
   * - endpoints chosen by the room for the largest cell, refreshed from the global route
     - the stage stopped on ``[ERROR EST-0104] inconsistent parasitics state`` at the first refresh
   * - the same, sized on placement parasitics as the scan-input step is
     - 8 endpoints, 11 cells; ``expiring[10]`` at +23.3 ps, but two cells on the inverter before
       ``expiring[8]``'s data input, judged on the optimistic placement parasitics, took it to -37.8 ps and
       ``expiring[6]`` to -27.2 ps

The step as it stands holds each endpoint's setup to the global route's estimate through the difference between the
two estimates, read before the first cell, and a branch needs room for at least 40 ps. In this run it found 8
endpoints and placed 15 cells on their short branches (11 HB1 to HB3, 4 HB4), all 8 reaching the target; the
functional hold repair that follows found 142 endpoints under the margin, against 150 before the step. At the global
route ``u_miss_tracker.expiring[10]`` has +26.6 ps or more (it is no longer among the five worst), and the worst
endpoint is ``u_miss_tracker.search_limit[14]`` at +16.4 ps.

That endpoint needs no hold cell. Its long path runs 30 levels from ``u_miss_tracker.fill_line[27]`` through the
search limit's adder, nearly all of it SLVT already, and the clocks work against it: the launching flop sits under the
fill gate's clone with a balance buffer ahead of it, at 424.3 ps, and the capturing one under the search gate's
clone at 360.7 ps, 63.6 ps earlier. Useful skew on the search gate's branch is the fix at that cause; it was not tried
in this run. The extracted slack of the endpoint came out at +16.8 ps, 0.4 ps above the global route's figure, so
it did not limit the run.

Global route against extraction
-------------------------------

In release 1.0 setup fell from +26.5 ps at the global route to -14.3 ps on extracted parasitics, and the core skew rose
from 52.4 ps at the skew step to 82.4 ps before the ECO. This run's route was compared net by net and endpoint by
endpoint with its global route: ``scripts/rc_correlation.tcl`` on the global-route database with the kit's layer RC
(the flow's setting in this run) and on the routed database with its extraction (``5_2_route.spef``, OpenRCX with
the kit's rules, before the ECO), ``scripts/clock_skew.tcl`` on both, and ``scripts/rc_correlation.py`` to compare
them. The routed wire is 16% shorter than the global route's, most of all on M2 (0.66) and M3 (0.77), where the
global route counts whole GCells; the extracted capacitance is 2.5% under the estimate and the resistance 14% under
it, so the shorter wire and the extractor's higher capacitance per um nearly cancel:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - nets
     - wire, global route / routed
     - capacitance, estimated / extracted
     - resistance, estimated / extracted
     - count
   * - clock
     - 60,655 / 46,964 um (0.77)
     - 9,253 / 8,160 fF (0.88)
     - 2,738 / 2,213 kohm (0.81)
     - 2,674
   * - signal
     - 932,123 / 786,084 um (0.84)
     - 149,413 / 146,496 fF (0.98)
     - 36,964 / 31,882 kohm (0.86)
     - 73,064

The clock tree's insertion is about 22 ps shorter extracted (the earliest register at 401.5 ps against 379.4 ps at
the slow corner, the macros 23 to 25 ps earlier), but it moves nearly as one: the core skew read by the project's
check is 73.1 ps at the global route and 72.1 ps extracted at the slow corner, and 54.6 and 62.6 ps at the fast
corner. Over all 27,355 setup endpoints the median moves by +2.9 ps (10% of them by -8.3 ps or more, 10% by +19.6 ps
or more). The largest moves are on the macros' address inputs and on ``u_miss_tracker.search_dest``, 30 to 46 ps
worse extracted. The worst 20 endpoints extracted, with the kit's layer RC (before) and with each layer's
resistance and capacitance scaled by the ratio of a least-squares fit of the extracted nets to one of the estimated
nets over their global-route wire by layer (after, ``RC_FILE`` with M2 at 0.75 R and 0.77 C, M3 at 1.15 and 1.16,
M4 at 1.12 and 1.04, M5 at 1.08 and 1.12, M6 at 0.98 and 1.20, M7 at 1.02 and 1.15), in ps:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - endpoint
     - global route, before
     - global route, after
     - extracted
     - move, before
     - move, after
   * - ``u_miss_tracker.search_limit[14]/D``
     - 16.4
     - 15.5
     - 16.8
     - +0.4
     - +1.3
   * - ``u_miss_tracker.search_dest[41]/D``
     - 58.9
     - 48.8
     - 23.7
     - -35.2
     - -25.1
   * - ``g_way[1].u_way.u_ram/addr_in[0]``
     - 70.2
     - 24.5
     - 23.8
     - -46.4
     - -0.7
   * - ``u_update.queue[53]/D``
     - 33.3
     - 21.8
     - 24.4
     - -8.9
     - +2.6
   * - ``g_way[0].u_way.u_ram/addr_in[0]``
     - 70.8
     - 25.9
     - 25.0
     - -45.9
     - -1.0
   * - ``g_way[1].u_way.u_ram/addr_in[1]``
     - 60.2
     - 22.1
     - 25.2
     - -35.0
     - +3.1
   * - ``u_history.g_entry[10].entry[26]/D``
     - 34.1
     - 20.7
     - 26.6
     - -7.6
     - +5.9
   * - ``g_way[0].u_way.u_ram/addr_in[1]``
     - 61.2
     - 24.0
     - 26.6
     - -34.6
     - +2.6
   * - ``u_history.g_entry[5].entry[50]/D``
     - 30.1
     - 10.1
     - 27.0
     - -3.1
     - +16.9
   * - ``u_history.g_entry[12].entry[26]/D``
     - 32.5
     - 19.5
     - 27.2
     - -5.3
     - +7.7
   * - ``u_history.g_entry[15].entry[50]/D``
     - 35.2
     - 12.7
     - 28.5
     - -6.7
     - +15.9
   * - ``u_history.pair_copy[54]/D``
     - 37.4
     - 16.9
     - 28.9
     - -8.6
     - +12.0
   * - ``u_lookup.lookup[102]/D``
     - 35.5
     - 2.4
     - 29.9
     - -5.6
     - +27.5
   * - ``u_miss_tracker.search_dest[45]/D``
     - 61.6
     - 52.8
     - 31.3
     - -30.3
     - -21.4
   * - ``u_history.g_entry[10].entry[32]/D``
     - 35.4
     - 21.1
     - 31.4
     - -3.9
     - +10.3
   * - ``u_history.g_entry[15].entry[55]/D``
     - 30.4
     - 16.0
     - 31.5
     - +1.0
     - +15.5
   * - ``u_update.queue[253]/D``
     - 33.8
     - 31.9
     - 32.4
     - -1.4
     - +0.5
   * - ``u_history.g_entry[6].entry[26]/D``
     - 32.2
     - 18.1
     - 32.4
     - +0.2
     - +14.3
   * - ``u_history.g_entry[5].entry[48]/D``
     - 32.4
     - 12.9
     - 32.7
     - +0.2
     - +19.7
   * - ``u_history.g_entry[10].entry[29]/D``
     - 35.1
     - 20.8
     - 32.8
     - -2.4
     - +12.0

Before, the worst 20 move by -13.9 ps on average and by -46.4 ps at most; after, by +6.0 ps and +27.5 ps. The fit
brings the macros' address inputs within 3 ps, but reads the history's entries up to 27.5 ps pessimistic and leaves
``search_dest`` 21 to 25 ps optimistic, and it takes the slow-corner skew estimate to 78.7 ps (fast 61.1 ps). One
setting per layer therefore does not bring every figure within 10 ps: what moves on the address inputs and on
``search_dest`` is not a matter of the layers' RC alone. The flow keeps the kit's layer RC, and the aim of
about 10 ps on each of the worst 20 endpoints is not met (14 of the 20 are within 10 ps before the change, 9 after).
Reading those paths net by net on both sides is the next step. The skew is within 10 ps at both corners before the
change.

Run
---

The run built the flow from synthesis in a clean clone with an empty build folder, at 8 threads and 11 for detailed
routing, as commits landed: synthesis and placement at 53cbb64, the tree, hold and skew stages at fbab057, the global
route and detailed routing at 5893886, the ECO, finishing and the views at ec63568, which set the ECO's setup margin.
No later commit changes a stage's input (``make signoff`` rebuilt nothing). Placement reproduced release 1.0's
exactly (-33.8 ps, TNS -105.8 ps, 16,379 um2), since no input of those stages changed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - result
   * - placement
     - func and bist -33.8 ps (TNS -105.8 ps), shift +4,606.3 ps; 48% (16,379 um2); 15 minutes from synthesis
   * - tree
     - 343 clock-gate clones, 288 balance buffers; scan order as above; setup -5.0 ps after repair, SLVT 2.9%; 6 minutes
   * - hold repair
     - setup -5.7 ps, hold +12.6 ps; 17,532 um2; 5 minutes
   * - skew step
     - core skew 57.1 ps; port registers within 22.9 ps (SS) and 20.7 ps (FF) of their mean; 9 minutes
   * - global route
     - setup +16.4 ps (TNS 0), hold +13.8 ps, overflow 0; 17,558 um2 (51.75%); 8 endpoints on short branches with 15
       cells, 12 scan-input delay cells; 23 minutes
   * - detailed route
     - 2 hours 4 minutes of routing at 11 threads (peak 35.4 GB); 31,419, 5,468, 3,769, 151, 30, 7 and 0 markers
   * - ECO
     - before: setup -9.4 ps, hold +9.2 ps (func) and +12.3 ps (shift), core skew 72.1 ps (under the ECO's 75 ps, no
       swap); 18 threshold-voltage swaps for setup in five passes, none for hold or slew; after: setup +5.7 ps, hold
       +9.2 ps; 9 minutes
   * - final, extracted
     - setup +5.7 ps (TNS 0), hold +9.2 ps; SLVT 3.2% of 74,877 cells
   * - views
     - LEF unchanged from release 1.0; Liberty at SS, TT and FF and the modes' SDC renewed; 7 minutes

The first ECO of this route repaired setup to zero and ended at +0.05 ps, under release 1.0's +0.9 ps; the ECO now
repairs to 5 ps above zero, which took 10 more swaps.

Against release 1.0
-------------------

Release 1.0's area is read on its global-route database, rebuilt from the same placed database with the flow of its
tag (``release-1.0``, commit e000290), which reproduced its +26.5 ps and 17,810 um2; its ECO keeps every footprint, so
that area is its final one. Fillers are left out. Release 1.0's other figures are from release_run.rst.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.0
     - release 1.1
   * - logic
     - 4,780.0 um2 (46,145 cells)
     - 4,779.3 um2 (46,145 cells)
   * - flops
     - 4,742.9 um2 (13,014)
     - 4,742.9 um2 (13,014)
   * - clock gates
     - 119.9 um2 (457)
     - 119.9 um2 (457)
   * - clock tree
     - 511.4 um2 (2,694)
     - 529.6 um2 (2,694)
   * - hold cells
     - 476.4 um2 (4,673)
     - 215.1 um2 (2,116)
   * - port buffers
     - 152.8 um2 (1,497)
     - 152.8 um2 (1,497)
   * - repair buffers
     - 919.5 um2 (9,043)
     - 910.6 um2 (8,954)
   * - taps and macros
     - 138.5 and 5,969.0 um2
     - 138.5 and 5,969.0 um2
   * - utilization (the floorplan check)
     - 52.49% (17,810.4 um2)
     - 51.75% (17,557.7 um2)
   * - scan links across leaves, scan wire (placed centres)
     - 8,847, 38,925 um
     - 2,792, 51,403 um
   * - global route: setup, hold
     - +26.5 ps, +14.2 ps
     - +16.4 ps, +13.8 ps
   * - extracted before the ECO: setup, hold, skew
     - -14.3 ps, +8.5 ps, 82.4 ps
     - -9.4 ps, +9.2 ps, 72.1 ps
   * - ECO swaps
     - 8 skew, 8 setup, 2 slew
     - 18 setup
   * - final (the flow's extraction): setup, hold
     - +0.9 ps, +8.5 ps
     - +5.7 ps, +9.2 ps
   * - SLVT share
     - 3.5% of 77,523 cells
     - 3.2% of 74,877 cells
   * - routing markers by iteration
     - 30,875, 5,289, 3,977, 207, 8, 1, 1, 0
     - 31,419, 5,468, 3,769, 151, 30, 7, 0
   * - detailed routing
     - 1 hour 47 minutes at 11 threads
     - 2 hours 4 minutes at 11 threads

The hold cells fall by 2,557 and 261.3 um2, the whole of the gain. The clock tree has 18.2 um2 more in the same
number of cells, since the tree stage's setup repair no longer resizes the tree's buffers; which resizes make up
that figure was not read.

Five worst setup paths
----------------------

On the final database with the finishing stage's extraction, at the slow corner in func (``scripts/path_shares.tcl``),
the data path from the launching flop's output to the endpoint, split into the cells' delay and the wires':

.. list-table::
   :header-rows: 1
   :widths: 27 33 8 8 12 12

   * - start
     - end
     - slack, ps
     - stages
     - cells, ps
     - wires, ps
   * - ``u_miss_tracker.miss_line[10]``
     - ``u_history.u_find_gate.u_cell_clone_4/ENA``
     - 5.7
     - 12
     - 676.2 (93%)
     - 54.6 (7%)
   * - ``u_miss_tracker.miss_line[10]``
     - ``u_history.u_find_gate.u_cell_clone_7/ENA``
     - 9.3
     - 12
     - 676.2 (92%)
     - 55.9 (8%)
   * - ``u_miss_tracker.miss_line[10]``
     - ``u_history.u_find_gate.u_cell_clone_6/ENA``
     - 9.3
     - 12
     - 676.2 (92%)
     - 55.7 (8%)
   * - ``u_miss_tracker.miss_line[10]``
     - ``u_history.u_find_gate.u_cell_clone_5/ENA``
     - 9.3
     - 12
     - 676.2 (92%)
     - 55.5 (8%)
   * - ``u_expand.push_line[6]``
     - ``u_pf_queue.g_slot[18].u_gate.u_cell_clone_2/ENA``
     - 12.4
     - 15
     - 702.8 (91%)
     - 66.5 (9%)

Four of the five are the history's find enable, which the miss tracker's line compare drives into the clones of one
clock gate; a gate's enable is due ahead of the clock edge, so those paths have less time than a flop's.

Sign-off
--------

The first ``RECORD=1 make signoff`` on the build ended::

    FAIL  clocks       21 of 24 items passed, 1654 s
            fail slew/func/TT: 63.002 ps (at most 60), u_reg_reset.first_q$_DFF_P_/CLK; 1 of 13014 pins over
    SIGNOFF FAIL ipf (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, levels, record

Every other check passed: setup +5.7 ps and hold +9.2 ps (FF), +18.2 ps (TT), +26.6 ps (SS) in func, shift and bist,
port registers within 38.5 ps (SS), 43.3 ps (TT) and 47.9 ps (FF) of their mean, IR 2.07% (VDD) and 1.90% (VSS) at
the virus power, 69.71 mW. The pin, the first stage of the register port's reset synchronizer, read 70.5 ps at the
slow corner, where the next pin read 61.6 ps; the skew step's slew repair had left 10 drivers over its 65 ps target.
In release 1.0 the same pin read 54.1 ps at the typical corner. The ECO now gives the driver of any register's clock
pin over 65 ps at the slow corner the next faster flavour (design review C-5's figure); here it swapped one driver,
and the ECO, finishing and the views were run again (commit 7062957).

The second ``RECORD=1 make signoff``, at commit 58c8c1f, ended::

    FAIL  clocks       21 of 24 items passed, 1931 s
            fail slew/func/TT: 61.513 ps (at most 60), u_reg_reset.first_q$_DFF_P_/CLK; 1 of 13014 pins over
    SIGNOFF FAIL ipf (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, levels, record

The faster flavour took 1.5 ps off the pin, not enough; its figures are otherwise those of the first run (setup
+5.707 ps, hold +9.214 ps, 69.714 mW) and renew signoff.csv. The miss stands in signoff/pending. The project's own
steps on that final database, run beside the sign-off, passed: scan shift through 16 chains, the four-state reset
simulation of the netlist and of the RTL, BIST in gate simulation (STATUS 00000005; 000007fd with the stuck bit), the
SLVT share (3.2% of 74,877 cells), the clock skew (72.1 ps at SS, 62.6 ps at FF) and the floorplan check
(utilization 51.75%). The IR map, the views' read-back and the planted faults of the own checks, which read the
sign-off's report, were not run on it. ``signoff run --release`` was not run.
