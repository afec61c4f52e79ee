Hand-off views, run 1
=====================

1. Run
------

``make handoff`` and ``make check-views`` were run with two threads in the clone of branch
``handoff``, on the routed slice of flow commit ac15b8a and the top routed on it in the same
clone (``make gds LEVEL=src_top THREADS=2``). ``make check-views-cases`` then ran the bad
inputs of ``tests/cases/handoff/``. The views took 2 minutes and the checks about 4.

2. Results
----------

Every view check passed on both levels.

==========  ==========================================================================
Check       Result
==========  ==========================================================================
lef         slice: 520 signal pins and VDD, VSS match DEF and GDS, M1 to M7 covered;
            top: 635 signal pins, slices drawn four times in the GDS, M1 to M7 covered
liberty     slice: worst -30.6 ps at ``u_slice0/ret_pop[2]`` (SS setup), +4.5 ps
            elsewhere; top: worst +3.8 ps at ``scan_in[15]`` (SS hold), ``rst_n`` and
            ``presetn`` not compared
cells_view  slice 0 excluded of 57,915 cells, SLVT 10.21%; top 0 of 38,710, SLVT 9.71%
==========  ==========================================================================

Seven bad inputs were caught. ``liberty_driving_cell`` is a listed miss, because the views
written with the drivers came out the same as the hand-off views.

3. Found on the way
-------------------

The abstract check first read the slice's LEF by a relative path, which the LEF reader takes
from the DEF's folder, and left the slices in the top's DEF as empty boxes with a warning
only. The check now reads every LEF by absolute path and stops on any cell without geometry.

A trial view of the slice written without derates read up to 44 ps more setup slack than flat
timing. The top's view compared with its ports driven by ``BUFx4_ASAP7_75t_R`` differed by
some 8 ps at every port through the clock driver, and by up to 14.8 ps of optimistic hold on
inputs with long nets, so the check leaves the ports undriven as the view was written.

4. Not done
-----------

Sign-off was not run on these layouts, so their IR drop, DRC and LVS are open. The TT views
are written but not compared.
