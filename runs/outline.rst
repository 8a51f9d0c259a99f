Outline from the placed design
==============================

The first placements (*First placements of the full design*) sat at 59.1% of the 240 x 120 um core, against the
specification's 52%, because the design has about 63,000 cells and 12,900 flops where the plan estimated 47,000 and
10,400. This run took the committed RTL of that time with two changes and placed it again: PQ_DEPTH at 24, the value of
the accepted range 24 to 36 that comes nearest the estimate, and the outline at 260 x 130 um. It was run from a
separate work tree of commit 02a5e59 (``make place`` and ``make ir``), so the figures are those of that RTL.

Size and utilization
--------------------

==================================  ==================  ==================
figure                              240 x 120, PQ 32    260 x 130, PQ 24
==================================  ==================  ==================
synthesized cells                   63,393              61,518
flops in the prefetch queue         1,706               1,282
placed area, cells taps and macros  16,554 um2          16,217 um2
placed utilization                  59.1%               49%
func setup WNS, slow corner         -375.1 ps           -327.0 ps
func setup TNS                      -76.8 ns            -76.5 ns
hold WNS, no clock tree             -7.5 ps             -6.6 ps
==================================  ==================  ==================

Tool lines::

    Design area 16217 um^2 49% utilization.
    func: setup WNS -327.0 ps, TNS -76518.0 ps at the slow corner
    macro row: 201.84 um, ends at 29.08 um from each edge

PQ_DEPTH at 24 takes 1,875 cells, so no value of the accepted range brings the design near 47,000 cells. The planned
size is corrected to the synthesized count rather than the function cut. The clock tree, timing repair and hold buffers
add area after placement (the clock tree alone about 2 to 3% of the core on blocks of this size, an estimate), so 49%
placed is the outline's starting point for about 52% routed. The outline is fixed at RTL freeze from the routed figure.
260 x 130 um is not a whole number of bump pitches: the bump array keeps its phase from the lower left corner, with 6 x 3
bumps on the block, and the integration notes give the bump sites for each orientation.

Grid drop at the new outline
----------------------------

``make ir`` on the floorplan database of this run, with the same estimated 56 mW (26 mW in the macros, 30 mW over the
4,700 tap and end cells) and bump feeds only::

    estimated power: 26.0 mW in macros, 30.0 mW over 4700 tap cells, 56.0 mW in all
    Worstcase IR drop: 1.18e-02 V
    Percentage drop  : 1.88 %
    Worstcase IR drop: 1.15e-02 V
    Percentage drop  : 1.82 %

The first figure is VDD and the second VSS. Against the 240 x 120 floorplan's 1.65% and 1.53%, the wider rows and the
longer reach to the outer straps cost about 0.25 points; the limit at this power is 2.4% (15.1 mV).

Not checked
-----------

Routing, the clock tree and sign-off's own drop on the placed cells were not run on this outline.
