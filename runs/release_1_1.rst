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
