Project checks, run 2 (frozen RTL)
==================================

1. Run
------

``make checks`` was run in the clone of runs ``route_src_slice_2`` and ``route_src_top_2``,
on their routed netlists, DEFs and extracted parasitics (RTL 12444ed), at 09:32, with two
threads. The methods are those of run ``checks_1``. The clone held the floorplan check of
commit 2512ed0, which does not yet read the misses listed in ``signoff/pending``, so the
listed floorplan misses below show as failures there.

2. Results
----------

The table gives each check's line on the routed levels.

==========  ======================================================  ======================================================
Check       src_slice                                               src_top
==========  ======================================================  ======================================================
cells       PASS, 0 excluded instances of 220 cells used            PASS, 0 excluded instances of 205 cells used
slvt        PASS, 9.71% (5,661 of 58,282)                           PASS, 5.07% (1,993 of 39,329)
power       PASS, 3.3% (0.295 mW idle, 8.890 mW workload)           PASS, 9.0% (1.128 mW idle, 12.503 mW workload)
floorplan   FAIL on ``lane.0`` only (listed), die 149.26 x 162.54   FAIL on ``port.0`` and ``port.1`` only (listed),
            µm, aspect 1:1.089, starting utilization 54.0%          channels 10.728 µm, die 311.47 x 367.20 µm
timing      FAIL, setup WNS -15.3 ps, hold WNS +8.9 ps              FAIL, setup WNS -15.3 ps, hold WNS -32.8 ps
scan        PASS, 4 chains of 2,821 to 2,822, 11,287 flip-flops     PASS, 20 chains, 51,228 flip-flops
fourstate   PASS, RTL and netlist, 0 unknown of 284,016 samples     PASS, RTL and netlist, 0 unknown of 48,642 samples
==========  ======================================================  ======================================================

The idle share of the top fell from 17.3 % (run ``checks_1``, RTL 3c08127) to 9.0 % with the
clock gates of commit 12444ed, which leave 37 flip-flops of the top on the free-running
clocks.

The flat timing per mode and corner is listed below (ps).

=========  ======  ======  ========  ========  ========  ========
Level      Mode    Corner  WNS       TNS       Hold WNS  Hold TNS
=========  ======  ======  ========  ========  ========  ========
src_slice  func    SS      -15.3     -230.9    +22.9     0
src_slice  func    FF      +133.7    0         +8.9      0
src_slice  shift   SS      +4307.2   0         +22.9     0
src_slice  shift   FF      +4618.9   0         +8.9      0
src_top    func    SS      -15.3     -923.6    -32.8     -1039.4
src_top    func    FF      +266.8    0         -9.4      -170.2
src_top    shift   SS      +309.2    0         -32.8     -1039.4
src_top    shift   FF      +651.8    0         -9.4      -170.2
=========  ======  ======  ========  ========  ========  ========

The setup miss at both levels is the slice path of run ``route_src_slice_2``, section 3,
seen in each slice copy. The flat hold miss at the top starts at the request inputs (worst
``req2_index[2]`` to ``g_port[2].u_port.g_slot[0].index_q[2]``, -32.8 ps at SS), which the
router's own report on the top alone gave as met (+30.3 ps at SS). The difference was not
traced in this run.

3. Not done
-----------

The checks were not rerun with the floorplan check that reads ``signoff/pending``; the
placement checks in CI use it (commit 1bc9754).
