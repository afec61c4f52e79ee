Slice layout to GDS, run 2 (frozen RTL)
=======================================

1. Run
------

The frozen RTL (commit 12444ed) was synthesized and taken to a routed database, GDS and the
views for the top in a fresh clone of commit 2512ed0, by ``make synth`` and ``make gds``
with ``LEVEL=src_slice`` and 8 threads, in 40 minutes. The flow is that of run
``route_src_slice_1``. The outline follows from the frozen netlist (42,692 cells of 7,114
µm²) at 54 % starting utilization. Timing below is the router's own, on extracted wires, in
the functional mode.

.. image:: route_src_slice_2.png
   :width: 320

2. Results
----------

The table compares the frozen RTL with the trial netlist of run ``route_src_slice_1``.

==================================  =======================  =======================
Figure                              route_src_slice_1        route_src_slice_2
==================================  =======================  =======================
RTL                                 3c08127                  12444ed (frozen)
Die                                 151.09 x 164.43 µm       149.26 x 162.54 µm
WNS / TNS at SS, placement          -13.6 ps (run 3)         -75.5 ps / -2,006.8 ps
WNS / TNS at SS, global route       +16.1 ps                 -85.2 ps / -6,506.2 ps
WNS / TNS at SS, routed             +19.5 ps / 0             -15.3 ps / -230.9 ps
Hold WNS at FF, routed              +9.5 ps                  +8.9 ps
Router markers                      0                        3 (shorts)
Slew misses (320 ps, router)        0                        13, worst 706.6 ps
Cells, fill and taps left out       59,340                   58,282
==================================  =======================  =======================

The final report reads as follows::

   SS   wns           -15.3 ps   tns     -230.9 ps
   SS   hold_wns       22.9 ps   tns        0.0 ps
   FF   wns           123.8 ps   tns        0.0 ps
   FF   hold_wns        8.9 ps   tns        0.0 ps

3. Causes
---------

The worst path starts at a bank queue's read pointer (``g_bank_queue[4]``), runs through the
lane's issue arbitration, the direct refresh's port decision and the write-data select of
another bank of the same lane, and ends at ``g_bank[6]`` ``wd_in``. The frozen RTL added that
select: the SRAM port of a bank now depends in the same cycle on whether any update of the
lane reads it. The SRAM's clock arrives about 118 ps ahead of the launching register here,
after pessimism removal, which the plan set at about 60 ps, so the path loses twice the
planned lead. The 13 slew misses are on ``load_slew`` buffers of the same fan-out, whose nets
the router lengthened.

The three router markers are shorts on M2 and M4 at x 58 to 60 µm, y 162.1 to 162.3 µm, in the
strip between the top of SRAM column 1 and the die edge. The sign-off LVS check reports the
same three shorts.

Placement left the stage registers of lane 0 east of their channel, so the floorplan check's
``lane.0`` target is missed and listed in ``signoff/pending``. Holding them in the channel
by a region met the target but took the placed slack from -75.5 to -144.7 ps, so that
region is not in the flow.

4. Not done
-----------

No ECO was run. The path above needs either a registered port decision or a smaller SRAM
clock lead, and the shorts a local reroute. The sign-off run on this layout is recorded in
run ``signoff_2``.
