==========================================
Run models_21: models of release 2.1
==========================================

The clock gates of release 2.1 change no rule of the lane, the forwarding or the queues
(implementation plan, section 16.3): each SRAM is accessed on the same edges as before, and a
gate only stops the clock edges without an access. The models of the plan's sections 4 and 5
are therefore those of release 2.1 too, and they were run again with ``make model queue-model
MODEL_THREADS=2`` on the model files of release 2.0, which release 2.1 leaves unchanged
(13 minutes).

Each Murphi model ran to the end of its state space and found no error.

==================  ============  ============  ======================
Model               States        Rules fired   Result
==================  ============  ============  ======================
``lane``            2,638,668     21,709,980    no error found, 212 s
``lane_urgent``     1,211,266     12,839,950    no error found, 110 s
``messages``        2,042,444     6,535,852     no error found, 126 s
``messages_banks``  598,348       1,887,212     no error found, 29 s
==================  ============  ============  ======================

At the frozen sizes (merge queues of 12, 8 credits, bank queues of 8, 2 write-back places,
result queues of 8) the uniform workload ran 10^6 cycles without a stall in each of the 8
seeds, at 4.00000 updates per clock, and 10^7 cycles without a stall in seed 1. The smaller
sizes of the same sweep stall as in run ``models_1g``.
