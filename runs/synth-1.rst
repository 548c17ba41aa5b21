synth-1: first synthesis of both levels
=======================================

Commit 19f52ab, ``make synth-partition synth-top``, LVT base with SLVT
allowed, slow corner, 8 threads.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - area um2
     - SLVT
     - estimate of slack
   * - partition, CHIEN_WIDTH = 24
     - 33,553
     - 8,002
     - 8,261
     - 1.3%
     - +4 ps
   * - top, partitions as black boxes
     - 10,957
     - 4,560
     - 1,937
     - 1.2%
     - +4 ps

The partition is 40% over the 24,000 cells planned. CHIEN_WIDTH is at its
minimum of 24 already (the four-pass schedule needs it), so nothing can be
taken from the Chien stage. The solver (about 4,100 cells) and the Chien and
Forney unit (about 8,600) are the largest units, followed by the syndrome
engine (about 9,800, with its two 16 x 64-bit accumulator banks). The
specification now carries the measured figure, and ``signoff/pending`` lists
it. A trial at CHIEN_WIDTH = 32 added about 160 cells.

The synthesis timing report (ideal clocks, no fanout buffering) read -183 ps
at the partition on a fanout-76 net from the correction unit's entry
register into the transmit queue. Placement with repair closes it (see
``place-2``), so no RTL change followed.
