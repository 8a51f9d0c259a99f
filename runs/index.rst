Runs
====

Each row is one run of the flow at the slow corner. WNS and TNS are setup in func, which bist equals, and hold is the
worst hold slack in func. Up to placement the clocks are ideal and hold is read at the slow corner before the tree;
from the tree on, clocks are propagated and hold is read at both corners. Placement rows use placement parasitics,
global-route rows global-route parasitics, and routed rows extracted parasitics. Overflow and DRC count are measured
from global and detailed routing on.

======================  ============  ========  =========  ======  ========  ======  ==============
run                     stage         WNS (ps)  TNS (ns)   hold    overflow  DRC     area
======================  ============  ========  =========  ======  ========  ======  ==============
placement, ripple       placed        -838.6    -133.1     -8.3    not run   not     59.3% (16,588)
placement, prefix       placed        -375.1    -76.8      -7.5    not run   not     59.1% (16,554)
outline 260 x 130       placed        -327.0    -76.5      -6.6    not run   not     49% (16,217)
head lookup in cycle 2  placed        -368.7    -48.9      -6.7    not run   not     49.9% (16,440)
CI check, cd2c053       placed        -373.5    -42.9      -6.7    not run   not     50% (16,531)
placement repair        placed        -18.5     -0.27      -6.6    not run   not     50% (16,412)
target 850 ps           placed        -9.8      -0.15      -6.7    not run   not     49% (16,279)
speed script            placed        -22.7     -0.08      -6.6    not run   not     50% (16,519)
clock tree trial        tree, hold    -69.0     -0.56      -8.7    not run   not     54% (17,769)
clock tree              tree, hold    -45.5     -1.82      +14.4   not run   not     54% (17,645)
global route            routed (gr)   -29.3     -0.38      +8.9    0         not     54% (17,683)
detailed route, iter 0  routing       not rd    not rd     not rd  0         40,613  54% (17,683)
M2/M3 reserve, iter 0   routing (gr)  -139.2    -28.2      not rd  0         not rd  54% (17,645)
CI check, 7c783d1       placed        -9.8      -0.15      -6.7    not run   not     49% (16,279)
reserve 65/50/15        routing (gr)  -94.7     -24.5      not rd  0         not     54% (17,645)
full pass, 264 x 132    placed        -9.8      -0.08      not rd  not run   not     48% (16,266)
full pass, 264 x 132    tree, hold    -8.4      -0.02      +14.8   not run   not     52% (17,616)
full pass, 264 x 132    routed (gr)   +0.1      0.00       +9.7    0         not     52% (17,637)
full pass, iter 0       routing       not rd    not rd     not rd  0         31,177  52% (17,637)
full pass, round 1      routing       not rd    not rd     not rd  0         5,293   52% (17,637)
full pass, resumed      routing       not rd    not rd     not rd  0         10,059  52% (17,637)
CI check, d108002       placed        -9.8      -0.08      not rd  not run   not     48% (16,266)
full pass, rerun        routed        -40.6     -0.94      +0.3    0         0       52% (17,637)
full pass, ECO 1        ECO, skew     -51.3     not rd     not rd  0         0       52% (17,637)
full pass, ECO 2        ECO reroute   +0.1      not rd     +6.2    0         9,424   52% (17,637)
footprint ECO, 1st      routed (gr)   +6.2      0.00       +7.5    0         not     52% (17,630)
footprint ECO, iter 0   routing       not rd    not rd     not rd  0         30,832  52% (17,630)
footprint ECO, 2nd      routed (gr)   +6.2      0.00       +14.6   0         not     52% (17,643)
footprint ECO, 2nd      routed        -3.6      -0.01      +0.4    0         0       52% (17,643)
footprint ECO, 2nd      ECO, final    +3.1      0.00       +0.4    0         0       52% (17,643)
CI check, 0fb64eb       placed        -9.8      -0.08      -6.6    not run   not     48% (16,266)
closing run             placed        -77.5     -0.19      not rd  not run   not     48% (16,381)
closing run             tree, hold    -14.7     -0.02      +12.6   not run   not     52% (17,764)
closing run             routed (gr)   +0.1      0.00       +14.7   0         not     52% (17,811)
lighter macro grid      routed (gr)   -13.1     -0.02      +14.6   0         not     52% (17,808)
closing run             routed        -2.8      -0.00      -5.3    0         0       52% (17,811)
closing run             ECO, final    +0.0      0.00       -5.3    0         0       52% (17,811)
closing run, slew step  ECO, final    +0.0      0.00       -5.3    0         0       52% (17,811)
release run             placed        -33.8     -0.11      not rd  not run   not     48% (16,379)
release run             tree, hold    -8.9      -0.01      +12.6   not run   not     52% (17,762)
release run             routed (gr)   +26.5     0.00       +14.2   0         not     52% (17,810)
release run             routed        -14.3     not rd     +8.5    0         0       52% (17,810)
release run             ECO, final    +0.9      0.00       +8.5    0         0       52% (17,810)
scan order, window 64   tree, hold    -25.3     -0.54      +13.9   not run   not     52% (17,523)
scan order, window 64   routed (gr)   +28.8     0.00       +15.0   0         not     52% (17,543)
scan order, 2nd run     tree, hold    -5.7      -0.03      +12.6   not run   not     52% (17,532)
scan order, 2nd run     routed (gr)   +4.8      0.00       +13.8   0         not     52% (17,558)
release 1.1 run         placed        -33.8     -0.11      not rd  not run   not     48% (16,379)
release 1.1 run         tree, hold    -5.7      -0.03      +12.6   not run   not     52% (17,532)
before the step         routed (gr)   +4.8      0.00       +13.8   0         not     52% (17,558)
short branch, 3rd try   routed (gr)   -37.8     -0.07      +13.8   0         not     52% (17,557)
release 1.1 run         routed (gr)   +16.4     0.00       +13.8   0         not     52% (17,558)
release 1.1 run         routed        -9.4      -0.03      +9.2    0         0       52% (17,558)
release 1.1 run         ECO, final    +5.7      0.00       +9.2    0         0       52% (17,558)
release build           skew step     not rd    not rd     not rd  not run   not     not rd
release build           routed (gr)   +14.9     0.00       +15.0   0         not     52% (17,570)
release build           routed        -13.6     -0.05      +5.3    0         0       52% (17,570)
release build           ECO, final    +6.1      0.00       +9.2    0         0       52% (17,570)
release 1.2, 1st try    ECO routing   not rd    not rd     not rd  not run   not rd  52% (17,571)
release 1.2, 2nd try    ECO routing   not rd    not rd     not rd  not run   not rd  52% (17,571)
release 1.2, 3rd try    ECO routing   not rd    not rd     not rd  not run   2,424   52% (17,571)
release 1.2, QN reset   ECO, final    -45.2     -0.52      +9.2    not run   0       52% (17,571)
release 1.2, 8 markers  ECO, final    +6.1      0.00       +9.2    not run   8       52% (17,571)
release 1.2             ECO, final    +6.1      0.00       +9.2    not run   0       52% (17,571)
guide query, 959 nets   ECO routing   not rd    not rd     not rd  not run   40      52% (17,571)
clean run, 1.1          ECO, final    +6.1      0.00       +9.2    0         0       52% (17,570)
clean run, 1.2 round 1  ECO routing   not rd    not rd     not rd  not run   8       52% (17,571)
clean run, 1.2          ECO, final    +6.1      0.00       +9.2    not run   0       52% (17,571)
at 1.000 ns             ECO, final    -104.9    -115.16    +9.2    not run   0       52% (17,571)
release 1.3 run         placed        -7.0      -0.06      not rd  not run   not     48% (16,360)
release 1.3 run         tree, hold    -1.4      -0.004     +12.0   not run   not     52% (17,497)
release 1.3 run         routed (gr)   -3.6      -0.004     +13.5   0         not     52% (17,523)
release 1.3 run         routed        -3.0      not rd     +11.0   0         0       52% (17,523)
release 1.3 run         ECO, final    +4.8      0.00       +11.0   0         0       52% (17,523)
release 1.3 round 1     ECO routing   not rd    not rd     not rd  not run   2       52% (17,524)
release 1.3             ECO, final    +4.8      0.00       +11.0   not run   0       52% (17,524)
======================  ============  ========  =========  ======  ========  ======  ==============

Area is the placed utilization of the core, with the cells, taps and macros in um2 in brackets.
The records are ir_floorplan.rst (the grid's drop estimate), placement.rst (the first two runs) and outline.rst
(PQ_DEPTH 24 and the outline of 260 x 130 um) and head_lookup.rst (the head lookup in cycle 2 and the
shorter find, delta and expander paths). The CI check row is the first full run of ``.ci/run`` from a clean clone
of commit cd2c053 with an empty HOME, which ended ``ci: 5 passed, 0 failed``; its placement carries the expander's
registered delta pick and the counters' prefix increment, which took TNS from -48.9 to -42.9 ns and left WNS on the
history's find.
The placement repair row (placement_repair.rst) places the RTL of bb24e9d with ``repair_timing -setup`` added to
detailed placement; before the repair, the same placement read -332.1 ps and -45.2 ns.
The target 850 ps and speed script rows (synthesis_target.rst) place the RTL of 5fc255f with abc's delay target at
850 ps, with the default and the speed script. The clock tree rows (clock_tree.rst) continue from the target 850 ps
placement, the trial from the placement repair row; their hold is after hold repair, in func. The global route row is
the same run after ``flow/route_global.tcl``. "not rd" marks a figure the run's reports do not give.
The detailed route row (routing.rst) is the first iteration of the router on that database; the run had not finished
when the session ended. The CI check row is ``.ci/run`` from a clean clone of 7c783d1 with an empty HOME, at 4 threads
like the target 850 ps run, which it reproduces exactly; it ended ``ci: 5 passed, 0 failed`` in 34 minutes.
The M2/M3 reserve row is a second global route of the clock tree's database with half of M2 and 40% of M3 reserved,
without the stage's repair, and the router's first iteration on it, stopped at 70% (routing.rst).
The reserve 65/50/15 row is a third global route of the clock tree's database with 65% of M2, 50% of M3 and 15% above
reserved, stopped in the stage's hold repair; its figures are from before the stage's repair (routing.rst). The full
pass rows (full_pass.rst) take the frozen RTL through the flow on the frozen 264 x 132 um outline with that reserve;
their global route figures are from a fresh session on the stage's database, the iteration 0 row is the router's
first iteration at 8 threads, after which the route was restarted in rounds at 14 threads, the round 1 row is its
first saved round, after two iterations, and the resumed row a second router pass on that saved database, after two
more iterations.
The CI check row of d108002 is ``.ci/run`` from a clean clone with an empty HOME, with the function checks beside the
flow; it ended ``ci: 5 passed, 0 failed`` in 1,344 s (22.4 minutes), and its placed database is bit for bit the full
pass's, both at 8 threads.
The rerun rows (full_pass.rst) rebuild the full pass on a new machine from a clean build folder with commit 633082a,
which reproduced every figure through global routing; the routed row is the router's single pass at 14 threads, which
ended without a marker in 1 hour 51 minutes, read on extracted parasitics before the ECO. The ECO 1 row is the ECO's
setup after its skew step (113.3 to 80.3 ps), where the setup repair stopped on the resizer's error RSZ-0074.
The ECO 2 row is the rerun with setup repair by size and threshold voltage only: its WNS and hold are the
resizer's own figures on the annotated parasitics before the reroute, and its marker count is the router's first
iteration over the routed database, after which it was stopped.
The footprint ECO rows (footprint_eco.rst) move the skew step and all sizing ahead of detailed routing, into a
stage of its own on a trial global route, and keep the routed ECO to threshold voltage swaps. The first try's global
route and the router's first iteration on it are from the session that ended during the second iteration. The
second try rebuilt from an empty cache with the shift-mode hold step in the global route's stage; its routed row is
the router's single pass at 14 threads (no marker, 1 hour 42 minutes), read on extracted parasitics before the ECO,
and its final row is after the ECO and the fillers, from the finishing stage's extraction (``final.rpt``); the ECO
keeps every footprint, placement and connection; on the final GDS and database, sign-off's drc (the kit's deck) and
routing checks found nothing. The sign-off figures of that build are in signoff.csv, written by ``RECORD=1 make
signoff``.
The CI check row of 0fb64eb is ``.ci/run`` from a clean clone with an empty HOME on the present machine, at the
default 8 threads with nothing else running; it ended ``ci: 5 passed, 0 failed`` in 573 s (9.6 minutes), and its
placed database is bit for bit that of the footprint ECO run.

The closing run rows (closing_run.rst) rebuild from synthesis the RTL and flow of commit 5c36438, with synthesis
keeping every RTL register, the expander's narrower delta buffers, the port registers balanced at both corners and the
scan enable repaired after the clock-gate clones; its ECO row is the final database, on which ``make signoff`` ended
``SIGNOFF OPEN`` with slack and electrical open, and the slew step row is the ECO run again with its slew step, on
which it ended ``SIGNOFF OPEN`` with slack alone open. The lighter macro grid row (grid_timing.rst) is the same placement with
the macro row's grid at the core's pitches, for the comparison of timing with and without the row's extra straps.

The release run rows (release_run.rst) rebuild from synthesis, in a clean checkout with an empty build folder, the
flow of commit fc20cd9: port-fed scan inputs lifted to 45 ps of hold at the global route, a 10% slew margin there, and
the south pins in the specification's order. Its routed row is the extracted timing before the ECO; on its final
database ``make signoff`` ended ``SIGNOFF PASS``. The scan order rows (scan_order.rst) restart from that run's placed
database with the chains regrouped by leaf buffer after the tree and stop at the global route: the first at 4
threads, the second at 8 with the tree's buffers held out of the tree stage's setup repair.
The release 1.1 rows (release_1_1.rst) rebuild from synthesis, in a clean checkout with an empty build folder, the
flow with the scan order by leaf, the tree's buffers held out of the tree stage's setup repair and the short-branch
step at the global route. Its global-route stage ran four times before the one kept: first without the step, which
reproduced the experiment's second run, then three times as the step was corrected; the 3rd try row is the last of
those, with two cells on an inverter ahead of a data input, and the other two tries stopped in the stage. The routed row is the extraction before the
ECO, the final row the ECO's own figures after its 18 threshold-voltage swaps. The release build rows rebuild that
build folder from the skew step with the synchronizer stages moved together (commit f8023d0), the ECO onward with hold
repaired to 9 ps by launch clock (commit 63e8efd); its sign-off figures are in signoff.csv.
The release 1.2 rows (release_1_2.rst) are the functional ECO on the release build's final database: the three tries
whose detailed router revisited every net of the finished route (the first stopped by hand, the second and third on
DRT-1231, the third with 2,424 markers after its second iteration), the first routed database with pf_enable's reset
taken from the reset register's QN net, the database whose router's 8 markers against the obstructions that stand in
for the held wires sign-off's routing check confirmed against a held net, and the ECO as it stands, with that
neighbour routed again; sign-off's figures of it are in signoff.csv under ipf-eco.
The guide query row (release_1_2_clean.rst) routes with the ECO's nets every held net near its guides, 959 of them,
and was stopped after nine router iterations. The clean run rows rebuild both releases from synthesis in a fresh clone
of commit 10dceeb with an empty build folder: release 1.1's figures equal its release build's, and release 1.2's
route ends its first round with 8 markers and routes the two held nets beside them again in its second. Sign-off's
figures of both are in signoff.csv. The row at 1.000 ns (speed_grade_1000ps.rst) reads release 1.2's final database
with the core clock at 1000 ps and nothing rebuilt.
The release 1.3 rows (release_1_3.rst) rebuild from synthesis, in a fresh clone of commit b5ae960 with an empty build
folder, the RTL with the expander's candidate bits mended and the flow unchanged, and apply release 1.2's ECO to that
base: its route's first round left 2 markers and routes the held net beside them again in its second. Sign-off's
figures of both are in signoff.csv.
The fill source search bench (source_fallback.rst) is an RTL test, not a flow run, and has no row. It records the
bench's cases and its results on both RTLs and on the source search's planted fault.
