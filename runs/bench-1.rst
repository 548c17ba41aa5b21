bench-1: the top-level bench on the integrated RTL
==================================================

Commit 8ed46b3, ``make bench-top`` (``signoff run --only lock,design,bench``).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 33 s
   PASS  bench        11 of 11 items passed, 105 s
   figures: bench_decodes_per_block=384 bench_latency_cycles=2889 bench_cycles=17326 bench_wbq_high=24

Counters at the end of the case runs:

.. list-table::
   :header-rows: 1

   * - run
     - decoded
     - corrected
     - failed
     - stalls
     - late
     - skipped
     - dropped
     - WBQ high
   * - workload
     - 8,832
     - 398
     - 0
     - 0
     - 0
     - 0
     - 0
     - 3
   * - errors
     - 6,144
     - 495
     - 13
     - 0
     - 0
     - 0
     - 0
     - 24
   * - align
     - 8,610
     - 281
     - 0
     - 0
     - 0
     - 0
     - 0
     - 2
   * - overload
     - 4,218
     - 54
     - 181
     - 6
     - 1
     - 6
     - 70
     - 24

Every output cycle of workload, errors and align equals the model's.
Overload is the finding R1 on purpose: 144 pass-4 corrections into one
partition, of which 70 cannot be written back before their block leaves
and are dropped and counted, and 6 codewords are skipped at the cut-off.
The blocks after the stressed one leave exact.

Before the write-back pipeline of this landing, the errors case (then with
only the two-row bursts) ran with 32 late passes and 96 skipped codewords,
because one write-back in flight at a time drained a burst of 96 in about
380 cycles. With one issue a cycle and forwarding between same-word
updates the burst drains in 149 cycles, and late and skipped stay at zero,
the four-row burst included. Before the fair frame slots, the overload case
stopped on an own-update queue overflow, since messages held the update
slots for 89 cycles in a row.

Not checked by the bench: that the dropped count equals the bytes left
uncorrected, and which codeword was skipped (review case D5).
