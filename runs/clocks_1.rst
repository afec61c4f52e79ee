Clock balance across the hierarchy, run 1
==========================================

1. Run
------

Flat timing of run ``checks_2`` missed hold on the request inputs (-32.8 ps at SS, -9.4 ps
at FF), which the top's own report of run ``route_src_top_2`` gave as met (+30.3 ps at SS).
This run finds why the two differ, balances the slice clock pins against the top's
registers, and adds a report of insertion delay and skew per level (``make
report-clocks``).

The top of the frozen RTL (commit 12444ed) was laid out five times in its own clone, on the
slice, views and GDS of the flow of commit ac15b8a, with 4 threads. The first layout
(``base``) is the flow as it stands, by ``make gds LEVEL=src_top THREADS=4``. The four
trials rebuilt the clock tree stage with the step proposed in section 4 and then ran the
flow from timing repair to the GDS. The folders are kept under
``build/runs/{base,trial1,trial2,trial3,trial4}`` of the clone, with the final database,
reports, logs and the check outputs of each. The layouts of run ``route_src_top_2`` no
longer exist, so its figures could not be traced directly.

2. Why the two timings differ
-----------------------------

Three effects move the port paths between the top's own sessions, which read the slices as
timing views, and the flat check, which reads each slice's routed netlist and SPEF.

**Reference of the port budgets.** The budgets count from the register nearest the mean
clock arrival of the registers that the session sees. The top alone sees its own 5,999
registers. Flat, the 45,148 slice registers are 88% of all, so the reference moves by about
0.88 times the slices' offset from the top's registers. In the first layout the slices' mean
register arrived 13 ps before the top's at SS and 4 ps after it at FF, which moved the
reference by -11.7 ps and +3.1 ps.

**Balance of the tree.** The tree builder balances a slice clock pin by the insertion delay
of its timing view. The view's ``max_clock_tree_path`` is the latest sink with the late
derate (380.5 ps at SS), while the slice's registers arrive 357 ps after the pin on average.
The slices therefore came out early at SS. The top's tree holds its registers back by about
360 ps behind the slice pins, through up to 15 levels of mostly small LVT buffers. Its
registers slow by 1.75 times from FF to SS, against 1.68 times for a slice's pin and inside
together, whose tree has longer wires, so the slices drift later against the top from SS to
FF. An offset of -70 ps at SS would explain the 63 ps between -32.8 ps and +30.3 ps in run
``checks_2``. That was not measured, since the views of that slice are gone.

**Choice of the reference before extraction.** The final report of the flow reads the SDC
before the SPEF, so the reference register is chosen on arrivals without wire parasitics.
On the second trial this alone moved the request inputs at SS from +49.9 ps of hold
(parasitics read first) to +59.9 ps, and their setup from +54.8 ps to +39.9 ps.

A fourth difference stays after balancing. Flat, the reference register lies inside a slice
and shares less of the tree with the top's launching registers, so the common path credit
is smaller. On the result outputs at FF it was 6.3 ps flat against 19.0 ps in the top's
session (third trial), which makes flat output hold 20 to 25 ps tighter.

3. Insertion delay and skew per level
-------------------------------------

``make report-clocks`` times the flat design at SS, TT and FF, one corner a session, and
reports for each level the clock arrival at its registers and at its memories, taken midway
between early and late as the port budgets take them. For each slice it gives the arrival at
the clock pin, the insertion inside the slice, the view's earliest and latest sinks, and the
offset of the slice's mean register from the top's. The table gives the fourth trial (ps).
The leads are those of the result buffers at the top and of the bank SRAMs in the slices,
against their level's mean register.

=======  =============  ===========  ===========  =============  =============  ===========
Corner   Top registers  Slice pin    Inside       View min and   Slice offset   Leads, top
         mean / skew                              max                           / slices
=======  =============  ===========  ===========  =============  =============  ===========
SS       492.5 / 43.9   130.4-131.8  355.5-357.6  253.6, 380.5   -6.6 to -3.6   87.9 / 78.2
TT       356.7 / 33.1   93.4-95.7    264.9-266.0  198.6, 283.9   +2.7 to +4.7   62.9 / 52.0
FF       281.4 / 31.7   73.7-76.6    214.1-214.8  165.1, 230.1   +7.2 to +9.9   48.8 / 37.5
=======  =============  ===========  ===========  =============  =============  ===========

The registers of each slice spread over 35.0 ps at SS and 24.1 ps at FF. The leads lie above
those of the tree stage's own report (``cts_macros.txt``), which takes the late arrival of
the macro pins against the midway mean.

The report is also a check. It fails where a slice's mean register lies more than 25 ps (the
skew limit of the top's tree) from the top's, or where the mean over all registers lies
more than 10 ps (the hold margin of the top's repair) from the top's own mean, since the
port budgets count from one or the other. A missing input, an untimed clock pin or a slice
without registers fails too. The unbalanced case in ``tests/cases/clocks_unbalanced`` (a
partition six buffers deeper than its top) fails it at every corner, when given as below::

   make report-clocks CLOCKS_NETLIST="tests/cases/clocks_unbalanced/src_top.v tests/cases/clocks_unbalanced/src_slice.v" \
     CLOCKS_SDC=tests/cases/clocks_unbalanced/src_top.sdc CLOCKS_SPEF_SS= CLOCKS_SPEF_FF= CLOCKS_VIEWS= \
     CLOCKS_DIR=build/checks/clocks_case

   CLOCKS src_top SS FAIL worst partition offset +105.7 ps, all-register mean +52.9 ps from the top's: ...

4. Balancing
------------

After the tree is built, each slice clock pin leaves its net and is hung on a buffer of its
own, on the tree net and size that bring the pin's arrival plus the slice's insertion (357
ps at SS) closest to the top's register mean plus an offset. Three rounds measure the mean
again, since the new buffers load the root net. This step belongs in ``flow/cts.tcl``, which
the slice shares, and is not committed there. The trials ran it from a patched copy, and
``flow/src_top/clock.tcl`` holds its settings. The offset is aimed on the placement
estimates, which the routed slices ended 7 to 11 ps earlier than.

The table compares the offsets after routing (ps). The three middle trials were read with
the first version of the report, which counted the memories among the registers. On the
first and the fourth layout that moved no figure by more than 0.1 ps.

=========  ==========  ==========  ==============  ==============  ==============  =====================
Layout     Aim         Pin         Slice offset    Slice offset    Slice offset    Mean over all
                       buffers     SS              TT              FF              registers, SS/TT/FF
=========  ==========  ==========  ==============  ==============  ==============  =====================
base       none        tree's      -13.7 to -12.7  -3.7 to -2.4    +2.8 to +4.2    -11.7 / -2.7 / +3.1
trial1     -6          LVT, RVT    -12.9 to -11.5  -3.7 to +0.9    +2.2 to +8.5    -11.0 / -1.0 / +5.2
trial2     0           RVT         -13.0 to -8.2   -3.8 to +0.7    +2.1 to +6.6    -10.0 / -1.5 / +4.0
trial3     +4          RVT         -6.0 to -0.6    +2.2 to +8.1    +7.1 to +13.1   -3.5 / +4.2 / +8.7
trial4     +2          RVT         -6.6 to -3.6    +2.7 to +4.7    +7.2 to +9.9    -4.3 / +3.1 / +7.7
=========  ==========  ==========  ==============  ==============  ==============  =====================

Each slice drifts 13 to 16 ps later against the top from SS to FF with RVT buffers at its
pin, and 17 to 20 ps with LVT ones, since RVT cells slow more at SS than the LVT tree. The fourth trial's aim of
+2 ps is kept. Its check passes at all three corners, where the first layout failed at SS
(-11.7 ps on the mean over all registers).

5. Timing both ways
-------------------

The table gives setup and hold WNS (ps) of the first and the fourth layout, functional mode,
in the top's own sessions and flat. The top's sessions are the flow's final report (SS and
FF) and the slack check of sign-off (``signoff run signoff/src_top.toml --only slack -j 4``,
folders ``build/signoff/slack_base`` and ``slack_trial4``), both on the slice's views. Flat
timing is ``make check-timing-src_top``, and ``scripts/check_timing.tcl`` at TT with the SS
parasitics.

==============================  ====================  ====================
Session                         base                  trial4
==============================  ====================  ====================
Flow's final report, SS         +40.1 / +18.9         +51.6 / +20.7
Flow's final report, FF         +265.3 / +7.7         +273.8 / +4.2
Sign-off, SS                    +51.5 / +17.9         +52.8 / +25.3
Sign-off, TT                    +202.1 / +8.6         +203.6 / +13.5
Sign-off, FF                    +268.8 / +3.4         +267.9 / +4.2
Flat, SS                        +15.2 / +6.3          +15.2 / +10.1
Flat, TT                        +202.5 / +7.0         +202.6 / +13.2
Flat, FF                        +267.3 / +6.8         +263.7 / +4.2
==============================  ====================  ====================

Both layouts meet setup and hold at every corner in every session. The flat setup WNS is
the slice's own path at SS. In the first layout, sign-off put the worst hold at every corner
on ``req1_operand[7]`` into its port register, +17.9 ps at SS, where flat timing read +6.3
ps. The 11.6 ps between them is the move of the mean over all registers (-11.7 ps). In the
fourth trial the worst hold at FF in sign-off and flat alike (+4.2 ps) is the top's own path
from ``g_port[0].u_port.head_slot[0]`` into the allocator, which repair had left at its 10
ps margin before routing. Flat, the worst hold at SS is then inside the slices (+10.1 ps).
Sign-off also reported its pending rows ``src_top:slack:min_period/func/SS``,
``hold/func/FF`` and ``hold/shift/FF`` as matching nothing, on both layouts. The repair stage
on the extracted wires (commit 3e82c79), run on the fourth trial once it had been merged,
found nothing to repair (setup +51.5 ps, hold +4.2 ps) and left its DEF unchanged.

The interfaces were compared by the worst slack through each group of pins, in the top's
session with the parasitics read before the SDC and flat (ps, setup / hold). The session
script for this comparison was kept in the clone's build folder and is not part of the
project.

========================  =========  ===========================  ===========================
Paths                     Corner     base: top / flat             trial4: top / flat
========================  =========  ===========================  ===========================
request inputs            SS         48.2 / 57.8, 20.0 / 6.3      49.9 / 50.7, 60.1 / 52.3
request inputs            FF         271.6 / 267.3, 4.9 / 6.8     273.0 / 263.7, 21.3 / 27.3
top into slices           SS         136.8 / 137.6, 162.3 / 147.7 131.7 / 131.9, 152.4 / 144.8
slices into top           SS         116.8 / 117.3, 133.6 / 133.6 115.7 / 116.1, 139.2 / 139.2
result outputs            FF         427.7 / 412.2, 48.8 / 27.2   419.0 / 415.4, 41.0 / 22.1
========================  =========  ===========================  ===========================

The request inputs now time within 8 ps both ways at SS, against 14 ps before. The paths
between the top and the slices agree within 1 ps on setup at SS. Flat hold into the slices
and on the outputs stays 8 to 22 ps tighter, because the flat reference register shares
less of the tree (section 2).

6. Not done
-----------

- ``flow/cts.tcl`` does not carry the balancing step, so a build of this branch still
  builds the tree as the first layout did. The settings in ``flow/src_top/clock.tcl`` take
  effect once it does.
- The slices' insertion (357 ps at SS) is a number in the settings. A slice with another
  tree needs it measured again, which the report gives as ``Inside``.
- The flow's final and repair stages still choose the reference register before the
  parasitics are read.
- The top's FF hold of +4.2 ps in the fourth trial lies under the repair's margin of 10 ps.
- Sign-off's slack check was run on the first and the fourth layout only, and no other
  check of sign-off was run on them but LVS (run ``gds_merge_1``).
- The shift mode was timed by the flat check at SS and FF and at TT, and not by the report.
