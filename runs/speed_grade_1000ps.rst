Timing at a 1.000 ns core clock
===============================

The block is signed off with clk at 1111 ps (900 MHz). A faster speed grade would run it at 1000 ps, and this record
reads release 1.2's final database at that period to show how far the present layout stands from it. It is one read
of one period on one database (build/eco/results/final.odb with the finishing stage's final.spef, built by the scripts
of commit 96a823a), not a sweep, and nothing was repaired or rebuilt.

``scripts/timing_at_period.tcl`` loads the database as the finishing stage does, with the slow and fast corners
annotated from the same SPEF, reads constraints/ipf_func.sdc unchanged and then redefines clk alone at PERIOD_PS, its
falling edge scaled from 555.5 to 500 ps. Setup is read at SS with the SDC's 5% OCV derates (10% on the SRAM macros)
and 33 ps of uncertainty. Only the period and the falling edge scale. The port budgets (445 ps on fetch, 500 ps on
miss, fill and prefetch, 555 ps each way on the fill bus, 2.0 ns on the register port), the uncertainty, the derates,
the driving cell and load, and reg_clk's 4000 ps stay fixed. The budgets count from the register nearest the mean
clock arrival at both corners, here u_history.range_copy[107] at 406.2 ps at SS. The only constraint that the SDC
writes in terms of the period is the crossing bound (set_max_delay between reg_clk and clk and from rst_n and
reg_rst_n), which ipf_func.sdc sets to clk_period. It is fixed at 1111 ps when the SDC is read and stays there. Its
worst path keeps +656.3 ps, or +545.3 ps against a bound of 1000 ps.

At 1111 ps the script reproduces the finishing stage on the same files: +6.1 ps at
u_history.u_find_gate.u_cell_clone_4 (final.rpt reads ``worst slack max 6.12`` and 6_final.log ``func: setup WNS 6.1
ps``), TNS 0, the same five worst endpoints in the same order and hold +9.2 ps. Sign-off reads +5.3 ps on this
database because it times SS in a session of its own, which picks another reference register for the port budgets
(release_1_2_setup.rst). With ``CORNERS=slow`` the script gives that +5.3 ps as well.

Results
-------

The run at 1000 ps ended::

    setup at slow: WNS -104.9 ps, TNS -115163.2 ps, 2783 failing endpoints (timer over all corners: TNS -115163.2 ps, 2783 failing)
    hold at fast: WNS 9.2 ps at u_mbist.fail_addr_q[7]$_SDFFE_PP0P_
    hold: 0 failing endpoints

Hold is unchanged in kind, +9.2 ps at FF and +19.0 ps at SS with no failing endpoint, as at 1111 ps. The failing setup
endpoints by the top-level instance of the endpoint:

==============  =======  ========  ==========  =========  =======  ========  ==========
unit            failing  TNS (ps)  worst (ps)  unit       failing  TNS (ps)  worst (ps)
==============  =======  ========  ==========  =========  =======  ========  ==========
u_history       1465     -65397.5  -104.9      u_expand   415      -13040.9  -64.2
u_fill_bus      88       -2414.2   -103.7      g_way[7]   8        -98.5     -58.7
u_pf_queue      122      -8132.7   -101.3      u_age      4        -115.6    -53.8
u_update        425      -16045.7  -98.7       g_way[6]   3        -73.3     -52.4
u_miss_tracker  148      -5893.5   -96.8       g_way[2]   3        -121.8    -51.7
g_way[1]        10       -271.6    -87.4       u_tracker  4        -133.6    -47.9
u_lookup        64       -2750.9   -87.3       u_regs     1        -40.1     -40.1
g_way[0]        16       -417.6    -86.1       g_way[4]   1        -31.7     -31.7
g_way[3]        5        -158.1    -64.4       g_way[5]   1        -25.8     -25.8
==============  =======  ========  ==========  =========  =======  ========  ==========

Each failing endpoint is grouped by the start and end of its own worst path. Start and end are register banks, the
instance name with its bit, entry and clone numbers and the synthesis suffix dropped (u_history.g_entry[4].ages[16]
becomes u_history.g_entry[*].ages[*]), and a port bus counts as one bank. The ten groups with the worst slack are
below, in ps. The columns after TNS describe the group's worst path: stages are the cells from the launching register
on, cell delay includes a port's outside driver, and skew is the capture clock latency less the launch one plus the
reconvergence credit, with the reference register as the launch of a port.

==  ===========================  ==================================  =======  =======  ======  ======  =====  =====  ======
#   start                        end                                 failing  TNS      worst   stages  cells  wires  skew
==  ===========================  ==================================  =======  =======  ======  ======  =====  =====  ======
1   u_miss_tracker.miss_line[*]  u_history.u_find_gate.u_cell        8        -727.0   -104.9  13      814.3  67.6   -122.8
2   fbus_in[*]                   u_fill_bus.stage_one_q[*]           88       -2414.2  -103.7  3       442.6  12.9   -29.9
3   u_expand.push_line[*]        u_pf_queue.g_slot[*].u_gate.u_cell  92       -7165.4  -101.3  16      788.6  68.3   -149.9
4   u_history.out_copy[*]        u_update.head_modes[*]              7        -552.3   -98.7   14      967.8  25.4   -40.2
5   u_miss_tracker.fill_line[*]  u_miss_tracker.search_limit[*]      6        -434.3   -96.8   28      948.7  23.4   -58.3
6   u_history.out_copy[*]        u_update.queue[*]                   174      -7863.0  -94.5   12      928.2  54.7   -39.8
7   u_miss_tracker.miss_line[*]  u_miss_tracker.u_find_gate.u_cell   4        -273.6   -93.6   13      814.3  48.4   -139.0
8   u_history.pick[*]            u_history.pair_copy[*]              76       -3256.0  -87.7   16      920.8  55.7   -41.4
9   u_mbist.running_q            g_way[*].u_way.u_ram                29       -972.0   -87.4   12      804.6  130.9  -68.9
10  u_update.refresh_held[*]     u_lookup.lookup[*]                  52       -2318.0  -87.3   21      963.7  49.2   -15.0
==  ===========================  ==================================  =======  =======  ======  ======  =====  =====  ======

Groups 1, 3 and 7 end at a clock gate's enable (u_cell), clocked 123 to 150 ps before the launching register. Group 2
is the fill bus input, below. The other six fail on logic depth, with 12 to 28 stages and 805 to 968 ps of cells.

Ports and the fill bus
----------------------

Of the 2,783 failing endpoints, 92 fail on a path from or to a port and 2,691 on internal paths. Each prefix was also
read on its own, passing paths included (slack in ps):

==========================  ==========  ==========  =======  ===============================================
ports                       at 1111 ps  at 1000 ps  failing  worst path at 1000 ps
==========================  ==========  ==========  =======  ===============================================
fetch_* in                  +162.4      +51.4       0        fetch_valid to u_tracker.access_line[48]
miss_* in                   +131.8      +20.8       0        miss_valid to u_miss_tracker.u_miss_gate enable
fill_* in                   +112.2      +1.2        0        fill_valid to u_miss_tracker.u_fill_gate enable
pf_* in                     +54.5       -56.5       11       pf_ready to u_pf_queue.u_head_gate enable
pf_* out                    +217.5      +106.5      0        u_pf_queue.head_line[8] to pf_addr[8]
fbus_* in                   +7.3        -103.7      88       fbus_in[191] to u_fill_bus.stage_one_q[191]
fbus_* out                  +251.7      +140.7      0        u_fill_bus.stage_two_q[380] to fbus_out[380]
fill bus, stage one to two  +467.5      +356.5      0        stage_one_q[146] to stage_two_q[146]
==========================  ==========  ==========  =======  ===============================================

The fetch, miss and fill outputs keep +334.6, +63.6 and +81.9 ps, and the register port is on reg_clk (reg_rst_n's
crossing bound +859.3 ps, reg_rdata +1623.2 ps at both periods). The pf_ready failures (TNS -324.5 ps) end at
clock-gate enables 125 ps ahead of the reference register. The fill bus inputs fail on 88 of 600 bits (TNS -2414.2 ps)
through no logic at all: sign-off's setup.rpt of release 1.2 shows the outside driver, two hold buffers (hold22067 at
188.1 ps, hold22068 at 149.9 ps) and the input buffer (108.2 ps) on fbus_in[191]. The 555 ps spent outside, 33 ps of
uncertainty, 30.3 ps of setup time and a capture clock 29.9 ps ahead of the reference leave 351.8 ps of the period
against the 455.5 ps that this path takes. The bus between its two stages and on to fbus_out passes.

Not checked
-----------

Setup was read in func at SS only; the fast and typical corners and the shift and bist modes were not read at
1000 ps. The port budgets and the crossing bound were kept in ps, since no budget for a 1000 ps grade exists. The
figures say how far the 900 MHz layout stands from 1000 ps, not what a build for that period would reach, and sign-off
was not run. Paths into the SRAM macros (the g_way rows and group 9) rest on the macros' typical-only model with its
10% derate and are estimates. A run with SPEF pointing to a missing file stopped before loading, with exit status 1
and ``timing at period: FAIL, no file build/eco/results/final.spef.missing``.

The runs, from the repository root::

    DB=build/eco/results/final.odb SPEF=build/eco/results/final.spef PERIOD_PS=1000 openroad -no_init -exit scripts/timing_at_period.tcl
    DB=build/eco/results/final.odb SPEF=build/eco/results/final.spef PERIOD_PS=1111 openroad -no_init -exit scripts/timing_at_period.tcl
