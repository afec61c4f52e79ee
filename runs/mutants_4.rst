Mutant draws, run 4
===================

1. Run
------

Release 1.1 makes READ_CLEAR on a meter array fail (interface specification, section 4.3),
and the RTL has carried the rule since commit da74023. This run brings the reference model
and the bench to that rule, adds a directed sequence for it and an assertion of the time base
rate rule, and runs the draws of both levels again on the RTL of release 1.1. The commands
were the following, each from the project's root.

::

   signoff run signoff/src_top.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/tb_top
   signoff run signoff/src_slice.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/tb_slice

The runs are listed below with their folders under ``/var/cache/onomichi/h_tb_build/signoff/``.
The top's draw was run twice, because top mutant 28 survived the first bench (section 3.4).
The folder ``tb_top`` holds the second run only.

=============  ===========  ==============  =============  ==========
Level          Bench        Folder          Mutants check  Result
=============  ===========  ==============  =============  ==========
``src_top``    784bd3b      ``tb_top``      888 s          pass, top 28 survived
``src_top``    15ddea3      ``tb_top``      882 s          pass
``src_slice``  15ddea3      ``tb_slice``    514 s          pass
=============  ===========  ==============  =============  ==========

The lock, design, bench and coverage checks passed in all three runs. The draws are those of
run 3, and the mutant numbers below are the same.

2. Results
----------

The caught counts are listed below. The counts before are those of run 3, on the RTL of
release 1.0.

=============  =============  ========  ===============  ========  ===
Level          Draw           Run 3     Bench 784bd3b    After     Bar
=============  =============  ========  ===============  ========  ===
``src_top``    all modules    28 of 30  27 of 30         28 of 30  26
``src_top``    control logic  18 of 20  18 of 20         18 of 20  14
``src_slice``  all modules    29 of 30  not run          29 of 30  26
``src_slice``  control logic  17 of 20  not run          17 of 20  14
=============  =============  ========  ===============  ========  ===

The check texts of the runs after read as follows.

::

   src_top    all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   src_top    control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   src_slice  all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   src_slice  control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

Coverage is listed below, before from run 3 at the top and from release run 1 at the slice.
The RTL now also holds commits 9dd4c7d and da74023, and the totals are larger. The points not
reached at the top are the four of Coverage, run 1, section 3 that run 3 left, and at the
slice the ``else`` of ``src_descriptor_table.sv`` line 182.

=============  ==========  ====================  ====================
Level          Measure     Before                After
=============  ==========  ====================  ====================
``src_top``    lines       1,076 of 1,077        1,097 of 1,098
``src_top``    branches    344 of 348            356 of 360
``src_slice``  lines       100%                  607 of 607
``src_slice``  branches    99.5%                 185 of 186
=============  ==========  ====================  ====================

3. Bench changes
----------------

3.1 Reference model
~~~~~~~~~~~~~~~~~~~

The model fails READ_CLEAR on a meter array with error 1 and data 0 and leaves the entry
unchanged. A directed check may now expect a failed result, and every run prints how many
READ_CLEARs named a meter array. All of these go through the model, which judges the result
and the entry after it. The counts of the runs of ``tb_top`` are listed below.

=============  ======================  ===========================
Run            READ_CLEAR on a meter   Widest advance in 2,048
               array                   cycles (ticks)
=============  ======================  ===========================
workload       0                       2,048
hot            0                       524,280
latency        0                       2,048
idle           0                       990,000
ordering       176                     1,033,285
limits         66                      1,022,127
descriptors    229                     4,096
core_reset     63                      2,048
apb_reset      202                     2,216
apb_errors     0                       2,048
random 11      118                     7,240
random 12      151                     6,960
=============  ======================  ===========================

The random runs keep READ_CLEAR in their mix on every array, and their traffic names the
meter arrays 2 and 4. The idle run cleared its held rows with READ_CLEAR through meter
array 6, which now fails, so it clears them through the counter array 0 that holds the
same entries.

3.2 Directed READ_CLEAR on meter entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The limits run now has a sequence on meter array 13 (rows 56 and 57 of every bank and
slice). Each entry first takes a METER of 900 ticks, GREEN. Two READ_CLEARs must then fail
with error 1 and data 0, a METER of 200 ticks at the same timestamp between them must be RED,
where a cleared entry would be GREEN, and a READ must return the TATs of the first METER. The
sequence runs from all four pipelines in the same cycles, each on its own slice, 30 cycles
apart, and then 1 to 6 cycles apart. From 3 cycles apart a READ of another row of the same
bank comes in the cycle before each update, so that the bank's SRAM port is busy and the
write-back place of the entry cannot drain. One entry then takes four READ_CLEARs from the
four pipelines in one cycle, and in the next cycle two READ_CLEARs and two RED METERs. Counter
entries of array 1 take COUNT, COUNT, READ_CLEAR, COUNT, READ_CLEAR and READ back to back and
3 cycles apart, and all four pipelines in one cycle, with every result given.

A copy of the RTL whose lanes printed the source of each METER and READ_CLEAR of these rows
at the lane's fetch stage showed the failed READ_CLEARs taking their entry from the execute
loop 14 times, from the retire register 7 times, from a write-back place 24 times and from
the SRAM 17 times. Spacings of 1 and 2 cycles gave the loop and the retire register, 3 to 5
the places, 6 and 30 the SRAM. The METERs after them took the entry that the failed update
wrote back through the same paths.

Two copies of the RTL fail the limits run. With ``METER_READ_CLEAR_FAILS`` at 0 (release
1.0) the first failed clear reads as follows.

::

   ERROR cycle 69120: pipe 0 accepted at 69111: READ_CLEAR array 13 index 0x0700 operand
   0x0000005b02: directed check expects error 1 data 0x0000000000000000, got error 0 data
   0x005e7b00005e7b00

A copy whose lane reports the error but still writes 0 to the entry fails on the METER
after it.

::

   ERROR cycle 69150: pipe 0 accepted at 69141: METER array 13 index 0x0700 operand
   0x00c8005af7: directed check expects error 0 data 0x0000000000000002, got error 0 data
   0x0000000000000000

3.3 Rate rule of the time base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Section 4.6 of the interface specification lets the time base advance by no more than 512
ticks per cycle on average, so that a sweep of one row per cycle ends within 2^20 ticks. A
sweep visits the 2,048 rows of a slice, so the bench takes the average over 2,048 cycles.
In every run and every cycle it asserts that the time base of each slice, as the reference
model follows it from TIME_RATE and the METER timestamps, has moved by at most 2^20 ticks
since 2,048 cycles before. The widest advance of each run is in the table of section 3.1.

The idle run of run 3 broke the rule with its jump of 2^23 - 2^17 ticks. A scratch copy of
the bench with the assertion and that jump was run once, and its idle run failed as follows.

::

   ERROR cycle 26309: slice 0 time base moved 8259636 ticks in 2048 cycles, more than the
   1048576 of the rate rule

3.4 Idle run and top mutant 28
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The idle run now moves the time base with TIME_RATE at 0 and pacer METERs of 30,000 ticks
every 64 cycles, some 470 ticks per cycle and at most 990,000 ticks in any 2,048 cycles.
Row 1 takes a timestamp up to 2^20 ticks back, so that the last pacer lands just past a
2^20-tick boundary, and the sweep that it starts meets the rows at exact ages while failing
COUNTs keep them in flight. The rows are read after the traffic.

The first bench (commit 784bd3b) held one row per lane at 2^22 - 2^17 ticks, which must keep
its TATs. Top mutant 28 survived it. The mutant inverts bit 25 of the distance only in the
term ``distance[x][29:0] != '0`` of the lane's age test (``src_lane.sv`` line 716), for the
committed TAT in slice 3, lane 0. That changes the outcome at two distances alone,
0x8000_0000 and 0x8200_0000, which are the ages 2^23 and 2^23 - 2^17 ticks. The copy used to
check the first bench had bit 25 inverted in the whole distance, which also moves the age
2^22 - 2^17 and was therefore caught.

The second bench (commit 15ddea3) adds a row per lane at 2^23 - 2^17 ticks, which must read 0.
A row can reach that age within the rate rule only if no sweep takes it as a meter row on the
way, because every sweep that passes a meter row in the refresh window clears it. Its array 6
is therefore disabled while it ages, so that the sweeps do not take it as a meter row, and
enabled again before the last pacer, some 2,200 cycles after the last sweep passed the row. No
update names the array while it is disabled, and the rules of section 7.2 of the interface
specification allow such a change. A copy of the RTL whose lanes printed each refresh showed
all 16 held rows refreshed through their lanes, at distance 0x8200_0000 for the rows at
2^23 - 2^17 ticks and 0xC200_0000 for those at 2^22 - 2^17 ticks, in both halves. A copy with
the mutant's change in every lane and both halves fails the idle run with 16 errors on seeds 4
and 21 to 26, and the unchanged RTL passes on each. On the sign-off mutant the run fails as
follows.

::

   ERROR cycle 42451: pipe 3 accepted at 42442: READ array 6 index 0x0023 operand
   0x00007000c8: directed check expects error 0 data 0x0000000000000000, got error 0 data
   0x00000000f200c800

4. Remaining survivors
----------------------

The survivors are those of run 3, at the same places, and no new mutant survived. At the top
these are 16 (``src_reset_sync.sv`` line 18), 20 (``src_bank_queue.sv`` line 52), 109
(``src_apb.sv`` line 98) and 110 (``src_slice.sv`` line 400, line 394 before commit
da74023). At the slice they are 15 (``src_writeback.sv`` line 86), 97 (``src_lane.sv`` line
339), 107 (``src_lane.sv`` line 468) and 108 (``src_meter_refresh.sv`` line 169). They were
not analysed again, and the reasons of runs 1 to 3 hold.

5. Run time
-----------

The runs that changed grew as listed below. The instructions were counted with callgrind on
scratch builds of the bench, before on the bench of commit 82094c3 with a copy of the RTL at
release 1.0 (the bench before this run fails on release 1.1), and after on commit 15ddea3.
The assertion adds 0.3% to every other run.

===========  =============  ============  ===================  ==================
Run          Cycles before  Cycles after  Instructions before  Instructions after
===========  =============  ============  ===================  ==================
idle         26,479         42,536        4.58e9               7.77e9
limits       91,077         91,959        17.59e9              17.81e9
all twelve                                62.38e9              65.91e9
===========  =============  ============  ===================  ==================

The sign-off figure ``rtl_simulation_s`` read 34.2 s in ``tb_top`` and 34.4 s in
``tb_slice``, both measured on the shared machine while other jobs ran (load average up to
19 on 15 cores). Bench checks alone on commit 784bd3b read 33.1 s at the top and 27.3 s at
the slice (folders ``tb_top_bench`` and ``tb_slice_bench``). All are within the 40 s of the
bench rules.

6. Not run or not checked
-------------------------

- The gate-level runs and the four-state simulation were not run with the changed bench.
  The bench now fails on the function of release 1.0, as it does on the RTL copy of
  section 3.2, so a netlist must have the function of release 1.1 to pass it.
- The slice's draw was run once, on the final bench.
- The specification does not name the window of its average. The bench takes 2,048 cycles,
  from the sweep that the rule gives as its reason.
- The lane listings of sections 3.2 and 3.4 and the mutant copies used edited copies of the
  RTL in the build folder, which are not kept.
- The instruction counts come from scratch builds, not from the sign-off build, and the
  wall times were taken on a loaded machine.
