Sign-off runs on the closure layouts, run 3
===========================================

1. Runs
-------

The sign-off command was run whole on three layouts of this round, each in a clone of its
commit with the build copied, so that later layouts could not change the files under a
running check. The table lists the runs.

=================  =========================================  ==========  ===================
Run                Layout                                     Jobs, time  Verdict
=================  =========================================  ==========  ===================
``slice_3``        slice of commit ac15b8a                    4, 63 min   FAIL, on stale rows
                   (run ``route_src_slice_3``)                            and ``record`` only
``gatesim_top_1``  top of commit ac15b8a with the first RTL   4, ~25 min  FAIL, on the stale
                   change after freeze (``--only gatesim``)               row only
``slice_4``        slice of commit a86e35c (scan order by     5, 43 min   FAIL, on ``record``
                   clock gate, spare cells)                               only
``top_4``          top of commit a86e35c                      6, stopped  every check run
                                                              at ~30 min  passed
=================  =========================================  ==========  ===================

2. Slice
--------

Run ``slice_3`` passed every check that judges the layout. It failed on the rows of
``signoff/pending`` of the earlier layout, which no longer fail (setup, slew, shorts), and
on ``record``, whose figures were those of the first pass. Setup read +16.8 ps and hold
+8.4 ps.

Run ``slice_4``, on the slice that the release keeps, passed all 28 checks that apply but
``record``::

   PASS  slack        36 of 37 items passed
   PASS  drc          3 of 3 items passed, 2324 s
           note: the deck ran on 51 of the die's 255 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 2386 s
   PASS  mutants      2 of 2 items passed, 2587 s
   FAIL  record       18 of 23 items passed, 0 s
           fail cell_area_um2: 8789.2, recorded as 9761.1 (within 195)
   figures: ... power_mw=49.104 period_ns=1.111 setup_slack_ns=0.026623 hold_slack_ns=0.004223

The figures of both levels were then written to ``runs/signoff.csv`` by partial runs with
``--record`` (``bench``, ``size``, ``placement``, ``routing``, ``power``, ``slack``,
``constrained``, ``exceptions``) on the layouts of commit 26c61f6, whose slice is that of
run ``slice_4``.

3. Top
------

Run ``gatesim_top_1`` took the top's gate-level bench after the slice's assertions were
made to wait for a first reset. All 24 runs passed on the synthesized and the routed
netlist, where each had stopped at 3 ns from random starts in run ``signoff_2``.

Run ``top_4`` passed every check that it reached, among them ``crossings``, ``slack``
(42 of 42), ``routing``, ``lvs``, ``ir`` and ``gatesim``. It was stopped before ``drc``
and ``mutants``, because the project's clock report found the slices 41 to 51 ps late
against the top's registers on that layout (see run ``clocks_1``): the slice's insertion
had grown from 357 to 402 ps with the changes of that commit (scan order and spare cells;
which of them moved the tree was not isolated), and the top's tree still aimed at the
earlier figure. The top was laid out again with the slice's measured insertion.

A partial run on that layout with the slice's whole pin wire drawn as an exact obstruction
in the abstract (``--only routing,lvs,slack``) failed ``routing`` on 524 end-of-line
markers on M5 at the slices' pin edges. That abstract was taken back, so the release keeps
the abstract of run ``route_src_top_3``.

4. Not checked
--------------

- DRC ran on 51 of the 255 windows of the slice, as the command draws them.
- The release run (run ``release_1``) repeats every check from a clean checkout.
