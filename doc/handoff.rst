==============================
Onomichi-SRC hand-off guide
==============================

1. Design
=========

Onomichi-SRC is handed off at two levels. The top `src_top` holds four copies of the
hardened bank slice `src_slice` (`u_slice0` to `u_slice3`), four result buffers
(`fakeregfile_64x64`) and the spine logic. Each slice holds eight bank SRAMs
(`fakeram_256x64`). Both levels are routed on ASAP7 for a core clock of 1,111 ps (900 MHz),
and in release 2.0 for 1,000 ps (1 GHz, section 13).

Every view is written by `make handoff` from the routed databases into one folder per level,
`build/handoff/src_slice/` and `build/handoff/src_top/`, and `make check-views` checks the
abstract, the timing views and the cell report against the routed layouts. This guide
describes releases 1.2 (900 MHz) and 2.2 (1 GHz), which repair the meter refresh and are laid
out anew in both grades (section 15). Sections 12 to 14 describe releases 1.1, 2.0 and 2.1
for a chip that holds them, and their figures name their runs. Release 1.1 differs from
release 1.0 by one metal-only change of the slice (section 12). The figures of release 1.0 in
this guide come from the
release run `release_1`, which ran `make signoff` with `--release` and
eight jobs in a clean checkout of commit 260d594. That run laid out both levels, ran sign-off on
each, the project's checks and the clock report, and then wrote the views and checked them
with two threads. The views and their checks are called run `handoff_2` below, and the
sign-off figures are named by run `release_1`. A few figures that no run on these layouts has
given are kept from run `handoff_1`, on the layouts of commit ac15b8a, and name that run.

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
`LEVEL.def`, `LEVEL.gds`                 routed layout, with the slices' layout in the top's GDS
`LEVEL_cells.txt`                        cell report (section 11)
`LEVEL_scan.txt`                         scan chains in shift order (section 7)
`LEVEL_scan_summary.txt`                 length, clock and inversions of each chain (section 7)
`LEVEL_clocks_MODE_CORNER.txt`           clock arrivals at the registers, macros and slice clock pins
                                         (section 4)
=======================================  ===================================================================

The slice's folder also holds `src_slice.grown.lef` and `src_slice.exact.lef`, the two
abstracts from which its LEF is made (section 3.1). They are not part of the hand-off.

The timing views are written from the routed database with its extracted parasitics, each
corner in a session of its own, because a session with several corners gives the fast view
the slow delays. They are written from the mode's SDC without `set_driving_cell`, so that no
port driver can be counted into the arcs. In run `handoff_1`, views written with the drivers
came out the same, so the model writer leaves them out by itself, and the stripped SDC is kept
as a guard. Run `handoff_4` found the same in the 1 GHz grade. The derates of the SDC are kept
in the checks of a view and left out of its delays (section 2.1). A trial view of the slice
written without them read up to 44 ps more setup slack than flat timing at the top, on the
layouts of run `handoff_1`.

The router times two inputs of a gate that carry one signal as switching together, and a
reset that is held at 1 changes which inputs those are. The setup and hold checks of the data
inputs of two views therefore also read a second model, written with `rst_n` held at 1 by case
analysis (run `handoff_4`). The clocks, the resets and the outputs keep the arcs of the model
with every port free. The table gives the views concerned.

==============  ==========  ================================================================
View            Rule        Reason
==============  ==========  ================================================================
`src_slice`,    envelope    In `func` mode the slice's reset comes from the top's register
`func`                      behind the synchroniser, which flat timing takes as held. Each
                            check takes the larger of the free and the held table, because
                            case analysis also drops conditional arcs that flat timing keeps.
`src_top`,      held        In `shift` mode the synchroniser bypass hands `rst_n` to the core
`shift`                     reset registers, and the model writer then times gates that two
                            data paths reach through them as switching together, which flat
                            timing does not. The checks take the held tables alone.
==============  ==========  ================================================================

The slice's `shift` views keep the reset free, as flat timing does there, and the top's `func`
views need no second model.

The top was laid out on the slice views that the slice's own layout step writes. That step
reads the parasitics before the SDC, so that the SDC's budget reference is found on extracted
arrivals (run `clocks_1`), and the hand-off session reads the SDC first. In run `handoff_2`
the slice's LEF and `func` views came out byte for byte the same as those of the layout step,
apart from the library names.

The platform has one set of extraction rules, so the three SPEF files of a level hold the same
parasitics. The typical view is timed on them as well.

The SDC of each mode is the project's constraint file, in which the sign-off helper that finds
the mean clock arrival is replaced by the register pin that it chose at SS. The file then reads
in any timer. Its budgets count from that pin at every corner.

2.1 Derates
-----------

The SDC of each level derates cell and net delays by 5%, early and late, and the cell delays
of the macros that have a typical view only by 10% (the bank SRAMs in the slice, the result
buffers at the top). The model writer keeps these derates in the checks of a view and leaves
its delays underated. Each delay arc of a view comes twice, the late delay and the early delay,
which stands in the group with an `sdf_cond`. The table lists the arcs. It was found by writing
the views of both levels, both modes and all three corners once more without the derates and
comparing them table by table with the hand-off views (run `handoff_3`).

=====================================  =========================================  =============
Arc                                    Liberty timing type                        Derated
=====================================  =========================================  =============
Setup and hold at an input             `setup_rising`, `hold_rising`              yes
Minimum period and pulse width         `minimum_period`, `min_pulse_width`        yes
Clock to output                        `rising_edge`                              no
Input to output (`rst_n` to            `combinational`                            no
`reqP_ready`, top only)
Clock tree path at `clk`               `min_clock_tree_path`,                     no
                                       `max_clock_tree_path`
=====================================  =========================================  =============

In the router's timer, `set_timing_derate -cell_delay` acts on the delay arcs of a view's cell
and leaves its checks alone, which only `-cell_check` reaches (run `handoff_3`). The chip's
own cell derate must therefore reach the slice cell and the top cell as it reaches any other
cell, so that every delay of a view is derated once and every check once. The top's SDC does
this with its global `-cell_delay` derate, and the check of section 10.2 times the views under
it. The slice cell and the top cell must not be left out of the chip's cell derate. With
the slice cell taken out by

::

   set_timing_derate -cell_delay 1.0 [get_lib_cells */src_slice]

the view check read setup and hold through the slice's outputs up to 33.2 ps optimistic
against flat timing at SS, and through the top's outputs up to 46.8 ps with the top cell taken
out in the same way (section 10.2).

No `-cell_check` derate may reach the two cells, because their checks already hold the
level's derates. A chip SDC with a global `-cell_check` derate must set it back to 1.0 on
`*/src_slice` and `*/src_top`. A check derate that the chip needs on the slice's own registers
must go into the slice's SDC, and the views must then be written again.

Since the delays carry no derate of their own, the chip's 5% would also stand for the 10% of a
macro on an output path that starts at one. In flat timing of the top at SS in `func`, the
worst path through every output of the slices and of the top starts at a flip-flop or a port
(run `handoff_3`). Another timer may treat a view's cell differently, and an integrator who
times the chip in one must repeat the comparison of section 10.2 there.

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

The slice's abstract is made in two steps. Its shapes are first grown until they merge, which
keeps M6 open between the slice's supply straps for the top's wires. Along the pin edge the
grown M5 obstructions left narrow pieces beside some pins, against which the top's wires to
those pins broke end-of-line rules (run `route_src_top_3`). Within 0.3 µm of the pin edge the
abstract therefore carries the exact M5 shapes of the layout. A pin whose own wire leaves it
there is extended along that wire up to 0.2 µm from the edge, and every other exact shape in
the band stays an obstruction. In run `handoff_2` 159 pins were extended and no other shape
lay in the band. The last 0.1 µm of each extended pin's wire, between the end of the extension
and the grown obstructions above 0.3 µm, is left out of the abstract, so that a wire of the
top ending in the pin keeps its end-of-line spacing to the obstructions. An abstract that
covered that piece as an obstruction gave the top 524 end-of-line markers on M5 in a trial on
the layouts of commit 26c61f6 (run `signoff_3`). That piece is still the slice's metal. The
top's router must leave it free, and a check that works on the abstract cannot see a wire of
the top there.

3.2 Top
-------

The top's 635 signal pins are placed as listed below.

====================  =====  ====  =================================================
Edge                  Layer  Pins  Ports
====================  =====  ====  =================================================
West spine end        M4     144   `req0_*`, `req1_*`, `res0_*`, `res1_*`
West spine end        M6     110   as above
East spine end        M4     147   `req2_*`, `req3_*`, `res2_*`, `res3_*`
East spine end        M6     107   as above
South channel mouth   M3     75    `clk`, `pclk`, `rst_n`, APB and scan ports
South channel mouth   M5     52    `presetn`, APB and scan ports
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
core period from the pin, and they have no hold check. The SDC turns on the timer's arcs
through the asynchronous clear of the reset synchronizers (`sta_preset_clear_arcs_enabled`),
so that the bound reaches the ready outputs and every register that takes the reset, less the
output budget of a port and the setup of a register. A reset that falls at least one core
period before an edge is therefore sampled low at that edge, as the interface specification
states in section 6. The setting holds in the whole timing session that reads the SDC, so the
chip's own asynchronous clears are timed through as well. In `shift` mode `rst_n` to the ready
outputs is a false path, since the 5 ns shift budget leaves no bound of one period. The
crossings between `clk` and `pclk` are bounded by one core period too.

4. Clocks
=========

The core clock `clk` has a period of 1,111 ps in `func` and 10 ns in `shift`. The APB clock
`pclk` has 10 ns in both and is asynchronous to `clk`. The uncertainty is 33 ps for setup and
10 ps for hold. Each slice gates its whole clock with one root clock gate at its `clk` pin.

The top balances each slice against its own registers. After the tree is built, each slice
clock pin is hung on a buffer of its own, on the tree net and size that bring the pin's
arrival plus the slice's insertion closest to the top's register mean plus 2 ps at SS. The
insertion is the slice's mean register arrival behind its clock pin. The slice's layout step
measures it on the routed slice and writes it beside each of its views
(`src_slice_CORNER.insertion`), and the top's tree reads the SS figure, 396.8 ps in run
`release_1`. The budget reference of the slice's clock file gives the same figure. A slice
with another tree must be measured again, and the top's slice clock pins aimed anew.

The table gives the late arrival of the rising edge at the register clock pins, counted from
the level's clock port, and the mean of early and late arrival from which the port budgets count
(run `handoff_2`, `func` mode, from the files `LEVEL_clocks_func_CORNER.txt`). The spread is
the latest arrival less the earliest. The figures are taken with the clock port undriven, as
the views are written.

=========  ======  =========  ========  ========  =========  ========  ================
Level      Clock   Corner     Earliest  Mean      Latest     Spread    Budget reference
=========  ======  =========  ========  ========  =========  ========  ================
src_slice  clk     SS         335.3 ps  427.9 ps  457.5 ps   122.2 ps  396.8 ps
src_slice  clk     TT         247.6 ps  312.5 ps  338.1 ps   90.5 ps   290.2 ps
src_slice  clk     FF         197.5 ps  247.5 ps  270.1 ps   72.6 ps   230.2 ps
src_top    clk     SS         429.0 ps  537.0 ps  570.4 ps   141.4 ps  501.8 ps
src_top    clk     TT         314.7 ps  394.7 ps  420.8 ps   106.1 ps  369.5 ps
src_top    clk     FF         248.9 ps  313.1 ps  334.5 ps   85.6 ps   293.5 ps
src_top    pclk    SS         115.1 ps  117.5 ps  120.4 ps   5.2 ps    108.3 ps
src_top    pclk    TT         90.9 ps   93.5 ps   96.0 ps    5.2 ps    86.5 ps
src_top    pclk    FF         76.7 ps   79.5 ps   81.9 ps    5.3 ps    73.8 ps
=========  ======  =========  ========  ========  =========  ========  ================

The session that writes these files does not flag the macros, so their clock pins are counted
with the registers. The slice's 11,327 pins are its 11,319 flip-flops and 8 SRAMs, and the
top's 6,021 pins of `clk` are 6,017 flip-flops and 4 clock pins of the result buffers. The
earliest arrival of each level is therefore a macro's, which leads by design. The project's
clock report (`make report-clocks`, flat across the hierarchy, with the SDC's driver on `clk`)
gives the registers alone a skew of 49.6 ps in each slice and 51.7 ps at the top at SS, and
42.0 ps and 35.2 ps at FF (run `release_1`).

At the top the four slice clock pins are reached at 103.6 to 105.7 ps at SS and 68.1 to 71.5
ps at FF. With the slice's own reference added, the slice registers stand 0.6 ps ahead of the
top's reference at SS and 6.7 ps behind it at FF. The clock report puts each slice's mean
register -2.7 to -0.3 ps from the top's at SS and +3.0 to +6.2 ps at FF, inside its limit of
25 ps, and the mean over all registers -1.7 ps and +4.2 ps from the top's own, inside 10 ps.

The SDC drives `clk` with a `BUFx4_ASAP7_75t_R` like every other input. On the layouts of run
`handoff_1`, the clock port carried 2.6 fF in the slice and 21.4 fF at the top, and that
driver moved the budget reference later by 10.3 ps in the slice and 39.8 ps at the top at SS.
The flow's final report of run `release_1`, which keeps the driver, gives a register mean of
407.2 ps in the slice and 543.2 ps at the top at SS, 10.4 ps and 41.4 ps after the budget
references of the table. The clock source of the chip sets the real figure.

The slice's SRAM clock pins lead its registers by design (the implementation plan, section 7).
The flow's final report of run `release_1` gives leads of 33.4 to 60.2 ps over the register
mean in the slice, and 62.6 to 70.5 ps at the result buffers of the top, at SS.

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

Every crossing between the two clocks and from the reset inputs has an entry in the top's
sign-off configuration (run `crossings_1`). Synthesis maps the scan bypass of the core reset
synchronizer to one OA222 cell with a redundant term, which keeps `rst_n` structurally on the
path to 294 registers of `clk`. With `scan_mode` at 0 that term has no effect, and these
crossings are listed as scheme `other`, taken on that reason and not verified by the check.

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
and inverter that repair put on them. The flip-flops are grouped by the clock gate above them,
the gates are visited along a serpentine, and each gate's flip-flops are chained nearest first,
so that a shift link stays on one clock branch and seldom needs a hold buffer (run
`hold_buffers_1`). Each chain starts at `scan_in` and ends at `scan_out` of its own index. The
kit's scan flip-flop has an inverting output only, so a chain inverts once per flip-flop and
once per inverter on it. The table gives the chains of run `handoff_2`.

=========  =====  =====  ===========  ===========  ==========  ===============================
Level      Chain  Clock  Flip-flops   Inversions   Through     Note
=========  =====  =====  ===========  ===========  ==========  ===============================
src_slice  0      clk    2,829        2,835        slice
src_slice  1      clk    2,830        2,834        slice
src_slice  2      clk    2,830        2,858        slice
src_slice  3      clk    2,830        2,912        slice
src_top    0-15   clk    2,829-2,830  2,834-2,914  one slice   chain 4s + j is chain j of
                                                               `u_slice<s>`
src_top    16     clk    2,005        2,005        top
src_top    17     clk    2,005        2,027        top
src_top    18     clk    2,005        2,013        top
src_top    19     pclk   83           87           top
=========  =====  =====  ===========  ===========  ==========  ===============================

The slice holds 11,319 scan flip-flops, 32 of them spare (section 11), and the top 51,374
with its slices, 18 of its own spare. Every scan flip-flop of a level lies on exactly one
chain, which the trace confirms. The order of each chain is in `LEVEL_scan.txt`. The slice's
chains take `scan_in[3:0]` and `scan_out[3:0]`. At the top, the chain through a slice is given
as that slice's pin and chain, and its order is in the slice's file. `scan_en` has its own
buffer tree. The project's shift simulation (`make checks`) shifted all 4 chains of the slice
and all 20 of the top in run `release_1`.

8. Power
========

Both levels have one supply pair, `VDD` and `VSS`, at 0.70 V typical. The grids are listed
below.

=========  =====  ===========  ========  ===============================================
Level      Layer  Width        Pitch     Role
=========  =====  ===========  ========  ===============================================
src_slice  M1,M2  0.018 µm     rows      rails
src_slice  M5     0.120 µm     4.80 µm   straps, joined to the SRAMs' M4 pins
src_slice  M6     0.288 µm     4.32 µm   straps, the slice's supply pins
src_top    M1,M2  0.018 µm     rows      rails
src_top    M7     0.544 µm     10.80 µm  straps, landing on the slice's M6 pins
src_top    M8     2.000 µm     10.00 µm  mesh
src_top    M9     3.000 µm     25.00 µm  mesh, the top's supply pins, under the bumps
=========  =====  ===========  ========  ===============================================

The result buffers at the top draw more current than any other part of the spine and have a
grid of their own, which climbs over them to M8. It is listed below.

=====  ===========  ========  ===========================================
Layer  Width        Pitch     Role
=====  ===========  ========  ===========================================
M5     0.120 µm     1.20 µm   straps on the buffer's M4 supply pins
M6     0.544 µm     4.32 µm   straps
M7     0.544 µm     2.80 µm   straps, joined to M8, three pairs a buffer
=====  ===========  ========  ===========================================

The core's M7 straps stop at the buffers' halo. M8 repeats every 10 µm, so three pairs of each
net cross every buffer (run `route_src_top_3`).

The top is fed from the chip's bumps, taken as a VDD and a VSS bump at least every 50 µm in
each direction on a staggered grid. Sign-off takes each bump as three points 6 µm apart along
its M9 strap, under a 16 µm pad. The static drop of 3% per rail is shared as 0.5% in the slice,
fed from its M6 pins, and 2.5% at the top, fed from the bumps. The table gives the worst drop
of each rail that sign-off measured on the release layouts (run `release_1`).

=====  =====  =======  ==============================  ======================================
Level  Share  Drop     Measured, VDD / VSS             Worst node
=====  =====  =======  ==============================  ======================================
Slice  0.5%   3.5 mV   0.24% / 0.24% (1.65 mV)         `g_bank[0]` SRAM at (9.44, 96.53) µm
Top    2.5%   17.5 mV  2.12% / 2.22% (14.8, 15.6 mV)   over `u_slice3` at (235.72, 83.32) µm
=====  =====  =======  ==============================  ======================================

The two worst drops add up to 2.46% of the 3% per rail. Sign-off's power check of the top
counts each slice with the 49.1 mW of its own run, 234.4 mW in all. The macros
draw 3.0 mW per bank SRAM and 2.0 mW per result buffer, which is 24 mW per slice and 104 mW
for the whole block. Sign-off knows their power from these figures alone, so the drop is an
estimate.

9. Routing layers
=================

The slice routes signals on M1 to M5 and carries its supply pins on M6. The top routes signals
on M1 to M7, and M8 and M9 carry power only. The share of each layer that the abstracts
block, pins included, is given below (run `handoff_2`). Over a slice the top can use most of
M6 between the slice's straps and all of M7.

=====  =========  =======
Layer  src_slice  src_top
=====  =========  =======
M1     93.2%      88.9%
M2     94.6%      90.8%
M3     85.0%      81.7%
M4     88.8%      86.2%
M5     64.7%      66.6%
M6     15.1%      26.0%
M7     0%         23.0%
M8     0%         51.2%
M9     0%         29.0%
=====  =========  =======

10. Checks on the views
=======================

10.1 Abstract
-------------

The check reads the abstract, the routed DEF with the LEF of every cell and the GDS. Every pin
of the DEF must be in the abstract with the same use, layer and shapes, and every pin must
have its shape and label in the GDS. A pin of the abstract may carry more shapes than the DEF
only where they extend it along its own wire (section 3.1). Such an extension must touch the
DEF's pin on the same layer and lie on routed metal in both the DEF and the GDS. On M1 to M7,
the routing of the DEF and the metal of the GDS, cells' obstructions and pins included, must
lie under the abstract's obstructions and pins. Two pieces are not counted: slivers narrower
than 2 nm, left by the abstract's 1 nm grid, and the 0.1 µm of a pin's wire beyond the end of
its extension, which section 3.1 leaves out. The top's GDS must place the slice four times
with its layout. The slices' own metal is left out of the top's GDS for this, because the
slice's check judges it against the slice's abstract, and that abstract stands in the top's
DEF. Both abstracts passed in run `handoff_2`, with 520 and 635 signal pins, 159 slice pins
extended by their wire and no uncovered metal.

10.2 Timing views
-----------------

The slice's view is judged where the top uses it. The top's routed netlist and parasitics are
timed once with each slice as its view and once flat, with each slice as its routed netlist
and parasitics, and the worst setup and hold slack through each of the 2,076 slice pins are
compared. Both sessions use the hand-off SDC of the top, whose global derates reach the slice
cell in the view's session as section 2.1 requires. The top's view is judged in a frame
that holds the top as one cell, against the flat top, port by port. Both sessions count the
budgets from the clock port there and leave the ports undriven, as the view was written.

A difference is the view's slack less the flat slack. The tolerance is 5 ps either way, half
the hold uncertainty. On `ret_valid` and `ret_pop` the view may be pessimistic by up to 40 ps,
because the path leaves the slice and enters it again in one cycle, and the view cannot credit
the clock path inside the slice that launch and capture share. The 5% derates on the slice's
clock latency give about that much. Every driver of the flat design must carry parasitics, or
its paths would be timed on pin loads alone.

The worst differences of run `handoff_2` are listed below.

=========  ======  ======  ==============================  ===============================
View       Corner  Check   Worst, view optimistic          Worst, view pessimistic
=========  ======  ======  ==============================  ===============================
src_slice  SS      setup   +0.1 ps                         -12.4 ps `u_slice3/ret_pop[1]`
src_slice  SS      hold    +4.7 ps `u_slice2/dsc_write`    -0.6 ps
src_slice  FF      setup   +1.4 ps                         -4.9 ps `u_slice3/ret_pop[1]`
src_slice  FF      hold    +2.4 ps                         -0.9 ps
src_top    SS      setup   +0.9 ps                         -1.2 ps
src_top    SS      hold    0.0 ps                          -1.2 ps `scan_out[9]`
src_top    FF      setup   +0.3 ps                         -0.8 ps
src_top    FF      hold    0.0 ps                          -0.7 ps
=========  ======  ======  ==============================  ===============================

Every compared pin lies within the tolerance, in both modes at SS and FF. Outside the
`ret_pop` loop the worst difference is +4.7 ps, and the worst overall is -12.4 ps at
`u_slice3/ret_pop[1]`. The `shift` mode gave no larger differences. Of the 2,076 slice pins,
1,964 carry a path in both sessions. The others (`scan_en`, `scan_mode`, the tied `upd_slice`
bits and the `dsc_rdata` of slices 1 to 3) carry none in either. Run `handoff_3` repeated the
check on the views of run `release_2` and gave the same figures at both levels.

Run `handoff_4` wrote the views of release 1.1 again with the second model of section 2. Only
the slice's `func` hold checks moved, all towards flat timing. The worst optimistic difference
fell to +2.1 ps at SS (`dsc_write` from +4.7 to -0.1 ps) and to +0.6 ps at FF (`dsc_valid`
from +2.4 to 0.0 ps).

The view's session can also read constraints that flat timing does not, named by
`HANDOFF_VIEW_SDC`. In run `handoff_3` the cases `liberty_slice_not_derated` and
`liberty_top_not_derated` used it to leave the view's cell out of the cell derate, the choice
that section 2.1 rules out. Every difference then lay above -0.4 ps, and the check failed at
both levels, with 9,920 faults for the slice and 2,576 for the top. The worst differences of
the two choices are compared below, each over both modes.

=========  ======  ======  ================================  ================================
View       Corner  Check   Cell derated (hand-off)           Cell left out of the derate
=========  ======  ======  ================================  ================================
src_slice  SS      setup   -12.4 ps `u_slice3/ret_pop[1]`    +33.2 ps `u_slice0/dsc_rdata[5]`
src_slice  SS      hold    +4.7 ps `u_slice2/dsc_write`      +32.6 ps `u_slice0/crd_valid[6]`
src_slice  FF      setup   -4.9 ps `u_slice3/ret_pop[1]`     +17.5 ps `u_slice0/dsc_rdata[5]`
src_slice  FF      hold    +2.4 ps `u_slice3/dsc_valid`      +17.0 ps `u_slice3/crd_valid[0]`
src_top    SS      setup   -1.2 ps `req1_ready`              +46.8 ps `res2_valid`
src_top    SS      hold    -1.2 ps `scan_out[9]`             +45.1 ps `res2_valid`
src_top    FF      setup   -0.8 ps `scan_out[0]`             +26.6 ps `res2_valid`
src_top    FF      hold    -0.7 ps `scan_out[9]`             +25.9 ps `res2_valid`
=========  ======  ======  ================================  ================================

In `release_1` the check still failed on both levels, because flat timing found 730 drivers
without parasitics in each mode and corner. They are the outputs of the spare gates, 10 in
each cluster of 16 in each slice and of 9 at the top, which have no net and drive nothing.
The check now counts such drivers apart, as the project's flat timing check does, and passed
on the same views at both levels (run `handoff_2`).

`rst_n` and `presetn` are not compared at the top. The view leaves out the path exceptions of
the SDC, so their arcs are plain setup checks, where flat timing bounds them by the maximum
delay of section 3.2. The integrator must constrain them again, with the clear arcs on as in
section 3.2.

In a trial on the layouts of run `handoff_1` with the `BUFx4_ASAP7_75t_R` drivers of the SDC
left on the ports, the top's view placed its clock some 8 ps late at every port, through the
driver of `clk`. With that driver taken off, it still read data up to 14 ps late on ports with
long nets (the APB inputs, `scan_in` and some `reqP_index` bits), so that hold at those inputs
was optimistic by up to 14.8 ps. A driver sees the view's lumped pin load, 21.4 fF on `clk`,
where flat timing sees the resistance of the wire behind the pin. An integrator who drives the
ports of the view must allow for that.

10.3 Bad inputs
---------------

Each check was seen to fail on a bad copy of a view. The cases in `tests/cases/handoff/` make
the copy from the built views, and `make check-views-cases` runs them all. The release run
does not run them, so the results below are those of run `handoff_3`, on the views of run
`release_2`. A case that names a view SDC in its header writes that file, and the timing
check's view session reads it (section 10.2).

================================  ===========  ========================================  ===========
Case                              Check        Bad input                                 Result
================================  ===========  ========================================  ===========
`lef_pin_moved`                   lef          `ret_pop[0]` two tracks off its place     caught
`lef_pin_layer`                   lef          `clk` on M4                               caught
`lef_obstruction_dropped`         lef          no M3 obstruction                         caught
`lef_pin_extension_off_wire`      lef          a pin extension widened off its wire      caught
`gds_slices_missing`              lef          the top's GDS with empty slices           caught
`liberty_fast_from_slow`          liberty      slice FF views with the SS delays         caught
`liberty_top_fast_from_slow`      liberty      top FF views with the SS delays           caught
`liberty_slice_not_derated`       liberty      slice cell left out of the top's derate   caught
`liberty_top_not_derated`         liberty      top cell left out of the derate           caught
`liberty_driving_cell`            liberty      slice views written with the drivers      listed miss
`liberty_slice_reset_free`        liberty      slice `func` views with `rst_n` free      caught
`liberty_top_shift_reset_free`    liberty      top `shift` views with `rst_n` free       caught
`cells_excluded`                  cells_view   one inverter of drive xp33 in the slice   caught
================================  ===========  ========================================  ===========

The two cases with a free reset were added in run `handoff_4` and run there alone, on the
1 GHz views, together with `liberty_driving_cell`. They fail the check at `dsc_wdata[16]`
(10.6 ps optimistic) and at `req2_valid` (6.1 ps pessimistic), the faults of release 2.0.

`liberty_driving_cell` is a listed miss. Its views are the same as the hand-off views
(section 2), so they hold no fault for the check to find. The 0.1 µm of a pin's wire that the
abstract check leaves out beyond an extension has no bad input of its own.

11. Cells
=========

The approved list is derived at build time from the kit's Liberty, and each level's cell
report repeats its summary, proves that the routed netlist holds no excluded cell, and counts
the cells by Vt, by type and drive, and the physical cells. The counts of run `handoff_2` are
given below.

=========  ========  ======  =====  =====  ========  ===========  =====  ==================
Level      Excluded  RVT     LVT    SLVT   SLVT      Fill, decap  Spare  Macros and blocks
                                           share     and taps
=========  ========  ======  =====  =====  ========  ===========  =====  ==================
src_slice  0         37,565  8,845  5,031  9.78%     70,864       208    8 SRAMs
src_top    0         27,882  4,045  2,285  6.68%     37,613       117    4 result buffers,
                                                                         4 slices
=========  ========  ======  =====  =====  ========  ===========  =====  ==================

The fill, decap and tap cells take 8,184.5 µm² of the slice and 3,971.6 µm² of the top
outside the slices. The spare cells are counted with the RVT cells.

The spare cells are kept for a metal-only change. They stand in clusters, 16 in the slice
(28.46 µm²) and 9 at the top (16.01 µm²), at the points of a 36 µm grid centred on the core
that fall on a row. A cluster holds one `TIELOx1_ASAP7_75t_R`, which ties every spare input of
the cluster low, and the gates and flip-flops below, all from the approved list.

=======================  =====  ==========================================
Cell                     Count  Connection
=======================  =====  ==========================================
`INVx2_ASAP7_75t_R`      2      input tied low, output open
`BUFx2_ASAP7_75t_R`      1      input tied low, output open
`NAND2x1_ASAP7_75t_R`    2      inputs tied low, output open
`NOR2x1_ASAP7_75t_R`     2      inputs tied low, output open
`AOI22x1_ASAP7_75t_R`    1      inputs tied low, output open
`OAI22x1_ASAP7_75t_R`    1      inputs tied low, output open
`XOR2x1_ASAP7_75t_R`     1      inputs tied low, output open
`SDFHx1_ASAP7_75t_R`     2      D tied low, clocked, on a scan chain
=======================  =====  ==========================================

The gates and tie cells are dont_touch. The spare flip-flops are clocked and on the chains,
so a change that uses one finds it already on the tree. In the slice they hang below the root
clock gate, and at the top on the tree of `clk`. The spare gates' outputs have no net, and
every spare instance is named `spare_CLUSTER_INDEX` (`spare_CLUSTER_tie` for the tie cell).
No metal-only change has been made or proved with them.

12. Release 1.1
===============

12.1 Change
-----------

Release 1.1 makes READ_CLEAR on a meter array fail (interface specification, sections 4.1
and 4.3). It returns `resP_error` 1 and `resP_data` 0 and leaves the entry unchanged. It is
a metal-only change of the slice of release 1.0: every cell of the slice stays the same, in
the same place, and only metal and via layers change. The top's netlist and layout are those
of release 1.0, and its GDS holds the new slice.

In each lane the change takes READ_CLEAR out of the meter term of the descriptor check. A
spare NAND of that term and of the inverted READ_CLEAR decode takes the place of the inverter
through which the term fed the error decision. The slice parameter `METER_READ_CLEAR_FAILS`
selects the function in the RTL. The layout is built with 0 (release 1.0) and patched by
`make patch` (`flow/metal_patch.tcl` with the connections of
`flow/src_slice/release_1_1.tcl`).

12.2 Spares, nets and layers
----------------------------

The patch uses four cells of spare cluster 11, the cluster nearest both lanes' error logic,
as listed below (run `patch_1_1`).

==============  =========  ======  ===================================================
Cell            Master     Lane    Function
==============  =========  ======  ===================================================
`spare_11_3`    NAND2x1    0       READ_CLEAR decode, inverted
`spare_11_4`    NAND2x1    0       meter term without READ_CLEAR, inverted
`spare_11_7`    AOI22x1    1       READ_CLEAR decode, inverted (B inputs tied low)
`spare_11_8`    OAI22x1    1       meter term without READ_CLEAR, inverted (A2 and B2
                                   tied low)
==============  =========  ======  ===================================================

Cluster 11 keeps 8 of its 12 spare cells and the other 15 clusters keep all 12, so 204 of
the 208 spare cells remain for later changes. The inverters that the patch bypasses stay in
place with no load.

The 13 nets whose pins changed were routed again, with every other wire held in place. They
changed 79 segments on M2, 71 on M3, 30 on M4 and 13 on M5, and 38, 86, 41 and 16 vias on
VIA12 to VIA45. M1, M6 and above, and the vias above M5 are unchanged, as is the power grid.

12.3 Proof and timing
---------------------

The slice's sign-off compares the patched layout with the routed slice of release 1.0 in its
`[frozen]` table, which keeps base layers, placement, pins, pin order, outline, ports and the
clock tree. It found no cell added, removed, resized or moved, and 13 nets rerouted, and
needed no exception. `equiv` proves the patched netlist equal to the resynthesized release
1.1 RTL and `rtl` to the RTL, and gate simulation runs the bench on the patched netlist.

The paths through the patch kept most of their slack. The slack at the patched registers
and through the changed term is given below, at SS for setup and at FF for hold on the
extracted wires (run `patch_1_1`).

=====================================  ===================  ===================
Path                                   Release 1.0          Release 1.1
=====================================  ===================  ===================
lane 0 error register                  58.3 / 34.3 ps       57.4 / 34.7 ps
lane 1 error register                  49.4 / 33.6 ps       49.3 / 33.6 ps
lane 0 meter term                      705.5 / 57.7 ps      568.6 / 83.2 ps
lane 1 meter term                      611.5 / 72.7 ps      592.7 / 78.6 ps
=====================================  ===================  ===================

12.4 Views
----------

The slice's abstract of release 1.1 is byte for byte that of release 1.0, so the top's
floorplan and routing need no change. Its timing views differ in values only. At SS 2,007
table values changed, the largest by 3.25 ps (setup of `upd_slice[0]`), and at TT and FF by
0.04 ps at most. A chip that integrated release 1.0 must be timed again with the views of
release 1.1, and must take the new slice GDS, which differs on M2 to M5 and their vias.

13. The 1 GHz grade, release 2.0
================================

13.1 What differs
-----------------

Release 2.0 is the cluster of release 1.1 closed at a core clock of 1,000 ps. It keeps the
function, the ports, the latency of 9 cycles and the outlines of release 1.1, and the top's
635 signal pins stand at the places of release 1.1, on the same layers. Its views are written
by `make handoff GRADE=1g` into `build/1g/handoff/src_slice/` and
`build/1g/handoff/src_top/`, with the file names of section 2, and checked by `make
check-views GRADE=1g`. The differences from release 1.1 are listed below.

=============================  ===================================  ===================================
Item                           Release 1.1                          Release 2.0
=============================  ===================================  ===================================
Core clock, SS                 1,111 ps                             1,000 ps
Request and result budgets     500 ps in, 445 ps out                the same
Crossings and resets           bounded to 1,111 ps                  bounded to 1,000 ps
Top pins                       placed by the flow                   the places of release 1.1
Slice                          release 1.0 layout, metal patch      new layout, input register per
                                                                    lane, bank queue head registers
Top                            release 1.0 layout                   new layout, request inputs taken
                                                                    last
Timing views                   1,111 ps constraints                 1,000 ps constraints, new values
Slice setup / hold, sign-off   +26.6 / +4.1 ps                      +6.0 / +14.9 ps
Top setup / hold, sign-off     +71.6 / +12.1 ps                     +12.1 / +11.3 ps
Power, workload at TT          49.1 mW slice, 234.4 mW top          55.4 mW slice, 264.7 mW top
Static drop, VDD / VSS         0.24 / 0.24 % slice,                 0.30 / 0.28 % slice,
                               2.12 / 2.22 % top                    2.39 / 2.51 % top
Scan chain lengths             2,830 in the slices                  2,987 and 2,988 in the slices
=============================  ===================================  ===================================

13.2 Taking the grade
---------------------

An integrator takes release 2.0 as a new block in the place of release 1.1.

#. Replace the top's abstract, netlists, GDS and timing views by those of release 2.0. The
   abstract has the same size and pins as release 1.1, so the chip's floorplan and its routes
   to the cluster stand, but its obstructions differ and the chip's routing over the cluster
   must be checked again.
#. Clock the cluster at 1,000 ps with 33 ps of setup and 10 ps of hold uncertainty, and keep
   the 500 ps and 445 ps budgets of the request and result ports, as section 3 gives them.
   The chip's cell derate must reach the top and slice cells, as section 2.1 says.
#. Time the chip again with the views of release 2.0 at SS, TT and FF, in both modes. No
   view of release 1.1 may be mixed with those of release 2.0.
#. Give the cluster's rails the power and drop shares of release 2.0 (section 13.3).
#. Scan keeps 20 chains at the top, the same ports and the shift clock of 100 MHz, but each
   chain's length and order differ (`src_top_scan.txt`), so the chip's test patterns must
   be generated again.

13.3 Power and drop
-------------------

The figures below come from run `release_4`, with the workload run of the bench at TT for
power and the static drop from the bumps of section 8. At 1 GHz the macros count 3.34 mW per
bank SRAM and 2.23 mW per result buffer (3.0 and 2.0 mW at 900 MHz), and the 3 % per rail is
shared as 0.35 % for the slice and 2.65 % for the top (0.5 % and 2.5 % at 900 MHz).

=========================  ====================  ====================  ==========
Level                      Power                 Drop, VDD / VSS       Share
=========================  ====================  ====================  ==========
`src_slice`                55.4 mW               0.30 % / 0.28 %       0.35 %
`src_top` with the slices  264.7 mW              2.39 % / 2.51 %       2.65 %
=========================  ====================  ====================  ==========

The grid of release 1.1 is kept. The drop stays inside each share, by 0.05 % in the slice and
0.14 % at the top.

13.4 Timing views
-----------------

The timing views that run `release_4` wrote failed their check on two pins. The slice's view
read the `func` hold at `dsc_wdata[16]` 10.6 ps better than flat timing at SS and 6.8 ps
better at FF, and the top's view read the `shift` setup at `req2_valid` 6.1 ps worse at SS.
Both came from the way the model writer read the reset (section 2). Run `handoff_4` wrote the
views again from the same layouts with the second model of section 2, and both checks passed.
The views of release 2.0 must be taken from a build of this checkout, not from run
`release_4`. The worst differences of run `handoff_4` are given below, each over both modes.

=========  ======  ======  ==================================  ==================================
View       Corner  Check   Worst, view optimistic              Worst, view pessimistic
=========  ======  ======  ==================================  ==================================
src_slice  SS      setup   +1.7 ps `u_slice3/ret_data[17]`     -7.4 ps `u_slice1/ret_pop[3]`
src_slice  SS      hold    +2.4 ps `u_slice0/upd_operand[21]`  -19.9 ps `u_slice1/ret_pop[3]`
src_slice  FF      setup   +2.0 ps `u_slice1/ret_data[125]`    -18.7 ps `u_slice1/ret_pop[0]`
src_slice  FF      hold    +2.4 ps `u_slice0/upd_operand[21]`  -1.6 ps `u_slice0/ret_data[183]`
src_top    SS      setup   +1.0 ps `apb_prdata[1]`             -0.9 ps `scan_out[2]`
src_top    SS      hold    +0.3 ps `scan_out[4]`               -0.9 ps `scan_out[15]`
src_top    FF      setup   +0.2 ps `scan_out[18]`              -0.5 ps `scan_out[1]`
src_top    FF      hold    +0.3 ps `scan_out[2]`               -0.5 ps `scan_out[3]`
=========  ======  ======  ==================================  ==================================

At `dsc_wdata[16]` the view now reads 0.1 ps above flat timing at SS and up to 0.2 ps at FF,
and at `req2_valid` it equals flat timing. Outside the `ret_pop` loop no pin differs by more
than 2.4 ps.

14. Release 2.1 of the 1 GHz grade
==================================

14.1 What differs
-----------------

Release 2.1 is release 2.0 with its full-load power lowered. It keeps the function, the
ports and pin places of the top and of the slices, the latency of 9 cycles, the outlines,
the arrangement, the scan chain counts and the spare clusters, and its views have the file
names of section 2 under `build/1g/handoff/`. The one change of function is a clock gate in
front of each bank SRAM, enabled from registered state and open in `scan_mode`, so that an
SRAM is clocked only in the cycles where an access is due. The SRAMs are accessed on the same
edges as before, and the ports see no difference. The differences from release 2.0 are
listed below, from run `release_5` unless another run is named.

=============================  ===================================  ===================================
Item                           Release 2.0                          Release 2.1
=============================  ===================================  ===================================
Bank SRAM clocks               free behind the slice's root gate    one gate per SRAM
Power over the uniform window  60.8 mW slice, 289.0 mW top          45.19 mW slice, 227.18 mW top
Static drop at full load       0.36 % slice (VDD), about 2.72 %     0.281 % slice, 2.082 % top
                               top (scaled, run `power_1`)
Slice setup / hold, sign-off   +6.0 / +14.9 ps                      +12.7 / +5.0 ps
Top setup / hold, sign-off     +12.1 / +11.3 ps                     +13.6 / +9.5 ps
Clock report, slices' mean     -16.6, -0.6 and +9.2 ps at SS,       +3.4, +1.2 and +0.8 ps at SS, TT
register from the top's        TT and FF; failed at SS              and FF; passed
Slice scan inputs              held from 0 ps                       `scan_in[0]` from 50 ps, the
                                                                    others from 15 ps
Timing views                   two pins over 5 ps                   within 5 ps (section 2)
=============================  ===================================  ===================================

14.2 Taking the release
-----------------------

An integrator that has taken release 2.0 takes release 2.1 as the same block with new views.

#. Replace the top's netlists, GDS, abstract and timing views by those of release 2.1. The
   abstract has the same size and pins, so the chip's floorplan and routes to the cluster
   stand, but the obstructions over the cluster differ and the chip's routing over it must be
   checked again.
#. Keep the clocks, uncertainties and port budgets of release 2.0 (section 13.2).
#. Time the chip again with the views of release 2.1 at SS, TT and FF, in both modes, and mix
   none of them with views of release 2.0.
#. Give the cluster's rails the power of section 14.3. It is full-load power now, and it is
   lower than release 2.0's whole-run figure.
#. Generate the test patterns again from `src_top_scan.txt`: the chains keep their ports and
   counts, but their order differs, and each chain starts on the flop nearest its input.
   The SRAM clock gates are open in `scan_mode`.

14.3 Power and drop
-------------------

From release 2.1 on, power is taken over the bench's uniform window, 8,000 cycles at four
updates per clock, in place of the whole workload run. The table gives release 2.0 and
release 2.1 on that basis (runs `power_1` and `release_5`).

=========================  ============  ============  ==================  ==========
Level                      Release 2.0   Release 2.1   Drop, release 2.1   Share
=========================  ============  ============  ==================  ==========
`src_slice`                60.8 mW       45.19 mW      0.281 %             0.35 %
`src_top` with the slices  289.0 mW      227.18 mW     2.082 %             2.65 %
=========================  ============  ============  ==================  ==========

Release 2.0's drop at full load exceeded both shares: 0.361 % in the slice (measured) and
about 2.72 % at the top (scaled from its 2.51 % at the whole-run power).

Of these totals the standard cells take 11.13 mW in each slice (11.29 mW in release 2.0) and
15.32 mW in the top's own logic (14.66 mW), and the macros the rest. The top's own power is
46.40 mW (45.63 mW), of which its clock tree of larger LVT buffers takes 0.45 mW more. Over the idle run's window the project's power check reads 1.27 mW per slice (1.38 mW) and
23.51 mW in the top's own logic (23.26 mW), macros' Liberty power included, so the top with
its slices idles at 28.59 mW (28.77 mW). The top's own idle power is 0.24 mW higher, all of it
in its clock tree of larger buffers (1.33 mW against 1.08 mW).

15. Releases 1.2 and 2.2
========================

15.1 What differs
-----------------

Releases 1.2 (900 MHz) and 2.2 (1 GHz) repair the meter refresh and bound the reset
assertion. Each lane keeps a meter tag per row, which a METER without error sets and a COUNT or
READ_CLEAR without error clears, and the refresh clears the TATs of tagged rows only, whatever
the descriptors say (interface specification, sections 4.6 and 5.3). Both grades are laid out
anew from their RTL, since the 2,048 tags of a slice are far beyond its spare cells. They keep
the ports, pin places, latency, outlines, arrangement, scan chain counts and spare clusters of
releases 1.1 and 2.1, and their views have the file names of section 2. The differences are
listed below, from the sign-off runs of run `release_8`.

=============================  ===================================  ===================================
Item                           Releases 1.1 and 2.1                 Releases 1.2 and 2.2
=============================  ===================================  ===================================
Refresh                        rows inside an enabled meter array   rows whose tag marks a meter entry
Slice synthesis, cells         43,076 / 43,925                      51,373 / 52,122
Slice setup / hold, sign-off   +26.6 / +4.1 ps, +12.7 / +5.0 ps     +4.6 / +13.7 ps, +11.1 / +11.9 ps
Top setup / hold, sign-off     +71.6 / +12.1 ps, +13.6 / +9.5 ps    +37.2 / +10.9 ps, +9.3 / +9.5 ps
Slice power, uniform window    53.41 / 45.19 mW                     54.89 / 47.08 mW
Top power with its slices      253.51 / 227.18 mW                   259.43 / 234.51 mW
Static drop, slice             0.24 / 0.281 %                       0.264 / 0.193 %
1 GHz slice M5 straps          every 4.8 µm                         every 2.4 µm
Reset paths timed              to the synchronizers' clear pins     through the clear to the ready
                                                                    outputs and reset registers
=============================  ===================================  ===================================

15.2 Taking the release
-----------------------

An integrator that holds release 1.1 or 2.1 takes release 1.2 or 2.2 as the same block with new
views and a new function of the refresh.

#. Replace the netlists, GDS, abstract and timing views of both levels. The abstract keeps its
   size and pins, but its obstructions differ, and the chip's routing over the cluster must be
   checked again.
#. Take the SDC of release 1.2 or 2.2. It turns on the timer's clear arcs (section 3.2), and
   the chip's timing session must keep that setting for the cluster's reset paths.
#. Drive `rst_n` and `presetn` so that a reset that must be seen at a given edge falls at least
   one core period before it (interface specification, section 6).
#. Time the chip again with the new views at SS, TT and FF, in both modes.
#. Generate the test patterns again from `src_top_scan.txt`. The chains keep their ports and
   counts, and hold the tags as well.

16. Known limits and open items
===============================

Run `release_8` judged both levels of both grades of releases 1.2 and 2.2 with the release
bars. Its verdicts and figures are given below (1 GHz first, then 900 MHz).

==================================  ===================================  ===================================
Figure                              src_slice                            src_top
==================================  ===================================  ===================================
Verdict, 1 GHz                      PASS, 29 checks                      PASS, 31 checks
Verdict, 900 MHz                    PASS, 29 checks                      PASS, 31 checks
Setup WNS at SS                     +11.1 / +4.6 ps                      +9.3 / +37.2 ps
Hold WNS                            +11.9 / +13.7 ps                     +9.5 / +10.9 ps
Static drop                         0.193 / 0.264 %                      2.141 / 2.483 %
Power, uniform window at TT         47.08 / 54.89 mW                     234.51 / 259.43 mW with the slices
Mutants caught, all / control       28 / 18 and 29 / 19 of 30 / 20       28 / 20 and 27 / 20 of 30 / 20
==================================  ===================================  ===================================

The project's flat timing reads +7.7 / +4.9 ps setup in the slice and +1.5 / +28.3 ps at the
top, and the clock report puts the mean over all registers at most 5.3 / 9.4 ps from the
top's at SS, TT and FF, with no partition more than 16.4 / 15.5 ps from it. The 1 GHz top's
worst flat setup path runs from `req2_operand` into the skid of pipeline 2's request port.

The points below are open at hand-off. The first four concern release 2.0, and release 2.1
closes them (section 14).

- The clock report of run `release_4` reads the slices' mean register 16.6 ps ahead of the
  top's at SS, against 10 ps, and that of `u_slice0` 25.3 ps ahead, against 25 ps. TT and FF
  pass. Release 2.1 builds the top's tree of large LVT buffers and aims the slices at SS and
  FF together.
- The timing views that run `release_4` wrote differ from flat timing by more than 5 ps on two
  pins (section 13.4). Views written by this checkout from the same layouts pass (run
  `handoff_4`), and must replace them.
- In release 2.0 the request port registers of pipeline 0 stand 74.8 µm from their pin edge,
  against the 70 µm of the floorplan targets. Release 2.1 holds the skid slots within 40 µm.
- Release 2.0's static drop at full load exceeds both shares, 0.361 % in the slice and about
  2.72 % at the top (run `power_1`).
- In release 2.1 the top's own logic idles at 0.24 mW more than in release 2.0 (23.51 against
  23.26 mW), from its clock tree of larger LVT buffers; the top with its slices idles lower
  (28.59 against 28.77 mW, section 14.3).

- The chip must take the timing views of release 1.1, which differ from those of release 1.0
  by up to 3.25 ps at SS (section 12.4), and the slice GDS of release 1.1.
- Sign-off's DRC ran on the windows that it drew (table above), and the markers of the rules
  that stock blocks break too are not judged (21,121 in the slice, 200,247 at the top). The kit
  has no LVS deck, so layout against schematic traced the metal to the cells' pins and
  extracted no device.
- The view check of the timing views failed in `release_1` on the 730 spare gate outputs that
  have no net. It now counts them apart, and passed on the same views (section 10.2).
- In releases 1.0 and 1.1 the 730 stage registers of lane 0 lay east of their channel in the
  slice, centred at x 75.8 µm against 17.8 to 57.9 µm for the channel (run `release_1`).
  Release 1.2 places its 731 stage registers in the channel, at x 40.9 µm.
- The meter tags raise the slice's cells by about a fifth inside the outline of release 1.1.
  The slice places at 65.9 % (900 MHz) and 67.3 % (1 GHz) and routes at 68.8 % and 71.5 %
  without fill, against the floorplan's 66 %, and these misses stand in `signoff/pending`.
  Sign-off's routing check passes with no violation in both grades.
- The 294 crossings from `rst_n` through the scan bypass of the core reset synchronizer rest
  on one redundant term of the synthesized cell (section 5). Their entry of scheme `other` is
  taken on that reason and not verified. If synthesis keeps the bypass as a plain multiplexer,
  the entry matches nothing and must be removed.
- The last 0.1 µm of each of the 159 extended slice pins' wires is in neither the pin nor an
  obstruction of the abstract (section 3.1). The top's router must not use that piece.
- The timing views read the `ret_pop` loop up to 12.4 ps pessimistic (section 10.2). A top
  that misses there by less must be judged flat.
- The top's view leaves out the exceptions on `rst_n`, `presetn` and the clock crossings
  (section 10.2).
- The second model of section 2 holds `rst_n` for the checks of two views, as run `handoff_4`
  set them from the layouts of releases 1.1 and 2.0. Another layout may need another view or
  rule, which the view check will show.
- The hand-off sessions read the SDC before the parasitics, so the register pin that stands
  for the mean clock arrival in `LEVEL_MODE.sdc` is chosen without wire parasitics. The
  slice's views equal those of the layout step, which reads the parasitics first (section 2).
  The top's views were not compared in that way.
- The three SPEF files of a level are the same, and the typical view is timed on the slow
  parasitics, because the platform has one set of extraction rules.
- The SDC of each mode fixes its budget reference at the register pin chosen at SS.
- The clock files count the macros' clock pins with the registers (section 4).
- The abstracts carry obstructions on the implant layers (`RVTN`, `LVTP` and the others) as
  well as on the metals, and no antenna values on their pins.
- The views are compared with flat timing through the worst path of each boundary pin at SS and
  FF. Other paths through a pin, and the TT views, are not compared.
- The SRAMs and result buffers have no layout. They stay empty boxes in the GDS, so layout
  against schematic cannot see inside them.
- One metal-only change has been made with the spare cells, that of release 1.1 (section 12).
- Capture mode has no timing view (section 6).
- The bad inputs of section 10.3 are made from the built views at each run, not kept as
  copies, because the views run to tens of megabytes. The release run does not run them, and
  the abstract check's allowance for the 0.1 µm beyond a pin extension has no bad input of its
  own.
- The rule of section 2.1 on the derates of the slice cell and the top cell was measured in
  the router's timer alone, and another timer only in a probe (run `handoff_3`).
- The abstract check judges the top's GDS without the slices' own metal, which only the
  slice's check sees (section 10.1).
