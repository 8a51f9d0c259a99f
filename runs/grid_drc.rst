Kit deck on the power grid and the cells
========================================

Before the first GDS of a routed run, the deck was run on a layout that holds everything but the signal wires, so that a
fault in the grid's vias would show while the next run could still change the grid. The layout is the global-route
database of the last run on 260 x 130 um (``runs/routing.rst``), with fill cells added, written as DEF and streamed by
the GDS step's commands. ``signoff run --only drc`` then read it in a scratch copy of the repository (commit db7b33e).

Fill cells
----------

The first fill attempt with the finishing stage's cells (the R fillers alone) stopped at the first gap beside an LVT
cell::

    [ERROR DPL-0050] No fillers found for LVTN.

Each filler carries its threshold voltage's implant, so the finishing stage now gets both fillers of every threshold
voltage in use. The retry placed 461,141 fillers.

Deck
----

The stream took 18 s and the deck 502 s::

    ran 258 rules; markers in out_drc/drc/violations.txt
    0 wires, vias or pins of the database are missing from the GDS
    0 cells differ between the GDS and the database
    84020 markers lie in 10 rules that stock blocks break too, and are not judged
    the deck ran on 68 of the die's 338 windows; --seed draws others

No judged rule fails on the M1 to M9 grid (the M6 to M7 and M8 to M9 cut pitches of ``flow/pdn.tcl`` included) or on
the cells and fillers.

Not checked
-----------

The check sampled 68 of 338 windows, the macros are black boxes taken as their LEF pins, and the layout has no signal
wires. The outline has since moved to 264 x 132 um with the same grid pitches.
