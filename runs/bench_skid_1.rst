Second bench, run 1
===================

1. Run
------

The locked bench holds its twelve runs, so the tests for the skid order, the lane arbitration
and the write-back drain stand in a second bench, ``tb/src_skid_tb.sv``. It is given to all four
sign-off configurations as ``[[extra_bench]]``, which the coverage and mutant checks take
outside a release. The bench check runs the locked bench alone. The second bench is written
from the interface specification and checks every result against the reference model of the
locked bench. The commands were the following, each from the project's root.

::

   signoff run signoff/src_top_1g.toml --only design,bench --out build/signoff/tb_src_top_1g -j 2
   signoff run signoff/src_top.toml --only design,bench --out build/signoff/tb_src_top -j 2
   signoff run signoff/src_slice_1g.toml --only design,bench --out build/signoff/tb_src_slice_1g -j 2
   signoff run signoff/src_slice.toml --only design,bench --out build/signoff/tb_src_slice -j 2
   signoff run signoff/src_top.toml --only faults --out build/signoff/faults_src_top -j 2
   signoff run signoff/src_top_1g.toml --only faults --out build/signoff/faults_src_top_1g -j 2
   make bench-extra GRADE=1g
   make bench-extra

The results are listed below.

==================  ========================  ==========================================
Configuration       Checks                    Result
==================  ========================  ==========================================
``src_top_1g``      design, bench             pass, 14 and 16 items, bench 80 s
``src_top``         design, bench             pass, 14 and 16 items, bench 78 s
``src_slice_1g``    design, bench             pass, 14 and 15 items, bench 80 s
``src_slice``       design, bench             pass, 14 and 15 items, bench 79 s
``src_top_1g``      faults                    pass, 1 of 1, 6 s
``src_top``         faults                    pass, 1 of 1, 6 s
==================  ========================  ==========================================

2. Runs of the second bench
---------------------------

Each run brings the core up, writes one counter array over all 8,192 entries and drives the
pattern below. Times are for one run, built with the sign-off's simulation options.

========================  ===========================================================  =======  =============
Run                       Pattern and check                                            Cycles   Time 1g / 900
========================  ===========================================================  =======  =============
``+test=skid_head``       48 episodes. Two or three pipelines keep one index hot, so   4,947    0.51 / 0.33 s
``+seed=1``               their skids stay full. One sends update X to another slice,
                          an idle pipeline sends an update of the same entry 0 to 4
                          edges after X is accepted. Every result against the model.
``+test=lanes +seed=2``   Pipelines 1 to 3 keep bank 0 or 4 of each slice hot, and     2,544    0.17 / 0.26 s
                          pipeline 0 probes the other 7 banks. Each probe must
                          return within 100 cycles (25 measured at both grades).
``+test=banks +seed=3``   Pipeline p sends a new row of one bank of slice p every      6,848    1.38 / 1.45 s
                          cycle. Each bank must take at least 0.33 per clock (0.400
                          measured in all 32 banks at both grades).
========================  ===========================================================  =======  =============

The bound of the probes and the bank rate are the bench's own. The specification gives no
latency under contention, and the plan (section 5.6) gives about 0.4 distinct rows per clock
for one bank. ``make bench-extra`` runs the same three runs in the simulator's four-state mode
in 3 s, with the same results.

3. Planted fault
----------------

``tests/faults/skid_head_never_blocked.patch`` makes a request that lands at the head of its
skid eligible to move at once, in both grades' form of the rule in the sequencer. It then
enters its slice's merge queue ahead of an older update of the same slice that waits behind the
head of another skid. The skid head run fails at both grades, and its first lines read as
follows.

::

   ERROR cycle 547: pipe 0 accepted at 522: COUNT array 0 index 0x19c1 operand 0x04a0006606: expected error 0 data 0x000000200000074c, got error 0 data 0x0000003000000802
   ERROR cycle 532: pipe 1 accepted at 523: COUNT array 0 index 0x19c1 operand 0x00b66e2d43: expected error 0 data 0x0000003000000802, got error 0 data 0x0000002000000362

With the error limit lifted, the episodes caught in seed 1 were as follows, the same at both
grades.

==================================  ===  ===  ===  ===  ===
Edges from X to the younger update  0    1    2    3    4
==================================  ===  ===  ===  ===  ===
Episodes                            7    9    12   12   8
Caught                              7    9    12   8    3
==================================  ===  ===  ===  ===  ===

The locked bench was run on the same patch. At 900 MHz all twelve runs pass. At 1 GHz ten pass,
and both random runs (seeds 11 and 12) fail on updates of one entry applied out of order, so
the earlier finding that the ordering and random runs miss this fault holds at 900 MHz only.

The faults check planted the patch with ``fails = "bench"`` first. At 900 MHz it failed with
"no item of bench went from pass to fail", because the bench check does not run the second
bench. The entry now calls ``make bench-extra``, which passes on the clean copy and prints
``BENCH FAIL`` on the patched one.

4. Mutant survivors of release 2.0
----------------------------------

Each survivor of run ``release_4`` was written into a copy of the RTL, in the named instance
alone, and the second bench was run on it at 1 GHz with the assertions off, as the mutant
check runs. The results are listed below.

===========  ===========================================  ==============================  ==========
Mutant       Change                                       Seen at the ports               Result
===========  ===========================================  ==============================  ==========
slice 11     ``input_valid[0]`` stuck at 1, which holds   no                              not caught
             the root clock gate open
slice 15     second write-back place of bank 7 never      distinct-row rate of the bank   caught by
             drains (``!bank_read`` of place 1)           halves, 0.200 per clock         ``banks``
slice 99     lane 0 keeps ``last_grant``, so bank 0       a probe to banks 1 to 3 waits   caught by
             always wins the round robin                  while bank 0 stays busy         ``lanes``
top 16       ``u_apb_sync.first`` stuck at 1, the APB     first PREADY after ``presetn``  not caught
             side leaves reset one ``pclk`` earlier       rises one cycle early
top 20       ``occupied`` of bank queue 4 stuck at 0      no                              not caught
===========  ===========================================  ==============================  ==========

The failing lines were the following.

::

   ERROR cycle 6774: slice 0 bank 7 took distinct rows at 0.200 per clock, below 0.33
   ERROR cycle 539: probe to slice 0 bank 1 got no result in 100 cycles beside hot bank 0

Slice mutant 15 is read as the copy of ``!bank_read`` of the second place. The same stuck
input on both places stops every drain of the bank and hangs the locked workload run at
cycle 4,087, and on the first place alone it also stops the second (the first eligible place
ends the search), so neither form could have survived. With the second place held for good,
every value stays correct and only the bank's rate drops.

Slice mutant 11 and top mutant 20 change only the enable of the slice's root clock gate. In
the 1 GHz grade ``input_valid`` feeds nothing else, because the per-lane ``input_push``
registers carry the pushes. A bank queue that holds an update which the lane does not issue
in a cycle is held back by a lane stage, a write-back place, a result queue reservation, a
direct refresh or the input register, and each of these holds the gate open too. A slice
whose gate stays open loads in each idle cycle the value that its registers already hold.
Port traces of all twelve locked runs and the three new runs (344,338 cycles) were equal,
cycle by cycle, with and without each of the two mutants.

Top mutant 16 was seen only in the APB reset run, where the first transfer after ``presetn``
rises completed at 2,392 ns against 2,402 ns. The specification lets a transfer insert wait
states up to its bound of 16 ``pclk`` cycles, and gives no least time after the rise, so no
test written from it can fail this mutant. A lone synchronizer stage differs only in
metastability, which simulation does not show.

5. Not checked
--------------

The coverage and mutant checks were not run, so the new mutant counts are not measured and it
is not shown that the slice configurations apply ``[[extra_bench]]`` to ``u_slice0`` as they
do the design's bench. The mutants were modelled by hand from the names in the survivor list.
At a release the sign-off leaves the second bench out of both checks, and the fault is then
judged by ``make bench-extra`` alone.
