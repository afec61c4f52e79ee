=================================
Onomichi-SRC implementation plan
=================================

1. Design
=========

Onomichi-SRC is the stateful register cluster shared by match-action pipelines 0 to 3 of the
switch. Each pipeline can issue one update per clock. An update names one of 8,192 entries of
64 bits, which holds either a saturating packet and byte counter or a two-rate three-color
meter, and each update returns one 64-bit result to its pipeline in issue order. The cluster
is built on ASAP7 with the approved cell list and runs at 900 MHz. It has two levels, the top
`src_top` and four copies of the hardened partition `src_slice`.

The names below are fixed. The locked limits, the sign-off configurations and the flow scripts
use them exactly as written.

===================  =============================================================
Item                 Name
===================  =============================================================
Top level            `src_top`, configuration `signoff/src_top.toml`
Partition            `src_slice`, instances `u_slice0` to `u_slice3`
Slice number         index bits 1:0
Clocks               `clk` (core, 1.111 ns), `pclk` (APB, 10 ns, asynchronous)
Resets               `rst_n` (core), `presetn` (APB), active low
Timing modes         `func` (scan_mode 0, scan_en 0), `shift` (both 1, 100 MHz)
Top port prefixes    `req0_` to `req3_`, `res0_` to `res3_`, `apb_`, `scan_`
Slice port prefixes  `upd_`, `crd_`, `ret_`, `dsc_`, `wake`, `scan_`
Sizing parameter     `N_LANES` of `src_slice`, 1 to 3, default 2
Bank SRAM            `fakeram_256x64`, single port, 32 instances
Result buffer SRAM   `fakeregfile_64x64`, one read and one write port, 4 instances
Bench figures        `uniform_rate`, `hot_rate`, `latency`
===================  =============================================================

At-speed scan capture uses the functional clock with the test inputs static and the resets
held by the tester, so it is timed in `func`. Clock gating is a power feature of both modes and
not a mode of its own.

The ports, registers, operations and all outcomes seen at the ports are specified in the
interface specification. This plan covers how the design meets them.

2. Function
===========

The 13-bit index selects the slice (bits 1:0), the bank within the slice (bits 4:2) and the
row within the bank (bits 12:5). One index therefore always lives in one slice, one bank and
one SRAM row. The 16 array descriptors give each array its kind (counter or meter), its index
range and its meter profile. An update outside its array's range, or of the wrong kind, returns
an error and changes nothing.

A counter holds a 28-bit packet count and a 36-bit byte count, both saturating. A meter follows
the color-blind two-rate three-color marker of RFC 2698, section 3, with each bucket held as a
theoretical arrival time (TAT). In that form the product of frame length and time per byte is
independent of the stored state and is formed ahead of the execute stage, which leaves the
one-cycle loop with a forward select, one add, two compares and the saturating select.

The 24-bit timestamp wraps, and a meter can stay idle for more than half of its range. A TAT is
therefore compared within a window, and a TAT that lies further ahead of the timestamp than the
bucket's bound reads as a full bucket, as does the cleared value 0. Each slice keeps a time
base (the newest meter timestamp it has seen, advanced between updates by the TIME_RATE
register) and refreshes the meter entries whose TATs have fallen far behind it, so that no TAT
can wrap round into the window again (section 5.5).

3. Units and sizes
==================

The units are listed below with their level and the cell counts planned for the first
synthesis. The counts are estimates. The first synthesis count is recorded in the run
records.

==============================  =====  ============================================================  ==========
Unit                            Level  Function                                                      Cells
==============================  =====  ============================================================  ==========
Request ports and skids         top    port registers, skid of 3 per pipeline, registered ready      1,200
Slot sequencer                  top    acceptance order, sequence numbers, outstanding limit of 64   800
Allocator and request crossbar  top    merge queue of 12 per slice, bank credits, `wake`             5,000
Return crossbar                 top    round-robin pick of one slice head per pipeline per clock     1,500
Result buffers                  top    reorder buffer of 64 per pipeline, valid bits, in-order read  1,500
APB block and descriptor path   top    APB3 slave, crossing to `clk`, descriptor broadcast           1,500
Resets, clock gates, scan       top    synchronizers, gates, test multiplexers                       500
Repair, hold and clock buffers  top    added by the flow                                             4,000
**Top total**                                                                                        **16,000**
Bank front end                  slice  input register, bank queues of 10, lane arbiters, SRAMs       7,000
Write-back buffers              slice  2 places per bank, coalescing by row                          2,000
Descriptor table                slice  16 descriptors, one read port per lane                        3,500
Meter refresh                   slice  time base, sweep of meter rows in free lane cycles            500
ALU lanes and forwarding        slice  `N_LANES` lanes with the bank-and-row forwarding network      9,000
Result queues                   slice  8 places per destination pipeline                             3,000
Repair, hold and clock buffers  slice  added by the flow                                             1,000
**Slice total**                                                                                      **26,000**
==============================  =====  ============================================================  ==========

The plan holds 120,000 cells in all (16,000 at the top and 4 × 26,000 in the slices) and 36
SRAMs. The first synthesis (run record "First synthesis of the slice and the top") counted
52,694 cells in the slice with two lanes and 21,384 at the top, 2.0 and 1.3 times the
estimates. With a clock gate on each queue entry the slice fell to 36,980 cells (run record
"Slice synthesis with a clock gate on each queue entry"), 1.42 times its estimate, which
gives about 169,000 cells in all. Section 6.1 gives the cause.

4. Pipeline and latency
=======================

An uncontended update passes the register stages below. Edge 0 is the clock edge that accepts
the request at its port, and each row names the work done in the cycle before that edge. The
lane stages are called R, E and W.

====  =====  ==============  ======================================================================
Edge  Level  Register        Work in the cycle before the edge
====  =====  ==============  ======================================================================
0     top    port skid       request transfer at the port
1     top    `upd_`          slice decode, skid to merge queue across the spine, merge queue bypass
2     slice  input register  none (capture of the `upd_` ports)
3     slice  R               bank queue bypass, lane issue, SRAM read started, descriptor read
4     slice  E               SRAM data through bank select, forwarding, meter cost products
5     slice  W               execute: forward select, add or bucket update, saturate (the loop)
6     slice  `ret_` head     write-back place, result queue or `ret_` head bypass
7     top    result buffer   return crossbar across the spine, write at the sequence number
8     top    buffer read     read of the head entry
9     top    result port     port register
====  =====  ==============  ======================================================================

The latency is 9 cycles against the specification's limit of 12. All slices have the same
latency, near or far. The three spare cycles are kept for one more register on each spine
crossing (edges 1 and 7), to be added only if placement shows that about 200 µm of spine
cannot be crossed in one period.

5. Ordering, forwarding and flow control
========================================

5.1 Order of application
------------------------

The order of application for an index is the order of acceptance at the request ports, by
cycle and then by pipeline number. The sequencer records that order for each skid entry. An
update moves from its skid to the merge queue of its slice only together with, or after, all
older updates for the same slice, and it takes its place in the merge queue in acceptance order.
The heads bound for one slice move together, and only while that merge queue has at least 4
free places, so a full group of four always fits. Each merge queue sends at most two updates per clock to its slice, in order, as slot 0 (older)
and slot 1.

In the slice, one index always reaches one bank queue, which is a FIFO, and one lane. Only the
head of a bank queue can issue, so a lane sees the updates of an index in order. Updates of
different banks may issue in any order.

5.2 Forwarding
--------------

A lane serves several banks, and the same row number in two banks names two entries, so each
forwarding match compares bank and row. The operand of an update is the newest of these
values:

#. the result of the update one ahead in the same lane (the loop, selected in E),
#. the result of the update two ahead (in W while the update is in R),
#. the bank's write-back place for the row,
#. the SRAM data.

Each update writes its new entry to W, including READ and updates that end in error (with the
unchanged value), so the newest value of a row is always found in one of these four places.

5.3 Write-back buffer
---------------------

A result is not written to the SRAM directly. It is written at edge 6 into the bank's
write-back buffer, which has two places. A result for a row that already has a place
overwrites that place, so one hot index holds one place. A place is drained into the SRAM only
in a cycle with no read of its bank, and not while an update for its row is in R, E or W.
That rule is what lets a coalescing update issue without a place of its own (design review R4).
A lane issues an update that needs a new place only if the bank's valid places and the places
allocated in flight number fewer than two.

5.4 Flow control
----------------

No queue can overflow and no stage stalls once an update is in flight. The top sends an update
to a bank only with a credit for it. A lane issues an update only with a place in its pipeline's
result queue (counted by a reservation counter per pipeline that covers the queue and the updates
in R, E and W) and, when it does not coalesce, with a write-back place. The results of one
pipeline are written into its result buffer at their sequence numbers and read in order, so
they may arrive from the slices in any order.

5.5 Meter refresh
-----------------

Each slice sweeps its 2,048 rows when its time base has advanced by 2^20 ticks since the last
sweep. The time base and the sweep-due flag run on the ungated clock, and the due flag holds the
root gate open until the sweep ends, so a slice that idles with its clock stopped still clears
its TATs on time. The refresh sets to 0 each TAT that lies between 2^22 and 2^23 ticks behind
the time base. A sweep must visit each meter row at least once per 2^21 ticks of the time base,
so it must end within 2^20 ticks of its start.

Each lane holds one meter tag per row of its banks, 1,024 flip-flops in groups of 16 behind a
clock gate each, so 2,048 per slice. A METER without error sets the tag and a COUNT or
READ_CLEAR without error clears it, at the end of E. The tag, not the descriptors, decides what
the refresh changes, because an array can be disabled or moved while its TATs age, and an entry
can be counted through an overlapping counter array. The sweep offers every row to the lane of
its bank, and the lane passes a row without a tag over in one cycle with no SRAM access or issue
slot, so a hot counter costs the hot lane nothing.

A tagged row is refreshed as follows. When nothing for that
row is in R, E or W and the row has no write-back entry, the refresh is made at the SRAM
without an issue slot. The row is read in a cycle in which no update reads that bank, the age
is compared in the next cycle, and the cleared TATs are written in that cycle, which is kept
free of update reads and drains of the bank. An update to the row cannot issue in between,
because it would need the same SRAM port. A row that is in flight or in the write-back buffer
is refreshed as an operation of the lane instead, which passes R, E and W like an update and
is therefore ordered and forwarded like one. It reads its tag again in R, taking the value that
an update of its row in E writes, so an update ahead of it that makes the row a counter stops
the clear. An update whose row is in flight or in the
write-back buffer takes its data from there and does not read the SRAM. The bank of a hot
index is therefore free for the sweep, and the hot lane loses no issue to it.

A sweep is paced by the time base, one row per 2^8 ticks, which gives 2^19 ticks for the 2,048
rows. A refresh waits for a free SRAM cycle of its bank, and goes ahead of drains and of the
updates that read its bank only while the sweep is behind that schedule. When behind, the sweep
advances by one row per cycle, so it ends within 2^20 ticks while the time base advances by no
more than 512 ticks per cycle. The rules that software must keep (timestamp skew, lag behind
the time base and the rate of the time base) are stated in the interface specification,
sections 4.5 and 4.6.

5.6 Queue depths
----------------

The depths below follow from the credit loop, the lane stages and the queue model.

======================  ===============  ==============================================================
Queue                   Depth            Reason
======================  ===============  ==============================================================
Skid                    3 per pipeline   holds updates while older ones for the same slice wait in
                                         other skids or the merge queue is full. `ready` is registered
                                         and falls when the skid holds 3.
Merge queue             12 per slice     a group of up to 4 heads moves in while 4 places are free, and
                                         up to 2 leave per clock with credits. The other 8 places hold
                                         updates that wait for credits, which absorbs a burst to one
                                         bank (run ``queue_model``).
Bank queue and credits  8 per bank       credit round trip of 5 cycles (sent at edge 1, returned by
                                         `crd_valid` after edge 3, registered at the top at edge 4,
                                         counted at edge 5, used again for a send at edge 6), plus
                                         the uniform traffic that the queue model found to need more
                                         than 6 (run ``queue_model``)
Write-back buffer       2 per bank       one place for a hot row and one draining
Result queue            8 per pipeline   the `ret_` head counts as one. A lane issues only while the
                                         reservation counter of the pipeline (head, queue and updates
                                         in R, E and W) leaves a place. With 4 places the review's
                                         cycle model held 3.9992 updates per clock over 10^6 cycles
                                         (design review R6). Larger result queues did not remove
                                         the stalls in the queue model (run ``queue_model``).
Outstanding updates     64 per pipeline  9 cycles of uncontended latency leave 55 cycles of queueing
                                         before `ready` falls. The 6-bit sequence number addresses the
                                         64 entries of the result buffer.
======================  ===============  ==============================================================

A bank that receives one update per clock (one hot counter index) needs as many credits as the
credit round trip, so 6 credits would keep it busy with one to spare. Uniform traffic needs more,
because a bank takes distinct rows at only about 0.4 per clock (one port for reads and drains)
and a burst to one bank stops the in-order merge queue of its slice. With 6 the first queue model
stalled the uniform workload within 10^6 cycles in every seed, which led to 10. With the
merge-queue move rule the model still stalled with 8 merge places and 10 credits, because a
burst to one bank filled the merge queue behind it. Merge queues of 12 with 8 credits and bank
queues of 8 ran 10^6 cycles without a stall in 8 seeds and 10^7 cycles in one (run
``queue_model``). A stall that comes every few hundred thousand cycles cannot be seen in a
short bench window.

6. Floorplan
============

6.1 Slice outline
-----------------

The slice outline follows from the starting utilization of 54 %, counting cells and SRAMs over
the core area, at an aspect of 1.09 (height over width). The table derives it from the planning
estimate, from the first synthesis (run record "First synthesis of the slice and the top"),
which the first slice placement used, and from the RTL with a clock gate on each queue entry
as placed in run record "Slice placement, run 2". The planning
estimate takes 26,000 cells at an average of 0.165 µm² (11.3 placement sites of 0.054 × 0.27
µm). For comparison, a scan flip-flop (SDFHx1) takes 25 sites, a two-input NAND (x1) 6 and an
inverter (x1) 3.

=====================================  ==================  ==================  ======================  ==================
Quantity                               Planning estimate   First synthesis     Slice placement, run 2  RTL freeze
=====================================  ==================  ==================  ======================  ==================
Bank SRAMs, 8 × 16.72 × 42.0 µm        5,618 µm²           5,618 µm²           5,618 µm²               5,618 µm²
Standard cells                         4,300 µm²           7,552 µm²           6,264 µm²               7,114 µm²
Core area at 54 %                      18,367 µm²          24,388 µm²          22,004 µm²              23,591 µm²
Core width in sites                    2,404               2,770               2,631                   2,724
Core height in rows                    524                 604                 574                     594
Core                                   129.82 × 141.48 µm  149.58 × 163.08 µm  142.07 × 154.98 µm      147.10 × 160.38 µm
Slice outline, 1.08 µm margin          131.98 × 143.64 µm  151.74 × 165.24 µm  144.23 × 157.14 µm      149.26 × 162.54 µm
Lane channel, (width − 4 × 16.72) / 2  31.5 µm             41.4 µm             37.6 µm                 40.1 µm
=====================================  ==================  ==================  ======================  ==================

The aspect of 1.09 lies inside the specification's range of 1 to 1.4. The narrower shape keeps
the spine short and leaves a band of 57 to 79 µm below the 84 µm of SRAM columns for the
logic along the pin edge.

The planning estimate was low because registers set the slice size. The first synthesis
counted 10,036 flip-flops in the slice, mainly in the bank queues (3,048), the lanes (2,398),
the result queues (2,332) and the descriptor table (2,040). A clock gate on each queue entry
then removed the hold multiplexers in front of them and about 30 % of the cells. The scan swap
adds about 730 µm² (10,036 flip-flops of 0.07 µm² each, an estimate), which raises the
utilization after the floorplan above 54 %. The outline is fixed at RTL freeze from the
synthesis area at that time, by the same rule.

At RTL freeze (commit 12444ed) the slice synthesizes to 42,692 cells of 7,114 µm², with
11,287 flip-flops. At 54 % this gives the outline in the last column: a die of 149.26 ×
162.54 µm, 24,260 µm², at an aspect of 1 to 1.089. The outline enters the specification's
limits as a goal.

6.2 Slice arrangement
---------------------

In the R0 frame a slice has all signal pins on its south edge, which faces the spine, and its
clock pin at the south-east corner, which is the corner nearest the die centre in all four
placed copies. The eight SRAMs stand in four columns of two along the north edge, 2 µm below
the core's top edge, so that the nets to their top pins have routing room there. Columns 0
(banks 0 and 1) and 3 (banks 6 and 7) stand at the west and east edges of the core, and
columns 1 and 2 stand back to back in the middle. The SRAM pins (west edge in R0, on M4) of
banks 0 to 3 face the lane channel between columns 0 and 1, and those of banks 4 to 7 the
channel between columns 2 and 3. Both SRAMs of a column have the same orientation, so the read
data pins lie towards the channel mouth. Each lane is placed at the mouth of its channel, with
the bank queues and write-back buffers of its banks in the channel. The input register, the
descriptor table, the credit returns and the result queues lie along the pin edge, and the
root clock gate sits at the clock pin.

6.3 Top outline
---------------

The top is a 2 × 2 array of slices around a horizontal spine. All slices face the spine with
their pin edges. The orientations are listed below.

==========  =====  ===========  =================================================
Instance    Place  Orientation  Note
==========  =====  ===========  =================================================
`u_slice0`  NW     R0           pins to the south, clock at the south-east corner
`u_slice1`  NE     MY           pins to the south, clock at the south-west corner
`u_slice2`  SW     MX           pins to the north, clock at the north-east corner
`u_slice3`  SE     R180         pins to the north, clock at the north-west corner
==========  =====  ===========  =================================================

The die width is twice the slice width plus a plain vertical channel between the west and east
slices, which is at most 12 µm by the specification and 10.82 µm in the first top placement.
The die height is twice the slice height plus a spine of 39.96 µm (148 rows). A margin of
1.08 µm surrounds both. The table gives the die for the slice outlines of section 6.1.

==========  =================  ===============  ======================  ==========
Quantity    Planning estimate  First synthesis  Slice placement, run 2  RTL freeze
==========  =================  ===============  ======================  ==========
Die width   276.94 µm          316.49 µm        301.48 µm               311.47 µm
Die height  329.40 µm          372.60 µm        356.40 µm               367.20 µm
Die area    0.091 mm²          0.118 mm²        0.107 mm²               0.114 mm²
==========  =================  ===============  ======================  ==========

The die of the first synthesis is the one placed in run record "Top placement, run 1". The top
was placed again around the slice of run 2. The die at RTL freeze, 311.47 × 367.20 µm with a
channel of 10.73 µm between the west and east slices, follows from the frozen slice outline
and is the top's outline goal.

The spine holds the four result buffers (8.36 × 28 µm each), the skids and port registers of
each pipeline beside its pins, the merge queue of each slice at that slice's pin field, and the
APB block, reset synchronizers and clock root at the centre. At the centre the spine is crossed
by about 900 wires (the request buses of 64 bits from each pipeline to the far slices and the
four result heads of 72 bits per pipeline from the far slices, both ways, and the descriptor
path), an estimate against the 1,460 tracks of M4 and M6 in 40 µm. The first top placement
filled 42.7 % of the spine rows.

At each end of the spine the two result buffers of that end stand side by side just inside
the port band, so that each port's skid and output register lie between its pins and its
result buffer. The sequencer compares the skids of all four pipelines, so its wire length is
the same anywhere along the spine. It is held by a region of 30 µm at the middle of the
spine, because placement otherwise left it at one end and drew that end's port control
registers about 200 µm from their pins (run record "Top layout to merged GDS, run 3"). The merge queues
then settle towards their slices.

6.4 Pins
--------

Pipelines 0 and 1 have their pins at the west end of the spine and pipelines 2 and 3 at its
east end. The APB, clock, reset and scan pins lie on the south edge at the mouth of the south
channel. The pin counts are checked against the edge that carries them in the table below.

======================  ====  =========  =================================
Edge                    Pins  Length     Capacity at a pitch of two tracks
======================  ====  =========  =================================
West or east spine end  254   40 µm      M4 and M6, about 730
South channel mouth     127   12 µm      M5 and M7, about 220
Slice pin edge          520   144.23 µm  M5 alone, about 1,500
======================  ====  =========  =================================

A pipeline has 127 signal pins (60 request inputs and 67 outputs). A slice has 188 inputs and
332 outputs, of which the four result heads take 288.

6.5 Routing layers
------------------

Signals use M1 to M6 in the slices and M1 to M7 at the top. M8 and M9 carry power only.

7. Clocking
===========

The core clock enters on the south edge, rises through the channel between `u_slice2` and
`u_slice3`, and has its root at the centre of the spine. From there it feeds the four slice
clock pins and the tree of the spine. The APB clock `pclk` drives the APB side of the crossing
only and has a small separate tree at the spine centre.

Each slice gates its whole clock with one root clock gate (behind `src_clock_gate`) at its
clock pin, which stands in place of the first buffer level. The enable is computed on the
ungated clock from `wake`, `wake` delayed by one cycle, the reset and the clear, a pending
descriptor access, and any work held in the slice (queues, lane stages, write-back places to
drain, results, a due sweep). It is therefore open at each edge that captures an update, a
reset or a descriptor word (design review R1). The gate's test enable is `scan_en`, and
`scan_mode` forces it open. Below the root gate, each entry of the skids, merge queues, bank
queues and result queues, each write-back place, each descriptor word and each lane stage has a
clock gate of its own. An entry then loads only when its gate opens, which also removes the
hold multiplexer in front of each flip-flop.

The top balances the slice clock pins by the slices' internal clock latency, taken from their
timing views, so that the mean clock arrival at slice registers matches that of the top
registers. Port budgets on both sides count from that mean arrival.

The approved list has no delay cell, and the SRAM inputs need 50 ps of hold (the SRAM model's
figure). The SRAM clock pins are therefore clocked ahead of the slice registers, which meets
that hold without buffer chains and gives the read path back the time that the address path
loses (design review R11). The lead is set by the hold at FF and no larger, because each
picosecond of it is taken from the write-data and address paths. With 15 ps of hold margin
in repair and a register clock-to-output of at least 20 ps at FF, the aim is 45 ps, and the
clock tree stage accepts 30 to 60 ps. An offset made of buffers shrinks at the fast corner,
so it is confirmed at FF after the clock tree, and the lead per SRAM is reported after the
tree, after global route and after routing.

8. Resets and test
==================

Each reset has a two-stage synchronizer (`src_reset_sync`) in its domain, with asynchronous
assertion and synchronous release, bypassed in `scan_mode`. The top's registers and the slices
take the core reset as a registered synchronous reset, one edge after the synchronizer output.
The request ports and the result port valid flags take that output directly. After release the
slices write 0 to all rows of all banks in 256 cycles (the clear). While the core is in reset
or clearing, all `reqP_ready` outputs are low, results in flight are dropped, the descriptors return
to disabled and TIME_RATE to 0x0100, and APB accesses to core-side registers end with an error.
`reqP_ready` is a register ANDed with the synchronizer output, which falls asynchronously with
`rst_n`, so no transfer is accepted at the edge where the reset takes effect (design review R5).

The APB side and the core side of the register crossing use a four-phase request and
acknowledge. The address, write-data and read-data registers of the crossing have no reset,
because the handshake qualifies them. The core's reset state travels back with the acknowledge
as an error flag, so a read that meets a core reset ends with an error and not with stale
data. The APB reset clears only the APB side. A write whose request has already crossed is
completed on the core side, and the APB side waits for the acknowledge to fall before it starts
another request (design review R2). Updates continue through an APB reset.

The design has full scan with 20 chains. Chains 0 to 15 lie in the slices (4 each, slice s has
chains 4s to 4s + 3), chains 16 to 18 hold the top's `clk` registers and chain 19 its `pclk`
registers. Chains never mix clocks. The kit's scan flip-flops have no asynchronous reset, so
only the flip-flops of the two reset synchronizers have an asynchronous clear. All other
control registers have a synchronous reset, and data registers that a valid bit qualifies need
none. `scan_en` has a separate buffer tree, and shift runs at 100 MHz on both clocks. The chains
are tied low in the RTL and stitched by the flow, which ends each chain on the flip-flop
nearest its `scan_out` pin. The flip-flops are grouped by the clock gate above them, the
gates are visited along a serpentine, and each gate's flip-flops are chained nearest first.
A shift link then stays on one clock branch and meets hold at FF without a buffer in most
cases (run record "Slice hold buffers and scan order, run 1": 1,580 hold buffers in the routed slice against
8,646 with one serpentine over all flip-flops). The slice chains hold 2,829 and 2,830
flip-flops.

9. Power grid and IR drop
=========================

The slice grid has M1 and M2 rails and M5 and M6 straps, and its supply pins are its M6
straps. The top grid has M7 straps that land on the slice pins and a mesh on M8 and M9. Over
the spine ends the result buffers have M5, M6 and M7 straps of their own with vias up to
M8, which runs every 10 µm there, so that the buffers reach the bump mesh directly. The
grid is fed from the chip's bumps, taken to be a VDD and a VSS bump at least every 50 µm in
each direction. Each bump is given to sign-off as its pad footprint on the M9 straps.

The static drop of 3 % per rail is shared between the levels, because their drops add. The
shares are locked in the limits and given in the table below at the typical supply of 0.70 V.

=====  =====  =======  =========================
Level  Share  Drop     Fed from
=====  =====  =======  =========================
Slice  0.5 %  3.5 mV   its M6 supply pins
Top    2.5 %  17.5 mV  the bump footprints on M9
Sum    3.0 %  21.0 mV
=====  =====  =======  =========================

The macros alone draw 104 mW. Each slice has 8 × 3 mW = 24 mW of bank SRAMs, and the top adds
4 × 2 mW = 8 mW of result buffers. Over the outlines of section 6 that is 1.0 to 1.3 W/mm² of
a slice and 0.9 to 1.1 W/mm² of the die, before any standard-cell power. With one feed point per 50 µm bump the kit's figures give about 2.0 % from
the macros alone on the planning outline, which is why the top takes the larger share (design
review R8).

10. Timing budgets
==================

10.1 Corners and margins
------------------------

Setup is timed at SS, 0.63 V, 100 °C over one period of 1,111 ps, less 33 ps of uncertainty and
with 5 % late derate on cells and nets. A register-to-register path with balanced clocks
therefore has about (1,111 − 33) / 1.05 = 1,027 ps of underated delay. Hold is timed at FF
with 10 ps of uncertainty. The SRAMs have a typical view only and take a 10 % derate instead.

10.2 Top ports
--------------

The top's port budgets are locked. Each port has a `BUFx4_ASAP7_75t_R` driver and a 10 fF
load.

===============================  =====  =============  =======  ====================
Ports                            Mode   Outside delay  Inside   Register
===============================  =====  =============  =======  ====================
`reqP_*` inputs, other inputs    func   500 ps         578 ps   port skid (edge 0)
`resP_*` outputs, other outputs  func   445 ps         633 ps   result port (edge 9)
`apb_*`                          both   5.0 ns         4.97 ns  APB side, `pclk`
all ports                        shift  5.0 ns         4.97 ns  scan chains
===============================  =====  =============  =======  ====================

Crossings between `clk` and `pclk` and the asynchronous reset inputs are bounded by a maximum
delay of one core period (1.111 ns).

10.3 Slice ports
----------------

The slice's port budgets are set by the project and stand in the slice's functional SDC. They
share the period with the top across the boundary, and both sides count from the mean clock
arrival at the registers. The delay in the table is the top's part, and the slice keeps the
rest of the 1,078 ps (the period less uncertainty).

==========================================================  =====  ==========  ===========
Ports                                                       Mode   Delay       Slice keeps
==========================================================  =====  ==========  ===========
`upd_*`, `dsc_valid`, `dsc_write`, `dsc_addr`, `dsc_wdata`  func   550 ps in   528 ps
`rst_n`                                                     func   350 ps in   728 ps
`wake`                                                      func   400 ps in   678 ps
`ret_pop`                                                   func   700 ps in   378 ps
`crd_valid`, `dsc_rdata`                                    func   700 ps out  378 ps
`ret_valid`, `ret_seq`, `ret_data`, `ret_error`             func   850 ps out  228 ps
all ports                                                   shift  5.0 ns      4.97 ns
==========================================================  =====  ==========  ===========

The `upd_` and `dsc_` inputs are registered at the slice pins, and the top's `upd_` register
sits at the slice's pin field, so the split is near half. `rst_n` fans out to every slice
register through a buffer tree, so the slice takes the larger share. `wake` feeds the root
clock gate, whose clock arrives ahead of the registers, so its path loses the tree latency.
`upd_slice` is tied at the top and takes the budget of the `upd_` inputs. The scan inputs
take the `upd_` budget in `func`. The minimum delays are 0 on all ports.

`ret_pop` is the one input used in the same cycle. The pop path crosses the boundary twice in
one period, split as 228 ps in the slice up to `ret_valid` at its pin, 472 ps at the top for the
wire and the round-robin pick, and 378 ps in the slice for the result-queue advance. Flat
timing across both levels confirms that the split holds.

10.4 Critical paths
-------------------

The paths expected to limit the period are listed below. The delays are planning estimates.

================================  =====  ==============================================
Path                              Edges  Estimate
================================  =====  ==============================================
Lane loop (W result back into E)  5      about 700 ps
SRAM read into E                  3 → 4  218 ps clock to output (typical), 240 ps
                                         derated, less the 45 ps early clock
Issue to SRAM address             2 → 3  50 ps SRAM setup and the 45 ps early clock
                                         are taken from the period
Spine crossing out                0 → 1  about 200 µm, skid to the far slice's `upd_`
Spine crossing back               6 → 7  about 200 µm, far `ret_` head to result buffer
Return pop                        6 → 7  slice register, top pick, slice queue advance
================================  =====  ==============================================

The placements met the period at SS with ideal clocks and estimated wires. The worst paths
are listed below with their slack.

=====  ============================================================  ========  ======================
Level  Path                                                          Slack     Run record
=====  ============================================================  ========  ======================
slice  `ret_pop` to the result queue head data                       +11.5 ps  Slice placement, run 1
slice  lane loop, execute stage to the W entry                       +17.6 ps  Slice placement, run 1
slice  bank queue count to the time per byte in R                    +26.4 ps  Slice placement, run 2
top    skid head bank to the credit counters of the far merge queue  +5.0 ps   Top placement, run 1
top    skid head to the space flag of a merge queue                  +31.6 ps  Slice placement, run 2
=====  ============================================================  ========  ======================

The top path crosses about half of the spine in one cycle, because the port registers are held
at the spine ends. After run 1 the skid heads hold their slice and bank decoded in registers,
and the top placed on the slice of run 2 gained 26.6 ps on that path. The loop of one cycle is
fixed by the hot-index rate. The approved list lengthens it and the
SLVT cap of 25 % does not cover all lanes, so SLVT cells are spent on the loop first.

11. Sizing of N_LANES
=====================

A lane serves the banks b with b × `N_LANES` / 8 equal to its number (integer division), so
with two lanes lane 0 serves banks 0 to 3 and lane 1 banks 4 to 7. One lane per slice is
expected to fall short of the uniform rate (the estimates range from 3.3 to 3.8 updates per
clock), and the queue model decides. The first synthesis counts the slice for each lane count
that meets the uniform rate, and `N_LANES` is set to the value whose slice count lies nearest
26,000 among those (design review R10). Three lanes need a third lane channel in the slice
floorplan.

Synthesis counted the logic cells of the slice for one, two and three lanes, as listed below
(run records "First synthesis of the slice and the top" and "Slice synthesis with a clock gate
on each queue entry").

=====  ===============  =================  ======================================================
Lanes  First synthesis  Entry clock gates  Uniform rate
=====  ===============  =================  ======================================================
1      45,747           29,118             expected below 4.0, to be confirmed by the queue model
2      52,598           36,974             expected to meet 4.0
3      56,727           42,710             expected to meet 4.0
=====  ===============  =================  ======================================================

Of the lane counts expected to meet the rate, two lies nearest 26,000, so `N_LANES` stays 2
unless the queue model shows one lane meeting the uniform rate.

The locked cell ceilings are 1.5 times twice the estimates and admit a slice of 78,000 cells
(design review R9). The size is held instead by the first synthesis count, reported against
26,000 and 16,000 in the run records, and by the die-area goal added at RTL freeze. Both
syntheses lie inside the ceilings (at most 52,694 against 78,000 in the slice, and 21,384
against 48,000 at the top).

12. Targets and where they are measured
=======================================

The sign-off command judges the locked targets. Scripts of the project measure the rest,
each at both levels. The table gives the place of each target.

=====================================  ===================================================
Target                                 Measured by
=====================================  ===================================================
900 MHz at SS with OCV, hold at FF     sign-off timing, both levels, both modes
Flat timing across both levels         project flat timing run on the routed levels
Uncertainty, derates, port budgets     sign-off timing and SDC checks
Clock-domain crossings                 sign-off crossing check
Static IR drop, 0.5 % and 2.5 %        sign-off IR at each level
Latency at most 12 cycles              bench figure `latency`
4 updates per clock, uniform indices   bench figure `uniform_rate`
1 update per clock, one counter index  bench figure `hot_rate`
Approved cell list                     project check of the routed netlist, each level
SLVT at most 25 % of cells             project check of the routed netlist, each level
Idle power at most 15 % of full load   project script on the idle and workload runs' power
Slice outline, aspect, utilization     project floorplan check in CI
Channels at most 12 µm, pin sides      project floorplan check in CI
Signal layers                          sign-off routing and project floorplan check
Scan chains                            project scan shift simulation through all chains
No unknown control output after reset  project four-state simulation
Cell counts                            sign-off ceilings and the first-synthesis record
DRC, LVS, antennas, power grid         sign-off
=====================================  ===================================================

13. Verification
================

13.1 Models
-----------

The specification and a reference model come before the RTL. The testbench is written from the
interface specification and checks each result against a reference model that applies
updates in acceptance order. Ordering is the block's main job, so two Murphi models are
checked before the allocator and lane RTL.

===============  ===============================================================================
Model            Content and properties
===============  ===============================================================================
Message model    skids, merge queues, credits, bank queues, result return. Checks that no queue
                 overflows, that each accepted update is in one place until its result leaves,
                 order per slice and per pipeline, and freedom from deadlock.
Lane model       one lane cycle by cycle: issue, forwarding, write-back places, coalescing,
                 reservations. Checks data per row, places per bank and row, the reservation
                 bound and freedom from deadlock.
Queue model      cycle model of the queues for rates: 10^6 uniform cycles with no stall, the hot
                 index, and one lane per slice.
Reference model  part of the testbench. Applies updates in acceptance order.
===============  ===============================================================================

`make model` runs the models outside CI. What each model leaves out to stay within five minutes
is recorded with it, and each counterexample becomes a bench test.

13.2 Bench runs
---------------

The bench has twelve runs, together under 40 seconds. Each run is selected by its plusargs.

===========================  ========================================================================
Run                          Content
===========================  ========================================================================
`+test=workload +seed=1`     four pipelines on uniform random indices over counter and meter arrays.
                             Prints `uniform_rate` and gives the activity for power.
`+test=hot +seed=2`          four pipelines on one counter index (prints `hot_rate`), then on one
                             meter index, then reads and clears among the counts
`+test=latency +seed=3`      single COUNT and METER probes from each pipeline to each slice after
                             idle. Prints `latency`.
`+test=idle +seed=4`         clocks running with no updates, for the idle power
`+test=ordering +seed=5`     a few rows shared by the banks of one lane, the same index from all
                             pipelines in one cycle and back to back, one row in several banks of one
                             lane, READ_CLEAR against COUNT, coalescing against drains
`+test=limits +seed=6`       counter saturation, errors for kind and range, timestamp wrap on cleared
                             rows, a fast time base, idle beyond half the timestamp range
`+test=descriptors +seed=7`  descriptor writes at bring-up with all slices idle, each array in each
                             slice, changes in traffic
`+test=core_reset +seed=8`   core reset alone in traffic, with all slices idle, and just before an
                             edge on a hot index, with a request in the first cycle after it
`+test=apb_reset +seed=9`    APB reset alone in traffic and in the middle of APB reads and writes,
                             with an access right after it
`+test=apb_errors +seed=10`  undefined and unaligned addresses, writes to STATUS, core resets during
                             APB reads and writes
`+test=random +seed=11`      random updates with APB traffic
`+test=random +seed=12`      as above with another seed
===========================  ========================================================================

13.3 Mutants, coverage and netlists
-----------------------------------

The sign-off command runs the bench on the RTL and on the synthesized and routed netlists, and
draws mutants from the RTL, which the bench must catch from the first landing whose bench
passes. A mutant that survives is answered with a better test. Line and branch coverage is
judged from RTL freeze. The scan shift simulation and the four-state simulation run on the
netlists of each level.

14. Releases
============

Release 1.0 is the layout built from the RTL at freeze (commit ``5778ff4``). Release 1.1 makes
one change of function, given in section 4.3 of the interface specification: READ_CLEAR on a
meter array fails and leaves the entry unchanged. It is made the way a change is made once the
base layers are on masks, as a metal-only patch of the routed release 1.0 slice. The top's
netlist and layout are those of release 1.0, and only its GDS takes the new slice.

The slice parameter ``METER_READ_CLEAR_FAILS`` selects the function. The layout is built with
0, which synthesizes to the netlist of release 1.0 exactly, and the bench, the equivalence
proofs and the sign-off of release 1.1 read the default of 1. In the lane the change takes
READ_CLEAR out of the meter term of ``kind_fits``. The patch puts a NAND of that term and of
the inverted READ_CLEAR decode in place of the inverter through which synthesis fed the term
into the error decision, in each lane, on four spare gates of the cluster nearest both lanes'
error logic. The error paths through the index compare keep their cells and wires. The new
wires are routed with every other net held, so only the nets whose pins changed are routed
again.

The sign-off configuration of the slice compares the patched layout with the routed release
1.0 slice in its ``[frozen]`` table (base layers, placement, pins, pin order, outline, ports
and clock tree) and holds the patch to no cell added, removed, moved or resized. The releases
are listed below.

=======  ==========================================  ==========================================
Release  Function                                    Layout
=======  ==========================================  ==========================================
1.0      READ_CLEAR reads and clears counter and      built from the RTL at freeze
         meter entries
1.1      READ_CLEAR on a meter array fails            release 1.0, slice patched in metal
1.2      refresh by meter tags (section 17)           built anew from its RTL
=======  ==========================================  ==========================================

The patch of release 1.1 and its checks are kept with that release's commit (``d0e6c4e``).
From release 1.2 on, both grades build the slice from the RTL with the default of
``METER_READ_CLEAR_FAILS``, and no layout is patched.

15. The 1 GHz grade
===================

Release 2.0 runs the cluster at 1 GHz with the ports, latency and function of release 1.1, and
its changes stand behind the parameter `GRADE_1G` of `src_top` and `src_slice`, which the
define `SRC_GRADE_1G` sets and whose value 0 keeps the netlists of the 900 MHz grade.

15.1 Slice
----------

The slice of the 1 GHz grade keeps the stages of section 4 and the latency of 9 cycles. It moves
work out of stage R into the input stage, which did nothing before. Each change sits behind
`GRADE_1G`, and with `GRADE_1G` = 0 both netlists of the 900 MHz grade (functions 1.0 and 1.1)
synthesize byte for byte as in release 1.1.

Release 1.1 placed at 1.000 ns failed on 381 endpoints at SS before repair, worst −122.4 ps.
Nearly all ran from the input register through the bank queue bypass, the lane's grant and the
descriptor read into the fetch registers. The input register fed the bank queues of both lanes
and stood between them, outside lane 0's channel.

The changes are listed below with the edge whose register they add or move.

====  =====================================  ====  ==============================================
Step  Change                                 Edge  Path shortened
====  =====================================  ====  ==============================================
1     input register per lane, bank decoded  2     input register across the slice to the far
      ahead of the edge                            lane's bank queues
2     head register in each bank queue       2     storage read and empty bypass at the start
                                                   of R
====  =====================================  ====  ==============================================

Each lane has its own input register (`g_half[h]`). It captures both `upd_` slots when either
is valid, and it keeps one push bit for each slot and each bank of its lane (`input_push`), so
the push enables of the bank queues come straight from registers. Both copies share the input
clock gate, and the shared `input_valid` register keeps the root gate open for them as before.

Each bank queue keeps its head in a register, loaded at the edge before it is needed. The
storage, its pointers and the two push slots work as in release 1.1, and every update is still
written into the storage. When the head leaves, the register loads the entry behind it, which
is the storage entry after the read pointer or one of the push slots. When the queue is empty,
it loads the first update that arrives for its bank, straight from the `upd_` ports. The pop
only opens the head's clock gate, and an empty queue opens it on any update to the slice, so
that the bank decode stays out of the gate enable. In every cycle the head therefore holds the
entry that the bypass of release 1.1 selects, which the queue asserts in simulation. The load
from the ports puts the bank decode and a two-way select into the 472 ps that the slice keeps
of the `upd_` budget (section 10.3), so the heads belong at the channel mouth with their lane's
input register.

No change alters an order, a result, an error code or a cycle at the slice ports. The models
of section 13.1 therefore stand unchanged. They were run again (`make model` with rumur
2025.02.02 on 4 threads, `make queue-model`) and gave the results below.

=====================================  =============================================================
Model                                  Result
=====================================  =============================================================
Lane model                             no error, 2,638,668 states in 98 s
Lane model, urgent refreshes           no error, 1,211,266 states in 55 s
Message model                          no error, 2,042,444 states in 61 s
Message model, one slice of two banks  no error, 598,348 states in 14 s
Queue model, planned sizes             4.00000 updates per clock and no stall in 10^6 cycles of
                                       seeds 1 to 8 and in 10^7 cycles of seed 1
=====================================  =============================================================

On the grade the bench passes at the slice and at the top, with 100 % line and 99.5 % branch
coverage of the slice, and catches 28 of 30 drawn mutants and 19 of 20 control mutants.
Equivalence proves the synthesized netlist equal to its RTL.

The flow places the registers below. The names are those of the flat netlist.

==========================================================  ==================================
Registers                                                    Place
==========================================================  ==================================
`g_half[0].input_push`, `g_half[0].input_entry`              mouth of lane channel 0
`g_half[1].input_push`, `g_half[1].input_entry`              mouth of lane channel 1
`g_bank_queue[b].u_bank_queue.head_entry`, b = 0 to 3        with `g_half[0]`
`g_bank_queue[b].u_bank_queue.head_entry`, b = 4 to 7        with `g_half[1]`
==========================================================  ==================================

Synthesis and the placement trial (floorplan to repaired clock tree, slow corner, estimated
wires) gave the figures below. The placed slack moves by some 50 ps with small changes of the
netlist, so each netlist was placed with seeds 1 (the flow's own), 2 and 3. Synthesis slack is
the report before buffering, and the estimate of synthesis met the period in all three.

==================================  ========================  =========================  ======================
Figure                              Release 1.1               Step 1                     Steps 1 and 2
==================================  ========================  =========================  ======================
Standard cells                      42,775                    42,764                     44,475
Flip-flops                          11,287                    11,421                     11,917
Synthesis, worst slack              −219.4 ps                 −206.3 ps                  −165.7 ps
Synthesis, failing endpoints        1,176                     1,022                      570
Placed, worst slack, seeds 1, 2, 3  −122.4, −118.1, −69.1 ps  −131.0, −126.7, −104.6 ps  −27.7, −55.4, −82.0 ps
Placed, failing endpoints           381, 159, 271             379, 307, 304              5, 26, 105
Placed, total negative slack        −8.90, −2.46, −3.91 ns    −12.97, −10.84, −9.75 ns   −0.07, −0.35, −2.22 ns
Repaired, worst slack               −5.0 ps, none, +13.2 ps   −6.5, +3.8, −0.8 ps        +0.1, +1.3, +17.2 ps
==================================  ========================  =========================  ======================

With seed 2 the flow stopped release 1.1 at its check of the SRAM clock leads, so that column
has no repaired figure. Step 1 alone placed no better while nothing guided the copies to their
channel mouths. The paths left at seed 1 run from a head to the descriptor read
of lane 0 (−27.7 ps, 3 endpoints) and through the cost product of lane 1 (−7.5 ps, 2 endpoints).
The one new class is the load of a head from the ports, which reached −82.0 ps placed at seed 3
and met after repair.

Four further changes were tried on top of step 2 and are not kept, because their placements
came out no better and they cost cells. Trial A reads the descriptors by a one-hot array select
and recodes the length of every head ahead of the grant. Trial B arbitrates the heads for each
way in which the refresh candidate can act and lets the candidate select last, and selects each
reservation count by the issue and `ret_pop` last. Trial C adds to B registers of its own for
the stamp of the time base and for the digits of each cost product. Trial D adds to A and C a
copy of the descriptor storage for lane 1.

=====  ==============  ==================================
Trial  Standard cells  Placed, worst slack, seeds 1, 2, 3
=====  ==============  ==================================
A      45,848          −93.8, −61.4, −172.0 ps
B      45,718          −155.1, −146.4, −183.2 ps
C      45,144          −114.7, −117.6, −119.2 ps
D      48,061          −211.0, −121.3, −37.9 ps
=====  ==============  ==================================

Trials A and D were placed before an empty queue's head gate opened on any update, and D without
the selected reservation count. The arbitration of trial B equalled that of release 1.1 in an
exhaustive comparison of 655,360 cases. A carry-save form of the cost product written out in
the RTL was also slower than the one that synthesis builds, 607 ps against 578 ps in a trial of
the product alone.

15.2 Top
--------

The request inputs keep the port budget of section 10.2, so a request path has
1,000 − 500 − 33 = 467 ps inside the top at 1.000 ns, or about 445 ps of underated delay,
against 578 ps at 900 MHz. The pipelines enter at the ends of the spine, about 155 µm from
the sequencer at its middle (section 6.3), and the wire takes a large share of that time. In
the 1 GHz grade every top register that an accepted request changes at its first edge is
therefore loaded through a select at its data input. Both arms are formed from registers,
one for the request being taken and one for none, and the request's valid and slice bits
drive only the select. The registers are listed below.

======================  =========  ================================  ==========================
Register                Unit       Formed from registers             Selected by
======================  =========  ================================  ==========================
`ready_q`               port       ready after an accept and after   accept
                                   none
`head_slice_select`,    port       decoded held head and decoded     `req_valid` where the
`head_bank`,                       `req_index`                       request becomes the head
`head_bank_select`
`seq`, `outstanding`    sequencer  count and limit test after an     accept
                                   accept and after none
`eligible`              sequencer  eligibility of a held head, and   `req_valid`, the request's
                                   the held entries behind other     slice and those of lower
                                   heads by slice                    pipelines
`older_head`            sequencer  age marks of the held heads       `req_valid`
======================  =========  ================================  ==========================

The split rests on two properties of the skid: `head_slot` is one-hot, and an entry that stays
in the skid is never written at the same edge, because `ready` is low while the skid holds 3
updates. The sequencer's clock gate opens on `req_valid` instead of on an accept. At an edge
with a request that is not accepted, every register behind that gate loads the value it
already holds.

The merge queues stand at their slices' pin fields, so the heads that move in cross the spine
as well, and the paths from the port heads through the move into the queues' registers are the
longest register paths of the top. Each merge queue tables its count and its `space` and
`nonempty` flags from the count register for every number of arrivals less sends (−2 to 4),
and the arrivals and then the sends select. The banks of the two oldest places after the edge
come from the queued entries while the count exceeds the place, and otherwise from the head
that arrives with the matching rank, not through the entry write selects. A place that no
entry fills reads 0. It lies beyond the end of the queue after the edge and is not read.

Synthesis keeps the terms formed ahead as nets of their own, because it would otherwise fold
the request back into them. No change alters the function. The order of application, the
eligibility, the limit of 64 outstanding updates, `ready` and the latency of 9 cycles stay
those of sections 4 and 5, and no queue or flow-control rule changes.

The top was synthesized with the 1 GHz constraints and placed on the 900 MHz slice views, then
timed at SS with estimated wires before the clock tree (ideal clocks) and after the tree and
repair. The table gives the worst slack of each path class, in ps, for the RTL of release 1.1
and for the 1 GHz grade. The scan ports depend on the flow and are left out.

==========================================  ========  ========  ========  ========
Path class                                  Placed    Placed    Repaired  Repaired
                                            1.1       2.0       1.1       2.0
==========================================  ========  ========  ========  ========
`reqP_index` to `eligible`                  > 100     +48.6     −64.6     +1.2
`reqP_valid` to `ready_q`                   +8.4      > 100     −54.5     +86.4
`reqP_valid` to `eligible`                  +7.2      +32.4     −50.4     +12.9
`reqP_valid` to `outstanding`               +0.7      +96.6     −49.6     +90.1
`reqP_valid` to `older_head`                −1.2      > 100     −44.2     +68.2
`reqP_index` to `head_slice_select`         > 100     > 100     −42.1     +68.3
`reqP_valid` to the sequencer's clock gate  > 100     > 100     −8.4      +51.5
`reqP_valid` to the skid entry clock gates  > 100     > 100     −6.7      +7.0
merge queue `credit` to `space`             −6.8      > 100     > 100     > 100
port `head_slot` to merge queue             −2.4      +84.7     +60.2     > 100
`operand_q`
port `head_slice_select` to the merge       > 100     +38.4     +21.2     +76.6
queues' oldest banks
==========================================  ========  ========  ========  ========

The top grew from 25,919 to 27,224 cells in synthesis. After repair no endpoint fails but
those of the scan ports, against 33 endpoints of the request inputs before. The thinnest
request path, `reqP_index` to `eligible`, keeps 1.2 ps. Two effects of the layout lie on it.
The sequencer's registers take the clock about 100 ps before the mean arrival from which the
port budgets count, and hold buffers that repair may put on a `reqP_index` input for the skid
entry registers delay it too (a placement of an earlier version left this path at −45.2 ps).

15.3 Constraints
----------------

Each level has an SDC per mode for the grade (`constraints/src_slice_1g.*.sdc`,
`constraints/src_top_1g.*.sdc`), with the locked period of 1,000 ps in `func`, 10 ns for shift
and APB, and the bound of one core period on the crossings and the asynchronous resets. A
register-to-register path with balanced clocks has (1,000 − 33) / 1.05 = 921 ps of underated
delay. The top's request and result budgets stay 500 and 445 ps.

The slice's port budgets were derived again from the routed 1 GHz top of run ``trial_1g``.
`scripts/port_budgets.tcl` reads that top with its extracted wires and gives, for each slice
port, the worst over the four slices of the part of the period that the top takes, counted
from the mean clock arrival at the top's registers. Each budget is that part rounded up with
at least 10 ps in hand, and the slice keeps the rest of 967 ps. The table below sets the grade
against release 1.1.

======================  ========  =============  ============  =============
Ports                   Measured  Top, 1 GHz     Slice keeps   Top, 900 MHz
======================  ========  =============  ============  =============
`upd_*`, `dsc_` inputs  476 ps    500 ps in      467 ps        550 ps in
`scan_en`, `scan_mode`  none      500 ps in      467 ps        550 ps in
`scan_in`               695 ps    720 ps in      247 ps        550 ps in
`rst_n`                 246 ps    315 ps in      652 ps        350 ps in
`wake`                  287 ps    360 ps in      607 ps        400 ps in
`ret_pop`               635 ps    660 ps in      307 ps        700 ps in
`crd_valid`,            372 ps    630 ps out     337 ps        700 ps out
`dsc_rdata`
`scan_out`              678 ps    700 ps out     267 ps        700 ps out
`ret_*`                 740 ps    750 ps out     217 ps        850 ps out
======================  ========  =============  ============  =============

`scan_in` and `scan_out` carry the chip's own 500 and 445 ps at the top, and the slice's first
and last scan flop lie far from its pins, so they get budgets of their own. In release 2.1 the
slice holds `scan_in` from 15 ps and `scan_in[0]` from 50 ps, since at FF the earliest scan
input reaches a slice pin 16 ps after the top's mean register (a shift link from another
slice) and the chip's own pin reaches `scan_in[0]` 65 ps after it (section 16.4). The result path
crosses the spine into the result buffers and takes most of the period at the top, which
leaves the slice 217 ps from its result registers to its pins.

15.4 Floorplan and flow
-----------------------

The outlines, the 2 x 2 arrangement, the SRAM columns and result buffers, the grid, the spare
clusters (16 of 12 cells in the slice, as in release 1.1) and the stages of the flow are those
of release 1.1. The grade changes the points below, each set in the level's settings or in a
stage under `GRADE=1g`.

* The top's 635 signal pins stand where release 1.1 has them
  (`flow/src_top/pins_1_1.tcl`, generated by `scripts/pin_places.py` from the routed top of
  release 1.1), so that the chip's wiring to the cluster does not change.
* Each lane's input register and the head registers of its four bank queues are placed in a
  band of 12 µm of rows below the mouth of the lane's channel. Both lanes' stage registers then
  lie in their channels, which closes the lane 0 row of release 1.1.
* The SRAM clock lead is accepted from 25 ps, since one SRAM of the first 1 GHz tree came at
  27 ps. Hold repair covers the SRAM inputs of that lead.
* Repair runs at high effort and values 1 % of the period at 20 % of area, in place of the
  router's default price, which stopped it a few picoseconds short.
* The ECO on the extracted wires reads the constraints after the parasitics, so that the port
  budgets count from the mean clock arrival that sign-off uses, and takes a second round on
  the extracted wires of the first.

The grid is kept. At 1 GHz the macros count 3.34 mW per bank SRAM and 2.23 mW per result
buffer, and the shares of the 3 % per rail are 0.35 % for the slice and 2.65 % for the top.
Run ``release_4`` measured 0.30 % in the slice and 2.51 % at the top (VSS), inside both shares
by 0.05 % and 0.14 %, so the M8 straps at their widest and the bumps every 50 µm stay as they
are.

The top's clock tree is built from LVT buffers of x8 and up. The top holds its registers
about 330 ps behind the slice clock pins at SS. Built from every approved size, its tree did
that with chains of small buffers and slowed 1.77 times from FF to SS, against 1.60 times for
a slice's own tree. The slices then drifted about 29 ps later against the top from SS to FF,
and the clock report of run ``release_4`` failed at SS (the mean over all registers 16.6 ps
ahead of the top's, against 10 ps). With the larger buffers the top's registers slow 1.64
times. The slices' clock pins are aimed at SS and FF together, at the top's mean register
less 2 ps, and once more after the result buffers are hung. The report then reads -1.6,
-3.0 and -3.6 ps at SS, TT and FF on the mean over all registers, with each slice within
9.1 ps (run ``clocks_2``).

16. Power recovery of the 1 GHz grade
=====================================

Release 2.1 lowers the full-load power of the 1 GHz grade and is a drop-in for release 2.0:
the same levels, locked limits and bench, function, ports and pin places, latency, outlines,
arrangement, scan chain counts and spare clusters. Its one change of function is a clock gate
in front of each bank SRAM, behind `GRADE_1G`, so the 900 MHz netlists stay byte for byte.
Release 2.0 is rebuilt from its commit (b9388de).

16.1 Power at full load
-----------------------

Sign-off takes power over the bench's uniform window (its FIGURE lines `uniform_start_ns` and
`uniform_end_ns`, 8,000 cycles at four updates per clock) in both grades, so the static drop
is judged at full load too. Without the window it averaged the whole run of 11,198 cycles,
whose bring-up, clear, descriptor writes and drain draw less. A macro counts its Liberty power
and the fixed figure of the limits. The table gives release 2.0 over the window, with the
standard cells summed by unit (run ``power_1``).

==========================  ============  ==============================================
Group                       Power (mW)    Note
==========================  ============  ==============================================
Bank SRAMs, fixed           26.72         8 x 3.34 mW, not a lever
Bank SRAMs, Liberty         22.82         1.345 pJ on every clock edge, 2.85 mW a bank
Clock tree                  3.13          842 buffers
Other standard cells        8.16          sequential 3.69, combinational 4.19 mW
Slice total                 60.83         the target is 51.71 mW or less
Top's own                   45.63         result buffers 31.0 mW of it
Top with its slices         288.96        the target is 245.6 mW or less
==========================  ============  ==============================================

The bank SRAMs are over four fifths of the slice and, with the result buffers, over four
fifths of the cluster. At full load each bank is accessed in about a quarter of the cycles,
for a read and a write-back drain of each eighth update, yet its clock runs in all of them.
The result buffers are written and read in nearly every cycle at four updates per clock.

16.2 Measures
-------------

Each measure names the group that it lowers and an estimate. It is compared with release
2.0's layout through the same stages and window, and kept only when the sign-off power figure
confirms it.

=====================================  =====================  ==========================  ========
Measure                                Group                  Estimate                    Taken
=====================================  =====================  ==========================  ========
Clock gate per bank SRAM               bank SRAMs, Liberty    -14 mW a slice              yes
Result buffer clocks gated per port    result buffers         under 1 mW (busy at load)   no
Register enables that reload a value   sequential, 3.7 mW     under 0.5 mW                no
Buses and comparators on stale data    combinational, 4.2 mW  under 0.5 mW                no
Tree, sizing and threshold recovery    clock tree, 3.1 mW     under 1 mW                  no
=====================================  =====================  ==========================  ========

The SRAM gate alone meets the target at both levels, so the others were not built. The
pipeline stage registers already sit behind their group gates, which close on an empty
stage. A sizing or threshold recovery on the routed database would trade the slack that
flat timing and the views need (section 10) for a few tenths of a milliwatt.

16.3 Bank SRAM clock gates
--------------------------

Each bank SRAM's clock passes a gate of its own (`g_bank[b].g_gate.u_bank_gate`) behind the
root gate. Its enable is an OR of registers and of the queue's push flags, which are
registered too:

* the clear,
* the head of the bank's queue (`head_valid`),
* any valid place of the bank's write-back buffer, or the bank's reserved refresh write,
* the refresh candidate of the bank.

An access of the next edge needs one of these terms. An update read needs the queue head, a
drain a valid place, a refresh write its reservation and a refresh read the candidate, and
the clear writes every bank. The enable is therefore a superset of the SRAM's chip enable,
and an assertion in the slice checks that the chip enable never comes without it. With the
gate closed the SRAM keeps its output, where an enabled edge without access would have left
it unknown, and nothing reads that output. The gate is open in `scan_mode` and while
`scan_en` is high, as every gate is. No rule of the lane, the forwarding or the queues
changes, since the SRAM is accessed on exactly the same edges.

The enable settles early, so its check at the gate meets the SRAM's clock, which leads the
registers by about 45 ps. The tree step hangs the gate on the tree in the SRAM's place, with
the SRAM's own buffer behind it, and seeks taps up to 170 ps ahead of the aim, so the lead is
measured at the SRAM pin as before (25 to 60 ps, and 50 ps of SRAM input hold checked at FF).

16.4 Layout
-----------

* The slice keeps the pin places of release 2.0 (`flow/src_slice/pins_2_0.tcl`). The pin
  placer follows the netlist, and the gates had moved the pins, the scan chains' first
  registers with them, which cost the top 22 ps on its scan inputs.
* Tree, repair and hold buffers that land inside a region join it, and a clock leaf that
  drives mostly members of a region moves to their centre. Left outside, the leaves of the
  mouth registers (section 15.4) piled into the row under each mouth region, whose drop was
  the slice's worst at full load (0.361 % in release 2.0, against 0.35 %).
* The ECO of the grade repairs hold up to the flow's margin on the extracted wires too, since
  flat timing reads a few picoseconds worse than a level alone.
* Each scan chain of the grade starts on the flop nearest its `scan_in` pin, as it ends on
  the one nearest `scan_out`. The slice's path from `scan_in` to its first flop enters its
  functional timing view, and with the first flop far inside the slice the top's scan inputs
  missed the slice by 19 ps at SS. The slice also holds `scan_in` from 15 ps and `scan_in[0]`
  from 50 ps instead of 0 ps, as the top's wires give (16 and 65 ps at the earliest, measured
  at FF on the routed top), so that its hold buffers do not take the setup time of the path.
* The gates and buffers of the SRAM clocks are legalised before their taps are chosen, and up
  to three rounds re-tap an SRAM whose lead left the range of 25 to 60 ps.
* The skid slots of each spine end's two ports stand within 40 µm of their pin edge, and the
  control registers stay free for the sequencer. Regions over all of a port's registers at
  50 and 68 µm missed timing in release 2.0.
* In the slice abstract, a pin whose column also holds another net's wire, run up the same
  track above the pin, keeps its own shape, and the other wire stays an obstruction from where
  its metal starts, as the slice's routed shapes give it (`ret_seq[11]`, under
  `ret_data[104]`). The abstract had extended the pin over that wire, and the top's landing
  shorted the two nets in each slice. An obstruction one end spacing above every pin with a
  column, tried first, gave 1,418 end-of-line markers in the top's sign-off routing check.

17. Releases 1.2 and 2.2
========================

Releases 1.2 (900 MHz) and 2.2 (1 GHz) repair the meter refresh and bound the reset
assertion. Both are laid out anew from their RTL, because the meter tags add 2,048
flip-flops to each slice, far beyond the 208 spare cells.

The refresh of releases 1.0 to 2.1 took a row only while an enabled meter array covered it
when the sweep passed. A meter array disabled for more than 2^22 + 2^21 ticks left TATs that
wrapped into the live window, and a counter entry under an overlapping meter array had its
halves cleared. The meter tags of section 5.5 decide instead. Synthesis counts 52,122 cells
in the 1 GHz slice against 43,925 in release 2.1, and 51,373 in the 900 MHz slice against
43,076 (run ``release_6``). Inside the outline of release 1.1, which the die area goals lock,
the slice then places at 65.9 % (900 MHz) and 67.3 % (1 GHz) and routes at 68.8 % and 71.5 %
without fill, above the floorplan's 66 %. Routing closes with no violation in both grades,
and the misses stand in the pending list.

The top's constraints turn on the timer's arcs through the asynchronous clear of the reset
synchronizers. Without them no asserting reset was timed through the synchronizer, and the
bound of one core period from the `rst_n` pin held only a redundant term of the bypass cell.
With them the same bound times each path from `rst_n` and `presetn` to the ready outputs and
the registers that take the reset, less the output budget of a port and the setup of a
register. That gives the rule of the interface specification, section 6: a reset is sampled
low at an edge when it has fallen at least one core period before it. Synthesis keeps the
arcs off, and its netlists are those of the constraints without them. In `shift` mode the
ready outputs stay false paths from `rst_n`, since the shift budget of 5 ns leaves no bound
of one period.

The 1 GHz slice's flow changes at four points, each set under `GRADE=1g`.

* The static drop reached 0.364 % of VDD and 0.385 % of VSS (share 0.35 %) at the mouth of
  lane 1, where a large clock buffer stands among the busiest registers. The grade's slice
  takes M5 straps every 2.4 µm in place of 4.8 µm, and the drop falls to 0.193 %.
* An SRAM clock gate and its buffer are tried at the SRAM, at the driver of the tree net that
  they tap and halfway between, so that a far tap is driven by the buffer and not by the gate.
  The upper SRAMs, furthest from the slice's clock pin, found no tap of a fitting arrival
  nearby in the tree of the larger slice, and hung at the SRAM their leads fell to -11 ps.
* The large clock buffers and gates (x12 and up, and the bank queues' head gates) keep 12
  sites free on either side from the tree on, and stand under an M5 strap. Four of them had
  stood side by side between two straps at the mouth of lane 1, where the drop first read
  0.384 % of VDD.
* The slice holds its scan inputs in `shift` mode from the same times as in `func`, 15 ps and
  50 ps for `scan_in[0]` (section 16.4). The first flop of chain 2 missed hold by 0.9 ps in
  `shift` against an input held from 0 ps.

The repair on the extracted wires of the routed database changes at two points in the 1 GHz
grade (run ``release_7``).

* Its second round times SS alone and repairs setup to the 10 ps margin. With SS and FF
  loaded, the port budgets counted from a register whose clock path shared 32.5 ps with the
  result registers' clock paths, against 18.5 ps for the register that a session of SS alone
  picks, as flat timing does. The slice had ended the rounds at +3.1 ps and read -4.6 ps in
  flat timing on ``ret_data[102]``. It now ends them at +7.9 ps and reads +7.7 ps.
* Its first round on the top aims each slice clock pin once more. The tree stage aims the
  pins on placement estimates, and the routed pins missed their aim by 13 to 35 ps, so that
  the slices' registers came out 12.6 ps late at SS in one layout and 17.3 ps early in the
  next. The round measures each pin's miss of its estimate on the extracted wires and then
  resizes the pin's buffer, or adds a second buffer beside the pin, whichever brings the
  corrected estimate closest to the mean of the top's registers less 2 ps at SS and FF. The
  mean over all registers then lies +5.3, -1.9 and -5.1 ps from the top's at SS, TT and FF.

The 1 GHz top's repair takes no cell of more than ten times the leakage of the one it
replaces, a step from RVT to LVT but never one to SLVT. With the reset paths timed, its
global-route repair, which sizes all cells together, had left 34.65 % of the top's cells
SLVT against the cap of 25 %. The top then closes at +9.3 ps with 8.60 % SLVT (run
``release_8``).

18. References
==============

#. RFC 2698, A Two Rate Three Color Marker, section 3.
#. Onomichi-SRC interface specification.
#. Onomichi-SRC design review.
