RTL freeze
==========

1. Freeze
---------

The RTL is frozen at commit 12444ed. From this commit on, a change to ``rtl/`` needs a reason
from a report, a review finding or a failing test, named in its commit message. The
testbench, the models, the constraints and the layout flow are not frozen.

2. Last changes before the freeze
---------------------------------

The changes below were made after the trial netlist (RTL of commit 3c08127). Each is listed
with the report, review finding or test that called for it.

=======  ====================================================  ===========================================
Commit   Change                                                Reason
=======  ====================================================  ===========================================
a9508f8  A TAT up to the bound plus a timestamp skew of 2^16   design review R12, ``+test=limits``
         ticks ahead is live                                   (skew example fails on 3c08127)
4a9bb7b  Merge queues of 12, bank queues and credits of 8      run ``queue_model``, section 4 (the only
                                                               trial without a stall)
ef29e15  Held updates read no SRAM, and rows with nothing in   design review R15, ``+test=hot`` (3,838
         flight are refreshed at the SRAM                      of 65,438 cycles lost on 3c08127)
c6e5fe0  Drains wait only for the SRAM port, and the issuing   ``+test=hot`` (15 cycles lost on ef29e15)
         row's place is kept
2a9359a  A waiting refresh candidate is dropped on every       found by reading the RTL: a candidate
         descriptor write and looked up again                  loaded before an array was redefined could
                                                               clear halves of a counter entry
12444ed  Clock gates on the top's register groups              run ``checks_1``: idle power of the routed
                                                               top 17.3 % of full load (limit 15 %)
=======  ====================================================  ===========================================

3. State at the freeze
----------------------

Synthesis of the frozen RTL gives the counts below (the make target ``synth`` on commit
12444ed, as run for the layout run ``route_src_slice_2``).

==========  ======  ============  ===========  ============  ===================
Level       Cells   Flip-flops    SLVT share   Cell area     Ceiling (1.5 x plan)
==========  ======  ============  ===========  ============  ===================
src_slice   42,692  11,287        8.7 %        7,114 µm²     78,000
src_top     25,896  6,084         1.5 %        4,187 µm²     48,000
==========  ======  ============  ===========  ============  ===================

The outline that 54 % starting utilization gives the frozen slice is 149.26 × 162.54 µm
(24,260 µm², aspect 1 to 1.089), and the top that follows from the arrangement is 311.47 ×
367.20 µm (0.114 mm²). The implementation plan, section 6, derives both. The bench passes all
twelve runs on the frozen RTL at both levels with ``uniform_rate`` 4.0000, ``hot_rate``
1.0000 and ``latency`` 9, and coverage is 99.7 % of lines and 98.3 % of branches at the top
and 100 % and 99.4 % at the slice (run ``coverage_1``).
