Top layout to merged GDS, run 1
===============================

1. Run
------

The top netlist of run ``place_src_slice_3`` (RTL of commit 3c08127, 22,053 cells with
``src_slice`` as a box) was taken to a routed, filled database and a GDS merged with the
slice's by ``make final gds check-floorplan picture LEVEL=src_top``, at 8 threads, on the
views of run ``route_src_slice_1``. The stages are those of the slice. The tree is
balanced against the slices' internal latency, which their Liberty views give as clock
tree paths (210 to 350 ps at SS), and the result buffers are hung on the register tree
as the slice's SRAMs are. Timing below is the router's own, on extracted wires, in the
functional mode.

.. image:: route_src_top_1.png
   :width: 320

2. Results
----------

The table compares the routed top with the last one that met timing, an earlier run of
this flow (section 3, trial C), and with its placement.

==================================  ===================  ===================  ===================
Figure                              Placement (run 3)    Trial C              route_src_top_1
==================================  ===================  ===================  ===================
Stage reached                       detailed placement   final, GDS           final, merged GDS
WNS / TNS at SS                     -4.2 ps / -4.9 ps    +48.3 ps / 0         -207.3 ps / -661.8 ps
Hold WNS / TNS at FF                not timed            +8.1 ps / 0          -15.8 ps / -74.4 ps
Global route, edges over the        not routed           1,268                2,485
adjusted capacity (free tracks)
Router markers                      not routed           63                   0
Slew misses (320 ps limit, SS)      not timed            145 (sign-off)       85 (router)
Cells, slices and buffers included  21,364               not kept             32,012
Hold buffers                        none                 not kept             4,194
Spine rows used                     42.7%                not kept             48.7%
Wire length, vias                   not routed           647,100 um, 496,771  682,092 um, 512,957
==================================  ===================  ===================  ===================

The die is 315.198 x 370.980 um, with a channel of 10.800 um and a spine of 39.96 um.
The floorplan check passed all 30 of its checks.

3. Routing across the slices
----------------------------

The first global routes did not close. The slice's abstract blocked every layer up to M6,
so that the top had only M7, a vertical layer, over the slices, and every net between the
west and east ends of the die had to cross the spine:

::

   [WARNING GRT-1285] 1529 nets must cross the edge of the area from (0.0, 0.0) to
   (151.1, 371.0) um, but at these settings the router counts 1459 tracks across it
   [ERROR GRT-0116] Global routing finished with congestion.

The slice now routes its signals on M2 to M5 and keeps M6 for its supply straps, and its
abstract grows shapes rather than blocking whole layers, so the top routes across the
slices on M6. Three more faults were found on the way, each mended in the flow. The table
lists the trials in order.

=====  ==========================================  ===================  ========================
Trial  Change                                      Global route at SS   Router markers
=====  ==========================================  ===================  ========================
A      slice M6 opened to the top                  -172.0 ps            3,673 when stopped
B      crosstalk cures of the router's repair off  -16.4 ps             18,153
C      top grid without M5 and M6 straps           -2.8 ps              63
run 1  slice pins four tracks apart, slew margin   -282.0 ps            0
=====  ==========================================  ===================  ========================

- In trial A the router's repair added about 10,000 buffers against crosstalk, which no
  limit asks for (RSZ-9972), and detailed routing was stopped after 9 minutes, still at
  3,673 markers. The setting that turns those cures off stands in ``tools/``.
- In trial B 17,144 of the markers were V6 cut spacing in the grid. The core grid drew its
  M5 and M6 straps over the slices, on the slices' own M6 supply pins and in the gaps of
  their abstract, and the slices' macro grid put a second via array 8 nm beside each core
  via. The spine's rails now reach the M7 straps by via stacks, and the slices join M7 at
  their M6 pins alone.
- The west slices stood at 1.080 um, 24 nm off the M5 track grid, and the router found no
  access to their 493 pins (DRT-0073). They now stand at 1.104 um.
- The 63 markers of trial C lay along the slice edges, where the top's M6 landings on
  slice pins 0.096 um apart broke the end-of-line and short rules. The slice now places
  its pins at least four M5 tracks apart, and run 1 routes with none.

4. Timing
---------

Run 1 misses setup by 207 ps and hold by 16 ps, where trial C met both with the same
netlist. The global-route repair of run 1 put hold buffers on the request input nets,
ahead of their port buffers, and these cost the setup side at SS:

::

   Startpoint: req1_index[2] (input port clocked by clk)
   Endpoint: g_port[1].u_port.head_bank_select[4]$_SDFF_PP0_
      500.0 1088.5 v input external delay
    124.5 1240.0 v hold10109/Y (BUFx2_ASAP7_75t_R)
    139.9 1660.6 ^ _38494_/Y (AND3x1_ASAP7_75t_SL)
    503.7 1614.7   clock network delay (propagated)
                  -207.3   slack (VIOLATED)

The capturing register is clocked 85 ps ahead of the mean register arrival that the port
budgets count from. The top's registers lie 190 ps apart by the timer (CTS-0928), and the
largest clock-pin slew at SS is 80.7 ps. A trial with a looser skew limit on the tree
(68 ps, which the tree builder asks for in CTS-0911) made it worse, -134.9 ps at
placement and -252.8 ps at global route, and was dropped. The tree's spread at the port
registers is the open point.

The slew misses are on long nets from the port and skid registers to the merge queues
and on the scan hops between them, such as ``g_port[3].u_port.g_slot[2].operand_q[20]``
with 529 ps after extraction.

5. Not run or not checked
-------------------------

- Flat timing across the slice boundary was not run. The top is timed on the slices'
  Liberty views.
- The netlist was synthesized from the RTL of commit 3c08127, which has changed since.
- The platform has one set of extraction rules, so ``src_top_ss.spef`` and
  ``src_top_ff.spef`` hold the same parasitics.
- ``src_top.v`` leaves out the fill, decap, tap and end cap cells. The fakeram and
  fakeregfile macros have no layout in the platform and stay empty boxes in the GDS.
