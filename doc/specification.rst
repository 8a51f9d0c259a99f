Comillan-IPF Specification
==========================

Comillan-IPF is the L1 instruction-cache prefetcher in the front end of the server core, one copy per core and 96 on
the die. It follows the entangling scheme of Ros and Jimborean, *A Cost-Effective Entangling Prefetcher for
Instructions* (ISCA 2021), as presented in *Boosting Data Centers Performance with the Entangling Instruction
Prefetcher*. The block finds the heads of basic blocks in the fetch stream, times each demand miss to its fill, and
pairs the missed block with an earlier head that would have hidden that latency. When that head is fetched again, the
block issues prefetch requests for its paired destinations and for the blocks that follow them.

The block is flat, in ASAP7 at 900 MHz, with nine single-port SRAM macros and, by synthesis of the whole design, 62,725
standard cells. It also carries two pipeline stages of the core's 600-bit L2-to-L1I fill bus, which crosses it from west
to east. Its ports, handshakes and registers are specified in *Comillan-IPF Interface*, and this document refers to
registers by name only.

The cell counts come from synthesis, the utilization from placement and global routing, and the drop on the grid from
an estimate on the floorplan database of the first outline, each in its record under runs/. The clock tree and global
routing have been run on the 260 x 130 um outline; detailed routing and extraction have not yet given figures. Every
other size, power and drop figure in this document is an estimate from the arithmetic shown beside it, and the records
under runs/ will replace them as the runs are made.

Operation
---------

Basic blocks and heads
~~~~~~~~~~~~~~~~~~~~~~

The access tracker takes at most one fetch access per cycle, as a 51-bit line address, and compares it with the
previous accepted access. An access to the same line changes nothing. An access to the next line (previous + 1, modulo
2^51) extends the open block. Any other access, and the first access after a core reset, starts a new block whose first
line is its head. The block's size is the number of lines after the head, counted up to 31 and held there if the block
grows further.

Each head is entered in the history buffer and looked up in the entangled table. The history buffer is a ring of 16
entries. An entry holds the head's line, its timestamp, its block size and a kept copy of its lookup result (see Kept
copies). The youngest entry's size follows the open block while it grows, and the entry is closed when the next head
arrives. When a closed entry holds a looked-up copy that is not stale, it sends one size request to the update engine.
It sends it on a hit if the stored size differs from its own, and always on a miss, which allocates the head. In each
cycle with learn_enable set and no fill search, the closed, looked-up entries that have not decided do so oldest first,
on their copies as they stand at the start of the cycle, up to and including the first that needs a request, which is
picked. Each entry decides once, and a request reaches the update engine four cycles after its pick. The history
therefore sends at most one request, size or pair, to the update engine in any cycle. An entry that the ring overwrites
before it could send loses its request, and this is not counted.

Misses, fills and pairs
~~~~~~~~~~~~~~~~~~~~~~~

The miss tracker holds 16 entries, each with a line, a destination and the miss's timestamp. In a given cycle an entry
is tracked if it is valid and its age does not reach 2^14 in that cycle. An entry that a fill frees in that cycle is
still tracked. A miss is handled in the three cycles after its handshake, which is its cycle 0.

In cycle 1 the miss's line is checked. The miss is ignored if its line equals the line of a tracked entry, of the miss
one cycle ahead of it in the pipeline, or of the miss two cycles ahead of it unless that miss is ignored for its
destination in the same cycle. A miss one cycle ahead is still in its cycle 2, so the later miss is ignored even if the
earlier one is then ignored for its destination. A miss ignored in its cycle 1 leaves the pipeline. Otherwise the
history searches for the miss's destination and returns it in cycle 2. The destination is the head H of the youngest
valid history entry whose block holds the line, that is (line - H) modulo 2^51 <= size, where the open block uses its
running size. If no entry holds the line, the destination is the line itself.

In cycle 3 the destination is compared with the destinations of the tracked entries, including one that a fill frees in
that cycle and the one that the miss would replace, and the miss is ignored if any of them is equal. An ignored miss is
not tracked and is counted once in MISS_TRACKED, in cycle 3, for either reason. A miss that is not ignored is allocated
at the end of cycle 3. It takes the first free entry, or replaces the oldest entry when all 16 are in use, which is
counted in MISS_REPLACED. An entry that a fill frees in cycle 3 is not yet free to it, so when the tracker is full and a
fill frees its oldest entry in that cycle, the miss replaces that entry and is counted in MISS_REPLACED, while the fill
pairs with the entry as it was. An entry whose age reaches 2^14 in cycle 3 is no longer tracked and so is free to the
miss, which is allocated without MISS_REPLACED even if every other entry is in use. The expiry is counted in
MISS_EXPIRED.

The destination check keeps the lines of one block that miss in one pass to one pair. Such misses resolve to the same
destination head, and to the same source when their latencies are alike. If each made a pair, the first would add the
destination and each further one would lower its confidence by rule 2 under Confidence, so a block of four lines that
misses in one pass would decay its own pair to zero.

A fill is matched in its cycle 1 against the tracked entries and against the miss in its cycle 3 that is not ignored. A
fill therefore matches only misses whose handshake came at least two cycles before its own. A fill that matches frees
that entry, and its latency is L = t_fill - t_miss. The miss tracker registers the required age A = 2L + PF_LATENCY as a
17-bit value. A miss that a fill matches in its cycle 3 is not allocated, so a full tracker keeps its oldest entry, and
neither MISS_REPLACED nor FILL_UNMATCHED is counted. The fill pairs with that miss's destination and t_miss.

A fill zero or one cycle after its own miss matches nothing and is counted in FILL_UNMATCHED. The miss is then allocated
and stays tracked until its age reaches 2^14 (see Known weaknesses).

In cycle 2 of the fill the history search picks the source. It is the youngest valid, looked-up head whose age at the
fill (t_fill - t_head) is at least A, or, if none is old enough, the oldest valid, looked-up head. The search registers
the chosen entry. In cycle 3 the entry's copy, line and size are selected and patched, in cycle 4 the delta is formed
and registered, and in cycle 5 its range is checked, so the pair request reaches the update engine in cycle 6, four
cycles after the search. No pair is made, and this is counted, if there is no such head or if the source line equals the
destination. The pair's delta is destination - source, computed modulo 2^51 and read as a signed number. A delta outside
the 43-bit two's-complement range makes no pair and is counted. Otherwise the pair request carries the source's copy,
its size and the delta to the update engine.

When a head overwrites a history entry in the cycle in which that entry is picked, as a source, for a size request or as
a miss's destination, the history keeps the overwritten entry's line, size and looked-up bit for one cycle, so the pick
reads the entry as it was. The effect of learn_enable is given in *Comillan-IPF Interface*, section Register map.

Expansion and the prefetch queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A head lookup that hits is expanded into line addresses when pf_enable is set. The lines of one hit are issued in this
order:

1. each destination head (source + sign-extended delta, modulo 2^51) whose confidence is not zero, in slot order,
2. the head's own block, head + 1 to head + size,
3. each destination's block, destination + 1 to destination + size of the destination, in slot order.

A destination's block size comes from a destination lookup, which uses a free table slot. The expander holds the hit
being expanded and one waiting hit, and requests their destination lookups one at a time, each hit's in slot order. Each
hit has a window that runs from its cycle 6 to its cycle 5 + DEST_WAIT, in the cycles of the Pipeline table, and is
empty when DEST_WAIT is 0. A destination lookup request is presented only in cycles within its hit's window, and is held
there until it is granted or the window closes, so a lookup is granted only within the window. A request is chosen in
the cycle before it is presented, in a cycle in which no request is presented or the presented one is granted. The turn
is the hit being expanded's while it has a destination left to request in an open window, else the waiting hit's, and
nothing is chosen if the window of the hit whose turn it is closes in that cycle. Only a hit that reaches an idle
expander presents a lookup in its cycle 6. Any other presents its first in cycle 7 at the earliest, and gets none when
DEST_WAIT is 1. A destination lookup that misses gives size 0. The size arrives three cycles after the grant, and a
block with lines starts four cycles after the grant at the earliest. A block of size 0 is dropped as its size arrives.
If the expander was waiting for that block, it takes the next block in the cycle after, or is done in the arrival cycle
if the hit has nothing left. The expander never changes the order above. When a destination's block is due, the expander
issues it once the lookup's result has arrived, waits while the lookup is granted but its result has not arrived, or
while the lookup is not granted and the window is still open, and issues the destination alone, without its block, once
the window has closed without a grant. Each destination issued alone is counted in DEST_ALONE in the cycle in which its
block would have started, so destinations whose windows close in the same cycle are counted one per cycle as the
expander reaches them, and none is lost. A hit is expanded from its entry as it stood at the end of its compare cycle,
and writes that land later do not change it.

Without contention the destination lookups of a hit that reaches an idle expander are granted one per cycle from its
cycle 6. Such a hit, with no head lookup or write in its window, therefore gets every lookup in time when DEST_WAIT is
at least its number of destinations, and the reset value of 8 covers six. A waiting hit's lookups follow those of the
hit ahead of it, so it needs a longer window. For two heads fetched one cycle apart with six destinations each, the
second gets all its lookups only with a DEST_WAIT of 11 or more.

The expander writes one line per cycle into the prefetch queue. A hit that reaches an idle expander in cycle 5 pushes
its first line at once. That first line is its slot 0 destination, or head + 1 for a hit with no destination and a size
above 0, so either reaches pf_valid in cycle 7. A hit whose slot 0 has confidence 0 starts one cycle later, although a
written entry never holds one. A hit that arrives while both places are held, and neither frees at the end of that
cycle, is dropped and counted. A hit with no line to issue (no destination and size 0) takes no place.

The prefetch queue holds PQ_DEPTH lines, counting the one presented on pf_addr, in PQ_DEPTH - 1 slots and the head
register that drives pf_addr. It drops a line that it already holds and a line that arrives while it is full, and
counts each. It issues at most one prefetch request per cycle.

Timestamps and ages
~~~~~~~~~~~~~~~~~~~

The timestamp ``now`` is a 16-bit count of clk cycles. It is 0 in the first cycle after a core reset and wraps at
2^16. Every comparison is made on ages, where the age of a time t is (now - t) modulo 2^16.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - time
     - value of ``now`` taken
   * - t_head
     - in the cycle in which the head is detected, one cycle after its fetch handshake
   * - t_miss
     - in the cycle of the miss handshake
   * - t_fill
     - in the cycle of the fill handshake

A head is written into the history at the end of the cycle after its detection, with t_head as its stamp. A history
entry is valid from the cycle after it is written until its age reaches 2^15. At that age its valid bit is cleared and
stays clear, so an entry left alone for 2^16 cycles never looks young again. A miss-tracker entry is no longer tracked
in the cycle in which its age reaches 2^14, and it is dropped and counted at the end of that cycle. A fill, matched in
its cycle 1, therefore finds its miss exactly when L <= 2^14 - 2. The required age is at most 2 x 16,382 + 255 = 33,019,
which fits 17 bits. A required age of 2^15 or more finds no head old enough, because history ages stay below 2^15, and
the oldest looked-up head is used. A looked-up head is always at least three cycles older than the fill, as the next
paragraph shows, so its age at the fill never wraps.

The search runs two cycles after the fill handshake and sees the history as it stands then. A head is looked up from
the sixth cycle after its fetch handshake, so the search can choose only heads whose fetch handshake came at least four
cycles before the fill's. The destination search runs one cycle after the miss handshake and sees exactly the fetch
accesses whose handshake came at least two cycles before the miss's, both as heads and as growth of the open block.

Entangled table
---------------

The table has eight ways of 256 sets. Each way is one fakeram_256x64 macro, and one fakeram7_256x32 macro holds the
eight 4-bit replacement ages of each set. The set index is line[7:0]. The partial tag is a 10-bit XOR fold of
line[50:8], which is line[17:8] ^ line[27:18] ^ line[37:28] ^ line[47:38] ^ {7'b0, line[50:48]}. Two lines of one set
with the same partial tag are the same head to the table. In a lookup each pair of ways takes its even way if that hits
and else the odd one, and the lowest hitting pair wins, so the result is the lowest hitting way.

Entry format
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - content
   * - 63
     - valid
     - the entry holds a head
   * - 62:53
     - tag
     - partial tag of the head
   * - 52:48
     - size
     - block size, 0 to 31 lines after the head
   * - 47:45
     - mode
     - number of destinations, 0 to 6 (7 is read as 0 and never written)
   * - 44:0
     - slots
     - destination slots, packed from bit 0

Compression modes
~~~~~~~~~~~~~~~~~

Mode m has m slots. Each slot is a signed delta of d_m bits above a 2-bit confidence, so slot i occupies bits
[i x (d_m + 2) +: d_m + 2] of the slots field, with the confidence in its two low bits. Bits that no slot uses are
written as 0 and ignored on read.

.. list-table::
   :header-rows: 1
   :widths: 8 8 10 30 16 28

   * - mode
     - slots
     - delta bits
     - slot bits
     - unused
     - delta range
   * - 0
     - 0
     -
     -
     - 44:0
     -
   * - 1
     - 1
     - 43
     - 44:0
     -
     - -2^42 to 2^42 - 1
   * - 2
     - 2
     - 20
     - 21:0, 43:22
     - 44
     - -524,288 to 524,287
   * - 3
     - 3
     - 13
     - 14:0, 29:15, 44:30
     -
     - -4,096 to 4,095
   * - 4
     - 4
     - 9
     - 10:0, 21:11, 32:22, 43:33
     - 44
     - -256 to 255
   * - 5
     - 5
     - 7
     - 8:0, 17:9, 26:18, 35:27, 44:36
     -
     - -64 to 63
   * - 6
     - 6
     - 5
     - 6:0, 13:7, 20:14, 27:21, 34:28, 41:35
     - 44:42
     - -16 to 15

A larger mode never has wider deltas, so the smallest mode with room for n destinations is mode n, and the mode of a
written entry always equals its number of destinations. Destinations keep their relative order when the entry is
repacked, and a new destination takes the last slot.

Confidence
~~~~~~~~~~

The block has no signal for a useful prefetch, so confidence only decays and serves as the destinations' replacement
age. A pair request changes its source entry by these rules:

1. A source that missed is allocated with mode 1, the new destination at confidence 3, and the request's size.
2. If the source already holds a destination with the same delta, its confidence is lowered by one, because its
   prefetch did not prevent the miss. A destination that reaches 0 is removed and the entry is repacked.
3. Otherwise the new destination is appended at confidence 3 if the entry then has at most six destinations and every
   delta fits the new mode.
4. If it does not fit, every kept confidence is lowered by one, destinations at 0 are removed, and step 3 is tried once
   more. If it still fails, the new destination is dropped and counted, and the decayed entry is written.

A pair request on a hit leaves the stored size unchanged. Every written destination therefore has a confidence from 1
to 3. The expander still skips a confidence of 0.

Replacement ages and refresh
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every entry write to way w sets age[w] to 0 and raises the other seven ages of the set by one, saturating at 15. A head
that misses is allocated to the first invalid way of its set (lowest number first), or else to the way with the highest
age, the lowest way on a tie. Because a hitting entry is not written, its age grows with every write to its set. A head
hit whose way's age is AGE_REFRESH or more therefore requests an age-only write, which applies the same age rule and
leaves the entry as it is. A value of 0 in AGE_REFRESH turns this off. The refresh register holds one request, and a
request that arrives while it holds one, also in the cycle in which that one lands, is dropped. The register drops its
request before it lands when its copy goes stale, loses its looked-up bit, or takes a write that brings that way's age
to 0. None of these drops is counted.

Table slots
~~~~~~~~~~~

The nine macros are single-port and share one address, so the table has one slot per cycle. A slot is one of a head
lookup or destination lookup (all nine macros read one set), an entry write (one way and the age word), an age-only
write (the age macro alone), an initialization write (all nine macros) or a BIST access. Slots are granted in the same
cycle by fixed priority.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - priority
     - request
   * - 1
     - BIST from the cycle after its start to its last running cycle, and initialization (no other slot is granted)
   * - 2
     - the ready write, once it has waited UPDATE_WAIT cycles without a slot
   * - 3
     - the head lookup of the cycle
   * - 4
     - the ready write
   * - 5
     - a destination lookup
   * - 6
     - an age-only write

A head lookup that gets no slot is counted, and its head is entered in history without the looked-up bit. Such a head
is never a source and sends no size request. A ready write that has been refused a slot in UPDATE_WAIT cycles takes
priority over head lookups from the next cycle. With UPDATE_WAIT at 0 every write goes before the head lookup.

Kept copies
-----------

Every update is computed from a lookup result that was kept with its head, so each update needs exactly one write slot.
A kept copy holds a looked-up bit, a stale bit, hit, way, set, the head's own tag, the hit way's entry, the eight valid
bits of the set and its eight ages.

Copy rule
~~~~~~~~~

Each holder applies this rule to its copy in every cycle, using the write that lands in that cycle. The write request
queue uses the write in the update engine's second stage instead while there is one, as Computing a write describes. A
copy that a holder loads in a cycle is patched in the same cycle, so no landing is missed when a copy passes from one
holder to another.

1. An initialization write clears the looked-up bit of every copy, whatever its set.
2. A write on the copy's set gives the copy the new age word. An entry write also sets the copy's valid bit of the
   written way from the new entry.
3. If an entry write is valid and carries the copy's own tag, the copy becomes a hit on that way with that entry, and
   its stale bit is cleared. This holds whatever way the copy held before, and it holds for a copy that was a miss.
4. Otherwise, if an entry write lands on the way that the copy hits, the copy becomes stale.

Rules 2 to 4 apply only to a copy that is looked up, and a copy without the looked-up bit is left as it is.

A miss copy never goes stale, because its victim way is chosen when its write is computed, from the copy's valid bits
and ages. An update whose copy is stale or not looked up is dropped and counted.

Rule 3 keeps one head in one way. When a head that missed has two copies, for example a pair request queued ahead of its
size request, the first allocation turns the second copy into a hit on the new way, and the second update changes that
way instead of allocating another. No two valid ways of a set ever hold the same partial tag.

Holders
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - holder
     - copies
   * - history buffer
     - one in each of the 16 entries, and one in each of the three registers between the selection and the update engine
   * - write request queue
     - one in each of the 4 entries
   * - age-refresh register
     - one
   * - lookup result register
     - one, for the cycle after the compare
   * - lookups in flight
     - the raw read data and ages in the way and age wrappers, patched before the tag compare

A lookup in flight is patched as raw data. A write to the lookup's set that lands in the cycle after its slot, or in the
one after that, replaces that way's read data or the age word before the tag compare. The result is then the same as if
the write had landed before the lookup. A write that lands later patches the lookup result by the copy rule.

Computing a write
~~~~~~~~~~~~~~~~~

The update engine computes each write from the copy of the request at the head of its queue, in two stages. The first
stage decides the result: whether the copy is usable, the held pair and its lowered confidence, the append, the decay
and retry, the allocation victim, the new age word, the compaction of the kept destinations and the new mode. The second
stage packs the destinations into the slots of the new mode and loads the ready write, which then waits for its slot.
The first stage reads the mode of the head's copy from a one-hot register that is loaded with the head, and each
request carries, from the cycle it enters the queue, whether its new delta fits the delta width of each mode. The ready
write and the age-only write present their set, way and age word to the table control from one register, which holds
the ready write's while there is one, so each landing is the same as if each write drove its own.

The first stage reads the head's copy without a patch. Instead, every queue entry applies the copy rule to the write in
the second stage in each cycle that the write is held there, which is before it lands, and its landing later changes
nothing. While the second stage is empty, the queue entries take the landing write like every other holder. A request
that enters the queue is patched twice in that cycle, first with the ready write, or with the landing write when there
is no ready write, and then with the write in the second stage, or with the landing write when the second stage is
empty. A request to the set of the request that passed the first stage in the previous cycle waits one cycle, until the
queue has taken that request's write. Two dependent writes to one set therefore land at least two slots apart, the
second is computed with the first one's entry, valid bit and ages, and both updates are kept.

The ready write can wait for its slot only behind head lookups, BIST and initialization. Head lookups and BIST land
nothing on its set, and an initialization discards it, so its computed entry stays correct while it waits. An age-only
write is held back while the second stage holds a request, and while the request at the head of the queue is to its set,
because the queue would not take its landing and the first stage would not see it. It can wait behind entry writes, so
the refresh register computes its age word again whenever a write lands on its set.

Update engine
~~~~~~~~~~~~~

The write request queue holds four requests, and each entry is a kept copy. One request arrives per cycle at most,
because the history sends no more. A request that arrives while the queue holds four is dropped and counted in
UPDATE_FULL, even if the head of the queue leaves in that cycle. The engine would take a pair and a size request of one
cycle pair first, the size request dropped if one place is left, but that case never arises. A request taken into the
queue in cycle q is in the first stage at the earliest in cycle q + 1 and in the second in q + 2, and its write lands at
the earliest in q + 3. The first stage takes the head of the queue when the second stage is empty or passes its request
on in that cycle, and the second stage passes its request on when the ready write is empty or lands in that cycle. Each
request gives this write:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - request and copy
     - write
   * - stale or not looked up
     - none, counted as stale
   * - size, hit
     - the entry with the new size, or no write if the size is unchanged
   * - size, miss
     - allocation with the size and mode 0
   * - pair, miss
     - allocation by confidence rule 1
   * - pair, hit
     - the entry changed by confidence rules 2 to 4, with its size unchanged

Each allocation writes valid 1 and the copy's tag into the victim way. ALLOC, CONF_LOWERED and DEST_DROPPED count when
the write lands. UPDATE_STALE counts a request whose copy is stale or not looked up when it leaves the second stage.
TABLE_WRITE counts the entry writes that land, and not the initialization writes.

An initialization discards every update in flight. The ready write is cleared in the first cycle of the initialization
and counted in UPDATE_STALE for that cycle. The request in the second stage is marked unusable and stays there while
the initialization runs, because no request leaves or enters either stage then. It leaves in the first cycle after the
initialization and is counted as stale. Every queued request, and every request that arrives during the
initialization, loses its looked-up bit and is counted as stale as it leaves the second stage, one per cycle after
that. UPDATE_STALE therefore counts at most one event per cycle. After a core reset the engine starts empty, so this
applies to the initialization after a BIST run.

Pipeline
--------

Cycle 0 is the fetch handshake. The access tracker compares the access in cycle 1 from its input register and
registers the head detection, so the table's slot cycle for a head is cycle 2, in which table control drives the
macros' enables, address and data. The macros capture them at the clock edge that ends that cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - cycle
     - unit
     - work
   * - 0
     - access tracker
     - fetch handshake, address into the input register
   * - 1
     - access tracker
     - compare with the previous line and its successor, head detection registered
   * - 2
     - history, table control
     - slot granted, macro address and enables driven, head written into history at the end of the cycle
   * - 3
     - way and age wrappers
     - macro read, raw data into the read registers in the channels
   * - 4
     - way wrappers, lookup
     - tag compare and mode decode in each way, pair select, way select, lookup result and one-hot mode registered
   * - 5
     - expander, history
     - destination adds, first line into the push register, copy loaded into history
   * - 6
     - prefetch queue, expander
     - duplicate check, queue write, first destination lookup presented
   * - 7
     - prefetch queue
     - pf_valid and pf_addr from the queue's head register

The fetch-to-prefetch latency is the number of clk cycles from the fetch handshake of a head that hits to the first
cycle in which pf_valid is high with that hit's first line. Without contention it is 7 cycles, against the requirement
of at most 8, and the spare cycle is held for timing fixes. Without contention means that the table is initialized,
pf_enable is set, BIST is idle, no urgent write is waiting, the expander is idle, the queue is empty and pf_ready is
high. Because destinations come first, a source of size 31 also issues its first destination in cycle 7.

FETCH is raised in cycle 1, HEAD and LOOKUP_SKIP in cycle 2, and HEAD_HIT in cycle 5. A head that gets its slot is
looked up from cycle 6, when its copy holds the looked-up bit.

Fill, miss and update paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - cycle
     - fill
     - miss
   * - 0
     - handshake, input register with t_fill
     - handshake, input register with t_miss
   * - 1
     - match against the tracked entries and the miss in its cycle 3, entry freed at the end of the cycle, A registered
     - line check, range compare of the destination find registered
   * - 2
     - history search, chosen entry registered
     - youngest holder picked, destination selected and registered
   * - 3
     - copy, line and size selected and patched
     - destination check, entry allocated at the end of the cycle
   * - 4
     - delta formed and registered
     -
   * - 5
     - range check
     -
   * - 6
     - pair request taken into the queue
     -
   * - 7
     - first stage of the update engine
     -
   * - 8
     - second stage, ready write loaded
     -
   * - 9
     - write lands
     -

The table shows the paths without contention. A size request is picked in the search's place and then follows the fill's
path from cycle 3 on, without the delta. Under contention each step waits for its place or slot in the stated priority.
MISS, FILL and FILL_UNMATCHED are raised in cycle 1, MISS_TRACKED and MISS_REPLACED in cycle 3, and PAIR, PAIR_NONE and
DELTA_RANGE in cycle 6.

Several of these steps are built around the order of the history so that no long carry or priority chain falls in one
cycle. The history keeps its ring position as a binary pointer, which tags the head lookup, and as one-hot registers
for the entry to be written, the youngest entry and the entries below the pointer.

In cycle 1 of a miss, the history decides for each entry whether (line - H) modulo 2^51 is at most the entry's size
without a subtraction across the line. The low five bits give the offset, which is compared with the size. A high bit
of the difference is zero exactly when its carry in equals the XNOR of the line's and the head's bit, and the carry out
of the bit below then follows from that bit alone, so the high bits are checked bit by bit and joined in one AND.

The fill search in cycle 2 uses the order of the stamps. Every entry that the search sees was stamped no later than
the fill, and stamps grow in ring order, so the valid entries old enough are the oldest valid entries up to one
boundary entry. For each entry the youngest looked-up entry at or before it in its lap is formed while the stamps are
compared, and the boundary selects it. If that lap has none before the boundary, the youngest looked-up entry of the
older lap is taken, and otherwise the oldest looked-up entry.

In cycle 1 of a fill, the miss tracker forms the search fields from the tracked entries and from the allocation stage,
and the allocation stage's line match selects between them before its destination check. At most one of them matches,
because tracked lines are unique and the allocation stage's line is none of them. The destination check then decides
only whether the search runs. The access tracker forms the successor of each accepted line in two halves of 26 and 25
bits, and the carry between them is registered with the access in cycle 0.

Initialization
--------------

After a core reset and after each BIST run, the init sequencer writes set i in the i-th of 256 consecutive cycles, from
the first cycle after the reset or the cycle after the BIST run's last running cycle. Each write clears all eight ways
to the all-zero word and the set's ages to 0. While it runs, no lookup or update is granted, each head is entered in
history without the looked-up bit and counted as skipped, and every port keeps accepting. Every copy loses its
looked-up bit, so nothing learned before the initialization survives it.

Memories and BIST
-----------------

Each macro sits behind a wrapper, ipf_sram_way for a way and ipf_sram_age for the ages, which holds the macro as u_ram,
its input multiplexer (function, initialization or BIST), its read register and the copy patch. The wrapper forces the
chip enable low while scan_en is high. The kit's Verilog models of both macros OR each write into the old word. The
project therefore keeps its own behavioral models, with the kit's ports, in which a write replaces the word. A read
returns the addressed word after the clock edge, a write cycle shows the old word, and the output is unknown after a
cycle with the chip enable low. These models are named as the macros' models in every simulation and are never
synthesized. The kit's views are typical only, so every timing figure that involves a macro is an estimate.

The BIST engine runs a March C- test on all nine macros at once at the core clock: up(w0), up(r0, w1), up(r1, w0),
down(r0, w1), down(r1, w0), up(r0), that is 10N accesses, first with a solid background and then with a checkerboard.
The solid word is all zeros for 0 and all ones for 1. The checkerboard word is 0x5555_5555_5555_5555 for 0 at an even
address, and it is inverted when either the value is 1 or the address is odd, but not both. The age macro sees the low
32 bits. Each wrapper compares its read data with the expected word and reports a mismatch three cycles after the
access.

A run takes 5,126 cycles, about 5.7 us, from the cycle in which the engine takes the start to its last running cycle.
They are the start cycle, two cycles before the first access, 2 x 10 x 256 = 5,120 access cycles and three cycles after
the last access. The running flag (STATUS bit 1) is high from the cycle after the start to the last running cycle, in
which the engine's finished signal is high, so initialization begins in the next cycle with no free slot between.

The BIST select is the output of the kept register select_q in u_mbist and drives about 630 multiplexer selects. It
rises at the end of the first running cycle and falls at the end of the cycle after the last access, and the running
flag stays high for two cycles after it falls. No macro is accessed in the cycle before the select rises or the one
after, nor in the cycle before it falls or the two after, so the switch never meets an access.

Units
-----

One module per file.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - unit
     - module
   * - top
     - ipf
   * - access tracker
     - ipf_access_tracker
   * - history buffer, kept copies and searches
     - ipf_history
   * - miss tracker
     - ipf_miss_tracker
   * - expander and destination lookups
     - ipf_expand
   * - prefetch queue
     - ipf_pf_queue
   * - table control: slots, initialization
     - ipf_table_ctrl
   * - way wrapper, read register, pair compare (eight)
     - ipf_sram_way
   * - age wrapper
     - ipf_sram_age
   * - lookup: way select, hit, mode decode, refresh request
     - ipf_lookup
   * - update engine: request queue, two-stage computation, age refresh
     - ipf_update
   * - fill bus with a driver for each bit
     - ipf_fill_bus
   * - settings and counters
     - ipf_regs
   * - register port front end and crossing
     - ipf_reg_port
   * - BIST engine
     - ipf_mbist
   * - synchronizers, reset synchronizers, clock gates
     - ipf_sync, ipf_reset_sync, ipf_clock_gate

Synthesis of each unit alone, with PQ_DEPTH = 32, gives these unit-synthesis estimates:

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - group
     - units
     - cells (estimate)
   * - front end
     - access tracker, history buffer, miss tracker, expander, prefetch queue
     - 45,400
   * - table
     - table control, way and age wrappers, lookup, update engine
     - 17,400
   * - periphery
     - fill bus, settings and counters, register port, BIST engine, synchronizers and clock gates
     - 8,000

The groups add up to about 70,800 cells. Synthesis of the whole design, which optimizes across the units, gives 63,393
cells at PQ_DEPTH = 32, recorded in *First placements of the full design*, and 61,518 at PQ_DEPTH = 24. PQ_DEPTH is the
sizing parameter, 32 planned and 24 to 36 accepted. It is set to 24, the accepted value nearest the requirements'
estimate of 47,000 cells. Both counts lie far above that estimate, and no depth in the accepted range closes the gap, so
the planned size is corrected to the synthesized count rather than the function cut. The update engine is the hardest
unit to time, which is why it computes an entry in two stages.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - clock
     - period
     - domain
   * - clk
     - 1.111 ns
     - everything except the register port's front end
   * - reg_clk
     - 4.0 ns
     - register port front end, asynchronous to clk

Uncertainty is 33 ps for setup and 8 ps for hold. Timing uses 5% OCV on cells and nets and 10% on the macros. The core
clock skew over every clk sink, the macros included, is at most 80 ps. At most 28% of the cells are SLVT. Wide register
groups that load only on an event are clock-gated through ipf_clock_gate, which maps to ICGx1_ASAP7_75t_R.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - mode
     - clocks
     - held
   * - func
     - clk 1.111 ns, reg_clk 4.0 ns
     - scan_en = 0
   * - shift
     - clk and reg_clk 10 ns
     - scan_en = 1
   * - bist
     - clk 1.111 ns, reg_clk 4.0 ns
     - scan_en = 0, BIST select = 1

In func the BIST select is not held by case analysis. Both multiplexer inputs and the select's own fan-out are timed as
single-cycle paths, so the switch into and out of BIST is timed too. In bist the constraints hold the select at 1.

The only paths between the clocks are the crossing's three levels and its two words. The levels enter two-flop
synchronizers. The words are held stable while they cross and are sampled only after their level, and their paths are
bounded by a maximum data-path delay of one clk period. No multicycle or false path is used inside a clock. Each
synchronizer's stages lie within 10 um of each other in the layout, with only buffers and inverters between them:
the skew step moves a first stage that placement left farther away beside its second stage, and
``scripts/check_synchronizers.tcl`` checks every pair on the final database.

Resets
~~~~~~

Each reset is asynchronous at its pin and passes through a two-flop synchronizer and the domain's reset register to a
synchronous reset, because the kit's scan flops have no asynchronous reset. A domain therefore enters and leaves reset
two edges after the first edge of its clock that samples the pin's new level, as *Comillan-IPF Interface*, section
Resets, gives at the ports. A reset must be held for at least four cycles of its own clock, and that clock must run
while it is held. fetch_ready, miss_ready and fill_ready are registers loaded from the synchronizer's second stage, so
they are low in exactly the reset cycles, and an access presented in the first cycle after a reset is accepted.

A core reset alone clears the access tracker, history, miss tracker, expander, prefetch queue, update engine, counters
and BIST status, returns the settings to their reset values, sets ``now`` to 0, and starts initialization when it ends.
The reset values, which differ between releases for CONTROL, are given in *Comillan-IPF Interface*, section Register
map. The core reset leaves the fill bus and the register port's front end alone. A register-port reset alone clears
only the front end, including reg_ack, reg_rdata and reg_err, and a handshake that was already crossing is completed
inside the block without reg_ack. Both resets together clear the crossing as well.

Register crossing
~~~~~~~~~~~~~~~~~

The register port crosses between the domains by a four-phase level handshake. The reg_clk side drives the level xreq
with the request word (write, address, write data). The clk side drives the level xack with the response word (read
data, error) and the level core_ready. Each level passes through an ipf_sync of two flops.

The reg_clk side raises xreq with a captured request only while reg_req is high, reg_ack is low, and it sees xack low
and core_ready high. When it sees xack high, it latches the response into reg_rdata and reg_err, raises reg_ack and
drops xreq. If it sees core_ready low while xreq is high and before it has seen xack, it drops xreq and sends the same
word again once it sees xack low and core_ready high. If both are seen in one cycle, xack wins.

The clk side takes a request when it sees xreq high, core_ready high and xack low and no access is open. acc_valid is
registered and is high in the cycle after the take, ipf_regs answers in the cycle after that, and xack rises in the
next cycle with the response word. The clk side drops xack when it sees xreq low, and holds the response word until the
next answer. The crossing stays consistent through either reset alone by these rules:

1. A reset never changes xreq, xack or either word while a handshake is open.
2. Through a core reset, xack holds while xreq is seen high and falls once xreq is seen low.
3. core_ready is low while the core domain is in reset. After the reset it stays low for 15 cycles, counted from the
   end of the reset, and then until the clk side sees xreq low. It rises at the end of the first cycle from the 16th
   on in which xreq is seen low, so it is high from the 17th cycle after the reset at the earliest.
4. During a register-port reset no new request is taken, and reg_ack, reg_rdata and reg_err are cleared. A handshake in
   flight keeps xreq and its word until xack is seen, then drops xreq without raising reg_ack, also after the reset has
   ended. A new request waits until that is done. If core_ready is seen low, xreq is dropped and not sent again.

Rule 3 covers two cases. In the first, a core reset is too short for the reg_clk side to see. The reg_clk side then
keeps xreq high and waits for xack, and the clk side, out of reset, keeps core_ready low for as long as xreq stays high,
so the reg_clk side always sees core_ready low, drops xreq and sends the request again. Without the condition on xreq
the port would hang.

In the second, the reg_clk side acts on a stale view of core_ready. It can raise xreq for up to three reg_clk periods
after core_ready has fallen, while core_ready still looks high through its synchronizer. If core_ready rose as soon as
the clk side saw xreq low, a core reset of the shortest legal length would let the clk side see xreq low before such a
raise arrived, raise core_ready and take the request. The reg_clk side, once it saw core_ready low, would cut the
request off and send it again, and one write would run twice. After the shortest core reset of four cycles,
core_ready is low for at least 19 clk cycles, three of the reset and 16 after it. A raise made on the stale view
reaches the clk side within three reg_clk periods and three clk cycles of the fall, before core_ready can rise, and the
clk side then waits until the request has been cut off. This holds while three reg_clk periods plus three clk cycles
stay under 19 clk cycles, that is for a reg_clk period below about 5.9 ns, against 4.0 ns here.

Model checking
--------------

Two Murphi models in model/murphi check the register crossing and the kept copies of the table. ``make model`` runs them
with rumur on two threads, outside CI, and fails on an error or on a run longer than five minutes. The faults target of
the same makefile takes one rule out of a model at a time and requires the model to fail with a named error, so that
each check is seen to fail.

Register crossing model
~~~~~~~~~~~~~~~~~~~~~~~

reg_crossing.m holds both sides of the crossing as Register crossing gives them, the three synchronized levels, the
15-cycle wait and a requester at the pins that shares the register-port reset. It starts with both resets asserted
from any state of the levels, the synchronizer flops, core_ready, the access in progress and xack. Either reset can then
be asserted at any time and held for the shortest legal four edges or longer. Between two reg_clk edges three or four
clk edges occur. A level that changed since the receiving clock's last edge may be caught one edge late, which stands
for a metastable flop resolving to the old value, and a word sampled in the edge after it changed is torn. Three request
words are enough for every word in flight to differ. The model checks:

- ownership: the core takes only a request that the register side holds open, and reg_ack answers only an open handshake
  at the pins,
- data: the core never takes a torn word or one that was never requested, and reg_ack carries the answer to its own
  request,
- order: the core never takes one request twice between core resets, and no request is withdrawn after the core has
  taken it,
- deadlock: an open request is answered within 14 reg_clk edges of reg_req or of the later reset release.

The model found that core_ready could rise on a stale view of xreq after a core reset of legal length, so that one write
ran twice, as Register crossing describes. With the RTL's rule it passes with 589,356 states in about 2 s. Waits of 11
to 15 cycles pass and 10 fails at three to four clk edges per reg_clk period, so the RTL's 15 cycles leave a margin of
four cycles there. By the arithmetic under Register crossing the 15 cycles hold for a reg_clk period below about 5.9 ns.
The core_reset and reg_reset runs sweep the reset across one reg_clk period of offset to cover it.

Table copies model
~~~~~~~~~~~~~~~~~~

table_copies.m runs cycle by cycle over one set with two ways, three heads (one more than the ways, so that an
allocation can evict a head that copies still hold), two history entries, a request queue of two, the lookup stages in
flight and the lookup result register, the update engine's two stages and ready write with its slot priority at an
UPDATE_WAIT of 1, and an age-only write with its refresh register. Ages saturate at 1. A fill search can choose any
looked-up history entry in any cycle. The first stage reads the queue head with no patch in front of it. The queue
entries take the second stage's write in every cycle that it is held, and the landing write while the second stage is
empty, and an arriving request takes the ready write and then the second stage's write. The model leaves out reset,
initialization and BIST, destination lookups and the expander, the miss tracker's choice of source, and the real sizes,
confidences and modes, which are folded into a version per entry that counts the in-place updates since its
allocation. Because it has one set, every request is to the set just decoded, so the paths in which the second stage
waits behind the ready write, or a request to another set enters the first stage as the second stage passes on, are
never reached. The model checks:

- ownership: a head is held in at most one way, and no allocation writes a head that another way holds,
- data: no update is lost without being counted as stale, every age word is computed from the current one, the first
  stage never decodes from an old copy, an allocation's victim follows the replacement rule on the current table, the
  read register holds the table, and every kept copy is exact, that is a hit that is not stale equals the table's
  entry in its way, and any other looked-up copy's head is in no way,
- order: each in-place write is computed from the entry that the write before it left, so the versions of an entry step
  by one in landing order, and a lookup result goes only to the history entry of its own head,
- deadlock: the ready write and the second stage are each refused at most UPDATE_WAIT cycles, and the queue head at
  most one cycle at an UPDATE_WAIT of 1.

The table model passes with 1,911,780 states in 97 s on two threads (``make model``). Each planted fault fails with its
named error:

========================================================  ================================================
rule taken out                                            error
========================================================  ================================================
read-register patch                                       read register holds the table
takeover of miss copies                                   copies are exact
takeover, with the exactness check removed                head allocated in a second way
write urgency                                             ready write waited past the bound
queue entries taking the second stage's write             queue copies are exact
an arriving request taking the ready write                queue copies are exact
one-cycle wait behind the request just decoded            first stage computed from an old copy
age-only hold-back                                        first stage computed from an old copy
hold-back while the second stage is busy                  allocation victim chosen from an old table
hold-back while the queue head is to the set              first stage computed from an old copy
second stage passing on only to an empty ready write      second stage waited past the bound
first stage also waiting for the ready write              queue head waited past the bound
========================================================  ================================================

Scan
----

Every flop except the synchronizer stages is a scan flop. The kit's SDFH flops have only a QN output, so each chain
inverts once per flop. Of the 16 chains, chain 0 holds the reg_clk domain and chains 1 to 15 the clk domain. No chain
mixes clocks, and none ends on a synchronizer. Scan is inserted and stitched by location after global placement. Once
the clock tree is built, each chain is ordered again so that consecutive flops share a leaf buffer where one of the
next 64 flops allows it, with the chain's first and last flops, length and ports unchanged. A link within one leaf
needs no hold delay cell. *First
placements of the full design* counts 12,903 flops at PQ_DEPTH = 32. Chain 0 has about 80 flops and chains 1 to 15 at
most about 860 each, so a load takes at most about 8.6 us at the 10 ns shift period (estimate, fewer at PQ_DEPTH = 24).
Clock gates take scan_en on their test enable, and the macro wrappers hold the chip enables low while scan_en is high.

Floorplan
---------

Outline
~~~~~~~

The outline is 264 x 132 um (34,848 um2), 2:1, and is fixed at RTL freeze. The core starts 1.08 um inside the west and
south edges, so that the rows keep the M2 track pattern, and holds 480 rows of 4,848 sites, 261.79 x 129.60 um (33,928
um2). The outline was sized from the globally routed design of the last run on the earlier 260 x 130 um outline, which
held 11,577 um2 of standard cells and taps and 5,969 um2 of macros (8 x 16.72 x 42.0 + 8.36 x 42.0), 17,546 um2 in all,
or 52% of this core. On this outline the placed design takes 48% and the globally routed design 52% (17,637 um2).

Macro row
~~~~~~~~~

The macros form one row across the block, from y = 38.88 to 80.88 um. Its centre lies 0.12 um below the middle bump row
at y = 60 um, so that its edges fall on the row and M4 grids, and about 6 um below the die's centre line. The fakeram
pins are all on one vertical edge on M4, so the ways of a pair face each other across a 10 um channel. Even ways are
placed MY with their pins east, odd ways R0 with their pins west. Each channel holds its two ways' read registers,
input multiplexers and tag compare, so only the selected 64 bits of each pair leave it. The age macro is placed R0 and
faces the centre channel west of it, which holds its read register and the final way select. Back-to-back macros are
3.24 um apart, and that gap is blocked for placement. The row is centred in x, and the flow rounds each origin to the
0.054 um site grid.

.. list-table::
   :header-rows: 1
   :widths: 25 15 30 30

   * - object
     - orientation
     - x from (um)
     - x to (um)
   * - W0
     - MY
     - 31.10
     - 47.82
   * - channel W0 W1
     -
     - 47.82
     - 57.78
   * - W1
     - R0
     - 57.78
     - 74.50
   * - W2
     - MY
     - 77.76
     - 94.48
   * - channel W2 W3
     -
     - 94.48
     - 104.49
   * - W3
     - R0
     - 104.49
     - 121.21
   * - centre channel
     -
     - 121.21
     - 131.22
   * - AGE
     - R0
     - 131.22
     - 139.58
   * - W4
     - MY
     - 142.78
     - 159.50
   * - channel W4 W5
     -
     - 159.50
     - 169.51
   * - W5
     - R0
     - 169.51
     - 186.23
   * - W6
     - MY
     - 189.49
     - 206.21
   * - channel W6 W7
     -
     - 206.21
     - 216.22
   * - W7
     - R0
     - 216.22
     - 232.94

The row spans 201.84 um and leaves 31.1 um at each end, more than the 14 um needed for the rows there to get taps.
Each pair channel is 420 um2. Its wrapper logic, about 1,000 cells with 128 read-register flops, takes about 134 um2,
or 32% of the channel (estimate).

Logic bands
~~~~~~~~~~~

North of the row lies the functional logic below its pins: access tracker, history, miss tracker, lookup select, table
control, update engine, expander and prefetch queue. South of the row lie the register port's front end and crossing,
settings and counters, and the BIST engine, which reaches the macros' multiplexers through the channels. The north band
is 49.8 um high and the south band 37.8 um, about 12,400 and 9,400 um2 once the fill-bus columns are taken out, and the
rows beside the ends of the macro row add about 2,500 um2 (estimate). The north units hold most of the cells and flops,
the five front-end units alone about 45,400 cells by unit synthesis, against about 8,000 for the whole periphery in the
south band. The placed design shows the north band's local density and whether table control and the update engine,
which reach the macros through the channels from either side, must move south.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 66

   * - edge
     - pins
     - layer
     - order, west to east or north to south
   * - north
     - 214
     - M5
     - miss, fill, clk and rst_n, fetch, prefetch, spread evenly from x = 4 to 260 um, so clk lies near x = 131 um
   * - south
     - 111
     - M5
     - scan, reg_clk and reg_rst_n, register port, spread evenly from x = 8 to 256 um
   * - west
     - 600
     - M4, M6
     - fbus_in, bit 0 highest
   * - east
     - 600
     - M4, M6
     - fbus_out, bit i at the height of fbus_in[i]

The north edge carries four 53-pin interfaces (valid, ready and a 51-bit address each) and clk and rst_n, one pin every
1.20 um, about 25 M5 tracks. The south edge carries 76 register-port pins, reg_clk and reg_rst_n, and 33 scan pins, one
every 2.25 um. Within an interface the bits ascend from west to east. Each side edge carries its 600 pins in two bands
of 28.8 um, 57.6 um of its 132 um.

Fill bus
~~~~~~~~

The fill bus never crosses the macro row. Each of its two bands is centred between the macro row and the core's edge.
Bit i lies at height y(i) = 120.30 - 0.096 i um for i from 0 to 299 and y(i) = 34.38 - 0.096 (i - 300) um for i from 300
to 599, each rounded to the nearest track of its layer, M4 for even i and M6 for odd i. A pair of bits therefore takes
0.192 um, four M4 tracks and three M6 tracks, and each band is 28.8 um high. The north band runs from y = 91.6 to
120.3 um, 10.7 um above the macro row and 10.4 um below the core's top edge. The south band runs from y = 5.7 to 34.4 um,
4.5 um below the macro row and 4.6 um above the core's bottom edge. Stage one is a column of flops at the west edge and
stage two a column at the east edge, each about 6 um wide (estimate). Each stage-one flop drives its bit's track east
through a buffer placed beside it, and any repeater stays on that track. Each bit therefore runs straight east on one
track, and the M5 to M7 tracks over the macros and channels stay free for straps and read buses.

Power grid and IR drop
----------------------

Budget
~~~~~~

The limit is 3% of 0.63 V, 18.9 mV, on each rail at 1.25 times the power-virus power. Static drop scales with the load
current, so at the virus power that sign-off computes the limit is 18.9 / 1.25 = 15.1 mV, or 2.4%.

The virus is the testbench run virus. After a set-up that teaches the table two sources, each a 28-line block with six
single-line destinations, it runs 20,000 cycles. A fetch access is presented in every cycle and pf_ready stays high.
Every 32 cycles the fetch stream passes one source and then a four-line filler block whose head is new each time, and
six misses and six fills are presented, placed so that every fill finds a head old enough to pair with. The fill-bus
input takes new random data in every cycle. The activity below is counted over the last 17,984 cycles, the window of
the run's throughput figures, on the RTL. The testbench sees only the ports, so the table accesses are counted at the
macros' enables in a copy of the testbench with the counters of tests/measurements/virus_table_counts.patch added
(``scripts/virus_tables.sh``).

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - quantity
     - per 1,000 cycles
     - figure
   * - fetch accesses
     - 1,000
     - fetch_per_kcycle
   * - prefetch requests
     - 1,000
     - prefetch_per_kcycle
   * - misses and fills, each
     - 187
     - miss_per_kcycle, fill_per_kcycle
   * - table lookups, each reading all nine macros
     - 88
     - age_reads_per_kcycle
   * - table writes, each writing one way macro and the age macro
     - 218
     - age_writes_per_kcycle
   * - macro reads and writes, nine macros together
     - 793 and 437
     - table_reads_per_kcycle, table_writes_per_kcycle
   * - fill-bus input bits that change
     - 50.0%
     - fbus_toggle_pct

Lookups and writes take 31% of the table slots. Each way macro is therefore enabled in about 11% of the cycles and the
age macro in 31%. The lookup rate is set by the fetch stream, which brings about three heads every 32 cycles.

Sign-off computes the power of this workload at SS in mode func, averaged over the whole run, and
``scripts/power_groups.py`` splits it by group from sign-off's power of each instance, with the clock tree and the
fill bus's tracks traced on the final netlist. On the closing run it gives:

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - group, leakage apart
     - cells
     - mW
     - share
   * - macros, Liberty power and the limits' macro power
     - 9
     - 47.85
     - 68.4%
   * - clock tree: buffers, inverters and clock gates
     - 3,178
     - 5.46
     - 7.8%
   * - fill bus: stage flops, track drivers, track and port repeaters
     - 7,111
     - 8.03
     - 11.5%
   * - other logic, registers included
     - 66,972
     - 6.87
     - 9.8%
   * - leakage of all cells and macros
     -
     - 1.76
     - 2.5%
   * - total
     -
     - 69.96
     -

That is 111 mA per rail at 0.63 V and 139 mA at 1.25 times, 2.0 W/mm2 on average. Most of the fill bus's power is in
the 5,311 repeaters and port buffers on its tracks, switching at a 50% toggle rate. The registers' clock-pin power
stays with the registers, because sign-off gives one internal figure per instance. Logic and clock come to 21.0 mW.

The plan counts each 256x64 macro at 3.0 mW and the 256x32 macro at 2.0 mW, spread over its footprint, 26 mW in all.
Sign-off counts each macro's power from the kit's Liberty, which charges the clock pin 1.35 pJ on every edge whatever
the access (2.56 mW a macro with leakage), and adds the limits' macro power on top. A way macro thus counts 5.55 mW and
the age macro 4.56 mW, 49.0 mW in all, although the virus enables the macros in only 11 to 31% of the cycles. The
static drop that sign-off reports rests on 23 mW more macro current than the plan, all of it over the macro row where
the worst node lies, so it is conservative. The macro powers, and every IR figure built on them, are estimates.

Bumps
~~~~~

The block is fed from a bump array of 40 um pitch. Bump (i, j) lies at (20 + 40 i, 20 + 40 j) um from the block's lower
left corner, for i from 0 to 5 and j from 0 to 2, and it is VDD where i + j is even and VSS otherwise. That gives 9 VDD
and 9 VSS bumps, about 12.3 mA per bump at the virus power that sign-off computes. Each bump lands on a 16 um square, and its feed points are
its rail's M9 straps under that square. The middle bump row, y = 60 um, runs along the macro row. The outline is 6.6 by
3.3 pitches and the array keeps its phase from the lower left corner, so no bump lands on the 36 um east of the last
landing (x = 228 to 264 um) or on the 24 um north of the top row's landings (y = 108 to 132 um).

Grid
~~~~

Supply nets are VDD and VSS. M1 and M2 rails follow the rows. M5 (vertical), M6 (horizontal) and M7 (vertical) straps
are denser over the macro row and its channels than over the logic bands, and they reach the macros' M4 supply pins.
M8 (horizontal) and M9 (vertical) form the mesh that the bumps feed. A resistive-sheet estimate of the first plan, with
the macros at the die edge and a mesh of about 10 ohm/sq, gave 5 to 6% at the virus power, so the mesh needs about three
times that conductance. The starting point is 1.6 um M8 and M9 straps of each rail every 15 um or less, so that every
16 um landing square covers at least one strap of each rail wherever it falls. The estimate on the floorplan database
with bump sources (``make ir``) gives 11.4 mV (1.81%) on VDD and 11.4 mV (1.80%) on VSS at the estimated 56 mW on the
264 x 132 um outline, against 15.1 mV. On the first outline, 240 x 120 um, recorded as *Static IR estimate on the
floorplan database*, it gave 10.4 and 9.6 mV, with the worst node in the centre channel beside the age macro. The hot
spot is expected in the macro channels, where the read registers and the clock buffers at the macro pins crowd the M5
to M7 straps. Sign-off's own drop on the routed design, at the virus power it computes, replaces these estimates.

In the release 1.3 run sign-off's static drop at the virus power is 13.10 mV (2.08%) on VDD and 11.98 mV (1.90%) on
VSS, so 2.60% and 2.38% at 1.25 times, against 3%. The map (``scripts/ir_scaled.py``, doc/ipf_ir_map.png) shows both worst
points in the middle of the macro row: VDD in way 5 at (177.9, 60.0) um and VSS in the age macro at (135.4, 59.7) um.
Each of those macros lies under the other rail's landing in the middle bump row, which alternates VDD and VSS every
40 um, so it is 35 to 40 um from every landing of its own rail, and the macro row carries 49.0 of the 69.9 mW on 17% of
the die. A macro under its own rail's landing sees 5.5 to 6.3 mV, the drop down the M7 to M5 macro grid into its M4
pins. The fill bus's flops do not meet the macro row, because they sit at the die's edges; the east column is the
second VDD spot, 2.24% at 1.25 times at (261, 10) um, 40 um east of the last bump column.

Over the macro row the grid takes 20% of the M5 tracks, 29% of M6 and 38% of M7 (23%, 37% and 43% over the macros
themselves, at 2.16, 2.16 and 3.33 um pair pitch), measured on the footprint ECO run's GDS on the kit's tracks. With
the signal wires that leaves 68%, 56% and 59% of those tracks free, about 110 M5 and 96 M7 tracks in each pin channel,
for the eight read buses; the fill bus runs in its own bands clear of the row. The timing with and without the row's
extra straps is recorded as *Timing with and without the macro row's extra grid*: the final grid gave up no setup.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - quantity
     - value
     - basis
   * - standard cells
     - 47,000 planned, 62,725 synthesized
     - requirements, synthesis at PQ_DEPTH = 24
   * - prefetch queue depth
     - PQ_DEPTH = 24 lines
     - accepted value nearest the planned cells
   * - placed area
     - 16,266 um2, 10,297 um2 of it cells and taps; 17,637 um2 after global routing
     - placement and global routing on 264 x 132 um
   * - macro area
     - 5,969 um2
     - macro LEF
   * - outline
     - 264 x 132 um, 34,848 um2, core 33,928 um2
     - 2:1, sized from the globally routed design at RTL freeze
   * - utilization
     - 48% placed, 52% after the clock tree, hold repair and global routing
     - placement and global routing at PQ_DEPTH = 24
   * - pins
     - 214 north, 111 south, 600 west, 600 east
     - port list
   * - pin spacing
     - 1.20 um north, 2.25 um south, two 28.8 um bands on each side edge
     - floorplan settings
   * - macro row
     - 201.84 um, 31.1 um free at each end
     - macro LEF, floorplan settings
   * - fill-bus clearance to the macro row
     - 10.7 um north, 4.5 um south
     - floorplan settings
   * - power at SS, virus workload
     - 70.0 mW, 111 mA per rail
     - sign-off's power check, closing run (estimate: macro power)
   * - IR limit at virus power
     - 15.1 mV, 2.4%
     - requirement
   * - fetch to prefetch
     - 7 cycles, 1 spare
     - pipeline
   * - required age
     - at most 33,019, 17 bits
     - timestamp rules
   * - BIST run
     - 5,126 cycles, about 5.7 us
     - March C-, two backgrounds, 6 switch cycles
   * - register-port recovery after a core reset
     - 15 cycles after the reset, then until xreq is seen low, for reg_clk below about 5.9 ns
     - register crossing
   * - scan load
     - at most about 860 flops, 8.6 us
     - estimate

Known weaknesses
----------------

A size request of a history entry that the ring overwrites before it could send is lost without being counted.

Two lines of one set with equal partial tags are treated as one head.

A fill presented zero or one cycle after its own miss does not match it, and its pairing is lost. The miss is then
tracked until its age reaches 2^14, and a fill of its line up to 16,382 cycles after it still matches it. Until then a
later miss of the same line is ignored for its line, and a later miss whose destination is the same block is ignored for
its destination, so the block is not learned again in that time. A later fill of the line matches the old entry with a
large latency, and its required age can choose a head far older than the one that would hide the real latency.

The history sends at most one request to the update engine per cycle, so the engine's logic for a pair and a size
request in one cycle is unreachable. That covers the second place taken in one cycle and the UPDATE_FULL backlog, which
could count up to three drops in later cycles.

An age-only write has the lowest slot priority and is held back while the second stage holds a request or the queue
head is to its set. Under a steady stream of head lookups, destination lookups or update requests it can wait without
bound, and the entry it would protect can be evicted meanwhile.

The table model has one set, so the update engine's paths in which requests to two sets overlap in its two stages are
checked only by simulation.

References
----------

- Ros and Jimborean, *A Cost-Effective Entangling Prefetcher for Instructions*, ISCA 2021.
- *Boosting Data Centers Performance with the Entangling Instruction Prefetcher*, slides on finding basic blocks,
  entangling cache lines, issuing prefetches, confidence for entangled pairs and compressing destinations.
