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

The release build
-----------------

The pin's cause was read on that build's final database. ``u_reg_reset.first_q``, the first stage of the register
port's reset synchronizer, stood at x = 85 um beside the input buffer of reg_rst_n, and its second stage at x = 183 um,
99 um away with an inverter and a buffer between them; the tree had hung its clock pin on a leaf buffer 75.5 um away,
on a net of 24 fF of wire. It was the one register clock pin more than 67 um from its driver, and the one synchronizer
whose stages lay apart (the other four pairs within 1.5 um). The skew step's global-route estimate read 56.0 ps at the
slow corner on the pin, so its slew repair, with a target of 65 ps, never saw it; extracted it read 70.5 ps.

The skew step now moves a synchronizer's first stage that lies more than 10 um from its next stage beside it, with the
cells between them, before its trial route (``flow/synchronizers.tcl``, commit f8023d0); the asynchronous input then
crosses the distance under its max-delay bound. ``scripts/check_synchronizers.tcl`` checks every pair on a database; it
fails on this build's hold-stage database (``u_reg_reset.first_q`` 99.0 um from its second stage) and on the planted
fault of ``tests/cases/own_check_faults.sh`` (the core reset's first stage moved 40 um west).

The same build folder was then rebuilt from the skew step at commit f8023d0: no input of synthesis, placement, the tree
or hold repair changed, so their databases were kept by their stamps. The skew step logged::

    synchronizer stages: u_reg_reset.first_q$_DFF_P_ moved beside u_reg_reset.second_q$_DFF_P_, 99.0 um to 0.3 um
    synchronizer stages: 5 pairs within 10.0 um

Before the ECO, on extracted parasitics, hold stood at +5.3 ps at the fast corner, under release 1.0's +8.5 ps:
``u_mbist.fail_addr_q[7]``, launched under one clone of the BIST engine's clock gate 64 ps before its capture under
another, through an RVT scan flop and an RVT gate, so that the ECO's hold repair by threshold voltage had no slower
flavour to give. The ECO now repairs hold to 9 ps, and where a path's cells have no slower flavour the buffers between
the launching flop and its clock gate take the next slower one, each kept only if the endpoint gains and setup and hold
stay within their margins (commit 63e8efd). Two swaps took it to +9.2 ps::

    hold by launch clock: clkbuf_1_0__f_u_mbist.engine_clk_clone_6 BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R
        for u_mbist.fail_addr_q[7]$_SDFFE_PP0P_/D, 5.3 to 7.4 ps, worst setup 6.1 ps, worst hold 7.4 ps, kept
    hold by launch clock: clkbuf_0_u_mbist.engine_clk_clone_6 BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R
        for u_mbist.fail_addr_q[7]$_SDFFE_PP0P_/D, 7.4 to 9.2 ps, worst setup 6.1 ps, worst hold 9.2 ps, kept

The ECO onward was rebuilt at commit 63e8efd; the views were renewed and committed at 8b7dfd7.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - result
   * - skew step
     - one synchronizer stage moved; core skew 48.0 ps (67.1, 45.8 and 48.0 ps over its passes); port registers within
       22.5 ps (SS) and 20.8 ps (FF) of their mean; the slew repair left 11 drivers over its 65 ps target; 9 minutes
   * - global route
     - setup +14.9 ps (TNS 0), hold +15.0 ps, overflow 0; 17,570 um2 (51.79%); 6 endpoints on short branches with 13
       cells, 6 scan-input delay cells; 27 minutes
   * - detailed route
     - 1 hour 59 minutes at 11 threads (peak 34.7 GB); 30,971, 5,523, 3,993, 121, 1 and 0 markers
   * - ECO
     - before: setup -13.6 ps (TNS -45.2 ps), hold +5.3 ps, core skew 50.8 ps (no swap); 12 threshold-voltage swaps
       for setup in two passes, 2 for hold by launch clock, 1 for slew; after: setup +6.1 ps, hold +9.2 ps; 7 minutes
   * - final, extracted
     - setup +6.1 ps (TNS 0), hold +9.2 ps
   * - views
     - LEF unchanged; Liberty at SS, TT and FF and the modes' SDC renewed; 8 minutes

The area by class on the final database (``scripts/area_classes.tcl``), against the first build: hold cells 227.2 um2
(2,232 cells) against 215.1 um2 (2,116), repair buffers 911.2 um2 (8,960) against 910.6 um2 (8,954), logic 4,779.1
against 4,779.3 um2, every other class equal; 17,570.3 um2 in all, 51.79% of the core.

The correlation of this route with its global route (``scripts/rc_correlation.tcl`` on both sides,
``scripts/rc_correlation.py``) is worse on the worst endpoints than the first build's: 1 of the worst 20 extracted
within 10 ps of the global route's figure (mean -35.4 ps, largest -59.6 ps on ``g_way[1].u_way.u_ram/addr_in[0]``),
against 14 of 20; over all 27,355 endpoints the median moves by +2.8 ps, and the ratios of wire, capacitance and
resistance for clock and signal nets are those of the first build within 0.01. The worst endpoint was read path by path on both sides. Of its 59.6 ps, 24.4 ps is the
macro's clock, which arrives at 1,461.2 ps extracted against 1,485.6 ps at the global route (the clock nets' routed
wire is 0.77 of the global route's). The other 35.2 ps is the data arrival: the data path is 48.9 ps slower, of
which the launching flop's clock, 13.7 ps earlier extracted, gives back 13.7 ps. Most of the 48.9 ps lies in three
stages that drive the address net and its fan-out: their loads are 23 to 31% higher extracted (12.2 to 15.0 fF,
15.7 to 20.6 fF), which the weak drivers (AO21x1, AO21x2, BUFx3) turn into slew (190.7 to 235.6 ps) and 38.5 ps of
delay. The update queue's endpoints move by 18 to 46 ps the same way, and
their capture clocks are earlier extracted. So the move on those paths is the clock tree's shorter routed insertion at
the macros and the capture flops on one side, and the extractor's higher capacitance on short, crowded signal nets on
the other, which no single per-layer scale fits (the first build's fit made other paths up to 27.5 ps pessimistic).
The flow's parasitics were not changed for it.

Five worst setup paths of the release build, on the final database with the finishing stage's extraction
(``scripts/path_shares.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 27 33 8 8 12 12

   * - start
     - end
     - slack, ps
     - stages
     - cells, ps
     - wires, ps
   * - ``u_miss_tracker.miss_line[19]``
     - ``u_history.u_find_gate.u_cell_clone_4/ENA``
     - 6.1
     - 12
     - 725.9 (91%)
     - 67.6 (9%)
   * - ``fbus_in[191]``
     - ``u_fill_bus.stage_one_q[191]/D``
     - 6.5
     - 3
     - 434.1 (95%)
     - 21.4 (5%)
   * - ``u_miss_tracker.miss_line[19]``
     - ``u_history.u_find_gate.u_cell_clone_6/ENA``
     - 7.2
     - 12
     - 725.9 (91%)
     - 70.3 (9%)
   * - ``u_miss_tracker.miss_line[19]``
     - ``u_history.u_find_gate.u_cell_clone_7/ENA``
     - 7.3
     - 12
     - 725.9 (91%)
     - 70.5 (9%)
   * - ``u_miss_tracker.miss_line[19]``
     - ``u_history.u_find_gate.u_cell_clone_5/ENA``
     - 7.4
     - 12
     - 725.9 (91%)
     - 70.1 (9%)

The release build against release 1.0, with the first build's figures where they differ (areas from
``scripts/area_classes.tcl``, fillers aside; sign-off figures from the two sign-offs below and release_run.rst):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.0
     - first build
     - release build
   * - logic, flops, clock gates
     - 4,780.0, 4,742.9, 119.9 um2
     - 4,779.3, 4,742.9, 119.9 um2
     - 4,779.1, 4,742.9, 119.9 um2
   * - clock tree
     - 511.4 um2 (2,694)
     - 529.6 um2 (2,694)
     - 529.6 um2 (2,694)
   * - hold cells
     - 476.4 um2 (4,673)
     - 215.1 um2 (2,116)
     - 227.2 um2 (2,232)
   * - port buffers, repair buffers
     - 152.8, 919.5 um2
     - 152.8, 910.6 um2
     - 152.8, 911.2 um2
   * - utilization (the floorplan check)
     - 52.49% (17,810.4 um2)
     - 51.75% (17,557.7 um2)
     - 51.79% (17,570.3 um2)
   * - setup, sign-off
     - +0.9 ps
     - +5.7 ps
     - +6.1 ps
   * - hold at FF, TT, SS, sign-off
     - +8.5 ps at FF
     - +9.2, +18.2, +26.6 ps
     - +9.2, +15.0, +19.0 ps
   * - core skew at SS and FF (the project's check)
     - 60.7, 55.4 ps
     - 72.1, 62.6 ps
     - 50.8, 48.8 ps
   * - port registers from their mean at SS, TT, FF
     - 28.5, 32.2, 38.3 ps
     - 38.5, 43.3, 47.9 ps
     - 26.1, 32.4, 37.6 ps
   * - clock-pin slew at TT, worst
     - at most 60 ps
     - 61.5 ps (failed)
     - 52.0 ps
   * - signal slew at SS, worst
     - under 0.32 ns
     - 0.3119 ns
     - 0.3185 ns
   * - IR at 1.25 times the virus, VDD and VSS
     - under 3%
     - 2.59%, 2.37%
     - 2.59%, 2.38%
   * - power at the virus, typical workload, leakage
     - 69.8, 62.2 mW
     - 69.71, 62.26, 1.78 mW
     - 69.79, 62.26, 1.78 mW
   * - SLVT share
     - 3.5% of 77,523 cells
     - 3.2% of 74,877 cells
     - 3.3% of 74,999 cells
   * - routing markers by iteration
     - 30,875, 5,289, 3,977, 207, 8, 1, 1, 0
     - 31,419, 5,468, 3,769, 151, 30, 7, 0
     - 30,971, 5,523, 3,993, 121, 1, 0
   * - detailed routing at 11 threads
     - 1 hour 47 minutes
     - 2 hours 4 minutes
     - 1 hour 59 minutes

The scan wire of the release build was not measured again; the scan order stage is unchanged from the first build,
which made 2,792 links across leaves and 51,403 um of scan wire.

Sign-off of the release build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A first ``RECORD=1 make signoff`` on the route, before the ECO's hold step, was stopped after its sign-off run: every
check passed except clocks, whose one failure was the pending row of the clock-pin slew, which no pin met any more
(``nothing fails under the pending row``); the row was removed (commit 63eae84). ``RECORD=1 make signoff`` at commit
8b7dfd7, after the ECO's hold step and the renewed views, ended::

    PASS  clocks       24 of 24 items passed, 1898 s
    SIGNOFF PASS ipf: 30 passed; not applicable: frozen, antenna, levels, record
    signoff: 12 passed, 0 failed

with setup +6.117 ps, hold +9.207 ps and 69.791 mW in signoff.csv. All 12 of the project's own steps passed on the
final database: scan shift (16 chains, 13,004 flops, 1,120 cycles), the four-state reset simulation of the netlist
and of the RTL, BIST in gate simulation (STATUS 00000005; 000007fd with the stuck bit), the SLVT share (3.3%), the
clock skew (50.8 ps at SS, 48.8 ps at FF), the synchronizer stages (5 pairs within 10 um), the floorplan check
(51.79%), the IR map (2.59% and 2.38% at 1.25 times), the views' read-back and every planted fault as expected, the
synchronizer fault among them (``u_core_reset.first_q`` 41.0 um from its second stage). Beside it,
``signoff run signoff/ipf.toml --release --out build/flow/signoff_release`` ended ``SIGNOFF PASS ipf: 31 passed; not
applicable: frozen, antenna, levels``, its record check comparing 21 of 21 figures, and the typical workload
(``signoff/ipf_typical.toml --only power``) read 62.257 mW.
