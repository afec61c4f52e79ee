====
Runs
====

1. Run table
============

Every run that decided something has a record in this folder. The table lists them in the
order they were made. Timing is at SS with the functional constraints. Before the clock
tree the clocks are ideal and the wires are estimated, so hold is given only where the
record states it, and routing figures (overflow after global route, DRC markers) do not
exist yet. Overflow here is the global placer's density overflow.

=========================  ==========================  ===========  ======  ==========  =========  ======  ==================================
Run                        Stage reached               WNS          TNS     Hold WNS    Overflow   DRC     Area
=========================  ==========================  ===========  ======  ==========  =========  ======  ==================================
``synthesis_first``        synthesis, both levels      0 ps slice,  0       not timed   n/a        n/a     slice 13,055 um2, top 4,280 um2
                                                       +1 ps top                                           (cells and macros)
``synthesis_clock_gates``  synthesis, slice            +22 ps       0       not timed   n/a        n/a     slice 11,721 um2 (cells and
                                                                                                           macros)
``place_src_slice_1``      detailed placement, slice   +11.5 ps     0       -8.6 ps     0.099      n/a     die 151.74 x 165.24 um
``place_src_top_1``        detailed placement, top     +5.0 ps      0       +11.4 ps    0.099      n/a     die 316.49 x 372.60 um
``place_src_slice_2``      detailed placement, slice   +26.4 ps     0       not given   0.099      n/a     die 144.23 x 157.14 um
                           and top                     (top +31.6)                                         (top 301.5 x 356.4 um)
``place_src_slice_3``      detailed placement, slice   -13.6 ps     -13.6   not given   not given  n/a     die 151.09 x 164.43 um
                           and top                     (top -4.2)   (-4.9)                                 (top 315.20 x 370.98 um)
``route_src_slice_1``      routed, GDS and views,      +19.5 ps     0       +9.5 ps     none       0       die 151.09 x 164.43 um, 64.2% of
                           slice                                                                           the core with SRAMs
``route_src_top_1``        routed, merged GDS, top     -207.3 ps    -661.8  -15.8 ps    none       0       die 315.20 x 370.98 um, 48.7% of
                                                                                                           the spine rows
``route_src_slice_2``      routed, GDS and views,      -15.3 ps     -230.9  +8.9 ps     none       3       die 149.26 x 162.54 um (frozen
                           slice, frozen RTL                                                               RTL 12444ed)
``route_src_top_2``        routed, merged GDS, top,    -2.0 ps      -2.0    +8.8 ps     none       8       die 311.47 x 367.20 um, no port
                           frozen RTL                                                                      regions
``signoff_1``              sign-off of both levels     +13.8 ps     0       +8.9 ps     none       0       slice 24,167 um2 core, 48.6 mW;
                           (top unfinished)            slice,       slice,  slice,                 slice   top unfinished
                                                       -187.9 ps    top     -20.3 ps
                                                       top          failed  top
``signoff_2``              sign-off of both levels,    -8.8 ps      -102.8  met slice,  none       3       slice drop 0.25%; both runs
                           frozen RTL (cut short)      slice,       slice   -1.3 ps                slice   ended before drc
                                                       -15.3 ps             top
                                                       top period
``route_src_slice_3``      routed, GDS and views,      +15.2 ps     0       +11.5 ps    none       0       die 149.26 x 162.54 um (fixed at
                           slice, fixed outline                                                            RTL freeze)
``hold_buffers_1``         routed, slice, scan order   +16.9 ps     0       +13.6 ps    none       0       1,580 hold buffers against 8,646
                           by clock gate, spares
``route_src_top_3``        routed, merged GDS, top,    +54.3 ps     0       +8.5 ps     none       6       die 311.47 x 367.20 um, drop
                           new spine ends and grid                                                         1.78% VDD
``signoff_3``              sign-off, slice whole,      +26.6 ps     0       +4.2 ps     none       0       slice 49.1 mW; every slice check
                           top partial                 slice                slice                          but record passed
``release_1``              make signoff, release       +26.6 ps     0       +4.2 ps     none       0       slice 24,260 um2, top 114,373
                           bars, clean checkout        slice,               slice,                         um2; drop 0.24% and 2.22%
                                                       +71.6 ps             +12.1 ps
                                                       top                  top
``release_2``              make signoff, release       as           0       as          none       0       both levels SIGNOFF PASS
                           bars, clean checkout        release_1            release_1
                           of 5778ff4
``patch_1_1``              metal-only patch of the     +26.6 ps     0       +4.1 ps     none       0       no cell changed, 13 nets
                           routed slice, release 1.1                                                       rerouted on M2 to M5
``release_3``              make signoff, release       +26.6 ps     0       +4.1 ps     none       0       release 1.1: both levels
                           bars, clean checkout        slice,               slice,                         SIGNOFF PASS
                           of d0e6c4e                  +71.6 ps             +12.1 ps
                                                       top                  top
``trial_1g``               release 1.1 RTL at 1 GHz,   -122.4 ps    -8.90   not given   not given  n/a     synthesis 42,775 and 25,919
                           placed, both levels         slice,       ns                                     cells
                                                       -6.8 ps top  slice
``release_4``              make signoff GRADE=1g,      +6.0 ps      0       +14.9 ps    none       0       both levels SIGNOFF PASS; clock
                           release bars, clean         slice,               slice,                         report failed at SS
                           checkout of b9388de         +12.1 ps             +11.3 ps
                                                       top                  top
``clocks_2``               routed, merged GDS, 1 GHz   +16.7 ps     0       +10.6 ps    none       0       clock report passes: -1.6, -3.0
                           top, tree from LVT x8 up    top                  top                            and -3.6 ps at SS, TT and FF
``release_5``              make signoff GRADE=1g,      +12.7 ps     0       +5.0 ps     none       0       both levels SIGNOFF PASS; 45.19 mW
                           release bars, clean         slice,               slice,                         a slice, 227.18 mW top with its
                           checkout of ea6f4d1         +13.6 ps             +9.5 ps                        slices over the uniform window
                                                       top                  top
``release_6``              make signoff of both        +7.5 ps      0       +16.1 ps    none       0       meter tags; 1 GHz both levels
                           grades, release bars,       slice,               slice,                         SIGNOFF PASS, flat timing -4.6 ps
                           clean checkouts of          +23.9 ps             +8.7 ps                        and clock report at SS fail; 900
                           f002c79 and 1d6904f         top at               top at                         MHz slice PASS, top FAIL on
                                                       1 GHz                1 GHz                          mutants alone (25 of 30)
``release_7``              1 GHz grade laid out        +11.1 ps     0       +11.9 ps    none       0       flat slice +7.7 ps, clock report
                           again, clean checkout of    slice,               slice,                         PASS at SS/TT/FF; top release
                           3c90589, release bars       +9.3 ps              +9.5 ps                        sign-off cut short
                                                       top                  top
``release_8``              make signoff of both        +11.1 ps     0       +11.9 ps    none       0       all four levels SIGNOFF PASS with
                           grades, release bars,       slice,               slice,                         the release bars; checks 14/14,
                           clean checkouts of          +9.3 ps              +9.5 ps                        clocks, views 6/6 in both grades;
                           43bf4c3, meter-tag          top at               top at                         900 MHz top mutants 27 of 30
                           testbench                   1 GHz                1 GHz
=========================  ==========================  ===========  ======  ==========  =========  ======  ==================================

Slacks of the synthesis runs are the synthesis tool's own estimates. Hold before the clock
tree is not judged. The model, bench and check records (``queue_model``, ``mutants_1``,
``mutants_2``, ``mutants_3``, ``mutants_4``, ``coverage_1``, ``checks_1``, ``checks_2``,
``crossings_1``, ``clocks_1``, ``gds_merge_1``, ``spares_1``, ``handoff_1``, ``handoff_2``,
``handoff_3``, ``handoff_4``, ``models_1g``, ``bench_skid_1``, ``models_21``, ``power_1``)
and the RTL freeze (``rtl_freeze``) carry no layout figures of their own and are not in the
table.
