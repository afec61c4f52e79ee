Sign-off of both levels, run 2 (frozen RTL)
===========================================

1. Run
------

Sign-off was run whole on the layouts of runs ``route_src_slice_2`` and ``route_src_top_2``
(RTL 12444ed), in their clone: ``signoff run signoff/src_slice.toml -j 4`` from 08:40 and
``signoff run signoff/src_top.toml -j 3`` from 09:27, side by side, each under a time-out of
90 minutes. The clone had no ``signoff/pending`` file, so every miss shows as FAIL. The
slice run reached the time-out after its IR check and the top run had not ended when this
record was written, so the checks listed as not reached below gave no verdict. Every miss is
listed in ``signoff/pending``.

2. Slice
--------

The table lists the checks of the slice run.

================================  ========  ==================================================
Check                             Verdict   Figures and notes
================================  ========  ==================================================
lock, design, size, structure     PASS
placement, grid, macros           PASS
equiv, rtl                        PASS      the routed netlist proved equal to the synthesized
                                            one and to the RTL (122 of 34,790 points of the RTL
                                            proof rest on 20,000 random cycles)
crossings                         PASS
bench, coverage                   PASS      through the top bench, in all four slices
power                             PASS
ir                                PASS      0.24 % on VDD and 0.25 % on VSS (limit 0.5 %)
parasitics, corners, clocks       PASS
sdc, constrained, exceptions      PASS
slack                             FAIL      setup -8.8 ps at SS, 17 of 23,345 endpoints
electrical                        FAIL      12 pins over the 320 ps slew limit, worst 670 ps
routing                           FAIL      3 shorts on M2 and M4 (router markers)
lvs                               FAIL      the same 3 shorts
drc, gatesim, mutants, levels,    not       the run ended at its time-out
goals, faults, record             reached
================================  ========  ==================================================

Two lines of the report::

   FAIL  slack        35 of 36 items passed, 1658 s
           fail setup/func/SS: -0.008845 ns (at least 0), g_bank_queue[4].u_bank_queue.read_ptr[1]$_SDFFE_PP0P_/QN to g_bank[6].u_bank_ram.u_ram/wd_in[4]; 17 of 23345 endpoints miss, by 0.1028 ns in all

3. Top
------

The table lists the checks of the top run that had ended when this record was written.

================================  ========  ==================================================
Check                             Verdict   Figures and notes
================================  ========  ==================================================
lock, design, size, structure     PASS
placement, grid, macros           PASS
equiv, rtl                        PASS
electrical, parasitics, corners   PASS
clocks, constrained, sdc          PASS
crossings                         FAIL      406 crossings with no [[crossing]] entry
slack                             FAIL      ``u_slice0/clk`` 15.3 ps short of its minimum
                                            period (the slice's setup miss, through its view);
                                            hold 1.3 ps short at FF on ``req2_operand[10]``
routing                           FAIL      42 end-of-line markers on M5 at the slice edges
lvs                               FAIL      2,368 shapes of the database on M4 at the result
                                            buffers missing from the merged GDS
power                             PASS
ir                                FAIL      4.80 % on VDD and 4.67 % on VSS (limit 2.5 %), at
                                            the result buffers of pipelines 0 and 3
bench, coverage                   PASS
gatesim                           FAIL      all 24 runs stop at 3 ns from the random and
                                            all-ones starts, on the occupancy assertion of a
                                            bank queue in ``u_slice0``
================================  ========  ==================================================

4. Not done
-----------

The gate-level failure is a weakness of the RTL's checks, not of the netlist. The assertion
is enabled by the slice's ``rst_n``, which comes from a register of the top. From a random
start that register can read high before the reset has reached it, and the queue's count is
then random too. The assertion must wait for a first reset, which is an RTL change after the
freeze and has not been made.

No check of either level was run again with ``signoff/pending`` in place, so no verdict of
OPEN has been seen. DRC, the slice's gate-level bench, the mutants of the whole runs and the
project-level checks (levels, goals, record) were not reached on the frozen
layouts. The figures of ``runs/signoff.csv`` are those of run ``signoff_1``.
