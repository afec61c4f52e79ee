Top layout to merged GDS, run 2 (frozen RTL)
============================================

1. Run
------

The top netlist of the frozen RTL (commit 12444ed, 25,896 cells with ``src_slice`` as a
box) was taken to a routed database and a GDS merged with the slice of run
``route_src_slice_2``, in the same clone, by ``PORT_REGIONS=0 make gds LEVEL=src_top`` at 8
threads (the default since commit f713c01). The top layout took 9 minutes.

.. image:: route_src_top_2.png
   :width: 320

2. Port regions
---------------

With the port regions of run ``route_src_top_1``, global route on the frozen RTL stopped at
GRT-0116. The overflow lay in a column of gcells along the inner edge of each region (x
67 to 69 µm and 240 to 243 µm), up to 132 % of the tracks::

   [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill, up to 132%
   near (240.5, 187.0) um.

A placement density of 0.50 instead of 0.60 left the overflow where it was (131 %). Regions
12 µm wider moved it to their new edge (138 % near x = 79.8 µm), and regions 24 µm wider left
the middle of the spine 157 sites short for the tree buffers (DPL-0036). The regions pack the
port registers against their inner edge from inside and the spine logic from outside, so
this run leaves them out (``PORT_REGIONS=0``, now the flow's default). The placement check
then finds the registers of ports 0 and 1 centred 85.8 and 89.8 µm from their pin edge,
beyond the target of 70 µm, and those of ports 2 and 3 at 47.6 and 43.2 µm. Both misses are
listed in ``signoff/pending``.

3. Results
----------

The table compares the run with run ``route_src_top_1`` (RTL 3c08127, port regions).

==================================  =======================  =======================
Figure                              route_src_top_1          route_src_top_2
==================================  =======================  =======================
Die                                 315.20 x 370.98 µm       311.47 x 367.20 µm
Channel between slices              10.800 µm                10.728 µm
WNS at SS, placement                not kept                 +42.0 ps
WNS / TNS at SS, global route       -282.0 ps                -36.5 ps / -248.7 ps
WNS / TNS at SS, routed             -207.3 ps / -661.8 ps    -2.0 ps / -2.0 ps
Hold WNS at FF, routed              -15.8 ps                 +8.8 ps
Router markers                      0                        8
Slew misses (router)                85                       0
Cells, slices and buffers included  32,012                   39,329
==================================  =======================  =======================

The final report reads as follows::

   SS   wns            -2.0 ps   tns       -2.0 ps
   SS   hold_wns       30.3 ps   tns        0.0 ps
   FF   wns           248.2 ps   tns        0.0 ps
   FF   hold_wns        8.8 ps   tns        0.0 ps

The one failing endpoint is ``u_sequencer.eligible[0]``, from the input ``req0_valid``,
2.0 ps short. The sign-off run on this layout is recorded in run ``signoff_2``.

4. Not done
-----------

No ECO was run for the 8 router markers or the one setup endpoint. ``PORT_REGIONS=1``
brings the regions back.
