Coverage, run 1
===============

1. Run
------

Line and branch coverage of the RTL was measured at both levels with the twelve bench runs,
twice. The first run used the RTL of commit c6e5fe0 and the bench of commit 9c67358. That
RTL holds the timestamp skew rule, the queue sizes of 12 and 8 and the direct refresh at the
SRAM, and that bench holds the directed tests for the four cases of the second plan review.
The second run used the RTL of commit 12444ed, which adds clock gates to the top's register
groups, and the bench of commit 564635e, which adds the checks of Mutant draws, run 2,
section 3. The commands were the following.

::

   signoff run signoff/src_top.toml --only coverage -j 3
   signoff run signoff/src_slice.toml --only coverage -j 3

The slice level is measured through the top bench, in all four slice instances, which count
as one.

2. Results
----------

The covered points of both levels are listed below. The bar is 90 % for lines and for
branches.

=============  ========  =====================  =====================
Level          Run       Lines                  Branches
=============  ========  =====================  =====================
``src_top``    first     1,065 of 1,068 (99.7)  342 of 347 (98.6)
``src_top``    second    1,074 of 1,077 (99.7)  342 of 348 (98.3)
``src_slice``  first     579 of 579 (100)       169 of 170 (99.4)
``src_slice``  second    586 of 586 (100)       173 of 174 (99.4)
=============  ========  =====================  =====================

Both levels pass in both runs. Every line of the slice is reached, the direct refresh of the
lane, its reserved write cycle and the held updates that skip the SRAM among them.

3. Points not reached
---------------------

The six points below are not reached at the top in the second run, and the descriptor
table's point is also the only one missed at the slice level. Line numbers are those of
commit 12444ed. None can be reached from the ports within the specification, so each is
proposed as a coverage exclusion with the reason given. The reasons for the three points of
``src_apb.sv`` are those of Mutant draws, run 1, section 5, and were not checked again. No
exclusion is in the sign-off configurations yet, so the figures of section 2 count these
points as missed.

==================================  ======  ===================================================
Point                               Kind    Reason
==================================  ======  ===================================================
``src_apb.sv`` line 117             else    The acknowledge of the previous transfer falls
                                            within three core cycles of the request, before the
                                            next access phase can be sampled. After an APB
                                            reset the settle count covers it.
``src_apb.sv`` line 137             case    The default of the state case. The state has three
                                            codes, and no input leads to the fourth.
``src_apb.sv`` lines 236 and 237    if      The request falling during a core-side access. The
                                            request holds for a whole ``pclk`` period (10 ns),
                                            and the access ends within 7.8 ns of its rise.
``src_reset_ctrl.sv`` line 73       else    The clear counter's clock gate closes once
                                            ``core_ready`` is set, so the block is never entered
                                            with ``core_ready`` high while ``scan_en`` is 0.
                                            This point is new in the second run.
``src_reset_sync.sv`` line 28       ?:      The scan bypass needs ``scan_mode`` high, which the
                                            interface specification, section 6.3, holds at 0.
``src_descriptor_table.sv`` line    else    A read address with bit 6 set other than
182                                         TIME_RATE. The APB block sends addresses 0 to 64
                                            only.
==================================  ======  ===================================================

4. Not run or not checked
-------------------------

- Toggle coverage was not looked at, since no file of the RTL falls under the toggle rule.
- The exclusions of section 3 were not tried in a sign-off run.
