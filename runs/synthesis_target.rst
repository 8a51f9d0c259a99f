RTL timing fixes and the synthesis delay target
===============================================

These runs place the RTL of commit 5fc255f, which carries the timing fixes of the history, miss tracker, access tracker,
update engine and counters, and the reset of the expander's windows. Both are ``make place`` at 4 threads on the
260 x 130 um outline, at the slow corner with ideal clocks, placement parasitics, 5% OCV and 33 ps setup uncertainty.

Cause
-----

The placed paths of ``runs/head_lookup.rst`` were carry and priority chains. The RTL now checks the history's range
without a carry across the line, follows the ring order of the stamps in the search instead of a priority pick, keeps
the ring position one-hot, splits the tracker's successor into two registered halves, decodes the update engine's head
mode one-hot, and counts in two 16-bit halves. A second cause lay in synthesis. abc maps for the delay target given by
``-D``, and with the full period of 1111 ps it stopped improving every path that its own estimate put under the period,
although clock-to-Q, setup, uncertainty and wires still had to fit. The target is now 850 ps. The run marked *speed
script* also maps with the platform's abc speed script, for comparison.

Results
-------

=====================================  =================  ==================  ======================
figure                                 placement repair   target 850 ps       850 ps, speed script
=====================================  =================  ==================  ======================
RTL commit                             bb24e9d            5fc255f             5fc255f
synthesized cells                      62,551             62,734              65,226
WNS before repair_timing               -332.1 ps          -199.9 ps           -130.3 ps
TNS before repair_timing               -45.2 ns           -21.5 ns            -3.5 ns
violating endpoints before repair      992                625                 159
func and bist setup WNS, legalized     -18.5 ps           -9.8 ps             -22.7 ps
func and bist setup TNS, legalized     -0.27 ns           -0.15 ns            -0.08 ns
shift setup WNS                        +4,593 ps          +4,562 ps           +4,538 ps
cells RVT / LVT / SLVT                 79.0 / 19.8 / 1.3  82.4 / 16.8 / 0.8   83.7 / 16.0 / 0.3
placed area, cells taps and macros     16,412 um2         16,279 um2          16,519 um2
=====================================  =================  ==================  ======================

The speed script halves what the repair has to do, but it costs 2,500 cells and 1.5% of area, and after the repair
both meet the bar of -56 ps. The flow keeps the default script with the 850 ps target, whose placement (the middle
column) is the one that the clock tree and routing continue from.

What is left
------------

Before the repair the worst path is in the miss tracker's search threshold and the history's pick. The history's search
scan is 16 entries deep and abc keeps it linear; a log-depth scan would cost more cells. The expander's 51-bit
destination adds are near zero slack before the repair. None of these needs an added cycle at placement.
