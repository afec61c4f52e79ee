Mutant draws, run 3
===================

1. Run
------

The top's draw was run on the frozen RTL of commit 12444ed twice, once with the bench of
commit 564635e, which is that of run 2, and once after the bench changes of section 3. Each
time the bench and coverage checks were run with it. The slice's draw was run once, after
the changes. The commands were the following, each with a new output folder.

::

   signoff run signoff/src_top.toml --only bench,mutants,coverage -j 3 --out OUT
   signoff run signoff/src_slice.toml --only mutants -j 3 --out OUT

The runs are listed below with their folders under ``/var/cache/onomichi/h_tb_build/signoff/``.

=============  =======  ========  ======  =============
Level          Run      Bench     Folder  Mutants check
=============  =======  ========  ======  =============
``src_top``    before   564635e   ``m0``  1,414 s
``src_top``    after    95fd2f1   ``m1``  1,081 s
``src_slice``  after    95fd2f1   ``s1``  408 s
=============  =======  ========  ======  =============

The draws are those of run 2, and the mutant numbers below are the same.

2. Results
----------

The caught counts are listed below.

=============  =============  ========  ========  ===
Level          Draw           Before    After     Bar
=============  =============  ========  ========  ===
``src_top``    all modules    26 of 30  28 of 30  26
``src_top``    control logic  18 of 20  18 of 20  14
``src_slice``  all modules    29 of 30  29 of 30  26
``src_slice``  control logic  17 of 20  17 of 20  14
=============  =============  ========  ========  ===

The slice's counts before are those of run 2. The check texts of the runs after the
changes read as follows.

::

   src_top    all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   src_top    control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   src_slice  all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   src_slice  control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The bench and coverage checks of the top passed in both runs.

3. Bench changes
----------------

Both top survivors whose change the interface specification defines at the ports now fail
a run. The table gives the change that each mutant makes, the check added and the run that
fails.

=============  ========================================  ==========================================  ==========
Mutant         Change at the ports                       Check added                                 Run
=============  ========================================  ==========================================  ==========
top 12         an APB read whose request falls and       the core clock stops around APB resets, so  apb_reset
               rises again within one core-side access   that the core side sees the request of a
               completes with the data of the access     read fall and rise within its access, and
               that the APB reset abandoned              the next read must return its own word
top 28         a row held in lane 0 of slice 3 keeps     the time base jumps 2^23 - 2^17 ticks past  idle
               its committed TAT when the lane           the TATs of rows kept in flight, with
               refreshes it at an age of exactly         TIME_RATE at 0, and the rows must then
               2^23 - 2^17 ticks                         read 0
=============  ========================================  ==========================================  ==========

Top mutant 12 holds ``start`` at 1 in the logic of ``abandoned`` (``src_apb.sv`` line 230),
so the flag is never set. At the specified clocks the request stays low for the four or
more ``pclk`` cycles of the APB reset and the settle after it, far longer than an access of
four core cycles, so the flag never matters there. Section 5.1 of the interface
specification bounds the wait states only while ``clk`` runs, and the apb_reset run now
also stops the core clock. Each of 24 cuts raises a read, lets the core clock run 0 to 7
edges, stops it, lowers ``presetn``, lets the clock run 1 to 3 edges while ``presetn`` is
low and stops it again until the next read is up. The reads alternate between the words at
0x024 and 0x04C. A stopped clock skips whole periods, so the edges keep their phase, and
the master leaves the cycles with the clock stopped out of its 16-cycle bound. On the
sign-off mutant the run ends with three errors of this form.

::

   ERROR cycle 7009: APB read of 0x04c gave 0x019a02b3, expected 0x003e8000

A copy of the RTL in which ``abandoned`` is never set fails in the same way. The unchanged
RTL passes the run on seeds 9 and 21 to 35, which move the phase of ``pclk``, and the copy
fails on each of them with two to five errors. A wider sweep on a copy of the bench, 0 to
12 edges before the reset and 1 to 6 during it, also passed on the RTL on seeds 9 and 21
to 30.

Top mutant 28 inverts bit 25 of the distance in the lane's age test (``src_lane.sv``
line 711), for the committed TAT in slice 3, lane 0. Run 1 showed that this age is never
met between two visits of the sweep. It is met right after a jump of the time base, which
section 4.6 allows while the time base moves by no more than 512 ticks per cycle on
average. The idle run now ends with such a jump. After about 26,000 cycles at one tick per
cycle it writes TIME_RATE 0, meters row 1 of banks 0 and 4 in every slice and then sends
COUNTs to those rows through their meter array. The COUNTs fail and leave the entries
unchanged, but they keep the rows in flight. Among them a METER to bank 2 of the same row
moves the time base of each slice to 2^23 - 2^17 ticks past the metered TATs, which starts
a sweep. The held rows are refreshed through their lanes, and READs after the traffic must
return 0. On the sign-off mutant the run fails as follows.

::

   ERROR cycle 26399: pipe 3 accepted at 26390: READ array 6 index 0x0023 operand
   0x00007e66ea: directed check expects data 0x0000000000000000, got error 0 data
   0x000000000066ea00

A copy of the RTL whose lanes print each refresh that clears a TAT showed that all eight
held rows are refreshed through their lanes, at a distance of exactly 0x8200_0000 in both
halves. The unchanged RTL passes the run on seeds 4 and 21 to 26, and the mutant fails on
each of them.

This check reads the rate rule of section 4.6 as an average over the run, which allows one
jump of 2^23 - 2^17 ticks. Right after such a jump no sweep has run yet, so a READ would
still show a TAT that section 4.6 says reads as 0, and two jumps in a row could make an old
TAT look live to a METER. The bench therefore reads the rows only after the sweep. The
specification does not bound a single jump. Should it be bounded to a small step, the
sweeps clear such a TAT before it reaches that age, as run 1 found for a steady time base,
and top 28 would again be out of reach.

4. Remaining survivors
----------------------

No test at the ports can catch the four top survivors below, for the reasons given.

Top 16 (``src_reset_sync.sv`` line 18) holds the first stage of the APB reset synchronizer
at 1. ``presetn`` still clears the second stage at once, and the APB side leaves reset one
``pclk`` edge after ``presetn`` rises instead of two. All APB-side registers start together
one cycle earlier, so only the wait states of the first transfer after the reset change,
which section 5.1 leaves free within 16 cycles.

Top 109 (``src_apb.sv`` line 98) starts the settle count at 1, so the settle lasts three
``pclk`` cycles instead of four. The acknowledge synchronizer refills in two, so no request
starts on a stale acknowledge, also in the cuts with the core clock stopped, which pass on
this mutant. The first transfer after the reset again sees one wait state fewer.

Top 20 (``src_bank_queue.sv`` line 52) drops the occupied flag of bank queue 4 in slice 0,
and top 110 (``src_slice.sv`` line 394) drops the input register from the terms that keep
the root gate of slice 3 open. Both changes reach only the enable of that gate. The input
register holds an
update in cycle k + 1 only when ``upd_valid`` was high in cycle k, and that update waited
in a merge queue or a skid slot in cycle k - 1. The top raises ``wake`` for the cycle after
every cycle in which an update for the slice waits at the top, so ``wake`` is high in
cycle k and the slice's delayed copy of it in cycle k + 1, which covers the input
register. For the bank queue the reasons of run 1 hold. As a check, a copy of the RTL whose
slices print every cycle in which the input register or a bank queue holds work that no
other term of the enable covers was run through the twelve runs, and it printed nothing.

The slice survivors are those of run 2, at the same places. Slice 15 (``src_writeback.sv``
line 86) turns off the drain of the second write-back place of bank 7 in lane 1, while the
first place drains as before. Only the rate of updates to different rows of that bank can
change, and no figure of section 3.3 covers one bank alone. Slices 97, 107 and 108 were
not analysed again, and the reasons of runs 1 and 2 hold.

5. Run time and coverage
------------------------

The two changed runs grow as listed below. The instructions were counted with callgrind on
the sign-off bench builds of ``m0`` and ``m1``, because the machine was loaded to about 21
processes on 15 cores and wall times varied by a third between repeats.

===========  =============  ============  ===================  ==================
Run          Cycles before  Cycles after  Instructions before  Instructions after
===========  =============  ============  ===================  ==================
apb_reset    7,388          9,396         2.02e9               3.00e9
idle         25,955         26,479        5.60e9               5.73e9
===========  =============  ============  ===================  ==================

The apb_reset run took 0.8 s alone on the loaded machine before the change, so the changes
add about 0.5 s to the 35.8 s of run 2, within the 40 s of the bench rules. The sign-off
figure ``rtl_simulation_s`` read 28.8 s in ``m0`` and 28.0 s in ``m1``, both measured while
the mutant runs shared the machine, and 30.7 s in a bench run alone on commit 0a77670
(folder ``m2``), whose bench differs from 95fd2f1 by one wrapped line. All twelve runs also pass in the four-state simulator
on commit 95fd2f1.

Coverage of the top rose as listed below.

=========  ====================  ====================
Measure    Before (``m0``)       After (``m1``)
=========  ====================  ====================
Lines      1,074 of 1,077        1,076 of 1,077
Branches   342 of 348            344 of 348
=========  ====================  ====================

The cuts with the core clock stopped now reach ``abandoned`` (``src_apb.sv`` lines 236 and
237) and the access that meets a raised acknowledge (line 117). Coverage, run 1, section 3
proposes exclusions for these points because the specified clocks never reach them, and
those two exclusions are no longer needed. The other four points of that section remain
unreached.

6. Not run or not checked
-------------------------

- The gate-level runs were not repeated with the changed apb_reset and idle runs.
- The slice's draw was not run before the changes, and its counts before are those of
  run 2.
- The check of section 4 on the root gate terms and the lane refresh listing of section 3
  used edited copies of the RTL in the build folder, which are not kept.
- The instruction counts cover the two changed runs only, and the total of 36.3 s is an
  estimate from them, not a measurement.
