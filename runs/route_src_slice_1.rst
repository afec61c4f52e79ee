Slice layout to GDS, run 1
==========================

1. Run
------

The slice netlist of run ``place_src_slice_3`` (RTL of commit 3c08127, 43,402 cells) was
taken from placement to a routed, filled database and its GDS by ``make final gds abstract
picture LEVEL=src_slice``, at 8 threads. The flow adds the clock tree (``8_cts``), setup
and hold repair with SS and FF loaded together (``9_repair_timing``), global route with
repair (``10_global_route``), detailed route (``11_detail_route``), fill (``12_fill``) and
the final outputs in ``build/src_slice/final/``. The LEF and the SS, TT and FF Liberty
views for the top were written from the routed database with its extracted parasitics,
each corner in a session of its own. Timing below is the router's own, on wires extracted
with the platform's rules, in the functional mode.

.. image:: route_src_slice_1.png
   :width: 320

2. Results
----------

The table compares the routed slice with its placement in run ``place_src_slice_3``.

==================================  =======================  =======================
Figure                              place_src_slice_3        route_src_slice_1
==================================  =======================  =======================
Stage reached                       detailed placement       GDS and views
Die                                 151.09 x 164.43 um       151.09 x 164.43 um
WNS / TNS at SS                     -13.6 ps / -13.6 ps      +19.5 ps / 0
Hold WNS at FF                      not timed                +9.5 ps
Global route overflow               not routed               none (13 edges over the
                                                             adjusted capacity, with
                                                             free tracks)
Router markers after routing        not routed               0
Cells (no fill or taps)             43,402                   59,340
Hold buffers                        none                     9,194
Cell area, with SRAMs, over core    59.3%                    64.2%
Wire length, vias                   not routed               452,186 um, 634,397
==================================  =======================  =======================

Most of the hold buffers sit on the scan chains, whose flop-to-flop shift paths have no
logic and need about 20 ps each at FF. Setup met at every stage after the tree, from
+1.1 ps on the placement estimate through +16.1 ps at global route to +19.5 ps extracted.
The lane loop is no longer the worst path. The final report reads as follows.

::

   SS   wns            19.5 ps   tns        0.0 ps
   SS   hold_wns       18.7 ps   tns        0.0 ps
   FF   wns           129.9 ps   tns        0.0 ps
   FF   hold_wns        9.5 ps   tns        0.0 ps

3. Clock tree
-------------

The tree has 12,137 sinks behind the root gate at the clock pin, with a latency of 376.0
to 397.0 ps at SS (CTS-0901) and a largest clock-pin slew of 36.7 ps. The bank SRAMs are
taken off the tree while it is built, because the tree builder would put them on a tree of
their own. Each SRAM then gets a buffer of its own beside its clock pin, fed from a tree
net between the root gate and the registers that passes no group gate. The nets and buffer
sizes are tried until the SRAM clock leads the mean register arrival by about 60 ps, so
that the SRAM inputs meet their hold without buffer chains. The leads reached are listed
below.

==============  ==================  ==========  ==========
SRAM            Tree net            Arrival     Lead
==============  ==================  ==========  ==========
``g_bank[0]``   ``clknet_leaf_0``   339.9 ps    63.2 ps
``g_bank[1]``   ``clknet_leaf_0``   344.6 ps    58.5 ps
``g_bank[2]``   ``clknet_leaf_1``   343.0 ps    60.1 ps
``g_bank[3]``   ``clknet_3_0``      344.8 ps    58.3 ps
``g_bank[4]``   ``clknet_3_0``      321.0 ps    82.0 ps
``g_bank[5]``   ``clknet_3_0``      331.1 ps    71.9 ps
``g_bank[6]``   ``clknet_3_1_0``    353.1 ps    50.0 ps
``g_bank[7]``   ``clknet_3_1_0``    357.4 ps    45.7 ps
==============  ==================  ==========  ==========

The tree's levels lie 30 to 50 ps apart, so the stage accepts a lead of 30 to 95 ps and
stops with an error outside it.

4. Changes made on the way
--------------------------

- Signals are routed on M2 to M5, and M6 carries only the supply straps. The abstract is
  written with grown shapes rather than whole layers blocked, so that the top can route
  across the slices on M6 between the straps. With every layer up to M6 blocked, the
  top's global route could not close (section 4 of ``route_src_top_1``).
- Pins stand at least four M5 tracks apart. At two, the top's M6 landings on neighbouring
  pins broke the end-of-line and short rules along the slice edges.
- The FF corner reads the platform's SIMPLE library of release 211120 only. A glob had
  also read the later 250407 file, whose delays then replaced the first.
- Every port gets a buffer, because sign-off's electrical check asks for one at each
  port that switches.

5. Not run or not checked
-------------------------

- The netlist was synthesized from the RTL of commit 3c08127. The RTL has changed since
  (commits ef29e15 and c6e5fe0), so the layout is older than the RTL at the time of the
  sign-off run.
- The platform has one set of extraction rules, so ``src_slice_ss.spef`` and
  ``src_slice_ff.spef`` hold the same parasitics, and the TT view reads them too.
- ``src_slice.v`` leaves out the fill, decap, tap and end cap cells.
- The fakeram macros have no layout in the platform and stay empty boxes in the GDS.
