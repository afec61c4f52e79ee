Release 1.1, run 3
==================

1. Run
------

A clean checkout of commit ``d0e6c4e``, which holds the release 1.1 function, the
metal-only patch of the slice and the slice's sign-off figures recorded on the patched
layout, was built and signed off by the one command::

   make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release

The run took 89 minutes and ended with exit status 0. It synthesized the slice with the
release 1.0 function and laid it out to the routed base, applied the patch of run
``patch_1_1``, laid out the top on the base slice's views, merged the patched slice into the
top's GDS, and then ran sign-off on both levels, the project's checks, the clock report and
the hand-off views with their checks. The continuous-integration steps ran beside it on a
clean checkout of the same commit with an empty HOME and passed, 6 of 6, in 22 minutes 29
seconds. The pictures show the routed top and slice of the run (``make picture``).

.. image:: release_3_src_top.png
   :width: 320

.. image:: release_3_src_slice.png
   :width: 320

2. Verdicts
-----------

The table gives the verdict of each step.

======================================  ===================================================
Step                                    Verdict
======================================  ===================================================
``signoff run`` src_slice, --release    SIGNOFF PASS, 29 checks passed
``signoff run`` src_top, --release      SIGNOFF PASS, 29 checks passed
``make checks``                         0 of 14 checks failed
``make report-clocks``                  PASS at SS, TT and FF
``make handoff check-views``            views written, 0 of 6 view checks failed
======================================  ===================================================

The sign-off command closed both runs as follows::

   SIGNOFF PASS src_slice: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS src_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The slice's passed checks include ``frozen`` (7 of 7 items), ``equiv``, ``rtl``, ``gatesim``
(24 of 24 runs on the release 1.1 synthesis and the patched netlist) and ``goals`` (no cell
added, removed, moved or resized). The top's include ``levels``, which found the slice's
whole run on the patched GDS and the RTL.

``lock`` had nothing to judge in this run, because the checkout lay in a folder where the
locked files are not found. ``signoff run --only lock`` in the working checkout, whose
locked copies are those of this commit, passed at both levels (2 of 2 items each).

3. Figures
----------

The figures of the release 1.1 slice are set against those of run ``release_2`` (release
1.0) below. The top's figures came out the same as in ``release_2``.

=====================================  ==================  ==================
Figure                                 Release 1.0         Release 1.1
=====================================  ==================  ==================
Slice setup WNS, SS                    +26.6 ps            +26.6 ps
Slice hold WNS                         +4.2 ps             +4.1 ps
Slice power, workload at TT            49.1 mW             49.1 mW
Slice static drop                      0.24%               0.24%
Slice wire length                      470,620 µm          470,702 µm
Slice synthesis cells (its function)   42,684              43,076
Slice mutants (all, control)           29/30, 17/20        29/30, 17/20
Top setup / hold WNS                   +71.6 / +12.1 ps    +71.6 / +12.1 ps
Top power with four slices             234.4 mW            234.4 mW
Top static drop VDD / VSS              2.12% / 2.22%       2.12% / 2.22%
Top mutants (all, control)             28/30, 18/20        28/30, 18/20
Cells added, removed, moved, resized   n/a                 0, 0, 0, 0
Nets rerouted                          n/a                 13
=====================================  ==================  ==================

The project's checks gave the lines below. The flat timing of the slice read 2.0 ps less
setup slack than in run ``release_2`` (21.6 ps), and its hold 0.1 ps more.

::

   CHECK timing src_slice PASS setup WNS 19.6 ps, hold WNS 4.2 ps (extracted parasitics; ...)
   CHECK timing src_top PASS setup WNS 21.7 ps, hold WNS 12.4 ps (extracted parasitics; ...)
   CHECK fourstate src_slice PASS rtl 0 unknown of 284016 samples, netlist 0 unknown of 284016 samples
   CLOCKS src_top SS PASS worst partition offset -2.7 ps, all-register mean -1.7 ps from the top's
   CHECK liberty src_slice PASS worst difference -12.4 ps at u_slice3/ret_pop[1] (shift SS setup), ...
   CHECK cells_view src_slice PASS 0 excluded instances, 51441 standard cells, SLVT 9.78%, 70864 physical, 208 spare

The hand-off abstracts of both levels are byte for byte those of run ``release_2``.

4. Not checked
--------------

The limits of run ``release_1``, section 4, hold here too. ``signoff/pending`` keeps the row
of the project's floorplan check for lane 0, which the check reports as open. The sign-off
of release 1.0 was not repeated from this commit, whose bench judges the release 1.1
function. Its layout was rebuilt from this commit with ``RELEASE=1.0`` in a separate
checkout, and its slice and top DEF files equalled those of run ``release_2``.
