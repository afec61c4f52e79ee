==============================
Onomichi-SRC hand-off guide
==============================

1. Design
=========

Onomichi-SRC is handed off at two levels. The top `src_top` holds four copies of the
hardened bank slice `src_slice` (`u_slice0` to `u_slice3`), four result buffers
(`fakeregfile_64x64`) and the spine logic. Each slice holds eight bank SRAMs
(`fakeram_256x64`). Both levels are routed on ASAP7 for a core clock of 1,111 ps (900 MHz).

Every view is written by `make handoff` from the routed databases into one folder per level,
`build/handoff/src_slice/` and `build/handoff/src_top/`, and `make check-views` checks the
abstract, the timing views and the cell report against the routed layouts. The figures in this
guide come from run `handoff_1`, which ran both targets with two threads on the routed slice of
commit ac15b8a and the top routed on that slice. Figures that need a run not yet made on these
layouts are marked as open and name the run that will give them.

2. Views
========

Each level's folder holds the files listed below, with `LEVEL` standing for `src_slice` or
`src_top`. A file `manifest.txt` gives the SHA-256 of each.

=======================================  ===================================================================
File                                     Content
=======================================  ===================================================================
`LEVEL.lef`                              abstract: size, signal pins with layer and shape, supply pins,
                                         obstructions per layer
`LEVEL_MODE_CORNER.lib`                  timing view for `func` and `shift` at `ss`, `tt` and `ff`
`LEVEL.v`                                routed netlist without supplies, fill, decap and tap cells
`LEVEL_pg.v`                             routed netlist with supply pins and every cell, for layout
                                         against schematic
`LEVEL_CORNER.spef`                      parasitics of the routed layout at `ss`, `tt` and `ff`
`LEVEL_MODE.sdc`                         constraints of each mode, with the mean clock arrival resolved
`LEVEL.def`, `LEVEL.gds`                 routed layout; the top's GDS holds the slices' layout
`LEVEL_cells.txt`                        cell report (section 11)
`LEVEL_scan.txt`, `LEVEL_scan_summary`   scan chains in shift order (section 7)
`LEVEL_clocks_MODE_CORNER.txt`           clock arrivals at the registers (section 4)
=======================================  ===================================================================

The timing views are written from the routed database with its extracted parasitics, each
corner in a session of its own, because a session with several corners gives the fast view
the slow delays. They are written from the mode's SDC without `set_driving_cell`, so that no
port driver can be counted into the arcs. In run `handoff_1`, views written with the drivers
came out the same, so the model writer leaves them out by itself, and the stripped SDC is kept
as a guard. The derates of the SDC are kept in the arcs, and the views then agree with flat
timing (section 10.2). A trial view of the slice written without them read up to 44 ps more
setup slack than flat timing at the top, on the layouts of run `handoff_1`.

The platform has one set of extraction rules, so the three SPEF files of a level hold the same
parasitics. The typical view is timed on them as well.

The SDC of each mode is the project's constraint file, in which the sign-off helper that finds
the mean clock arrival is replaced by the register pin that it chose at SS. The file then reads
in any timer. Its budgets count from that pin at every corner.

3. Pins and budgets
===================

3.1 Slice
---------

All 520 signal pins of the slice lie on M5 on its south edge in the R0 frame, with `clk` at
the south-east corner. The supply pins are the M6 straps (section 8). The ports and their
function are those of the interface specification, section 8.1. The budgets below are the
top's part of each path, counted from the mean register arrival on both sides, and the slice
keeps the rest of the 1,078 ps left after the setup uncertainty.

==========================================================  ======  ====  ==========  ===========
Ports                                                       Width   Dir   Top part    Slice keeps
==========================================================  ======  ====  ==========  ===========
`upd_slice`, `upd_valid`, `upd_bank`, `upd_row`,            134     in    550 ps      528 ps
`upd_array`, `upd_opcode`, `upd_operand`, `upd_pipe`,
`upd_seq`
`dsc_valid`, `dsc_write`, `dsc_addr`, `dsc_wdata`           41      in    550 ps      528 ps
`rst_n`                                                     1       in    350 ps      728 ps
`wake`                                                      1       in    400 ps      678 ps
`ret_pop`                                                   4       in    700 ps      378 ps
`crd_valid`, `dsc_rdata`                                    40      out   700 ps      378 ps
`ret_valid`, `ret_seq`, `ret_data`, `ret_error`             288     out   850 ps      228 ps
`scan_en`, `scan_mode`, `scan_in`                           6       in    550 ps      528 ps
`scan_out`                                                  4       out   700 ps      378 ps
==========================================================  ======  ====  ==========  ===========

The minimum delay is 0 on every port, and in the `shift` mode every port gets 5.0 ns of the
10 ns period. `ret_pop` is the one input used in the same cycle. Its path leaves the slice at
`ret_valid` and enters it again through the top's pick, so the timing view gives it setup and
hold checks like the registered inputs (section 10).

3.2 Top
-------

The top's 635 signal pins are placed as listed below.

====================  =====  ====  =================================================
Edge                  Layer  Pins  Ports
====================  =====  ====  =================================================
West spine end        M4     144   `req0_*`, `req1_*`, `res0_*`, `res1_*`
West spine end        M6     110   as above
East spine end        M4     149   `req2_*`, `req3_*`, `res2_*`, `res3_*`
East spine end        M6     105   as above
South channel mouth   M3     76    `clk`, `presetn`, APB and scan ports
South channel mouth   M5     51    `pclk`, `rst_n`, APB and scan ports
====================  =====  ====  =================================================

The budgets of the top are locked by the specification. Each port is driven by a
`BUFx4_ASAP7_75t_R` and loaded with 10 fF.

============================================  ======  =============  ===========
Ports                                         Mode    Outside delay  Clock
============================================  ======  =============  ===========
`reqP_*` inputs, `scan_en`, `scan_mode`,      func    500 ps         `clk`
`scan_in[0]` to `scan_in[18]`
`reqP_ready`, `resP_*`, `scan_out[0]` to      func    445 ps         `clk`
`scan_out[18]`
`scan_in[19]`, `scan_out[19]`                 func    500 / 445 ps   `pclk`
`apb_*`                                       both    5.0 ns         `pclk`
all other ports                               shift   5.0 ns         own clock
`rst_n`, `presetn`                            both    1,111 ps max   none
============================================  ======  =============  ===========

`rst_n` and `presetn` assert asynchronously. Their paths are bounded by a maximum delay of one
core period from the pin, and they have no hold check. The crossings between `clk` and `pclk`
are bounded the same way.

4. Clocks
=========

The core clock `clk` has a period of 1,111 ps in `func` and 10 ns in `shift`. The APB clock
`pclk` has 10 ns in both and is asynchronous to `clk`. The uncertainty is 33 ps for setup and
10 ps for hold. Each slice gates its whole clock with one root clock gate at its `clk` pin, and
the top balances the slice clock pins by the slice's internal latency.

The table gives the latest arrival of the rising edge at the register clock pins, counted from
the level's clock port, and the mean of early and late arrival from which the port budgets
count (run `handoff_1`, `func` mode, from the files `LEVEL_clocks_func_CORNER.txt`). The
spread is the latest arrival less the earliest. The figures are taken with the clock port
undriven, as the views are written.

=========  ======  =========  ========  =========  ========  ================
Level      Clock   Corner     Earliest  Latest     Spread    Budget reference
=========  ======  =========  ========  =========  ========  ================
src_slice  clk     SS         279.2 ps  399.5 ps   120.3 ps  351.7 ps
src_slice  clk     TT         217.7 ps  298.1 ps   80.3 ps   262.1 ps
src_slice  clk     FF         180.8 ps  241.6 ps   60.9 ps   212.1 ps
src_top    clk     SS         377.5 ps  503.7 ps   126.3 ps  444.5 ps
src_top    clk     TT         282.7 ps  371.0 ps   88.3 ps   329.2 ps
src_top    clk     FF         228.3 ps  298.3 ps   70.0 ps   263.2 ps
src_top    pclk    SS         143.8 ps  144.8 ps   1.0 ps    134.1 ps
src_top    pclk    FF         89.8 ps   97.1 ps    7.3 ps    88.6 ps
=========  ======  =========  ========  =========  ========  ================

At the top the four slice clock pins are reached at 78.4 to 79.7 ps at SS and 54.8 to 56.3 ps at
FF. With the slice's own reference added, the slice registers stand 13.8 ps ahead of the top's
reference at SS and 4.4 ps behind it at FF. The top's figures count its own registers only.

The SDC drives `clk` with a `BUFx4_ASAP7_75t_R` like every other input. The clock port carries
2.6 fF in the slice and 21.4 fF at the top, so that driver moves the budget reference later by
10.3 ps in the slice and 39.8 ps at the top at SS. The flow's final report, which keeps the
driver, gives 362.0 ps and 484.3 ps. The clock source of the chip sets the real figure.

The slice's SRAM clock pins lead its registers by design (the implementation plan, section 7).
The flow's final report of these layouts gives leads of 47.0 to 71.2 ps over the register mean
in the slice, and 46.0 to 78.4 ps at the result buffers of the top, at SS.

5. Resets
=========

The core reset `rst_n` and the APB reset `presetn` each pass a two-stage synchronizer
(`src_reset_sync`) in their own domain, with asynchronous assertion and synchronous release.
The synchronizers are bypassed while `scan_mode` is 1, and their four flip-flops are the only
ones with an asynchronous clear. The top registers the synchronized core reset once more and
sends each slice its own copy on `rst_n`, so the slice sees a synchronous reset from a top
register, budgeted like a data input (section 3.1). The APB side of the register crossing
synchronizes the acknowledge and the core's ready flag into `pclk`, and the core side
synchronizes the request into `clk`. Each of these is a two-stage `src_sync`.

6. Modes and case values
========================

The views and constraints exist for the two modes below. Both hold `scan_mode` and `scan_en` by
case analysis.

======  ===========  =========  ===========  ==========================================
Mode    `scan_mode`  `scan_en`  `clk`        Use
======  ===========  =========  ===========  ==========================================
func    0            0          1,111 ps     functional operation
shift   1            1          10 ns        scan shift at 100 MHz, clock gates forced open
======  ===========  =========  ===========  ==========================================

In `func` the chains are not timed through their scan inputs. Capture with `scan_mode` at 1 and
`scan_en` at 0 has no view of its own.

7. Scan
=======

The design has full scan with 20 chains. The chains are stitched by location after the first
global placement and traced again in the routed layout for the hand-off, through every buffer
and inverter that repair put on them. Each chain starts at `scan_in` and ends at `scan_out` of
its own index. The kit's scan flip-flop has an inverting output only, so a chain inverts once
per flip-flop and once per inverter on it. The table gives the chains of run `handoff_1`.

=========  =====  =====  ===========  ===========  ==========  ===============================
Level      Chain  Clock  Flip-flops   Inversions   Through     Note
=========  =====  =====  ===========  ===========  ==========  ===============================
src_slice  0      clk    2,821        2,821        slice
src_slice  1      clk    2,822        2,826        slice
src_slice  2      clk    2,822        2,838        slice
src_slice  3      clk    2,822        2,888        slice
src_top    0-15   clk    2,821-2,822  2,821-2,890  one slice   chain 4s + j is chain j of
                                                               `u_slice<s>`
src_top    16     clk    1,999        2,005        top
src_top    17     clk    1,999        2,005        top
src_top    18     clk    1,999        1,999        top
src_top    19     pclk   83           109          top
=========  =====  =====  ===========  ===========  ==========  ===============================

The slice holds 11,287 scan flip-flops and the top 51,228 with its slices. Every scan
flip-flop of a level lies on exactly one chain, which the trace confirms. The order of each
chain is in `LEVEL_scan.txt`. The slice's chains take `scan_in[3:0]` and `scan_out[3:0]`. At
the top, the chain through a slice is given as that slice's pin and chain, and its order is in
the slice's file. `scan_en` has its own buffer tree. The shift simulation of the project checks
that every chain shifts (`make checks`).

8. Power
========

Both levels have one supply pair, `VDD` and `VSS`, at 0.70 V typical. The grids are listed
below.

=========  =====  ===========  ========  ========================================
Level      Layer  Width        Pitch     Role
=========  =====  ===========  ========  ========================================
src_slice  M1,M2  0.018 µm     rows      rails
src_slice  M5     0.120 µm     4.80 µm   straps, joined to the SRAMs' M4 pins
src_slice  M6     0.288 µm     4.32 µm   straps, the slice's supply pins
src_top    M1,M2  0.018 µm     rows      rails
src_top    M7     0.544 µm     10.80 µm  straps, landing on the slice's M6 pins
src_top    M8     1.600 µm     25.00 µm  mesh
src_top    M9     1.600 µm     25.00 µm  mesh, the top's supply pins
=========  =====  ===========  ========  ========================================

The result buffers at the top have their own M5 straps at 2.40 µm and M6 straps at 4.32 µm,
joined to M7.

The top is fed from the chip's bumps, taken as a VDD and a VSS bump at least every 50 µm in
each direction on a staggered grid. Sign-off takes each bump as three points 6 µm apart along
its M9 strap, under a 16 µm pad. The static drop of 3% per rail is shared as 0.5% in the slice,
fed from its M6 pins, and 2.5% at the top, fed from the bumps.

=====  =====  =======  ===================  ======================================
Level  Share  Drop     Last measured        Run
=====  =====  =======  ===================  ======================================
Slice  0.5%   3.5 mV   0.25%                `signoff_2`, earlier slice layout
Top    2.5%   17.5 mV  4.80% (over share)   `signoff_2`, earlier top layout
=====  =====  =======  ===================  ======================================

The drop of the layouts of run `handoff_1` is not measured yet. It is to be filled from the
next sign-off run on them. The macros draw 3.0 mW per bank SRAM and 2.0 mW per result buffer,
which is 24 mW per slice and 104 mW for the whole block.

9. Routing layers
=================

The slice routes signals on M1 to M5 and carries its supply pins on M6. The top routes signals
on M1 to M7, and M8 and M9 carry power only. The share of each layer that the abstracts
block, pins included, is given below (run `handoff_1`). Over a slice the top can use most of
M6 between the slice's straps and all of M7.

=====  =========  =======
Layer  src_slice  src_top
=====  =========  =======
M1     93.2%      89.0%
M2     94.2%      90.9%
M3     84.4%      81.7%
M4     88.5%      86.6%
M5     63.3%      65.9%
M6     15.1%      28.5%
M7     0%         25.0%
M8     0%         19.1%
M9     0%         19.9%
=====  =========  =======

10. Checks on the views
=======================

10.1 Abstract
-------------

The check reads the abstract, the routed DEF with the LEF of every cell and the GDS. Every pin
of the DEF must be in the abstract with the same use, layer and shapes, and every pin must
have its shape and label in the GDS. On M1 to M7, the routing of the DEF and the metal of the
GDS, cells' obstructions and pins included, must lie under the abstract's obstructions and
pins. Slivers narrower than 2 nm, left by the abstract's 1 nm grid, are not counted. The top's
GDS must place the slice four times with its layout. The slices' own metal is left out of the
top's GDS for this, because the slice's check judges it against the slice's abstract, and that
abstract stands in the top's DEF. Both abstracts passed in run `handoff_1`,
with 520 and 635 signal pins and no uncovered metal.

10.2 Timing views
-----------------

The slice's view is judged where the top uses it. The top's routed netlist and parasitics are
timed once with each slice as its view and once flat, with each slice as its routed netlist
and parasitics, and the worst setup and hold slack through each of the 2,076 slice pins are
compared. Both sessions use the hand-off SDC of the top. The top's view is judged in a frame
that holds the top as one cell, against the flat top, port by port. Both sessions count the
budgets from the clock port there and leave the ports undriven, as the view was written.

A difference is the view's slack less the flat slack. The tolerance is 5 ps either way, half
the hold uncertainty. On `ret_valid` and `ret_pop` the view may be pessimistic by up to 40 ps,
because the path leaves the slice and enters it again in one cycle, and the view cannot credit
the clock path inside the slice that launch and capture share. The 5% derates on the slice's
clock latency give about that much.

The worst differences of run `handoff_1` are listed below. Both levels passed in both modes at
SS and FF.

=========  ======  ======  ==============================  ===============================
View       Corner  Check   Worst, view optimistic          Worst, view pessimistic
=========  ======  ======  ==============================  ===============================
src_slice  SS      setup   +0.9 ps                         -30.6 ps `u_slice0/ret_pop[2]`
src_slice  SS      hold    +4.5 ps `u_slice3/dsc_valid`    -20.1 ps `u_slice3/ret_pop[2]`
src_slice  FF      setup   +1.7 ps                         -25.1 ps `u_slice0/ret_pop[2]`
src_slice  FF      hold    +2.8 ps                         -1.5 ps
src_top    SS      setup   +0.8 ps                         -3.5 ps `scan_in[15]`
src_top    SS      hold    +3.8 ps `scan_in[15]`           -0.8 ps
src_top    FF      setup   +0.3 ps                         -3.3 ps
src_top    FF      hold    +2.8 ps                         -0.4 ps
=========  ======  ======  ==============================  ===============================

Outside the `ret_pop` loop the worst difference is +4.5 ps, and the worst overall is -30.6 ps
at `u_slice0/ret_pop[2]`. The `shift` mode gave no larger differences.

`rst_n` and `presetn` are not compared at the top. The view leaves out the path exceptions of
the SDC, so their arcs are plain setup checks, where flat timing bounds them by the maximum
delay of section 3.2. The integrator must constrain them again.

In a trial on the same layouts with the `BUFx4_ASAP7_75t_R` drivers of the SDC left on the
ports, the top's view placed its clock some 8 ps late at every port, through the driver of
`clk`. With that driver taken off, it still read data up to 14 ps late on ports with long nets
(the APB inputs, `scan_in` and some `reqP_index` bits), so that hold at those inputs was
optimistic by up to 14.8 ps. A driver sees the view's lumped pin load, 21.4 fF on `clk`, where
flat timing sees the resistance of the wire behind the pin. An integrator who drives the ports
of the view must allow for that.

10.3 Bad inputs
---------------

Each check was seen to fail on a bad copy of a view. The cases in `tests/cases/handoff/` make
the copy from the built views, and `make check-views-cases` runs them all. The results of run
`handoff_1` are listed below.

==============================  ===========  ========================================  ===========
Case                            Check        Bad input                                 Result
==============================  ===========  ========================================  ===========
`lef_pin_moved`                 lef          `ret_pop[0]` two tracks off its place     caught
`lef_pin_layer`                 lef          `clk` on M4                               caught
`lef_obstruction_dropped`       lef          no M3 obstruction                         caught
`gds_slices_missing`            lef          the top's GDS with empty slices           caught
`liberty_fast_from_slow`        liberty      slice FF views with the SS delays         caught
`liberty_top_fast_from_slow`    liberty      top FF views with the SS delays           caught
`liberty_driving_cell`          liberty      slice views written with the drivers      listed miss
`cells_excluded`                cells_view   one inverter of drive xp33 in the slice   caught
==============================  ===========  ========================================  ===========

`liberty_driving_cell` is a listed miss. Its views are the same as the hand-off views
(section 2), so they hold no fault for the check to find.

11. Cells
=========

The approved list is derived at build time from the kit's Liberty, and each level's cell
report repeats its summary, proves that the routed netlist holds no excluded cell, and counts
the cells by Vt, by type and drive, and the physical cells. The counts of run `handoff_1` are
given below.

=========  ========  ======  =====  =====  ========  ===========  =====  ==================
Level      Excluded  RVT     LVT    SLVT   SLVT      Fill, decap  Spare  Macros and blocks
                                           share     and taps
=========  ========  ======  =====  =====  ========  ===========  =====  ==================
src_slice  0         42,444  9,556  5,915  10.21%    68,833       0      8 SRAMs
src_top    0         31,896  3,057  3,757  9.71%     40,437       0      4 result buffers,
                                                                         4 slices
=========  ========  ======  =====  =====  ========  ===========  =====  ==================

The fill, decap and tap cells take 7,652.6 µm² of the slice and 3,608.7 µm² of the top
outside the slices. Neither level has spare cells.

12. Known limits and open items
===============================

The points below are open at hand-off.

- Neither level is signed off. The routed layouts of run `handoff_1` met setup at SS (slice
  +15.2 ps, top +40.1 ps) and hold at FF (slice +11.5 ps, top +7.7 ps) in the router's final
  reports, but the sign-off command has not been run on them. Its timing, IR drop, DRC and LVS
  figures are to be filled from that run.
- The open rows of `signoff/pending` stand for the earlier layouts and have not been judged
  again on these.
- The timing views read the `ret_pop` loop up to 30.6 ps pessimistic (section 10.2). A top
  that misses there by less must be judged flat.
- The top's view leaves out the exceptions on `rst_n`, `presetn` and the clock crossings
  (section 10.2).
- The three SPEF files of a level are the same, and the typical view is timed on the slow
  parasitics, because the platform has one set of extraction rules.
- The SDC of each mode fixes its budget reference at the register pin chosen at SS.
- The abstracts carry obstructions on the implant layers (`RVTN`, `LVTP` and the others) as
  well as on the metals, and no antenna values on their pins.
- The views are compared with flat timing through the worst path of each boundary pin at SS and
  FF. Other paths through a pin, and the TT views, are not compared.
- The SRAMs and result buffers have no layout. They stay empty boxes in the GDS, so layout
  against schematic cannot see inside them.
- There are no spare cells, so a metal-only change has nothing to connect.
- Capture mode has no timing view (section 6).
- The bad inputs of section 10.3 are made from the built views at each run, not kept as
  copies, because the views run to tens of megabytes.
- The abstract check judges the top's GDS without the slices' own metal, which only the
  slice's check sees (section 10.1).
