Clock balance of the 1 GHz top, run 2
=====================================

1. Run
------

The clock report of run ``release_4`` failed at SS: the mean over all registers lay 16.6 ps
ahead of the top's own mean, against 10 ps, and ``u_slice0`` 25.3 ps against 25 ps. This run
finds the cause and changes the top's tree stage so that the report passes at SS, TT and
FF.

The run started from the placed database of the 1 GHz top of run ``release_4``
(``7_detail_place.odb``) and the slice's routed layout and views of the same run, in its own
clone with 4 threads. Each tree was judged on the placement estimates in one session that
loads SS and FF, by the top's register mean, each slice's pin arrival plus the insertion of
its view at that corner, and the mean over all registers (4 × 11,949 slice registers and
6,017 at the top). Four layouts were carried from the tree to the GDS and read by ``make
report-clocks GRADE=1g``. The session scripts were kept in the clone's build folder and are
not part of the project.

2. Cause
--------

The top holds its registers about 330 ps behind the slice clock pins at SS, so that they
meet the slices' own insertion. From the whole clock buffer list the tree builder did this
with chains of small buffers (BUFx2 to BUFx8, RVT and LVT), whose stages slow 1.9 to 2.1
times from FF to SS. A slice's own tree is made of large LVT buffers on long M5 wires behind
its root gate and slows 1.60 times. The table gives the parts of the
clock path on the placement estimates (ps), with the tree of run ``release_4`` and with the
tree of this run.

=====================================  ==============  ==============  ==============
Part                                   SS              FF              SS / FF
=====================================  ==============  ==============  ==============
Top registers, mean, ``release_4``     564.5           319.1           1.77
Slice pins, mean, ``release_4``        216.3           125.1           1.73
Slice inside (views' insertion)        330.8           206.7           1.60
Top registers, mean, this run          525.5           320.1           1.64
Slice pins, mean, this run             194.6           113.4           1.72
=====================================  ==============  ==============  ==============

A slice's offset from the top changes from SS to FF by the top's change less that of the
pin and of the inside. With the tree of run ``release_4`` that is 245.4 − 91.2 − 124.1 =
30.1 ps, and the routed slices drifted 28.8 to 29.4 ps later against the top. No offset fits
that into the 20 ps that the limit of 10 ps on the mean over all registers leaves. The
offsets of 2, 6 and 12 ps tried before could not close it.

A second effect hid the aim. The result buffers are hung on the tree after the slice pins
are aimed, and their buffers load the tree nets. In run ``release_4`` this moved the top's
register mean at SS from 538.5 ps, when the pins had been aimed, to 564.5 ps.

3. Tree buffers
---------------

Each buffer list below was tried in the tree stage as it stood (pins aimed at SS, offset 6
ps), so the means carry the steps of that aim, and the drift (the FF mean less the SS mean)
is the figure to compare. The table gives the tree's buffers, the area of all clock buffers,
the clock power at SS with the default activity, and the mean over all registers against the
top's (ps).

============================  =======  ==========  ===========  =================  =========
Buffer list                   Tree     Area        Clock        Mean, SS / FF      Drift
                              buffers  (µm²)       power (mW)
============================  =======  ==========  ===========  =================  =========
all approved (``release_4``)  880      128.3       3.98         −15.5 / +11.3      +26.8
LVT, x2 to x24                843      125.7       3.98         −13.2 / +8.5       +21.7
LVT, x12f, x16f and x24       746      206.8       5.33         −1.4 / −3.6        −2.2
LVT, x8 to x24 (kept)         793      165.2       4.70         −0.8 / −0.6        +0.2
============================  =======  ==========  ===========  =================  =========

An LVT list with the small sizes helps little, because a loaded small cell slows almost as
much as an RVT one. The list from x8 up matches the slices' scaling with 41.6 µm² and 0.63 mW
less than the largest three. The whole top reads 57.7 mW at SS with the old tree and 58.4 mW
with the kept one.

4. Aim at both corners
----------------------

The tree stage of the 1 GHz top now loads SS and FF. For each slice pin it keeps the tree
net and buffer size whose worse corner misses the aim least, and it aims the pins once more
after the result buffers are hung. The 900 MHz top still aims at SS alone, and the tree
databases of the 900 MHz top and of the 1 GHz slice came out byte for byte as before. The
table gives the four routed layouts by their offset, with the mean over all registers on the
placement estimate and in the report, the worst slice, and the final setup and hold of the
flow (ps).

==========  ===============  ========================  ===========  ===============
Offset      Estimate,        Report, SS / TT / FF      Worst slice  Final setup /
            SS / FF                                                 hold
==========  ===============  ========================  ===========  ===============
+6, before  −15.5 / +11.3    −16.6 / −0.6 / +9.2       −25.3 (SS)   +11.6 / +11.4
+2          +1.8 / +1.2      +7.3 / +5.1 / +3.7        +12.5 (SS)   +2.5 / +8.7
+1          +1.0 / +0.9      −4.4 / −5.2 / −5.7        −10.5 (FF)   −4.9 / +12.6
−4          −1.4 / −0.8      −7.5 / −7.9 / −8.0        −11.7 (FF)   +9.4 / +12.2
−2 (kept)   −0.1 / −0.1      −1.6 / −3.0 / −3.6        −9.1 (FF)    +16.7 / +10.6
==========  ===============  ========================  ===========  ===============

Routing moved the mean over all registers by −1.7 ps at SS and −3.4 ps at FF on average
against the estimate, scattered by up to 7 ps about that from one layout to the next. The
slices' insides read 336.5 to 339.4 ps at SS and 210.0 to 211.2 ps at FF in the report, against
330.8 and 206.7 ps in their views. At an offset of +1 ps the paths from ``u_slice2`` into
``g_result[2]`` missed setup by 4.9 ps, because the slices no longer arrive early at SS, as
they did in run ``release_4``. The offset of −2 ps is kept.

5. Result
---------

The table gives the report of run ``release_4`` and of the kept layout (ps): the top's
register mean, each slice's offset and the mean over all registers against the top's.

======  ======  ========  ==============================  =============
Corner  Run     Top mean  Slice offsets, 0 to 3           All registers
======  ======  ========  ==============================  =============
SS      before  555.3     −25.3, −15.7, −21.9, −12.0      −16.6 (fail)
SS      after   531.7     −3.0, −1.9, +5.0, −7.2          −1.6
TT      before  399.9     −7.0, +2.4, −3.9, +5.7          −0.6
TT      after   398.2     −2.9, −3.7, +1.4, −8.5          −3.0
FF      before  313.3     +4.1, +13.6, +7.1, +16.8        +9.2
FF      after   324.1     −2.3, −4.5, −0.4, −9.1          −3.6
======  ======  ========  ==============================  =============

After the tree, on the placement estimates with the port budgets counted from the mean,
setup at SS read −134.2 ps and hold −104.6 ps at SS and −68.9 ps at FF, against −151.7,
−99.4 and −62.1 ps with the tree of run ``release_4``. Repair left −7.7 ps of setup at SS
(−40.7 ps before), and the final stage read +16.7 ps of setup at SS and +10.6 ps of hold at
FF. The result buffers' leads came to 40.9 to 76.0 ps at SS in the tree stage and 42.0 ps at
FF in the report.

The table compares the checks that were run on the new layout with run ``release_4``. Flat
timing is ``make check-timing-src_top``, with the slices' routed netlists and SPEF. Sign-off
was run with ``--only slack,clocks,electrical``, and all three checks passed.

=================================  ====================  ====================
Check                              ``release_4``         This run
=================================  ====================  ====================
Sign-off setup at SS, hold at FF   +12.1 / +11.3 ps      +21.2 / +10.5 ps
Flat setup and hold                +11.9 / +7.1 ps       +12.4 / +10.6 ps
Idle power share of the top        9.0 %                 9.2 %
SLVT share of the top              13.3 %                10.8 %
=================================  ====================  ====================

The stage's guards were each seen to stop it once: a buffer outside the approved clock
list in ``clock_tree_buffers``, and an aiming corner that the session did not load.

6. Not done
-----------

- Of sign-off only the slack, clocks and electrical checks were run, and of ``make checks``
  only flat timing, power, the SLVT share and the cell list of the top.
- The slices' views were not rebuilt. Their insertion still comes from run ``release_4``.
- On the mean over all registers the routed layout lands up to 7 ps from the average shift
  of its estimate, and the offset was chosen on four layouts. No aim on the routed wires was
  tried.
- The tree stage's own printed slack counts the port budgets from the ideal clock and is not
  comparable with the figures above.
