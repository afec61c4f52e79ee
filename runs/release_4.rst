Release 2.0, run 4
==================

1. Run
------

A clean checkout of commit ``b9388de`` in a folder beside the locked files, which holds the
1 GHz grade's RTL, constraints, flow and the sign-off figures recorded on its layouts, was
built and signed off by the one command::

   make signoff GRADE=1g SIGNOFF_JOBS=10 THREADS=10 SIGNOFF_FLAGS=--release

The run took 60 minutes and ended with exit status 2. It synthesized both
levels for 1.000 ns with the grade's define, laid out the slice and then the top on the
slice's views, merged the slice into the top's GDS, and then ran sign-off on both levels, the
project's checks, the clock report and the hand-off views with their checks. The pictures show
the routed top and slice of the run (``make picture GRADE=1g``).

.. image:: release_4_src_top.png
   :width: 320

.. image:: release_4_src_slice.png
   :width: 320

2. Verdicts
-----------

The table gives the verdict of each step.

======================================  ===================================================
Step                                    Verdict
======================================  ===================================================
``signoff run`` src_slice_1g, release   SIGNOFF PASS, 29 checks passed
``signoff run`` src_top_1g, release     SIGNOFF PASS, 30 checks passed
``make checks``                         0 of 14 checks failed, one row open
``make report-clocks``                  PASS at TT and FF, FAIL at SS
``make handoff check-views``            views written, 2 of 6 view checks failed
======================================  ===================================================

The sign-off command closed both runs as follows::

   SIGNOFF PASS src_slice_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS src_top_1g: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` judged both runs, since the checkout lay beside the folder of the locked files, and
passed: no locked file missing or changed, no pending row beyond the locked list, and the
locked limits of each level included. ``record`` passed at both levels against the figures
of ``runs/signoff.csv``. The top's passed checks include ``levels``, which found the slice's
whole run, and ``goals`` (rates 4 and 1, latency 9, die area 114,373 µm²).

The project's checks and the clock report gave the lines below::

   CHECK floorplan src_slice PASS placed utilization 63.7% ... starting utilization 55.1% (... outline of release 1.1, not judged)
   CHECK floorplan src_top PASS placed utilization 63.0% ... check_floorplan 30 checks, 1 failed
   CHECK timing src_slice PASS setup WNS 4.6 ps, hold WNS 15.2 ps (extracted parasitics ...)
   CHECK timing src_top PASS setup WNS 11.9 ps, hold WNS 7.1 ps (extracted parasitics ...)
   CHECK slvt src_slice PASS 14.93% (8001 SLVT of 53582 standard cells ...)
   CHECK slvt src_top PASS 13.30% (5080 SLVT of 38205 standard cells ...)
   CHECK power src_slice PASS idle 3.3% of full load ...
   CHECK power src_top PASS idle 9.0% of full load ...
   CHECK scan src_top PASS chains 20 of 20 shift, 53894 flops on them of 53894 scan flops ...
   CLOCKS src_top SS FAIL worst partition offset -25.3 ps, all-register mean -16.6 ps from the top's
   CLOCKS src_top TT PASS worst partition offset -7.0 ps, all-register mean -0.6 ps from the top's
   CLOCKS src_top FF PASS worst partition offset +16.8 ps, all-register mean +9.2 ps from the top's

The top's floorplan check passes with its one failing item, pipeline 0's port registers at
74.8 µm from their pin edge against 70 µm, reported as open from ``signoff/pending``. Both
lanes of the slice lie in their channels. The clock report fails at SS: the slices' mean
register lies 16.6 ps ahead of the top's, against 10 ps, and that of ``u_slice0`` 25.3 ps,
against 25 ps.

The hand-off views were written, and their abstract and cell checks passed at both levels.
The timing views failed their comparison with flat timing on a few pins, with slack to spare
on each. The slice's view reads the hold of `dsc_wdata[16]` 10.6 ps better than flat timing
at SS and 6.8 ps better at FF, on hold slacks of 94 ps and more, and the top's view reads the
shift setup of `req2_valid` 6.1 ps worse than flat timing, against a tolerance of 5 ps::

   CHECK liberty src_slice FAIL 8 faults, first: func SS hold: u_slice0/dsc_wdata[16] view 382.0 ps, flat 371.4 ps
   CHECK liberty src_top FAIL 1 faults, first: shift SS setup: req2_valid view 5070.6 ps, flat 5076.7 ps

``make signoff`` therefore ended with exit status 2, from the clock report and the two timing
view checks.

3. Figures
----------

The figures of the grade are set against those of release 1.1 (run ``release_3``) below.

=====================================  ==================  ==================
Figure                                 Release 1.1         Release 2.0
=====================================  ==================  ==================
Core clock                             1,111 ps            1,000 ps
Slice setup / hold WNS                 +26.6 / +4.1 ps     +6.0 / +14.9 ps
Slice power, workload at TT            49.1 mW             55.4 mW
Slice static drop VDD / VSS            0.24% / 0.24%       0.30% / 0.28%
Slice synthesis cells                  43,076              44,014
Slice wire length                      470,702 µm          524,794 µm
Slice mutants (all, control)           29/30, 17/20        28/30, 19/20
Slice coverage, lines / branches       100% / 99.5%        100% / 99.5%
Top setup / hold WNS                   +71.6 / +12.1 ps    +12.1 / +11.3 ps
Top power with four slices             234.4 mW            264.7 mW
Top static drop VDD / VSS              2.12% / 2.22%       2.39% / 2.51%
Top synthesis cells                    25,896              27,224
Top mutants (all, control)             28/30, 18/20        28/30, 20/20
Top coverage, lines / branches         99.9% / 98.9%       99.9% / 99.0%
=====================================  ==================  ==================

An earlier text of this record gave the slice's synthesis count as 44,475, the count of the
plan's placement trial (plan, section 15.1), and not the figure of this run. The figure of the
sign-off's ``size`` check on these layouts is 44,014, as ``runs/signoff.csv`` records it, and a
rebuild of the same RTL and flow for run ``power_1`` gave 44,014 again.

The slice's worst setup path runs from ``scan_in[2]`` to the scan input of the first flop of
its chain, and its worst register path has more slack. The top's runs from the request input
``req1_operand[18]`` into a skid register, whose hold buffers at FF take part of the 467 ps
that the input budget leaves. The drop shares of 0.35 % and 2.65 % hold with 0.05 % and 0.14 %
to spare. The mutants that survive are ``input_valid[0]`` stuck at 1 in the slice (in the
grade it only keeps the root clock gate open), a write-back ``bank_read`` stuck at 1 and a
lane's ``grant_update`` stuck at 0 (control), and at the top the APB reset synchronizer's
first stage stuck at 1 and a bank queue's ``occupied`` stuck at 0.

4. The 900 MHz grade
--------------------

The 900 MHz grade was rebuilt once from a clean checkout of commit ``e0767e6`` with ``make gds
LEVEL=src_top THREADS=4`` (6 minutes). Its files came out byte for byte those of run
``release_3``: the slice's synthesized netlist of the release 1.0 function, its routed and
filled base (``12_fill.odb``, MD5 40bf2ce7) and base DEF, the patched slice's final DEF, and
the top's synthesized netlist, routed and filled database (MD5 cffeff20) and final DEF. The
synthesized netlists of the release 1.1 function at both levels were compared with release
1.1's at every commit of the grade's RTL, and were the same each time.

5. Closing the grade
--------------------

The grade started from the release 1.1 RTL placed at 1.000 ns (run ``trial_1g``). The steps
below took it to the layouts of this run, each judged on the routed levels of the working
checkout with the flow's final report at SS (setup) and FF (hold).

=============================================================  ====================  ====================
Step                                                           Slice before, after   Top before, after
=============================================================  ====================  ====================
RTL 1.1, budgets scaled by 0.9, routed                         n/a, -3.6 ps          n/a, +21.3 ps
Budgets from the routed 1 GHz top                              -3.6, -2.8 ps         n/a
Repair at high effort, area valued lower                       -2.8, +1.5 ps         n/a
Top RTL (request inputs last), top pins of release 1.1         n/a                   +21.3, -2.6 ps
Hold repaired only on extracted wires (not kept)               n/a                   -2.6, -4.0 ps
ECO reads the constraints after the parasitics                 +1.5, +0.7 ps         -2.6, +7.0 ps
Slice RTL and mouth regions                                    +0.7, +2.9 ps         +7.0, -4.8 ps
Second ECO round                                               +2.9, +2.9 ps         -4.8, +11.7 ps
Port register regions of 50 and 68 µm (not kept)               n/a                   +11.7, -183.2 ps;
                                                                                     global route stopped
Slice clock offset +6 ps                                       n/a                   +11.7, +10.3 ps
Slice pin wire obstructions while routing                      n/a                   +10.3, +11.6 ps
=============================================================  ====================  ====================

Hold repair only on the extracted wires was tried because the request inputs carried hold
buffers worth up to 330 ps at SS. The ECO then found hold at -82.9 ps on the extracted wires,
so the buffers were needed, and the change was dropped. The port register regions crowded
the spine ends, where the result buffers stand, and were dropped too, which leaves pipeline
0's port registers 74.8 µm from their pin edge against the floorplan target of 70 µm.

The slices' clock pins are aimed at the top's mean register plus an offset. With +2 ps the
mean over all registers lay 13.5 ps ahead of the top's at SS, and with +6 ps 11.9 ps, against
the clock report's limit of 10 ps. With +12 ps it lay 1.1 ps ahead at SS and 13.1 ps behind at
FF. The slices drift about 17 ps later against the top from SS to FF, and the tree's taps come
in steps, so the grade keeps +6 ps.

The top's first whole sign-off run failed ``drc`` on two M5 end-spacing markers
(``M5.S.2``) at the pin ``upd_operand[26]`` of ``u_slice2``. A wire of another net on that
pin's track reached into the 0.1 µm of the slice's pin wire that the abstract leaves out. The
top's floorplan now obstructs that stretch and its end spacing beyond each M5 pin of every
slice (2,080 obstructions), so that routing and its repairs keep clear of it. A first release
run kept the obstructions in the final database, and sign-off's routing rules then counted
them against the end of each of 3,806 wires that land on a slice pin
(``Lef58EolKeepOut``). The fill stage now takes them out once the routing is final, and that
run was stopped. The top's recorded figures were renewed on the final layout with a partial
``--record`` run (placement, routing, slack, power, IR and size), which moved its wire length
by 3.5 % and its cell area by 2.2 %.
