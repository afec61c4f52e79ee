Release 2.1, run 5
==================

1. Run
------

A clean checkout of commit ``ea6f4d1`` in a folder beside the locked files was built and signed
off by the one command::

   make signoff GRADE=1g SIGNOFF_JOBS=8 THREADS=10 SIGNOFF_FLAGS=--release

The run took 132 minutes, beside sign-off runs of the 900 MHz grade on other cores, and
ended with exit status 0. It synthesized both levels for
1.000 ns with the grade's define, laid out the slice and then the top on the slice's views,
merged the slice into the top's GDS, and then ran sign-off on both levels, the project's
checks, the clock report and the hand-off views with their checks. The pictures show the
routed top and slice of the run (``make picture GRADE=1g``).

.. image:: release_5_src_top.png
   :width: 320

.. image:: release_5_src_slice.png
   :width: 320

The sign-off figures that the run was compared with (``record``) were written by runs of the
sign-off command with ``--record`` on layouts built in another clean checkout with ``make gds
GRADE=1g LEVEL=src_top THREADS=10`` (the slice at commit 1b05b38, the top at commit 3c934f3,
whose differences from ea6f4d1 touch no input of the layouts), and committed in
``runs/signoff.csv`` as commit ea6f4d1. The release run's layouts came out byte for byte the
same: the final DEFs (slice MD5 53762015, top 36bca77a) and the routed and filled databases
(slice 2a8661d6, top 7f8221bc).

2. Verdicts
-----------

======================================  ===================================================
Step                                    Verdict
======================================  ===================================================
``signoff run`` src_slice_1g, release   SIGNOFF PASS, 29 checks passed
``signoff run`` src_top_1g, release     SIGNOFF PASS, 31 checks passed
``make checks``                         0 of 14 checks failed
``make report-clocks``                  PASS at SS, TT and FF
``make handoff check-views``            views written, 0 of 6 view checks failed
======================================  ===================================================

The sign-off command closed both runs as follows::

   SIGNOFF PASS src_slice_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS src_top_1g: 31 passed; not applicable: frozen, antenna, rebuilt

``lock`` judged both runs, since the checkout lay beside the folder of the locked files, and
passed: no locked file missing or changed, no pending row beyond the locked list, and the
locked limits of each level included. ``record`` passed at both levels against the figures
of ``runs/signoff.csv``. The top's passed checks include ``levels``, which found the slice's
whole run, ``faults``, which planted the faults of the top's configuration, and ``goals``
(rates 4 and 1, latency 9, die area 114,373 µm²).

The project's checks and the clock report gave the lines below::

   CHECK floorplan src_slice PASS placed utilization 64.0% ... starting utilization 55.1% (... outline of release 1.1, not judged)
   CHECK floorplan src_top PASS placed utilization 62.3% ... channels north 10.728 um, south 10.728 um, at most 12.0 um
   CHECK timing src_slice PASS setup WNS 13.3 ps, hold WNS 4.8 ps (extracted parasitics ...)
   CHECK timing src_top PASS setup WNS 9.2 ps, hold WNS 10.4 ps (extracted parasitics ...)
   CHECK slvt src_slice PASS 4.72% (2604 SLVT of 55141 standard cells ...)
   CHECK slvt src_top PASS 13.36% (4909 SLVT of 36749 standard cells ...)
   CHECK power src_slice PASS idle 2.1% of full load (standard cells 0.240 mW over idle window 2436-5436 ns, 11.319 mW over uniform window 3046-11046 ns ...)
   CHECK power src_top PASS idle 9.4% of full load (standard cells 1.471 mW over idle window 2436-5436 ns, 15.645 mW over uniform window 3046-11046 ns ...)
   CHECK scan src_top PASS chains 20 of 20 shift, 53894 flops on them of 53894 scan flops ...
   CLOCKS src_top SS PASS worst partition offset +15.3 ps, all-register mean +3.4 ps from the top's
   CLOCKS src_top TT PASS worst partition offset +10.3 ps, all-register mean +1.2 ps from the top's
   CLOCKS src_top FF PASS worst partition offset +8.6 ps, all-register mean +0.8 ps from the top's

The top's floorplan check counts one failing item of its own, the utilization of the spine
rows with the fill counted, in whose place the project's placed utilization stands. Its port
items pass: the request port registers of pipelines 0 to 3 lie 35.5, 36.8, 27.6 and 25.9 µm
from their pin edge, against 70 µm. The clock report passes at all three corners, where
release 2.0 failed at SS (-16.6 ps against 10 ps).

The hand-off views were written, each timing view in a session of its own mode and corner,
and all six view checks passed::

   CHECK lef src_slice PASS 520 signal pins and supply VDD VSS match the DEF and GDS, obstructions cover M1 to M7
   CHECK lef src_top PASS 635 signal pins and supply VDD VSS match the DEF and GDS, obstructions cover M1 to M7
   CHECK liberty src_slice PASS worst difference -35.3 ps at u_slice2/ret_pop[0] (func SS setup), tolerance +5/-5 ps (-40 on the ret_pop loop)
   CHECK liberty src_top PASS worst difference -1.2 ps at res2_data[35] (shift SS setup), tolerance +5/-5 ps (-40 on the ret_pop loop); 2 exception ports not compared
   CHECK cells_view src_slice PASS 0 excluded instances, 55141 standard cells, SLVT 4.72%, 68230 physical, 208 spare
   CHECK cells_view src_top PASS 0 excluded instances, 36749 standard cells, SLVT 13.36%, 34409 physical, 117 spare

The slice's views read at most 3.6 ps better than flat timing, at any pin, mode and corner, and
the top's within 1.2 ps. Below flat timing the slice's worst readings are on the `ret_pop`
loop (-35.3 ps at SS setup, -19.3 ps at SS hold), inside that loop's tolerance of -40 ps. The
two pins of release 2.0 that failed, `dsc_wdata[16]` and `req2_valid`, are inside +5 and -5 ps.

3. Figures
----------

The figures of release 2.1 are set against those of release 2.0 (run ``release_4``; power over
the uniform window from run ``power_1``).

=====================================  ======================  ======================
Figure                                 Release 2.0             Release 2.1
=====================================  ======================  ======================
Core clock                             1,000 ps                1,000 ps
Slice setup / hold WNS, sign-off       +6.0 / +14.9 ps         +12.7 / +5.0 ps
Slice flat setup / hold                +4.6 / +15.2 ps         +13.3 / +4.8 ps
Slice power, uniform window            60.83 mW                45.19 mW
Slice standard cells, window           11.29 mW                11.13 mW
Slice static drop VDD / VSS, window    0.361% / 0.347%         0.251% / 0.281%
Slice synthesis cells                  44,014                  43,925
Slice wire length                      524,794 µm              522,659 µm
Slice mutants (all, control)           28/30, 19/20            28/30, 18/20
Slice coverage, lines / branches       100% / 99.5%            100% / 99.5%
Top setup / hold WNS, sign-off         +12.1 / +11.3 ps        +13.6 / +9.5 ps
Top flat setup / hold                  +11.9 / +7.1 ps         +9.2 / +10.4 ps
Top power with four slices, window     288.96 mW               227.18 mW
Top's own standard cells, window       14.66 mW                15.32 mW
Top static drop VDD / VSS              about 2.72% (scaled)    2.082% / 2.057%
Top synthesis cells                    27,224                  27,224
Top wire length                        652,228 µm              725,837 µm
Top mutants (all, control)             28/30, 20/20            28/30, 20/20
Top coverage, lines / branches         99.9% / 99.0%           99.9% / 99.0%
Clock report, mean at SS / TT / FF     -16.6 / -0.6 / +9.2 ps  +3.4 / +1.2 / +0.8 ps
=====================================  ======================  ======================

Release 2.0's drop over the window is that of its rebuilt layouts (run ``power_1``); its other
figures are those of run ``release_4``. The slice's worst setup path runs from ``scan_in[2]``
to the scan input of its chain's first flop, and the top's from the slice pin
``u_slice1/ret_valid[2]`` into the write data of result buffer 2. The slice's mutant figures
are those of the locked bench alone, which binds at a release; with the second bench they are
29 of 30 and 19 of 20. Its survivors are ``input_valid[0]`` stuck at 1, which only holds the
root clock gate open, the refresh term of bank 7's SRAM clock gate stuck at 1, which only
opens that gate in more cycles, and the write-back ``bank_read`` stuck at 1 and a lane's
``grant_update`` stuck at 0, which the second bench catches. The top's survivors are those of
release 2.0: the APB reset synchronizer's first stage stuck at 1 and a bank queue's
``occupied`` stuck at 0. The top's wire length grew by 11 %; where it grew was not
analysed.

4. Power before and after
-------------------------

Sign-off's power over the bench's uniform window (3,046 to 11,046 ns, 8,000 cycles at four
updates per clock) at TT, in mW. Standard cells are the power less the macros'. Release 2.0's
figures are those of its layouts rebuilt for run ``power_1``, which gave its recorded
synthesis counts again.

=================================  =============  =============  =============
Figure                             Release 2.0    Release 2.1    Change
=================================  =============  =============  =============
Slice, power                       60.83          45.19          -25.7 %
Slice, macros                      49.54          34.06
Slice, standard cells              11.29          11.13
Slice, drop                        0.361 %        0.281 %        share 0.35 %
Top's own, power                   45.63          46.40
Top's own, standard cells          14.66          15.32
Top with its slices                288.96         227.18         -21.4 %
Top, drop                          about 2.72 %   2.082 %        share 2.65 %
Slice, idle (project check)        1.376          1.271
Top's own, idle (project check)    23.263         23.507
Top with its slices, idle          28.77          28.59
=================================  =============  =============  =============

The bank SRAMs' Liberty power fell from 22.82 to 7.34 mW per slice: each SRAM is clocked now
only in the cycles where an access is due. The sums by unit are in run ``power_1``.
Idle power is the project's power check over the idle run's window, macros' Liberty power
included. The top's own logic idles at 0.24 mW more, from its clock tree of larger LVT
buffers (1.33 against 1.08 mW), while the top with its slices idles at 0.18 mW less.

5. The 900 MHz grade
--------------------

The 900 MHz grade was rebuilt from a clean checkout of commit 3c934f3 with ``make gds
LEVEL=src_top THREADS=4``. The slice's and the top's final DEFs came out byte for byte those of
a rebuild of commit 3108f7c, and the top's routed and filled database had the MD5 of run
``release_3`` (cffeff20), so this checkout's layouts of the grade are release 1.1's. Sign-off
runs with ``--record`` on them (``signoff run signoff/src_slice.toml -j 4 --record`` and
``signoff run signoff/src_top.toml -j 6 --record``) ended SIGNOFF PASS, 29 and 30 checks, and
renewed the grade's recorded power with the uniform window, 53.41 mW per slice and 253.51 mW at
the top with its slices; no other recorded figure changed. The grade's whole sign-off with
the release bars was not run.

The first build of that checkout, before the slice abstract's pin columns were split by net
(commit 644c412), gave a different top, since the abstract then kept an obstruction above
every pin whose own wire runs up its track; the 1 GHz top's sign-off routing check found
1,418 end-of-line markers at those pins on such a layout.

6. Continuous integration
-------------------------

``HOME=$(mktemp -d) .ci/run`` on a clean clone of commit d9b39b0, with nothing else running,
passed its fourteen steps in 22 minutes 6 seconds. The steps now run as separate make
targets, eight at a time, and each status line gives its time (``build/ci/status``)::

   PASS bench-extra 5 s
   PASS bench-extra-1g 6 s
   PASS top-early 207 s
   PASS top-early-1g 207 s
   PASS slice-place-1g 218 s
   PASS slice-place 221 s
   PASS slice-equiv-1g 44 s
   PASS slice-equiv 48 s
   PASS slice-early 207 s
   PASS slice-early-1g 221 s
   PASS slice-function 856 s
   PASS slice-function-1g 871 s
   PASS top-function-1g 1222 s
   PASS top-function 1326 s
   14 passed, 0 failed

The top's bench, coverage and mutant step of the 900 MHz grade sets the time; the layout steps
end within 8 minutes. Run ``release_4`` had given 25 minutes 21 seconds for twelve steps in
four fixed chains.
