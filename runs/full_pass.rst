First full pass on 264 x 132 um
===============================

This run takes the frozen RTL (commit 5fc255f) on the frozen outline of 264 x 132 um from synthesis to GDS with
``make gds`` and then ``make signoff``, at 8 threads, with the flow of commit 16bb156 through global routing and
that of commit 0acd7bb, at 14 threads, for detailed routing. Against the last run
(``runs/clock_tree.rst``, ``runs/routing.rst``) it changes the outline, the clock tree's balancing (buffers only), the
global-route reserve (65% of M2, 50% of M3, 15% above, in place of 25% everywhere) and the ECO's skew step.

Placement
---------

Synthesis gave the same netlist as before. Placement on the larger core::

    Design area 16266 um^2 48% utilization.
    func: setup WNS -9.8 ps, TNS -78.2 ps at the slow corner
    shift: setup WNS 4576.1 ps, TNS 0.0 ps at the slow corner

CI's placement of commit d108002 (``.ci/run`` from a clean clone with an empty HOME, 1,344 s) is bit for bit the same
database.

Clock trees and hold repair
---------------------------

The tree cloned 343 gates from 114, hung the nine macros' clock pins beside their nearest register leaves (2.4 to 7.9 um
away), and put 79 buffers ahead of early gates, with the register tree at 389.5 ps. Setup repair reached +0.4 ps with
1.7% SLVT.

``scripts/clock_skew.tcl`` on that database (placement parasitics)::

    clock skew: insertion 364.7 ps at u_miss_tracker.alloc_dest\[11\]$_DFF_P_/CLK, 451.9 ps at u_history.pick_dest\[31\]$_DFF_P_/CLK
    clock skew: FAIL, skew 87.3 ps over the specification's 80 ps

Grouped by their leaf driver, the late sinks are the fill bus's west column (30 leaves of 20 flops at 423 to 452 ps)
and the earliest are two subtrees of the miss tracker's allocation gate (365 to 370 ps). The bulk lies between 370 and
410 ps. Hold repair then cleared the functional holds with the kit's delay cells (about 4,200 cells, 2.5% of area),
with setup at -8.4 ps (TNS -22.5 ps) and hold at +14.8 ps at both corners.

Global route
------------

With the new reserve, the router needed its extra iterations once and ended without overflow, at 983 mm::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              315203        170156           53.98%             0 /  0 /  0
    M3              648530        314793           48.54%             0 /  0 /  0
    M4              849800        407267           47.93%             0 /  0 /  0
    M5              861724        203534           23.62%             0 /  0 /  0
    M6              609879        294705           48.32%             0 /  0 /  0
    M7              570172         33909            5.95%             0 /  0 /  0

M2 carries half the demand of the last run (170,156 against 338,410). On global-route parasitics setup read -76.2 ps
before the stage's repair (the last run: -136.4 ps) and +0.1 ps after it, with hold at +9.7 ps at both corners and
utilization at 52% (17,637 um2). The stage's report file kept an earlier run's figures above this run's, because its
first command writes only to the log; the figures here are from a fresh session on the stage's database.

Detailed route
--------------

At 8 threads the router's pin access took 6:51 and its first iteration 79:50, leaving 31,177 markers (the last run:
101:43 and 40,613)::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    661      0    599      0    112      0     26      0
    EOL                  0      0   1029      0    179      0    498      0     59      0      9      0      3
    Metal Spacing      137      0    520      0   1427      0   1591      0    335      0     62      0     12
    Recheck             28      0   3592      0   2574      0   1200      0    417      0    117      0     13
    Short                0      1   1086     51    622     31   1574     79    606     39    262      1      8
    eolKeepOut           0      0   8124      0    643      0   2460      0    333      0     48      0      9

Its second iteration reached 10% in 14:46, the pace of the last run's, so the route could not end within the session,
and a stop would have lost all of it. The run was stopped there and the stage restarted at 14 threads, in rounds whose
last iteration was 1, 2, 4, 8 and 49 (the router counts from 0, so the first round runs two iterations), each saved
with the key of the stage's inputs so that a later run resumes from the last round. At 14 threads the first iteration reached 20% in 2:52 (4:58 at 8 threads) with 19 GB.

At 14 threads the first iteration took 45:25 (31,177 markers, as at 8 threads) and the second 75:33, which left 5,293
markers; the round was saved after 2 hours 1 minute::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    231      0    113      0     13      0      5      0
    EOL                  0    261      0     49      0    153      0     12      0      0      0      0
    Metal Spacing       81     98      0    554      0    287      0     26      0      0      0      1
    Recheck             11    292      0    201      0     22      0      0      0      0      0      0
    Short                0    160      1    216      8    242      3     14      0      5      0      0
    eolKeepOut           0   1317      0    193      0    663      0     60      0      0      0      0
    [INFO DRT-0267] cpu time = 15:48:28, elapsed time = 01:15:33, memory = 32143.23 (MB), peak = 36747.34 (MB)

The second round read that database back, kept its wires and started from its 5,293 markers, but its first iteration
revisits every net, at 6:18 for the first 10%. That first iteration took 53 minutes and ended with 10,058 markers,
twice the saved round's, and the second iteration, 55 minutes, ended with 10,059. The resumed router mended nothing
of the saved wiring, and the pass was stopped in its third iteration. The stage is therefore one pass of the router
again, and a route has to end within a session.

Rerun on a new machine
----------------------

The build cache was lost with the machine, so the next session rebuilt the same flow from a clean build folder with
commit 633082a: through global routing at 8 threads (``make grt``, 31 minutes), then ``make gds`` at 14 threads. The
commit sets the supply terminals' signal type in the grid stage, starts the global route's report with the slack, and
has the router write each iteration's markers; none of them changes a placement or a route. Placement, tree, hold
repair and global route gave the figures above exactly (-9.8 ps placed, +0.4 ps after the tree, 17,637 um2 and +0.1 ps
after global routing, the same congestion table).

Detailed routing ran as one pass to its end in 1 hour 51 minutes, with no marker left and no antenna violation::

    iteration     0       1      2     3    4    5   6   7
    markers  31,177   5,293  3,913   173   12    3   3   0
    minutes    18.9    32.2   28.7  17.4  4.5  3.5 1.8 4.1

    [INFO DRT-0198] Complete detail routing.
    Total wire length = 822819 um.
    Total number of vias = 957435.
    detailed route: 0 router markers, 0 antenna violations

The first two iterations left the same counts as the last session's (31,177 and 5,293) at the same thread count, in a
third of the time, so the router repeats and the machine is faster. The iteration-1 markers lay mostly in the north
third of the core (history and expander) and along the west edge (the fill bus's input column).

First routed ECO
----------------

On the extracted parasitics of the routed design, before any change, setup read -40.6 ps (TNS -0.94 ns) and hold
+0.3 ps at the slow corner. The ECO's skew step measured 113.3 ps over all clk sinks and took it in five passes, with
952 changes of threshold voltage or size, to 80.3 ps (374.3 to 454.6 ps), where no driver was left to change::

    clock skew: pass 0, 351.9 to 465.1 ps, skew 113.3 ps
    clock skew: pass 1, 358.8 to 449.7 ps, skew 90.9 ps
    clock skew: pass 4, 374.3 to 454.6 ps, skew 80.3 ps
    clock skew: 952 changes of threshold voltage or size

Setup then read -51.3 ps over 701 endpoints, and the setup repair stopped on an error after 20 moves (-26.4 ps)::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_miss_tracker.miss_line\[12\]$_DFF_P_/QN'
    and net '_011001_' at grid (26505, 129675): found route to 1 pins, expected 2

Rebuffering builds its trees from global routes, and the skew step's resized drivers had left those stale. The make
signoff that followed in the chain redid the ECO with the same error, so finishing, GDS, views and the sign-off run were
not reached. The ECO's setup repair now keeps to size and threshold voltage on the routed database (no rebuffering,
cloning or buffer removal), and the ECO was started again with it (commit of this record). Its skew step repeated
the same passes to 80.3 ps; the setup repair then reached +0.1 ps at the slow corner with 76 resized cells (13 up in
size, 63 in threshold voltage) and 3 pin swaps, and the functional hold repair added one buffer, at a scan input (u_update.queue[679], 1.2 ps short of the 6 ps margin)::

    [INFO RSZ-0051] Resized 76 instances: 13 up, 0 up match, 0 down, 63 VT
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: 107 instances new or changed, 142 nets rerouted

The router, called on the routed database read back in the ECO's own session, revisited every net as in the
resumed pass of the first session, and its first iteration took the clean route to 9,424 markers in 23 minutes, with
42 GB of the machine's 47 in use::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    393      0    214      0     13      0      7      0
    EOL                  0     55      0     95      0    160      0     37      0      4      0      1
    Metal Spacing      651    992      0    481      0    591      0    216      0     44      0      2
    Recheck              1    236      0    241      0    197      0     49      0      4      0      0
    Short                0    636     48    706     22    981     29    167      2     46      0      1
    eolKeepOut           0    531      0    432      0    950      0    171      0     15      0      3

The resumed pass of the first session went from 10,058 to 10,059 in its next iteration, so this one was stopped at the
start of its second iteration, with the session near its end. The ECO's changes themselves are small (107 instances,
142 nets); what breaks the route is a router pass in a new session over a finished route, which also makes the ECO's
later call for antenna repair unsafe. Finishing, GDS, views and the sign-off run are not reached on this run.

Two ways are open for the next ECO, and neither is tried yet: make only changes that keep every footprint and pin on
the routed database (threshold voltage swaps, no router call), with sizing, buffering and the skew step moved ahead of
detailed routing onto global-route parasitics; or run the ECO's repairs in the routing stage's own session after its
route, where the router holds its state and may route only the changed nets.

Not reached in the first session
--------------------------------

The route had not ended when the session closed, so the ECO, finishing, GDS, views, extracted timing and the sign-off
run were not reached on this run. At 14 threads a fresh route takes about two hours to its 5,293 markers, so the next
run starts it first in its session, from the global route's database in the build cache.
