Slice and top placement with bank queues of 10, run 3
=====================================================

1. Run
------

The queue model showed the uniform workload stalling within 10^6 cycles with bank queues
and credits of 6 (run ``queue_model``), so commit 3c08127 deepened both to 10. The slice
was synthesized again and both levels were placed with ``make place check-floorplan
picture`` (``LEVEL=src_slice``, then ``abstract`` and ``LEVEL=src_top``). Timing is at SS
with the functional SDC, ideal clocks and wires estimated from the placement.

.. image:: place_src_slice_3.png
   :width: 320

2. Results
----------

The table compares the slice and the top with run ``place_src_slice_2``.

==================================  =======================  =======================
Figure                              place_src_slice_2        place_src_slice_3
==================================  =======================  =======================
Slice logic cells after synthesis   36,974                   43,402
Slice flip-flops                    10,102                   12,137
Slice die                           144.23 x 157.14 um       151.09 x 164.43 um
Slice WNS / TNS at SS               +26.4 ps / 0             -13.6 ps / -13.6 ps
Slice utilization (with SRAMs)      58.8%                    59.3%
Top die                             301.5 x 356.4 um         315.20 x 370.98 um
Top WNS / TNS at SS                 +31.6 ps / 0             -4.2 ps / -4.9 ps
Floorplan checks                    25 and 30 passed         25 and 30 passed
==================================  =======================  =======================

Both levels stay within the aim of -55 ps. The slice's worst path is the lane loop, from
``g_lane[0].u_lane.execute_time`` to ``retire_entry`` through the meter's add and compare,
994 ps of logic. The top's worst path runs from ``scan_in[7]`` to the pin of ``u_slice1``,
which is timed with the locked 500 ps input delay in the functional mode.

3. Lane check
-------------

The floorplan check first failed on this placement. It took the centre of every register
under ``g_lane[0]``, and that includes the write-back places, which the floorplan puts
inside the channel beside their banks. Those 1,243 registers were centred 35.1 um into
channel 0, against a target of 30 um. The check now takes the lane's stage registers
alone, as the floorplan intends: 651 registers, centred 22.5 um into channel 0 and 5.6 um
into channel 1.

4. Not run or not checked
-------------------------

- The early sign-off and equivalence of this netlist run in CI and are not repeated here.
- The clock tree, hold and routing come in a later step.
