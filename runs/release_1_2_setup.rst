Release 1.2 setup at sign-off
=============================

Sign-off timed func at SS at +6.1 ps on release 1.1 and +5.3 ps on release 1.2. The five worst setup paths of each
were read from sign-off's setup.rpt and with scripts/timing_at_period.tcl at 1111 ps on each final database and its
final.spef, at the slow corner alone (``CORNERS=slow``) as sign-off times it. Clone N is miss_line[19] to
u_history.u_find_gate.u_cell_clone_N.

====  ============  =============  ===========  ============  =============  ===========
rank  release 1.1   sign-off (ps)  script (ps)  release 1.2   sign-off (ps)  script (ps)
====  ============  =============  ===========  ============  =============  ===========
1     clone 4       +6.1           +6.1         fbus_in[191]  +5.3           +5.3
2     fbus_in[191]  +6.5           +6.5         clone 4       +6.1           +6.1
3     clone 6       +7.2           +7.2         clone 6       +7.2           +7.2
4     clone 7       +7.3           +7.3         clone 7       +7.3           +7.3
5     clone 5       +7.4           +7.4         clone 5       +7.4           +7.4
====  ============  =============  ===========  ============  =============  ===========

The paths are the same in both releases. The clock-gate paths are identical line for line, and on fbus_in[191] every
cell and wire delay and the capture clock (376.4 ps) are unchanged. Only the start of its 555 ps input budget moved,
the clock pin of the register nearest the mean clock arrival: u_fill_bus.stage_two_q[508] at 407.0 ps in release 1.1,
u_history.g_entry[4].ages[16] at 408.3 ps in release 1.2. The path lost 1.2 ps and passed clone 4, so WNS fell 0.8 ps.

That register is the one whose midpoint between early and late arrival at SS lies nearest the mean over 12,954
register clock pins. The mean moved from 381.569895 to 381.569567 ps and stage_two_q[508]'s midpoint from 381.56975 to
381.55312 ps, while ages[16] stayed at 381.57092 ps, 1.3 fs from the mean against stage_two_q[508]'s 0.15 fs before
and 16.4 fs after. The midpoints lie within 18 fs, but the late arrivals that setup uses differ by 1.3 ps.

No eco_* gate, none of the ECO's 23 rerouted nets and none of its changed registers is on the five paths or on either
reference's clock path, and the nearest ECO gate is 89.7 um away. Of the 90 nets on those paths, the two final.spef
files differ on one: clknet_3_5_0_clk_regs, on stage_two_q[508]'s clock path, fell from 8.951 to 8.937 fF, its driver
14.3 um from eco_pf_enable_reset_and. The ECO's nets couple to leaf nets of that clk_regs tree (net19369 to eleven),
and 1,394 register clock pins moved by -0.067 to +0.098 ps between the releases.

The 0.8 ps went into no cell, wire or clock delay of a timing path. A 17 fs change in one register's clock arrival,
from the ECO's wiring near the clk_regs tree, moved the port budgets' reference to a register clocked 1.3 ps later,
and every clk input lost that margin while the outputs gained it. The finishing stage loads both corners and picks
u_history.range_copy[107] (406.2 ps) in both releases, so it reads +6.1 ps, fbus_in[191] +7.3 ps, in each. Hold, the
fast corner and sign-off's own extraction were not compared, and the midpoints and SPEF figures come from sessions
not kept in the repository.
