Slice hold buffers and scan order, run 1
========================================

1. Run
------

Hold repair added 8,646 buffers to the slice by global route in the flow of commit ac15b8a,
about one for each flip-flop. The slice was taken from the frozen netlist to
``10_global_route`` at 3 threads twice: once with the chain order of that commit (old order) and once with
the chains ordered by clock gate (gate order, commit cbf8530). The old order gave the same
figures as the run of commit ac15b8a at 8 threads. Both
were counted with ``scripts/report_hold_buffers.tcl`` after ``9_repair_timing`` and
``10_global_route``.

The report takes the buffers that hold repair names ``holdN`` and sorts them by the loads
at the end of their repeater trees. A buffer that reaches an SRAM pin counts as an SRAM
input buffer, one whose loads are all scan inputs sits on a scan link, and all others are
functional. Power is that of the full-load window of the bench (``+test=workload
+seed=1``, 3,199.5 to 12,087.5 ns), as the power check takes it, at TT with wires
estimated from the placement. The window was simulated once on the synthesized slice
netlist in all four slices with the top's RTL, so the nets that layout adds (repair and
hold buffers) take the activity propagated from the nets they drive from.

2. Cause
--------

A scan link runs from a flop's QN to the next flop's SI with no logic between. Hold is
timed on SI in the functional mode too, with 10 ps of uncertainty and the repair's 15 ps
margin. A link inside one clock branch meets that at FF without help (clock to QN about
39 ps against a hold time of 4 to 8 ps), but a skew of more than about 8 ps between two
branches, after pessimism removal, takes a buffer. The old order ran a
serpentine over all flops, so neighbouring entries of different queues, each behind a gate
of its own, alternated along the chain. Only 2,439 of 11,283 links had both flops behind
one gate. Of the other 8,844, 73% took a buffer at global route, against 4% of the links
inside one gate.

The stitch now groups the flops of each chain's clock by the clock gate above them (185
gates in the slice), visits the gates along a serpentine of their centres and chains each
gate's flops nearest first from where the previous gate ended. The order is then cut into
equal chains as before. Each chain starts next to its ``scan_in`` and ends on the flop
nearest its ``scan_out`` that is no first synchronizer stage and drives no output port.
The chains keep their lengths of 2,821 to 2,822 and cross 38 to 58 gate boundaries each.

3. Results
----------

The table compares both runs at global route. Shares are of the standard cells (taps and
fill left out) and of their full-load power, with wires estimated from the placement.

=====================================  ======================  ======================
Figure                                 old order               gate order
=====================================  ======================  ======================
Hold buffers after 9_repair_timing     7,171                   1,148
Hold buffers added at 10_global_route  1,476                   452
Hold buffers, scan links               7,424                   451
Hold buffers, SRAM inputs              262                     122
Hold buffers, functional paths         960                     1,027
Hold buffers, all                      8,646 (14.9% of cells)  1,600 (3.1% of cells)
Hold buffer area                       683.4 µm² (7.3%)        131.1 µm² (1.5%)
Hold buffer power, full load           0.176 mW (2.0%)         0.105 mW (1.2%)
Standard cells, full-load power        57,915, 8.80 mW         51,546, 8.68 mW
Links with both flops on one gate      2,439 of 11,283         11,095 of 11,283
Mean link length                       2.4 µm                  3.6 µm
WNS at SS, 7_detail_place              -45.9 ps                -21.0 ps
WNS at SS, 10_global_route             +0.6 ps                 +5.7 ps
Hold WNS at FF / SS, 10_global_route   +15.0 / +25.7 ps        +15.0 / +33.3 ps
=====================================  ======================  ======================

The report of the gate order at global route reads as follows::

   class         buffers   cells%   area_um2    area%   power_mW   power%
   scan              451     0.87       33.8     0.38     0.0103     0.12
   sram              122     0.24        9.2     0.10     0.0045     0.05
   partition           0     0.00        0.0     0.00     0.0000     0.00
   functional       1027     1.99       88.1     1.00     0.0900     1.04
   total            1600     3.10      131.1     1.49     0.1048     1.21

   scan links                links   buffered    buffers    mean_um
   same clock gate           11095        310        314        3.5
   other clock gate            188        114        138        9.7

The scan buffers toggle only when their flop changes, and most flops hold their value under
their gates, so they drew about 1% of the full-load power before the change. The remaining
hold buffers are mostly functional, where a register feeds one behind another gate with
little logic between. The placement figure is noisy (it moved by 28 ps when only the spare
cells were added), while the figure at global route lies within a few picoseconds.

The flow of commit c9a1089 (gate order and spare cells) was then routed in detail, filled
and finished at 3 threads, against the routed slice of commit ac15b8a. Power here reads
the extracted parasitics of each layout.

=====================================  ========================  ========================
Routed slice                           ac15b8a                   c9a1089
=====================================  ========================  ========================
WNS at SS                              +15.2 ps                  +16.9 ps
Hold WNS at SS / FF                    +10.1 / +11.5 ps          +13.9 / +13.6 ps
Router markers                         0                         0
Hold buffers (scan, SRAM, functional)  8,646 (7,424, 262, 960)   1,580 (515, 233, 832)
Hold buffers, share of cells           14.9%                     3.1%
Hold buffer power, full load           0.176 mW (2.0%)           0.100 mW (1.1%)
Standard cells, full-load power        57,915, 8.90 mW           51,441, 8.84 mW
=====================================  ========================  ========================

Sign-off's slack, electrical and clocks checks were run on this routed slice. They gave
setup +26.6 ps and hold +4.2 ps (SS) and +9.7 ps (FF), and the clocks check passed 10 of
10 items. Slack and electrical failed only on seven rows of ``signoff/pending`` that no
longer fail here (the six slew rows and ``slack:setup/func/SS``)::

   PASS  clocks       10 of 10 items passed, 2400 s
   FAIL  electrical   13 of 19 items passed, 593 s
   FAIL  slack        36 of 37 items passed, 594 s
   figures: period_ns=1.111 setup_slack_ns=0.026623 hold_slack_ns=0.004223

The top was taken to ``10_global_route`` on the slice views of commit ac15b8a with both
orders, in the same way. Its chains hold 6,094 flops, and no activity of the top was dumped,
so its power share was not measured.

=====================================  ======================  ======================
Top at global route                    old order               gate order and spares
=====================================  ======================  ======================
Hold buffers, scan links               3,991                   98
Hold buffers, SRAM inputs              263                     253
Hold buffers, functional paths         1,811                   1,951
Hold buffers, all                      6,065 (15.7% of cells)  2,302 (6.6% of cells)
WNS at SS, 7_detail_place              +29.3 ps                -58.4 ps
WNS at SS, 10_global_route             +15.9 ps                +13.8 ps
Hold WNS at FF, 10_global_route        +11.2 ps                +11.3 ps
=====================================  ======================  ======================

The placed miss at the top lies on the same path in both runs (``g_port[0]`` head slot to
an entry of slice 0's merge queue), 29.3 ps met with the old order, and repair closes it by
global route.

4. Checks
---------

The floorplan check passed all four chains and the scan coverage on the placement of both
runs, and the scan shift simulation (``check_scan.py`` on ``7_detail_place.v`` of run
``spares_1``, which adds spare cells) shifted all four chains, 11,319 flops. Two rows of
the floorplan check fail in both runs for reasons outside this change:
``settings.utilization`` (the floorplan no longer sets a starting utilization) and
``macro.far_edge`` (the upper SRAMs stand 2 µm below the core's top edge since commit
ac15b8a).

5. Not run or not checked
-------------------------

- Of sign-off, only slack, electrical and clocks were run on the routed slice.
- The shift mode was not timed. Its hold on SI equals the functional one, since both
  modes run on the same tree, but the longer links (3.6 against 2.4 µm on average) were
  not timed at 100 MHz.
- The activity comes from the synthesized netlist. 128,155 pins were annotated from the
  dump and 88,254 took propagated activity in the gate order.
- The top was placed on the older slice views, was not routed in detail, and its power
  share was not measured.
