Spare cells for metal-only changes, run 1
=========================================

1. Run
------

A stage of its own (``5_1_spares``, ``flow/spares.tcl``) now places spare cells after
global placement, ahead of the scan stitch, so that a later functional fix can be made in
metal. The slice was taken to ``10_global_route`` at 3 threads with the chains ordered by
clock gate, and compared with the gate order of run ``hold_buffers_1``, which has no
spares. The top was placed on the slice views of commit ac15b8a to ``7_detail_place`` in a
trial.

2. Spare set
------------

A cluster stands at every point of a 36 µm grid, centred on the core, that falls on a row,
so clusters land only where logic is placed. Every cluster holds the cells below, all from
the approved list. The stage stops if a cell is missing or excluded.

=======================  ======  =========================================
Cell                     Count   Connection
=======================  ======  =========================================
``TIELOx1_ASAP7_75t_R``  1       drives every spare input of the cluster
``INVx2_ASAP7_75t_R``    2       input tied low, output open
``BUFx2_ASAP7_75t_R``    1       input tied low, output open
``NAND2x1_ASAP7_75t_R``  2       inputs tied low, output open
``NOR2x1_ASAP7_75t_R``   2       inputs tied low, output open
``AOI22x1_ASAP7_75t_R``  1       inputs tied low, output open
``OAI22x1_ASAP7_75t_R``  1       inputs tied low, output open
``XOR2x1_ASAP7_75t_R``   1       inputs tied low, output open
``SDFHx1_ASAP7_75t_R``   2       D tied low, clocked, on a scan chain
=======================  ======  =========================================

The gates and the tie cell are dont_touch, so repair neither sizes nor removes them. The
flops are left free, because the tree builder stops at a dont_touch flop, and repair moved
one of the 32 to the LVT flavour. Each spare is listed with its master and location in
``reports/spares.txt`` of the run.

======  ========  =====  ==========  ==============================
Level   Clusters  Cells  Area        Flop clock
======  ========  =====  ==========  ==============================
Slice   16        208    28.46 µm²   output of the root clock gate
Top     7         91     12.45 µm²   ``clk`` port
======  ========  =====  ==========  ==============================

The slice's spares take 0.3% of its standard-cell area at global route. All 208 were still
in place there, at most 5.2 µm (0.4 µm on average) from where the stage put them.

3. Tie-off of the flops
-----------------------

The spare flops are clocked and stitched into the chains, with D tied low. The early
sign-off was run on two other ways of tying them off, made from the placed slice by
script, to see what it says.

===========================================  ============================================
Spare flops                                  Early sign-off
===========================================  ============================================
Clocked, on the chains (kept)                PARTIAL, all 5 checks passed
Clock pin tied low, on the chains            FAIL in constrained: the SI pins after the
                                             spares and ``scan_out[3]`` are unconstrained
                                             in both modes (9 endpoints)
Clocked, off the chains, QN open             PARTIAL, all 5 checks passed
===========================================  ============================================

Sign-off says nothing of an unloaded flop, but a flop off the chains fails the floorplan
check's scan coverage and the scan shift check, which count every scan flop. A clock pin that is already on the tree also spares a
later change from joining the tree in metal. The slice's flops hang below the root clock
gate rather than on the ungated clock, which runs only a few microns from the clock pin to
that gate. At the top the ``clk`` port feeds 87 gates and 24 flops directly, and the spares
join them there.

4. Results
----------

The table compares the slice with and without spares. The flow of commit c9a1089 gave
the same database at global route, byte for byte.

====================================  ======================  ======================
Figure                                no spares               spares
====================================  ======================  ======================
Scan flops, chain lengths             11,287, 2,821 to 2,822  11,319, 2,829 to 2,830
WNS at SS, 7_detail_place             -21.0 ps                -49.5 ps
WNS at SS, 10_global_route            +5.7 ps                 +5.5 ps
Hold WNS at FF, 10_global_route       +15.0 ps                +15.0 ps
Hold buffers, 10_global_route         1,600                   1,578
====================================  ======================  ======================

The worst placed path is the same in both, from a bank queue of lane 1 to the lane's
fetch stage, and the figure at global route is equal, so the placed difference is taken as
the noise of legalization rather than a cost of the spares.

The checks below ran on the placed slice with spares.

=======================================  =================================================
Check                                    Result
=======================================  =================================================
Equivalence, ``7_detail_place.v``        EQUIVALENT (exit 0)
Early sign-off, ``7_detail_place.def``   SIGNOFF PARTIAL, lock, placement, exceptions,
                                         constrained and sdc passed
Floorplan check, scan rows               all passed, 11,319 scan flops on 4 chains
Scan shift simulation                    PASS, 4 of 4 chains shift 11,319 flops
Cell list and SLVT share                 PASS, 0 excluded instances, SLVT 7.39%
=======================================  =================================================

The slice with spares was routed in detail with no router marker, at +16.9 ps of setup
and +13.6 ps of hold at FF (run ``hold_buffers_1``), and all 208 spares remained.

At the top the floorplan check passed 30 of 30 rows (``port.0`` and ``port.1`` open as
listed), with 6,094 scan flops on chains 16 to 19 and all 16 slice chains joined.

5. Not run or not checked
-------------------------

- No change was made with the spares, so no metal-only change has been routed or proved.
- The top was not routed in detail with spares, and the full sign-off was not run at
  either level.
- Equivalence and the early sign-off were run on the slice only. The top was placed on
  the older slice views and not proved.
- The repair reports each tie cell (RSZ-9918) because its twelve loads are dont_touch, and
  leaves it as it is.
