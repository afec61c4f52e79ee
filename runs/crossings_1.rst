Clock-domain crossings, run 1
=============================

1. Run
------

The crossings check of sign-off was run on the top alone, first with no ``[[crossing]]``
entry and then with the entries of ``signoff/src_top.toml`` as they were added. The layout
was made for this run from the synthesized netlists of the frozen RTL (run ``rtl_freeze``),
at commit ``ac15b8a`` and with two threads, on the slice views of the main build. It is not
the layout of run ``route_src_top_2``, but it gave the same 406 crossings that run
``signoff_2`` reported. The commands were the following, each with its own ``--out`` folder
under ``build/signoff/``.

::

   make LEVEL=src_top THREADS=2 final
   signoff run signoff/src_top.toml --only crossings -j 2 --out build/signoff/x1
   signoff run signoff/src_slice.toml --only crossings -j 2 -v --out build/signoff/s1

The slice, on the routed slice of the main build, passed with no crossing at all (run
``s1``), so ``signoff/src_slice.toml`` is unchanged.

2. Crossings of the top
-----------------------

The check searches the functional mode only. The shift mode holds ``scan_en`` at 1 and only
shifts the chains, which never mix clocks, so the check does not search it. The 406
crossings of the functional mode fall into the groups below.

==============================================================  =====  ========  ========
Group                                                           Count  From      To
==============================================================  =====  ========  ========
APB request into ``u_request_sync``                             1      ``pclk``  ``clk``
Acknowledge into ``u_acknowledge_sync``                         1      ``clk``   ``pclk``
Core ready into ``u_ready_sync``                                1      ``clk``   ``pclk``
Address, write flag and write data into ``dsc_*``               40     ``pclk``  ``clk``
Read data and error flag into ``apb_prdata``, ``apb_pslverr``   65     ``clk``   ``pclk``
``rst_n`` into ``u_core_sync``                                  2      input     ``clk``
``presetn`` into ``u_apb_sync``                                 2      input     ``pclk``
``rst_n`` through the scan bypass of ``u_core_sync``            294    input     ``clk``
==============================================================  =====  ========  ========

3. Entries
----------

Each group has one entry, and every entry names the destinations of its source. The entries
and what the check made of them in run ``x4`` are listed below.

============  ======================================  =================  =========  ============
Scheme        Source                                  Gated by           Crossings  Verdict
============  ======================================  =================  =========  ============
synchroniser  ``u_apb.request``                                          1          pass
synchroniser  ``u_apb.acknowledge``                                      1          pass
synchroniser  ``u_reset_ctrl.core_ready``                                1          pass
qualified     ``u_apb.cross_addr``, ``cross_write``   ``u_dsc_gate``     40         pass
              and ``cross_wdata``
qualified     ``u_apb.cross_rdata``, ``cross_error``  ``u_prdata_gate``  65         pass
reset         ``rst_n``                                                  2          pass
reset         ``presetn``                                                2          pass
other         ``rst_n``                                                  294        not verified
============  ======================================  =================  =========  ============

The request and acknowledge are levels of a four-phase handshake, so each is held until the
other side has answered. The data of each direction is loaded at the edge where its strobe
rises and is captured on a clock gate or select that follows from the synchronized strobe.
The two reset entries are limited to the functional mode, because ``scan_mode`` bypasses the
reset synchronizers in test. No test mode is searched, so none needed an entry of its own.

4. Core reset through the scan bypass
-------------------------------------

With the first seven entries in place, 294 crossings from ``rst_n`` remained (run ``x2``).
They end in the accept logic behind ``req_ready`` (the port skids, the sequencer and the
allocator's ``wake``), in the result valid flags and in the registered core resets.

::

   fail unlisted/func: 294 crossings with no [[crossing]] entry: rst_n (asynchronous) to
   u_sequencer.u_gate.u_gate.ENA (clk)

Synthesis maps the bypass ``rst_n_out = scan_mode ? rst_n_in : second`` of ``u_core_sync`` to
one OA222 cell, which gives the inverted output as follows.

::

   !rst_n_out = (!scan_mode | !rst_n) & (scan_mode | !second) & (!rst_n | !second)

The last term is redundant. With ``scan_mode`` at 0 the first term is 1 and the expression
reduces to ``!second``, so ``rst_n`` acts on these registers only through the synchronizer.
The check traces structure, and the cell's third input keeps ``rst_n`` on the path. The
``presetn`` bypass was mapped to an AO22 without such a term and shows no such crossing.

To confirm the cause, a copy of the routed DEF was made in which the third term took the
second stage on both of its inputs. The same entries then gave 112 crossings and none
unlisted (run ``d1``). The table compares the runs. A stale row is the pending row of
section 5, under which nothing failed.

===  ==============================  ===========  =========  ========  ========================
Run  Netlist                         Entries      Crossings  Unlisted  Verdict
===  ==============================  ===========  =========  ========  ========================
x1   routed                          none         406        406       open, pending row
x2   routed                          first seven  406        294       open, pending row
x3   routed                          all eight    406        0         fail, stale row
x4   routed                          all eight    406        0         pass, row left out
d1   routed, redundant term removed  first seven  112        0         fail, stale row
d2   routed, redundant term removed  all eight    112        0         fail on ``other``, row
                                                                       left out
===  ==============================  ===========  =========  ========  ========================

The eighth entry therefore lists these 294 crossings as scheme ``other``, taken on its
reason and printed as not verified. If synthesis is changed to keep the bypass as a plain
multiplexer, the entry matches no crossing and the check fails on it (run ``d2``), so it
must then be removed.

5. Not checked
--------------

The row ``src_top:crossings:unlisted/func`` of ``signoff/pending`` covers no miss any more
and must be removed, since the check fails on a row under which nothing fails. Runs ``x4``
and ``d2`` were made with that row left out of the working copy. The check leaves data
stability, pulse widths and reconvergence to the bench, and the ``other`` entry rests on the
reduction of section 4 alone. The crossings were not checked on the layout of run
``route_src_top_2``, which was not at hand, nor in a full sign-off run. Run ``x5`` repeated
``x4`` after the reasons were reworded, with the same result.
