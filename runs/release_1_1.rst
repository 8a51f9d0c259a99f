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
