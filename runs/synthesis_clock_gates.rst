Slice synthesis with a clock gate on each queue entry
=====================================================

1. Run
------

Commit a41e1a7 gave each bank queue entry, write-back place, result queue place and
descriptor word a clock gate of its own. The slice was synthesized again from that RTL
with the scripts of the first synthesis (``runs/synthesis_first.rst``), for ``N_LANES``
1, 2 and 3, and the netlist with two lanes was proved against the RTL. The top RTL did
not change between the two commits, so the top was not run again. Slacks are synthesis
estimates at SS, as in the first record, and the tool log lines are kept in
``tools/logs/synthesis_clock_gates.txt``.

2. Cause and result
-------------------

In the first build every storage flip-flop held its value through a multiplexer in front
of its data pin. A gated entry loads only when its gate opens, so those multiplexers go
and the enable logic moves to 168 clock gates, which removed about 30% of the slice cells.
The flip-flop count is unchanged. The table compares the two builds of the slice.

=================================  ===========  ===========
Figure (slice, SS)                 8d88ffd      a41e1a7
=================================  ===========  ===========
Logic cells, 2 lanes               52,598       36,974
All cells, 2 lanes                 52,694       36,980
Flip-flops                         10,036       10,036
Clock gates kept                   48           168
Standard cell area, µm²            7,551.6      6,217.1
Slack by the estimate              0 ps         +22 ps
Worst slack, unbuffered            -146 ps      -27 ps
SLVT share                         7.5 %        7.9 %
Logic cells, 1 lane                45,747       29,118
Logic cells, 3 lanes               56,727       42,710
=================================  ===========  ===========

The slice is now 1.42 times its estimate of 26,000 cells. With the SRAMs its cells and
macros take 11,720.9 µm², still more than the plan's outline holds at 54% utilization.

3. Lane count
-------------

One lane (29,118) still lies nearest 26,000 but is expected below the uniform rate. Two
lanes (36,974) lie nearer than three (42,710), so ``N_LANES`` stays 2 on the same condition
as before, that the queue model confirms one lane short of 4.00 updates per clock.

4. Paths and other findings
---------------------------

The nearest paths of the two-lane build by the estimate are listed below. All have at
least 22 ps to spare, against 0 ps in the first build.

==========================================================  ========
Path                                                        Estimate
==========================================================  ========
Bank queue count to the lane's ``fetch_time``               +21.9 ps
Lane loop, ``execute_loop`` to ``retire_entry``             +27.5 ps
``upd_slice`` to the meter refresh row                      +33.1 ps
``rst_n`` to the root clock gate enable                     +35.4 ps
``ret_pop`` to the result queue count                       +42.6 ps
==========================================================  ========

With one lane the lane loop keeps only 2.6 ps. Synthesis left 32 nets of up to 64
register loads each (the descriptor words behind one write enable) to placement to
buffer. The clock tree now has 168 gated branches to balance.

The netlist with two lanes was proved equal to the RTL under the same conditions as in the
first record.

5. Not run or not checked
-------------------------

- The top, whose RTL did not change, and the early sign-off check, which was not repeated.
- Hold, the ``shift`` mode, placement and every layout figure.
- The uniform rate of one lane, which the queue model gives.
