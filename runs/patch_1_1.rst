Release 1.1 metal-only patch of the slice, run 1
================================================

1. Run
------

Release 1.1 makes READ_CLEAR on a meter array fail (interface specification, sections 4.1
and 4.3). The slice was first rebuilt from the base function (``METER_READ_CLEAR_FAILS`` = 0)
with ``make gds LEVEL=src_slice`` at 8 threads. Its synthesized netlist and its routed and
filled database ``12_fill.odb`` came out byte for byte the same as those of run
``release_2`` (MD5 ``8b45bec4`` and ``40bf2ce7``), so the patch starts from the released
layout. ``make patch`` then ran the three sessions of the stage (``flow/metal_patch.tcl``,
``flow/patch_route.tcl``, ``flow/patch_finish.tcl``) with the connections of
``flow/src_slice/release_1_1.tcl``, in 31 s of wall time at 8 threads and 39 s at 4. Both
thread counts gave the same patched DEF.

The stage stops when the base is not the layout that the patch was derived from. It did so
once, when a slip had rebuilt the slice from the release 1.1 netlist::

   Error: metal_patch.tcl, 42 patch: _73808_ is not the OA211x2_ASAP7_75t_R of the base layout

2. Where the change goes
------------------------

In the lane the change takes READ_CLEAR out of the meter term of ``kind_fits``. Synthesis
built that term as one OA211 per lane, ``(opcode[0] | opcode[1]) & kind[1] & !kind[0]``, and
fed its inverse into the error decision through a pin with over 600 ps of setup slack. The
patch puts a NAND of the term and of the inverted READ_CLEAR decode in place of that
inverter, so the error paths through the index compare keep their cells and wires.

A first version ORed the new term into the D pin of each ``execute_error`` register, from
spare gates in clusters 7, 8 and 11. It routed clean, but the index-compare path into those
registers, with 58.3 and 49.4 ps of setup slack in the base, gained two gates and a detour
to the cluster and missed by 61.2 and 26.1 ps at SS. It was dropped for the version below.

=================  =====================  ==================================================
Cell               Master                 Connections
=================  =====================  ==================================================
``spare_11_3``     NAND2x1                lane 0 opcode[1] and opcode[0], the OA211's own
                                          inputs, to ``lane0_read_clear_n``
``spare_11_4``     NAND2x1                lane 0 meter term (``_73808_`` Y) and
                                          ``lane0_read_clear_n``, to ``lane0_meter_fits_n``,
                                          which takes over pin A1 of ``_73811_``
``spare_11_7``     AOI22x1                lane 1 opcode[1] and opcode[0] on A1 and A2, B1
                                          and B2 left on the tie-low net, to
                                          ``lane1_read_clear_n``
``spare_11_8``     OAI22x1                lane 1 meter term (``_73854_`` Y) on A1 and
                                          ``lane1_read_clear_n`` on B1, A2 and B2 left on the
                                          tie-low net, to ``lane1_meter_fits_n``, which
                                          takes over pin B2 of ``remap7394``
=================  =====================  ==================================================

All four gates are in cluster 11, the cluster nearest both lanes' error logic, which keeps 8
of its 12 spare cells. The other 15 clusters keep all 12. The inverters ``_73809_`` and
``_73855_`` stay in place with no load.

3. Routing
----------

With the router working on the whole database, the 13 nets whose pins changed were routed,
and the router moved 39 neighbours by a track or so to make way, clock leaf nets among
them. The stage now routes in a copy of the design in which every other net is special
wiring, so that nothing else can move, and copies the routed nets back into the database.
A net that only gained a pin keeps its wiring there, and the router adds the way to the new
pin. A net that lost a pin is routed anew.

The comparison of the base and patched DEF files (``scripts/compare_routing.py``) lists the
13 nets and the segments that they lost or gained per layer. No cell differs.

=========  ======================
Layer      Segments changed
=========  ======================
M2         79
M3         71
M4         30
M5         13
VIA12      38
VIA23      86
VIA34      41
VIA45      16
=========  ======================

M1, M6 and above, and the vias from M5 up, are unchanged. The router's own check found 0
markers and the wiring check 0 faults. The picture shows the window of 25 x 17.5 µm around
spare cluster 11 (``make build/src_slice/pnr/reports/patch_picture.png``, scaled down): the
wiring that the patch added on M2 (blue), M3 (red), M4 (green) and M5 (orange), what it
removed in grey, the cells as outlines and the spare cells filled.

.. image:: patch_1_1.png
   :width: 480

4. Timing of the patched paths
------------------------------

The stage times the patched registers and the changed term on the extracted wires, at SS
for setup and at FF for hold, before and after the patch (``reports/patch_summary.txt``).

=====================================  ===================  ===================
Path                                   Base, setup / hold   Patched
=====================================  ===================  ===================
``g_lane[0]`` ``execute_error`` D      58.3 / 34.3 ps       57.4 / 34.7 ps
``g_lane[1]`` ``execute_error`` D      49.4 / 33.6 ps       49.3 / 33.6 ps
lane 0 meter term                      705.5 / 57.7 ps      568.6 / 83.2 ps
lane 1 meter term                      611.5 / 72.7 ps      592.7 / 78.6 ps
whole slice, this session              6.5 / 3.5 ps         6.6 / 3.6 ps
=====================================  ===================  ===================

5. Proof and sign-off
---------------------

A partial sign-off run of the patched slice (``--only logic,timing,layout,decks``, -j 6,
26.5 minutes) passed its 22 checks, ``frozen``, ``equiv``, ``rtl`` and ``slack`` among them:

::

   PASS  frozen       7 of 7 items passed, 187 s
   PASS  slack        36 of 36 items passed, 563 s
   figures: ... setup_slack_ns=0.026618 hold_slack_ns=0.004073 ...
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 13

The ``[frozen]`` table keeps base layers, placement, pins, pin order, outline, ports and clock
tree, and needed no ``except``. ``equiv`` proved the patched netlist equal to the resynthesized
release 1.1 RTL, and ``rtl`` to the RTL, where 122 of 34,798 compare points (bits of the
lanes' meter cost products) rest on random cycles, against 123 in run ``release_2``. The project's own
equivalence proof of the patched netlist against the release 1.1 RTL (``make equiv-1.1``)
gave EQUIVALENT. A rebuild of the base at 4 threads, made by mistake in a scratch folder,
also gave a ``12_fill.odb`` equal to that of run ``release_2``. Setup and hold slack of the whole
slice moved from +26.6 and +4.2 ps (run ``release_2``) to +26.6 and +4.1 ps.

6. Views
--------

The abstract written from the patched slice is byte for byte the LEF of release 1.0. The
timing views differ in values only (``scripts/compare_liberty.py``, 3,404 tables each):

======  ==============  =====================================================
Corner  Values changed  Largest change
======  ==============  =====================================================
SS      2,007           3.25 ps, setup of ``upd_slice[0]``
TT      1,596           0.04 ps, clock tree path of ``clk``
FF      1,365           0.03 ps, clock tree path of ``clk``, one table with
                        other index points
======  ==============  =====================================================

The setup arc of ``upd_slice[0]`` for a rising input is set by the path from the pin through
lane 0's index range check, whose entry index holds the slice number, to lane 0's error
register: ``upd_slice[0]``, the input buffer, ``_73806_`` (MAJ, the range compare),
``_73811_`` (AOI21), ``_73813_`` (OAI22), ``g_lane[0].u_lane.execute_error``. The patch drove
the A1 input of ``_73811_`` from the spare NAND over a new wire. Its slower transition is
carried to the gate's output, since timing keeps the worst slew that reaches a pin from any
input, so the falling slew at ``_73811_/Y`` rose from 20.2 to 37.7 ps and ``_73813_`` took
16.3 ps instead of 13.7 ps. The new wires beside the net of ``_73806_`` added 0.24 fF to it.
In flat timing of the routed slice at SS the path's slack fell from 63.08 to 59.92 ps
(3.16 ps), the change that the view gives as 3.25 ps at its own input slew and clock
arrival. The falling input, whose worst path ends at the refresh sweep's ``meter_row``
register with 51.5 ps of slack, moved by 0.1 ps.

7. Whole runs
-------------

The bench, gate simulation, coverage and mutants of release 1.1 were not part of the partial
run. A whole sign-off run of the patched slice with the release 1.1 bench (``--record``, -j 6,
39.5 minutes) then gave SIGNOFF PASS with 29 checks, ``gatesim`` at 24 of 24 runs on the
release 1.1 synthesis and the patched netlist, and ``goals`` at 5 of 5, and its figures were
recorded in ``runs/signoff.csv``. Run ``release_3`` repeated both from a clean checkout.
