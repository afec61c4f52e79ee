Releases 1.2 and 2.2, run 6
===========================

1. Refresh fault, test and repair
---------------------------------

The refresh of releases 1.0 to 2.1 took a row only while an enabled meter array covered it when
the sweep passed, by the meter range lookup of the descriptor table. A meter array disabled for
longer than 2^22 + 2^21 ticks left TATs that nothing cleared, which aged past 2^23 ticks and
wrapped back into the live window, and a counter entry under an overlapping meter array had
aged halves cleared. The repair gives each lane a meter tag per row (plan, section 5.5).

The second bench ``tb/src_refresh_tb.sv`` holds four tests. ``refresh_disabled`` and
``refresh_wrap`` are the cases of a meter array disabled for 28,500 cycles at TIME_RATE 0xFFFF
and disabled until its TAT lies just under one wrap ahead, ``refresh_counter`` counts entries
under an enabled and under a disabled meter array, and ``refresh_rows`` meters and counts every
entry in a pattern that differs from group to group and reads all 8,192 after the refresh
window. With the bench of this run in place, ``make bench-extra`` on the RTL of commit
``367e33f`` (release 2.1) failed all four in both grades, and passed the three skid tests::

   FAIL src_refresh_tb +test=refresh_disabled +seed=1
     ERROR cycle 29316: ... READ array 4 index 0x0123 ...: directed check expects error 0 data 0x0000000000000000, got error 0 data 0x024f3400024f3400
   FAIL src_refresh_tb +test=refresh_wrap +seed=2
     ERROR cycle 62454: ... METER array 4 index 0x0123 ...: directed check expects error 0 data 0x0000000000000000, got error 0 data 0x0000000000000001
   FAIL src_refresh_tb +test=refresh_counter +seed=3
     ERROR cycle 31962: ... READ array 1 index 0x0123 ...: directed check expects error 0 data 0x00000040000009c4, got error 0 data 0x0000000000000000
   FAIL src_refresh_tb +test=refresh_rows +seed=4
     ERROR cycle 28032: ... READ array 1 index 0x0044 ...: directed check expects error 0 data 0x000000100000023c, got error 0 data 0x0000000000000000
   3 passed, 4 failed

On the repaired RTL all seven runs pass in both grades, as in this run's continuous
integration (section 5). ``refresh_rows`` was also run on twelve tag mutants made in scratch
copies of the lane (a group's row select inverted, its bank compare stuck at 1, its group
compare inverted, its write enable or written value stuck at 0, in either lane), and failed on
each, where the other three tests passed on all of them. The sweep now offers every row, and a
row without a tag is passed over in one cycle. The locked bench's hot run first failed on a
version that refreshed every row through the lane (65,424 transfers in 65,438 cycles); with the
pass-over its hot and hot-refresh rates are 1.

2. Reset assertion
------------------

The top's constraints bounded every path from ``rst_n`` and ``presetn`` by one core period,
but the timer stops at an asynchronous clear unless its clear arcs are turned on, so no
asserting reset was timed through the synchronizers. At 900 MHz the check of ``rst_n`` to
``req0_ready`` ran through a redundant term of the bypass cell (200 ps) and missed the path
through the second stage's clear (291 ps), and ``presetn`` had no timed path to ``apb_pready``.
The SDC of both grades and modes now turns the arcs on. An experiment on a netlist built by
hand showed that the bound then takes off the 445 ps output budget of a port and the setup of
a register and counts no clock latency or uncertainty, so it checks the rule that the interface
specification now states: a reset is sampled low at an edge when it has fallen at least one
core period before it. Synthesis keeps the arcs off, and both grades' top netlists are those of
the constraints without them. On the routed 1 GHz top ``rst_n`` reaches the ready outputs in at
most 497 ps of the 555 ps allowed (the router's timer with wires estimated from the placement),
and sign-off's slack check passes the bound at both grades. The routed 900 MHz top of the
layout before the change already met it.

3. Four-state check
-------------------

The four-state check read ``designs/src_top.json`` in both grades and passed no define, so the
1 GHz grade's RTL run simulated the 900 MHz RTL. It now reads the grade's design file and
defines, prints them, and fails when they differ from those of synthesis. Its new case
``fourstate_top_1g`` is caught. In this run it reports::

   CHECK fourstate src_slice PASS rtl 0 unknown of 284016 samples, netlist 0 unknown of 284016 samples (designs/src_top_1g.json, defines SRC_GRADE_1G)
   CHECK fourstate src_top PASS rtl 0 unknown of 48642 samples, netlist 0 unknown of 48642 samples (designs/src_top_1g.json, defines SRC_GRADE_1G)

In the 900 MHz grade it reports ``designs/src_top.json, defines none``, with the same sample
counts as before the change.

4. Layout
---------

Both grades are laid out anew, since the 2,048 tags of a slice are far beyond its 208 spare
cells. The 900 MHz slice is synthesized from the RTL as the 1 GHz slice is, and the metal-only
patch of release 1.1 is left to that release's commit. The larger slice broke four points of
the 1 GHz flow and one of the top's, each found in a layout or sign-off run and mended where it
arose (plan, section 17).

=====================================  =====================================  =====================================
Miss                                   Before                                 After
=====================================  =====================================  =====================================
1 GHz SRAM clock leads after the tree  5 of 8 outside 25 to 60 ps, the upper  32 to 57 ps, gate and buffer tried at
                                       SRAMs at -11 to +0.5 ps                the tap's driver and halfway
1 GHz slice static drop, VDD / VSS     0.384 % / not judged, then 0.364 % /   0.193 % with M5 straps every 2.4 µm
                                       0.385 % with spacing and alignment
1 GHz slice shift hold, scan_in[2]      -0.9 ps, held from 0 ps                met, held from 15 ps as in ``func``
1 GHz top SLVT share                   34.65 % with the clear arcs on         9.10 %, no sizing step to SLVT
Lane centres, floorplan check          both lanes out of their channels       731 stage registers in each channel
                                       (tags counted)                         (tags left out)
=====================================  =====================================  =====================================

The floorplan check now judges the routed utilization apart from the placed one. The slice
places at 65.9 % (900 MHz) and 67.3 % (1 GHz) and routes at 68.8 % and 71.5 % without fill,
against 66 %, inside the outline of release 1.1 that the die area goals lock. These misses
stand in the pending list. In the 900 MHz slice lane 0 now lies in its channel, so its
pending row was removed.

The sign-off figures that the run was compared with (``record``) were written by runs of the
sign-off command with ``--record`` on this checkout's layouts, and committed in
``runs/signoff.csv`` (commits ``1d6904f`` and ``f002c79``). The release runs' final DEFs came
out byte for byte those of the recorded layouts: 1 GHz slice a2035234, top 1cdd405b; 900 MHz slice 53fb2bfc, top 79ffc5e0.

.. image:: release_6_src_top.png
   :width: 320

.. image:: release_6_src_slice.png
   :width: 320

The pictures show the routed top and slice of the 1 GHz grade (``make picture GRADE=1g``).
The slice's M5 straps every 2.4 µm show as the denser vertical pattern.

5. Runs and verdicts
--------------------

Each grade was built and signed off in a clean checkout beside the folder of the locked files by
the one command, with the release bars::

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 THREADS=4            # commit 1d6904f
   make signoff GRADE=1g SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 THREADS=10  # commit f002c79

The two commits hold the same RTL, constraints, flow and settings. The second adds the 1 GHz
grade's records and the interface specification. The 900 MHz run took 93 minutes and the
1 GHz run 96 minutes, side by side and beside other sign-off runs. The verdicts are listed
below.

======================================  ===============================  ===============================
Step                                    900 MHz, release 1.2             1 GHz, release 2.2
======================================  ===============================  ===============================
``signoff run`` slice, release          SIGNOFF PASS, 29 checks          SIGNOFF PASS, 29 checks
``signoff run`` top, release            SIGNOFF FAIL on ``mutants``      SIGNOFF PASS, 31 checks
                                        alone, 30 checks passed
``make checks``                         0 of 14 checks failed            1 of 14 checks failed (flat
                                                                         timing of the slice)
``make report-clocks``                  PASS at SS, TT and FF            FAIL at SS (+12.6 ps against
                                                                         10 ps), PASS at TT and FF
``make handoff check-views``            views written, 0 of 6 view       views written, 0 of 6 view
                                        checks failed                    checks failed
Exit status                             2                                2
======================================  ===============================  ===============================

The sign-off command closed the runs as follows::

   SIGNOFF PASS src_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL src_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, rebuilt
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   SIGNOFF PASS src_slice_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS src_top_1g: 31 passed; not applicable: frozen, antenna, rebuilt

At a release the mutant check counts the locked testbench alone. It caught 25 of the 900 MHz
top's 30 mutants. The survivors are the APB reset synchronizer's first stage stuck at 1 and a
bank queue's ``occupied`` stuck at 0, as in every earlier release, and three in the slices'
lanes: a tag group's row select inverted (slice 2, lane 0, bank 0, group 7), a tag group's bank
compare stuck at 1 (slice 2, lane 1, bank 3, group 8), and bit 25 of a lane's refresh age compare
inverted, which changes the test at two exact distances only. The second bench's
``refresh_rows`` catches the two tag mutants, and with both second benches the check passes at
27 of 30 (sign-off run of the same RTL outside the release bars, and continuous integration).
The locked testbench cannot be extended by the project, and a pending row would fail the runs
without the release bars, where nothing fails under it, so the miss is not listed and release
1.2's top is not signed off. The 1 GHz top's draw holds other mutants, of which the locked
testbench caught 26 of 30 (survivors: the two tag mutants above and the two old ones).

The project's own flat timing check of the 1 GHz slice read -4.6 ps (TNS -33.3 ps) at SS on the path from
result queue 1's head register to ``ret_data[102]``: the register's clock arrives 69 ps after
the register that the port budgets count from, and a hold buffer of 28.7 ps stands on the path.
Sign-off's slack check of the same layout passes (+7.5 ps worst), and the flow's own final
report read +3.2 ps. The difference was not analysed further in this run.

The project's checks and the clock report gave the lines below (900 MHz first)::

   CHECK floorplan src_slice PASS die 149.26 x 162.54 um, aspect 1:1.089; starting utilization 59.8% (... outline of release 1.1, not judged); check_floorplan 25 checks, 0 failed
   CHECK timing src_slice PASS setup WNS 4.9 ps, hold WNS 13.6 ps (extracted parasitics ...)
   CHECK timing src_top PASS setup WNS 28.3 ps, hold WNS 11.3 ps (extracted parasitics ...)
   CHECK fourstate src_top PASS rtl 0 unknown of 48642 samples, netlist 0 unknown of 48642 samples (designs/src_top.json, defines none)
   CLOCKS src_top SS PASS worst partition offset +8.3 ps, all-register mean +2.1 ps from the top's
   CLOCKS src_top TT PASS worst partition offset +12.8 ps, all-register mean +6.5 ps from the top's
   CLOCKS src_top FF PASS worst partition offset +15.5 ps, all-register mean +9.4 ps from the top's
   CHECK timing src_slice FAIL setup WNS -4.6 ps, hold WNS 14.4 ps (extracted parasitics; WNS/TNS ps: func/SS -4.6/-33.3 ...)
   CHECK timing src_top PASS setup WNS 2.9 ps, hold WNS 12.6 ps (extracted parasitics ...)
   CHECK slvt src_slice PASS 20.66% (13431 SLVT of 64997 standard cells ...)
   CHECK slvt src_top PASS 9.10% (3418 SLVT of 37569 standard cells ...)
   CLOCKS src_top SS FAIL worst partition offset +20.1 ps, all-register mean +12.6 ps from the top's
   CLOCKS src_top TT PASS worst partition offset +13.3 ps, all-register mean +8.0 ps from the top's
   CLOCKS src_top FF PASS worst partition offset +10.2 ps, all-register mean +6.0 ps from the top's

In the 1 GHz grade the clock report fails at SS: the mean over all registers lies 12.6 ps from
the top's, against 10 ps. The slice's own tree of the larger slice puts its register mean at
374 ps at SS, where release 2.1's lay near 350 ps, and the top aims the slice clock pins at the
views' insertion. This and the slice's flat timing are the next work.

Continuous integration (``make ci``, fourteen steps) passed 14 of 14 on a clean clone of commit
``f002c79`` with an empty HOME, in 35 minutes 52 seconds beside both release runs, with six
steps at a time.

6. Figures
----------

The figures of releases 2.2 and 1.2 are set against those of releases 2.1 and 1.1 (runs
``release_5`` and ``release_3``, power over the uniform window from run ``power_1``).

=====================================  ======================  ======================  ======================  ======================
Figure                                 Release 2.1             Release 2.2             Release 1.1             Release 1.2
=====================================  ======================  ======================  ======================  ======================
Slice setup / hold WNS, sign-off       +12.7 / +5.0 ps         +7.5 / +16.1 ps         +26.6 / +4.1 ps         +4.6 / +13.7 ps
Slice flat setup / hold                +13.3 / +4.8 ps         -4.6 / +14.4 ps         +19.6 ps setup          +4.9 / +13.6 ps
Slice power, uniform window            45.19 mW                47.06 mW                53.41 mW                54.89 mW
Slice static drop                      0.281 %                 0.193 %                 0.24 %                  0.264 %
Slice synthesis cells                  43,925                  52,122                  43,076                  51,373
Slice wire length                      522,659 µm              593,517 µm              470,702 µm              511,726 µm
Slice mutants (all, control)           28/30, 18/20            27/30, 15/20            29/30, 17/20            28/30, 15/20
Slice coverage, lines / branches       100% / 99.5%            100% / 99.0%            100% / 99.5%            100% / 98.9%
Top setup / hold WNS, sign-off         +13.6 / +9.5 ps         +23.9 / +8.7 ps         +71.6 / +12.1 ps        +37.2 / +10.9 ps
Top flat setup / hold                  +9.2 / +10.4 ps         +2.9 / +12.6 ps         not given               +28.3 / +11.3 ps
Top power with four slices, window     227.18 mW               234.31 mW               253.51 mW               259.43 mW
Top static drop                        2.082 %                 2.141 %                 2.22 %                  2.483 %
Top SLVT share                         13.36 %                 9.10 %                  not given               7.29 %
Top mutants (all, control)             28/30, 20/20            26/30, 18/20            28/30, 18/20            25/30, 18/20
Clock report mean, SS / TT / FF        +3.4 / +1.2 / +0.8 ps   +12.6 / +8.0 / +6.0 ps  not given               +2.1 / +6.5 / +9.4 ps
=====================================  ======================  ======================  ======================  ======================

The mutant figures are those of the locked testbench alone, which binds at a release. The
1 GHz slice's power is 4.1 % above release 2.1's and 22.6 % below release 2.0's, and the top
with its slices 18.9 % below release 2.0's, so the target of 15 % below release 2.0 still
holds. The figures of release 1.1 are those of its record where this checkout's runs give none
("not given").

7. Not run or open
------------------

- Release 1.2's top fails the mutant bar at a release (section 5), and is not signed off.
- Release 2.2's project checks fail on the slice's flat timing (-4.6 ps at SS on ``ret_data[102]``)
  and its clock report fails at SS (+12.6 ps against 10 ps), so ``make signoff GRADE=1g`` ends
  with a failing status although sign-off passes at both levels.
- The utilization of the slice exceeds the floorplan's 66 % in both grades, listed in the
  pending list.
- The difference between the flat timing check and sign-off's slack on the 1 GHz slice (12 ps
  on one port path) was not analysed.
- The idle power totals from Liberty that run ``release_5`` gave were not measured again.
