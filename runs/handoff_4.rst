Hand-off views, run 4
=====================

1. Run
------

The run looked for the cause of the two timing view faults of run ``release_4`` and removed
it. It worked on copies of the routed layouts of run ``release_4`` (1 GHz) and of release 1.1
(900 MHz). ``make handoff`` wrote the views of both grades and ``make
check-views-liberty-src_slice`` and ``check-views-liberty-src_top`` judged them, with two
threads, first with the flow of commit ``3108f7c`` and then with the fix. The views that the
old flow wrote came out byte for byte the same as those of run ``release_4``, and the check
gave its two faults again::

   CHECK liberty src_slice FAIL 8 faults, first: func SS hold: u_slice0/dsc_wdata[16] view 382.0 ps, flat 371.4 ps
   CHECK liberty src_top FAIL 1 faults, first: shift SS setup: req2_valid view 5070.6 ps, flat 5076.7 ps

Probes in the router's timer reported the worst path through each pin flat and through the
view, stage by stage, and wrote trial models. They were scripts outside the repository, and
their log lines are kept in ``tools/logs/handoff_4.txt``.

2. Cause
--------

2.1 Slice, ``dsc_wdata[16]``
............................

The worst hold path through ``u_slice2/dsc_wdata[16]`` runs from the top's register
``u_apb.dsc_wdata[16]`` through four buffers in the slice and the AND2x4 ``_52215_`` to
``u_descriptor_table.g_array[11].pir_time_q[0]``. Up to the pin both readings agree (777.0 ps,
slew 56 ps at SS), and the view holds exactly what the slice timed alone gives (hold 213.21 ps
at zero slews). Neither the pin load, the slews, the clock branch nor an exception differs.
Inside the slice one stage does: ``_52215_`` takes 20.0 ps in flat timing and 30.3 ps in the
slice alone. Both of its inputs carry the bit, B directly and A through ``remap7241``, an
AND2x4 of the bit and the slice's reset that repair put in. Flat timing times the two inputs
as switching together and takes 10.8 ps off the gate's falling delay, and the slice alone
does not.

In the probes the timer counted a gate's inputs as one signal only while every other signal
that reaches them was held, and it followed constants through registers. In the chip the
slice's reset comes from ``u_reset_ctrl.slice_rst_n[2]``, behind the synchroniser whose first
stage takes a tied 1, and in ``func`` mode (``scan_mode`` at 0) the router takes it as held.
The slice alone sees a free port. A wrapper that drove the slice's reset from a register with a
tied input gave the flat figure, one fed from a port did not, and flat timing without the joint
switching read 375.45 ps, the view's 375.41 ps. In ``shift`` mode the synchroniser is bypassed,
so flat timing keeps the reset free there and the view agreed.

2.2 Top, ``req2_valid``
.......................

In ``shift`` mode the worst setup path from ``req2_valid`` ends at ``u_sequencer.older[96]``
with 5,076.7 ps of slack, a setup of -109.73 ps at zero slews. The top timed in the session
that writes its view gives the same, but the model it writes holds -103.58 ps. The model
follows the path through the AND3x1 ``_44670_`` to ``u_sequencer.older[101]`` and reads its
rising B arc 8.2 ps slower than the timer. B and C of ``_44670_`` carry the request paths of
pipelines 2 and 1, each gated by the core reset register ``u_reset_ctrl.core_rst_n`` through a
repair cell (``remap24012`` and ``remap6962``). In ``shift`` mode that register follows
``rst_n`` through the synchroniser bypass, and the model writer times the two inputs as
switching together through it, where the timer follows each request's own last edge. Holding
``rst_n`` at 1, or the register's output at its released value, gave the timer's figure within
0.2 ps, and so did the timer's delay set on that one arc. In ``func`` mode the register is held
behind the synchroniser and the two readings agree.

3. Fix
------

The setup and hold checks of the data inputs also read a second model, written in the same
session with ``rst_n`` held at 1 by case analysis (``flow/handoff/timing.tcl``,
``flow/handoff/held_checks.py``). The clocks, the resets and the outputs keep the arcs of the
model with every port free, because holding the reset drops paths that flat timing times,
such as those from the synchroniser through the bypass to the ready outputs, which read 50.7 ps
optimistic in a trial that held the reset for every arc.

The slice's ``func`` checks take the larger of the free and the held table. A trial that took
the held tables alone moved up to 93 pins of a check by up to 2.6 ps towards optimism, since
case analysis also drops conditional arcs. The top's ``shift`` checks take the held tables
alone, as the free model carries the writer's term. The slice's ``shift`` views stay free:
holding them read ``dsc_wdata[16]`` 10.6 ps pessimistic there, where flat timing keeps the
reset free. The top's ``func`` views need no second model. A trial that wrote the top's
``shift`` view with every gate's inputs timed one by one also passed, but read up to 3.5 ps
optimistic.

4. Results
----------

The table gives the worst differences of the checks that moved in the 1 GHz grade, before and
after the fix, as the view's slack less the flat slack.

=========  =====  ======  ======  ================================  ================================
View       Mode   Corner  Check   Before                            After
=========  =====  ======  ======  ================================  ================================
src_slice  func   SS      hold    +10.6 ps ``dsc_wdata[16]``        +2.4 ps ``upd_operand[21]``
src_slice  func   FF      hold    +6.8 ps ``dsc_wdata[16]``         +2.4 ps ``upd_operand[21]``
src_top    shift  SS      setup   -6.1 ps ``req2_valid``            -0.9 ps ``scan_out[2]``
src_top    shift  SS      hold    -1.1 ps ``req2_valid``            -0.9 ps ``scan_out[15]``
src_top    shift  FF      hold    -2.7 ps ``req2_valid``            -0.5 ps ``scan_out[3]``
=========  =====  ======  ======  ================================  ================================

The other checks kept their worst differences, within +2.4 and -1.6 ps outside the ``ret_pop``
loop and down to -19.9 ps on it. Both checks passed after the fix::

   CHECK liberty src_slice PASS worst difference -19.9 ps at u_slice1/ret_pop[3] (func SS hold), tolerance +5/-5 ps (-40 on the ret_pop loop)
   CHECK liberty src_top PASS worst difference +1.0 ps at apb_prdata[1] (func SS setup), tolerance +5/-5 ps (-40 on the ret_pop loop); 2 exception ports not compared

At ``dsc_wdata[16]`` the four slices now read 0.1 ps above flat timing at SS and 0.1 to 0.2 ps
at FF, and ``req2_valid`` equals flat timing at both corners. Every other pin of the slice
that moved came closer to flat timing, and at the top only ``req2_index[0]`` moved, from 0.0
to +0.1 ps at FF. In the 900 MHz grade only the slice's ``func`` hold checks moved, all
towards flat timing: the worst optimistic difference fell from +4.7 to +2.1 ps at SS
(``dsc_write`` to -0.1 ps) and from +2.4 to +0.6 ps at FF (``dsc_valid`` to 0.0 ps), and both
levels passed as before.

The bad inputs ``liberty_slice_reset_free`` and ``liberty_top_shift_reset_free`` write the two
views with the reset free, and the check caught both with the faults of run ``release_4``.
``liberty_driving_cell`` now writes its views from the grade's own SDC (it read the 900 MHz
file in the 1 GHz grade) and stays a listed miss. The slice's ``func`` SS view written with
the drivers came out byte for byte the same as without them. The logs show each view written
in a session of its own, with the libraries and parasitics of its corner alone.

5. Not checked
--------------

- Only the timing view check and the three bad inputs above ran. The abstract and cell checks,
  the other bad inputs and sign-off were not run, because the layouts, the LEF and the
  netlists did not change.
- The TT views were written but, as always, not compared.
- The views that run ``release_4`` handed off still carry both faults. The views of release
  1.1 written now differ from those handed off in the slice's ``func`` hold checks.
- Which view needs the second model, and by which rule, was found on these two sets of layouts.
  Another layout may need another choice, which the view check will show.
