========================================
Run models_1g: models of the 1 GHz grade
========================================

The 1 GHz grade changes no rule of the lane, the forwarding or the queues (implementation
plan, sections 15.1 and 15.2): its RTL changes move work across the existing registers, and
the order of application, the forwarding sources, the reservation counts, the credits and the
queue depths stay those of release 1.1. The models of the plan's sections 4 and 5 are
therefore the grade's models too, and they were run again on the grade's plan with
``make model queue-model MODEL_THREADS=2`` (commit 8a8169e, 13 minutes).

Model checks
============

Each Murphi model ran to the end of its state space and found no error.

==================  ============  ============  ======================
Model               States        Rules fired   Result
==================  ============  ============  ======================
``lane``            2,638,668     21,709,980    no error found, 211 s
``lane_urgent``     1,211,266     12,839,950    no error found, 108 s
``messages``        2,042,444     6,535,852     no error found, 126 s
``messages_banks``  598,348       1,887,212     no error found, 28 s
==================  ============  ============  ======================

Queue model
===========

At the frozen sizes (merge queues of 12, 8 credits, bank queues of 8, 2 write-back places,
result queues of 8) the uniform workload ran 10^6 cycles without a stall in each of the 8
seeds, at 4.00000 updates per clock::

   uniform  cycles 1000000   lanes 2  credits 8   merge 12  wb 2  results 8  seed 1    rate 4.00000  first stall none     latency 35.3/41  outstanding 42
   uniform  cycles 1000000   lanes 2  credits 8   merge 12  wb 2  results 8  seed 2    rate 4.00000  first stall none     latency 44.5/58  outstanding 59
   uniform  cycles 1000000   lanes 2  credits 8   merge 12  wb 2  results 8  seed 8    rate 4.00000  first stall none     latency 35.9/41  outstanding 42

The target also ran the other sizes and rules of run ``queue_model`` again, 85 runs in all.
Every run at the frozen sizes, nine with the one of 10^7 cycles, ended without a stall.

The model's latency counts cycles of the clock, whatever its period, so the 9 cycles of an
uncontended update hold at 1 GHz as they did at 900 MHz. The bench measures them on the
grade's RTL (``+test=latency``, design review G1).
