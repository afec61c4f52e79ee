==========================================================
Run power_1: power at full load, releases 1.1, 2.0 and 2.1
==========================================================

The sign-off configurations of both grades take power over the bench's uniform window from
commit 3108f7c on (FIGURE lines `uniform_start_ns` and `uniform_end_ns`, 8,000 cycles at four
updates per clock, 3,046 to 11,046 ns at 1 GHz). Commit 3108f7c holds the RTL, constraints and
flow of release 2.0 (commit b9388de) with only that change to the configurations. Its layouts
were rebuilt in two clean checkouts: the 1 GHz grade with ``make gds GRADE=1g LEVEL=src_top
THREADS=10``, which is release 2.0 (run ``release_4``), and the 900 MHz grade with ``make gds
LEVEL=src_top THREADS=4`` and ``make views``, which is release 1.1 (run ``release_3``; the
top's routed and filled database came out with MD5 cffeff20, that of release 1.1). Each level
was then measured with ``signoff run CONFIG --only power,ir --out FOLDER`` in a folder of its
own (``--only power`` at the top, and ``size`` beside it in the 1 GHz grade, which gave the
synthesis counts of run ``release_4`` again, 44,014 and 27,224 cells). Release 2.1 was measured
by the sign-off runs with ``--record`` on its layouts (commit ea6f4d1), which run ``release_5``
repeats. The sums by unit come from ``scripts/power_units.py`` on each run's
``power/instances.tsv``.

The top's check counts each slice with the power of the slice's own whole sign-off run, and
only of one that passed. A run of the slice with ``--only`` does not serve, and release 2.0's
slice fails its drop share over the window, so for releases 1.1 and 2.0 the top was measured
with the slices at zero and four times the slice's window power was added. The top's drop at
full load could not be measured the same way: it is given at the whole-run power of the slices
and scaled by the total power, which assumes that every current grows alike.

Power over the window
=====================

The table gives the check's figures in mW. Standard cells are the power less the macros'.

=================================  ============  ============  ============
Figure                             Release 1.1   Release 2.0   Release 2.1
=================================  ============  ============  ============
Slice, power                       53.41         60.83         45.19
Slice, macros (fixed part)         44.67 (24.0)  49.54 (26.7)  34.06 (26.7)
Slice, standard cells              8.74          11.29         11.13
Slice, clock                       2.72          3.41          3.44
Slice, sequential                  2.58          3.69          3.71
Slice, combinational               3.44          4.19          3.98
Slice, drop (limit)                0.252 %       0.361 %       0.281 %
                                   (0.5 %)       (0.35 %)      (0.35 %)
Top's own, power                   39.89         45.63         46.40
Top's own, standard cells          11.98         14.66         15.32
Top with four slices               253.53        288.96        227.18
Top, drop (limit)                  about 2.39 %  about 2.72 %  2.082 %
                                   (2.5 %)       (2.65 %)      (2.65 %)
=================================  ============  ============  ============

The whole-run figures of the same layouts were 49.11 mW (release 1.1) and 55.39 mW (release
2.0) per slice, so the window reads 9 to 10 % more in the slice. Release 2.0's drop at full
load exceeds both of its shares, by 0.011 % in the slice (VDD, at a clock leaf in the row
under the mouth region of lane 0) and by about 0.07 % at the top. The top's drops of releases
1.1 and 2.0 are scaled from 2.225 % at 236.31 mW and 2.511 % at 267.18 mW. Release 1.1 stays
inside its shares at full load.

Power by unit
=============

The sums below are the instances' Liberty power in mW over the window, without the fixed
macro figures.

=============================  ============  ============  ============
Slice unit                     Release 1.1   Release 2.0   Release 2.1
=============================  ============  ============  ============
bank SRAMs                     20.67         22.82         7.34
bank SRAM clock gates          0.00          0.00          0.01
clock tree                     2.57          3.13          3.23
hold buffers                   0.10          0.19          0.20
spares                         0.04          0.04          0.04
bank queues                    0.51          1.19          1.17
write-back buffers             0.22          0.24          0.24
lanes                          1.11          1.28          1.28
result queues                  0.48          0.57          0.55
descriptors                    0.09          0.11          0.10
meter refresh                  0.11          0.13          0.13
input registers                0.16          0.38          0.37
port and repair buffers        1.10          1.18          1.17
gates numbered by synthesis    2.14          2.29          2.11
gates added by timing repair   0.10          0.54          0.51
other logic                    0.03          0.03          0.03
total (Liberty)                29.41         34.11         18.47
=============================  ============  ============  ============

=============================  ============  ============  ============
Top unit                       Release 1.1   Release 2.0   Release 2.1
=============================  ============  ============  ============
result buffers                 19.91         22.05         22.16
clock tree                     2.29          2.84          3.29
hold buffers                   0.35          0.58          0.47
spares                         0.02          0.02          0.02
descriptors                    0.01          0.01          0.01
request ports                  0.75          0.85          1.01
sequencer                      0.21          0.24          0.23
merge queues                   1.69          1.89          1.87
return crossbar                0.03          0.03          0.03
result buffer logic            1.00          1.12          1.14
reset control                  0.01          0.01          0.01
port and repair buffers        3.14          3.55          3.78
gates numbered by synthesis    2.32          2.30          2.73
gates added by timing repair   0.16          1.21          0.73
other logic                    0.00          0.00          0.00
total (Liberty)                31.89         36.71         37.48
=============================  ============  ============  ============

The bank SRAMs were two thirds of the slice's Liberty power. Each is accessed in about a
quarter of the cycles at full load, and its clock ran in all of them.

Measures
========

Each measure was judged against release 2.0 through the same stages, the same scripts and the
same window, by the sign-off power figure of the routed layout. One row is given per measure,
in mW.

===================================  =============  =============  =============  ========
Measure                              Slice,         Top with its   Estimate       Kept
                                     before, after  slices
===================================  =============  =============  =============  ========
Clock gate per bank SRAM             60.83, 45.19   288.96,        -14 a slice    yes
                                                    227.18
Result buffer clocks per port        not built      not built      under 1        no
Register reload enables              not built      not built      under 0.5      no
Stale buses and comparators          not built      not built      under 0.5      no
Tree, sizing and threshold recovery  not built      not built      under 1        no
===================================  =============  =============  =============  ========

The gate measure alone takes the slice 25.7 % and the top with its slices 21.4 % below release
2.0, against the 15 % aimed at. The bank SRAMs' Liberty power fell from 22.82 to 7.34 mW per
slice, 15.5 mW against the 14 mW estimated. The result buffers are written and read in nearly
every cycle at full load, the stage registers already sit behind their group gates, and the
stale-data and recovery measures reach standard cells of 11.3 mW in the slice, of which they
could save a few tenths of a milliwatt, so those were not built (plan, section 16.2). The gate
measure's first layouts were judged on sign-off power too: 45.4 mW per slice on a layout with
the mouth regions' leaves still outside their regions, whose drop read 0.358 % at a leaf under
the mouth region of lane 0, and 45.2 mW on the next, with 0.261 %.

The top's own power rose by 0.77 mW, to 46.40 mW: its clock tree, now of LVT buffers of x8
and up (plan, section 16.4), takes 0.45 mW more, and the request ports and synthesis' gates
0.6 mW more, while timing repair's gates take 0.48 mW less. The slice's standard cells fell by
0.16 mW.

Idle power
==========

The project's power check (``make checks``) takes the idle run's window (``+test=idle
+seed=4``, 2,436 to 5,436 ns) and the workload's uniform window from a simulation of the routed
netlists, at 1.000 ns from commit 1b05b38 on. Release 2.0's layouts (the rebuild above) were
checked with the same bench arguments given on the command line (``make GRADE=1g
check-power-src_slice check-power-src_top`` with ``CHECK_IDLE_RUN`` and ``CHECK_WORKLOAD_RUN``
set). The totals are Liberty power,
macros included, without the fixed macro figures, in mW.

==============================  ============  ============
Idle power, Liberty total       Release 2.0   Release 2.1
==============================  ============  ============
Slice                           1.376         1.271
Top's own                       23.263        23.507
Top with its four slices        28.767        28.591
Idle share of standard cells    slice 3.0 %,  slice 2.1 %,
                                top 8.2 %     top 9.4 %
==============================  ============  ============

The slice idles lower, since its SRAM gates close in idle too, and so does the top with its
slices. The top's own logic idles 0.24 mW higher (1.0 %): its clock tree of larger LVT buffers
takes 1.33 mW in idle against 1.08 mW. Release 2.1's figures are those of run ``release_5``;
an earlier layout of the top, before the abstract's pin columns were split by net, read 23.232
mW there.

Not run
=======

The drop of the top at full load in releases 1.1 and 2.0 is scaled, not measured.
