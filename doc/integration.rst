Comillan-IPF Integration Notes
==============================

Comillan-IPF is delivered as a hard block, one copy in the front end of each of the 96 cores. Its outline is 264 x 132
um, fixed at RTL freeze from the globally routed design, and it is fed from the chip's bump array through its own M8
and M9 mesh. The core's fill bus passes through it from west to east. These notes give what chip integration needs to
place, clock, reset, power and check it. Port budgets and handshake rules are in *Comillan-IPF Interface*, and the
floorplan in *Comillan-IPF Specification*, section Floorplan.

Placement and bumps
-------------------

The block has 6 x 3 bump sites at a 40 um pitch, the first at (20, 20) um from its lower left corner, with VDD where
column i plus row j is even, counted from the west and the south. The block must be placed so that each site lies on a
bump of its own rail in the chip's array. The outline is 6.6 by 3.3 pitches, so the sites move against the placed
outline's lower left corner when the block is mirrored.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - orientation
     - site x (um)
     - site y (um)
     - VDD where
   * - R0
     - 20 + 40 i
     - 20 + 40 j
     - i + j is even
   * - MX
     - 20 + 40 i
     - 32 + 40 j
     - i + j is even
   * - MY
     - 44 + 40 i
     - 20 + 40 j
     - i + j is odd
   * - R180
     - 44 + 40 i
     - 32 + 40 j
     - i + j is odd

Each of the 18 bumps lands on a 16 um square over the block's M9 straps of its own rail. The chip's array has a
further column of bumps on one side edge of the block, on the east edge when it is placed R0 or MX and on the west edge
when it is placed MY or R180. Their landings reach 12 um into the block, where the LEF obstructs M8 and M9, so the top
must leave those three bumps out or land them clear of the block. The array's rows below and above the block land
outside it, and the nearer of them touches its north edge (R0, MY) or its south edge (MX, R180).

Signals use M1 to M7, and M8 and M9 carry the block's power mesh. The LEF obstructs M1 to M9 over the whole block apart
from its signal pins and its 18 landing squares, which are its supply pins, so nothing of the top is routed over it.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 66

   * - edge
     - pins
     - layer
     - content, west to east or north to south
   * - north
     - 214
     - M5
     - miss, fill, clk and rst_n, fetch, prefetch
   * - south
     - 111
     - M5
     - scan, reg_clk and reg_rst_n, register port
   * - west
     - 600
     - M4, M6
     - fbus_in, in two bands clear of the macro row
   * - east
     - 600
     - M4, M6
     - fbus_out, each bit at the height of its fbus_in bit

The front end connects on the north edge. Each interface is a valid/ready channel on clk with a 51-bit line address. The
register master and scan connect on the south edge. Every input is budgeted for a BUFx4_ASAP7_75t_R driver and every
output for a 10 fF load.

Front end
---------

The front end must present the fill of a line at least two cycles after the miss of that line, counted between the
two handshakes. A fill zero or one cycle after its miss does not match it, so the pair that the miss would have made is
lost, and the miss stays tracked for up to 16,382 cycles, during which later misses of its line and of its destination
block are ignored. The fetch-to-prefetch latency is 7 cycles without contention, against a limit of 8.

Fill bus
--------

fbus_out repeats fbus_in exactly two clk cycles later, in every functional and BIST cycle, with no reset and no gate.
The block's two stages are part of the bus's pipeline, so the top counts them in the L2-to-L1I latency. Each end has
0.555 ns outside the block, which covers the route from the L2 side to the west edge and from the east edge to the L1I.
Because bit i sits at the same height on both edges, neighbouring blocks and the top can route the bus straight. The
bus is unknown for two cycles after clk starts and carries scan data in the shift mode.

Clocks
------

clk (1.111 ns) enters at the middle of the north edge and reg_clk (4.0 ns) on the south edge. They are asynchronous to
each other, and both run at 10 ns in the shift mode. The block's own clock tree holds core-clock skew within 80 ps over
every clk sink, the macros included, as its target; the first tree gives 87.5 ps, so the target is not met yet. The
insertion delay of clk is 382 to 469 ps at the slow corner on that tree, with placement parasitics. The routed figures
will be recorded in runs/ and carried in the Liberty model, and the top balances its tree to the clk pin with them.

Resets
------

rst_n resets the core domain and reg_rst_n the register port. Both are asynchronous at the pins and synchronized inside,
so each must be held low for at least four cycles of its own clock with that clock running. A reset takes effect two
clock edges after the first edge that samples the pin low, and ends two edges after the first edge that samples it
high. At power-up both resets must be low together for at least 8 reg_clk cycles. After a scan shift both resets must
be applied before functional use. Either reset may be applied alone at any time during operation, with the effects
that *Comillan-IPF Interface*, section Resets, gives.

Register port
-------------

The register port is a four-phase level handshake on reg_clk, with 2.0 ns outside the block on every pin. reg_ack rises
within 12 reg_clk cycles of the first reg_clk edge at which reg_req is high, outside resets. The usual figure is 5 to 6
cycles, an estimate from the stage count that no run has measured yet. Across a reset of either domain the bound is 14
reg_clk edges, counted from the later of reg_req and the end of the reset (*Comillan-IPF Interface*, section
Handshake). The master may use any reg_clk phase relative to clk, because the block synchronizes every level that
crosses. The reg_clk period must stay below about 5.9 ns. After a core reset the crossing keeps the core not ready for
15 clk cycles, counted from the end of the reset, and then until it sees the register side's request dropped, so that a
request raised on a stale view of the core's state is cut off and sent again rather than run twice (*Comillan-IPF
Specification*, section Register crossing).

A master that holds reg_req high through a register-port reset has its access carried out again after the reset, in
addition to the run that the reset may have let complete inside the block, so a write can take effect twice. A master
that must not repeat a write drops reg_req while reg_rst_n is low and starts the access again after the reset only if
it still needs it.

Power and IR drop
-----------------

The block takes about 56 mW at SS, 89 mA per rail at 0.63 V, at its power-virus activity (estimate). Its own static
drop, from ideal sources at its bump landings to its cells, is held within 3% of the supply at 1.25 times that power.
The drop of the chip's bumps, package and top-level grid up to those landings adds to it, so the chip's IR budget must
leave the block its 3% and hold the top's own share to what remains. The block draws about 9.9 mA through each bump at
the virus power.

Hand-off views
--------------

``make views`` builds the views from the final database into build/flow/results/views/. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ipf.gds
     - layout; the SRAM macros are empty cells that the chip's GDS fills with the memory compiler's layout
   * - ipf.lef
     - abstract with pins, obstructions and supply pins
   * - ipf_slow.lib, ipf_fast.lib
     - timing models at the slow and fast corners, each written in a session of its own, with the clock insertion
       delays and without the outside driver
   * - ipf.v
     - final netlist, without fill and tap cells
   * - ipf.spef
     - extracted parasitics
   * - ipf.sdc
     - the functional constraints as the final database reads them; constraints/ holds all three modes

The virus stimulus is the testbench's virus run (``+test=virus``), which the power and IR checks of ``make signoff``
run on the final netlist. ``make signoff`` also writes the IR map at 1.25 times the virus power
(build/flow/ir_scaled.png). BIST passing in simulation on the final netlist is shown by the testbench's bist run on
that netlist, which is part of sign-off's gate simulation.

Estimates
---------

None of the views has been built yet. The following figures are estimates until the runs named in runs/ replace them:
the power and currents, the IR drop, the clock insertion delays, the register-port latency, and every timing figure
that involves a macro, because the macros' views are typical only. Synthesis gives 62,725 cells against the planned
47,000. After the clock tree, hold repair and global routing the design holds 11,577 um2 of standard cells and 5,969 um2
of macros, 53.7% of the 260 x 130 um core with taps, and the frozen outline of 264 x 132 um brings that to 52%. The
clock tree's insertion delay is 382 to 469 ps at the slow corner with placement parasitics (runs/, Clock trees and hold
repair).
