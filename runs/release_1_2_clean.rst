Release 1.2 clean run
=====================

Release 1.2 had been signed off on a database that make had not rebuilt: the ECO started from the final database of
release 1.1's release build, whose own stages had last run from the skew step, and the one sign-off run of the ECO
passed 11 of the project's 12 own steps (*Release 1.2 run*). This run rebuilds both releases from synthesis in a fresh
clone of commit 10dceeb with an empty build folder (build/ a link to a new folder under /var/cache), and signs both
off in one ``RECORD=1 make -j2 signoff``, followed by ``signoff run --release`` for each configuration on the same
databases. The flow's thread counts are the pinned ones: 8 for every stage, 11 for release 1.1's detailed route.

The ECO's neighbours by query
-----------------------------

The ECO's detailed route holds every other net, with the held shapes near the ECO's guides standing in as
obstructions (*Release 1.2 run*). The first route of that kind left 8 markers on M2, which the stage did not judge,
and sign-off's routing check found the same faults against the held net ``_047732_``, so that net was named in
eco/route.tcl and routed again. The stage now finds such nets itself and names none.

Two queries were tried on the placed ECO database of release 1.1's final database. Each layer's reach is the largest
of its spacing, end-of-line spacing, end-to-end spacing, end-of-line window and end-of-line keep-out extents in the
technology LEF (31 nm on M1 to M3, 48 nm on M4 to M7, 40 nm on M8 and M9).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - query
     - result
   * - every held net with a shape within its layer's reach of an ECO guide, routed with the ECO's nets
     - 959 neighbours, 27 of them clock nets, 564,114 obstructions; the router fell from 1,589 markers to 40 after
       nine iterations (20 minutes) and stayed there, against the next ring of held shapes; stopped
   * - the held nets within the marker layer's reach of each marker that the router leaves, routed with the ECO's
       nets in a new round from the placed database
     - round 1: 22 nets, 8 markers after 64 iterations (16 minutes); round 2: 24 nets, 0 markers (2.5 minutes)

The second is kept. Round 1's markers all lie on M2 at (220.145 to 220.171, 18.504 to 18.522 um), between net19369,
the reset net that pf_enable's gate now loads, and obstructions::

    marker Lef58EolKeepOut on M2 at (220.1450, 18.5040) - (220.1710, 18.5220): obstruction: ... net:net19369 ...
    22 nets routed, 8 markers
    neighbour _047732_
    neighbour _047796_
    eco route: 2 neighbours for the next round

Six are end-of-line keep-out markers, one end-of-line spacing and one metal spacing. The router reports a marker
against an obstruction but cannot move the obstruction, and the access point that the edit stage fixed for the pin
leaves it no other way. A second route in the same session stopped on DRT-0053 (the freed nets were unknown to the
router), so each round starts from the placed database in a session of its own, and make runs up to three rounds.
The stage fails when the third still leaves a marker, or when a marker has no held net beside it. Round 1 ends
without a database, as a failing last round would.

The goal on rerouted nets in signoff/ipf_eco.toml was set from that query before this run: the ECO's 22 nets and
the two neighbours, 24 nets. Both rounds were run on the release build's database of release 1.1 at 8 threads, in
the stage's own sequence, and gave the same routed database twice (bit for bit).

Release 1.1 from synthesis
--------------------------

``make gds views`` started in the fresh clone at commit 96a823a, whose flow scripts are those of 10dceeb, before the
route change above was committed (the base does not read eco/). It took 3 hours 51 minutes:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - stages
     - minutes
     - note
   * - synthesis to detailed placement
     - 15
     - placed database equal to the release build's
   * - clock tree, hold, skew step
     - 22
     - logs equal to the release build's but for run times
   * - global route
     - 30
     - log equal but for run times
   * - detailed route, 11 threads
     - 141
     - 30,971, 5,523, 3,993, 121, 1 and 0 markers, as in the release build; router 2 h 15 min 34 s against
       1 h 54 min 30 s on the same thread count, with the ECO route tests and timing reads beside it in its first 20 minutes
   * - ECO, finishing, GDS, views
     - 21
     -

The routed database is the release build's. Its final DEF and SPEF equal the release build's line for line once the
SPEF's date is left out, the committed views under views/ equal the built ones, and every sign-off figure of the two
runs is the same (``scripts/compare_runs.py`` on both build folders). The database files themselves differ in bytes
from the first stage that writes one after the tree, with equal content, so they are compared by what they hold.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release build (8b7dfd7)
     - clean run (10dceeb)
   * - setup, func SS / TT / FF
     - +6.1 / +192.0 / +293.8 ps
     - same
   * - hold, func SS / TT / FF
     - +19.0 / +15.0 / +9.2 ps
     - same
   * - clock skew, sign-off / own script SS and FF
     - 51.9 / 50.8 and 48.8 ps
     - same
   * - port-register skew, SS / TT / FF
     - 26.1 / 32.4 / 37.6 ps
     - same
   * - clock-pin slew at TT, worst signal slew at SS
     - 52.0 ps, 318.5 ps
     - same
   * - IR drop at the virus, at 1.25 times
     - 2.07%, 2.59% (VDD) and 2.38% (VSS)
     - same
   * - SLVT, utilization, cell area
     - 3.3% of 74,999 cells, 51.79%, 11,462.8 um2
     - same
   * - power at the virus
     - 69.79 mW
     - same
   * - synthesized and placed cells
     - 63,724 and 74,999
     - same
   * - wire length, vias
     - 835,266.5 um, 958,373
     - same
   * - router markers, judged DRC markers, stock-rule markers
     - 0, 0, 89,924
     - same

Release 1.2 on it
-----------------

``RECORD=1 make -j2 signoff`` started at 01:30 on the finished base. Release 1.1's sign-off ran while make built the
ECO's stages beside it (edit 7.5 minutes, route round 1 15 minutes, round 2 2 minutes, finishing, GDS and views 14
minutes, 39 minutes from the start with the patched copy's synthesis built before). The route's rounds found the same
markers and neighbours as on the release build's database, and the ECO's final SPEF equals that of the test rounds
line for line, so the Liberty views committed from those rounds equal the built ones.

Against the ECO signed off at b75e42d, which routed one neighbour by name, the clean ECO routes a second neighbour
(``_047796_``). Its wire is 0.39 um longer and has one via fewer (835,397.2 um and 958,580 vias), and every timing,
power, IR, skew and slew figure of sign-off's report is unchanged. Setup stays at +5.3 ps, whose cause is in
*Release 1.2 setup at sign-off*: no path delay changed, the ECO's wiring moved one register's clock arrival by 17 fs
and so the register from which the port budgets count, and fbus_in[191] lost 1.2 ps of budget. The clock tree is held
by the ECO's own targets, so that 0.8 ps is not recovered.

Sign-off
--------

``RECORD=1 make -j2 signoff`` took 98 minutes and ended with both sign-offs passing and the project's 12 own steps
passing on each final database::

    SIGNOFF PASS ipf: 30 passed; not applicable: frozen, antenna, levels, record
    signoff: 12 passed, 0 failed
    SIGNOFF PASS ipf-eco: 31 passed; not applicable: antenna, levels, record
    signoff: 12 passed, 0 failed

The ECO's frozen check found no change to release 1.1's ports, pins, pin order, outline, placement or clock tree, and
its goals read 8 cells added, 24 nets rerouted (at most 24) and none removed, moved or resized. BIST in gate
simulation compiled the patched bench and passed on the ECO's netlist (STATUS 00000005, and 000007fd with the stuck
bit). Both record runs rewrote runs/signoff.csv, whose rows came out equal to the committed ones, so the file is
unchanged. signoff/pending is empty.

Each release run started when its configuration's own steps had passed, with its own output folder, on the same
databases:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - verdict
     - time
   * - ``signoff run signoff/ipf.toml --release``
     - ``SIGNOFF PASS ipf: 31 passed`` (record 21 of 21 within 2%)
     - 35 minutes, beside the ECO's sign-off
   * - ``signoff run signoff/ipf_eco.toml --release``
     - ``SIGNOFF PASS ipf-eco: 32 passed`` (record 21 of 21 within 2%)
     - 30 minutes, with nothing beside it

CI alone
--------

``.ci/run`` from a fresh clone of commit 59cc24c with an empty HOME, with nothing else running, ended
``ci: 6 passed, 0 failed`` in 1,088 s (18.1 minutes), under the 20 minutes it aims at. At b75e42d it had taken 21.1
minutes beside a sign-off run.

What failed or went unchecked
-----------------------------

- The query by guides was stopped at 40 markers and is not kept. A second detailed route in one session stopped on
  DRT-0053, which the rounds avoid.
- The stage's failure after three rounds and its error for a marker with no held net beside it were not seen to fail
  on a bad input; round 1 ends without a database in every run, which is how a failing third round ends too.
- The antenna path of eco/route.tcl (jumpers and a second route in the same session) did not run, since no antenna
  violation was found, and it may meet DRT-0053 if it ever does.
- The own IR map of release 1.2 is drawn without bump landings, because the ECO's build folder has no bump source
  list (the figure comes from sign-off's report and passes).
- Release 1.1's detailed route took 21 minutes longer than in the release build, at the same thread count and with
  the same markers at every iteration; the machine's speed, not the route, differs.
