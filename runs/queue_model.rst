Queue cycle model at the planned sizes
======================================

1. Run
------

The cycle model ``model/queue_sim.cpp`` of commit 561c28e was run with
``make -f model/model.mk queue-model`` (``make queue-model`` where the project's Makefile
includes ``model/model.mk``). It takes about ten minutes on one core and runs outside CI.
Each line of its output gives the sizes, the seed and the figures of one run, for example:

::

   uniform  cycles 1000000   lanes 2  credits 6   merge 8   wb 2  results 8  seed 4    rate 3.99981  first stall 5528     latency 32.5/39  outstanding 40

The model holds the structures of the implementation plan, sections 3 and 4, at their planned
sizes: skids of 3 with a registered ready, merge queues of 8 (up to 4 writes and 2 sends per
clock), 6 credits and 6-entry bank queues per bank, two lanes per slice with one issue per
clock and the R, E and W stages, 2 write-back places per bank drained in free bank cycles,
result queues of 8 places, a round-robin return crossbar and 64 outstanding updates per
pipeline. The rules are those of the slice and top designs as the RTL implements them:

* skid heads move into a merge queue only while it has 4 free places at the start of the
  cycle, and then all eligible heads of that slice move together,
* a credit is used again 3 edges after its update leaves the bank queue,
* a lane issues the first ready bank head after the bank it granted last,
* an update whose row already has a place or an op in flight shares that place,
* lane ``l`` takes a result place only while ``used + l < 8``,
* an update counts as outstanding until the edge after its result port register.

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
Uniform, 2 lanes            10^6      12     3.99981 to 3.99990  427 to 108,273     31.8 to 33.2 /    38 to 44
                                                                                    37 to 43
Uniform, 2 lanes            10^7      1      3.99985             15,838             32.5 / 43         44
One counter index, 2 lanes  10^6      1      1.00002             8                  25.5 / 27         7
Uniform, 1 lane             10^6      1      3.75120             118                45.3 / 77         64
Uniform, 3 lanes            10^6      1      3.99986             15,838             30.3 / 40         41
==========================  ========  =====  ==================  =================  ================  ===========

The counter index is offered at 4 updates per clock, so it stalls from the start and its rate
is the lane's limit. It reaches the required 1.00 per clock. The one-lane rate is close to the
plan's estimate of 3.8, and well above the 3.3 that the requirements give. The uniform rate
stays above 3.9998, but every one of the 12 seeds stalls within 10^6 cycles, so the planned
sizes do not meet the plan's rule of no stall over 10^6 cycles. A third lane does not help.

The peak occupancies of the first uniform seed are listed below.

=====================  ==========
Queue                  Peak
=====================  ==========
Skid                   3 of 3
Merge queue            7 of 8
Credits (lowest)       0 of 6
Bank queue             5 of 6
Write-back places      2 of 2
Result queue           7 of 8 (8 with places)
Outstanding            38 of 64
=====================  ==========

3. Cause of the stalls
----------------------

The state where ``ready`` first falls (``--dump-stall``) shows two causes. In seed 11 the
merge queue of slice 0 held 5 updates at the start of cycle 426, one more than the move rule
allows, so no skid head for slice 0 moved in that cycle and the skid of pipeline 3 filled:

::

   state after edge 426
     pipe 3  ready 0  skid 3  outstanding 23  skid slices 0 1 3

In seed 4 a burst on one bank came first. Bank 4 of slice 1 had used all 6 credits, the merge
queue waited behind it in acceptance order, and the skids filled behind the merge queue:

::

   state after edge 5527
     pipe 0  ready 0  skid 3  outstanding 27  skid slices 1 3 0
     slice 1  merge 3  credits 6 6 5 6 0 6 5 5  bank queues 0 0 0 0 5 0 0 0  results used 0+0 1+1 0+1 1+0

A bank serves distinct rows at only 0.401 updates per clock (workload ``bank``), because every
such update needs a read and a drain on the one SRAM port and takes one of the 2 write-back
places. A burst longer than the credits therefore stops the merge queue, and the rule of 4 free
places stops the skids as soon as 5 updates wait. Result queues of 12 places leave the first
stall of every seed unchanged.

The latency under the full uniform load is about 32 cycles, not 9. The result ports run at
exactly the offered rate, so a cycle in which the head result of a pipeline is late can never
be made up, and the delay stays until a stall at the request ports takes it back. The 12-cycle
limit of the specification applies to the uncontended path only, which the model meets.

4. Size trials
--------------

The trials below change one or two sizes and run 8 seeds of 10^6 cycles each. They show which
margins remove the stalls and do not decide the sizes.

=======================================  =================  ==================  ===========
Sizes changed                            Seeds with stall   Lowest rate         Outstanding
=======================================  =================  ==================  ===========
Merge queues 12, credits 8               0 of 8             4.00000             59
Merge queues 12                          3 of 8             3.99998             53
Merge queues 12, write-back places 3     2 of 8             3.99999             45
Credits and bank queues 10               8 of 8             3.99992             52
Credits 8, write-back places 3           8 of 8             3.99992             52
Result queues 12                         8 of 8             3.99981             43
Heads move by rank (no size changed)     8 of 8             3.99995             50
=======================================  =================  ==================  ===========

Only the deeper merge queue together with 8 credits ran without a stall. The last row keeps
the planned sizes and lets skid heads move while their rank fits the free places of the merge
queue (``--move-by-rank``) instead of waiting for 4 free places. The first stalls of the 8 seeds
then come between 34,277 and 616,846 cycles, with a median of 323,076 against 28,716 under
the rule of 4 free places, which shortens the time to the first stall about elevenfold. A run of 10^7 cycles
with those sizes (seed 1) had no stall either, with a mean latency of 42.6 cycles and 51
updates outstanding at most. Deeper bank queues alone do not help while the merge queue rule
holds the skids.

5. Result queues of 4 places
----------------------------

The design review's case (R6) was run with result queues of 4 places and all other sizes as
planned. Every one of 8 seeds stalled within 1,018 cycles, and the rate was 3.968 to 3.969 per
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
