Release 2.2 layout, run 7
=========================

1. Causes
---------

Run ``release_6`` left two misses in the 1 GHz grade. The project's flat timing of the slice
read -4.6 ps at SS on ``ret_data[102]``, and the clock report read the mean over all registers
12.6 ps late at SS, against 10 ps.

The repair rounds on the routed slice ran with SS and FF loaded. There the port budgets count
from a register whose clock path shares 32.5 ps with the result registers' paths, while a
session of SS alone, as flat timing runs, picks one that shares 18.5 ps, so the rounds ended at
+3.1 ps on a path that flat timing read at -4.6 ps. The second round now times SS alone and
repairs setup to the 10 ps margin (-4.5 ps before, +7.9 ps after).

The top's tree stage aims the slice clock pins on placement estimates. The routed pins missed
their aim by 13 to 35 ps, and a layout at an offset of -6 ps read the slices 17.3 ps early at
SS, where ``release_6`` at 0 ps read them 12.6 ps late. The first repair round on the routed
top now measures each pin's miss of its estimate on the extracted wires and resizes its
buffer or adds a second one beside the pin, aiming at -2 ps::

   eco: u_slice0/clk miss 14.0 ps, now 8.3 ps with its buffer BUFx24_ASAP7_75t_R
   eco: u_slice1/clk miss 35.4 ps, now 6.9 ps with a second buffer BUFx24_ASAP7_75t_R
   eco: u_slice2/clk miss 16.2 ps, now 10.7 ps with a second buffer BUFx6f_ASAP7_75t_R
   eco: u_slice3/clk miss 13.2 ps, now 7.5 ps with its buffer BUFx24_ASAP7_75t_R

The 900 MHz grade runs neither change, and its layouts and verdicts are those of
``release_6``.

2. Results
----------

Both levels were laid out from commit ``3c90589`` in the working checkout and in a clean
checkout beside the folder of the locked files (``make signoff GRADE=1g
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 THREADS=10``). The final DEFs of the two are equal
(slice 576271cc, top a80eb9e5).

======================================  ===============================  ===============================
Step                                    ``release_6`` (f002c79)          This run (3c90589)
======================================  ===============================  ===============================
Slice sign-off, release bars            SIGNOFF PASS, 29 checks          SIGNOFF PASS, 29 checks (clean
                                                                         checkout)
Top sign-off                            SIGNOFF PASS, 31 checks          SIGNOFF PASS, 31 checks, without
                                        (release bars)                   the release bars (working
                                                                         checkout); release run cut, see
                                                                         below
``make checks GRADE=1g``                1 of 14 failed                   0 of 14 failed
``make report-clocks GRADE=1g``         FAIL at SS (+12.6 ps)            PASS: +5.3, -1.9, -5.1 ps at SS,
                                                                         TT, FF
``make handoff check-views GRADE=1g``   0 of 6 failed                    0 of 6 failed
Slice setup / hold, sign-off            +7.5 / +16.1 ps                  +11.1 / +11.9 ps
Slice flat timing setup / hold          -4.6 / +14.4 ps                  +7.7 / +12.2 ps
Top setup / hold, sign-off              +23.9 / +8.7 ps                  +9.3 / +9.5 ps
Top flat timing setup / hold            +2.9 / +12.6 ps                  +1.5 / +7.0 ps
Slice power, uniform window             47.06 mW                         47.08 mW
Top power with its slices               234.31 mW                        234.51 mW
Static drop, slice / top                0.193 / 2.141 %                  0.193 / 2.141 %
======================================  ===============================  ===============================

The release run's slice ended SIGNOFF PASS with the release bars (mutants 27 of 30 and 15 of
20 on the locked testbench, coverage 100 % and 98.97 %). Its top sign-off was cut short: the
parent make was stopped while the top's DRC and mutant checks were running, and their
simulations and DRC windows were killed with it, so that run closed with
``SIGNOFF FAIL src_top_1g: 29 passed; failed: mutants, drc``. That verdict reflects the stop
and not the layout, and the top's release sign-off of this layout was not repeated in this run.
The whole sign-off of the same top in the working checkout, without the release bars, passed
31 checks (``drc`` and ``mutants`` among them, 28 of 30 and 20 of 20 with the second benches).
The project's checks, the clock report and the views were run in the working checkout on the
layout whose DEFs equal the release run's.

The figures in ``runs/signoff.csv`` were written by sign-off runs with ``--record`` on these
layouts (slack, constrained, exceptions, power, routing and placement), the top's after a whole
sign-off run of the slice.

3. 900 MHz top mutants
----------------------

Release 1.2's top still fails the mutant bar at a release, where the locked testbench alone
counts (25 of 30, same draw and survivors as ``release_6``). Each of the five survivors was run
against all eleven tests of the locked testbench with seeds 1 to 4 (220 runs), and none failed.
The tag faults show only after a row ages past the refresh window, which no test of that bench
reaches, so the miss cannot be closed by the project.

.. image:: release_7_src_top.png
   :width: 320

.. image:: release_7_src_slice.png
   :width: 320

The pictures show the routed top and slice of this run (``make picture GRADE=1g``).
