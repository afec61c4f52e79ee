Top placement, run 1
====================

1. Run
------

The top of commit 8d88ffd (21,392 cells after synthesis, ``src_slice`` as a box) was
placed with the flow of commit 6047da9, from the slice abstract and SS timing view of run
place_src_slice_1, by ``make abstract`` and ``make place check-floorplan picture
LEVEL=src_top``. Timing is at SS with the top's functional SDC, ideal clocks and wires
estimated from the placement. The slices are timed by their views alone.

.. image:: place_src_top_1.png
   :width: 320

2. Outline
----------

The top is built around the slice abstract of 151.74 x 165.24 µm, as the table shows.

==================================  ==========================================
Item                                Value
==================================  ==========================================
Slices                              u_slice0 NW R0, u_slice1 NE MY,
                                    u_slice2 SW MX, u_slice3 SE R180
Channels between west and east      10.824 µm, north and south
Spine                               148 rows, 39.96 µm
Die (1.08 µm margin)                316.494 x 372.600 µm
Result buffers                      pipelines 0 and 1 at 18.4 and 44.0 µm from
                                    the west edge, 2 and 3 mirrored at the east
Port regions                        69.6 µm of spine at each end
==================================  ==========================================

3. Results
----------

The figures below are those of run place_src_top_1.

==================================  ==========================================
Figure                              Value
==================================  ==========================================
Stage reached                       detailed placement
WNS / TNS at SS                     +5.0 ps / 0 ps
Hold WNS (ideal clocks)             +11.4 ps
Utilization of the spine rows       42.7%
Density overflow, global placement  0.099
Added by placement repair           295 µm² (9.5%), 257 buffers, 151 resized
Scan flip-flops                     4,872; chains 16 to 18 of 1,596, 1,596 and
                                    1,597 on ``clk``, chain 19 of 83 on ``pclk``
Left off the chains                 the 4 flip-flops of the reset synchronizers
==================================  ==========================================

4. Port regions
---------------

Left to itself, the placer drew the request port and skid registers of pipelines 0 and 1
about 100 µm from their pins, towards the allocator at the spine centre. The plan wants
each pipeline's skid, output register and result buffer beside its pins, so the flow now
holds the registers of ``g_port[p]`` and ``g_result[p]`` to a region at their end of the
spine. The table compares the two runs on the same netlist.

================  ============  ============  ============  ============  ========
Port registers    Pipeline 0    Pipeline 1    Pipeline 2    Pipeline 3    WNS
================  ============  ============  ============  ============  ========
Free              104.2 µm      98.4 µm       66.4 µm       68.9 µm       +25.9 ps
In port regions   49.0 µm       46.1 µm       41.6 µm       44.9 µm       +5.0 ps
================  ============  ============  ============  ============  ========

The slack lost is on the path from a skid head to the merge queue of a slice, which now
crosses half the spine in one cycle:

::

   Startpoint: g_port[2].u_port.head_bank[1]$_SDFF_PP0_
   Endpoint: u_allocator.g_slice[1].u_queue.credit[21]$_SDFF_PP0_      5.0 slack (MET)

5. Checks
---------

The floorplan check passed all 30 of its checks. On the run without port regions it
failed and exited with 1:

::

   FAIL  port.0                   213 registers centred 104.2 um from the pin edge, at most 70 um
   FAIL  port.1                   213 registers centred 98.4 um from the pin edge, at most 70 um
   check_floorplan src_top: 30 checks, 2 failed

The placed netlist, with its chains stitched, was proved equal to the RTL with
``make equiv``.

6. Not run or not checked
-------------------------

- The early sign-off run of the top stopped before it judged anything, because its
  configuration names no view of ``src_slice`` and the DEF cannot be read without one.
- Flat timing across the slice boundary, the clock tree and hold come with later stages.
  The slice views carry no clock latency yet.
