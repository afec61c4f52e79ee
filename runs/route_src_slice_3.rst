Slice layout to GDS, run 3 (fixed outline, SRAM clock lead, routing room)
==========================================================================

1. Run
------

The frozen RTL was synthesized again (42,692 cells, the same netlist as run ``rtl_freeze``)
and taken to a routed database, GDS and views by ``make gds LEVEL=src_slice`` at 8 threads
with the flow of commit ac15b8a. The whole layout took about three minutes. Three changes
against run ``route_src_slice_2`` went in together, each at the cause named in that
record:

- The outline is fixed at the figures of RTL freeze (2,724 sites by 594 rows, die 149.26 x
  162.54 µm) instead of being derived from the netlist's area on each run.
- The upper SRAMs stand 2.0 µm below the core's top edge. That strip holds no row, so the
  nets to the SRAMs' top pins have 3.08 µm of routing room to the die edge, where the router
  had left the three shorts.
- The SRAM clock lead aims at 45 ps instead of 60 ps, with 30 to 60 ps accepted after the
  tree. Repair keeps 20% of the slew and load limits in hand (0% before).

The sign-off run on this layout, ``slice_3``, was made in a separate clone of the same
commit with ``signoff run signoff/src_slice.toml -j 4`` and took 63 minutes.

.. image:: route_src_slice_3.png
   :width: 320

2. SRAM clock lead
------------------

The SRAM inputs hold for 50 ps. With 15 ps of hold margin in repair and a register
clock-to-output of at least 20 ps at FF, a lead of 45 ps meets that hold without buffers
on a direct path. A larger lead only takes time from the write-data and address paths.
The lead is now reported for each SRAM after the tree, after global route and after
routing (``reports/cts_macros.txt``, ``groute_macro_leads.txt``, ``final_macro_leads.txt``),
against the mean register arrival at SS.

======  ==================  ==================  ==================
Bank    After the tree      After global route  Routed
======  ==================  ==================  ==================
0       50.8 ps             52.1 ps             47.3 ps
1       51.7 ps             34.9 ps             62.5 ps
2       54.7 ps             37.5 ps             63.0 ps
3       45.9 ps             34.8 ps             47.0 ps
4       52.4 ps             49.2 ps             51.7 ps
5       50.4 ps             43.7 ps             51.1 ps
6       56.4 ps             60.1 ps             55.4 ps
7       56.3 ps             59.3 ps             71.2 ps
======  ==================  ==================  ==================

The mean register arrival was about 384.5 ps after the tree (arrival plus lead), 393.4 ps after global route and
362.0 ps routed. The routed leads spread from 47.0 to 71.2 ps, against about 118 ps on the
failing path of run 2.

3. Results
----------

The table compares the run with run ``route_src_slice_2``. Timing is the router's own on
extracted wires, in the functional mode.

==================================  =======================  =======================
Figure                              route_src_slice_2        route_src_slice_3
==================================  =======================  =======================
WNS / TNS at SS, placement          -75.5 ps / -2,006.8 ps   -45.9 ps / -185.8 ps
WNS at SS, global route             -85.2 ps                 +0.6 ps
WNS at SS, routed                   -15.3 ps                 +15.2 ps
Hold WNS at SS / FF, routed         +22.9 / +8.9 ps          +10.1 / +11.5 ps
Router markers                      3 (shorts)               0
Slew, load and fanout misses        13                       0
Hold buffers (repair, global route) not kept                 7,171 and 1,476
==================================  =======================  =======================

The worst routed path is still of the class of run 2, from a bank queue's read pointer
through the lane's issue to another bank's SRAM, now with 15.2 ps to spare, above the
flow's margin of 10 ps.

4. Sign-off
-----------

Every check of run ``slice_3`` that judges the layout passed. The run ended SIGNOFF FAIL
only on rows of ``signoff/pending`` that no longer fail and on ``record``::

   FAIL  lvs          7 of 8 items passed, 289 s
           fail pending/shorts: nothing fails under the pending row src_slice:lvs:shorts: remove the row
   FAIL  slack        36 of 37 items passed, 1746 s
           fail pending/setup/func/SS: nothing fails under the pending row src_slice:slack:setup/func/SS: remove the row
   PASS  gatesim      24 of 24 items passed, 3436 s
   PASS  drc          3 of 3 items passed, 3552 s
   PASS  mutants      2 of 2 items passed, 3768 s
   FAIL  record       19 of 23 items passed, 0 s
           fail cell_area_um2: 9321.2, recorded as 9761.1 (within 195)

``electrical`` and ``routing`` failed the same way on the six slew rows and the three short
rows. Sign-off read setup +16.8 ps and hold +8.4 ps, and 49.2 mW at full load. The rows
were removed, and ``record`` compares with the figures of the first pass until
``runs/signoff.csv`` is written again from the final layout.

5. Not done
-----------

- The lane 0 registers still lie east of their channel (``checks.src_slice.floorplan.lane.0``),
  see run ``hold_buffers_1`` for the trials of pin order and regions.
- The hold buffers, about one for every flip-flop, are reduced in run ``hold_buffers_1``,
  which orders the scan chains by clock gate.
- DRC was run by sign-off on 51 of the die's 255 windows, as it draws them.
