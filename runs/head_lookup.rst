Head lookup in cycle 2
======================

This run places commit 309af33, in which the head lookup takes its slot in cycle 2 from registered head detection, the
miss destination find registers its range matches before the pick, the pair delta is registered before its range
check, and each way decodes its mode beside its tag compare. It is ``make place`` on the 260 x 130 um outline with
PQ_DEPTH 24, at the slow corner with ideal clocks, placement parasitics, 5% OCV and 33 ps setup uncertainty.

Results
-------

==================================  ==================  ==================
figure                              outline run         this run
==================================  ==================  ==================
synthesized cells                   61,518              62,551
scan flops                          not recorded        12,788
placed area, cells taps and macros  16,217 um2          16,440 um2
placed utilization                  49%                 49.9%
func and bist setup WNS             -327.0 ps           -368.7 ps
func and bist setup TNS             -76.5 ns            -48.9 ns
shift setup WNS                     +4,059 ps           +4,582 ps
hold WNS, no clock tree             -6.6 ps             -6.7 ps
RVT / LVT cells                     78.9 / 21.1%        78.8 / 21.2%
==================================  ==================  ==================

TNS fell by a third: the fetch input path, the delta range check, the miss tracker's required age and the expander's
first push left the list. WNS did not improve, because the find's new pick of the overwritten entry runs from the
ring pointer through the 16 range matches. The worst path of each start and end register, func mode::

    -368.7 u_history.pointer -> u_history.evicted_holds
    -339.5 u_history.pointer -> u_history.holds_q
    -312.2 u_miss_tracker.search_limit -> u_history.pick
    -297.1 u_expand.buf_dests -> u_expand.dest_line
    -282.8 u_miss_tracker.miss_line -> u_history.holds_q
    -264.7 u_miss_tracker.alloc_dest -> u_miss_tracker.search_limit
    -255.1 u_lookup.hit_mode -> u_expand.push_line
    -249.9 u_update.ready_valid -> u_lookup.lookup
    -237.4 u_expand.heads_any -> u_expand.push_line
    -209.7 u_update.queue -> u_update.decoded_select
    -173.5 u_history.pair_dest -> u_history.range_delta
    -102.3 u_tracker.access_line -> u_tracker.last_next
     -97.6 u_regs.events_q -> u_regs.counter_q

The floorplan check passes every item on this database, utilization included (49.9% placed)::

    pass  utilization            49.9% of the core (73861 instances, 16440 um2), target 52%
    pass  scan_chains            16 chains hold 12788 of 12788 scan flops
    pass  supplies               0 supply pins off VDD or VSS

What is next
------------

The placed design is 313 ps short of the issue's bar of -56 ps. The remaining paths are the find and search compares
in the history (16 entries of 51-bit range matches and 16-bit age compares, each followed by a pick), the destination
adds in the expander, the update engine's first stage, and the landing bus from the ready write into the lookup
register. The first three need the compare split from the pick by a register or a narrower compare; the landing path
needs the ready write's valid decided a cycle earlier. The clock tree, routing and hold repair were not run.
