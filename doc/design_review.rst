Comillan-IPF Design Review
==========================

The plan was reviewed against the requirements before design work began, and the revised plan was reviewed a second
time. Rows M-1 to M-5 record the changes of the architecture made after that review, during design. The parts changed
by M-4 and M-5 were reviewed again, and rows R3-1 to R3-5 give the result. Rows C-1 to C-10 record the causes found
during closure that changed the design or its flow, rows C-11 to C-15 those found for release 1.1, rows C-16 to C-19
those found for the functional ECO of release 1.2, and rows C-20 to C-22 those found for release 1.3 and after. Each
row gives a failing case, its severity, the change made or the reason for none, and the testbench runs, models,
sign-off checks or records that cover it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 31 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Two fills one cycle apart pick the same source, and the second write, computed from the unchanged entry, erases
       the first destination. Separately, an allocation that lands between a lookup's read and its compare hands the
       lookup another head's deltas.
     - high
     - Every holder of a lookup result keeps a copy that each landing write patches by one rule, lookups in flight are
       patched before the tag compare, and each write is computed from a copy that holds every earlier write to its
       set.
     - coherence, random (seeds 1 and 2)
   * - DR-2
     - Confidence rose only when a destination missed, so a late destination climbed to 3 while the timely ones were
       evicted, one per pass.
     - high
     - A new pair starts at 3, a repeated pair lowers it by one, and a full source lowers every confidence and removes
       zeros before it retries.
     - learning
   * - DR-3
     - A source of size 31 issued its own block first, so a destination with a latency of 20 cycles left in cycle 37,
       after its demand fetch in cycle 32.
     - high
     - Destinations are issued before the source's own block, and the required age adds PF_LATENCY.
     - latency, learning
   * - DR-4
     - Four misses in a 4-line block 2,000 lines from the source need four slots of mode 3 or lower, so the fourth is
       dropped and one line in four misses every pass.
     - high
     - The destination is the head of the block that holds the missed line, and its block is expanded with the size
       from a destination lookup, or issued alone after DEST_WAIT cycles and counted. The miss tracker ignores a miss
       whose destination is already tracked, so the block's other missed lines do not decay that pair (M-2).
     - learning
   * - DR-5
     - A core reset cleared ack in 2.2 ns, less than a reg_clk period, a random power-up state made the core carry out
       a random write, and a register-port reset alone could clear the request word while the core captured it.
     - high
     - A reset never changes a crossing level or word during a handshake, core_ready crosses beside ack, a request cut
       off by a core reset is sent again, and a register-port reset alone completes the handshake without reg_ack.
     - core_reset, reg_reset, crossings, gatesim
   * - DR-6
     - A head whose lookup lost its slot kept the previous head's copy in history, and a later pair wrote its tag over
       another head's entry. Heads seen during initialization did the same after every reset.
     - high
     - Every copy has a looked-up bit. The search passes over heads without it, and such heads send no size request.
     - coherence, core_reset
   * - DR-7
     - With the macro row on the south edge, a resistive-sheet model gave 5.0% drop on VDD and 6.0% on VSS at the virus
       power, against 2.4%.
     - high
     - The macro row is centred on the middle bump row, the bump array keeps its phase from the block's corner, and
       the M8 and M9 mesh puts a strap of each rail under every landing, starting at 1.6 um every 15 um.
     - ir, virus, *Static IR estimate on the floorplan database*
   * - DR-8
     - An entry that hits every pass is never written, so writes to the other ways make it the oldest and the next
       allocation evicts it.
     - medium
     - A hit whose way's age is AGE_REFRESH or more requests an age-only write at the lowest priority.
     - learning
   * - DR-9
     - With the BIST select held by case analysis in both modes, its fan-out of about 630 loads was never timed, and a
       late select at W7 lets the first March write take the functional address.
     - medium
     - The select is timed as a single-cycle path in func and held at 1 only in bist, and the chip enables are low for
       one cycle on each side of a switch.
     - timing, bist
   * - DR-10
     - A fill 20,000 cycles after its miss wrapped the 16-bit threshold, so a head only 1,000 cycles old passed as old
       enough, and an entry at exactly age 2^15 compared with the wrong sign.
     - medium
     - All comparisons use ages, the required age has 17 bits, history entries are invalid from age 2^15, and miss
       entries are dropped at 2^14.
     - learning
   * - DR-11
     - The registers alone take 3,790 um2, so the cells needed 58 to 63% of the first 224 x 112 um core.
     - medium
     - The first outline is 240 x 120 um, derived again from the first placed design (M-5) and fixed at RTL freeze.
     - floorplan check in CI
   * - DR-12
     - A fill-bus flop driving its 220 um M4 track (about 42 fF and 4.5 kohm) gives about 600 ps transition against a
       320 ps limit, on all 600 bits.
     - medium
     - Each stage-one flop drives its track through a buffer beside it, and repeaters stay on the bit's own track.
     - electrical
   * - DR-13
     - Sign-off's size check accepts up to 1.5 times the locked cell count, so 94,000 lets 141,000 cells pass, three
       times the estimate.
     - medium
     - None to the limit. The specification's value is a ceiling at twice the estimate, chosen so because synthesis
       settings alone move the count by about half, and the limits are locked outside the project. The project's own
       count at synthesis corrects the planned size to 61,518 cells at PQ_DEPTH = 24 (M-5).
     - size, the first synthesis record under runs/
   * - DR-14
     - The south edge has 111 pins, not 113. 56 mW at 0.63 V is 89 mA, not less. The kit's macro models OR each write
       into the old word. The Liberty's placeholder macro power would be counted on top of the stated figures. The
       copy rule's tag match left out the valid bit.
     - low
     - All corrected in the plan, with the project's own macro models in every simulation.
     - bist, coherence, gatesim, four-state reset simulation, power, virus
   * - R2-1
     - A core reset shorter than the register side's synchronizer delay never shows core_ready low there, so the
       register side waits for an answer to a request that the core, out of reset, will not take until it sees the
       request dropped, and the port hangs.
     - high
     - core_ready stays low for 15 cycles after the end of a core reset and then until the core sees xreq low, so the
       register side always sees it low, drops the request and sends it again (M-1).
     - core_reset and reg_reset runs, with a sweep of the reset's offset across one reg_clk period, Murphi crossing
       model
   * - R2-2
     - A head that missed has two copies, and the first update allocates it while the second copy stays a miss and
       allocates a second way, so one head sits in two ways of its set.
     - high
     - By the copy rule's takeover, a miss copy that sees a valid write with its own tag becomes a hit on that way, so
       the second update changes that way.
     - coherence, Murphi table model, which without the takeover finds a head in a second way
   * - R2-3
     - A write to a set lands in the cycle in which the next write to that set is computed, so the second entry and
       age word come from the copy before the landing and the first update's changes are lost.
     - high
     - The entry is computed in two stages, and the queue entries take the write in the second stage before it lands.
       A request to the set just decided waits one cycle.
     - coherence, Murphi table model, which without forwarding loses an update
   * - M-1
     - After a core reset of the legal four cycles, the register side raises xreq on a stale view of core_ready, the
       core sees xreq low before that raise arrives, raises core_ready and takes the request, and the register side
       then cuts the request off and sends it again, so one write runs twice. Found by the Murphi crossing model and a
       unit bench of the register port.
     - high
     - core_ready rises only once 15 cycles have passed since the end of the reset and the core sees xreq low, which
       holds for a reg_clk period below about 5.9 ns.
     - reg_reset and core_reset runs, Murphi crossing model
   * - M-2
     - Several missed lines of one destination block in one pass resolve to the same destination and, with like
       latencies, the same source. The first pair adds the destination and each further one lowers its confidence, so
       a block of four lines that misses in one pass decays its own pair to zero.
     - high
     - The miss tracker ignores a miss whose destination is already tracked and counts it in MISS_TRACKED.
     - learning
   * - M-3
     - Computing the entry in one cycle missed the 1.111 ns period by about 0.26 ns in unit synthesis.
     - medium
     - Two-stage computation, with the queue entries taking the write in the second stage, and a one-cycle wait for a
       request to the set just decided.
     - coherence, Murphi table model
   * - M-4
     - The first placed design missed the 1.111 ns period by 375 ps, on compares and adds that ran in one cycle: head
       detection in front of the slot arbiter, the miss's destination find, the pair delta and the expander's first
       push.
     - high
     - Head detection is registered and the head lookup takes its slot in cycle 2, which spends one of the two spare
       cycles, so fetch to prefetch is 7 cycles against 8. The find's range matches and the pair delta are registered
       before their picks and range check, and each way decodes its mode beside its tag compare.
     - latency, learning, *First placements of the full design* for the failing paths
   * - M-5
     - The design synthesized to 63,393 cells and placed at 59.1% of the 240 x 120 um core, against 52%.
     - high
     - PQ_DEPTH is 24, the accepted value nearest 47,000 cells, giving 61,518 cells, and the outline is 260 x 130 um,
       which places the design at 49%. The planned size is corrected to the synthesized count. At RTL freeze the
       outline became 264 x 132 um, which the globally routed design fills to 52%.
     - floorplan check in CI, *First placements of the full design*, *First full pass on 264 x 132 um*
   * - R3-1
     - A fill zero or one cycle after its own miss does not match it. The miss stays tracked for up to 16,382 cycles,
       later misses of its line and destination block are ignored, and a later fill can pair it with a far older head.
     - medium
     - None in the design. Listed as a known weakness, and the integration notes require a fill at least two cycles
       after its miss.
     - none yet
   * - R3-2
     - The history sends at most one request per cycle, so the rules for a pair and a size request in one cycle and
       UPDATE_FULL's backlog of drops describe a case that cannot occur, and that logic of the update engine is
       unreachable.
     - low
     - The documents state one request per cycle. The unreachable logic is listed as a known weakness.
     - none yet
   * - R3-3
     - An age-only write can wait without bound under a steady stream of requests, and a request that arrives while
       the queue is full is dropped even when the head leaves in that cycle.
     - low
     - None in the design. The full rule is stated, and the wait is listed as a known weakness.
     - none yet
   * - R3-4
     - The documents gave no outcome, or a wrong one, for a miss and a fill of one line in one cycle, a miss allocated
       as the oldest entry is freed or expires, a fill matching a miss in its allocation cycle, the order of the two
       patches of an arriving update request, the second stage and ready write at initialization, the first
       prefetch of a hit without destinations, and the DEST_WAIT window of a waiting hit.
     - low
     - Each is specified as the RTL gives it.
     - none yet
   * - R3-5
     - The documents stated the core_ready wait in different ways, gave no reg_ack bound across a core reset, and did
       not say that a request held through a register-port reset is carried out again.
     - low
     - One wording of the wait everywhere, the crossing model's bound of 14 reg_clk edges, and a rule for the master.
     - Murphi crossing model, core_reset and reg_reset
   * - C-1
     - The request level of the register crossing had no reset, so from an unknown power-up state reg_ack, reg_err
       and pf_valid stayed unknown after both resets in the four-state simulation of the RTL.
     - medium
     - reg_rst clears the level while core-ready is seen low. In two-valued logic ack_seen or cut_off do the same
       then, so the crossing's behaviour is unchanged.
     - four-state reset simulation of the RTL and of the netlist (``make signoff``), Murphi crossing model,
       reg_reset
   * - C-2
     - Each slot's delta in the expander's two buffers held 43 bits, of which the bits above the slot's widest field
       were copies of its top bit. Synthesis merged the copies and equal registers elsewhere, and widened the
       two-word buffers into one word, so the RTL check could not pair 569 registers and left fetch_ready unproved.
     - low
     - The buffers keep the 97 significant bits of each and extend the sign again. Synthesis maps the buffers word by
       word, names every flop by its register and bit, and keeps registers of unknown power-up value apart.
     - sign-off's rtl and equiv checks, bench
   * - C-3
     - The project's clock-skew check extracted the routed wires but never gave them to the timer, so it read 59.1 ps
       where the tree had 80.1 ps.
     - medium
     - The extracted parasitics are read back through SPEF at the slow and fast corners.
     - ``make skew``, ``make signoff``
   * - C-4
     - The clock-gate clones join the scan enable's net after the tree stage repaired it, and later repairs held the
       scan enable constant, so one buffer drove 92 pins at 0.46 ns.
     - medium
     - The tree and global-route stages repair the scan enable's tree with the scan enable free.
     - sign-off's electrical check
   * - C-5
     - The skew passes slow early clock drivers, and two full leaves went to RVT at 65.7 ps slew at the typical
       corner.
     - low
     - Each clock driver is held to 65 ps at the slow corner after the skew passes, the figure that keeps 60 ps at
       the typical corner.
     - sign-off's clocks check
   * - C-6
     - The tree was balanced at the slow corner only, and the fill bus's edge columns, reached over long wires, were
       68.9 ps late at the fast corner against a port-register limit of 55.6 ps.
     - medium
     - The skew step holds the port registers within 40 ps of their mean at the slow and fast corners.
     - sign-off's clocks check
   * - C-7
     - A scan input fed straight from its scan_in port's buffer left the global route over the 15 ps hold margin and
       missed hold by 4.8 ps at the fast corner after extraction: the port's input delay follows the mean clock
       arrival, and that flop's own arrival came later.
     - medium
     - The global route's delay-cell step lifts the scan input that each scan_in port reaches to 45 ps.
     - sign-off's slack check (release run, hold +8.5 ps)
   * - C-8
     - In the flow's shift-mode sessions the timer takes the clock gates' test enable as a constant and blocks the clock
       behind them, so the scan inputs of gated flops, the first flops of chains 3 and 4 among them, had no hold check
       in the delay-cell step.
     - low
     - The step runs in the functional mode with scan_en free, where the gates pass the clock.
     - the release run's global-route log (16 port-fed scan inputs found)
   * - C-9
     - The floorplan listed reg_clk and reg_rst_n twice on the south edge, so they landed inside the register port's
       pins, against the specification's order.
     - low
     - Each side's list is checked for repeats, and the two pins stand between scan and the register port.
     - the views' read-back and the committed LEF (release run)
   * - C-10
     - The bench's usual fill-bus pattern toggles 29 of every 30 bits in most cycles, more than the virus's random data,
       so a run with it drew 73.7 mW against the virus's 70.0 mW.
     - low
     - None to the design: the virus keeps the specification's random data, and the IR target's 1.25 times margin
       covers the pattern; the typical workload takes fill-cycle data (+fbus_fill_data).
     - ``signoff/ipf_typical.toml`` and the integration notes' Power
   * - C-11
     - The chains were stitched after placement, before the tree existed, so 8,847 of the 12,988 scan links joined flops
       under different leaf buffers. The skew between two leaves took a hold delay cell on 3,410 of those links, and
       the routed design filled 52.49% of the core against 52%.
     - medium
     - After the tree each chain is ordered by leaf buffer within a window of 64 flops, with its ends, length and
       ports kept (2,792 links across leaves).
     - the floorplan check's utilization and chains, the scan shift check, sign-off's slack check (release 1.1 run)
   * - C-12
     - With the scan wires a third longer, the tree stage's setup repair swapped one branch's clock buffers to SLVT,
       28 ps early, and the skew step left the core tree at 89.3 ps against 80 ps.
     - medium
     - The tree's buffers and inverters are held out of that repair.
     - the clock skew check and sign-off's clocks check (release 1.1 run)
   * - C-13
     - Hold repair at the global route puts its delay cell on a register's data input. Where the short path joins the
       long one in the last gates, the long path pays the cell too: u_miss_tracker.expiring[10] fell from about 87 ps
       to +4.8 ps of setup behind an 82 ps cell.
     - medium
     - Ahead of that repair, an endpoint under the hold margin without setup room for the largest cell gets its delay
       on the short paths' own branches, where the setup slack has room for it.
     - the global route's log (8 endpoints, 15 cells), sign-off's slack check (release 1.1 run)
   * - C-14
     - The routed ECO repaired setup to zero, and the release 1.1 route ended at +0.05 ps, under release 1.0's figure.
     - low
     - The ECO repairs setup to 5 ps above zero.
     - sign-off's slack check (release 1.1 run)
   * - C-15
     - Global placement put the register port's reset synchronizer's first stage beside its port's input buffer, 99 um
       from its second stage with an inverter and a buffer between them, and the tree left its clock pin 75.5 um from
       its leaf buffer. The pin read 61.5 ps of slew at the typical corner after routing against 60 ps; the skew
       step's estimate had read 56.0 ps at the slow corner, so its slew repair did not see it.
     - medium
     - The skew step moves a synchronizer's first stage that lies more than 10 um from its next stage beside it, with
       the cells between them, before its trial route. The asynchronous input then crosses the distance under its
       max-delay bound, and the stages sit together as a synchronizer's should.
     - sign-off's clocks check, ``scripts/check_synchronizers.tcl`` on the final database and its planted fault
       (release 1.1 run)
   * - C-16
     - The first ECO took pf_enable's inverse reset from the reset register's own QN net. That net already fans out
       across the block to the clock gates' enables, and its new branch took setup to -45.2 ps (TNS -517.2 ps) at the
       finishing stage.
     - medium
     - The edit stage takes the inverse reset from the nearest buffered copy of the same polarity behind the reset
       tree's buffers and inverter pairs (2.8 um from the register).
     - the ECO's endpoint report and sign-off's slack check (release 1.2 runs)
   * - C-17
     - The ECO's route holds every other net and lets obstructions stand for the held shapes near the ECO's guides.
       Against an obstruction the router could not clear an end-of-line fault where the new M2 wire of the reset net
       ended beside a held wire. It left 8 markers, which the stage did not judge, and sign-off's routing check found
       end-of-line keep-out, end-of-line spacing and metal spacing faults in the layout.
     - high
     - The route stage works in rounds. Where the router leaves a marker, every held net with a shape within the
       marker layer's spacing reach (read from the technology LEF) is named in the log and routed again with the
       ECO's nets in the next round, which starts from the placed database. The stage fails when a third round still
       leaves a marker. Choosing every held net near the ECO's guides instead took 959 nets, and the router stalled
       at 40 markers against the next ring of obstructions.
     - the ECO route's log and sign-off's routing check (release 1.2 clean run)
   * - C-18
     - In the ECO's sign-off run, BIST in gate simulation compiled release 1.1's bench and model against the ECO's
       netlist, where pf_enable now resets to zero, and failed with 28 expected prefetches never issued.
     - medium
     - The step takes the bench, model and package from the patched copy that ``make eco-signoff`` names.
     - the project's own steps in ``make eco-signoff`` (release 1.2 clean run)
   * - C-19
     - A detailed route started in a new session on the finished route revisited every net. With guides kept only on
       the ECO's nets it stopped on a pin without an access point (DRT-1231) on a net that the ECO does not touch,
       and with that net added it stayed at 2,424 markers after 70 minutes.
     - medium
     - Every net that is not routed again is held: it is marked special and its wire is detached, its shapes near the
       guides become obstructions, and the stage stops unless the held wires are unchanged afterwards.
     - the ECO route's log (held wires' entries and shapes before and after)
   * - C-20
     - The expander's request choice read six candidate bits of which its logic drove two. In RTL simulation from
       random or unknown start values, a destination lookup was loaded with no candidate, the head line of buffer 1
       with slot 0, and its result replaced the size of a waiting hit's destination. With DEST_WAIT 3, head X
       fetched in cycle 0 and head Y with destination D in cycle 1, D's block of 6 lines ended after D + 1. Synthesis
       tied the bits to zero, so the netlists did not show it.
     - high
     - ``candidate`` is declared with its two driven bits. The undriven check fails on any variable bit that the
       elaborated RTL leaves to an unknown constant and on any net read without a driver.
     - ``make expand-wait`` (Verilator on eight random starts and four-state Icarus), ``scripts/undriven.sh`` with
       its planted fault, both in CI, and sign-off's rtl check (release 1.3 run)
   * - C-21
     - The four-state reset bench read ID and CONTROL but never wrote CONTROL. With pf_enable clear from reset, as
       in release 1.2, no prefetch request left the block, so the check of pf_valid could not fail.
     - medium
     - The bench runs the boot sequence (ID, then CONTROL = 0x0000_0003) and fails when no prefetch request left the
       block.
     - ``scripts/reset_x.sh`` on the final netlist and the RTL of each release, in the own steps (release 1.3 run)
   * - C-22
     - A one-line fault in the fill's source search, which set the search's found flag at the ring's write position
       instead of clearing it, passed every test in CI. When valid heads are old enough at the fill but none of them
       is looked up, and a younger head is, the faulty RTL picks no entry. Its pair request then reaches the update
       engine without a looked-up copy, is counted in UPDATE_STALE, and the destination is never learned.
     - medium
     - None in the design, which picks the oldest looked-up head as the specification gives. The source fallback
       bench enters heads during initialization, which are never looked up, ahead of younger looked-up heads, in
       seven cases that place the ring's write position differently, and checks the counters and the destination's
       prefetch request.
     - ``make source-fallback`` on the RTL of the base and of release 1.3 and ``make source-fallback-faults`` with
       the fault planted, both in CI
