Release 1.0, run 2
==================

1. Run
------

A clean checkout of commit ``5778ff4``, which holds the power figure of the top recorded
again after run ``release_1``, was built and signed off by the one command::

   make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release

The run took 84 minutes and ended with exit status 0. The pictures show the routed top and
slice of the run (``make picture``).

.. image:: release_2_src_top.png
   :width: 320

.. image:: release_2_src_slice.png
   :width: 320

The layouts, views and figures are those of run ``release_1``: every figure that the
sign-off command prints came out the same at both levels.

2. Verdicts
-----------

The table gives the verdict of each step.

======================================  ===================================================
Step                                    Verdict
======================================  ===================================================
``signoff run`` src_slice, --release    SIGNOFF PASS, 29 checks passed
``signoff run`` src_top, --release      SIGNOFF PASS, 30 checks passed
``make checks``                         0 of 14 checks failed
``make report-clocks``                  PASS at SS, TT and FF
``make handoff check-views``            views written, 0 of 6 view checks failed
======================================  ===================================================

The sign-off command closed both runs as follows::

   SIGNOFF PASS src_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS src_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures of section 3 of run ``release_1`` stand for this run.

3. Not checked
--------------

The limits of run ``release_1``, section 4, hold here too. ``signoff/pending`` keeps the row
of the project's floorplan check for lane 0, which the check reports as open.
