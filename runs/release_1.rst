Release 1.0, run 1
==================

1. Run
------

A clean checkout of commit ``260d594`` with an empty build folder was built and signed off by
one command::

   make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release

It synthesized both levels, took the slice and the top to GDS at 8 threads, ran the sign-off
command with the release bars on the slice and then on the top, the project's checks, the
clock report across the hierarchy, and wrote and checked the hand-off views. The whole run
took 75 minutes (``real 74m55s``).

2. Verdicts
-----------

The table gives the verdict of each step.

======================================  ===================================================
Step                                    Verdict
======================================  ===================================================
``signoff run`` src_slice, --release    SIGNOFF PASS, 29 checks passed
``signoff run`` src_top, --release      SIGNOFF FAIL, 29 checks passed, ``record`` failed
``make checks``                         0 of 14 checks failed
``make report-clocks``                  PASS at SS, TT and FF
``make handoff``                        views of both levels written
``make check-views``                    ``lef`` and ``cells_view`` passed at both levels,
                                        ``liberty`` failed at both
======================================  ===================================================

The top's run failed only on its figure of power::

   FAIL  record       23 of 24 items passed, 0 s
           fail power_mw: 234.4, recorded as 37.978 (within 0.76)
   SIGNOFF FAIL src_top (not signed off): 29 passed; failed: record

The whole run counts each slice into the top's power with the 49.1 mW of the slice's own run,
which the partial run that had written the figure could not, since no slice report stood in
its build. The figure was written again by ``signoff run signoff/src_top.toml --only power
--record`` on the same layout (234.4 mW) and committed (``dd7d357``).

The view check ``liberty`` failed at both levels on 730 drivers without parasitics in the flat
timing. These are the outputs of the spare gates, which drive no net. The check now counts a
driver that loads nothing apart (``24afa25``), as the flat timing check of ``make checks``
already did.

The top's run with the release bars was then repeated in the same checkout, pulled to commit
``24afa25`` (which changes only ``runs/signoff.csv`` and the view check, not the build), on
the same layouts, with ``signoff run signoff/src_top.toml -j 8 --release``. It took 38
minutes::

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS src_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The timing view checks were run again there too (``make check-views-liberty-src_slice
check-views-liberty-src_top``), and passed with worst differences of -12.4 ps at
``u_slice3/ret_pop[1]`` and -1.2 ps at ``scan_out[9]``.

3. Figures
----------

The main figures of the sign-off runs are listed below.

==============================  ==========================  ==========================
Figure                          src_slice                   src_top
==============================  ==========================  ==========================
Setup slack, worst mode/corner  +26.6 ps                    +71.6 ps
Hold slack, worst mode/corner   +4.2 ps                     +12.1 ps
Slice clock, min period margin  n/a                         +21.6 ps (``u_slice0/clk``)
Static drop VDD / VSS           0.236 % / 0.236 %           2.12 % / 2.22 %
Router shorts, opens, rules     0, 0, 0                     0, 0, 0
DRC windows run                 51 of 255                   237 of 1,184
Mutants, all and control        29 of 30, 17 of 20          28 of 30, 18 of 20
Lines, branches covered         100 %, 99.5 %               99.9 %, 98.9 %
Power at full load, TT          49.1 mW                     234.4 mW with four slices
Wire length                     470,620 µm                  502,273 µm
Die                             24,260 µm²                  114,373 µm²
==============================  ==========================  ==========================

The project's checks read, at slice and top: no excluded cell; SLVT 9.78 % and 6.68 %;
idle power 3.0 % and 8.8 % of full load; placed utilization 61.4 % and 58.2 %; flat setup
+21.6 ps at both, flat hold +4.1 ps and +12.4 ps; 4 and 20 scan chains shifting every scan
flip-flop; no unknown on a control output. The clock report put the slices' mean registers
-2.7, +3.3 and +6.2 ps from the top's at SS, TT and FF.

4. Not checked
--------------

- DRC ran on the windows that the command draws (51 of 255 in the slice, 237 of 1,184 at the
  top), and asap7 has no LVS deck: the GDS's metal was traced to the cells' pins.
- The SRAM and result buffer macros have typical views only, and no layout.
- The crossing entry of the scheme ``other`` (``rst_n`` into 294 registers by structure) is
  taken on its reason, not verified.
