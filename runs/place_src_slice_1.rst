Slice placement, run 1
======================

1. Run
------

The slice of commit 8d88ffd (52,702 cells after synthesis, ``N_LANES`` 2) was taken
through the layout flow of commit 6047da9 to detailed placement with
``make place check-floorplan picture LEVEL=src_slice``. Timing is at SS with the slice's
functional SDC, ideal clocks and wires estimated from the placement. The router's log
lines are kept in ``tools/logs/place_first.txt``.

.. image:: place_src_slice_1.png
   :width: 320

2. Outline
----------

The outline follows from the starting utilization of 54%, as the table shows. It is larger
than the 130 x 142 µm of the implementation plan, section 6, because the synthesized cells
take 7,551.6 µm² against the 4,300 µm² that the plan assumed.

==================================  ==========================================
Item                                Value
==================================  ==========================================
Standard cells after synthesis      7,551.6 µm²
Eight bank SRAMs                    5,617.9 µm²
Core                                149.58 x 163.08 µm, aspect 1:1.09
Die (1.08 µm margin)                151.74 x 165.24 µm
Lane channels                       41.35 µm each
SRAM halo and row keep-out          2.0 µm
==================================  ==========================================

3. Results
----------

The figures below are those of run place_src_slice_1. Hold is listed for completeness and
is not judged before the clock tree.

==================================  ==========================================
Figure                              Value
==================================  ==========================================
Stage reached                       detailed placement
WNS / TNS at SS                     +11.5 ps / 0 ps
Hold WNS (ideal clocks)             -8.6 ps
Utilization (cells, taps, SRAMs)    58.8% of the core
Density overflow, global placement  0.099
Added by placement repair           355 µm² (4.3%), 20 buffers, 22 resized
Scan flip-flops                     10,036, in 4 chains of 2,509 on ``clk``
Lane registers, depth into channel  20.0 µm (lane 0), 18.7 µm (lane 1)
Root clock gate                     at (144.72, 1.35) µm, 4 µm from ``clk``
==================================  ==========================================

The worst paths are the ``ret_pop`` return and the lane loop.

::

   Startpoint: ret_pop[1] (input port clocked by clk)
   Endpoint: g_result_queue[1].u_result_queue.ret_data[47]$_DFF_P_     11.5 slack (MET)
   Startpoint: g_lane[1].u_lane.execute_time[1]$_DFF_P_
   Endpoint: g_lane[1].u_lane.retire_entry[0]$_DFF_P_                  17.6 slack (MET)
   Startpoint: g_lane[1].u_lane.fetch_length[3]$_DFF_P_
   Endpoint: g_lane[1].u_lane.execute_cost[63]$_DFF_P_                 21.1 slack (MET)

4. SRAM orientation
-------------------

The first floorplan flipped the upper SRAM of each column (MX or R180), so that the clock
pins of a column met at the joint. That put the read data bus of every upper bank, the
lowest 18 µm of its pin edge, at the far end of the channel, 66 to 84 µm from its mouth.
The flow now keeps one orientation per column (R0, or MY where the pins face east), which
brings that bus to 42 to 60 µm from the mouth. The facing supply rails of a column are
then VDD below and VSS above, and are kept two M4 tracks apart. The table compares the two
floorplans on the same netlist.

==========================  ========  =======  ============  ============
Upper SRAM of each column   WNS       TNS      Lane 0 depth  Lane 1 depth
==========================  ========  =======  ============  ============
Flipped (MX, R180)          -2.8 ps   -2.8 ps  16.7 µm       26.7 µm
As the lower one (R0, MY)   +11.5 ps  0 ps     20.0 µm       18.7 µm
==========================  ========  =======  ============  ============

5. Checks
---------

The floorplan check passed all 25 of its checks. On a copy of the DEF in which bank 2's
SRAM was mirrored, it failed and exited with 1:

::

   FAIL  macro.orientation        banks 0-3 and 4-7 face one channel each: lane 1 41.35 um
   check_floorplan src_slice: 24 checks, 1 failed

The placed netlist, with its scan chains stitched, was proved equal to the RTL with
``make equiv``. The early sign-off run on the placed DEF passed lock, taps, exceptions,
constrained and sdc (SIGNOFF PARTIAL).

6. Not run or not checked
-------------------------

- The clock tree, hold, routing and the power grid's drop come in later stages.
- The timing views written from this placement for the top have ideal clocks, so the
  top does not yet see the slice's clock latency.
- The ``shift`` mode was not timed in the flow.
