Queue cycle model at the planned sizes
======================================

1. Run
------

The cycle model ``model/queue_sim.cpp`` of commit 666d416 was run with
``make -f model/model.mk queue-model`` (``make queue-model`` where the project's Makefile
includes ``model/model.mk``). It takes about eight minutes on one core and runs outside CI.
Each line of its output gives the sizes, the seed and the figures of one run, for example:

::

   uniform  cycles 1000000   lanes 2  credits 6   merge 8   wb 2  results 8  seed 8    rate 3.99998  first stall 34277    latency 35.8/44  outstanding 43

The model holds the structures of the implementation plan, sections 3 and 4, at their planned
sizes: skids of 3 with a registered ready, merge queues of 8 (up to 4 writes and 2 sends per
clock), 6 credits and 6-entry bank queues per bank, two lanes per slice with one issue per
clock and the R, E and W stages, 2 write-back places per bank drained in free bank cycles,
result queues of 8 places, a round-robin return crossbar and 64 outstanding updates per
pipeline. The rules are those of the slice and top designs as the RTL implements them:

* a credit is used again 3 edges after its update leaves the bank queue,
* the merge queue counts its free places at the start of the cycle,
* a lane issues the first ready bank head after the bank it granted last,
* an update whose row already has a place or an op in flight shares that place,
* lane ``l`` takes a result place only while ``used + l < 8``.

The offered load keeps all four request ports valid in every cycle. A stall is a cycle in
which a valid port sees ``ready`` low. The rate counts accepted updates per clock. Latency is
measured from the accepting edge to the result port register.

2. Planned sizes
----------------

The uncontended latency is 9 cycles, as in the latency table of the plan. The table below
gives the loaded cases.

==========================  ========  =====  ==================  =================  ================  ===========
Case                        Cycles    Seeds  Rate per clock      First stall        Latency mean/max  Outstanding
==========================  ========  =====  ==================  =================  ================  ===========
Uniform, 2 lanes            10^6      12     3.99995 to 3.99999  34,277 to 616,846  34.9 to 40.3 /    37 to 52
                                                                                    38 to 53
Uniform, 2 lanes            10^7      1      3.99998             496,481            39.6 / 59         58
One counter index, 2 lanes  10^6      1      1.00002             8                  27.0 / 28         7
Uniform, 1 lane             10^6      1      3.77608             122                48.8 / 78         64
Uniform, 3 lanes            10^6      1      4.00000             none               35.0 / 52         51
==========================  ========  =====  ==================  =================  ================  ===========

The counter index is offered at 4 updates per clock, so it stalls from the start and its
rate is the lane's limit.

The one-lane rate is close to the plan's estimate of 3.8, and well above the 3.3 that the
requirements give. The counter index reaches the required 1.00 per clock. The uniform rate
rounds to 4.0000, but every one of the 12 seeds stalls within 10^6 cycles, so the planned
sizes do not meet the plan's rule of no stall over 10^6 cycles.

The peak occupancies of the first uniform seed are listed below.

=====================  ==========
Queue                  Peak
=====================  ==========
Skid                   3 of 3
Merge queue            8 of 8
Credits (lowest)       0 of 6
Bank queue             6 of 6
Write-back places      2 of 2
Result queue           7 of 8 (8 with places)
Outstanding            42 of 64
=====================  ==========

3. Cause of the stalls
----------------------

The state at the first stall of seed 8 (``--dump-stall``) shows a burst on one bank, not a
full result queue:

::

   state after edge 34277
     pipe 1  ready 0  skid 2  outstanding 30  skid slices 3 0
     slice 0  merge 5  credits 5 6 6 6 6 6 0 4  bank queues 0 0 0 0 0 0 4 0  results used 2+0 3+0 1+1 0+0

Bank 6 of slice 0 has used all 6 credits. The merge queue is in acceptance order, so the five
updates behind the blocked head wait as well, the skids fill and ``ready`` falls. A bank
serves distinct rows at only 0.401 updates per clock (workload ``bank``), because every such
update needs a read and a drain on the one SRAM port and takes one of the 2 write-back places.
A burst longer than the credits then stops the whole slice. Result queues of 12 places leave
the first stall of every seed unchanged.

The latency under the full uniform load is about 35 cycles, not 9. The result ports run at
exactly the offered rate, so a cycle in which the head result of a pipeline is late can never
be made up, and the delay stays. Over 10^7 cycles the number of outstanding updates rose to 58
of 64, so the sequence limit will in the end stall the ports as well. The 12-cycle limit of
the specification applies to the uncontended path only, which the model meets.

4. Size trials
--------------

The trials below change one or two sizes of the slice and run 8 seeds of 10^6 cycles each.
They show which margins remove the stalls and do not decide the sizes.

====================================  =================  ==================  ===========
Sizes changed                         Seeds with stall   Lowest rate         Outstanding
====================================  =================  ==================  ===========
Credits and bank queues 10            0 of 8             4.00000             57
Credits 8, write-back places 3        0 of 8             4.00000             45
Credits 8, merge queues 12            0 of 8             4.00000             57
Credits 8                             2 of 8             3.99999             52
Result queues 12                      8 of 8             3.99995             45
====================================  =================  ==================  ===========

The third write-back place also lowers the mean latency by about 5 cycles, because bursts of
distinct rows on one bank wait less. A run of 10^7 cycles with 8 credits and 3 places (seed 1)
had no stall, a mean latency of 36.5 cycles and 48 outstanding updates at most.

5. Result queues of 4 places
----------------------------

The design review's case (R6) was run with result queues of 4 places and all other sizes as
planned. Every one of 8 seeds stalled within 1,237 cycles, and the rate was 3.968 to 3.970 per
clock with 64 updates outstanding. This is worse than the review's 3.9992 because three lane
stages hold places and lane 1 may use only 3 of the 4. The planned 8 places are needed, and the
trials above show that they are not the limit.

6. Write-back place per update
------------------------------

With ``--place-per-update`` every issue takes a write-back place, as the plan's section 4
rule 5 reads, and the counter index falls to 0.250 per clock. A second update of a row then
waits for the first to land and coalesce, and the pinned place cannot drain. The slice design
lets an update whose row already has a place or an op in flight share that place, which gives
the 1.00 per clock above and is safe because a pinned place is never drained.

7. What the model leaves out
----------------------------

The model counts places and does not carry data. It has no meter refresh ops (the workloads
use counter arrays only), no descriptor accesses and no reset. Traffic is uniform random or a
single index, with every port valid in every cycle, and bursts of real traffic were not run.
Only seed 1 was run for one and three lanes and for the counter index. The size trials were
run for 10^6 cycles each, apart from the one 10^7 run noted above.
