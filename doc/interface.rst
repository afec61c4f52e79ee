=====================================
Onomichi-SRC interface specification
=====================================

1. Design
=========

`src_top` serves four request ports (pipelines 0 to 3) on the core clock `clk` and an APB3
register port on `pclk`. The two clocks are asynchronous. Each request names one of 8,192
entries of 64 bits and one of 16 arrays, and each accepted request returns one result
on the result port of its pipeline, in the order of acceptance. The APB port holds the 16 array
descriptors, the time rate of the meters and a status bit.

Everything below is seen at the ports of `src_top`, except section 8, which gives the ports of
the partition `src_slice` for integration. Edges are rising edges of the clock named. A value
is sampled at an edge when it is present just before that edge, except for the resets
(section 6).

This edition describes releases 1.2 and 2.2. Their changes from earlier releases are listed in
section 10.

2. Top ports
============

The ports of `src_top` are listed below. P stands for the pipeline number 0 to 3, so that
`reqP_valid` names `req0_valid` to `req3_valid`.

==============  =====  ===  ======  =========================================================
Port            Width  Dir  Clock   Description
==============  =====  ===  ======  =========================================================
`clk`           1      in           core clock, 1.111 ns (1.000 ns in the 1 GHz grade)
`rst_n`         1      in   async   core reset, active low, asynchronous assertion
`pclk`          1      in           APB clock, 10 ns, asynchronous to `clk`
`presetn`       1      in   async   APB reset, active low, asynchronous assertion
`reqP_valid`    1      in   `clk`   request present
`reqP_ready`    1      out  `clk`   request can be accepted
`reqP_array`    4      in   `clk`   array number, 0 to 15
`reqP_index`    13     in   `clk`   entry: bits 1:0 slice, 4:2 bank, 12:5 row
`reqP_operand`  40     in   `clk`   bits 39:24 frame length in bytes, 23:0 timestamp in ticks
`reqP_opcode`   2      in   `clk`   operation (section 4.1)
`resP_valid`    1      out  `clk`   result present, no backpressure
`resP_data`     64     out  `clk`   result data
`resP_error`    1      out  `clk`   the update failed (section 4.3)
`apb_psel`      1      in   `pclk`  APB3 select
`apb_penable`   1      in   `pclk`  APB3 enable
`apb_pwrite`    1      in   `pclk`  1 write, 0 read
`apb_paddr`     12     in   `pclk`  byte address
`apb_pwdata`    32     in   `pclk`  write data
`apb_prdata`    32     out  `pclk`  read data
`apb_pready`    1      out  `pclk`  transfer completes
`apb_pslverr`   1      out  `pclk`  transfer ends with an error
`scan_en`       1      in           scan shift enable, 0 in functional operation
`scan_mode`     1      in           scan mode, 0 in functional operation
`scan_in`       20     in           chain inputs
`scan_out`      20     out          chain outputs
==============  =====  ===  ======  =========================================================

Scan chains 0 to 15 lie in the slices (slice s holds chains 4s to 4s + 3), chains 16 to 18 hold
the top's `clk` registers and chain 19 its `pclk` registers. The chains are stitched by the
flow, so `scan_out` is 0 in the RTL and carries no function while `scan_mode` is 0.

3. Request and result protocol
==============================

3.1 Requests
------------

A transfer on request port P takes place at an edge of `clk` at which `reqP_valid` and
`reqP_ready` are both sampled high. The request fields are sampled at that edge. A request that
is not transferred may be changed or withdrawn. `reqP_ready` is low in these cases:

* while `rst_n` is low and until the clear after it has ended (section 6.1),
* while the skid of the port holds 3 updates,
* while the pipeline has 64 updates outstanding.

The order of acceptance is the order of the accepting edges, and within one edge the order of
the pipeline numbers. It is the order in which updates of one index are applied.

3.2 Results
-----------

Each accepted update returns one result on the result port of its pipeline, in the order of
acceptance of that pipeline. The result is driven by one edge, with `resP_valid` high for the
cycle that follows, and the receiver takes it at the next edge. There is no backpressure, and
results may follow each other in consecutive cycles. While `resP_valid` is low, `resP_data` and
`resP_error` keep the values of the last result. A core reset sets them to 0 from the second
edge at which `rst_n` is sampled low, and they may change at any edge between the fall of `rst_n`
and that edge.

Without contention, an update accepted at edge 0 has its result driven by edge 9 and taken at
edge 10. The latency is therefore 9 cycles, the same for all pipelines and slices.

After any edge, a pipeline has at most 64 accepted updates whose results have not yet been
taken.

3.3 Rates
---------

The bench measures the figures below with TIME_RATE at its reset value. A measuring window
starts after the queues have filled and lasts for at least 1,000 cycles.

==============  ========================================================================  ============
Figure          Workload and measure                                                      Required
==============  ========================================================================  ============
`uniform_rate`  all four `reqP_valid` high in every cycle, indices uniform over the       at least 4.0
                8,192 entries. Transfers per cycle, summed over the ports.
`hot_rate`      all four `reqP_valid` high in every cycle, every request a COUNT on       at least 1.0
                one counter index. Transfers per cycle, summed over the ports.
`latency`       single requests after idle, from each pipeline to each slice. Cycles      at most 12
                from the accepting edge to the edge that drives the result.               (design 9)
==============  ========================================================================  ============

4. Entries and operations
=========================

4.1 Opcodes and operand
-----------------------

The opcodes are listed below. READ is allowed on counter and meter arrays, and READ_CLEAR on
counter arrays only. A READ_CLEAR on a meter array fails (section 4.3). This rule comes with
release 1.1, and release 1.0 let READ_CLEAR read and clear a meter entry.

====  ==========  ==============================================================
Code  Operation   Result data
====  ==========  ==============================================================
0     COUNT       the new counter entry
1     METER       the color in bits 1:0 (0 GREEN, 1 YELLOW, 2 RED), other bits 0
2     READ        the entry, which is not changed
3     READ_CLEAR  the counter entry, which then becomes 0
====  ==========  ==============================================================

The operand carries the frame length `len = operand[39:24]` in bytes and the timestamp
`operand[23:0]` in ticks. COUNT uses the length, METER both fields, and READ and READ_CLEAR
neither.

4.2 Entry formats
-----------------

Each entry has 64 bits and is 0 after the clear that follows a core reset. Its fields depend on
the kind of the array through which it is used.

=======  =====  =====================================================================
Kind     Bits   Field
=======  =====  =====================================================================
counter  63:36  packet count, 28 bits, saturates at all ones
counter  35:0   byte count, 36 bits, saturates at all ones
meter    63:32  `TAT_P`, theoretical arrival time of the peak bucket, 24.8 ticks
meter    31:0   `TAT_C`, theoretical arrival time of the committed bucket, 24.8 ticks
=======  =====  =====================================================================

A TAT is a 32-bit fixed-point time with 24 integer bits (the width of the timestamp) and 8
fraction bits. The value 0 stands for a full bucket.

4.3 Errors
----------

An update fails when any of these holds for the descriptor `d` of its array and its index `i`:

* `d.kind` is 0 or 3 (disabled),
* `i` is below `d.base` or above `d.limit`,
* the opcode is COUNT and `d.kind` is meter,
* the opcode is METER and `d.kind` is counter,
* the opcode is READ_CLEAR and `d.kind` is meter (from release 1.1).

A failed update returns `resP_error` = 1 and `resP_data` = 0, and the entry is not changed. All
other updates return `resP_error` = 0.

The TATs of a meter entry belong to the marker. A READ_CLEAR would set both to 0, which is a
full bucket, so one pipeline could lift the policing of a flow that another pipeline meters.
The refresh of section 4.6 already returns stale TATs to 0. READ of a meter entry, and READ
and READ_CLEAR of a counter entry, are the same as in release 1.0.

4.4 COUNT, READ and READ_CLEAR
------------------------------

COUNT adds 1 to the packet count and `len` to the byte count, each saturating at all ones, and
returns the new entry. READ returns the entry unchanged, on a counter or a meter array.
READ_CLEAR on a counter array returns the entry and then writes 0 to it. On a meter array it
fails as in section 4.3 and leaves the entry unchanged. In release 1.0 it returned the meter
entry and wrote 0 to it.

4.5 METER
---------

METER applies the color-blind two-rate three-color marker of RFC 2698, section 3, with each
bucket held as a TAT. The peak bucket P takes the bound `L_P = d.pbs_bound` and the time per
byte `T_P = d.pir_time`, and the committed bucket C takes `L_C = d.cbs_bound` and
`T_C = d.cir_time`. With `t = {operand[23:0], 8'h00}` and all sums modulo 2^32 unless stated,
the update is::

    for X in {P, C}:
        cost_X    = len * T_X                          (16 x 16 bits, 24.8 result)
        stale_X   = (TAT_X == 0) or ((TAT_X - t) mod 2^32 > L_X + S)    (33-bit sum)
        base_X    = stale_X ? t : TAT_X
        conform_X = ((base_X - t) mod 2^32) + cost_X <= L_X    (33-bit sum, no wrap)
        next_X    = (base_X + cost_X) mod 2^32, and 1 where that is 0

    if not conform_P:   color = RED,    no change
    elif not conform_C: color = YELLOW, TAT_P = next_P
    else:               color = GREEN,  TAT_P = next_P, TAT_C = next_C

Storing 1 for 0 keeps 0 for a full bucket, so there a bucket holds 1/256 tick less than RFC 2698
gives.

Software keeps all bounds below 2^29 (2^21 ticks). Larger bounds are not supported.

`S` is the timestamp skew, 2^24 in 24.8 (2^16 ticks). Updates reach an entry in acceptance
order, but their timestamps come from four pipelines, and a request held by `reqP_ready` keeps
its own. The timestamps of the METER updates to one entry may therefore run backwards in
acceptance order, by at most `S`. A TAT that lies up to `L_X + S` ahead of `t` is live, so an
update that arrives with a slightly older timestamp finds an empty bucket and not a full one.
With a bound of 1,000 ticks and a cost of 100 ticks, an update at 5,000 ticks leaves the TAT at
6,000, and a following update at 4,997 ticks is RED and leaves the TAT unchanged.

4.6 Time base and refresh
-------------------------

Each slice keeps a time base `now` in 24.8 ticks. At the reset it is 0. A METER update without
error, with `(t - now) mod 2^32` between 1 and 2^31 - 1, sets `now` to its `t`. In every other
cycle `now` advances by the TIME_RATE register. Each slice sets to 0 each TAT of a meter entry
that lies between 2^22 and 2^23 ticks behind its time base (`2^30 <= (now - TAT) mod 2^32 <
2^31`), visiting each row at least once per 2^21 ticks.

For the refresh, an entry is a meter entry from a METER on it without error until the next
COUNT or READ_CLEAR on it without error. READ, failed updates and descriptor writes do not
change this, so an entry stays a meter entry while its array is disabled or moved. No entry is
a meter entry after the clear that follows a core reset. The refresh never changes any other
entry.

The refresh never changes the result of a METER, provided that two rules are kept. Each METER
timestamp must lie no more than 2^21 ticks behind the time base of its slice. The time base
must advance by no more than 512 ticks per cycle on average, counting both TIME_RATE and jumps
to newer timestamps, so that a sweep of one row per cycle ends within 2^20 ticks. The average
is taken over the 2,048 cycles of such a sweep of the 2,048 rows of a slice, so the time base
moves by at most 2^20 ticks in any 2,048 consecutive cycles.

The live window (`L_X + S`, below 2^21 + 2^16 ticks), the longest age that a TAT keeps before
it is cleared (below 2^22 + 2^21 ticks) and the lag allowed behind the time base (2^21 ticks)
together fit in the 2^24 ticks of the timestamp, so a TAT that is neither live nor cleared
never occurs.

A sweep is paced to take 2^19 ticks of the time base. A row that holds no meter entry is passed
over without an SRAM access. A meter row with nothing in flight in its lane and no write-back
entry is refreshed at its SRAM without an issue slot of the lane. It is read in a cycle in
which no update reads that bank, and its cleared TATs are written in the next cycle, which no
other access of that bank may take. Updates whose row is already in flight or in the write-back
buffer take their data from there and leave the SRAM free, so one hot index leaves its bank
free for the sweep and keeps the hot rate of section 3.3. A row that is in flight is refreshed
through its lane like an update, so it stays in order with the updates of that row. While the
sweep is behind its pace, a refresh goes ahead of the drains and of the updates that would read
its bank.

The refresh is visible to READ of a meter entry, and in release 1.0 also to READ_CLEAR, which
fails on a meter array from release 1.1. A TAT that lies more than 2^22 ticks behind the time
base may read as its stored value or as 0 (the order is free), and one that lies more than
2^22 + 2^21 ticks behind reads as 0.

5. Registers
============

5.1 APB access
--------------

The register port follows APB3 on `pclk`. A transfer completes in the access phase at the edge
at which `apb_psel`, `apb_penable` and `apb_pready` are sampled high. The slave may insert wait
states, and each transfer completes within 16 `pclk` cycles of its setup phase while `clk`
runs. A transfer that does not access a core-side register completes whether or not `clk`
runs, and one that does waits for `clk`. `apb_pready` is high only in the cycle that completes
a transfer. `apb_pslverr` is high
only in the completing cycle of a transfer that fails, and `apb_prdata` is 0 except in the
completing cycle of a read that succeeds.

A transfer fails when its address is not in the register map (the address bits 1:0 included),
when it writes STATUS, or when it accesses a core-side register while the core is in reset or
clearing (section 6.1). A failed write has no effect.

5.2 Register map
----------------

The registers are listed below. The core-side registers are held in all four slices, and reads
return the copy of `u_slice0`. A write to a core-side register completes only after all four
slices hold the new value.

==================  =========  ======  ====  ===========================
Address             Register   Access  Side  Reset value
==================  =========  ======  ====  ===========================
0x000 + 16 d + 4 w  DESC d.w   RW      core  0 (d = 0 to 15, w = 0 to 3)
0x100               TIME_RATE  RW      core  0x0000_0100
0x104               STATUS     RO      APB   0
other               none                     transfer fails
==================  =========  ======  ====  ===========================

5.3 Descriptors
---------------

Each of the 16 arrays has a descriptor of four words, with the fields below. A descriptor is
disabled (all words 0) after a core reset. Bits of word 0 that are not listed read as 0 and
ignore writes.

====  =====  ===========  ===========================================================
Word  Bits   Field        Meaning
====  =====  ===========  ===========================================================
0     12:0   `base`       first index of the array, inclusive
0     28:16  `limit`      last index of the array, inclusive
0     31:30  `kind`       0 disabled, 1 counter, 2 meter, 3 disabled (reserved)
1     15:0   `cir_time`   committed time per byte in ticks, 8.8
1     31:16  `pir_time`   peak time per byte in ticks, 8.8
2     31:0   `cbs_bound`  committed burst bound in ticks, 24.8 (CBS times `cir_time`)
3     31:0   `pbs_bound`  peak burst bound in ticks, 24.8 (PBS times `pir_time`)
====  =====  ===========  ===========================================================

Arrays may overlap. An entry in two arrays is one entry, and each update is checked against the
descriptor of the array it names. Changing a descriptor does not change any entry. The refresh
clears TATs of meter entries only (section 4.6), so an entry used as a counter keeps its counts
whatever meter arrays cover it.

5.4 TIME_RATE and STATUS
------------------------

TIME_RATE bits 15:0 give the ticks per core cycle in 8.8 fixed point (0x0100 is one tick per
cycle) by which the time base of each slice advances. Bits 31:16 read as 0 and ignore writes.

STATUS bit 0 is 1 while the core is out of reset and has finished its clear. The bit passes a
two-stage synchronizer into `pclk`, so it follows the core at most 4 `pclk` cycles late. Bits 31:1
read as 0.

6. Resets
=========

6.1 Core reset
--------------

`rst_n` may fall at any time and must stay low for at least 4 edges of `clk`. An edge samples
`rst_n` low when `rst_n` has fallen at least 1.111 ns (1.000 ns in the 1 GHz grade) before it.
At an edge less than that after the fall, a request may or may not be transferred and a result
may or may not be driven, and `reqP_ready` and `resP_valid` may change inside the setup window
of the registers that take them. The effects of the reset are listed below in the order in
which they occur.

* `reqP_ready` falls with `rst_n`, without waiting for an edge, so no request is transferred at
  any edge at which `rst_n` is sampled low.
* A result driven by an edge before the first edge at which `rst_n` is sampled low is delivered
  and is correct. From that edge on, `resP_valid` stays low until results of updates accepted
  after the reset, and the results of all other accepted updates are dropped.
* All descriptors become disabled and TIME_RATE becomes 0x0100.
* After `rst_n` rises the slices clear all entries to 0 in 256 cycles. `reqP_ready` is sampled
  low at the first edge at which `rst_n` is sampled high and at the 256 edges after it, and is
  sampled high by the 270th edge after it.
* STATUS reads 0 while the core is in reset or clearing, and 1 after that.

The APB side is not reset by `rst_n`. STATUS and the error response stay available while the
core is in reset.

6.2 APB reset
-------------

`presetn` may fall at any time and must stay low for at least 4 edges of `pclk`. An edge samples
`presetn` low when `presetn` has fallen at least 1.111 ns (1.000 ns in the 1 GHz grade) before
it. At an edge less than that after the fall, a transfer may or may not complete, and
`apb_pready` may change inside the setup window of the registers that take it. After the first
edge at which `presetn` is sampled low, and until it rises, no APB transfer completes
(`apb_pready` low), and `apb_prdata` and `apb_pslverr` are 0.

A transfer that is in progress when `presetn` falls is abandoned. If it accesses a core-side
register, `clk` must run while `presetn` is low. If it is a write to a core-side register, the
register ends up with the old or the new value (the order is free), because a request that has
already crossed to the core side is completed there. `presetn` does not affect the request and
result ports, the entries, the descriptors or TIME_RATE.

6.3 Test inputs
---------------

In functional operation `scan_mode`, `scan_en` and `scan_in` are held at 0.

7. Outcomes where requests meet
===============================

7.1 Updates
-----------

The outcomes of updates that meet on one entry or resource are listed below. The reference
model applies the updates one by one in the order of acceptance, and each case follows from
that order.

=========================================  ==============================================================
Case                                       Outcome
=========================================  ==============================================================
Same index from several pipelines in one   Applied in pipeline order. Each result includes its update and
cycle                                      all earlier ones. Four COUNTs of length 64 on an entry of
                                           {5, 320} return {6, 384}, {7, 448}, {8, 512} and {9, 576}.
Same index in consecutive cycles           Applied in cycle order, each on the result of the one before.
                                           A single index sustains one update per cycle in total.
One row number in several banks of one     Separate entries. With two lanes, indices 0x0E0 (bank 0) and
lane                                       0x0E4 (bank 1) of slice 0 row 7 do not change each other, in
                                           any mix or order of updates.
Same bank and row in different slices      Separate entries.
READ_CLEAR and COUNT on one index          Order of acceptance. READ_CLEAR returns all counts accepted
                                           before it, and the next COUNT starts from 0. No count is lost
                                           or counted twice.
READ_CLEAR and METER on one index          From release 1.1 the READ_CLEAR fails, and a METER after it
                                           sees the entry as the last successful update left it. In
                                           release 1.0 the METER saw full buckets.
Failed update between others               The entry is unchanged, and the next update sees the entry as
                                           the last successful one left it.
Same entry through two overlapping arrays  One entry. Each update is checked against the array it names.
Results of one pipeline from several       Returned in the pipeline's order of acceptance.
slices
Saturated counter                          Counts stay at all ones.
METER and the refresh on one row           The color is not affected. READ may show refreshed TATs as 0
                                           (section 4.6).
=========================================  ==============================================================

7.2 Descriptor and register changes
-----------------------------------

A descriptor or TIME_RATE write takes effect in all slices while updates are in flight. The
outcomes are listed below.

=========================================  =============================================================
Case                                       Outcome
=========================================  =============================================================
Update accepted after the `pclk` edge at   Uses the new word.
which a descriptor write completes
Update whose result was taken before the   Uses the old word.
`pclk` edge that first samples `apb_psel`
high for the write
Any other update of that array             Uses the old or the new word (the order is free). A word is
                                           used whole, never mixed bit by bit. For one index, once an
                                           update has used the new word, all later updates of that index
                                           use it.
Several words of one descriptor            Written by separate transfers, so an update may see any
                                           combination that the rules above allow. Software that changes
                                           the kind, range or profile of an array in traffic disables it
                                           in word 0 first and enables it last.
Read of a descriptor word                  Returns the value of the last completed write, or the reset
                                           value.
TIME_RATE write in traffic                 Takes effect within a few cycles. It changes no result.
=========================================  =============================================================

7.3 Resets
----------

The outcomes of each reset alone, and of accesses around it, are listed below.

==========================================  ================================================================
Case                                        Outcome
==========================================  ================================================================
Core reset in traffic                       As in section 6.1. No request is transferred while `rst_n` is
                                            sampled low, the results delivered are a correct prefix of
                                            each pipeline's outstanding updates, and the rest are dropped.
First request after a core reset            Accepted at the first edge with `reqP_ready` high. With the
                                            descriptors still disabled it fails (error 1, data 0). After
                                            descriptors are written, a COUNT returns {1, `len`}.
APB access to a core-side register that     Fails. A read returns 0 and a write has no effect.
starts after `rst_n` has fallen and ends
before `reqP_ready` rises again
APB access to a core-side register that     Succeeds or fails (the order is free). A read that succeeds
overlaps the fall of `rst_n` or the end of  returns a value that the register held at some time during the
the clear                                   transfer while the core was out of reset and not clearing. A
                                            read that fails returns 0. No transfer hangs.
APB access to STATUS during a core reset    Succeeds, and reads 0 from at most 4 `pclk` cycles after the
                                            first edge of `clk` at which `rst_n` is sampled low.
First APB access after STATUS reads 1       Succeeds, until the next core reset.
APB reset in traffic                        Updates and results continue unchanged.
APB reset during a core-side write          The register holds the old or the new value (the order is
                                            free).
APB reset during a read                     No effect on any register.
First APB access after `presetn` rises      Succeeds within the 16-cycle bound of section 5.1, with any
                                            wait states needed to finish the handshake of an abandoned
                                            transfer.
==========================================  ================================================================

8. Partition interface
======================

8.1 Slice ports
---------------

The ports of `src_slice` with `N_LANES` = 2 are listed below. All outputs are register outputs.
All inputs except `ret_pop` are registered at the pin. `ret_pop` feeds the advance of the result
queue in the same cycle. The port budgets are given in the implementation plan, section 10.3.

=============  =====  ===  =================================================================
Port           Width  Dir  Description
=============  =====  ===  =================================================================
`clk`          1      in   ungated core clock, the root clock gate sits at this pin
`rst_n`        1      in   registered synchronous core reset from the top, active low
`upd_slice`    2      in   number of this slice, tied at the top
`upd_valid`    2      in   slot 0 and slot 1, slot 0 older when both are valid
`upd_bank`     6      in   3 bits per slot, slot s in bits 3s + 2 to 3s
`upd_row`      16     in   8 bits per slot
`upd_array`    8      in   4 bits per slot
`upd_opcode`   4      in   2 bits per slot
`upd_operand`  80     in   40 bits per slot
`upd_pipe`     4      in   2 bits per slot, source pipeline
`upd_seq`      12     in   6 bits per slot, sequence number within its pipeline
`crd_valid`    8      out  bit b high for one cycle for each update that leaves bank queue b
`ret_valid`    4      out  per pipeline p, head of the result queue present
`ret_seq`      24     out  6 bits per pipeline
`ret_data`     256    out  64 bits per pipeline
`ret_error`    4      out  one bit per pipeline
`ret_pop`      4      in   the top takes head p in this cycle
`dsc_valid`    1      in   descriptor access in this cycle
`dsc_write`    1      in   1 write, 0 read
`dsc_addr`     7      in   0 to 63 descriptor word 4 d + w, 64 TIME_RATE
`dsc_wdata`    32     in   write data
`dsc_rdata`    32     out  read data
`wake`         1      in   opens the root clock gate one cycle ahead of any work
`scan_en`      1      in   scan shift enable
`scan_mode`    1      in   scan mode
`scan_in`      4      in   chain inputs
`scan_out`     4      out  chain outputs, 0 in the RTL
=============  =====  ===  =================================================================

8.2 Slice rules
---------------

Cycle k is the cycle that follows edge k. The top keeps the rules below, and the slice relies on
them.

* The top sends at most two updates per cycle, in acceptance order, and only with a credit for
  the bank. It holds 8 credits per bank after a core reset and regains one for each
  `crd_valid` pulse.
* `wake` is high in the cycle before each cycle in which `upd_valid` or `dsc_valid` is high. It
  may be high in other cycles too.
* `ret_pop[p]` is high only in a cycle in which `ret_valid[p]` is high. The slice advances
  result queue p at the edge that ends that cycle.
* One descriptor access is in progress at a time. A write with `dsc_valid` high in cycle k is
  held by the slice from edge k + 1, and the top counts it complete two cycles after it drove
  it. For a read with `dsc_valid` high in cycle k, `dsc_rdata` is valid in cycle k + 2 and holds
  until the next read.
* While `rst_n` is low and for 256 cycles after it rises, the top sends nothing. In that time
  the slice drops all updates and results it holds, disables its descriptors, sets TIME_RATE to
  0x0100 and its time base to 0, and writes 0 to row k of all banks in the k-th cycle after
  the release.

The slice handles an update in the stages below, counted from the top's `upd_` register at
edge 1.

====  ===================================================================================
Edge  Register and work in the cycle before it
====  ===================================================================================
2     input register
3     R: bank queue bypass, lane issue, SRAM read started, descriptor read, credit return
4     E: SRAM data through the bank select, forwarding, meter cost products
5     W: execute, the one-cycle loop
6     write-back place, and the result queue or the `ret_` head register
====  ===================================================================================

In the 1 GHz grade the work moves within these edges and the latency stays the same. Each
lane has its own input register at edge 2, and each bank queue loads its head register at
edge 2, directly from the `upd_` ports when the queue is empty, so that R starts from the head
registers instead of the bypass (implementation plan, section 15.1).

9. References
=============

#. RFC 2698, A Two Rate Three Color Marker, section 3.
#. AMBA 3 APB Protocol Specification.
#. Onomichi-SRC implementation plan.

10. Changes by release
======================

The changes at the ports of `src_top` are listed below.

=======  ======================================================================  ==============
Release  Change                                                                  Sections
=======  ======================================================================  ==============
1.0      first release                                                           all
1.1      READ_CLEAR on a meter array fails with `resP_error` = 1 and             4.1, 4.3, 4.4,
         `resP_data` = 0, and the entry is not changed                           4.6, 7.1
2.0      1 GHz grade: clock period 1.000 ns, with the function, ports, pin       2, 8
         places and latency of release 1.1
1.2,     the refresh clears the TATs of every meter entry whatever the           1, 3.2, 4.6,
2.2      descriptors say, and of no other entry. A reset is sampled low at an    5.3, 6.1, 6.2
         edge when it has fallen at least one core period before it.
=======  ======================================================================  ==============
