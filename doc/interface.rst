Comillan-IPF Interface
======================

Comillan-IPF meets the front end through four valid/ready channels on the core clock. Fetch accesses, demand misses
and fills come in, and prefetch requests go out. It carries two stages of the core's 600-bit fill bus, has a register
port on its own clock for settings, counters and memory BIST, and has a scan port. This document specifies what is seen
at those ports and registers. The function behind them is specified in *Comillan-IPF Specification*.

The document covers releases 1.1, 1.2 and 1.3. They have the same ports and function and differ only in the value of ID
and the reset value of CONTROL, which the register map gives for each release. Release 1.3 has release 1.2's values.

Ports
-----

Budgets are the input and output delays outside the block in the func and bist modes. In the shift mode every port has
5.0 ns each way. Every port is driven by a BUFx4_ASAP7_75t_R and loaded with 10 fF outside the block.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 8 16 14

   * - port
     - dir
     - width
     - side
     - clock
     - budget (ns)
   * - clk
     - in
     - 1
     - north
     - 1.111 ns period
     -
   * - rst_n
     - in
     - 1
     - north
     - asynchronous
     -
   * - fetch_valid
     - in
     - 1
     - north
     - clk
     - 0.445
   * - fetch_ready
     - out
     - 1
     - north
     - clk
     - 0.445
   * - fetch_addr
     - in
     - 51
     - north
     - clk
     - 0.445
   * - miss_valid
     - in
     - 1
     - north
     - clk
     - 0.5
   * - miss_ready
     - out
     - 1
     - north
     - clk
     - 0.5
   * - miss_addr
     - in
     - 51
     - north
     - clk
     - 0.5
   * - fill_valid
     - in
     - 1
     - north
     - clk
     - 0.5
   * - fill_ready
     - out
     - 1
     - north
     - clk
     - 0.5
   * - fill_addr
     - in
     - 51
     - north
     - clk
     - 0.5
   * - pf_valid
     - out
     - 1
     - north
     - clk
     - 0.5
   * - pf_ready
     - in
     - 1
     - north
     - clk
     - 0.5
   * - pf_addr
     - out
     - 51
     - north
     - clk
     - 0.5
   * - fbus_in
     - in
     - 600
     - west
     - clk
     - 0.555
   * - fbus_out
     - out
     - 600
     - east
     - clk
     - 0.555
   * - reg_clk
     - in
     - 1
     - south
     - 4.0 ns period
     -
   * - reg_rst_n
     - in
     - 1
     - south
     - asynchronous
     -
   * - reg_req
     - in
     - 1
     - south
     - reg_clk
     - 2.0
   * - reg_write
     - in
     - 1
     - south
     - reg_clk
     - 2.0
   * - reg_addr
     - in
     - 8
     - south
     - reg_clk
     - 2.0
   * - reg_wdata
     - in
     - 32
     - south
     - reg_clk
     - 2.0
   * - reg_ack
     - out
     - 1
     - south
     - reg_clk
     - 2.0
   * - reg_err
     - out
     - 1
     - south
     - reg_clk
     - 2.0
   * - reg_rdata
     - out
     - 32
     - south
     - reg_clk
     - 2.0
   * - scan_en
     - in
     - 1
     - south
     - clk, reg_clk
     - 0.5
   * - scan_in
     - in
     - 16
     - south
     - bit 0 reg_clk, others clk
     - 0.5
   * - scan_out
     - out
     - 16
     - south
     - bit 0 reg_clk, others clk
     - 0.5

Line addresses are 51-bit cache-line numbers. Every ready, valid, ack and data output comes from a register. The three
input readies are registers loaded from the core reset synchronizer's second stage.

Valid/ready channels
--------------------

A transfer takes place at a rising clk edge at which valid and ready are both high. The block samples an input address
only with such a transfer, so its value is free in other cycles.

fetch_ready, miss_ready and fill_ready are low in exactly the cycles in which the core domain is in reset, and high in
every other cycle. The block never stalls the front end. What it cannot use it drops and counts. A sender need not hold
valid while ready is low, and a valid that it holds through a reset is taken in the first cycle after the reset.

The block accepts a fetch access in every cycle outside reset. It takes one miss and one fill per cycle, and a miss and
a fill in the same cycle are both handled.

pf_valid, once high, stays high with pf_addr unchanged until a transfer, except that a core reset clears it. pf_valid
does not depend on pf_ready. The queue issues at most one request per cycle and issues whenever it holds a line and
pf_ready is high, so with pf_ready held high it sustains one prefetch request per cycle while lines keep arriving.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The fetch-to-prefetch latency, as defined in *Comillan-IPF Specification*, section Pipeline, must not exceed 8 cycles.
The latency run reports it as ``FIGURE fetch_to_prefetch_cycles``. Over the steady state of the virus run the block must
accept at least 1,000 fetch accesses and issue at least 1,000 prefetch requests per 1,000 cycles, reported as ``FIGURE
fetch_per_kcycle`` and ``FIGURE prefetch_per_kcycle``.

Fill bus
--------

fbus_out in cycle t + 2 equals fbus_in in cycle t, for all 600 bits, in the func and bist modes. The fill bus has no
reset, no enable and no clock gate. Neither reset changes it, and the register port cannot see it. Its value is unknown
for the first two cycles after clk starts. In the shift mode its flops are part of scan chains 1 to 15, so fbus_out
shows scan data.

Register port
-------------

Handshake
~~~~~~~~~

The register port uses a four-phase level handshake on reg_clk:

1. The master raises reg_req with reg_write, reg_addr and reg_wdata, and holds all four stable until reg_ack is high.
2. The block raises reg_ack with reg_rdata and reg_err valid, and holds all three until reg_req falls.
3. The master drops reg_req.
4. The block drops reg_ack at the first reg_clk edge that samples reg_req low. The master raises the next reg_req only
   after it has seen reg_ack low.

reg_addr is a word address. A write returns reg_rdata = 0, and an access with reg_err = 1 returns reg_rdata = 0.
reg_rdata and reg_err keep their values after reg_ack falls, until the next reg_ack or a register-port reset, which
clears them. A master must not drop reg_req before reg_ack rises.

A write takes effect in the core domain before reg_ack rises, so an access that follows sees it. reg_ack rises within
12 reg_clk cycles of the first reg_clk edge at which reg_req is high, provided neither domain has been in reset during
the handshake or in the 32 reg_clk cycles before it. The usual figure is 5 to 6 cycles, an estimate from the stage count
of the crossing that no run has measured yet. Across resets of either domain, every open request, one with reg_req high
and reg_ack low outside a register-port reset, gets reg_ack within 14 reg_clk edges of the first edge that sees reg_req
high or of the end of the later reset, whichever comes last. This bound is shown by the register crossing model for
three to four clk edges per reg_clk period (*Comillan-IPF Specification*, section Model checking).

Resets
~~~~~~

Each reset pin is asynchronous and must be held low for at least four cycles of its own clock, with that clock running.
If rst_n falls before clk edge k, the core domain is in reset from edge k + 2. If rst_n rises before edge j, the domain
leaves reset at edge j + 2, and the cycle that starts there is the first cycle after the reset. At edge k the reset
synchronizer's first stage samples the pin, and the two edges after it load its second stage and the domain's reset
register. reg_rst_n acts on the register-port domain in the same way on reg_clk edges.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect at the ports
   * - core alone
     - fetch_ready, miss_ready and fill_ready are low exactly during the reset, and an access presented in the first
       cycle after the reset is accepted. pf_valid falls at the end of the first reset cycle, and a request still
       presented in that cycle is a complete request if pf_ready is high. Every register returns to its reset value,
       every counter and the BIST status clear, and a BIST run stops. In releases 1.2 and 1.3 the reset value of
       CONTROL has pf_enable clear (see Boot sequence). Table initialization takes the 256 cycles after the reset, with
       STATUS bit 0 high. The core domain stays not ready for register requests for 15 cycles after the reset and
       then until it sees the crossing's request level low, so it takes no register request in the
       first 16 cycles after the reset. fbus_out is not affected, and the register port's front end keeps its state.
   * - register port alone
     - reg_ack, reg_rdata and reg_err are cleared at the end of the first reset cycle and stay 0 during the reset. No
       request is taken during the reset. A request held high when the reset ends is taken as a new request, so an
       access whose reg_req is held through the reset is carried out again after it. The core domain, its registers and
       counters are not affected.
   * - both together
     - the effects of both, and the crossing between the domains is cleared.

At power-up both resets must be asserted together for at least 8 reg_clk cycles, so that the crossing starts clean from
any state. Otherwise a front end left in an unknown state could send an unknown request to a core domain that has
already left its reset.

A core reset that meets a register access has one of two outcomes, and which one is not specified at the ports. Either
reg_ack rises with the answer that the core gave before the reset, whose effect the reset then clears, or the request
waits, is sent again once the core is out of reset, and is carried out once after it. The second is the only outcome if
the core had not answered before the reset. In both cases reg_ack rises exactly once for the access. A register-port
reset that meets an access completes it inside the block without reg_ack, so a write in flight may or may not take
effect, and nothing else changes.

Registers
---------

Register map
~~~~~~~~~~~~

Access codes are RO (read only), RW (read and write), W (write, reads 0) and RC (read, and any write clears to 0).
Reserved bits read 0 and ignore writes. Reset values are those after a core reset. A register-port reset changes no
register. ID and CONTROL have one value for each release, and every other register is the same in both.

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 14 44

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ID
     - RO
     - release 1.1: 0x4950_4601

       releases 1.2 and 1.3: 0x4950_4602
     - block identifier
   * - 0x01
     - CONTROL
     - RW
     - release 1.1: 0x0000_0003

       releases 1.2 and 1.3: 0x0000_0002
     - bit 0 pf_enable, bit 1 learn_enable
   * - 0x02
     - PF_LATENCY
     - RW
     - 0x0000_0006
     - [7:0] cycles added to twice the latency to give the required age
   * - 0x03
     - DEST_WAIT
     - RW
     - 0x0000_0008
     - [7:0] length in cycles of each hit's window for destination lookups
   * - 0x04
     - UPDATE_WAIT
     - RW
     - 0x0000_0010
     - [7:0] cycles a ready write waits before it goes ahead of head lookups
   * - 0x05
     - AGE_REFRESH
     - RW
     - 0x0000_0004
     - [3:0] way age at which a hit requests an age refresh, 0 turns refresh off
   * - 0x06
     - STATUS
     - RO
     - 0x0000_0001
     - bit 0 initialization busy, bit 1 BIST running, bit 2 BIST done, bits 3 to 10 BIST fail of ways 0 to 7, bit 11
       BIST fail of the age macro
   * - 0x07
     - BIST_CONTROL
     - W
     - 0x0000_0000
     - bit 0 written as 1 starts BIST
   * - 0x08 to 0x0F
     - BIST_FAIL_ADDR0 to 7
     - RO
     - 0x0000_0000
     - [7:0] first failing address of way i, 0 if none
   * - 0x10
     - BIST_FAIL_ADDR8
     - RO
     - 0x0000_0000
     - [7:0] first failing address of the age macro, 0 if none
   * - 0x20 to 0x38
     - COUNTER0 to 24
     - RC
     - 0x0000_0000
     - 32-bit event counters, wrapping

STATUS reads 0x0000_0001 during the 256 cycles of initialization after a core reset and 0x0000_0000 after that. An
access to an unmapped address (0x11 to 0x1F and 0x39 to 0xFF), and a write to ID, STATUS or a BIST_FAIL_ADDR register,
returns reg_err = 1 and changes nothing.

Each setting is read where it is used and takes effect from the cycle after the write. pf_enable cleared stops expansion
of new hits, and learn_enable cleared stops size and pair requests. learn_enable is read at the fill's history search
and at the size pick, so a request picked before the write takes effect goes on and is counted. Head lookups, fills, age
refresh and the counters go on in both cases.

Counters
~~~~~~~~

Each counter counts at most one event per cycle. Events are registered before they are counted, so a counter shows an
event one cycle later than the unit that raises it. A write to a counter clears it and wins over an event that the
counter would count in the same cycle, which is lost. The cycles in which the units raise their events are given in
*Comillan-IPF Specification*, section Pipeline.

.. list-table::
   :header-rows: 1
   :widths: 7 9 22 62

   * - index
     - address
     - name
     - counts each
   * - 0
     - 0x20
     - FETCH
     - fetch transfer
   * - 1
     - 0x21
     - HEAD
     - access that starts a new block
   * - 2
     - 0x22
     - HEAD_HIT
     - head lookup that hits
   * - 3
     - 0x23
     - LOOKUP_SKIP
     - head that gets no lookup slot, also during initialization and BIST
   * - 4
     - 0x24
     - PF_ISSUED
     - prefetch transfer
   * - 5
     - 0x25
     - PF_DUPLICATE
     - line that the queue drops because it already holds it
   * - 6
     - 0x26
     - PF_FULL
     - line that the queue drops because it holds PQ_DEPTH lines
   * - 7
     - 0x27
     - HIT_DROPPED
     - hit dropped because the expander holds two hits
   * - 8
     - 0x28
     - DEST_ALONE
     - destination issued without its block because its lookup got no slot within its hit's DEST_WAIT window
   * - 9
     - 0x29
     - MISS
     - miss transfer
   * - 10
     - 0x2A
     - MISS_TRACKED
     - miss ignored because its line or its destination is already tracked
   * - 11
     - 0x2B
     - MISS_REPLACED
     - miss that replaced the oldest entry of a full tracker
   * - 12
     - 0x2C
     - MISS_EXPIRED
     - tracker entry dropped at age 2^14
   * - 13
     - 0x2D
     - FILL
     - fill transfer
   * - 14
     - 0x2E
     - FILL_UNMATCHED
     - fill that matches no tracked miss
   * - 15
     - 0x2F
     - PAIR_NONE
     - matched fill that finds no looked-up source, or whose source is its destination
   * - 16
     - 0x30
     - DELTA_RANGE
     - pair whose delta does not fit 43 bits
   * - 17
     - 0x31
     - PAIR
     - pair request sent to the update engine
   * - 18
     - 0x32
     - UPDATE_FULL
     - size or pair request dropped for a full request queue
   * - 19
     - 0x33
     - UPDATE_STALE
     - update dropped because its copy is stale or not looked up, and ready write discarded by initialization
   * - 20
     - 0x34
     - DEST_DROPPED
     - landed write whose new destination did not fit after its source decayed
   * - 21
     - 0x35
     - CONF_LOWERED
     - landed write of a pair whose destination the entry already held (*Comillan-IPF Specification*, section
       Confidence, rule 2)
   * - 22
     - 0x36
     - ALLOC
     - landed write that allocates an entry
   * - 23
     - 0x37
     - TABLE_WRITE
     - entry write landed, initialization and BIST excluded
   * - 24
     - 0x38
     - AGE_WRITE
     - age-only write landed

A fill whose history search finds learn_enable cleared counts in none of PAIR_NONE, DELTA_RANGE and PAIR.

Boot sequence
-------------

In releases 1.2 and 1.3 CONTROL resets with learn_enable set and pf_enable clear. The table learns from the end of
initialization, and no prefetch request leaves the block until software sets pf_enable. After every core reset,
software runs this sequence on the register port:

1. Read ID to identify the release.
2. Write PF_LATENCY, DEST_WAIT, UPDATE_WAIT and AGE_REFRESH where values other than their reset values are wanted.
3. Read STATUS until bit 0 is clear, which marks the end of table initialization.
4. Write CONTROL with pf_enable set, normally 0x0000_0003, or with the bits that the system wants.

The sequence needs no delay of its own, because a request raised in the first cycles after the reset waits for the core
domain (see Resets).

The ports keep accepting between the end of the reset and the write. During initialization no head is looked up, as in
release 1.1. After it, heads are looked up, hits are counted in HEAD_HIT, and size and pair requests train the table.
Hits are not expanded. No destination lookup is made, no line enters the prefetch queue, pf_valid stays low and
PF_ISSUED stays 0. Age refresh goes on. From the cycle after the write, each new hit is expanded from a table that holds
what was learned since initialization ended. A hit that reached the expander while pf_enable was clear is not
expanded later.

A CONTROL write made while STATUS bit 0 is still set takes effect in the same way. Because no head is looked up before
initialization ends, prefetching then starts with the first hit after it.

A core reset in mid-traffic returns CONTROL to its reset value, so pf_enable is clear again. The initialization after
the reset empties the table, which then learns anew, and no prefetch request leaves the block until software runs the
sequence again. This holds also for a core reset that meets a CONTROL write, which the reset can clear although reg_ack
rises for it (see Resets).

A register-port reset alone changes no register. CONTROL keeps its value, and prefetching goes on without a new write. A
CONTROL write in flight at that reset may or may not take effect (see Resets), and software writes it again after the
reset.

In release 1.1 CONTROL resets with pf_enable set. Prefetching there starts when initialization ends, and the write of
0x0000_0003 in step 4 leaves CONTROL unchanged. The same sequence therefore serves every release.

BIST
----

A write of BIST_CONTROL with bit 0 set starts a March C- run on all nine macros, unless BIST is running, the table is
being initialized or a previous start is still pending, in which case the write completes without error and is
ignored. The start clears the done bit, the fail bits and the failing addresses, and sets STATUS bit 1. STATUS bit 2 is
set, and bit 1 cleared, within 5,200 clk cycles after reg_ack rises for the starting write. Initialization then runs for
256 cycles with bit 0 set. A fail bit set in STATUS means that macro failed, and its BIST_FAIL_ADDR register gives the
address of its first failing read in test order. The done bit, the fail bits and the addresses stay until the next
start or a core reset.

While STATUS bit 1 is set, the ports keep accepting. No lookup is granted, so every head is counted as skipped, and a
destination of a hit already in the expander whose lookup has not been granted by the start cycle is issued alone when
its window closes. Updates wait, and are dropped and counted once the request queue is full. After the run,
initialization clears the table and discards the updates still pending, each counted once in UPDATE_STALE and at most
one per cycle, as *Comillan-IPF Specification*, section Update engine, gives. Everything learned before the run is lost.

Scan
----

scan_en is held at 0 in functional use. With scan_en high, chain i shifts from scan_in[i] to scan_out[i] on the rising
edge of its clock, reg_clk for chain 0 and clk for chains 1 to 15, and each flop inverts the data once. The macros'
chip enables are held low while scan_en is high. The value of scan_out with scan_en low is not specified. After a shift
both resets must be applied before functional use.

Where requests meet
-------------------

The table lists every case in which requests meet on one address or resource. Counter names are those of the counter
table.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - outcome
   * - two heads in one set
     - Each head gets its own lookup slot, in fetch order. Every update to the set is computed from a copy that holds
       every earlier write to it. Two allocations choose different ways. A head allocated by one update is a hit for
       every other copy of it, so no set ever holds one partial tag in two valid ways.
   * - a lookup against a write to its set
     - A write that lands one or two cycles after the lookup's slot is seen as if it had landed before the lookup. A
       later write that replaces the hit way with another tag makes the lookup's copy stale. The hit is still expanded
       from the entry it read, and updates from that copy are dropped and counted in UPDATE_STALE. A later write that
       carries the lookup's tag gives the copy that entry.
   * - back-to-back fills to one source
     - Both pairs are applied in fill order, the second computed from the entry that the first wrote. Two different
       destinations are both added under the confidence rules. The same destination twice is added at confidence 3 and
       then lowered to 2.
   * - a size update racing an entangle
     - At most one request reaches the request queue per cycle, so the two arrive in different cycles and are applied
       in that order. If the source missed, the first request allocates it and the second changes that same way.
   * - two updates to one set
     - A request to the set of the request that the update engine decided in the cycle before waits one cycle, so the
       two writes land at least two slots apart. The second is computed with the first one's entry, valid bit and
       ages, so both changes are kept.
   * - a head lookup against a waiting write
     - The head lookup goes first until the write has waited UPDATE_WAIT cycles. After that the write goes first and
       the head is counted in LOOKUP_SKIP and can never be a source.
   * - a duplicate line
     - A line equal to one that the queue holds, including the one on pf_addr and one leaving in that cycle, is
       dropped and counted in PF_DUPLICATE. A line that has already left can be queued again.
   * - a full queue
     - A line that arrives while the queue holds PQ_DEPTH lines is dropped and counted in PF_FULL, even if a line
       leaves in that cycle. A line that is a duplicate is counted as a duplicate only.
   * - a third hit while the expander is busy
     - The hit is dropped and counted in HIT_DROPPED. A hit that arrives in the cycle in which the hit being expanded
       issues its last line is kept. A hit with no line to issue is never dropped.
   * - a destination lookup under contention
     - The destination's block follows the own block if its lookup is granted within its hit's DEST_WAIT window.
       Otherwise the destination is issued alone and counted in DEST_ALONE. The window, the count and the DEST_WAIT
       that a hit needs without contention are given in *Comillan-IPF Specification*, section Expansion and the
       prefetch queue.
   * - a miss already tracked
     - The miss is counted in MISS and MISS_TRACKED and changes nothing. The entry keeps its first t_miss and
       destination. A miss of the same line one cycle after a miss that passed its line check is also caught. A miss
       of the same line two cycles later is caught unless the earlier miss is ignored for its destination.
   * - a miss whose destination is already tracked
     - A miss whose destination equals that of a tracked entry, including one that a fill frees in that cycle and the
       one that the miss would replace, is counted in MISS and MISS_TRACKED and changes nothing. Lines of one block
       that miss in one pass therefore make one pair.
   * - a full miss tracker
     - The new miss replaces the oldest entry and is counted in MISS_REPLACED. A place freed by a fill in the same
       cycle is not yet free to it. A later fill of the replaced line counts in FILL_UNMATCHED.
   * - a new miss as a fill frees the oldest entry of a full tracker
     - The miss replaces that entry, is tracked and is counted in MISS_REPLACED. The fill pairs with the entry as it
       was, with its t_miss and destination.
   * - a new miss as the oldest entry reaches age 2^14
     - The expiring entry is free, so the miss is tracked without MISS_REPLACED. The expiry is counted in
       MISS_EXPIRED.
   * - a fill that matches a miss in the miss's allocation cycle
     - The miss is not allocated, so a full tracker keeps its oldest entry. Neither MISS_REPLACED nor FILL_UNMATCHED
       is counted, and the fill pairs with the miss's t_miss and destination.
   * - a fill that matches nothing
     - The fill is counted in FILL and FILL_UNMATCHED and changes nothing. This covers a second fill of one line, a
       fill whose miss expired, was replaced or was ignored for its destination, and a fill zero or one cycle after its
       miss, which leaves that miss tracked.
   * - a miss and a fill in the same cycle
     - Both are taken. For different lines they are independent. For one line, the fill never matches that miss. It
       frees a tracked entry of the line, or matches a miss of the line in its allocation cycle, if there is one, and
       otherwise counts in FILL_UNMATCHED. The miss is counted in MISS_TRACKED if a tracked entry of the line exists,
       including the one that the fill frees, or if a miss of the line one cycle ahead of it passed its line check, or
       one two cycles ahead is allocated or matched. Otherwise it goes on to its destination check and is tracked
       unless its destination is already tracked.
   * - fills in consecutive cycles
     - Each fill searches the history as it stands in its own search cycle, so back-to-back fills pair against current
       history.
   * - a full request queue
     - A size or pair request that arrives while the queue holds four is dropped and counted in UPDATE_FULL, even if
       the head of the queue leaves in that cycle.
   * - an age-only write under steady traffic
     - It takes a slot only when no head lookup, write or destination lookup asks for one, and it is held back while
       the update engine's second stage holds a request or the head of its queue is to the same set, so it can wait
       without bound. It is dropped, uncounted, by the rules of *Comillan-IPF Specification*, section Replacement ages
       and refresh.
   * - a BIST start during traffic
     - As described in the BIST section. The ports keep accepting, and the table is empty after the run.
   * - a BIST start during initialization, a run or a pending start
     - The write completes with reg_err = 0 and is ignored.
   * - a CONTROL write during initialization
     - As described in the Boot sequence section. The order of the write and the end of initialization is free.
   * - a fetch in the first cycle after a core reset
     - It is taken and is a head. Its lookup is skipped because initialization runs, and it is counted in LOOKUP_SKIP.
   * - a register request across a core reset
     - As described in the Resets section. reg_ack rises once, with either the answer given before the reset or that of
       the same request carried out once after it.
   * - a register request across a register-port reset
     - As described in the Resets section. The access completes inside the block without reg_ack, and a request still
       held high when the reset ends is carried out again.
   * - a write to a read-only or unmapped register, or a read of an unmapped one
     - reg_err = 1, reg_rdata = 0, and nothing changes.
   * - a counter event and a clearing write in one cycle
     - The clearing write wins, the event is lost and the counter reads 0 afterwards.
   * - a setting written during traffic
     - The new value is used from the cycle after the write. A fill already matched keeps the required age it was given.
       A hit's window takes DEST_WAIT as it stands in the hit's cycle 5, and a later write does not change it.
