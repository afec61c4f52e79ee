==============================
Run trial_1g: RTL 1.1 at 1 GHz
==============================

The release 1.1 RTL was synthesized for the 1 GHz grade and placed in the release 1.1
outlines of both levels with the 1.000 ns constraints (commit 8470d83: scan flops swapped
and stitched, clock gates, 5% derates, 33 ps setup and 10 ps hold uncertainty), and then
carried on by the flow to routed layouts. The slice's port budgets were the 900 MHz
ones scaled by 0.9 in this run. The top's first placement read the 900 MHz slice views,
its routed run the views of the 1 GHz slice of the same run.

Synthesis
=========

Synthesis for 1.000 ns counts as many cells as for 1.111 ns. The estimate is synthesis's
own, with ideal clocks and wires by fan-out.

==========  ===================  =====================  ====================
Level       Cells at 1.111 ns    Cells at 1.000 ns      Worst slack estimate
==========  ===================  =====================  ====================
src_slice   43,076               42,775                 -219.4 ps
src_top     25,896               25,919                 -14.8 ps
==========  ===================  =====================  ====================

Placed slack at SS
==================

At detailed placement (ideal clocks, estimated wires, before repair) the slice read
-122.4 ps over 381 endpoints and the top -6.8 ps. The classes below come from
``scripts/path_classes.tcl``, which groups every failing endpoint by the registers at
its worst path's ends.

.. code-block:: text

   src_slice, 7_detail_place, SS
    worst ps endpoints  start -> end
      -122.4      32  input_entry[] -> g_lane[0].u_lane.fetch_time_per_byte[]
       -61.7      63  input_entry[] -> g_lane[1].u_lane.fetch_bound[]
       -50.0      64  input_entry[] -> g_lane[0].u_lane.fetch_bound[]
       -48.1      22  input_entry[] -> g_lane[1].u_lane.fetch_digits[]
       -46.1      20  input_entry[] -> g_lane[1].u_lane.fetch_time[]
       -44.5      13  input_entry[] -> g_lane[1].u_lane.fetch_base[]
       -30.9       1  input_entry[] -> g_result_queue[2].u_result_queue.used[]
       -27.0       7  g_lane[0].u_lane.fetch_time_per_byte[] -> g_lane[0].u_lane.execute_cost[]
        -9.6      21  input_entry[] -> g_bank[7].u_bank_ram.u_ram

After the clock tree and repair the slice read -5.0 ps at SS alone, on the result
outputs only. The top, repaired with the 900 MHz slice views, read -84.2 ps over 47
endpoints, and with the 1 GHz slice views -39.3 ps over 27:

.. code-block:: text

   src_top, 9_repair_timing, SS, 900 MHz slice views
    worst ps endpoints  start -> end
       -84.2       4  port scan_in -> u_slice1
       -64.6       2  port req1_index -> u_sequencer.eligible[]
       -54.5       1  port req3_valid -> g_port[3].u_port.ready_q
       -49.6       2  port req3_valid -> u_sequencer.outstanding[]
       -44.2       6  port req2_valid -> u_sequencer.older_head[]
       -42.1       3  port req1_index -> g_port[1].u_port.head_slice_select[]

   src_top, 9_repair_timing, SS, 1 GHz slice views
       -39.3       2  port scan_in -> u_slice1
       -15.3       1  u_slice1 -> port scan_out
        -8.1       7  port req3_valid -> g_port[3].u_port.head_bank_select[]
        -4.5       1  port req2_valid -> u_sequencer.eligible[]

Carried to the routed layout by the flow alone, the slice ended at -3.6 ps (63.6 ps
total) on ``ret_data`` outputs, whose registers were clocked 49 ps after the mean
register and had a hold buffer on the way to the pin, and the top at +21.3 ps, with hold
+3.8 ps at FF.

The slice's port budgets of the grade were measured on this routed top
(``scripts/port_budgets.tcl``): the top's part of each boundary path, worst over the four
slices, from the mean clock arrival at its registers.

.. code-block:: text

   port           dir    top's part   pins
   dsc_wdata      in       442.2 ps    128
   upd_operand    in       476.2 ps    320
   ret_pop        in       635.1 ps     16
   rst_n          in       246.4 ps      4
   scan_in        in       694.7 ps     16
   wake           in       286.7 ps      4
   crd_valid      out      371.5 ps     32
   ret_data       out      731.9 ps   1024
   ret_valid      out      740.4 ps     16
   scan_out       out      677.8 ps     16

Classes and where each is cut
=============================

The table names, for each class, the fix and whether it lies in the RTL or the flow.

=============================================  ========  ============================================
Class                                          Fixed in  Fix
=============================================  ========  ============================================
slice input register to the lane's fetch       RTL       an input register per half at each lane's
registers (descriptor fields, cost digits,               channel mouth, and the issue decision
time, bounds), -122.4 ps, 321 endpoints                  shortened within stage R
slice input register to a result queue's       RTL       the same cut
reservation count, -30.9 ps
slice input register to bank SRAM inputs,      RTL       the same cut
-9.6 ps
lane fetch to execute cost, -27.0 ps           flow      met by repair after the tree
slice result registers to ``ret_`` outputs,    flow      port budgets from the routed 1 GHz top
-3.6 ps routed                                           (``ret_`` 750 ps, slice keeps 217 ps)
top ``scan_in`` to the slices' first scan      flow      ``scan_in`` budget of 720 ps in the slice,
flop, -84.2 ps                                           which keeps its first flop near the pin
top request inputs to the sequencer's marks,   RTL       the decision re-coded so that the request
ready and slice select, -64.6 ps                         enters last
top credit count to merge queue space, and     flow      met by repair after the tree
port head to merge queue, -6.8 ps placed
=============================================  ========  ============================================

Not done in this run: hold after routing was read from the flow's own report only, and
no sign-off check was run on these layouts.

.. figure:: trial_1g_src_slice.png

   The placed slice (release 1.1 RTL, 1 GHz constraints).
