Sign-off of both levels, run 1
==============================

1. Run
------

Sign-off was run whole on the layouts of runs ``route_src_slice_1`` and
``route_src_top_1``: first ``signoff run signoff/src_slice.toml -j 4 --record``, then
the same on ``signoff/src_top.toml``. Both netlists were synthesized from the RTL of
commit 3c08127. The RTL and the bench had moved on by the time of the runs (the lane's
direct refresh and skew window, commits ef29e15 and c6e5fe0), so the checks that compare
the layout with the RTL, or run the bench on the netlists, judge an older design than the
RTL they read. Every miss below was listed in ``signoff/pending`` until the layouts of the
frozen RTL replaced these (run ``signoff_2``), and their rows with them.

Before the whole runs, ``--only slack,electrical`` was run on each layout as it was made.
Those runs are listed in section 4.

2. Slice
--------

The slice passed every check of its layout, timing and decks that ran to the end. The
table lists the checks and the figures that the run gave.

==================  ========  ==================================================
Check               Verdict   Figures and notes
==================  ========  ==================================================
placement           PASS      59,332 cells placed, 64.0% of the core
slack               PASS      setup +13.8 ps (SS), hold +8.9 ps (FF)
electrical          PASS      no slew, capacitance or port-buffer miss
clocks              PASS      latency 379 ps, skew 49.9 ps, clock-pin slew
                              25.5 ps, port skew 26.0 ps
sdc, constrained,   PASS
exceptions
routing             PASS      0 router markers, 452,187 um, 634,397 vias
drc                 PASS      0 markers on 55 of 272 windows, 23,260 markers
                              of rules that stock blocks break are not judged
lvs                 PASS      metal traced to every pin, SRAMs as black boxes
grid, ir            PASS      drop 2.8 mV (0.40%, limit 0.5%)
power               PASS      48.6 mW, of which 41.7 mW in the SRAMs
equiv               PASS      routed netlist against its synthesized netlist
bench, coverage,    PASS      uniform rate 4.0, hot rate 1.0, latency 9
mutants
rtl                 FAIL      4,206 of 11,554 registers differ from the newer RTL
gatesim             FAIL      12 of 24 runs fail on both netlists
==================  ========  ==================================================

The two checks that failed compare the netlist with the RTL of the day:

::

   FAIL  rtl          3 of 6 items passed
     fail registers: 4206 of 11554 registers' next states differ from the RTL:
       g_lane[0].u_lane.fetch_refresh, g_lane[0].u_lane.fetch_time[0], ...
   FAIL  gatesim      12 of 24 items passed
     fail final/test=limits,seed=6: ... METER array 11 index 0x078c operand 0x0064001385:
       directed check expects data 0x0000000000000002, got error 0 data 0x0000000000000000

Both follow from the layout being older than the RTL. The equivalence of the routed
netlist with its own synthesized netlist passed, and the bench passed on the RTL.

3. Top
------

The top's run was still going when this record was written. The checks that had
finished are listed below.

==================  ========  ==================================================
Check               Verdict   Figures and notes
==================  ========  ==================================================
placement, grid,    PASS
size, structure,
design, macros
equiv               PASS      routed netlist against its synthesized netlist
parasitics,         PASS
corners
bench, coverage,    PASS
power
slack               FAIL      setup -187.9 ps (SS, 8 endpoints), hold -20.3 ps
                              (FF, 28 endpoints)
electrical          FAIL      68 pins over the slew limit at SS (worst 561 ps),
                              one driver over its capacitance limit
crossings           FAIL      401 crossings, the configuration lists none
lvs                 FAIL      ``src_slice`` in the merged GDS differs from the
                              slice's own GDS
routing             FAIL      22 end-of-line markers on M5 at the slice edges
ir                  FAIL      drop 4.64% on VDD and 4.31% on VSS (limit 2.5%),
                              worst at result buffer 0
rtl                 FAIL      2,584 of 4,860 registers differ from the newer RTL
clocks              FAIL      clock-pin slew 84.9 ps at TT (limit 60 ps) on 66
                              port registers of pipeline 3
sdc, constrained,   PASS
exceptions
gatesim             FAIL      the old top netlist beside the newer slice RTL: an
                              assertion of ``src_meter_refresh`` fails from the
                              all-ones start
==================  ========  ==================================================

The timing misses are those of the router's own report in ``route_src_top_1``, where
hold buffers on the request inputs and port registers clocked 85 ps ahead of the mean
register arrival cost the input paths:

::

   fail setup/func/SS: -0.18787 ns (at least 0), req1_index[2] to
     g_port[1].u_port.head_bank_select[4]$_SDFF_PP0_/D; 8 of 11120 endpoints miss
   fail hold/func/FF: -0.020345 ns (at least 0), req0_index[1] to
     g_port[0].u_port.g_slot[2].index_q[1]$_DFF_P_/D; 28 of 11117 endpoints miss

The drop is worst at the result buffer of pipeline 0 (22.54, 185.42 um). The result
buffers get M5 and M6 straps of their own, which reach the M7 straps only within their
1.08 um halo, since the top grid has no M5 or M6 straps of its own any more:

::

   fail drop/VDD: 4.6353 % (at most 2.5), 32.4 mV at g_result[0].u_buffer.u_ram.u_ram
   fail drop/VSS: 4.3111 % (at most 2.5), 30.2 mV at g_result[0].u_buffer.u_ram.u_ram

The crossing check drafted the entries that the configuration lacks (the APB request,
acknowledge and core-ready synchronisers, the data that they qualify, and both resets).
They are not yet in ``signoff/src_top.toml``. The LVS check stopped at the cells:

::

   fail gds/cells: 1 cells differ between the GDS and the database: src_slice is not
     drawn as in its library
   error run: the connections were not traced, since the cells differ

The merge read the kit's GDS files and then the slice's into one layout, and KLayout
adds the shapes of a cell that a second file holds again to the first copy. Every
standard cell was drawn twice, inside the slice too. The merge now replaces such a cell
instead (commit of this record). A GDS merged that way from the same DEF holds each of
the 248 cells under ``src_slice`` with the same shapes as the slice's own GDS, counted
layer by layer. LVS has not been run on it, because the top's run was still reading the
old file.

4. Runs with --only
-------------------

The table lists the runs of slack and electrical alone that judged the layouts on the
way. Each has its own folder under the scratch build folder.

==============================  ==========  ===========  ===========  ======================
Layout                          Verdict     Setup        Hold         Electrical
==============================  ==========  ===========  ===========  ======================
slice, route_src_slice_1 draft  PARTIAL     +25.6 ps     +12.9 ps     passed
top, trial C                    FAIL        +44.1 ps     +9.1 ps      145 slew misses at SS
top, 4-thread trial             FAIL        +25.1 ps     -2.5 ps      81 slew misses at SS,
                                                                      3 inputs without a
                                                                      buffer
==============================  ==========  ===========  ===========  ======================

5. Not run or not checked
-------------------------

- The top's run had not finished its drc, mutants, levels, goals and record checks when
  this record was written. Its verdict, and whether the slice's run counts for its levels check, are not
  recorded here.
- The pending rows in ``signoff/pending`` were written after both runs had started, so
  neither run read them. Both runs end FAIL. A run on the same layouts should end OPEN
  for the items listed, and has not been made.
- ``runs/signoff.csv`` holds the slice's figures of this run. The top's are added only if
  its run finishes.
- Flat timing across the slice boundary, and the project's own checks (``make checks``),
  were not run for this record.
