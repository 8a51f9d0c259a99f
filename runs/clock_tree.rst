Clock trees and hold repair
===========================

This run continues from the placement of ``runs/synthesis_target.rst`` (RTL of commit 5fc255f, synthesis target 850 ps)
with ``flow/cts.tcl`` and ``flow/hold.tcl`` at 8 threads. A trial of the same scripts on the placement of commit bb24e9d
came first, at 4 threads.

Tree
----

Each clock gate was cloned for every group of at most 20 of its registers, split at the median of the group's longer
side (343 clones of 114 gates). The first tree, built before cloning, clocked each gate at the top of a subtree of its
own, 100 to 150 ps ahead of its registers, and its enable paths led the list after the tree (for example
``u_miss_tracker.miss_line`` into the find gate at -194.8 ps). The macros' clock pins were taken off the net before the
tree and hung on a leaf buffer of their own beside the nearest register leaf, and the gated branches were balanced
against the register tree (64 gates raised a level, 106 buffers ahead of early gates). Clock buffers are LVT.

``scripts/clock_skew.tcl`` on the tree, with placement parasitics at the slow corner::

    clock skew: clk, 12862 sinks with 9 macros
    clock skew: insertion 381.8 ps at u_history.g_entry\[1\].stamp\[3\]$_DFF_P_/CLK, 469.4 ps at u_pf_queue.g_slot\[15\].line\[22\]$_DFF_P_/CLK
    clock skew: macro g_way\[3\].u_way.u_ram/clk at 405.0 ps
    clock skew: macro g_way\[4\].u_way.u_ram/clk at 417.3 ps
    clock skew: FAIL, skew 87.5 ps over the specification's 80 ps

The macros sit within 13 ps of each other and of the register tree's mean of 410.8 ps. The late end is the prefetch
queue's gated branches: raising a late gate a level loads the net above it, and the tree builder's own delay buffer on
that branch (29 loads, 58 ps slew) ends up slower than before. The skew target is missed by 7.5 ps.

Timing
------

=====================================  ==================  ==================
figure                                 trial, bb24e9d      this run, 5fc255f
=====================================  ==================  ==================
setup WNS after the tree, no repair    -253.1 ps           -267.4 ps
setup WNS after setup repair           -15.5 ps            +0.8 ps
setup TNS after setup repair           -0.02 ns            0.00 ns
hold WNS before repair, both corners   -102.5 ps           -57.5 ps
after hold repair: setup WNS / TNS     -69.0 ps / -0.56 ns -45.5 ps / -1.82 ns
after hold repair: hold WNS            -8.7 ps             +14.4 ps (func)
SLVT share                             2.5%                1.9%
utilization after hold repair          54%                 54% (17,645 um2)
=====================================  ==================  ==================

The hold repair works with the kit's delay cells, which the flow otherwise bars with the other small cells. It cleared
the functional holds, the fill bus's 600 inputs among them, but stopped at -20.0 ps on the scan enables of the fill bus's
west column: the stage frees scan_en under the functional constraints to reach the shift paths, which also times
scan_en's setup against the 1.111 ns clock, and that setup blocks any delay on its tree. The ECO stage now repairs shift
holds under the shift mode's own constraints instead. Setup lost 46 ps to the hold buffers and their legalization.

Trial without gated subtrees
----------------------------

A trial on the same placement passed only the clock ports' nets to the tree builder (``-clk_nets {clk reg_clk}``), so
that each cloned gate drives its at most 20 registers directly, without the two buffer levels that the builder put
under every clone. It made the skew worse, 164.2 ps (390.9 to 555.0 ps), because an ICGx1 driving 20 registers is slow
and the history's entry gates came out latest; setup after the tree's repair was -7.0 ps. The flow keeps the gated
subtrees. Sizing the clones to their load, or balancing them by buffers rather than by raising a gate onto a busier
net, is the next attempt.

Balancing by buffers only
-------------------------

A third tree, on the same placement, kept the gated subtrees and left out the balancing step's move of a late gate up
the tree, so that only early gates get buffers ahead of them (53 buffers). Without setup repair, on placement
parasitics::

    clock skew: insertion 381.8 ps at u_history.g_entry\[1\].stamp\[3\]$_DFF_P_/CLK, 446.5 ps at u_history.g_entry\[15\].entry\[16\]$_DFF_P_/CLK
    clock skew: pass, 64.7 ps within the specification's 80 ps

The prefetch queue's branches, which the move had made the latest at 469.4 ps, no longer lead. ``flow/cts.tcl`` now
balances this way. The routed run of this session was built with the earlier tree, so its skew stays at 87.5 ps until
the next run.
