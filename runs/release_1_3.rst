Release 1.3 run
===============

In RTL simulation the expander could load a destination lookup with no candidate. Its request choice read six
candidate bits, of which its logic drove two, so from random or unknown start values ``pick_any`` could be set with
no destination left. The request register then took the head line of buffer 1 with slot 0, and the result of that
lookup replaced the size of a waiting hit's destination, which cut the destination's block short. Synthesis tied the
four bits to zero (``setundef -zero``), so the netlists of releases 1.0 to 1.2 behave as the mended RTL, but the RTL
that was handed over did not. ``candidate`` is now declared with its two driven bits (commit b5ae960).

The mended RTL does not synthesize to the same netlist: 63,768 cells against 63,724, with the same 13,014 flops. The
design was therefore rebuilt from synthesis with the flow unchanged, and release 1.2's ECO was applied to the new
base. This run is that rebuild and the sign-off of both configurations.

Tests of the mend
-----------------

Two checks were added, and each was seen to fail on the RTL before the mend (commit bcac168):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - before the mend
     - mended RTL
   * - ``make expand-wait``: the table learned through the ports, then five cases with DEST_WAIT 3 and 31, every
       prefetch request's address and cycle checked
     - Verilator with random start values failed on seeds 1, 2, 3, 5, 6, 7 and 8 (``wait3: 9 prefetch requests
       seen, 14 expected``); four-state Icarus failed (``pf_valid x ... unknown in cycle 15``)
     - 8 of 8 seeds and four-state pass, 71 prefetch requests checked, on both releases' RTL
   * - ``scripts/undriven.sh``: variable bits driven only by the unknown constant that read_slang gives an undriven
       bit, and nets read without a driver
     - ``4'x drives \u_expand.candidate [5:2]``, fail
     - pass, on both releases' RTL, none found

Seed 4 passes on the faulty RTL, because it starts the four bits at zero, and the case ``wait31_behind`` passes on
the faulty RTL in both simulators, because the wrong result arrives in the cycle in which the destination's block
starts. The undriven check also failed on a planted undriven wire and a planted undriven variable bit, and CI runs it
with its planted fault. No other variable of the RTL has a bit that is read and not driven.

The four-state reset bench is now the locked copy that runs the boot sequence (ID, then CONTROL = 0x0000_0003) and
fails when no prefetch request left the block. On the RTL it passes for both releases with 4 prefetch requests. The
earlier bench, which wrote no CONTROL, ran on release 1.2's patched RTL for comparison and passed with 0 prefetch
requests (``816 clk cycles run, 0 prefetch requests``), so its pf_valid check could not fail there.

The base from synthesis
-----------------------

``make views`` ran in a fresh clone of commit b5ae960 with an empty build folder under /var/cache, at the pinned 8
threads and 11 for detailed routing. It took 3 hours 36 minutes.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - stage
     - WNS (ps)
     - TNS (ps)
     - note
   * - detailed placement
     - -7.0
     - -56.3
     - 48% utilization (16,360 um2); release 1.1 run -33.8 ps
   * - clock tree and hold
     - -1.4
     - -3.7
     - hold +12.0 ps
   * - global route
     - -3.6
     - -3.6
     - no overflow; one endpoint negative, u_miss_tracker.search_limit[15], the next at +24.3 ps
   * - detailed route, 11 threads
     - -3.0
     - not read
     - 24,613, 5,476, 4,211, 244, 18, 6, 6 and 0 markers in 2 h 17 min 54 s; hold +11.0 ps
   * - ECO, final
     - +4.8
     - 0.0
     - 10 setup and 5 slew swaps of threshold voltage, hold +11.0 ps, 52% (17,523 um2)

The route's convergence and time are like the release build's (30,971 to 0 markers in six iterations, 1 h 54 min to
2 h 15 min). The committed views under views/ were copied from this build (commit 5584fcc).

Sign-off of the base
--------------------

``RECORD=1 make base-signoff`` at commit 5584fcc, with the views just committed, ended::

    SIGNOFF PASS ipf: 30 passed; not applicable: frozen, antenna, levels, record
    signoff: 13 passed, 0 failed

The rtl check proved 689 of 689 outputs and the next state, clock and reset of 13,014 of 13,014 registers of the final
netlist equal to the mended RTL, and the equiv check the same against the synthesized netlist. Against release 1.1's
release build the figures that runs/signoff.csv records moved as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1 (8b7dfd7)
     - base (5584fcc)
   * - setup, func SS
     - +6.1 ps
     - +4.8 ps
   * - hold, func FF / TT / SS
     - +9.2 / +15.0 / +19.0 ps
     - +11.0 / +17.3 / +21.0 ps
   * - clock skew, sign-off / own script SS and FF
     - 51.9 / 50.8 and 48.8 ps
     - 57.9 / 61.5 and 39.6 ps
   * - port-register skew, SS / TT / FF
     - 26.1 / 32.4 / 37.6 ps
     - 21.2 / 23.8 / 27.2 ps
   * - clock-pin slew at TT, worst signal slew at SS
     - 52.0 ps, 318.5 ps
     - 43.9 ps, 319.0 ps
   * - IR drop at 1.25 times the virus power, VDD and VSS
     - 2.59% and 2.38%
     - 2.60% and 2.38%
   * - SLVT, utilization, cell area
     - 3.3% of 74,999 cells, 51.79%, 11,462.8 um2
     - 2.6% of 74,494 cells, 51.65%, 11,415.6 um2
   * - power at the virus
     - 69.79 mW
     - 69.89 mW
   * - synthesized cells, wire length
     - 63,724, 835,266.5 um
     - 63,768, 839,408.1 um

The own steps were the 12 of release 1.1 and the undriven check. Scan shift passed on 16 chains (13,004 flops, 1,120
cycles), the four-state reset check on the netlist and the RTL with 4 prefetch requests each, and BIST in gate
simulation with STATUS 00000005 (000007fd with the stuck bit).

Release 1.3 on the base
-----------------------

``make eco-views`` started beside the base's sign-off and took 26 minutes. The edit stage placed the same eight gates
as in release 1.2 and took pf_enable's inverse reset from net18940, whose driver lies 10.6 um from the register. The
route's rounds ran as the stage intends::

    marker Metal Spacing on M2 at (228.1050, 13.8150) - (228.1090, 13.8240): net:_015083_ obstruction: ...
    marker Lef58EolKeepOut on M2 at (228.1050, 13.8150) - (228.1090, 13.8150): net:_015083_ obstruction: ...
    22 nets routed, 2 markers
    neighbour net14292
    23 nets routed, 0 markers

The goal on rerouted nets in signoff/ipf_eco.toml was set to 23 from that query, and the views were committed
(commit b6a8954), before ``RECORD=1 make eco-signoff`` started. It ended::

    SIGNOFF PASS ipf-eco: 31 passed; not applicable: antenna, levels, record

The frozen check found no change to the base's ports, pins, pin order, outline, placement or clock tree, and the goals
read 8 cells added, 23 nets rerouted and none removed, moved or resized. The rtl check proved the final netlist equal
to the patched RTL (689 outputs, 13,014 registers). Setup, hold, port-register skew and clock-pin slew equal the
base's to 0.1 ps. The ECO adds 0.8 um2 of cells, 130.5 um of wire and 213 vias, and the design has 74,502 cells at
51.65% of the core.

Release bars
------------

Each release run had its own output folder and ran on the same databases, the base's beside release 1.3's own steps
and release run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - verdict
     - time
   * - ``signoff run signoff/ipf.toml --release``
     - ``SIGNOFF PASS ipf: 31 passed`` (record 21 of 21 within tolerance)
     - 33 minutes
   * - ``signoff run signoff/ipf_eco.toml --release``
     - ``SIGNOFF PASS ipf-eco: 32 passed`` (record 21 of 21 within tolerance)
     - 31 minutes

CI
--

``.ci/run`` from a fresh clone of commit 914ea85 with an empty HOME, at 4 flow threads beside the base's clock tree and
global route, ended ``ci: 11 passed, 0 failed`` in 18 minutes 12 seconds, with ``make expand-wait`` and the undriven
check on both releases' RTL and the undriven check's planted fault. From a fresh clone of commit 3f99666, alone on the
machine at the default 8 threads with an empty HOME, it ended ``ci: 11 passed, 0 failed`` in 16 minutes 58 seconds.
At commit 897080c, which changes documents only, it ended so in 15 minutes 5 seconds, alone on the machine. A
first try under ``env -i`` cleared FLOW_HOME, and the flow and floorplan steps failed on the missing variable (7
passed, 4 failed); CI's own environment sets it.

What failed or went unchecked
-----------------------------

- ``make expand-wait`` passes on the faulty RTL from seed 4, and its case wait31_behind passes on it in both
  simulators; the four-state run and the undriven check catch the fault.
- The ECO's Liberty models differ from the base's by up to 0.54 ps (fbus_out[329] clock to output at SS) and the clk
  tree path by 0.17 ps, though the frozen check finds no change to the clock tree (release 1.2 against release 1.1:
  0.06 ps). The cause was not traced.
- The integration notes' figure of the macros' enable duty at the virus (11 to 31% of the cycles) was not checked
  against this run, whose activity gives 9.2 to 13.3% for the ways and 27.7% for the age macro.
- Release 1.3's own IR map is drawn without bump landings, because the ECO's build folder has no bump source list; the
  figure comes from sign-off's report and the script, and the committed map is the base's.
- The typical-workload power (62.3 mW) and the fill-bus pattern figures were not measured again on this layout.
