Fill Source Search Bench
========================

A one-line fault in the history's source search passed every test in CI (*Comillan-IPF Design Review*, row C-22).
In rtl/ipf_history.sv the search forms, for each entry, the youngest looked-up entry at or before it in its lap, with a
flag that says whether there is one. The flag is cleared where the older lap starts, at the ring's write position. The
fault sets it there instead:

.. code-block:: text

   old: found = 1'b0;
   new: found = 1'b1;

Read from the RTL, the flag then claims a looked-up entry in the older lap wherever none lies between the write
position and the entry. That matters only when valid heads are old enough at the fill and none of them is looked up.
The search then selects no entry, where the specification gives the oldest looked-up head. No test in CI made heads
that were old enough but not looked up while a younger head was looked up, so none could see it.

The bench
---------

``make source-fallback`` runs tests/cases/source_fallback, written from the specification, on the RTL from eight
random starts in Verilator and in four-state Icarus on the RTL as Yosys elaborates it. Heads taken during the 256
cycles of initialization are never looked up. Each case starts from a core reset, fetches such heads from the first
cycle after it, and then fetches looked-up heads, one miss and its fill. The missed line lies in no head's block, so
it is its own destination. After the learning the bench reads the counters, sets pf_enable, fetches each looked-up
head again and expects the destination from the source alone, in cycle 7 after its fetch. PF_LATENCY stays at its
reset value of 6, so A = 2L + 6, and no head's age lies within 20 cycles of A.

.. list-table::
   :header-rows: 1
   :widths: 28 14 10 10 12 26

   * - case
     - heads during and after initialization
     - L
     - A
     - valid heads old enough
     - source (looked-up heads, from the oldest)
   * - init3_after3
     - 3 and 3
     - 80
     - 166
     - 3
     - 1st, none old enough
   * - init10_after6
     - 10 and 6
     - 80
     - 166
     - 10
     - 1st, none old enough
   * - init16_after4
     - 16 and 4
     - 80
     - 166
     - 12
     - 1st, none old enough
   * - init19_after3_split
     - 19 and 3
     - 218
     - 442
     - 4
     - 1st, none old enough
   * - old_enough_init14_after4
     - 14 and 4
     - 60
     - 126
     - 14
     - 2nd, the youngest old enough
   * - old_enough_init10_after8
     - 10 and 8
     - 60
     - 126
     - 15
     - 7th, the youngest old enough
   * - init8_after0
     - 8 and 0
     - 80
     - 166
     - 8
     - none, PAIR_NONE counts 1

The ring's write register starts at entry 0 after a reset. So, read from the RTL, init3_after3 has its old heads in
the ring's current lap with an empty older lap, init10_after6 ends with the write position back at entry 0, and
init16_after4 and init19_after3_split have it at entries 4 and 6, with the old heads in the older lap. The split case
sets L from the time STATUS clears, so that A falls between the tenth and eleventh heads of the initialization.

Results
-------

Commit 4e35107, each line on 8 Verilator seeds and four-state Icarus:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - RTL
     - result
   * - base
     - ``source_fallback: pass, Verilator seeds 1 2 3 4 5 6 7 8 and the four-state RTL``, 7 cases
   * - release 1.3 (patched copy)
     - the same
   * - base with the fault (tests/faults/source_fallback_found.patch)
     - ``source_fallback_faults: pass, the planted fault failed all 9 simulations``. The four cases without an
       old-enough looked-up head fail with 6 errors each, and the other three pass.

On the faulty RTL the first case reads:

.. code-block:: text

   error: UPDATE_STALE reads 1, expected 0
   error: TABLE_WRITE reads 3, expected 4
   error: PF_ISSUED reads 0, expected 1
   error: TABLE_WRITE reads 4, expected 5
   error: UPDATE_STALE reads 1, expected 0
   error: init3_after3: 0 prefetch requests seen, 1 expected, or in another cycle

PAIR still counts the request, which the update engine drops as stale, so the destination is never learned.

The bench shares its port hookup, stimulus and register tasks with tests/cases/expand_wait through
tests/cases/ipf_harness.svh, and scripts/rtl_case.sh runs both. ``make expand-wait`` gave the same lines as before
on both RTLs and, on its undriven fault, failed the same seven seeds and the four-state run.

CI
--

Both CI runs started from a fresh clone with an empty HOME.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - commit
     - result
     - note
   * - 4e35107
     - ``ci: 14 passed, 0 failed``, 1,186 s
     - The new benches ran after the flow, 4.5 minutes of the run, and one more bench run of 81 s ran beside it.
   * - 9a64f7c
     - ``ci: 15 passed, 0 failed``, 1,142 s
     - Alone. The patched copy is made first, and the benches of both RTLs and the planted fault run in two chains
       of two threads beside the flow, which took 17.3 minutes.

CI at 897080c, before the new bench, took 905 s in an earlier session. It was not run again here, so the time that
the new steps add is not measured.

Not covered
-----------

- Heads without the looked-up bit come only from initialization. A head whose lookup is refused a slot while ready
  writes take priority is not made.
- Each pair is made on a source that its own size request has already allocated. A pair that overtakes the source's
  size request is not made.
- The destination is never in the table, so its block is always size 0.
- The case comments on the ring's position rest on the write register starting at entry 0, which the RTL gives and
  the specification does not state.
