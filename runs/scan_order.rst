Scan order by leaf buffer (experiment, global route)
====================================================

The routed design fills 52.49% of the core on the frozen outline against the 52% at which it was fixed
(release_run.rst). This run looks for the cells behind the excess, tries one fix for it and judges it at the global
route. The flow of the experiment is on the branch ``scan-order`` (first run commit 32f7159, second run
02044c1), not on main.

Where the area goes
-------------------

From synthesis (15,007 um2 with macros and taps) to the global route (17,810 um2) the flow adds port buffers, the
clock tree, setup repair and hold repair; hold repair alone adds about 430 um2 after the tree. Read on the closing
run's final database, 3,145 of the 4,543 HB4xp67 delay cells (0.102 um2 each, 321 um2 in all, 0.95% of the core)
drive a scan input. A walk along the chains of the release run's global-route database, sorting each link by whether
its two flops hang on the same leaf buffer of the tree, gave:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - links between scan flops
     - without a delay cell
     - with one
   * - both flops under one leaf buffer
     - 4,070
     - 0
   * - under different leaf buffers
     - 5,302
     - 3,410

No link within a leaf needed a delay cell, since two flops of one leaf see the same clock edge. The chains were
stitched after placement, before the tree existed, in a serpentine through each strip, so 68% of the links cross
leaves.

The fix tried
-------------

``flow/scan_order.tcl`` walks each chain again after the tree is built and before setup and hold repair: the next
flop is the earliest one, within a window of 64 of the chain's remaining flops, under the leaf buffer of the last
one, else the earliest remaining one. The ends keep their port connections, so the chains' ports, lengths and
inversions stay as they were; the scan shift check traces the chains from the database in any order. Windows of 32,
64 and 128 flops, tried on the release run's tree database, gave 3,317, 2,792 and 2,595 links across leaves, with
the scan wires (placed centres) growing from 38,925 um to 45,689, 51,403 and 53,584 um.

The run restarted from the release run's placed database at 4 threads, through the global route:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release run
     - scan order, window 64
   * - links across leaves
     - 8,847
     - 2,792
   * - setup after the tree's repair
     - -0.5 ps (TNS -0.5 ps)
     - -25.3 ps (TNS -544 ps)
   * - endpoints under the hold margin after the tree
     - 3,929
     - 1,638
   * - cells after hold repair
     - 17,762 um2
     - 17,523 um2
   * - core clock skew after the skew step (global-route estimate)
     - 52.7 ps
     - 89.3 ps, not converging (95.6, 75.7, 77.7, 83.4, 89.3 ps over the passes)
   * - port skew after the skew step, SS / FF
     - 15.7 / 20.6 ps
     - 39.2 / 35.9 ps
   * - global route: setup, hold, overflow
     - +26.5 ps, +14.2 ps, 0
     - +28.8 ps, +15.0 ps, 0
   * - cells at the global route
     - 17,810 um2 (52.49%)
     - 17,543 um2 (51.71%)

Judgement
---------

The area falls by 267 um2 and the utilization to 51.71%, under the 52%, with timing met at the global route. The
skew step, however, no longer brings the core tree under the 80 ps of the specification: it started from 95.6 ps
against 82.7 ps and ended at 89.3 ps. The experiment is therefore not merged, and no detailed route was run.

The cause was read afterwards on the two hold-stage databases, at the slow corner on placement parasitics. The latest
clk registers are the same in both (u_miss_tracker.fill_q at 450.7 and 450.8 ps), but the earliest moved from
u_miss_tracker.search_limit[7] at 391.1 ps to u_miss_tracker.g_entry[6].line[43] at 362.8 ps, 28 ps earlier. The path
from the root to that entry's clock gate (clkbuf_2_1_0_clk, clkbuf_3_2_0_clk, clkbuf_4_4__f_clk, delaybuf_23_clk and
clkbuf_leaf_38_clk) is LVT in the release run and SLVT here: the tree stage's setup repair, which had 25 ps more to
repair once the scan flops' outputs carried scan wires a third longer, swapped those clock buffers to a faster
flavour. The next attempt keeps the tree's buffers out of that repair (dont_touch on the clock nets' drivers) and is
judged again at the global route.

Second run
----------

The tree stage now marks every buffer and inverter that drives a clock net do-not-touch for its setup repair (2,215
cells) and frees them after it. The run restarted from the same placed database at 8 threads:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release run
     - first run
     - second run
   * - setup after the tree's repair
     - -0.5 ps
     - -25.3 ps
     - -5.0 ps (TNS -23.8 ps)
   * - endpoints under the hold margin after the tree
     - 3,929
     - 1,638
     - 1,671
   * - cells after hold repair
     - 17,762 um2
     - 17,523 um2
     - 17,532 um2
   * - core clock skew after the skew step
     - 52.7 ps
     - 89.3 ps
     - 57.1 ps (66.5, 46.1, 57.1 ps over the passes)
   * - port skew after the skew step, SS / FF
     - 15.7 / 20.6 ps
     - 39.2 / 35.9 ps
     - 22.9 / 20.7 ps
   * - global route: setup, hold, overflow
     - +26.5 ps, +14.2 ps, 0
     - +28.8 ps, +15.0 ps, 0
     - +4.8 ps, +13.8 ps, 0
   * - cells at the global route
     - 17,810 um2 (52.49%)
     - 17,543 um2 (51.71%)
     - 17,558 um2 (51.75%)

Holding the tree's buffers also improved the setup that the repair reached (-5.0 against -25.3 ps), so the first
run's swaps had traded the clock's balance for little. The utilization at the global route is under 52% with the
skew back near the release run's. The setup repair at the global route stopped short of its 30 ps margin on two
endpoints only, u_miss_tracker.expiring[10] (+4.8 ps) and u_miss_tracker.search_limit[14] (+16.4 ps); every other
endpoint has 26 ps or more. The extracted setup fell by up to about 40 ps from the global route in earlier runs, and
the routed ECO repairs by threshold voltage only, so those two paths may need a fix of their own before detailed
routing. The first ends through a hold delay cell, hold24135 (HB4xp67, 79.6 ps at the slow corner on placement
parasitics, where the path has +39.1 ps), which hold repair put on the D input; the short path it serves has not been
read, and moving that delay onto the short path's own branch is the fix to try. The second run was judged at the global route in this session and not routed; routing it, and merging the
branch with new views, is the next step.
