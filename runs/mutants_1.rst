Mutant draws, run 1
===================

1. Run
------

The bench was run against the sign-off mutant draws of both levels, once before and once
after the bench changes of this record. Each draw holds 30 mutants over all modules and 20
more in control logic, and a mutant is caught when one of the twelve runs fails or hangs.
The slice draw is taken from the slice's modules and tested in place in all four slices.
The bars are 26 of 30 and 14 of 20. The commands were the following.

::

   signoff run signoff/src_top.toml --only mutants -j 4
   signoff run signoff/src_slice.toml --only mutants -j 4

The runs before used commit 86d2f94, whose bench is that of commit e2e8f25 and whose bank
queues hold 6 updates. The runs after used commit 598803b, which holds the bench changes
of section 3 and the bank queues of 10 from commit 3c08127. That RTL change renumbered the
slice's control draw, so the lane's round-robin mutant is number 98 before and 97 after.

2. Results
----------

The caught counts of the four runs are listed below.

=============  =============  ========  ========  ===
Level          Draw           Before    After     Bar
=============  =============  ========  ========  ===
``src_top``    all modules    22 of 30  26 of 30  26
``src_top``    control logic  17 of 20  20 of 20  14
``src_slice``  all modules    29 of 30  29 of 30  26
``src_slice``  control logic  14 of 20  17 of 20  14
=============  =============  ========  ========  ===

The check texts of the two runs after read as follows, with the level and draw put in front.

::

   src_top    all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   src_top    control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   src_slice  all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   src_slice  control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

Both levels now meet their bars. The top's check of that run failed only on its pending
row ``src_top:mutants``, under which nothing failed any more, and the row has since been
removed from ``signoff/pending``.

3. Bench changes
----------------

Every survivor of the runs before whose change the interface specification defines at
the ports now fails a run. The table gives the change that each mutant makes, the check
added and the run that fails.

=============  ========================================  ==========================================  ===========
Mutant         Change at the ports                       Check added                                 Run
=============  ========================================  ==========================================  ===========
top 7          bit 27 of every result of pipeline 2      each pipeline reads the three all-ones      limits
               reads 0                                   counters
top 9          slice 3 never refreshes banks 4 to 7      a row to be swept in every bank of every    limits
                                                         slice
top 11         committed bound of array 11 in slice 3    every array of every slice meets and        descriptors
               is 32 units too large                     misses by one both burst bounds
top 27         a head waits behind older updates for     probes from one pipeline beside three       latency
               other slices                              pipelines loading another slice must take
                                                         9 cycles
top 90         slice 1 never makes its refresh urgent    two pipelines keep a lane of slice 1 busy   limits
                                                         while its rows age
top 104        slice 2 never refreshes array 10          a row to be swept in every meter array      limits
top 105        every descriptor write sets TIME_RATE     a descriptor word of 0x0000FFFF, then       idle
               in slice 1                                meter rows read 24,000 cycles later
slice 6        lane 1 timestamps never move the time     the pacer meters of the even slices sit in  limits
               base                                      lane 1 and carry most of the time base
slice 99       the refresh of bank 6 issues without a    array 14 holds only bank 6 of row 44 while  limits
               write-back place                          two pipelines count on two rows of bank 6
slice 100      the sweep sees no upper end to array 5    array 5 a meter array, with counters of     limits
                                                         array 15 above every meter range
slice 108      the refresh of bank 2 counts the fetch    a lane of slice 2 busy with three rows of   limits
               stage of another bank                     bank 2
=============  ========================================  ==========================================  ===========

A first version of the bound checks caught top mutant 11 in the four-state simulator and
not in Verilator. Verilator evaluated the bound function inside the list of lengths as 1,
0xFFFF and 0, so the checks of array 11 ran with these lengths. The lengths now go through a
variable (commit bcd4c43). The refresh checks at first held bank 5 busy, while the slice's
mutant 99 inverts the row match of bank 6 alone, and it survived the first run after. The
busy rows and array 14 moved to bank 6 in commit 598803b.

4. Remaining survivors
----------------------

Seven of the eight survivors below leave the ports unchanged or change only what the
specification leaves free, so no test may fail on them. Slice mutant 15 lowers throughput
only, and no run within the time budget shows it.

Top mutant 12 (``src_apb.sv`` line 196) never sets ``abandoned``. The flag matters only when
the APB request falls during the four core cycles of a core-side access and rises again
before it ends. The request is a ``pclk`` register and holds for a whole ``pclk`` period
(10 ns), while the access ends within 7.8 ns of its rise, so at the specified clocks the
request never falls during an access.

Top mutant 16 (``src_reset_sync.sv`` line 18) holds the first stage of the APB reset
synchronizer high. ``presetn`` is still asserted asynchronously, and its release reaches the
APB logic one ``pclk`` edge earlier. The first access after the release then sees one wait
state fewer, which the interface specification, section 5.1, leaves free within 16 cycles.

Top mutant 20 (``src_bank_queue.sv`` line 52) drops the occupied flag of bank queue 4 in
slice 0, which only keeps the slice's root clock gate open. An update waits in a bank queue
only while its lane holds work in its stages or write-back places, while the result queue
of its pipeline is full, while an urgent refresh waits or while the slice clears. Each of
these keeps the gate open by itself.

Top mutant 29 (``src_lane.sv`` line 614) inverts bit 25 of the refresh distance in slice 3,
lane 0, which changes the age test at two ages only. At exactly 2^23 ticks it clears a TAT
that section 4.6 allows to read as 0 and that a METER treats as a full bucket anyway. At
exactly 2^23 - 2^17 ticks it keeps a TAT that should be cleared, but a row is visited at
least once per 2^21 ticks, so such a TAT was cleared at an earlier visit after it passed
2^22 ticks.

Slice mutant 15 (``src_writeback.sv`` line 86) never drains one of the two write-back places
of bank 7. Every access to the row held there is served from the place, so no result
changes, and the bank keeps one place for all other rows. On queues of 6 the workload's
uniform rate fell to 3.9950 and the run failed. On queues of 10 the rate stays at 4.0000
over the workload's window of 8,000 cycles, and no other figure of section 3.3 covers a
bank with one place. Whether a much longer window would show a stall was not tried.

Slice mutant 97 (``src_lane.sv`` line 315) never moves the round-robin pointer of lane 0, so
the lane grants its banks in a fixed order. This changes only which waiting update goes
first. Section 3.3 gives a latency only without contention, and the specification has no
rule on fairness between banks.

Slice mutant 105 (``src_slice.sv`` line 319) raises the write enable of bank 2 whenever the
slice is not clearing, so every read of bank 2 also writes the row it reads with the data of
a write-back place. The memory returns the old data in that cycle, and the operation that
read the row writes its own result back through the write-back buffer, which serves every
later access to the row until it drains. The wrong data is therefore overwritten before it
can be read.

Slice mutant 106 (``src_meter_refresh.sv`` line 155) leaves ``loaded`` out of the refresh's
busy term. When a sweep ends with its last candidate waiting, the root gate may close, and
that row is refreshed when the slice next wakes or at the start of the next sweep, 2^20
ticks later at most. Rows are still visited at least once per 2^21 ticks.

5. Coverage
-----------

``signoff run signoff/src_top.toml --only coverage`` before and after gave the figures
below.

==========  ===============  ===============
Measure     Before           After
==========  ===============  ===============
Lines       1,036 of 1,039   1,036 of 1,039
Branches    332 of 338       333 of 338
==========  ===============  ===============

The refresh candidate that waits for its lane (``src_meter_refresh.sv`` line 114) is now
reached by the busy lanes of the limits run. The points below are left, each for the reason
given.

- ``src_apb.sv`` line 117, the access that meets the acknowledge of the previous transfer
  still high. The acknowledge falls within three core cycles after the request, before
  the next access phase can be sampled, and after an APB reset the settle count covers it.
- ``src_apb.sv`` line 141, the default of the state case. The state has three codes, and
  no input leads to the fourth.
- ``src_apb.sv`` lines 202 and 203, the request falling during a core-side access, which
  the clocks exclude as for top mutant 12.
- ``src_descriptor_table.sv`` line 180, a read address with bit 6 set other than
  TIME_RATE. The APB block sends addresses 0 to 64 only.
- ``src_reset_sync.sv`` line 28, the scan bypass. It needs ``scan_mode`` high, for which the
  specification (section 6.3) defines no behaviour.

6. Run time
-----------

The twelve runs were timed one after another in Verilator, before on commit 86d2f94 and
after on commit 598803b, so the totals also include the deeper bank queues. The runs whose
bench changed are listed below with the total.

=============  =============  ============  =============  ============
Run            Cycles before  Cycles after  Before         After
=============  =============  ============  =============  ============
latency        4,182          4,919         0.42 s         0.41 s
idle           5,217          25,955        0.68 s         3.80 s
limits         25,523         24,668        2.38 s         3.42 s
descriptors    17,441         21,344        2.73 s         3.12 s
all twelve                                  18.0 s         24.7 s
=============  =============  ============  =============  ============

The limits run now drives the time base at about 496 ticks per cycle, under the 512 of the
interface specification, section 4.6. The new checks also passed on seeds 21 to 32 of the
latency, limits, descriptors and idle runs. All twelve runs pass on commit 598803b in
Verilator and in the four-state simulator, and the ``designs/*.json`` run lists are
unchanged.

7. Not run or not checked
-------------------------

- The gate-level runs were not repeated. The idle run adds about 21,000 cycles to each of
  them.
- The slice's coverage was not run separately, and no coverage exclusion was added for the
  points of section 5.
- Each remaining survivor was also rebuilt as an edit of a copy of the RTL, and the twelve
  runs pass on it in the four-state simulator. These edits follow the mutant's text and may
  differ from the sign-off tool's own in detail.
