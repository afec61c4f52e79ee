Top layout to merged GDS, run 3 (spine ends, grid, slice pin edge)
==================================================================

1. Run
------

The top netlist of the frozen RTL (commit 12444ed, synthesis as in run ``rtl_freeze``) was
taken to a routed database and a merged GDS by ``make gds LEVEL=src_top THREADS=4``, on the
slice layout and views of commit ac15b8a. Each top layout took about 6 minutes at 4
threads. The layout made with the scripts of commit ac15b8a on the same slice is called
*before* below, and the intermediate layouts ``r1`` to ``r3`` are named where they are
used. The sign-off checks ``routing`` and ``ir`` were run on *before* and on this run with
``signoff run signoff/src_top.toml --only routing,ir``, and ``slack`` on this run.

.. image:: route_src_top_3.png
   :width: 320

The picture shows the two result buffers at each end of the spine, just inside the port
bands, and the sequencer's region at the middle of the spine.

2. Spine ends
-------------

2.1 Cause
^^^^^^^^^

Without port regions the request port registers of pipelines 0 and 1 lay 88.2 and 82.2 µm
from their pin edge, against 45.8 and 47.5 µm for pipelines 2 and 3. The table gives the
mean x of the registers of port 0 (pins at x = 0) after placement.

==========================================  ==========  ==========
Registers of port 0                         before      this run
==========================================  ==========  ==========
skid array, opcode and operand (138)        44.5 µm     7.6 µm
skid index bits 0 to 4 (15)                 246.0 µm    133.9 µm
head bank selects (11)                      245.1 µm    133.0 µm
head slice selects (4)                      236.0 µm    176.5 µm
slot clock gates (3)                        249.7 µm    137.3 µm
skid sequence numbers (18)                  110.7 µm    135.7 µm
sequencer age marks (108, all ports)        261.6 µm    166.9 µm
==========================================  ==========  ==========

Before the change the control registers of all four ports sat in one cluster with the
sequencer's age marks at the east end of the spine. The sequencer compares the skids of
all four pipelines every cycle, so its wires run to both spine ends and their length is
the same anywhere between them. Nothing held it at the middle, and at the east end it drew
the west ports' control registers 200 µm from their pins. The register spreading of
timing-driven placement was not the cause: a trial placement without it gave the same
places to 0.1 µm.

2.2 Fix
^^^^^^^

Two trial placements (stages 5 to 7) separated the parts of the fix. The new spine ends
alone left the sequencer at the east end, with ports 0 to 3 at 75.7, 99.3, 38.5 and 49.4
µm. A region for the sequencer alone, on the old spine ends, pulled it to the middle, but
the merge queues spread over the west half and placement missed setup by 18.2 ps, with
ports at 66.5, 72.9, 62.1 and 58.9 µm.

The floorplan does both. The two result buffers of each spine end stand side by side just
inside one port band of 17.28 µm, which holds the skids and port registers of both
pipelines, with 4.32 µm between the buffers. Each buffer's pin edge is on an M5 track. A
region of 30 µm at the middle of the spine holds the sequencer's 177 registers, and the
port regions are gone. The merge queues then settle towards their slices (queues 0 and 2
near x = 80 µm, queues 1 and 3 near x = 229 µm, against 102 and 184 µm before).

Global route ended without overflow of the tracks themselves in both layouts (no GRT-0116
or GRT-9012). Of what remains over the capacity less the 25 % layer adjustment, 1,506 of
1,531 tracks lie in the middle of the spine (x 40 to 271 µm) and 21 at its ends. ``make
check-floorplan LEVEL=src_top`` passes ports 0 to 3 (44.6, 49.3, 45.5 and 58.8 µm) and
fails only because ports 0 and 1 are still listed in ``signoff/pending``.

3. Grid at the spine ends
-------------------------

3.1 Cause
^^^^^^^^^

Sign-off found 4.80 % on VDD at the buffer of pipeline 0 and 4.69 % on VSS at that of
pipeline 3 before the change. The flow's grid analysis of a trial placement (the bump
points of ``[power]`` as sources, activity 0.2) shows why: the four buffers draw 20.0 of the
top's own 34.2 mW, each as a point load on its M4 pin strips. Their current reached M7
only at the core straps beside them, through M6 straps up to 8 µm long, and the spine had
one M8 pair (y 180 to 185 µm) to carry it to the M9 straps under the bumps.

3.2 Fix
^^^^^^^

The trial grids below were laid over that trial placement and analysed with the flow's
grid analysis. Its figures run about 1.4 times lower than sign-off's (3.34 % against
4.80 % on the layout before the change), so they only rank the trials.

===================================================================  ========  ========
Trial grid                                                           VDD       VSS
===================================================================  ========  ========
grid of commit ac15b8a                                               3.55 %    3.65 %
buffer grid with own M7 straps, M8 unchanged                         4.01 %    3.73 %
M8 pitch 25 → 12.5 µm                                                2.49 %    2.42 %
M8 at 12.5 µm, buffer grid with M5 every 1.2 µm, own M7, M7 to M8    1.69 %    2.08 %
as above, M9 2.4 µm wide                                             1.48 %    1.90 %
M8 pitch 10 µm from 1.2 µm, buffer grid as above, M9 1.6 µm          1.62 %    1.35 %
M8 pitch 10 µm, buffer grid as above, M9 2.4 µm (layout ``r3``)      1.42 %    1.22 %
M8 2.0 µm wide, M9 3.0 µm, buffer M6 0.544 µm (this run)             1.13 %    1.13 %
===================================================================  ========  ========

Own M7 straps over the buffers made the drop worse while the spine had one M8 pair,
because the core's M7 straps stop at the buffer's halo and the current then ran along M7
to the middle of the buffer. With M8 every 10 µm, three pairs of each net cross every
buffer and the buffer's M7 straps carry its current straight up. M8 is at its widest
(2.0 µm). Each M9 strap still lies under its bumps of ``[power]``, whose points are
unchanged, and wide M8 and M9 keep the 1.0 µm spacing that the rules ask for at that
width. Layout ``r3`` reached 2.14 % on VDD and 2.00 % on VSS at sign-off, and this run
1.78 % and 1.60 %.

The maps below were drawn by ``scripts/drop_map.py`` from the voltage files of the two
sign-off runs (VDD above, VSS below, 0 to 5 % from blue to red, each buffer filled with
the drop at its node). Before:

.. image:: drop_src_top_3_before.png
   :width: 620

This run:

.. image:: drop_src_top_3_after.png
   :width: 620

4. Slice pin edge
-----------------

4.1 Cause
^^^^^^^^^

Sign-off's routing check found 24 end-of-line markers (``rules/Lef58EolKeepOut/M5``) before
the change and in this run, at the same three pins of every slice: ``scan_in[0]``,
``ret_data[39]`` and ``scan_in[3]`` (x 0.72, 73.10 and 143.18 µm in the slice's R0 frame).
The router's own check left 5 and 6 markers (``Metal Spacing`` on M5 beside a pin), 4 of
them at ``ret_data[43]`` of every slice.

Both come from the slice abstract. ``write_abstract_lef`` grows the slice's shapes until
they merge, so its M5 obstructions cover the pin row. Most pins lie inside wide obstruction
rectangles. At ``scan_in[0]`` the obstruction is a copy of the lone pin, and at
``ret_data[39]`` and ``scan_in[3]`` a 47 nm stub of the pin's own wire stands above the
pin. The top's wire ends inside the pin, on the M6 track 20 nm inside the slice edge, and
the checker takes these narrow pieces of the pin's own metal for another shape in the wire
end's keep-out. At ``ret_data[43]`` the router drops a V5 from an M6 track inside the pin
row, and its M5 lies in the obstruction beside the pin.

The pins' spacing of four M5 tracks is not the cause, and the top cannot steer around it.
Layout ``r2`` closed M6 along the pin edges. The router's way into the pins stayed the
same: it dropped its vias through the closed band, with 48 shorts and 56 markers in all,
and the band was taken out again.

4.2 Change for the slice's abstract
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A trial abstract was made from the same routed slice: the flow's abstract, with every M5
obstruction within 0.3 µm of the pin edge removed, each pin extended by its own M5 wire
there (220 pins, at most 0.2 µm deep, so that 0.1 µm stays clear below the obstruction),
and the three other M5 shapes there, taken exactly from ``write_abstract_lef
-bloat_factor 1``, kept as obstructions. Its timing views, written again from the same
slice, were byte for byte those of the flow. The table gives the markers with each
abstract.

=========================================================  ==============  ==============
Layout and abstract                                        Router's check  Sign-off rules
=========================================================  ==============  ==============
layout ``r3``, flow's abstract                             4               24
``r3`` wires, trial abstract (check only)                  0               0
``r3`` wires, exact abstract of bloat factor 1             162             not run
top laid again on the trial abstract (``t2``)              0               0
first trial, pins extended to 0.3 µm (``t1``)              0               38
=========================================================  ==============  ==============

The exact abstract shows why the growth is needed elsewhere: every pin then has a narrow
copy of itself as an obstruction. In the first trial each extended pin met the
obstruction at 0.3 µm, which gave 38 markers there, hence the gap of 0.1 µm in the second.
The top laid on the trial abstract, with the grid of ``r3``, reached +27.2 ps of setup and
+10.4 ps of hold at FF (``t2``). The change belongs to the slice's abstract step and was
not made here, so this run keeps the markers of section 4.1.

5. Results
----------

The table compares the layouts before and after the change with run ``route_src_top_2``.
Timing is the flow's final report unless marked as sign-off's, whose figures for run
``route_src_top_2`` come from run ``signoff_2``.

==================================  ====================  ====================  ====================
Figure                              route_src_top_2       before                route_src_top_3
==================================  ====================  ====================  ====================
Die                                 311.47 x 367.20 µm    311.47 x 367.20 µm    311.47 x 367.20 µm
Channel between slices              10.728 µm             10.728 µm             10.728 µm
Ports 0 / 1 / 2 / 3 from their      85.8 / 89.8 / 47.6 /  88.2 / 82.2 / 45.8 /  44.6 / 49.3 / 45.5 /
pin edge (target 70 µm)             43.2 µm               47.5 µm               58.8 µm
WNS at SS, placement                +42.0 ps              +29.3 ps              +32.4 ps
WNS at SS, global route             -36.5 ps              +15.9 ps              +24.5 ps
Global route over the adjusted      not kept              4,417 tracks          1,531 tracks
capacity (free tracks left)
WNS / TNS at SS, routed             -2.0 / -2.0 ps        +40.1 / 0 ps          +54.3 / 0 ps
Hold WNS at FF, routed              +8.8 ps               +7.7 ps               +8.5 ps
Setup / hold, sign-off              met / -1.3 ps         not run               +60.1 / +7.5 ps
Router markers                      8                     5                     6
Sign-off routing rules              42                    24                    24
Static drop VDD / VSS, sign-off     4.80 / 4.67 %         4.80 / 4.69 %         1.78 / 1.60 %
Instances without fill and taps     not kept              38,718                36,347
Signal wire, sign-off               not kept              537,892 µm            496,951 µm
==================================  ====================  ====================  ====================

Sign-off's slack check passed every item of this run, at setup +60.1 ps (``req0_index[1]``
to the sequencer's eligibility at SS) and hold +7.5 ps (a scan path between two skid
slots of port 0 at FF). The slice's period miss of run ``route_src_top_2``
(``u_slice0/clk``) now passes by 15.2 ps on the slice of commit ac15b8a. The last lines of
the final report read::

   SS   wns           54.3 ps   tns        0.0 ps
   SS   hold_wns      33.9 ps   tns        0.0 ps
   FF   wns          275.0 ps   tns        0.0 ps
   FF   hold_wns       8.5 ps   tns        0.0 ps

6. Not done
-----------

The abstract change of section 4.2 was not made, so the 24 end-of-line markers and the 6
router markers of this run remain open. The hold of the flow at FF, +8.5 ps, is 0.3 ps below
that of run ``route_src_top_2``. Its worst paths are scan paths between the skid slots of
one port, whose gated clocks differ by about 40 ps. It varied from +3.6 to +9.3 ps over
the intermediate layouts without a change in the clock tree's settings.

Sign-off was run on this layout for ``routing``, ``ir``, ``slack``, ``grid``, ``macros``,
``placement`` and ``lvs``, and the early check (``--early``) on its placement. Every item
passed but the markers of section 4, the rows of ``signoff/pending`` that no longer fail,
which sign-off reports as failures until they are removed, and ``lvs`` ``gds/wires``: 4,144
shapes of the database are missing from the merged GDS, against 2,368 in run ``signoff_2``.
They are the M4 parts of the M4 to M5 vias on the buffers' supply pins, four items for each
of the 1,036 vias ``VIA45_1_2_58_58`` (592 before), which the denser buffer grid adds, and
they are an open point of the GDS merge, not of the grid. A trial grid with the buffer's M5
back at 2.4 µm would halve them, at 1.25 % against 1.13 % on VDD in the flow's analysis. The
drc, power and remaining checks were not run. Rows of ``signoff/pending`` that no longer
fail (the floorplan misses of ports 0 and 1, the top's drop on VDD and VSS and the slack
rows of the top) were not changed here. The place of the M8 pairs follows from the spine's
height, which is fixed with the outline.
