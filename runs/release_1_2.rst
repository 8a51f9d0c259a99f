Release 1.2 run
===============

Release 1.2 changes two register values late, after release 1.1's sign-off: CONTROL resets to 0x0000_0002, so that
the table trains from reset and no prefetch request leaves the block until software sets pf_enable, and ID reads
0x4950_4602. The change is made as an ECO on release 1.1's final database. The RTL and the flow scripts of release
1.1 are unchanged, and make rebuilds its database from them. The RTL, bench and model changes are the patches in
eco/, which ``make eco-source`` applies to a copy in build/eco/source, and the ECO itself is two scripts on the
database, eco/release_1_2.tcl and eco/route.tcl. Finishing, GDS and views are release 1.1's own stages, run on the
ECO's database into build/eco. The sign-off configuration signoff/ipf_eco.toml includes the same locked limits,
holds the ports, pins, pin order, outline, placement and clock tree to release 1.1's final database in its [frozen]
table, and bounds the change itself in its goals.

This run used the release build's final database of release 1.1 (commit 8b7dfd7), whose stamps matched the present
scripts, so make rebuilt none of its stages. *Release 1.2 clean run* rebuilds both releases from synthesis and signs
them off in one run.

The gates
---------

The read data register of the register port takes ID's value in the access cycle, and pf_enable is a register of the
settings, whose clock gate already opens on the core reset. Both are changed at their D inputs, so no register is
added or renamed. The flops store D and drive QN, so a register's QN net carries its inverse.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - gate
     - cell
     - function
   * - eco_id_addr_low_and, eco_id_addr_high_and
     - AND4x1
     - acc_addr_q bits 3 to 0 and 7 to 4 all zero, from their QN nets
   * - eco_id_read_nand
     - NAND3x1
     - not a read of address 0x00 (the two above and acc_write_q's QN)
   * - eco_id_select_nor, eco_id_select_or
     - NOR2x1, OR2x2
     - a read of ID in the access cycle (with acc_valid_q's QN), and its inverse
   * - eco_id_bit0_and
     - AND2x2
     - read data bit 0 cleared on an ID read
   * - eco_id_bit1_or
     - OR2x2
     - read data bit 1 set on an ID read
   * - eco_pf_enable_reset_and
     - AND2x2
     - pf_enable's next value cleared while the core reset is asserted

Each gate is placed at the middle of the cells it connects, and the placer legalized the eight with every start
cell locked (largest move 0.7 um). The ID gates sit beside the register port's access registers in the south-east,
and pf_enable's gate beside its register. The fill cells are taken out by the edit stage and put back by the
finishing stage. The edit stage routes the ECO's 22 nets globally (the eight new nets, the three data nets cut at the
registers and the eleven nets that feed the gates) and writes every pin's access point for the detailed router.

Detailed routing
----------------

A detailed router pass in a new session over a finished route revisits every net, as the full pass run found for the
timing ECO of release 1.0 (full_pass.rst). Four tries led to the stage as it stands:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - try
     - result
   * - guides kept on every net, wires taken off the ECO's nets
     - the router rerouted every net: 10% of the first iteration after 3 minutes 54 seconds at 17 GB, as in the full
       route; stopped
   * - guides kept on the ECO's nets only
     - ``[ERROR DRT-1231] Pin u_pf_queue.g_slot\[14\].line\[39\]$_DFF_P_/D does not have access point`` at 20% of the
       first iteration, on a net that the ECO does not touch
   * - guides kept, that pin's net routed again too
     - 2,523 markers after the first iteration and 2,424 after the second, at 36 GB, then ``[ERROR DRT-1231] Pin
       u_miss_tracker.g_entry\[1\].line\[1\]$_DFF_P_/SE does not have access point`` in the third; stopped after
       1 hour 10 minutes
   * - every other signal net marked special, which the router does not route
     - the ECO's nets routed clean in 44 seconds, but the router wrote the held nets back without their wires (a
       segmentation fault in updateDbAccessPoints came first, until the access points were found in the edit stage)

The routing stage now holds every other signal net while the ECO's nets are routed. A held net is marked special and
loses its guides, its wire is detached from it, and the wire's segments, vias and patches within 2 um of the ECO's
guides stand in as obstructions, a segment widened to its rule's width and extended by half of it at both ends. After
the router the obstructions are removed and the wires attached again, and the stage stops unless their entries and
shapes are the same as before.

The first database routed this way ended with 8 router markers, all on M2 at (220.15, 18.50) between net19369, the
reset net that pf_enable's gate now loads, and the obstructions there. Sign-off's routing check found the same place
on the layout itself, against the held net ``_047732_``::

    FAIL  routing      5 of 8 items passed, 1289 s
          fail rules/Lef58EolKeepOut/M2: 3 ... _047732_ and net19369 at 220.154 18.504 um, ...
          fail rules/Lef58SpacingEndOfLine/M2: 1 ... _047732_ and net19369 at 220.154 18.513 um
          fail rules/Metal_Spacing/M2: 1 ... _047732_ and net19369 at 220.154 18.513 um

An obstruction carries no end of line, so the router could not see those rules against the held wire. That
neighbour was then routed again with the ECO's nets, named in the script, and the stage ended clean (the stage now
finds its neighbours by query, which adds ``_047796_``; *Release 1.2 clean run*)::

    23 nets to route
    75869 nets held, 9768135 entries, 4393787 shapes; 106969 obstructions near the ECO's guides
    held nets' wire: 9768135 entries, 4393787 shapes before, 9768135 entries, 4393787 shapes after
    eco route: 0 router markers, 0 antenna violations

Every other check of that sign-off run passed (30 of 31 judged), among them drc, whose markers were the 89,924 of the
16 rules that stock blocks break too, as in release 1.1, and frozen, with 8 cells added, 22 nets rerouted and no start
cell moved, removed or resized.

The first routed database took setup to -45.2 ps (TNS -517.2 ps) at the finishing stage. pf_enable's gate took the
inverse core reset from the reset register's QN net, so the gate landed at the middle of the register and the
settings, and the net's new branch across the block raised its load to 15.1 fF and its slew to 240 ps. The history's
clock-gate enables, behind the same net, then missed setup::

    u_core_reset.reset_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   15.1 fF  240.4 ps   599.2
    ...
    u_history.g_entry[15].u_entry_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)         1305.0   slack -45.2 ps (SS)

The edit stage now takes the nearest net of the same polarity behind the reset tree's buffers and inverter pairs
(net19369, whose driver is 2.8 um from pf_enable). Its gates were also renamed by their function, since sign-off's
netlist reader stopped on a gate that had its net's name.

Timing
------

At the finishing stage on extracted parasitics, func setup is +6.1 ps with TNS 0 and hold +9.2 ps, release 1.1's
figures. At the changed registers (``eco/report.tcl``; setup at the slow corner, hold at the fast one, in ps):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - register
     - setup, 1.1
     - setup, 1.2
     - hold, 1.1
     - hold, 1.2
   * - u_regs.acc_rdata_q[0]
     - 273.6
     - 222.9
     - 37.4
     - 51.6
   * - u_regs.acc_rdata_q[1]
     - 279.9
     - 230.5
     - 39.5
     - 51.5
   * - u_regs.settings_q[29] (pf_enable)
     - 325.2
     - 255.2
     - 37.0
     - 62.7

The views' Liberty models differ from release 1.1's by at most 0.05 in any delay, constraint or capacitance (ps
and fF), and by the eight gates' 0.8 um2 of area. The
SDC's input and output delays count from a register at the mean clock arrival, which the mean's new value moved from
u_fill_bus.stage_two_q[508] to u_history.g_entry[4].ages[16].

The bench
---------

The bench patch checks ID against 0x4950_4602 typed from the change, no longer against the RTL package's value. After
every core reset CONTROL must read 0x2, a register-port reset must leave it as it was, and no pf_valid may rise until
software sets pf_enable. Every run boots as software will, by waiting for STATUS to show initialization done and then
writing CONTROL = 0x3. Bench runs are capped at 12 by sign-off's design check and all 12 are in use, so the new cases
run inside the core_reset run: a boot from power-up that trains three sources with pf_enable clear and then expects
exactly 30 prefetches, a core reset in mid-traffic, the boot write during initialization, a core reset swept over 18
offsets across the boot write, and a hit that reached the expander before the write, which must not be expanded
later. The model's reset clears pf_enable. The new cases were each seen to fail on a fault planted in a copy of the
RTL: pf_enable resetting to 1, ID back to 0x4950_4601, settings writes ignored during initialization (which no earlier
check caught), and the expander taking hits while pf_enable is clear with only the queue gated (also new).

What the bench does not see: where the interface leaves the outcome of a core reset that meets a CONTROL write free,
the sweep accepts either value, so a request cut off by the reset that is acknowledged without taking effect passes
there; a CONTROL write that races the end of initialization is not swept; and the case of a hit ahead of the write
relies on the 8-cycle fetch-to-prefetch limit to know that the hit reached the expander.

Sign-off
--------

``RECORD=1 make eco-signoff`` at commit b75e42d, on the database with the neighbour routed again, ran
``signoff run signoff/ipf_eco.toml`` and the project's own steps with ``FLOW_DIR=build/eco``::

    PASS  frozen       6 of 6 items passed
    PASS  goals        9 of 9 items passed
    PASS  routing      8 of 8 items passed
    figures: ... synth_cells=63919 ... cell_area_um2=11464 wire_length_um=8.354e+05 power_mw=69.79 period_ns=1.111
             setup_slack_ns=0.005278 hold_slack_ns=0.009207 timed_endpoints=83426 ...
    SIGNOFF PASS ipf-eco: 31 passed; not applicable: antenna, levels, record

Its figures are written to signoff.csv under ipf-eco. Against release 1.1's sign-off (ipf in signoff.csv):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.1
     - release 1.2
   * - setup, func and bist at SS
     - +6.1 ps
     - +5.3 ps
   * - hold at FF, TT and SS
     - +9.2, +15.0, +19.0 ps
     - +9.2, +15.0, +19.0 ps
   * - core clock skew (sign-off's figure), port registers from their mean at SS, clock-pin slew at TT
     - 51.9 ps, 26.1 ps, 52.0 ps
     - 51.9 ps, 26.1 ps, 52.0 ps
   * - power at the virus, SS
     - 69.79 mW
     - 69.79 mW
   * - static IR drop, VDD and VSS, at the virus power
     - 2.07%, 1.90%
     - 2.07%, 1.90%
   * - cells placed, utilization
     - 74,999, 51.79%
     - 75,007, 51.79%
   * - synthesized cells (files.synth)
     - 63,724
     - 63,919
   * - frozen: cells added, nets rerouted, cells moved, removed or resized
     -
     - 8, 23, 0
   * - bench, lines, branches, mutants (all, control)
     - 12 of 12, 99.8%, 98.95%, 29 of 30, 19 of 20
     - 12 of 12, 99.8%, 98.95%, 29 of 30, 19 of 20

equiv proved the final netlist equal to the patched RTL synthesized afresh (689 of 689 outputs, 13,014 of 13,014
registers), and rtl to the patched RTL itself. The 0.8 ps of setup lost is not read path by path in this run; the
changed registers keep over 200 ps. The synthesized count differs because the patched RTL is synthesized again for
equiv; the ECO's netlist is release 1.1's with its eight gates.

The project's own steps in the same run passed 11 of 12: scan shift (16 chains, 13,004 flops), the four-state
reset simulation of the netlist and of the patched RTL, the SLVT share (3.3% of 75,007 cells), clock skew (50.8 ps at
the slow corner, 48.8 ps at the fast one), the synchronizer stages, the floorplan check, the IR map (2.59% and 2.38%
at 1.25 times the virus power), the views' read-back and the planted faults. BIST in gate simulation failed::

    [9451] bist: 28 expected prefetches were never issued
    bist_gate: FAIL, bench failed with the macro models (build/eco/bist_gate/good/random.log)

``scripts/bist_gate.sh`` compiled release 1.1's bench, model and package against the ECO's netlist, whose pf_enable
now resets clear. It now takes them from ``SOURCE_DIR``, which ``make eco-signoff`` sets to the patched copy, and run
alone on the same database it passed: BIST tested all nine macros with STATUS 00000005 from random and all-ones starts,
and with the stuck bit STATUS 000007fd, failing ways 0 to 7. The whole ``make eco-signoff`` was not run again after
that change.
