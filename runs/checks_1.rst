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

This run took the routed slice (``build/src_slice/final``, written at 06:12 from the slice
netlist of 03:05) and, since the top was not yet routed, the placed top
(``build/src_top/pnr/7_detail_place.{v,def}``, 06:13), with these overrides::

    make checks CHECK_NETLIST_src_top=build/src_top/pnr/7_detail_place.v \
                CHECK_DEF_src_top=build/src_top/pnr/7_detail_place.def \
                CHECK_SPEF_SS_src_top= CHECK_SPEF_FF_src_top= \
                CHECK_SLICE_SYNTH=<the slice netlist of 03:05>

The slice's starting utilization is measured against the synthesized netlist that its
floorplan was made from, which at the time of the run was a saved copy of the 03:05 netlist.
Two threads were used throughout. The whole run took about nine minutes.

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

The table gives each check's figure and verdict.

==========  ======================================================  ======================================================
Check       src_slice (routed)                                      src_top (placed)
==========  ======================================================  ======================================================
cells       PASS, 0 excluded of 223 cells used                      PASS, 0 excluded of 162 cells used
slvt        PASS, 3.71% (2,194 of 59,063)                           PASS, 3.19% (798 of 25,052)
power       PASS, 2.0% (0.177 mW idle, 8.789 mW workload)           PASS, 11.0% (0.932 mW idle, 8.491 mW workload),
                                                                    wires estimated from placement, no clock tree
floorplan   PASS, die 151.09 x 164.43 um, aspect 1:1.088,           PASS, channels 10.800 um, slices 151.09 x 164.43 um,
            starting utilization 54.0%                              30 of 30 placement checks
timing      PASS, setup WNS +26.8 ps, hold WNS +12.3 ps             FAIL, setup WNS +116.2 ps, hold WNS -13.3 ps,
                                                                    no parasitics, ideal clocks
scan        PASS, 4 chains of 3,034 to 3,035, 12,137 flip-flops     PASS, 20 chains, 53,556 flip-flops
fourstate   PASS, RTL and netlists 0 unknown of 284,016 samples     PASS, RTL and netlists 0 unknown of 48,642 samples
==========  ======================================================  ======================================================

The flat timing of the slice, per mode and corner, is listed below (ps).

======  ======  ========  ========  ========  ========
Mode    Corner  WNS       TNS       Hold WNS  Hold TNS
======  ======  ========  ========  ========  ========
func    SS      +26.8     0         +27.3     0
func    FF      +134.3    0         +12.3     0
shift   SS      +4333.2   0         +27.3     0
shift   FF      +4632.6   0         +12.3     0
======  ======  ========  ========  ========  ========

The top fails hold by 12.3 ps at SS and 13.3 ps at FF on the scan inputs (``scan_in`` to the
first flip-flop's ``SI``, with a minimum input delay of 0 and ideal clocks). Without a clock
tree and parasitics this figure says little, and the check is run again on the routed top.

At the top in the idle window, 0.90 mW of the 0.93 mW is the internal power of flip-flops
whose clock pins keep toggling, with no switching of their data. The top's own register
groups are therefore clocked while idle, and the clock tree still to come will add to this.
The idle share of 11.0% leaves little room against 15%.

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
timing      src_top     the placed top itself (section 3)               FAIL, hold WNS -13.3 ps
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

5. Not run or not checked
-------------------------

- The top was checked at placement only. Its flat timing had no parasitics and ideal clocks,
  and its power had no clock tree and estimated wires.
- The slice's SS and FF SPEF files are the same file, since the platform has one set of
  extraction rules. The FF timing above therefore uses the SS wire values.
- Power uses TT Liberty with the SS parasitics, and the SRAMs' typical view. It is an estimate
  of the share, not of the power itself.
- The simulations have no delays. Shift timing is covered by the flat timing in the shift
  mode, not by the scan simulation.
- The four-state simulation ran one traffic seed.
