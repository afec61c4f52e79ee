Hand-off views, run 2
=====================

1. Run
------

The views and their checks were made inside the release run ``release_1``, which ran ``make
signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` in a clean checkout of commit 260d594. That
target lays out both levels, runs sign-off on each, then ``make checks``, ``make
report-clocks`` and last ``make handoff check-views`` with the default two threads. The views
took 2 minutes and their checks about 4.5. ``make check-views-cases`` is not part of the
target and was not run. The figures below were read from the view folders, the check reports
under ``build/handoff/checks/`` and the log of the run.

2. Results
----------

The abstract and cell checks passed on both levels. The timing check failed on both::

   CHECK lef src_slice PASS 520 signal pins and supply VDD VSS match the DEF and GDS, obstructions cover M1 to M7
   CHECK liberty src_slice FAIL 4 faults, first: func SS: 730 drivers without parasitics in flat timing; worst difference -12.4 ps at u_slice3/ret_pop[1] (shift SS setup), tolerance +5/-5 ps (-40 on the ret_pop loop)
   CHECK cells_view src_slice PASS 0 excluded instances, 51441 standard cells, SLVT 9.78%, 70864 physical, 208 spare
   CHECK lef src_top PASS 635 signal pins and supply VDD VSS match the DEF and GDS, obstructions cover M1 to M7
   CHECK liberty src_top FAIL 4 faults, first: func SS: 730 drivers without parasitics in flat timing; worst difference -1.2 ps at scan_out[9] (func SS hold), tolerance +5/-5 ps (-40 on the ret_pop loop); 2 exception ports not compared
   CHECK cells_view src_top PASS 0 excluded instances, 34212 standard cells, SLVT 6.68%, 37613 physical, 117 spare
   2 of 6 view checks failed

Every compared pin of both levels lies within its tolerance in both modes at SS and FF. The
four faults of each level are one per mode and corner, and all are the same 730 drivers
without parasitics. They are the outputs of the spare gates, 10 in each of the 16 clusters of
a slice and of the 9 clusters at the top (4 x 160 + 90), which have no net. Commit 26c61f6 made
the project's flat timing check count such drivers apart as unloaded, and
``scripts/check_views_timing.tcl`` still counted every unannotated driver. With the same
change (commit 24afa25), ``make check-views-liberty-src_slice check-views-liberty-src_top``
was run again on the same views in the release checkout, and both passed::

   CHECK liberty src_slice PASS worst difference -12.4 ps at u_slice3/ret_pop[1] (shift SS setup), tolerance +5/-5 ps (-40 on the ret_pop loop)
   CHECK liberty src_top PASS worst difference -1.2 ps at scan_out[9] (func SS hold), tolerance +5/-5 ps (-40 on the ret_pop loop); 2 exception ports not compared

The table compares the figures with run ``handoff_1`` (layouts of commit ac15b8a).

=======================================  ================================  ================================
Figure                                   handoff_1                         handoff_2
=======================================  ================================  ================================
Slice pins extended by their own wire    none                              159
View against flat, worst overall         -30.6 ps ``u_slice0/ret_pop[2]``  -12.4 ps ``u_slice3/ret_pop[1]``
View against flat, worst off the loop    +4.5 ps ``u_slice3/dsc_valid``    +4.7 ps ``u_slice2/dsc_write``
Top view against flat, worst             +3.8 ps ``scan_in[15]``           -1.2 ps ``scan_out[9]``
Slice budget reference at SS             351.7 ps                          396.8 ps
Top budget reference at SS               444.5 ps                          501.8 ps
Slice registers against the top's        13.8 ps ahead, 4.4 ps behind      0.6 ps ahead, 6.7 ps behind
reference, SS and FF
Slice chains, flip-flops                 2,821 to 2,822                    2,829 to 2,830
Standard cells, SLVT share, slice        57,915, 10.21%                    51,441, 9.78%
Standard cells, SLVT share, top          38,710, 9.71%                     34,212, 6.68%
Spare cells, slice and top               none                              208 and 117
Verdict of ``make check-views``          6 of 6 passed                     4 of 6 passed
=======================================  ================================  ================================

The slice's abstract and its ``func`` views of SS, TT and FF were compared with those of the
slice's layout step, on which the top was laid out. They are the same byte for byte, apart
from the library names, although the hand-off session reads the SDC before the parasitics and
the layout step after them. The layer shares of the guide's section 9 were taken from the two
abstracts, as the merged area of obstructions and pins on each layer over the die.

3. Found on the way
-------------------

The top has 9 spare clusters (117 cells) in the release layout, against the 7 of the trial
placement of run ``spares_1``, which was made before the spine ends were changed.

The clock files count the macros' clock pins with the registers (11,327 pins in the slice for
11,319 flip-flops, 6,021 at the top for 6,017), because the session that writes them does not
flag the macros. The earliest arrival of each file is therefore a macro's.

Sign-off of the top ended FAIL on ``record`` alone. The release run counts each slice into the
top's power with the 49.1 mW of its own run::

   fail power_mw: 234.4, recorded as 37.978 (within 0.76)

4. Not done
-----------

The bad inputs of ``tests/cases/handoff/`` were not run on these views, and the abstract
check's allowance for pin extensions, added after run ``handoff_1``, has no bad input of its
own. The TT views are written but not compared. The top's views were not compared with views
written with the parasitics read before the SDC.
