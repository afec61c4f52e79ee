Project checks, run 1
=====================

1. Run
------

The project's own checks cover the targets that the sign-off command does not measure, per
level: the approved cell list, the SLVT share, idle power, the floorplan, flat timing across
the hierarchy, a scan shift simulation and a four-state simulation. They are run by ``make
checks`` (``scripts/checks.mk``), which runs all fourteen, prints one ``CHECK`` line for each and
fails if any check fails or leaves no result. A missing input, a crash of a tool or a report
line that cannot be read counts as a failure.

The checks were run twice on the layouts of that time, with two threads, in about nine
minutes each:

- at 06:13, on the routed slice (``build/src_slice/final``) and the placed top
  (``build/src_top/pnr/7_detail_place.{v,def}``, no SPEF), given by ``CHECK_NETLIST_src_top``,
  ``CHECK_DEF_src_top`` and empty ``CHECK_SPEF_*_src_top``,
- at 06:36, on the routed slice and the routed top (``build/src_top/final``), with the default
  inputs.

Both layouts were made from the netlists synthesized at 03:05 (slice) and 03:16 (top). The
slice's starting utilization is measured against that slice netlist, which was given by
``CHECK_SLICE_SYNTH`` because ``build/src_slice/synth`` held a later one at the time.

2. Methods
----------

The table below states what each check measures and on which inputs. The limits are the
specification's, as the implementation plan, section 7, lists them.

==========  ==========================================================  ==============================
Check       Measurement                                                 Pass
==========  ==========================================================  ==============================
cells       Instances of the routed netlist whose cell is on the        no excluded instance
            excluded list (``build/cells/dont_use.txt``) or matches
            ``*x1p*_ASAP7_75t_*``. The report for the chip team, with
            each cell, its count and Vt flavour, is written to
            ``build/<level>/reports/cells.txt``.
slvt        SLVT instances over all standard-cell instances of the      at most 25%
            routed netlist. Taps, fill, decaps, SRAMs and slices are
            not counted.
power       Standard-cell power (total less macros) of the idle run     at most 15%, with at least
            over that of the workload run. Both runs of the bench       95% of pins annotated
            are simulated on the routed netlists of both levels. The
            nets of the top and of ``u_slice0`` are dumped, and power
            is reported at TT with the SS SPEF, over the windows that
            the bench prints (``idle_start_ns`` to ``idle_end_ns``,
            3,000 cycles, and ``uniform_start_ns`` to
            ``uniform_end_ns``, 8,000 cycles).
floorplan   ``scripts/check_floorplan.tcl`` on the final DEF, plus the  aspect 1:1 to 1:1.4, starting
            slice die aspect, the starting utilization (synthesized     utilization 54% within one
            cells and SRAMs over the core) and, at the top, the slice   point, no failure of
            outline against the slice's own die.                        check_floorplan
timing      Flat setup and hold in one session per mode (func, shift)   no negative slack
            and corner (SS, FF). The top reads every slice instance
            as the slice's routed netlist, with its SPEF by
            ``read_spef -path``.
scan        Shift simulation with ``scan_en`` and ``scan_mode`` high.   every chain shifts, and the
            Each chain gets its own PRBS31 stream, and its length is    lengths add up to the scan
            the lag at which the output follows the input, inverted     flip-flops of the netlist
            or not. At the top, chain 19 shifts on ``pclk`` at a third
            of the rate of ``clk``.
fourstate   Four-state simulation of the RTL top and of the routed      no X or Z on a control output
            netlists, with both resets, traffic on all four ports,      after reset has acted
            APB accesses with errors, a core reset in traffic and an
            APB reset in a transfer. Control outputs are sampled in
            the middle of every cycle of their clock from the sixth
            cycle of reset on.
==========  ==========================================================  ==============================

The routed netlists start the four-state run from X, since the cell models give their
flip-flops no initial value. The control outputs listed are
``reqP_ready``, ``resP_valid``, ``apb_pready`` and ``apb_pslverr`` at the top and
``crd_valid`` and ``ret_valid`` of all four slices at the slice level.

3. Results
----------

The table gives each check's figure and verdict on the routed levels (run of 06:36).

==========  ======================================================  ======================================================
Check       src_slice                                               src_top
==========  ======================================================  ======================================================
cells       PASS, 0 excluded of 223 cells used                      PASS, 0 excluded of 203 cells used
slvt        PASS, 3.71% (2,194 of 59,063)                           PASS, 8.76% (2,727 of 31,114)
power       PASS, 2.0% (0.177 mW idle, 8.789 mW workload)           FAIL, 17.3% (2.119 mW idle, 12.224 mW workload)
floorplan   PASS, die 151.09 x 164.43 um, aspect 1:1.088,           PASS, channels 10.800 um, slices 151.09 x 164.43 um,
            starting utilization 54.0%, placed 64.2%                spine rows 49.3% used
timing      PASS, setup WNS +26.8 ps, hold WNS +12.3 ps             PASS, setup WNS +33.1 ps, hold WNS +3.8 ps
scan        PASS, 4 chains of 3,034 to 3,035, 12,137 flip-flops     PASS, 20 chains, 53,556 flip-flops
fourstate   PASS, RTL and netlists 0 unknown of 284,016 samples     PASS, RTL and netlists 0 unknown of 48,642 samples
==========  ======================================================  ======================================================

The floorplan check of the flow counts the fill cells in the placed utilization (96.5% of the
slice core, 100% of the spine rows), because it is written for the placed DEF. The figure is
therefore taken again without the fill and decap cells, on the same basis, and judged
against the same 66%.

The flat timing per mode and corner is listed below (ps). Every driver had parasitics, and the
clocks were propagated.

=========  ======  ======  ========  ========  ========  ========
Level      Mode    Corner  WNS       TNS       Hold WNS  Hold TNS
=========  ======  ======  ========  ========  ========  ========
src_slice  func    SS      +26.8     0         +27.3     0
src_slice  func    FF      +134.3    0         +12.3     0
src_slice  shift   SS      +4333.2   0         +27.3     0
src_slice  shift   FF      +4632.6   0         +12.3     0
src_top    func    SS      +33.1     0         +3.8      0
src_top    func    FF      +258.5    0         +9.2      0
src_top    shift   SS      +413.5    0         +3.8      0
src_top    shift   FF      +705.6    0         +9.2      0
=========  ======  ======  ========  ========  ========  ========

The top misses the idle target. Its standard-cell power in the idle window is given below
against the workload window (mW), as the power report of the check gives it.

=============  ======  ========  ==================================================
Group          Idle    Workload  Note
=============  ======  ========  ==================================================
Sequential     0.860   3.659     idle: internal power of clock pins alone
Combinational  0.050   6.030
Clock          1.210   2.535     tree to the top's registers, the four slice clock
                                 pins and the result buffers' ``wclk`` and ``rclk``
Total          2.119   12.224
=============  ======  ========  ==================================================

The clock tree and the registers on the ungated clock use 2.07 mW while no update arrives.
The slices gate their clocks at their pins, but the top's tree up to those pins, the result
buffers' clock pins and the top's own registers keep switching. At placement, with no tree,
the top stood at 11.0%. The miss needs gates on the top's register groups and on the result
buffers' clocks, and it is left to the RTL and the clock tree.

The chains found by the simulation are listed below. A chain inverts where it holds an odd
number of the kit's scan flip-flops, whose only output is QN.

=========  ======  ========================================================
Chains     Length  Polarity
=========  ======  ========================================================
0, 1, 2    3,034   true
3          3,035   inverted
16         1,641   inverted (top, ``clk``)
17, 18     1,642   true (top, ``clk``)
19         83      inverted (top, ``pclk``)
=========  ======  ========================================================

At the top, chains 0 to 15 are the slice chains with no top flip-flop on them.

The run on the placed top differed in two checks. Flat timing failed hold by 13.3 ps on the
scan inputs, with ideal clocks and no parasitics, and idle power passed at 11.0%.

A third run at 07:00 took a later routing of the top (written at 06:55). Idle power failed
again at 17.5%, and flat timing failed hold at SS by 10.0 ps (TNS -19.0 ps) and at FF by
3.7 ps, on the request inputs into their port registers, for example::

    441.11 v input external delay
    457.02 v req1_index[2] (in)
    541.64 v g_port[1].u_port.g_slot[2].index_q[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     -9.99   slack (VIOLATED)

Setup held at +27.4 ps. The other checks passed, with figures close to those above (SLVT 7.62%).

4. Bad inputs
-------------

Every check was run once on an input made to fail, which was a copy in
``build/checks/bad`` (the real files were not edited). The table lists them.

==========  ==========  ==============================================  ========================================
Check       Level       Bad input                                       Result
==========  ==========  ==============================================  ========================================
cells       src_slice   routed netlist, one ``INVx1_ASAP7_75t_R``       FAIL, 1 excluded instance
                        renamed ``INVxp33_ASAP7_75t_R``
cells       src_slice   the same with ``NAND2x1p5_ASAP7_75t_R``         FAIL, 1 excluded instance
cells       src_top     placed netlist, one ``BUFx2`` renamed           FAIL, 1 excluded instance
                        ``AO322x2_ASAP7_75t_R``
slvt        src_slice   every RVT ``AO22x1``, ``OA222x2`` and           FAIL, 28.49%
                        ``INVx1`` renamed SLVT
slvt        src_top     every RVT ``AO221x1``, ``AO22x1`` and           FAIL, 32.02%
                        ``OA222x2`` renamed SLVT
power       both        the workload's dump and window given as the     FAIL, 100.0% at both levels
                        idle run's
floorplan   src_slice   final DEF with the die raised to 246.65 um      FAIL, aspect 1:1.632
floorplan   src_top     placed DEF with ``u_slice1`` and ``u_slice3``   FAIL, channels 16.200 um, two slices
                        moved 5.4 um east                               outside the die
timing      src_slice   both SPEF files with ``*C_UNIT 100 PF``         FAIL, setup WNS -68,886 ps
timing      src_top     both top SPEF files with ``*C_UNIT 100 PF``     FAIL, setup WNS -190,890 ps
scan        src_slice   routed netlist, one ``SI`` tied to 0            FAIL, chain 2 never shifts through
scan        src_top     placed netlist, one ``SI`` tied to 1            FAIL, chain 18 never shifts through
scan        src_top     placed netlist, one flip-flop of chain 19       FAIL, chain 19 of 82, 53,555 of 53,556
                        clocked by ``clk``                              flip-flops
fourstate   src_top     RTL with the reset of ``read_q`` in             FAIL, 10,096 unknown samples
                        ``src_result_buffer`` removed                   (``resP_valid`` X from 83.4 ns)
fourstate   src_slice   RTL with ``crd_valid`` in ``src_slice`` left    FAIL, 2,240 unknown samples
                        unassigned during reset
==========  ==========  ==============================================  ========================================

Removing only the reset of a bank queue's ``count`` did not reach ``crd_valid`` or
``ret_valid`` in the RTL simulation, so that copy passed. A power check on the placed slice
DEF with the activity of the routed netlist still found 98.3% of its pins annotated, so the
95% bound catches a dump of another netlist only where most net names differ.

A missing input ends as a failure too. With the top's SS SPEF named but absent, flat timing
printed ``FAIL a mode or corner gave no result``, and with the slice netlist absent, the scan
check printed ``FAIL could not run (exit 2): ERROR missing input``.

5. Not run or not checked
-------------------------

- The layouts were still changing during the runs. The slice's final files were written again
  at 06:45, after the second run, and were not checked again.
- The SS and FF SPEF files of both levels are the same file, since the platform has one set
  of extraction rules. The FF timing above therefore uses the SS wire values.
- Power uses TT Liberty with the SS parasitics, and the SRAMs' typical view. It is an estimate
  of the share, not of the power itself.
- The simulations have no delays. Shift timing is covered by the flat timing in the shift
  mode, not by the scan simulation.
- The four-state simulation ran one traffic seed.
