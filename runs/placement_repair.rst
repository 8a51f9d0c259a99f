Setup repair at placement
=========================

This run places the RTL of commit bb24e9d with one change to the flow: detailed placement now runs ``repair_timing -setup``
after ``repair_design``, before legalization. It is ``make place`` on the 260 x 130 um outline at 8 threads, at the slow
corner with ideal clocks, placement parasitics, 5% OCV and 33 ps setup uncertainty (commit of the flow change below the
table in ``runs/index.rst``).

Cause
-----

Until now the placement stage repaired only slew, capacitance and fanout, so the placed figures measured the netlist as
abc mapped it, with every cell at RVT or LVT and no path sized against its placed wires. A trial of ``repair_timing`` on
the placed database of the CI check run took func setup from -368.7 ps to -20.9 ps in 462 s for 0.2% more area, which
showed that most of the miss was sizing and Vt, not logic depth. The repair went into the stage.

Results
-------

=====================================  ======================  ======================
figure                                 before repair_timing    after, legalized
=====================================  ======================  ======================
func and bist setup WNS                -332.1 ps               -18.5 ps
func and bist setup TNS                -45.2 ns                -0.27 ns
violating endpoints                    992                     about 20
shift setup WNS                        not reported            +4,593 ps
hold WNS, no clock tree                not reported            -6.6 ps
cells RVT / LVT / SLVT                 not reported            79.0 / 19.8 / 1.3%
placed utilization                     not reported            50% (16,412 um2)
=====================================  ======================  ======================

The repair resized 1,078 cells (903 of them Vt swaps), inserted 175 buffers and cloned 3 gates::

    final |  2 | 1078 | 175 | 3 | 54 | +0.1% | -8.263 | -48510.7 | -8.3 | 1 | u_history.evicted_holds$_DFF_P_/D

Legalization then moved the worst slack from -8.3 ps to -18.5 ps. The remaining endpoints are the counters' increments
(``u_regs.counter_q``), the landing path into the lookup register (``u_lookup.lookup``), the miss tracker's search
threshold and the history's find, the same paths that ``runs/head_lookup.rst`` lists, now within the bar.

What is next
------------

The bar of -56 ps at placement is met in every mode, with 37 ps to spare. The clock tree, real wires and hold repair
will take part of that margin, so the RTL fixes of the listed paths go on, to give the tree and routing room.
