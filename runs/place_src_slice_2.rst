Slice placement, run 2
======================

1. Run
------

The slice of commit 7a5b06e (36,987 cells after synthesis, with a clock gate on each queue
entry) was placed with ``make place check-floorplan picture LEVEL=src_slice``, first with
the flow of commit 7a5b06e and then with the scan stitching of commit 54e6fe4. Timing is at
SS with the slice's functional SDC, ideal clocks and wires estimated from the placement.

.. image:: place_src_slice_2.png
   :width: 320

2. Outline
----------

With 6,264.1 µm² of cells the outline at 54% shrinks from run place_src_slice_1, as the
table shows.

==================================  =======================  =======================
Item                                place_src_slice_1        place_src_slice_2
==================================  =======================  =======================
Cells after synthesis               52,702                   36,987
Standard-cell area                  7,551.6 µm²              6,264.1 µm²
Core                                149.58 x 163.08 µm       142.07 x 154.98 µm
Die                                 151.74 x 165.24 µm       144.23 x 157.14 µm
Lane channels                       41.35 µm                 37.60 µm
==================================  =======================  =======================

3. Chain ends
-------------

The worst path of the first placement of this netlist ran from the last flop of chain 3,
a write-back data register in lane 1's channel, to ``scan_out[3]`` on the south edge. The
chain's end drives that port in the functional mode too, and the port keeps 378 ps of the
period inside the slice.

::

   Startpoint: g_lane[1].u_lane.g_writeback[2].u_writeback.g_place[1].data[54]$_DFF_P_
   Endpoint: scan_out[3] (output port clocked by clk)                  11.7 slack (MET)

Stitching now ends each chain on the flop nearest its ``scan_out`` pin that is neither a
synchronizer's first stage nor the driver of an output port. The move adds one long hop
to the chain, which is only shifted at 100 MHz. The table compares the two placements.

========================  ========  ======  ===================================================
Chain end                 WNS       TNS     Worst path
========================  ========  ======  ===================================================
Serpentine order          +11.7 ps  0 ps    chain 3 end to ``scan_out[3]``
Nearest ``scan_out``      +26.4 ps  0 ps    bank queue count to lane 0 ``fetch_time_per_byte``
========================  ========  ======  ===================================================

4. Other figures
----------------

The figures of the second placement are listed below.

==================================  ==========================================
Figure                              Value
==================================  ==========================================
Stage reached                       detailed placement
Utilization (cells, taps, SRAMs)    58.8% of the core
Density overflow, global placement  0.099
Added by placement repair           257 µm² (3.7%), 16 buffers, 14 resized
Scan flip-flops                     10,102, in chains of 2,525 and 2,526
Lane registers, depth into channel  19.0 µm (lane 0), 21.2 µm (lane 1)
Floorplan check                     25 of 25 passed
Equivalence of the placed netlist   proved (``make equiv``)
==================================  ==========================================

The top was placed on this slice's views with the same flow and passed its 30 checks at
+31.6 ps, its worst path running from a skid head to a merge queue's space flag.

5. Not run or not checked
-------------------------

- The early sign-off was not repeated on this netlist.
- The clock tree, hold and routing come in later stages.
