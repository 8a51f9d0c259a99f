Closing run
===========

The footprint ECO run (footprint_eco.rst) ended ``SIGNOFF OPEN`` with three classes open: rtl, clocks and electrical.
This run carries a fix at the cause of each and rebuilds from synthesis on the frozen 264 x 132 um outline, with the RTL
and flow of commit 292b2f0, at 8 threads through global routing and 11 for detailed routing.

Causes and fixes
----------------

rtl. The check paired registers by name and could not pair 569 RTL registers. Reading points.txt by register group
gave three causes, none of them a difference of function. Synthesis widened the expander's two-word buffers into one
word, so their flops were named ``buf_delta[0][0..515]`` where the RTL has ``[0][0..257]`` and ``[1][0..257]``. It
merged equal registers (``u_tracker.ready_q`` into ``u_miss_tracker.ready_q``, so fetch_ready came from the miss
tracker's flop through a buffer, and the BIST compare stages of the eight ways into one). And 322 of the 516 buf_delta
flops were copies of each slot's top delta bit, which synthesis merged. From matching start states an RTL copy is free
while its netlist twin is gone, so every register that reads the copies was proved to differ, the history's entries
and the expander's line sums among them. Synthesis now maps the buffers word by word before the generic passes, runs
every opt with -keepdc, which keeps registers of unknown power-up value apart, recodes no state machine, and names each
flop by register and bit. The expander keeps the 97 significant delta bits of each buffer and extends their sign
again, exact for any hit mode, since every mode's field is sign-extended to the slot's width. On the synthesized
netlist the check then passed outputs and registers in 50 s::

    fail pending/outputs: nothing fails under the pending row ipf:rtl:outputs: remove the row
    fail pending/registers: nothing fails under the pending row ipf:rtl:registers: remove the row

The four-state simulation of the RTL left reg_ack, reg_err and pf_valid unknown, because the register crossing's
request level had no reset. reg_rst now clears it while core-ready is seen low, which in two-valued logic is what
ack_seen or cut_off do then anyway. The RTL's four-state run passes (6 of 6 outputs known, 3 of 6 before), and
``make signoff`` runs it beside the netlist's.

clocks. The skew passes slowed early leaves, two full leaves down to RVT at 65.7 ps slew at the typical corner. The
tree was balanced at the slow corner only, and the fill bus's edge columns, reached over long wires from level-five
buffers near the die's centre (clkbuf_5_10_0 at x = 107 um driving leaves at x = 2 to 9 um), were 68.9 ps late at
the fast corner. The skew step now balances the 1,356 port registers within 40 ps of their mean at both corners and
holds every clock driver to 65 ps at the slow corner. The project's own skew check had read 59.1 ps because its
extracted parasitics never reached the timer; through SPEF it reads 80.1 ps at the slow and 79.5 ps at the fast
corner on the footprint ECO run, the ECO's 80.1 ps, over the 80 ps limit.

electrical. The miss tracker's clock-gate clones join the scan enable's net after the tree stage's first repair, and
the later repairs held the scan enable at 0. Both later repairs now free it; the tree stage's found 4 violations and
inserted 6 buffers.

Run
---

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - result
   * - synthesis
     - 63,733 cells, 13,014 flops, 8,899.8 um2 (12,913 flops and 8,854.9 um2 before)
   * - placement
     - func and bist -77.5 ps (TNS -185.6 ps), shift +4,614.9 ps; 48% (16,381 um2)
   * - tree
     - 343 clock-gate clones of 114 gates, 308 balance buffers; after setup repair -4.7 ps, SLVT 1.9%
   * - hold repair
     - setup -14.7 ps, hold +12.6 ps; 52% (17,764 um2)
   * - skew step
     - skew 60.6 to 48.7 ps, 51.2 ps after the slew repair; port registers within 21.5 ps (SS) and 20.3 ps (FF) of
       their mean; 8 drivers of the tree's upper levels, already BUFx16f SLVT, stay over 65 ps at their leaf loads
   * - global route
     - setup +0.1 ps (TNS 0), hold +14.7 ps, overflow 0; 17,811 um2 (52%); one scan-input delay cell
   * - detailed route
     - 2 hours 6 minutes at 11 threads; 30,954, 5,370, 3,752, 155, 6, 5, 5 and 0 markers
   * - ECO
     - before: setup -2.8 ps, hold -5.3 ps (func), -5.6 ps (shift), skew 58.2 ps; one threshold-voltage swap for
       setup; after: setup 0.0 ps, hold -5.3 ps
   * - final, extracted
     - setup 0.0 ps (TNS 0), hold -5.3 ps at u_update.queue[633]/SI; 4 pins over 0.32 ns at the slow corner

The flow's own figures after finishing::

    func: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -5.3 ps on extracted parasitics
    clock skew: pass, 58.2 ps at the slow corner and 40.4 ps at the fast corner, within the specification's 80 ps

Sign-off
--------

``RECORD=1 make signoff`` on this build ended::

    SIGNOFF OPEN ipf (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - class
     - footprint ECO run
     - closing run
   * - rtl
     - fail: fetch_ready and 3,218 registers not proved, 569 RTL registers without a partner
     - pass: 689 of 689 outputs and 13,014 of 13,014 registers proved equal
   * - clocks, slew at TT
     - fail: 65.7 ps on 26 pins
     - pass: 45.1 ps (u_miss_tracker.find_q)
   * - clocks, port skew SS / TT / FF
     - 52.8 / 61.4 / 68.9 ps (limit 55.6)
     - 20.7 / 24.1 / 25.9 ps, worst u_fill_bus.stage_one_q[300]
   * - core clock skew SS / FF (own check)
     - 80.1 / 79.5 ps
     - 58.2 / 40.4 ps
   * - electrical, slew at SS
     - fail: 70 pins, 0.458 ns on the scan enable's clock-gate clones
     - open: 4 pins, 0.337 ns (TT and FF pass)
   * - slack
     - pass: setup +3.1 ps, hold +0.4 ps
     - open: setup +0.04 ps; hold -4.8 ps (FF), -3.3 ps (TT), +2.0 ps (SS) on one endpoint
   * - IR at 1.25 x virus power, VDD / VSS
     - 2.58% / 2.37%
     - 2.59% / 2.37% (13.04 and 11.96 mV at 1 x)
   * - utilization (own check, target 52%)
     - 52.00%
     - 52.50%, fail (17,811 um2)
   * - SLVT share
     - 2.8%
     - 2.6% of 77,261 cells
   * - power, virus, SS
     - 69.0 mW
     - 70.0 mW

Everything else passed as before: routing without a marker, DRC with no violation beyond the stock classes, LVS,
equivalence with the synthesized netlist, gate simulation 24 of 24, bench 16 of 16, coverage (lines 99.8%, branches
98.95%), mutants 29 of 30 and 19 of 20 in control logic, crossings, the views' rebuilt check 7 of 7 and the planted
stuck bit. The project's steps ended ``signoff: 10 passed, 1 failed``, all passing but the floorplan check: scan shift through 16 chains, the four-state reset
simulation of the netlist and of the RTL, BIST in gate simulation on the final netlist (all nine macros tested,
STATUS 00000005; with the stuck bit STATUS 000007fd and ways 0 to 7 failing), the SLVT share, the clock skew, the IR
map and the views' read-back.

Mutants. Of the four mutants that survived the footprint ECO run, two are caught by new bench checks: the
expander's load_first with buf_valid[1] inverted by test=queue (``3 expected prefetches were never issued``), and the
register port taking a request during its own reset by test=reg_reset (``write requested only during a
register-port reset set DEST_WAIT to 0000004c, was 00000016``). The other two were read and judged unreachable at
the outputs, and no test was forced for them: way 2's mode-1 decode with mode bit 0 stuck at 1 differs only on an entry
of mode 0 with slot-0 confidence, which no write can make, and the lookup copy's looked-up bit loads a constant 1 from
the first clock edge, before any register that takes it can load.

ECO with its slew step
----------------------

The ECO stage then ran again on the same routed database with the slew step committed after the first sign-off
(commit dd71af0)::

    slew by threshold voltage: pass 0, 2 drivers
    slew by threshold voltage: pass 1, 0 drivers
    after the ECO: setup WNS 0.0 ps, hold WNS -5.3 ps

Finishing, the views (the three Liberty models changed, the LEF and SDC did not) and ``RECORD=1 make signoff`` followed
on the files of commit 65d4899::

    SIGNOFF OPEN ipf (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, levels, record

electrical now passes at every corner (worst 0.3198 ns at place15795/A at the slow corner), and every other figure of
the table above is unchanged. runs/signoff.csv is renewed from this run. The project's steps again ended
``signoff: 10 passed, 1 failed``, the floorplan check's utilization the one failure.

What stays open
---------------

Hold. ``scan_in[9]`` reaches ``u_update.queue[633]/SI``, the first flop of chain 9, through its port buffer alone.
The global route's stage left it over its margin, and the extracted clock at that flop came later than the
global-route estimate. The routed ECO cannot slow the port buffer, already the slowest flavour, and found no driver to
swap (``func hold by threshold voltage: pass 0, 1 endpoints under 0.0 ps, worst -5.3 ps, 0 swaps``). A delay cell must
go in ahead of detailed routing, with a larger margin for scan inputs fed straight from a port.

Slew (closed by the ECO's slew step above). The first sign-off found four pins at the slow corner, 0.337 ns at
``u_reg_port.reg_rdata_q[24]/SI`` behind the port buffer ``input20353`` over a long wire and 0.323 ns at three loads of
``g_way[0].u_way.read_q[45]``'s QN, an x1 scan flop with five loads. The step swapped both drivers to LVT. The worst
pin now has 0.2 ps of margin, so the next route should give such nets a buffer ahead of detailed routing.

Utilization. The outline stays at 264 x 132 um. The cells grew by 168 um2 from the footprint ECO run: 101 flops that
synthesis no longer merges, the scan enable's repair buffers and the stronger clock drivers. The routed design fills
52.50% of the core against the 52% at which the outline was fixed.
