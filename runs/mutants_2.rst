Mutant draws, run 2
===================

1. Run
------

The bench was run against the sign-off mutant draws of both levels after the RTL changes
for the four cases of the second plan review (timestamp skew window, direct refresh at the
SRAM, queues of 12 and 8) and after the bench's directed tests for those cases. Each draw
holds 30 mutants over all modules and 20 more in control logic. The bars are 26 of 30 and
14 of 20. The commands were the following.

::

   signoff run signoff/src_top.toml --only mutants -j 3
   signoff run signoff/src_slice.toml --only mutants -j 3

Each level was run twice, once with the bench that first held the four cases and once
after the bench changes of section 3. The commits of bench and RTL are listed below. The
slice's files are the same at 2a9359a and 12444ed.

=============  =======  ==========  ========  ============
Level          Run      Bench       RTL       Time (-j 3)
=============  =======  ==========  ========  ============
``src_top``    first    9c67358     c2184da   17.7 min
``src_top``    second   d261677     12444ed   19.6 min
``src_slice``  first    9c67358     2a9359a   9.5 min
``src_slice``  second   564635e     12444ed   9.2 min
=============  =======  ==========  ========  ============

The top's RTL moved between its two runs, so a few numbers name different mutants in them
(control mutants 109 and 110, for example). Numbers below are those of the run named.

2. Results
----------

The caught counts of the four runs are listed below.

=============  =============  ========  ========  ===
Level          Draw           First     Second    Bar
=============  =============  ========  ========  ===
``src_top``    all modules    25 of 30  26 of 30  26
``src_top``    control logic  19 of 20  18 of 20  14
``src_slice``  all modules    29 of 30  29 of 30  26
``src_slice``  control logic  16 of 20  17 of 20  14
=============  =============  ========  ========  ===

The check texts of the second runs read as follows, with the level and draw put in front.

::

   src_top    all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   src_top    control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   src_slice  all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   src_slice  control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

Both levels meet their bars in the second runs. The top's first run missed the bar of the
full draw by one mutant.

3. Bench changes
----------------

Each survivor of the first runs whose change the interface specification defines at the
ports now fails a run. The table gives the change that each mutant makes, the check added
and the run that fails.

=============  ========================================  ==========================================  ==========
Mutant         Change at the ports                       Check added                                 Run
=============  ========================================  ==========================================  ==========
top 3          lane 0 of slice 2 never refreshes a row   pipeline 3 meters row 130 of slice 2, bank  limits
               through the lane, so the sweep waits at   1, in every cycle of the hot stage, and
               a row that is always held and the rows    the swept rows must then read 0
               after it keep their aged TATs
top 90         slice 1 never makes its refresh urgent,   pipeline 1 meters row 130 of slice 1, bank  limits
               so a held row waits behind the counts     5, in every cycle beside the counts of
               of its lane and the sweep stops there     bank 6
slice 106      bank 2 writes in every access, so a       every row of the ordering run's refresh     ordering
               refresh read of a row that is not aged    phase gets its own TAT, and all are read
               writes a write-back place's data into it  after two sweeps, before they age
=============  ========================================  ==========================================  ==========

Both changes were first tried on edited copies of the RTL. Slice 1 never urgent and the lane
path refresh turned off in every lane each fail the limits run (13 and 20 errors, swept rows
of array 2 read nonzero), and bank 2 writing on every access fails the ordering run (20
errors on the reads after two sweeps).

4. Remaining survivors
----------------------

The survivors of the second runs are listed below. Each leaves the ports unchanged or
changes only what the specification leaves free, as given.

Top 12 (``src_apb.sv`` line 230) never sets ``abandoned``, and top 16 (``src_reset_sync.sv``
line 18) holds the first stage of the APB reset synchronizer high. Both are the top mutants
12 and 16 of run 1, where the reasons are given. They were not analysed again.

Top 20 (``src_bank_queue.sv`` line 52) drops the occupied flag of bank queue 4 in slice 0,
which feeds only the slice's root clock gate. It is top mutant 20 of run 1.

Top 28 (``src_lane.sv`` line 711) inverts bit 25 of the lane's refresh distance in slice 3,
lane 0. It is top mutant 29 of run 1, and the reason given there still holds: the age test
changes at exactly 2^23 ticks, where a cleared TAT is allowed, and at 2^23 - 2^17 ticks, a
TAT that an earlier visit has already cleared. The lane's age test is now used only for
held rows, which the direct refresh leaves to the lane.

Top 109 (``src_apb.sv`` line 98) resets the APB settle count to 1 instead of 0, so the first
transfer after ``presetn`` rises sees one wait state fewer. The interface specification,
section 5.1, leaves wait states free within 16 cycles, and the apb_reset run, which starts
an access in the first cycle after every APB reset, still passes.

Top 110 (``src_slice.sv`` line 394) leaves the input register out of the terms that keep the
root gate of slice 3 open. No run fails on it, so another term of the enable is high in
every cycle in which the input register holds an update. Which term that is was not
traced.

Slice 15 (``src_writeback.sv`` line 86) keeps a write-back place of bank 7 from draining,
and slice 97 (``src_lane.sv`` line 337) never moves the round-robin pointer of lane 0. They
are slice mutants 15 and 97 of run 1 at the same places, where the reasons are given. No
run of this bench shows them either.

Slice 107 (``src_lane.sv`` line 466) enables the SRAMs of lane 0 in every cycle. Where no
read is asked for, the extra read's data is not used by any op, and no write is added, since
the write enable is formed apart from it. No run fails on it.

Slice 108 (``src_meter_refresh.sv`` line 169) leaves ``loaded`` out of the refresh's busy
term. It is slice mutant 106 of run 1, and the reason given there holds: a last candidate
left waiting when the root gate closes is refreshed at the next wake or sweep, within
2^20 ticks.

5. Run time and the review-case tests
-------------------------------------

The sign-off bench took 35.8 s for the twelve runs (``rtl_simulation_s``) with the bench of
564635e and the RTL of 12444ed, under the 40 s of the bench rules. Most of the time is in the
hot and limits runs, whose refresh phases each take about 65,500 cycles at the top
TIME_RATE. The bench now drives its requests with the falling clock edge, which took about a
sixth off every run. The twelve runs also pass in the four-state simulator on the same
commits.

The directed tests of the four review cases were also run on the RTL before each change.
The results are listed below.

=============================  =========  =========  =========  ===================
Test                           2c53ced    4a9bb7b    ef29e15    c6e5fe0 and later
=============================  =========  =========  =========  ===================
skew example and boundaries    fail       pass       pass       pass
gated idle of 2^24 ticks       not run    pass       pass       pass
hot load against the sweeps    fail       fail       fail       pass
refresh against updates        pass       pass       pass       pass
=============================  =========  =========  =========  ===================

On 2c53ced the skew example ends GREEN with a TAT of 5,097 ticks instead of RED with 6,000,
and the limits run stops at its error limit before the gated idle. The hot run loses 3,838
of 65,438 cycles there and 3,842 on 4a9bb7b, where the urgent refresh takes the lane's issue
slot (both counted by accepted requests, before the check moved to results). On ef29e15 it
loses 15 result cycles, one per sweep, because the dormant meter's write-back place never
drained in the hot bank, so its row stayed held and went through the lane. The refresh test
was seen to fail on an edited copy of 4a9bb7b whose refresh behind an update in the execute
loop writes 0, and the gated idle on a copy whose time base runs on the gated clock.

6. Not run or not checked
-------------------------

- The top's draw was not repeated after commit 564635e, which changed only the ordering
  run's refresh phase.
- The gate-level runs were not repeated with the new phases.
- The survivors that run 1 explains were not analysed again on this RTL.
