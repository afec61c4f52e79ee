Hand-off views, run 3
=====================

1. Run
------

The run asked how the derates of the top's SDC act on the timing views, and what an
integrator must do with them. It worked on a copy of the build folder of run ``release_2``,
whose views are those of run ``release_1``, with the views and layouts kept as built. ``make
-n handoff`` found nothing to rebuild. The steps were as follows.

- ``make check-views`` on the views as handed off, with the default two threads (5 minutes).
- Probes in the router's timer, in the same set-up as the view check's session at the top
  (the top's routed netlist and parasitics, the slice's ``func`` view at SS, the top's
  hand-off SDC): slack at four slice pins (``u_slice0/ret_valid[0]``, ``u_slice0/dsc_valid``,
  ``u_slice0/ret_pop[1]``, ``u_slice1/crd_valid[0]``) as handed off, and with
  ``set_timing_derate -cell_delay`` or ``-cell_check`` set again on ``[get_lib_cells
  */src_slice]`` or on ``[get_cells u_slice*]``. The same probe on the flat top.
- The views of both levels, both modes and the three corners written once more by
  ``flow/handoff/timing.tcl`` from the SDC without its ``set_timing_derate`` lines, and
  compared table by table with the hand-off views. Written again with the derates, the
  slice's ``func`` SS view came out byte for byte the same as the hand-off view.
- The slice's routed netlist timed alone, with and without the derates, for the delay from
  ``clk`` to ``ret_valid[0]``.
- ``make check-views-cases`` with two new cases, ``liberty_slice_not_derated`` and
  ``liberty_top_not_derated``, which give the view's session
  ``set_timing_derate -cell_delay 1.0`` on the view's cell through ``HANDOFF_VIEW_SDC``.
  It was run once before and once after the two fixes of section 3 (12 and 17 minutes).

The probes were scripts outside the repository. Their figures are quoted below.

2. Results
----------

2.1 Which arcs hold the derates
...............................

The model writer keeps the SDC's derates in the checks of a view and leaves its delays
underated. The comparison of the views written with and without the derates gave the same
pattern in all 12 pairs. The slice's ``func`` SS view is listed below. The differences are the
hand-off view's values less those of the view written without the derates.

=========================  ======  =======  ==================
Timing type                Tables  Changed  Difference
=========================  ======  =======  ==================
``setup_rising``           370     370      +3.5 to +50.3 ps
``hold_rising``            370     370      +23.7 to +38.6 ps
``minimum_period``         2       2        +63.6 ps
``min_pulse_width``        2       2        +27.7 to +44.8 ps
``rising_edge``            2,656   0        0
``min_clock_tree_path``,   4       0        0
``max_clock_tree_path``
=========================  ======  =======  ==================

At the top the tables of the eight ``combinational`` arcs (``rst_n`` to ``reqP_ready``) did not
change either. The ``rising_edge`` count holds the delay and transition tables of the late and
the early groups. The slice timed alone gave a delay from ``clk`` to ``ret_valid[0]`` of
544.97 ps late and 510.13 ps early without the derates, which the view's tables hold (545.45
and 510.13 ps at their first index), and 572.22 and 484.63 ps with them.

2.2 How the top's derates act on the view
.........................................

The probe gave the setup slacks below. The last two columns add the derate named to the
hand-off set-up. Hold moved in the same way.

==========================  =========  ==========  ===============  ===================
Pin                         Flat       Handed off  Slice cell       Slice cell
                                                   -cell_delay 1.0  -cell_check 1.2/0.8
==========================  =========  ==========  ===============  ===================
``u_slice0/ret_valid[0]``   192.99 ps  191.64 ps   221.00 ps        183.58 ps
``u_slice0/dsc_valid``      350.66 ps  350.72 ps   350.72 ps        346.19 ps
``u_slice0/ret_pop[1]``     276.94 ps  276.36 ps   304.00 ps        263.02 ps
``u_slice1/crd_valid[0]``   440.46 ps  439.24 ps   471.58 ps        439.24 ps
==========================  =========  ==========  ===============  ===================

The top's global ``-cell_delay`` derate acts on the slice's clock-to-output arcs, and a
``-cell_delay`` on the slice cell leaves its setup and hold checks (``dsc_valid``) untouched.
``-cell_check`` on the slice cell moves the checks (hold at ``dsc_valid`` from 286.66 to
347.68 ps). The lib-cell form and the instance form gave the same figures in the view's
session. In flat timing the lib-cell form matched no cell, with a warning, and changed nothing, while
the instance form derated every cell inside the slices.
A derate of 1.05 and 0.95 set again on the slice cell gave exactly the handed-off figures, so
the global derate already reaches it once and does not reach it twice.

The top's SDC thus derates each delay of the slice view once, through its global derate, and
each check once, through the view. It does not derate the slice cell twice, and the
constraints need no change. The top's sign-off reads the same SDC with the slice views of the
layout step. It was not run here.

2.3 View check, right and wrong choice
......................................

The check on the views as handed off passed with the figures of run ``handoff_2``::

   CHECK liberty src_slice PASS worst difference -12.4 ps at u_slice3/ret_pop[1] (shift SS setup), tolerance +5/-5 ps (-40 on the ret_pop loop)
   CHECK liberty src_top PASS worst difference -1.2 ps at scan_out[9] (func SS hold), tolerance +5/-5 ps (-40 on the ret_pop loop); 2 exception ports not compared

With the view's cell left out of the cell derate it failed at both levels::

   CHECK liberty src_slice FAIL 9920 faults, first: func SS setup: u_slice0/crd_valid[0] view 319.1 ps, flat 288.3 ps; worst difference +33.2 ps at u_slice0/dsc_rdata[5] (shift SS setup), ...
   CHECK liberty src_top FAIL 2576 faults, first: func SS setup: apb_prdata[0] view 4576.9 ps, flat 4557.3 ps; worst difference +46.8 ps at res2_valid (shift SS setup), ...

The table gives the worst difference of each level, corner and check over both modes, as the
view's slack less the flat slack.

=========  ======  ======  ==================================  ==================================
View       Corner  Check   Derated, as handed off              Cell left out of the derate
=========  ======  ======  ==================================  ==================================
src_slice  SS      setup   -12.4 ps ``u_slice3/ret_pop[1]``    +33.2 ps ``u_slice0/dsc_rdata[5]``
src_slice  SS      hold    +4.7 ps ``u_slice2/dsc_write``      +32.6 ps ``u_slice0/crd_valid[6]``
src_slice  FF      setup   -4.9 ps ``u_slice3/ret_pop[1]``     +17.5 ps ``u_slice0/dsc_rdata[5]``
src_slice  FF      hold    +2.4 ps ``u_slice3/dsc_valid``      +17.0 ps ``u_slice3/crd_valid[0]``
src_top    SS      setup   -1.2 ps ``req1_ready``              +46.8 ps ``res2_valid``
src_top    SS      hold    -1.2 ps ``scan_out[9]``             +45.1 ps ``res2_valid``
src_top    FF      setup   -0.8 ps ``scan_out[0]``             +26.6 ps ``res2_valid``
src_top    FF      hold    -0.7 ps ``scan_out[9]``             +25.9 ps ``res2_valid``
=========  ======  ======  ==================================  ==================================

With the slice cell left out, the worst setup slack through a slice pin at SS in ``func``
reads 145.9 ps, against 125.4 ps flat and 124.5 ps as handed off. No difference of the wrong
choice lay below -0.4 ps, so every fault is an optimistic one.

In flat timing of the top at SS in ``func``, the worst path through each output pin of the
four slices and through each output port starts at a flip-flop or a port, and none at an
SRAM or a result buffer.

3. Found on the way
-------------------

The case ``liberty_driving_cell`` writes its views with ``HANDOFF_DIR`` set to its own copy, in
which every view is a symbolic link to the hand-off file. In the first run of the cases, and in
a ``make -n check-views-cases`` before it, its sessions wrote the clock files
``src_slice_clocks_MODE_CORNER.txt`` of SS and FF through those links, so four clock files of
the hand-off views took the figures of the SDC with its drivers, and the next ``make handoff``
wrote the slice's manifest again. The case now removes the links first. The four files and the
manifest of this build were copied back from the release build, and ``sha256sum -c`` on both
manifests passed afterwards.

The cases ``lef_pin_layer`` and ``lef_pin_moved`` stopped the abstract check with an
``IndexError`` since the check took pin extensions, so they counted as failed
(``FAIL lef_pin_layer: CHECK lef src_slice FAIL could not run``). A pin off its place had all
its shapes taken as extensions and none left for the GDS. Such a pin now keeps its shapes, and
both cases were caught::

   PASS lef_pin_layer: CHECK lef src_slice FAIL 6 faults, first: pin clk: LEF M4 (146.256, 0.0, 146.28, 0.084) against DEF M5 (146.256, 0.0, 146.28, 0.084) (2 and 1 shapes)
   PASS lef_pin_moved: CHECK lef src_slice FAIL 5 faults, first: pin ret_pop[0]: LEF M5 (68.976, 0.0, 69.0, 0.084) against DEF M5 (68.88, 0.0, 68.904, 0.084) (1 and 1 shapes)

``make check-views`` on the views as handed off gave the same six results after the change,
and the second run of ``make check-views-cases`` ended as follows, with every existing case of
the timing check still caught::

   1 listed misses
   10 passed, 0 failed

The hand-off clock files kept their contents and times through that run.

``make -n check-views-cases`` runs the case scripts, because the target's loop holds
``$(MAKE)``, and only the checks inside it are left out. It must not be used to preview the
target.

A probe in OpenSTA (``sta``) on the same files moved the slacks by the same amounts when the
slice cell was left out of the cell derate (+29.4 ps of setup at ``u_slice0/ret_valid[0]``).
Some of its slacks differ from the router's (hold at ``u_slice0/ret_valid[0]`` 247.8 against
190.0 ps), which was not followed up.

4. Not done
-----------

The TT views were compared with views written without the derates but were not timed against
flat timing. Only the worst path through each boundary pin is compared, and the starting
points were read at SS in ``func`` only. The chip's other derate forms (``-clock``, ``-data``,
``-rise``, ``-fall``) were not tried, and another timer only by the probe of section 3.
Sign-off was not run.
