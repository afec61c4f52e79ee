==========================
Onomichi-SRC design review
==========================

1. Review
=========

The implementation plan was reviewed before any design work, from the requirements and the plan
alone. Three passes each worked concrete cases through the plan for one kind of fault: normal
operation, limits and mode changes, and budgets. Only faults shown with a failing case were
kept. The plan was corrected for each finding, and the corrections stand in the implementation
plan and the interface specification. A later change to the architecture is reviewed in the same
way and its findings are added here. Findings R12 to R15 came from a second reading of the plan
and the requirements, after the trial netlist, and each was then tried on the RTL by a directed
test.

2. Findings
===========

The findings are listed below with the failing case, the severity, the fix or the reason for
none, and the test or run that covers each. Bench runs are named by their plusarg (the
implementation plan, section 13.2).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - After the clear with no traffic, all slice root clock gates are closed. A descriptor write
       at bring-up is not captured and its APB transfer hangs. A core reset does not reach the
       registers of an idle slice, so old counts survive. A lone update that arrives one cycle
       after `wake` has fallen loses its capture edge and its result is lost.
     - serious
     - The gate enable is computed on the ungated clock from `wake`, `wake` delayed by one
       cycle, the reset and the clear, a pending descriptor access and any work held in the
       slice. The top raises `wake` ahead of descriptor accesses too (plan, section 7).
     - `+test=latency` (probes after idle), `+test=descriptors` (writes at bring-up with
       all slices idle), `+test=core_reset` (reset with all slices idle)
   * - R2
     - A core reset that falls between the APB side sampling the acknowledge and seeing the
       core's reset state ends a read with OKAY and data 0. An APB reset cannot abandon a write
       whose request has already crossed.
     - serious
     - Four-phase handshake, crossing data registers without reset, the core's reset state
       returned with the acknowledge as an error flag, and a crossed write completed on the
       core side (plan, section 8, interface specification, section 7.3).
     - `+test=apb_errors` (core reset during APB reads and writes), `+test=apb_reset` (APB
       reset during APB reads and writes)
   * - R3
     - The clear leaves all TATs at 0. A first METER at timestamp 9,000,000 sees that TAT
       7.8 million ticks ahead and marks conforming traffic red for up to 2^23 ticks. An idle
       gap longer than half the timestamp range does the same.
     - serious
     - Windowed TAT compare, a time base per slice, a refresh of meter rows in free lane
       cycles, and descriptors that give each array its index range (plan, sections 2 and 5.5).
     - `+test=limits` (wrap on cleared rows, idle beyond half the range, index outside its
       array)
   * - R4
     - Update A (row 5) issues without a write-back place because it will coalesce. The row-5
       place drains in the next cycle, update B takes the freed place, and A finds no place.
       The review's cycle model of the plan hit this 60 times in 10^5 uniform cycles.
     - serious
     - A place is never drained while an update for its bank and row is in R, E or W, so an
       update that coalesces always finds its place. A result that lands on a drain edge keeps
       its place valid (plan, section 5.3).
     - lane model, `+test=ordering`
   * - R5
     - `rst_n` falls 0.3 ns after edge n. A `reqP_ready` register with synchronous reset is
       still high at edge n + 1, so the pipeline counts a transfer that the reset then drops.
     - serious
     - `reqP_ready` is the register ANDed with the reset synchronizer output, which falls
       asynchronously with `rst_n` (plan, section 8).
     - `+test=core_reset` (reset just before an edge on a hot index, no transfer at an edge
       with `rst_n` low)
   * - R6
     - A result queue of 4 that also holds the reservations of the lane stages leaves one place
       of slack. The review's cycle model gave 3.9992 updates per clock over 10^6 uniform
       cycles, with the first stall after 17,000 to 37,000 cycles and a latency that kept
       growing.
     - serious
     - Result queues of 8, which leave 4 places beyond the lane reservations. The queue model
       must run 10^6 uniform cycles with no stall (plan, section 5.6).
     - queue model long run, `+test=workload`
   * - R7
     - Lane 0 issues bank 0 row 7 and then bank 1 row 7. The loop matches on row 7 alone and
       writes bank 0's count plus one into bank 1. This hits about 0.3 % of uniform updates.
     - serious
     - Each forwarding match compares bank and row (plan, section 5.2).
     - `+test=ordering` (one row in several banks of one lane, back to back), lane model
   * - R8
     - The macros draw 104 mW on 0.088 mm² (1.2 W/mm²). With one feed point per 50 µm bump the
       kit's figures give about 2.0 % drop from the macros alone, which used up the top's
       former share.
     - serious
     - Shares of 0.5 % for the slice and 2.5 % for the top, locked. Bumps at 50 µm or less per
       rail, given to sign-off as pad footprints on M9 (plan, section 9).
     - sign-off IR at both levels
   * - R9
     - The size check allows 1.5 times `cells`, and `cells` is twice the estimate, so a slice of
       78,000 cells would pass.
     - serious (no change)
     - Not changed. Synthesis settings alone move the count by half, so the locked ceiling
       stays wide. The size is held by the first synthesis count against 26,000 and 16,000 and
       by the die-area goal added at RTL freeze (plan, section 11).
     - first synthesis run record
   * - R10
     - The unit table summed to 23,500 and 12,000 cells. Taking the lane count nearest 26,000
       could add a third lane that the rate does not need.
     - serious
     - Buffer rows added so that the table sums to the estimates. `N_LANES` is the value
       nearest 26,000 among those that meet the uniform rate, with a third lane channel if
       three are taken (plan, sections 3 and 11).
     - first synthesis run record, queue model
   * - R11
     - The approved list has no delay cell, and 2,936 SRAM inputs need 50 ps of hold. Buffer
       chains would take about 10,000 cells.
     - minor
     - The SRAM clock pins are clocked about 60 ps ahead of the slice registers (plan,
       section 7).
     - hold at FF after the clock tree, buffer count in the run record
   * - R12
     - Timestamps come from four pipelines, and a held request keeps its own, so they may run
       backwards in acceptance order. With a bound of 1,000 ticks and a cost of 100, an update
       at 5,000 leaves the TAT at 6,000. The next update at 4,997 then sees the TAT 1,003 ahead,
       beyond the bound, so it reads as stale and the bucket as full. The frame is green and
       about 900 ticks of burst are given back, and an overloaded meter stops limiting.
     - serious
     - A TAT up to the bound plus a timestamp skew of 2^16 ticks ahead is live. The skew, the
       bounds, the longest uncleared age and the lag behind the time base are sized to fit the
       2^24 ticks of the timestamp (interface specification, sections 4.5 and 4.6).
     - `+test=limits` (the case above, and cases on both sides of the window)
   * - R13
     - If the time base counted gated cycles, a slice that idles with its root gate closed for
       more than 2^24 ticks would refresh nothing, and a TAT of 5,900 would read as 800 ticks
       ahead of an update at 5,100, so a conforming frame could be marked red.
     - serious (already handled)
     - The time base and the sweep-due flag run on the ungated clock, and the due flag holds the
       root gate open until the sweep ends (plan, section 5.5).
     - `+test=limits` (idle for 2^24 + 100 ticks with the slice clocks gated)
   * - R14
     - A refresh that reads a row at the SRAM while the row's newest value waits in the
       write-back buffer could write the cleared value over an update that drains in between,
       and the update's charge would be lost.
     - serious (already handled)
     - A refresh of a row that is in flight or in the write-back buffer goes through the lane
       and is forwarded like an update. A refresh at the SRAM takes only rows with nothing in
       flight and no write-back entry, and keeps the bank's port until its write (plan,
       section 5.5).
     - lane model (refresh added), `+test=ordering` (meter rows aged past 2^22 ticks and
       updated while sweeps run)
   * - R15
     - One hot counter index keeps its bank's SRAM and its lane busy in every cycle. A refresh
       that needs a free lane cycle then either starves, so a dormant meter of that bank keeps
       a TAT that later reads as 800 ticks ahead, or, as the first RTL did, takes an issue from
       the hot index when behind, which lowers the hot rate below 1.00 per clock while a sweep
       runs (up to 0.2 % at one tick per cycle).
     - serious
     - An update whose row is in flight or in the write-back buffer does not read the SRAM. A
       row with nothing in flight is refreshed at the SRAM in a free bank cycle without a lane
       issue, ahead of drains, and ahead of the updates that read its bank while the sweep is
       behind (plan, section 5.5).
     - `+test=hot` (hot load for more than 2^24 ticks with a dormant meter in the hot bank,
       with no accepted cycle lost)

2.1 The 1 GHz grade
-------------------

The grade of release 2.0 was reviewed once, from the plan's section 15, its locked limits and
the records of release 1.1, for faults in operation, at limits and mode changes, and against
the budgets. The findings are listed below in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - A register stage between the lane's issue and the SRAM makes every uncontended update
       take 10 cycles. The bench fails any probe whose latency is not 9, the figure that the
       interface specification gives for every pipeline and slice.
     - serious
     - The grade keeps 9 cycles. Long paths are cut within the existing stages: work moves
       into the slice's input stage and the top's select logic takes the request last (plan,
       sections 15.1 and 15.2).
     - `+test=latency` on the grade's RTL (`latency` 9), run ``release_4``
   * - G2
     - At 1.000 ns the top's worst input path, a request index into the sequencer's
       eligibility, misses by about 51 ps with 500 ps of input delay and by 2 ps with a delay
       scaled to 451 ps, so a scaled budget hides a miss that the chip's fixed wires show.
     - serious
     - The request and result budgets stay 500 and 445 ps in the locked limits, and the top's
       RTL takes the request inputs last (plan, section 15.2).
     - run ``trial_1g`` (placed and repaired input paths), sign-off `slack` of `src_top_1g`
       in run ``release_4``
   * - G3
     - The top's drop was 2.22 % at 900 MHz and scales with the clock to about 2.47 %, against
       a share of 2.5 %, with the M8 straps at their widest.
     - serious
     - The shares are re-split to 0.35 % for the slice and 2.65 % for the top (locked). The
       grid is kept, since the grade's drop lies inside the new shares, 0.30 % and 2.51 % in
       run ``release_4`` (plan, section 15.4).
     - sign-off `ir` of both levels of the grade, run ``release_4``
   * - G4
     - A further in-flight stage leaves 3 places of the result queue beyond the reservations
       and stalls about once in 20,000 cycles, which the bench's short runs do not show.
     - serious
     - A change to the lane, the forwarding or the queues goes into the plan first, through
       the lane, message and queue models, and into this table. The grade changes no such
       rule, and the models were run again on it.
     - run ``models_1g`` (no error, no stall in 10^6 cycles of 8 seeds), this table
   * - G5
     - The size check admits 1.5 times the cell setting, which is twice the 900 MHz synthesis,
       so three times that synthesis would pass.
     - serious (no change)
     - Kept, as for R9. The size is held by the grade's synthesis counts against those of
       900 MHz and by the die area goals of both levels.
     - run ``trial_1g`` (synthesis counts), `goals` of both levels in run ``release_4``

2.2 The power recovery
----------------------

The power recovery of release 2.1 was reviewed from the plan's section 16, the locked limits of
the grade and the power records of release 2.0, before any change was made. The findings are
listed below in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The power check adds the fixed macro figure to each macro's Liberty power, and a bank
       SRAM's model charges 1.345 pJ on every clock edge, whether the bank is accessed or not.
       The bank SRAMs draw 22.8 of a slice's 60.8 mW at full load, so a cut of the standard
       cells alone cannot reach 15 %.
     - serious
     - The target is total full-load power, 15 % below release 2.0 at each level. The first
       measure is a clock gate per bank SRAM, enabled from registered state and timed against
       the SRAM's early clock (plan, section 16.3).
     - run ``power_1`` (macro, clock and standard-cell figures before and after, per level)
   * - P2
     - Without a window the power check averages the whole workload run, of which the uniform
       load is 8,000 of 11,198 cycles, so savings during bring-up count as full-load savings,
       and the drop was judged at the lower power.
     - serious
     - Both grades take power over the bench's uniform window. Release 2.0 and release 1.1 are
       measured again over it, and a share exceeded at full load is stated in the README.
     - run ``power_1`` (power and drop of releases 1.1, 2.0 and 2.1 over the window)
   * - P3
     - An enable taken from the update valid alone would narrow the slice's root gate and lose
       a descriptor write at bring-up, a lone update after `wake`, the core reset of an idle
       slice and the meter sweep (R1), with no saving at full load.
     - serious
     - The root gate keeps every term of R1. Only the bank SRAM clocks gain gates, and each
       keeps the clear among its terms.
     - `+test=descriptors`, `+test=core_reset`, `+test=idle`, `+test=latency`, equivalence of
       the gated slice
   * - P4
     - A recovery stage that ends at zero slack per level leaves flat timing negative, since
       flat timing reads several picoseconds worse, and leaves out the shift mode, the views
       and the clock report.
     - serious
     - A stage ends only when sign-off slack in both modes at SS and FF, flat timing, the views
       and the clock report at three corners pass. The 15 ps hold margin is kept, now on the
       extracted wires too (plan, section 16.4).
     - `make checks`, the clock report and the view checks in run ``release_5``
   * - P5
     - Placement has no clock tree and no final hold repair, so cuts to the tree, the SRAM lead
       or the hold buffers look free when judged at placement.
     - serious
     - Each measure is compared with release 2.0 through the same stage and window, and kept
       only when the sign-off power figure confirms it.
     - run ``power_1`` (one row per measure, taken from sign-off power on routed layouts)

3. Coverage state
=================

The state of each covering test and run is listed below. A test is marked as existing only
once it is in the repository and runs. All twelve bench runs pass on the frozen RTL (commit
12444ed) with `+test=workload` printing `uniform_rate` 4.0000, `+test=hot` printing
`hot_rate` 1.0000 and `+test=latency` printing `latency` 9. The directed tests of R12 and R15
failed on the RTL of the trial netlist, those of R13 and R14 on edited copies of the RTL with
the fault put in, and all four pass on the frozen RTL (run ``mutants_2``, section 5). The
two Murphi models found no error in the lane and top designs, with the refresh at the SRAM
added to the lane model, and each caught its fault variants. With merge queues of 12 and 8
credits the queue model ran 10^6 cycles without a stall in 8 seeds (run ``queue_model``).

The first synthesis counted 52,694 cells in the slice and 21,384 at the top, and the frozen
RTL synthesizes to 42,692 and 25,896. Both lie inside the locked ceilings (R9).

===============================  ==========  ==========================
Test or run                      Findings    State
===============================  ==========  ==========================
`+test=latency`                  R1          passes
`+test=descriptors`              R1          passes
`+test=core_reset`               R1, R5      passes
`+test=apb_errors`               R2          passes
`+test=apb_reset`                R2          passes
`+test=limits`                   R3, R12,    passes
                                 R13
`+test=ordering`                 R4, R7,     passes
                                 R14
`+test=hot`                      R15         passes
`+test=workload`                 R6          passes
Lane model (Murphi)              R4, R7,     passes
                                 R14
Messages model (Murphi)          R1          passes
Queue model                      R6, R10     run, no stall at the
                                             frozen sizes
Sign-off IR, both levels         R8          slice 0.25 %, top 4.80 %,
                                             open at the top
First synthesis run record       R9, R10     run
Hold at FF after the clock tree  R11         slice +8.9 ps, SRAM clock
                                             lead about 118 ps
===============================  ==========  ==========================
