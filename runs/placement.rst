First placements of the full design
===================================

The full RTL was taken through ``make place`` twice: synthesis, floorplan, power grid, scan
replacement, global placement, scan stitching and detailed placement. Timing is at the slow corner
(SS, 0.63 V, 100 C) with ideal clocks, placement parasitics, 5% OCV and 33 ps setup uncertainty,
from ``build/flow/reports/3_place_MODE.rpt``. The RTL was still being edited between the two runs,
so the second run also carries those edits.

Size
----

============================  ================  ================
figure                        ripple run        prefix run
============================  ================  ================
synthesized cells             62,240            63,393
flops                         12,955            12,903
clock gates                   123               122
placed cells (without taps)   70,066            69,766
placed utilization            59.3%             59.1%
RVT / LVT / SLVT cells        77.1 / 22.9 / 0%  78.6 / 21.4 / 0%
============================  ================  ================

The utilization misses the specification's 52%, and ``scripts/check_floorplan.tcl`` reports it::

    FAIL  utilization            59.1% of the core (73910 instances, 16554 um2), target 52%

The plan estimated 10,400 flops and 47,000 cells. Flat synthesis keeps unit names on registers
only, so flops are counted by unit (prefix run): history 3,791, miss tracker 2,474, fill bus 1,200
(and 600 track drivers), prefetch queue 1,706, update engine 1,130, settings and counters 891,
expander 579, way wrappers 528, lookup 176, BIST 134, table control 133, access tracker 127,
register port 117, age wrapper 42, reset synchronizers 6. The other 56,141 cells are gates that abc
left without a unit.

Cause and fix
-------------

In the first run the worst path ran from ``u_expand.window[1][0]`` to ``u_expand.dest_line[49]``
through a chain of about 25 OA211, OA31, AO211 and AO33 cells, the ripple carry of the 51-bit adder
that forms a destination line, and arrived at 1,886 ps against 1,047 ps::

    u_expand.dest_line[49]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1047.24 1885.89 -838.65 (VIOLATED)

The next groups were adders and compares too (``u_expand.head_pick`` to ``push_line`` at -746 ps,
``u_history`` line compares to ``holder_q`` at -710 ps). Synthesis now maps every carry chain to a
Kogge-Stone prefix tree (flow/synth.tcl), which added 1% of cell area.

====================  ==============  ==============
func, slow corner     ripple run      prefix run
====================  ==============  ==============
setup WNS             -838.6 ps       -375.1 ps
setup TNS             -133.1 ns       -76.8 ns
hold WNS (no tree)    -8.3 ps         -7.5 ps
shift setup WNS       +4,228 ps       +4,074 ps
====================  ==============  ==============

Long paths left (prefix run)
----------------------------

The worst path of each start and end register, func mode::

    -375.1 u_miss_tracker.miss_line -> u_history.holder_q
    -332.4 u_miss_tracker.miss_line -> u_history.holder_evicted
    -321.7 u_history.pair_line -> u_history.cnt_delta_range
    -277.8 u_miss_tracker.search_limit -> u_history.pick
    -262.7 u_expand.window -> u_expand.dest_line
    -260.0 fetch_addr -> u_tracker.next_q
    -252.3 u_miss_tracker.miss_line -> u_history.found_q
    -248.9 u_lookup.lookup -> u_expand.push_line
    -236.6 u_miss_tracker.alloc_dest -> u_miss_tracker.search_limit
    -234.3 u_history.pair_line -> u_history.out_pair
    -231.8 u_lookup.lookup -> u_expand.dest_line
    -211.8 u_update.decoded_mode -> u_update.queue
    -143.2 u_tracker.access_valid -> u_lookup.lookup
    -99.5  u_regs.events_q -> u_regs.counter_q

The destination search in the history (16 range compares of 51 bits and a youngest-first pick), the
fill search, the delta range check and the expander's adds need their own pipeline cycle or a
narrower compare. The port ``fetch_addr`` reaches ``u_tracker.next_q`` through logic after its
445 ps budget, where the plan registers the fetch input in cycle 0 first. These are RTL changes.

Other results
-------------

Sign-off's early checks pass on the placed database of the prefix run::

    PASS  lock, placement (taps), exceptions, constrained, sdc
    SIGNOFF PARTIAL ipf (not signed off): 5 passed

The floorplan check passes everything but utilization: macro order and orientation, the row's
centre and end margins, keep-outs, pin sides and fill bus heights, the north order, routing layers,
and 16 chains holding all 12,893 scan flops (chain 0 on reg_clk with 54 flops, the others about
856 each). It fails as it should on ``tests/cases/floorplan_faults.tcl`` (``make check-faults``),
which turns way 2, moves a fill bus pin off its band and cuts chain 5.

Not run: the clock tree, global and detailed routing, the fast corner and hold repair.
