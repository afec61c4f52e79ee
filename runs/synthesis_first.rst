First synthesis of the slice and the top
========================================

1. Run
------

The RTL and scripts of commit 8d88ffd were synthesized at the slow corner (SS, 0.63 V,
100 C) with the approved cell list, from the RVT, LVT and SLVT libraries. The slice was
built for ``N_LANES`` 1, 2 and 3, and the top with ``src_slice`` as a black box. Both
netlists of the planned configuration were then proved against the RTL, and the slice
constraints were run through the early sign-off check. The commands were ``make cell-list``,
``make synth`` and ``make equiv`` for each level, with each ``N_LANES`` trial in its own
``SYNTH_DIR``.

Synthesis builds against a late cell derate of 1.10, 5% above the layout's, with ideal
clocks and its own estimate of wires and buffers. Every slack below is such an estimate,
and the SRAM paths rest on the typical-only macro views with a 10% derate. The tool log
lines behind the figures are kept in ``tools/logs/synthesis_first.txt``.

2. Cell counts
--------------

The counts are set against the estimates of the implementation plan, section 3. Logic
cells leave out buffers and ties. The area includes the SRAM macros (5,503.8 µm² in the
slice, 917.3 µm² at the top).

=========  =======  ===========  =========  ===========  =========  ==========  ========
Level      N_LANES  Logic cells  All cells  Flip-flops   Area µm²   SLVT share  Estimate
=========  =======  ===========  =========  ===========  =========  ==========  ========
src_slice  1        45,747       45,944     9,422        12,181.9   7.6 %       26,000
src_slice  2        52,598       52,694     10,036       13,055.4   7.5 %       26,000
src_slice  3        56,727       56,854     10,650       13,910.3   7.2 %       26,000
src_top    n/a      21,364       21,384     4,876        4,280.2    1.6 %       16,000
=========  =======  ===========  =========  ===========  =========  ==========  ========

The counts report of the planned slice (``N_LANES`` 2) reads as follows.

::

   standard cells                  52694
   logic cells                     52598
   flip-flops and latches          10036
   SLVT cells                       3930
   SLVT share (%)                    7.5
   macros and boxes                    8

The slice is 2.0 times its estimate and the top 1.3 times. Both stay inside the locked
ceilings (1.5 times 52,000 and 32,000 logic cells), which the design review (R9) keeps wide
on purpose. The SLVT share is far below the limit of 25% at both levels.

3. Cause of the size
--------------------

The registers set the size. The queue depths and entry widths of the specification give
the flip-flop counts below, and each flip-flop brings about four logic cells with it (its
synchronous reset, enable and read multiplexers). The register policy that keeps every
register for equivalence was not varied in this run.

===================  ==========  =====================  ==========
Slice unit           Flip-flops  Top unit               Flip-flops
===================  ==========  =====================  ==========
Bank queues          3,048       Allocator and merge    2,852
Lanes (2)            2,398       Request ports          840
Result queues        2,332       Result buffers         808
Descriptor table     2,040       Sequencer              176
Input and control    150         APB block              165
Meter refresh        68          Resets and crossbar    35
===================  ==========  =====================  ==========

The standard cells of the slice take 7,551.6 µm² against the 4,300 µm² of the plan's
floorplan, before the scan swap, the clock tree and repair. The slice outline, derived
from the plan's figure at 54% utilization, cannot hold them and has to be derived anew.

4. Lane count
-------------

The sizing rule takes the lane count whose slice lies nearest 26,000 among those that meet
the uniform rate. One lane gives the smallest slice, but the plan expects 3.3 to 3.8 updates
per clock from it, below the required 4.00. Of two and three lanes, two lies nearer
(52,598 against 56,727). ``N_LANES`` therefore stays 2, unless the queue model shows one
lane meeting the uniform rate. The rate figures come from that model and are not part of
this run. With three lanes the lane RTL also reads past the end of its three-entry arrays
(``rtl/src_lane.sv``, lines 249 to 382), which would need a fix before that count is used.

5. Timing at SS
---------------

The table gives the slack of each build by the synthesis estimate, and the worst slack of
a plain timing of the netlist, in which nets are not yet buffered.

=====================  ============  ======================================  ===========
Run                    Estimate ps   Worst path by the estimate              Unbuffered
=====================  ============  ======================================  ===========
src_slice, 1 lane      -4            lane loop, execute to retire entry      -275 ps
src_slice, 2 lanes     0             ``ret_pop`` to result queue head        -146 ps
src_slice, 3 lanes     -6            lane loop, execute time to retire       -132 ps
src_top                +1            result buffer head to port ready        -17 ps
=====================  ============  ======================================  ===========

The paths that end within 10 ps of the period in the planned builds are listed below.
They are the ones to watch through placement.

=====  ============================================================  ========
Level  Path                                                          Estimate
=====  ============================================================  ========
slice  ``ret_pop`` to the result queue head (378 ps in the slice)    0.0 ps
slice  lane cost product, ``fetch_length`` and time per byte to      3.4 ps
       ``execute_cost``
slice  bank queue read pointer to the descriptor read (``fetch_*``)  5.4 ps
top    result buffer head to the port ``ready_q``                    1.4 ps
top    ``reqP_valid`` to the sequencer's eligible flags              2.5 ps
top    slice ``ret_valid`` to the result buffer error bits (the      3.0 ps
       slice box timed by a default guess)
=====  ============================================================  ========

The unbuffered timing reads 140 ps worse on the slice because the worst paths there drive
33 to 72 loads from single inverters, which synthesis leaves to placement to buffer. The
cost product and the descriptor read lead that list.

The settings of the synthesis script were chosen on this RTL. The port delays count from
the mean clock arrival at the registers, while synthesis by default counts them from the
clock source. With that default and medium effort the lane loop was built with a chain of
28 majority cells and missed. Giving the clocks a latency of 0, raising the effort and
building against the higher derate gave the committed setting.

===================================================  ========  ===========  ==========
Slice build (N_LANES 2)                              Estimate  Logic cells  SLVT share
===================================================  ========  ===========  ==========
Medium effort, latency from the source, derate 1.05  -66 ps    52,631       7.7 %
Medium effort, latency 0, derate 1.05                +6 ps     53,354       10.8 %
High effort, latency 0, derate 1.10 (committed)      0 ps      52,598       7.5 %
===================================================  ========  ===========  ==========

6. Equivalence
--------------

Both netlists of the planned configuration were proved equal to the RTL, with the SRAMs and
the slice box compared at their pins, the scan outputs removed and ``scan_en`` held at 0.

=========  ========  =====================================================================
Level      Result    Conditions
=========  ========  =====================================================================
src_slice  proved    RTL x values taken as don't care, from reads past the end of the
                     six-entry bank queue (``src_bank_queue.sv:61``) and the result queue
                     storage (``src_result_queue.sv:155``)
src_top    proved    RTL x values taken as don't care (an x constant in ``src_top``),
                     pulse guard off with two clocks
=========  ========  =====================================================================

A copy of the slice netlist with one AND2 cell swapped for an OR2 was refused and the make
target failed, with the swapped gate named as the suspect.

7. Approved cell list
---------------------

The list was derived from the SS Liberty of the three flavours and the two SRAM views. Of
608 cells, 284 are excluded. The rules hit the numbers of cells below, a cell that meets
two rules being counted under each.

=========================================  ====  ====  =====  ====
Rule                                       RVT   LVT   SLVT   All
=========================================  ====  ====  =====  ====
Drive strength below x1                    61    61    61     183
AND-OR cells with a group of three inputs  39    39    39     117
Full and half adders                       2     2     2      6
SLVT flip-flops and clock gates            0     0     27     27
SLVT clock inverters                       0     0     10     10
Flip-flops without a scan twin             2     2     2      6
=========================================  ====  ====  =====  ====

The single-output majority cells (MAJx2, MAJx3) are not adder cells and stay. The
asynchronous-reset flip-flop stays in RVT and LVT for the reset synchronizers.
The script ended with exit 1 when it was given a Liberty path that does not exist, a set
of libraries without the SLVT flavour, and a cell whose function names an undeclared pin.

8. Constraints
--------------

The early sign-off run of the slice on its synthesized netlist passed every check that it
runs.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  exceptions   3 of 3 items passed, 106 s
   PASS  constrained  19 of 19 items passed, 106 s
   PASS  sdc          20 of 20 items passed, 107 s
   SIGNOFF PARTIAL src_slice (not signed off)

The same run of the top failed before it judged the constraints. Its configuration gives
no view of ``src_slice``, so the layout export stopped at the unknown master (ORD-2013). Both top
SDCs were instead read in OpenSTA on the top netlist with a port-only slice stub. The
setup check was clean apart from unconstrained endpoints, namely the 17 scan outputs behind
the stub in ``func`` and 277 outputs in ``shift`` behind clock gates whose test enable is
held at 1, which OpenSTA does not time.

9. Not run or not checked
-------------------------

- Hold, which synthesis does not time, and the ``shift`` mode, which synthesis does not
  build for.
- The uniform and hot rates, which the queue model gives.
- Placement, the scan swap, the clock tree and every layout figure. All slacks here are
  synthesis estimates.
- The excluded-cell check on a routed netlist, and the sign-off checks of the netlist
  against the RTL.
- The early sign-off of the top, which waits for a view of the slice in its configuration.
