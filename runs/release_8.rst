Releases 1.2 and 2.2, run 8
===========================

1. Purpose
----------

This run signs off the final layouts of both grades with the release bars and with the locked
testbench that tests the meter tags (commit ``43bf4c3``). That testbench's reference model
keeps a meter-entry flag per entry, by the rule of the interface specification, section 4.6,
and its idle run (``+test=idle +seed=4``) ends with a test of the tags: every entry is made a
meter or a counter entry at random, the meter array over all entries is disabled (first
round) or moved away (second round) until every TAT is past the refresh window, and all 8,192
entries are then read.

The RTL, constraints and flow are those of runs ``release_6`` (900 MHz) and ``release_7``
(1 GHz), and the final DEFs came out equal to theirs:

=========  ==============  ==============  ==========================
Grade      Slice DEF MD5   Top DEF MD5     Layout first made in
=========  ==============  ==============  ==========================
900 MHz    53fb2bfc        79ffc5e0        ``release_6`` (1d6904f)
1 GHz      576271cc        a80eb9e5        ``release_7`` (3c90589)
=========  ==============  ==============  ==========================

2. Commands
-----------

Two clean checkouts of commit ``43bf4c3`` in folders beside the folder of the locked files,
run side by side::

   make signoff GRADE=1g SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 THREADS=10   # 93 min 53 s, exit 0
   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 THREADS=4             # 88 min 29 s, exit 0

Each synthesized both levels, laid them out to GDS, ran the sign-off command on the slice and
then the top with the release bars, ran the project's checks, the clock report and the
hand-off views with their checks. The later commits change documents, run records and files
that no make target reads (release 1.1's patch scripts), and no input of these runs.

3. Results
----------

=========================================  ===============================  ===============================
Step                                       1 GHz, release 2.2               900 MHz, release 1.2
=========================================  ===============================  ===============================
Slice sign-off, release bars               SIGNOFF PASS, 29 checks          SIGNOFF PASS, 29 checks
Top sign-off, release bars                 SIGNOFF PASS, 31 checks          SIGNOFF PASS, 31 checks
``lock`` and ``record``, both levels       passed                           passed
``make checks``                            0 of 14 failed                   0 of 14 failed
``make report-clocks``                     PASS: +5.3, -1.9, -5.1 ps at     PASS: +2.1, +6.5, +9.4 ps at
                                           SS, TT, FF (worst partition      SS, TT, FF (worst partition
                                           +16.4 ps)                        +15.5 ps)
``make handoff check-views``               0 of 6 failed                    0 of 6 failed
Slice setup / hold, sign-off               +11.1 / +11.9 ps                 +4.6 / +13.7 ps
Top setup / hold, sign-off                 +9.3 / +9.5 ps                   +37.2 / +10.9 ps
Slice flat timing setup / hold             +7.7 / +12.2 ps                  +4.9 / +13.6 ps
Top flat timing setup / hold               +1.5 / +7.0 ps                   +28.3 / +11.3 ps
Slice power, uniform window at TT          47.08 mW                         54.89 mW
Top power with its slices                  234.51 mW                        259.43 mW
Static drop, slice / top                   0.193 / 2.141 %                  0.264 / 2.483 %
Slice coverage, lines / branches           100.0 / 98.97 %                  100.0 / 98.92 %
Top coverage, lines / branches             99.91 / 98.73 %                  99.91 / 98.61 %
Slice mutants caught, all / control        28 of 30, 18 of 20               29 of 30, 19 of 20
Top mutants caught, all / control          28 of 30, 20 of 20               27 of 30, 20 of 20
SLVT share, slice / top                    20.56 / 8.60 %                   12.78 / 7.29 %
Idle power share, slice / top              3.4 / 7.7 %                      3.0 / 8.6 %
=========================================  ===============================  ===============================

At a release the mutant check counts the locked testbench alone. With the testbench of this
run the 900 MHz top catches 27 of 30, against 25 in ``release_6``: the two faults of one tag
group (row select inverted, bank compare stuck at 1) are now caught. The timing, power, drop
and coverage figures equal those of ``release_6`` and ``release_7`` for the same layouts
(coverage within 0.1 %), and ``record`` passed at both levels against ``runs/signoff.csv``.

4. Mutant survivors
-------------------

================  =================================================  =============================================
Survivor          Place and change                                   Seen at the ports
================  =================================================  =============================================
top 16, both      ``rtl/src_reset_sync.sv``, line 18,                no: the APB side leaves reset one ``pclk``
grades            ``u_reset_ctrl.u_apb_sync.first`` stuck at 1       earlier, which the wait states that section
                                                                     6.2 allows cover (run ``bench_skid_1``)
top 20, both      ``rtl/src_bank_queue.sv``, line 60, ``occupied``   no: it changes only the enable of the
grades            of ``u_slice0`` bank queue 4 stuck at 0            slice's root clock gate (run ``bench_skid_1``)
top 28, 900 MHz   ``rtl/src_lane.sv``, line 799,                     yes, by a test at an exact age (below)
                  ``u_slice3.g_lane[0]``: bit 25 of ``distance``
                  inverted in ``distance[29:0] != 0`` of ``aged``
slice 11, 1 GHz   ``rtl/src_slice.sv``, line 115,                    no: it holds the root clock gate open
                  ``input_valid[0]`` stuck at 1
slice 15, both    ``rtl/src_writeback.sv``, line 86, lane 1           yes: the second bench's ``banks`` test
grades            write-back place 3, ``bank_read`` stuck at 1 in     catches it (run ``bench_skid_1``)
                  ``!bank_read``
slice 93, 1 GHz   ``rtl/src_slice.sv``, line 405, bank 7 gate's       no: it only opens the bank's clock gate more
(control)         ``refresh_bank == b`` stuck at 1                   often
slice 100/103,    ``rtl/src_lane.sv``, line 351, lane 0              yes: the second bench's ``lanes`` test
both (control)    ``grant_update`` stuck at 0                        catches it (run ``bench_skid_1``)
================  =================================================  =============================================

Top mutant 28 changes the refresh's age test at two distances only. With ``distance[29:0]``
equal to 2^25 (a TAT 2^23 - 2^17 ticks behind the time base) the lane keeps a TAT that the
design clears, and with ``distance`` equal to 2^31 (2^23 ticks behind) it clears one that the
design never reaches under the rules of section 4.6. A test at the ports can reach the first:
a meter entry of slice 3, lane 0 whose TAT lies exactly 2^23 - 2^17 ticks behind its slice's
time base when the sweep reaches its row. A sweep is paced to 2^19 ticks of the time base
(interface specification, section 4.6), so the next pass finds the TAT more than 2^23 ticks
behind, outside the window that the refresh clears, and the TAT ages on until it wraps into
the live window, where a METER on the entry returns a wrong color, as in the tag test of the
locked testbench. The time base and the sweep both follow from the ports from the reset on, so
the age can be made exact. No test of the locked testbench, and none of the second benches,
makes that age in that lane; the locked files are not edited here.

5. Sign-off excerpts
--------------------

900 MHz top (``signoff/src_top.toml``, release bars)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 233 s
   PASS  coverage     3 of 3 items passed, 416 s
   PASS  bench        16 of 16 items passed, 421 s
   PASS  mutants      2 of 2 items passed, 2051 s
           note: survivor 16 (all): rtl/src_reset_sync.sv:18: u_reset_ctrl.u_apb_sync.first stuck at 1
           note: survivor 20 (all): rtl/src_bank_queue.sv:60: u_slice0.g_bank_queue[4].u_bank_queue.occupied stuck at 0
           note: survivor 28 (all): rtl/src_lane.sv:799: u_slice3.g_lane[0].u_lane.distance[25] inverted ...
   PASS  drc          3 of 3 items passed, 2088 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS src_top: 31 passed; not applicable: frozen, antenna, rebuilt

1 GHz top (``signoff/src_top_1g.toml``, release bars)::

   PASS  mutants      2 of 2 items passed
           note: survivor 16 (all): rtl/src_reset_sync.sv:18: u_reset_ctrl.u_apb_sync.first stuck at 1
           note: survivor 20 (all): rtl/src_bank_queue.sv:60: u_slice0.g_bank_queue[4].u_bank_queue.occupied stuck at 0
   SIGNOFF PASS src_top_1g: 31 passed; not applicable: frozen, antenna, rebuilt

Slices::

   SIGNOFF PASS src_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS src_slice_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Project checks, clock report and views, 1 GHz and 900 MHz::

   0 of 14 checks failed
   CLOCKS src_top SS PASS worst partition offset +16.4 ps, all-register mean +5.3 ps from the top's
   0 of 6 view checks failed

   0 of 14 checks failed
   CLOCKS src_top SS PASS worst partition offset +8.3 ps, all-register mean +2.1 ps from the top's
   0 of 6 view checks failed

6. Open
-------

- The slice's utilization misses stand in ``signoff/pending`` as in ``release_6``: placed
  65.9 % (900 MHz) and 67.3 % (1 GHz), routed 68.8 % and 71.5 % without fill, against 66 %.
- Top mutant 28 of the 900 MHz draw survives and can be caught at the ports (section 4).
- Sign-off's DRC ran on the windows that it drew (237 of 1,184 at the top).

.. image:: release_8_src_top_1g.png
   :width: 320

.. image:: release_8_src_slice_1g.png
   :width: 320

.. image:: release_8_src_top.png
   :width: 320

.. image:: release_8_src_slice.png
   :width: 320

The pictures show the routed top and slice of the 1 GHz grade, then of the 900 MHz grade, drawn
from the release checkouts of this run (``make picture``).
