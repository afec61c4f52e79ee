GDS merge of the top, run 1
===========================

1. Run
------

The LVS check of sign-off found 2,368 wire, via and pin shapes of the top's database on M4
at the four result buffers missing from the merged GDS (run ``signoff_2``, item
``gds/wires``). The cause was traced in the merge (``flow/stream.py``) and fixed there. The
top was built in its own clone from the frozen RTL (commit 12444ed) on the slice, views and
GDS of the flow of commit ac15b8a, by ``make gds LEVEL=src_top THREADS=4``. The check was
run as ``signoff run signoff/src_top.toml --only lvs -j 4 --out build/signoff/lvs_base``
before the fix and with ``--out build/signoff/lvs_trial1`` after it.

2. Cause
--------

The router names a generated via by its layers, its rows and columns of cuts and their
pitch, but not by its enclosures. Both levels hold a via ``VIA45_1_2_58_58`` with two V4
cuts, drawn differently:

==========  ========================  =========================  ===========================
Level       M4 enclosure              M5 enclosure               Where it is used
==========  ========================  =========================  ===========================
top         0.120 x 0.096 µm          0.120 x 0.046 µm           592 vias from the M5 straps
                                                                 onto the regfile supply pins
slice       0.104 x 0.024 µm          0.120 x 0.046 µm           16,840 vias of the slice
==========  ========================  =========================  ===========================

The merge reads the DEF, empties every cell but the top and the vias, and then reads the
kit's and the slice's GDS with cell replacement, so that a standard cell held by both files
is drawn once (commit d7ef3c9). The slice's GDS also holds its own ``VIA_VIA45_1_2_58_58``,
which therefore replaced the top's cell of that name. Every one of the 592 top vias over the
result buffers then carried the slice's narrow M4 rectangle, and the check missed the M4
enclosure at four sample points each (592 x 4 = 2,368). The slice itself was drawn
correctly. The two DEFs share one other via name, ``via5_6_120_288_1_2_58_322``, which is
defined alike in both.

3. Fix
------

Each level's own vias are renamed with the level's name as prefix (``src_top_VIA_...``)
before the other layouts are read, so that no block's cell of the same name can replace
them. The slice's GDS, streamed by the same script, carries its vias as
``src_slice_VIA_...``, which adds 6.7 MB of longer names to it (87.3 MB). The LVS check of
the slice on that GDS (``build/signoff/lvs_slice``) passed every item, and failed only on
its pending row ``src_slice:lvs:shorts``, which matches nothing on the slice of commit
ac15b8a. Streamed again from the DEF of the first run, against the slice's GDS of the old
script, the top's via reads as below, beside the slice's copy::

   src_top_VIA_VIA45_1_2_58_58  M4 (-240,-192;240,192)  in units of 0.25 nm
   VIA_VIA45_1_2_58_58          M4 (-208,-48;208,48)

4. Results
----------

The table compares the two LVS runs.

==========================  ===============================  ===============================
Item                        Before (``lvs_base``)            After (``lvs_trial1``)
==========================  ===============================  ===============================
``gds/wires``               2,368 shapes missing, on M4 at   passed
                            259.712 183.474 µm and others
``gds/cells``, ``wells``,   passed                           passed
``devices``, ``ports``
Verdict of the check        OPEN (the row of the pending     FAIL, only because the pending
                            list)                            row no longer matches anything
==========================  ===============================  ===============================

The line of the second run reads::

   fail pending/gds/wires: nothing fails under the pending row src_top:lvs:gds/wires: remove the row

5. Not checked
--------------

The two runs were made on two top layouts of this clone: the first before and the second
after the slice clock pins were hung anew (run ``clocks_1``). The second read the slice's
GDS streamed again by the fixed script, so both levels' vias carried their prefixes there. The wires over the result
buffers are the same power straps in both. The first run's ``report.json`` gives the hash of
the later DEF, which the next layout run wrote while the check ran, but the check had
exported its database at its start, before that. The row ``src_top:lvs:gds/wires`` is still
in ``signoff/pending``. DRC was not run on the merged GDS.
