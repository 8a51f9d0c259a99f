Release run
===========

The closing run (closing_run.rst) ended ``SIGNOFF OPEN`` with one item, hold on one scan input, and two figures
near their limits. This run carries a fix at the cause of each and rebuilds everything from synthesis in a clean
checkout of commit fc20cd9 with an empty build folder, at 8 threads through global routing and 11 for detailed
routing. It is the build of release 1.0.

Causes and fixes
----------------

Hold on a scan input fed from a port. ``scan_in[9]`` reached ``u_update.queue[633]/SI``, the first flop of chain 9,
through its port buffer alone. The global route's stage left it over the 15 ps margin, and extraction took 20 ps
more: the port's input delay follows the mean clock arrival, while that flop's own arrival came later. The global
route's delay-cell step now finds the scan input that each scan_in port reaches and lifts it to 45 ps (the margin and
30 ps), with a second cell where the largest one falls short. The step now runs in the functional mode with scan_en
free: in the flow's shift-mode sessions the timer took the clock gates' test enable as a constant and blocked the
clock behind them, so the first flops of chains 3 and 4, both behind clock gates, had no hold check there (sign-off's
own timing of the shift mode does time them). In this run 12 of the 16 port-fed inputs were under 45 ps and got 13
cells (one input two)::

    scan inputs fed from a port: 16, 12 under 45.0 ps
    scan input delay cells: 14, 0 inputs still under their target

Slew margin. The closing run's worst pin had 0.2 ps under the 0.32 ns limit at the slow corner. repair_design at the
global route now takes a 10% slew margin: it found 8 nets and added 15 buffers. The routed ECO still swapped 2
drivers for slew, and the worst pin is now ``si_hold_426837/A`` at 0.3137 ns, the port-fed delay cell's input at the
end of its port buffer's wire.

South pin order. ``flow/floorplan.tcl`` listed reg_clk and reg_rst_n twice on the south edge, so they landed inside
the register port's pins and left two places empty. Each side's list is now checked for repeats, and the LEF has the
specification's order: scan, reg_clk, reg_rst_n, then the register port.

Run
---

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - result
   * - synthesis
     - 63,724 cells, 13,014 flops
   * - placement
     - func and bist -33.8 ps (TNS -105.8 ps), shift +4,606.3 ps; 48% (16,379 um2)
   * - tree
     - after setup repair -0.5 ps, SLVT 2.0%; 51% (17,331 um2)
   * - hold repair
     - 3,929 endpoints under the margin; setup -8.9 ps, hold +12.6 ps; 52% (17,762 um2)
   * - skew step
     - skew 82.7 to 52.4 ps; port registers within 15.7 ps (SS) and 20.6 ps (FF) of their mean; 30 drivers stay over
       the 65 ps slew target at the slow corner, as in the closing run
   * - global route
     - setup +26.5 ps (TNS 0), hold +14.2 ps, overflow 0; 17,810 um2 (52%); 14 scan-input delay cells
   * - detailed route
     - 1 hour 47 minutes at 11 threads; 30,875, 5,289, 3,977, 207, 8, 1, 1 and 0 markers
   * - ECO
     - before: setup -14.3 ps, hold +8.5 ps (func) and +11.0 ps (shift), skew 82.4 ps; 8 threshold-voltage swaps for
       skew, 8 for setup, 2 for slew; after: setup +0.9 ps, hold +8.5 ps
   * - final, extracted
     - setup +0.9 ps (TNS 0), hold +8.5 ps

Sign-off
--------

``RECORD=1 make signoff`` on this build (commit 527fbe8 for the configuration, the same flow inputs, so nothing was
rebuilt) ended::

    SIGNOFF PASS ipf: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - class
     - closing run
     - release run
   * - slack
     - open: setup +0.04 ps; hold -4.8 ps (FF), -3.3 ps (TT), +2.0 ps (SS) on one endpoint
     - pass: setup +0.9 ps (SS); hold +8.5 ps (FF), +13.6 ps (TT), +15.5 ps (SS), in func, shift and bist
   * - electrical, slew at SS
     - pass: 0.3198 ns at place15795/A
     - pass: 0.3137 ns at si_hold_426837/A
   * - clocks, slew at TT
     - pass: 45.1 ps
     - pass: 54.1 ps (u_reg_reset.first_q)
   * - clocks, port skew SS / TT / FF (limit 55.6 ps)
     - 20.7 / 24.1 / 25.9 ps
     - 28.5 / 32.2 / 38.3 ps, worst u_miss_tracker.fill_q at TT and FF
   * - IR at the virus power, VDD / VSS (limit 2.4%)
     - 2.07% / 1.90%
     - 2.07% / 1.90% (13.0 and 12.0 mV)
   * - power, virus, SS
     - 70.0 mW
     - 69.8 mW
   * - utilization
     - 52.50%
     - 52.49% (17,810 um2 of 33,928 um2)
   * - views
     - rebuilt 7 of 7
     - rebuilt 7 of 7, after the LEF, Liberty and SDC of this run were committed (fddce7b)

The port skew grew from the closing run's, since sign-off counts 1,465 port registers against the skew step's
1,356, but stays within the limit at every corner.

The project's steps ended ``signoff: 10 passed, 1 failed``, the floorplan check's utilization the one failure
(52.49% against 52%): scan shift through 16 chains (13,004 flops), the four-state reset simulation of the netlist and
of the RTL, BIST in gate simulation on the final netlist (all nine macros tested, STATUS 00000005; with the stuck bit
STATUS 000007fd and ways 0 to 7 failing), the SLVT share (3.5% of 77,523 cells), the clock skew (60.7 ps at the
slow and 55.4 ps at the fast corner), the IR map (2.59% VDD and 2.37% VSS at 1.25 times the virus power), the views'
read-back (tightest port margin 52.3 ps, fill_addr hold at FF) and the planted faults of the own checks.

Release
-------

The same checkout, brought to commit e000290 (the views of this run, its renewed record and the emptied pending
list; no flow stage's input changed, so nothing was rebuilt), then ran ``signoff run signoff/ipf.toml --release
--out build/flow/signoff_release``::

    PASS  slack        54 of 54 items passed, 594 s
    PASS  clocks       24 of 24 items passed, 1367 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ipf: 31 passed; not applicable: frozen, antenna, levels

report.json gives ``verdict PASS, release true``. Commit e000290 is release 1.0.

The typical workload's power on this build (``signoff run signoff/ipf_typical.toml --only power``) is 62.2 mW at SS,
against 69.8 mW at the virus; the integration notes split both by group.
