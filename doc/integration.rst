Comillan-IPF Integration Notes
==============================

Comillan-IPF is delivered as a hard block of 264 x 132 um, one copy in the front end of each of the 96 cores. It is
fed from the chip's bump array through its own M8 and M9 mesh, and the core's fill bus passes through it from west to
east. These notes give what chip integration needs to place, connect, clock, reset, power and test it. The ports,
handshakes and registers are specified in *Comillan-IPF Interface*, and the floorplan in *Comillan-IPF Specification*,
section Floorplan.

These notes describe release 1.3 and the base design on which it is made. The base design has the function of release
1.1. Release 1.3 differs from it in two register values and is made as an ECO on its routed database, as Release 1.3
gives. The figures of the layout, clocks, power and IR drop in the other sections are the base design's and come from
the release 1.3 run (*Release 1.3 run*), which built the flow from synthesis in a fresh clone with an empty build
folder. In that build the skew step moved one reset synchronizer's first stage beside its second, the flow's ECO stage
repaired setup and slew by threshold voltage and had no hold to repair by launch clock, and
``RECORD=1 make base-signoff`` on it ended ``SIGNOFF PASS`` with 30 checks passed and the project's 13 own steps
passing, ``signoff run --release`` on the same database with 31. The gate netlist and layout of the base design are not
those of release 1.1, because the RTL with the expander's candidate bits declared as driven synthesizes to another
netlist (63,768 cells against 63,724, with the same 13,014 flops). The scan chains are ordered by clock leaf after the
tree. The ports and each chain's ends are those of release 1.1, but the flops and their order within a chain come from
the new netlist, so test patterns must be generated from the netlist of the base design or of release 1.3. The macros'
power is an estimate and their views are typical only, so the power, the IR drop and every timing figure that involves a
macro are estimates.

Placement
---------

The block is placed in each core's front end with its north edge toward the fetch, miss, fill and prefetch logic, the
fill bus's L2 end on its west edge and its L1I end on its east edge. The 96 copies take 3.35 mm2 of outline. Each copy
must sit on the chip's bump array as Bumps gives, in any of the four orientations listed there. MX puts the front-end
ports on the south edge and the register port on the north edge, and MY puts fbus_in on the east edge, so that the
bus runs from east to west. The LEF has no SYMMETRY statement, which many placers read as R0 only, so a mirrored
placement must be allowed in the chip's flow.

The routed block fills 51.65% of its core (17,523 um2 of cells, taps and macros, fillers not counted). The nine SRAM
macros, fakeram_256x64 for ways 0 to 7 (g_way[i].u_way.u_ram) and fakeram7_256x32 for the ages (u_age.u_ram), have no
layout of their own and are empty cells in the block's GDS, which the chip's GDS fills with the memory layout.

The front end must present the fill of a line at least two cycles after the miss of that line, counted between the
two handshakes. A fill zero or one cycle after its miss does not match it, so the pair that the miss would have made is
lost, and the miss stays tracked for up to 16,382 cycles, during which later misses of its line and of its destination
block are ignored. The fetch-to-prefetch latency is 7 cycles without contention, against a limit of 8 (the
testbench's latency run).

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 9 7 12 72

   * - edge
     - pins
     - layer
     - content, west to east or north to south, with centres in um
   * - north
     - 214
     - M5
     - miss (x = 4.0 to 66.5), fill (67.7 to 130.2), clk (131.4), rst_n (132.6), fetch (133.8 to 196.3), prefetch
       (197.5 to 260.0)
   * - south
     - 111
     - M5
     - scan_en (8.0), scan_in (10.2 to 44.1), scan_out (46.3 to 80.1), reg_clk (82.4), reg_rst_n (84.6), reg_req,
       reg_write, reg_ack and reg_err (86.9 to 93.7), reg_addr (95.9 to 111.7), reg_rdata (114.0 to 183.9), reg_wdata
       (186.1 to 256.0)
   * - west
     - 600
     - M4, M6
     - fbus_in, bits 0 to 299 from y = 120.3 down to 91.6, bits 300 to 599 from 34.4 down to 5.6, even bits on M4
       and odd bits on M6
   * - east
     - 600
     - M4, M6
     - fbus_out, each bit at the height and on the layer of its fbus_in bit

Within an interface, valid and ready (or req, write, ack and err) come first and the bits of each bus ascend from west
to east. The front end connects on the north edge, and the register master and scan on the south edge. Every input is
budgeted for a BUFx4_ASAP7_75t_R driver and every output for a 10 fF load. The south edge follows the order that
*Comillan-IPF Specification*, section Pins, gives, with reg_clk and reg_rst_n between scan and the register port. The
table gives the LEF of release 1.0, whose pins the base design and release 1.3 keep, and which is what the chip
connects to.

Signals use M1 to M7, and M8 and M9 carry the block's power mesh. The LEF obstructs M1 to M9 over the whole outline,
so nothing of the top is routed over the block.

Bumps
-----

The block has 6 x 3 bump sites at a 40 um pitch, the first at (20, 20) um from its lower left corner, with VDD where
column i plus row j is even, counted from the west and the south. That gives 9 VDD and 9 VSS sites. The block must be
placed so that each site lies on a bump of its own rail in the chip's array. The outline is 6.6 by 3.3 pitches, so the
sites move against the placed outline's lower left corner when the block is mirrored.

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

Each bump lands on a 16 um square centred on its site. The block's supply pins are not those squares but the pieces of
its M9 straps under them, one piece of 1.6 x 16 um per bump, running north to south through the square. In R0 a VDD
piece lies 2.5 um east of its site and a VSS piece 4.1 um west of it, and the offsets mirror with the block. The block's
drop was computed with each rail fed at five points along each piece, 3.2 um apart, so the chip's connection from each
bump should reach its piece along that length.

The chip's array has a further column of bumps on one side edge of the block, on the east edge when it is placed R0 or
MX and on the west edge when it is placed MY or R180. Their landings reach 12 um into the block, where the LEF
obstructs M8 and M9, so the top must leave those three bumps out or land them clear of the block. The array's rows
below and above the block land outside it, and the nearer of them touches its north edge (R0, MY) or its south edge
(MX, R180).

IR drop
-------

The specification's limit is 3% of 0.63 V, 18.9 mV, on each rail at 1.25 times the power-virus power, from the bumps to
the cells. The drops of the chip's bumps, package and top-level grid up to the block's landings add to the block's own
drop, so the limit is shared between the levels. The block's own drop is sign-off's static drop on the routed design,
from ideal sources at its landings, at the virus power that sign-off computes, and scaled to 1.25 times by
``scripts/ir_scaled.py`` (release 1.3 run). The map is doc/ipf_ir_map.png.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - drop
     - VDD
     - VSS
   * - block's own, at the virus power
     - 13.10 mV, 2.08%
     - 11.98 mV, 1.90%
   * - block's own, at 1.25 times the virus power
     - 16.37 mV, 2.60%
     - 14.98 mV, 2.38%
   * - left to the levels above, at 1.25 times the virus power
     - 2.53 mV, 0.40%
     - 3.92 mV, 0.62%

The levels above must hold their drop at the block's landings to the last row while each rail carries 139 mA, 15.4 mA
per bump on average. The worst node of the block lies over the macro row. The macro current behind these figures is
higher than the plan's (see Power), so the block's share is conservative.

Fill bus
--------

fbus_out repeats fbus_in exactly two clk cycles later in the func and bist modes, with no reset, no enable and no clock
gate, and the register port cannot see it. The block's two stages are part of the bus's pipeline, so the top counts
them in the L2-to-L1I latency. Stage one is a column of flops at the west edge and stage two a column at the east edge.
Each stage-one flop drives its bit's track east through a buffer beside it, and any repeater stays on that track, so
each bit crosses the block within one cycle on one straight track in its band, clear of the macro row. Each end has
555 ps outside the block, which covers the route from the L2 side to the west edge and from the east edge to the L1I.
Because bit i sits at the same height and on the same layer on both edges, neighbouring blocks and the top can route
the bus straight. The Liberty models have no arc from fbus_in to fbus_out, and the arcs of fbus_out start at clk only.
The bus is unknown for two cycles after clk starts, and in the shift mode its flops are part of scan chains 1 to 15,
so fbus_out shows scan data.

Clocks and port budgets
-----------------------

clk (1.111 ns) enters on the north edge and reg_clk (4.0 ns) on the south edge. They are asynchronous to each other,
and both run at 10 ns in the shift mode. Each budget below is the input or output delay outside the block in the func
and bist modes, and counts from the mean clock arrival at the block's port registers of that clock. The top's tree
must therefore reach the block's clock pin earlier, by the latency in the table, than the registers on the chip's side
of those ports. The latency is sign-off's mean over the port registers in mode func, counted from the input of the
outside driver (release 1.3 run). In the shift mode every port has 5.0 ns each way.

.. list-table::
   :header-rows: 1
   :widths: 42 10 16 16 16

   * - port group
     - clock
     - budget (ps)
     - latency SS (ps)
     - latency FF (ps)
   * - fetch_valid, fetch_ready, fetch_addr
     - clk
     - 445
     - 358.8
     - 212.2
   * - miss, fill and prefetch channels
     - clk
     - 500
     - 358.8
     - 212.2
   * - fbus_in, fbus_out
     - clk
     - 555
     - 358.8
     - 212.2
   * - scan_en, scan_in[15:1], scan_out[15:1]
     - clk
     - 500
     - 358.8
     - 212.2
   * - reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_err, reg_rdata
     - reg_clk
     - 2,000
     - 126.7
     - 76.3
   * - scan_in[0], scan_out[0]
     - reg_clk
     - 500
     - 126.7
     - 76.3
   * - rst_n, reg_rst_n
     - none
     - asynchronous
     -
     -

At the typical corner the means are 265.2 ps for clk and 94.1 ps for reg_clk. rst_n and reg_rst_n enter two-flop
synchronizers, whose two stages sit together: reg_rst_n's first stage lies beside its second near the register port,
about 11 um from the pin. Their path inside the block is bounded to one clk period (1,111 ps) and has no hold check, so
the top need not time them to a clock edge.

The clk port registers spread about their mean by up to 21.2 ps at SS, 23.8 ps at TT and 27.2 ps at FF, within the
specification's 5% of the period, 55.6 ps. The farthest are registers of the miss tracker, all late:
u_miss_tracker.miss_line[0] at SS (380.0 ps), u_miss_tracker.fill_q at TT (289.0 ps) and u_miss_tracker.miss_q at FF
(239.4 ps). Over every clk sink, macros included, the skew is 61.5 ps at SS and 39.6 ps at FF against the
specification's 80 ps (the project's clock-skew check on extracted parasitics). The Liberty models count the clock
latency from the pin and leave out source latency. They give clk a rising-edge latency of 300.7 to 371.0 ps at the
slow corner, 228.5 to 280.1 ps at the typical and 182.9 to 231.1 ps at the fast corner, and reg_clk 96.1 to 119.8 ps,
76.3 to 94.6 ps and 64.6 to 80.0 ps.

Resets
------

rst_n resets the core domain and reg_rst_n the register port. Both are asynchronous at the pins and synchronized
inside, so each must be held low for at least four cycles of its own clock with that clock running. A reset takes
effect two clock edges after the first edge that samples the pin low, and ends two edges after the first edge that
samples it high. At power-up both resets must be low together for at least 8 reg_clk cycles, with both clocks running,
and may then be released in either order. After a scan shift both resets must be applied before functional use.
Either reset may be applied alone at any time during operation.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - rst_n alone
     - fetch_ready, miss_ready and fill_ready are low exactly during the reset, and an access in the first cycle after
       it is accepted. pf_valid falls at the end of the first reset cycle. Every setting, counter and the BIST status
       return to their reset values, and a BIST run stops. In release 1.3 pf_enable is then clear, and the boot
       software must write CONTROL again (see Release 1.3). Table initialization takes the 256 cycles after the reset.
       The core domain takes no register request in the first 16 cycles after the reset, and then not until it sees
       the crossing's request level low. fbus_out and the register port's front end are not affected.
   * - reg_rst_n alone
     - reg_ack, reg_rdata and reg_err are cleared at the end of the first reset cycle and stay 0 during the reset. No
       request is taken during the reset, so a request raised and dropped again while the register port is in reset
       is never taken. A request held high when the reset ends is taken as a new request. An access already crossing
       completes inside the block without reg_ack. The core domain, its registers and counters are not affected.
   * - both
     - the effects of both, and the crossing between the domains is cleared.

A core reset that meets a register access gives reg_ack once for it, with either the answer given before the
reset, whose effect the reset then clears, or the answer of the same request carried out once after the reset. The
exact cycles are in *Comillan-IPF Interface*, section Resets.

Register port
-------------

The register port is a four-phase level handshake on reg_clk, with 2.0 ns outside the block on every pin. reg_ack rises
within 12 reg_clk cycles of the first reg_clk edge at which reg_req is high, outside resets. The usual figure is 5 to 6
cycles, an estimate from the stage count that no run has measured yet. Across a reset of either domain the bound is 14
reg_clk edges, counted from the later of reg_req and the end of the reset (*Comillan-IPF Interface*, section
Handshake). The master may use any reg_clk phase relative to clk, because the block synchronizes every level that
crosses. The reg_clk period must stay below about 5.9 ns. The crossing's wait after a core reset outlasts a request
raised on a stale view of the core only while three reg_clk periods and three clk cycles stay under 19 clk cycles
(*Comillan-IPF Specification*, section Register crossing).

A master that holds reg_req high through a register-port reset has its access carried out again after the reset, in
addition to the run that the reset may have let complete inside the block, so a write can take effect twice. A master
that must not repeat a write drops reg_req while reg_rst_n is low and starts the access again after the reset only if
it still needs it.

Register map
~~~~~~~~~~~~

reg_addr is a word address. An access to an unmapped address, and a write to a read-only register, returns reg_err = 1
and changes nothing. A register-port reset changes no register. The fields are given in *Comillan-IPF Interface*,
section Registers.

.. list-table::
   :header-rows: 1
   :widths: 16 24 8 14 38

   * - address
     - name
     - access
     - reset
     - use
   * - 0x00
     - ID
     - RO
     - by release
     - block identifier, given for each release in Release 1.3
   * - 0x01
     - CONTROL
     - RW
     - by release
     - bit 0 pf_enable, bit 1 learn_enable, reset value given for each release in Release 1.3
   * - 0x02 to 0x05
     - PF_LATENCY, DEST_WAIT, UPDATE_WAIT, AGE_REFRESH
     - RW
     - 6, 8, 16, 4
     - learning and expansion settings
   * - 0x06
     - STATUS
     - RO
     - 0x0000_0001
     - bit 0 initialization busy, bit 1 BIST running, bit 2 BIST done, bits 3 to 10 fail of ways 0 to 7, bit 11 fail
       of the age macro
   * - 0x07
     - BIST_CONTROL
     - W
     - 0
     - bit 0 written as 1 starts BIST
   * - 0x08 to 0x10
     - BIST_FAIL_ADDR0 to 8
     - RO
     - 0
     - first failing address of way 0 to 7 and of the age macro
   * - 0x20 to 0x38
     - COUNTER0 to 24
     - RC
     - 0
     - 32-bit event counters, cleared by any write

Memory BIST
~~~~~~~~~~~

BIST tests all nine macros at once with March C- (10N accesses) over a solid and a checkerboard background, at the
core clock. It is run from the register port:

1. Wait until STATUS bit 0 is clear. A start during initialization, during a run or while a start is pending completes
   with reg_err = 0 and is ignored.
2. Write BIST_CONTROL with bit 0 set. The start clears the done bit, the fail bits and the failing addresses and sets
   STATUS bit 1.
3. Read STATUS until bit 2 is set and bit 1 is clear. That happens within 5,200 clk cycles after reg_ack rises for the
   starting write. The run itself takes 5,126 clk cycles (about 5.7 us), 5,120 of them accesses, so each macro gets
   5,120 accesses. Initialization then runs for 256 cycles with bit 0 set.
4. Read the fail bits 3 to 11. For a failing macro, BIST_FAIL_ADDR0 to 8 give the address of its first failing read in
   test order. These registers read 0 both for a first failure at address 0 and when nothing failed, so only the fail
   bit tells whether a macro failed.

The ports keep accepting while BIST runs, and everything learned before the run is lost, as *Comillan-IPF Interface*,
section BIST, gives. The done bit, the fail bits and the addresses stay until the next start or a core reset. The
testbench's bist run passes on the final netlist of the release 1.3 run in gate simulation (``make bist-gate``, also run
by ``make signoff``), from a random and from an all-ones start. That run takes 10,496 clk cycles in all, with traffic
before, during and after the BIST, and the counts at the macro pins give each macro 5,120 accesses (2,560 writes and
2,560 reads, every address).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - macro models
     - STATUS at the first read with done set
     - STATUS after initialization
   * - as delivered
     - 0x0000_0005, nothing failing
     - 0x0000_0004
   * - with the stuck-bit fault in the way model
     - 0x0000_07FD, ways 0 to 7 failing, first failing address 0x00
     - 0x0000_07FC

Power
-----

Sign-off computes the power of the virus workload at SS in mode func, averaged over the whole run, and
``scripts/power_groups.py`` splits it by group (*Comillan-IPF Specification*, section Power grid and IR drop, Budget).
On the release 1.3 run it gives:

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
     - 68.5%
   * - clock tree: buffers, inverters and clock gates
     - 3,257
     - 5.54
     - 7.9%
   * - fill bus: stage flops, track drivers, track and port repeaters
     - 6,813
     - 7.89
     - 11.3%
   * - other logic, registers included
     - 64,424
     - 6.86
     - 9.8%
   * - leakage of all cells and macros
     -
     - 1.75
     - 2.5%
   * - total
     -
     - 69.89
     -

That is 111 mA per rail at 0.63 V, 139 mA at 1.25 times, and 12.3 mA per bump on average. The 96 copies draw 6.7 W at
this workload. The macro figure counts the kit's Liberty power, which charges every clock edge whatever the access, and
the specification's macro power at full access on top, 49.0 mW with leakage against the plan's 26 mW, although the
virus enables each macro in only 11 to 31% of the cycles. It is therefore conservative, and an estimate.

At a typical workload the block drew 62.3 mW at SS on release 1.1's layout (``signoff run
signoff/ipf_typical.toml --only power``, then ``scripts/power_groups.py``): the bench's random run, a random fetch
stream of 6,000 accesses with its misses and fills and the register settings changing every 800 cycles, with the fill
bus carrying a random line in each fill cycle and holding between them (the bench's ``+fbus_fill_data``). The run
is not a trace of real code, and it has not been run on the base design's layout.

.. list-table::
   :header-rows: 1
   :widths: 55 15 15

   * - group, leakage apart
     - typical on release 1.1's layout, mW
     - virus, mW
   * - macros, Liberty power and the limits' macro power
     - 47.84
     - 47.85
   * - clock tree
     - 5.20
     - 5.54
   * - fill bus
     - 1.40
     - 7.89
   * - other logic, registers included
     - 6.04
     - 6.86
   * - leakage
     - 1.77
     - 1.75
   * - total
     - 62.26
     - 69.89

The macro figure hardly moves, because both parts of it are charged whatever the access. Without the macros the block
draws 13.3 mW at the typical workload on release 1.1's layout and 20.9 mW at the virus. The fill bus's data sets its
share: the same random run with the bench's usual fill-bus pattern, in which 29 of every 30 bits toggle in most cycles,
drew 73.7 mW on the closing run's layout, its fill bus 12.8 mW, more than the virus with its random data (50% of the
bits a cycle, 8.0 mW in that layout's fill bus). The IR target at 1.25 times the virus power (87.4 mW) covers that case
as well. A pattern that toggles every bit every cycle was not run; the line through the two runs' fill-bus figures puts
it near 14 mW, about 76 mW in all, also under 87.4 mW.

Hand-off views
--------------

``make views`` builds the base design's views from its final database into build/flow/results/views/. The LEF, the three
Liberty models and the three modes' SDC are also committed under views/ as generated files, and ``make views`` rebuilds
them. The netlist, the SPEF and the GDS are built only. The constraints under constraints/ read the sign-off command's
own procedures, so outside the project the written SDC files are the ones to use.

.. list-table::
   :header-rows: 1
   :widths: 22 38 28 12

   * - file
     - content
     - generated by
     - committed
   * - ipf.lef
     - abstract with the signal pins, the supply pins and obstructions
     - ``make views``, flow/views.tcl
     - views/
   * - ipf_slow.lib, ipf_typical.lib, ipf_fast.lib
     - timing models at SS, TT and FF in mode func, each written in a session of its own, with the clock latency and
       without the outside driver
     - ``make views``, flow/view_liberty.tcl
     - views/
   * - ipf_func.sdc, ipf_shift.sdc, ipf_bist.sdc
     - each mode's constraints as the final database reads them, clocks propagated
     - ``make views``, flow/views.tcl
     - views/
   * - ipf.sdc
     - the func constraints as the final database reads them
     - ``make views``, flow/views.tcl
     - no
   * - ipf.v
     - final netlist, without fill and tap cells
     - ``make views``, flow/views.tcl
     - no
   * - ipf.spef
     - extracted parasitics of the final database
     - ``make views``, copied from the extraction in flow/finish.tcl
     - no
   * - ipf.gds
     - layout, with the SRAM macros as empty cells
     - ``make views``, copied from ``make gds`` (klayout with the platform's def2stream.py)
     - no

``scripts/read_views.py``, run by ``make signoff``, reads the LEF, the netlist's ports and the three Liberty models
back as the chip reads them, against the pin count and the port budgets. On the release 1.3 run it passed on the base
design's views, with every pin on its interface's edge and the tightest margin 32.8 ps (reg_wdata hold at FF, while
fbus_in setup at SS has 78.4 ps). It has not read the GDS, the SPEF or any SDC view.

The virus stimulus is the testbench's virus run (``+test=virus``), which the power and IR checks of ``make signoff``
run on the final netlist. ``make signoff`` also writes the IR map at 1.25 times the virus power
(build/flow/ir_scaled.png), with the macros, the bump landings and each rail's worst point marked.

Release 1.3
-----------

Release 1.3 changes the value of ID and the reset value of CONTROL against the base design, and nothing else in the
function, the ports or the pins. Its change is that of release 1.2, made on the base design.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - register
     - release 1.1 and the base design
     - releases 1.2 and 1.3
   * - ID (0x00)
     - 0x4950_4601
     - 0x4950_4602
   * - CONTROL (0x01), reset value
     - 0x0000_0003, pf_enable and learn_enable set
     - 0x0000_0002, learn_enable set

Release 1.3 is made as an ECO on the base design's final routed database. ``make eco-source`` applies the patches in
eco/ to a copy of the RTL, testbench and model under build/eco/source, and the ECO script adds the changed gates and
routes their nets on that database. Its sign-off configuration, signoff/ipf_eco.toml, holds it to the same limits as
the base design and checks that the base design's ports, pins, pin order, outline, placement and clock tree are kept
(sign-off counts no fill cell). The fill bus, resets and register port given above hold for release 1.3. Its
placement, pins and bumps are the base design's once that check has passed.

Boot software
~~~~~~~~~~~~~

In release 1.3 the table learns from the end of initialization, but no prefetch request leaves the block until software
sets pf_enable. After every core reset of a copy, its boot software must read STATUS until bit 0 is clear, which marks
the end of table initialization, and then write CONTROL = 0x0000_0003, or the bits that the system wants. Software tells
release 1.3 from the base design by the value of ID in the table above. Release 1.3 reads the ID of release 1.2, and the
base design that of release 1.1. A register-port reset alone leaves CONTROL as it was and needs no write. On the base
design the same write leaves CONTROL unchanged, so one boot sequence serves every release. The sequence, and what the
block does before the write, are specified in *Comillan-IPF Interface*, section Boot sequence.

Hand-off views of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views of release 1.3 are the ECO's. ``make eco-views`` builds them from the ECO's final database into
build/eco/results/views/, with the same files and scripts as Hand-off views gives for the base design. The LEF, the
Liberty models and the SDC of release 1.3 are committed under views/eco/, where sign-off's rebuilt check compares them
with the built ones. The views under views/ and those that ``make views`` builds into build/flow/results/views/ are
the base design's and are used for the base design only. Test patterns for release 1.3 must be generated from its own
netlist, because the ECO changes its gates.

Figures of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

The figures of release 1.3 come from the release 1.3 run (*Release 1.3 run*), in which ``RECORD=1 make eco-signoff``
applied the ECO to the base design's final database and ended ``SIGNOFF PASS ipf-eco: 31 passed``, with the project's 13
own steps passing on its final database. Every figure of the other sections that is not given here is the base design's,
and the Liberty models of release 1.3 differ from the base design's by no more than the last row gives.

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - quantity
     - release 1.3
     - from
   * - sign-off result
     - SIGNOFF PASS, 31 passed
     - ``make eco-signoff``
   * - setup, worst slack in func and bist at SS
     - +4.8 ps, TNS 0 (base design: +4.8 ps)
     - sign-off
   * - hold, worst slack at FF, TT and SS
     - +11.0, +17.3, +21.0 ps
     - sign-off
   * - cells added and nets rerouted by the ECO, and cells in all
     - 8, 23, 74,502
     - sign-off's frozen and placement checks
   * - utilization of the core
     - 51.65%
     - sign-off's placement check
   * - mean clock arrival at the registers, clk and reg_clk, at SS and FF
     - clk 358.8 and 212.3 ps, reg_clk 126.7 and 76.3 ps
     - sign-off's clocks check
   * - core clock skew, sign-off's figure
     - 57.7 ps (base design: 57.9 ps)
     - sign-off's clocks check
   * - power at SS, virus workload
     - 69.89 mW, 49.0 mW of it in the macros (estimate)
     - sign-off's power check
   * - static IR drop at the virus power, VDD and VSS
     - 2.08% and 1.90%
     - sign-off's ir check
   * - Liberty against the base design's
     - at most 0.54 ps in any timing figure (fbus_out clock to output at SS), no capacitance changed, and 0.8 um2
       more area
     - views/eco against views/, every number of the three models

Limitations and open items
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - state
   * - signal slew
     - Met at every corner; the worst pin has 1.0 ps of margin at SS (the D input of u_history.range_same,
       0.3190 ns).
   * - clock-pin slew
     - Met: at most 43.9 ps at the typical corner (u_history.range_copy[59]) against 60 ps. The skew step's slew
       estimate can read a long clock net 14 ps low at the slow corner (u_reg_reset.first_q, 56.0 ps estimated
       against 70.5 ps extracted in the first build of release 1.1), so a pin near the limit is found only at sign-off.
   * - ECO repairs
     - The ECO repairs setup, hold and slew with threshold-voltage swaps of its own, because the resizer's swap
       stopped on a segmentation fault on the routed database. Hold where a path's cells are already at the slowest
       flavour is repaired by slowing the launching flop's clock buffers (two swaps in release 1.1, none in the
       base design, which had no hold to repair).
   * - fill right after its miss
     - A fill zero or one cycle after its own miss does not match it (see Placement). This is a known weakness of the
       design and no test covers it.
   * - unreachable update logic
     - The history sends at most one request per cycle, so the update engine's logic for a pair and a size request in
       one cycle, and the backlog of UPDATE_FULL drops, are unreachable. No test covers it.
   * - age-only writes
     - An age-only write can wait without bound under steady traffic, and a request that meets a full queue is dropped
       even if the head leaves in that cycle. No test covers it.
   * - untested meeting cases
     - The outcomes for a miss and a fill of one line in one cycle, a miss allocated as the oldest entry is freed or
       expires, a fill matching a miss in its allocation cycle, the order of an arriving update's two patches, the
       update engine at initialization and the first prefetch of a hit without destinations have no test of their
       own. The DEST_WAIT window of a waiting hit is checked by ``make expand-wait``, with DEST_WAIT 3 and 31.
   * - other weaknesses
     - A lost size request is not counted, and two heads of one set with equal partial tags are one head, as
       *Comillan-IPF Specification*, section Known weaknesses, gives.
   * - LEF supply pins
     - VDD and VSS are 1.6 x 16 um pieces of the M9 straps, not 16 um squares (see Bumps).
   * - LEF obstructions
     - The obstruction on each of M1 to M9 is one rectangle over the whole block, which also covers the signal and
       supply pin shapes. A router that honours it strictly cannot reach the pins.
   * - LEF orientation
     - The LEF has no SYMMETRY statement (see Placement).
   * - Liberty mode
     - The models are written in mode func, so scan_en has no arc and the shift mode's timing is not in the model. The
       shift mode is timed on the netlist with its SPEF and ipf_shift.sdc.
   * - unread inputs
     - reg_wdata[31:8] have no arcs, because no register reads them.
   * - views not read back
     - The GDS, the SPEF and the SDC views have not been read back.
   * - power of a typical workload
     - Computed on release 1.1's layout, on the bench's random run with fill-cycle data on the fill bus (62.3 mW),
       not on a trace of real code; the macros' share rests on the kit's placeholder Liberty and the specification's
       figures.
   * - fill-bus data above random
     - Data that toggles more than half the fill bus's bits each cycle draws more than the virus (73.7 mW with the
       bench's usual pattern on the closing run's layout); the 1.25 times margin of the IR target covers it.
   * - register-port latency
     - The usual 5 to 6 reg_clk cycles to reg_ack is an estimate that no run has measured.

