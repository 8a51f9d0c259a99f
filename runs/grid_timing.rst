Timing with and without the macro row's extra grid
==================================================

The power grid's final form doubles the M5 to M7 strap density over the macro row and adds a strap pair in each
channel between macros (``flow/pdn.tcl``). Those straps take routing tracks from the eight read buses over the row,
so the closing run's placement was built a second time with the lighter grid of ``scripts/grid_variant_pdn.tcl``:
the macro grid at the core's strap pitches and no channel pairs, everything else as ``flow/pdn.tcl``. Both runs used
the RTL and flow of commit 292b2f0 and went through scan, placement, the tree, hold repair, the skew step and the
global-route stage at their thread counts (8 for the closing run, 4 for the variant; placement, tree and hold gave the
same figures in both, -77.5 ps after placement, -4.7 ps after the tree's setup repair, -14.7 ps and +12.6 ps after
hold repair). ``scripts/grid_timing.tcl`` then routed each stage's database globally again in a fresh session and
read every mode at both corners on global-route parasitics.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - mode
     - corner
     - setup, final grid (ps)
     - setup, lighter grid (ps)
     - hold, final grid (ps)
     - hold, lighter grid (ps)
   * - func, bist
     - SS
     - +1.2
     - -19.9
     - +31.1
     - +8.8
   * - func, bist
     - FF
     - +296.8
     - +298.7
     - +5.9
     - +8.2
   * - shift
     - SS
     - +4,416.9
     - +4,398.0
     - +38.8
     - +16.5
   * - shift
     - FF
     - +4,670.9
     - +4,668.5
     - +13.5
     - +10.9

The global-route stage's own report gave func setup +0.1 ps (TNS 0) with the final grid and -13.1 ps (TNS -18.9 ps)
with the lighter one. Setup at the slow corner, the binding figure, is 21 ps better with the final grid, because the
same repair passes met it there and not on the other database. The 2.3 ps of fast-corner hold in func and bist that the
lighter grid shows above the final one lie within what the repairs move from run to run, and both stay positive. No
setup was given up to the grid, and its strength over the macro row stays. Neither database was routed in detail.
