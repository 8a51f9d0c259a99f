Static IR estimate on the floorplan database
============================================

The power grid of the floorplan was judged for static drop before placement, with the bumps as its
only feeds. The run is ``make ir`` on ``build/flow/results/2_2_pdn.odb`` (flow/ir_estimate.tcl). The
grid depends on the outline, the rows and the macro row only, so the figures hold for every netlist
of this floorplan.

What was estimated
------------------

No cell is placed at this stage, so the power is an estimate. The macros draw the specification's
full-access figures (3.0 mW for each fakeram_256x64 and 2.0 mW for the fakeram7_256x32, 26 mW in
all), spread over each footprint through its M4 supply pins. The remaining 30 mW of the 56 mW
estimate is spread evenly over the 4,135 tap and end cells, which lie on every row. The supply is
0.63 V. Each net is fed only at its bumps: 9 VDD and 9 VSS bumps at 40 um pitch from (20, 20) um,
VDD where i + j is even, each feeding its own rail's M9 strap under its 16 um landing. M8 and M9
take the extraction rules' resistance (0.336 and 0.356 ohm a square), the other layers and cuts the
platform's.

Results
-------

Tool lines::

    estimated power: 26.0 mW in macros, 30.0 mW over 4135 tap cells, 56.0 mW in all
    Net              : VDD
    Worstcase IR drop: 1.04e-02 V
    Percentage drop  : 1.65 %
    Net              : VSS
    Worstcase IR drop: 9.64e-03 V
    Percentage drop  : 1.53 %

========================  ==========  ==========  ==================
power                     VDD drop    VSS drop    limit
========================  ==========  ==========  ==================
56 mW (1x, estimate)      10.4 mV     9.6 mV      15.1 mV (2.4%)
70 mW (1.25x, estimate)   13.0 mV     12.1 mV     18.9 mV (3%)
========================  ==========  ==========  ==================

The worst VDD node is a row end in the centre channel beside the age macro (117.1, 57.0) um, where
the plan expected the hot spot. The grid is M1 and M2 rails, M5 and M6 straps at 4.32 um pitch and
M7 at 6.67 um over the logic, twice that density over the macros and an extra M5 and M7 pair in
every channel, and 1.6 um M8 and M9 straps of each rail every 13.33 um, three pairs a bump pitch.
It is accepted as the starting grid.

Method
------

With the kit's Liberty read in the same session, the solver reported an average drop of 82 mV
with every instance's power set to nearly zero, and the result hardly moved with a tenfold change
of the set power (85 mV at 30 mW, 112 mV at 300 mW). The solver then adds Liberty power of its own.
The estimate is therefore made without Liberty, as sign-off's ir check does, and then scales with
the set power and reads zero at zero load.

Not checked here: the drop with the placed cells' own distribution and the virus activity, which
is sign-off's ir check on the routed design, and current density.
