Staircase FEC decoder interface
===============================

This note gives what is seen at the ports and registers of
``staircase_decoder``, in enough detail to verify the block from it. The code,
the schedule and the units are described in the specification (*Staircase
FEC decoder specification*).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``mgmt_clk``
     - in
     - 1
     -
     - management clock, 200 MHz, asynchronous to ``clk``
   * - ``mgmt_rst_n``
     - in
     - 1
     - async
     - management reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - ingest beat valid
   * - ``in_start``
     - in
     - 1
     - ``clk``
     - beat 0 of a block
   * - ``in_data``
     - in
     - 128
     - ``clk``
     - ingest beat; byte ``j`` on bits ``8j+7:8j`` is column ``16b + j``
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - egress beat valid
   * - ``out_start``
     - out
     - 1
     - ``clk``
     - beat 0 of a corrected block
   * - ``out_data``
     - out
     - 128
     - ``clk``
     - egress beat, same byte order; zero when ``out_valid`` is low
   * - ``reg_req``
     - in
     - 1
     - ``mgmt_clk``
     - register request (four-phase)
   * - ``reg_write``
     - in
     - 1
     - ``mgmt_clk``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - ``mgmt_clk``
     - byte address, word aligned
   * - ``reg_wdata``
     - in
     - 32
     - ``mgmt_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``mgmt_clk``
     - acknowledge (four-phase)
   * - ``reg_rdata``
     - out
     - 32
     - ``mgmt_clk``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode; clock gates open
   * - ``scan_in``
     - in
     - 7
     -
     - scan chain inputs (6 core chains, 1 management chain)
   * - ``scan_out``
     - out
     - 7
     -
     - scan chain outputs

In functional use ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.

Ingest
------

The stream carries blocks of 576 beats, one beat a cycle, with no
backpressure. Beat ``6r + b`` of a block holds row ``r``, beat ``b``.
``in_start`` marks beat 0 together with ``in_valid``.

After reset (and after a loss of alignment) the first ``in_start`` with
``in_valid`` sets the grid: that cycle is grid cycle 0, and the grid repeats
every 576 cycles from then on. On the grid, each period must be either a whole
block (``in_start`` and ``in_valid`` in grid cycle 0, ``in_valid`` high for
all 576 beats, ``in_start`` low in the others) or an idle period (``in_valid``
and ``in_start`` low for all 576 cycles).

Anything else is a loss of alignment:

* ``in_start`` high in a grid cycle other than 0;
* ``in_valid`` low in grid cycles 1 to 575 of a block;
* ``in_valid`` high in any cycle of an idle period.

``in_start`` counts only together with ``in_valid``; on its own it is
ignored.

On a loss of alignment the decoder discards every block that it holds, counts
the loss and sets the status bit. A block that is leaving at that moment is
cut, with ``out_valid`` low from the D0-th cycle after the cycle of the loss
at the ingest port. None of the other blocks held leaves with ``out_valid``
high.
If the loss was an ``in_start``, that cycle is grid cycle 0 of a new grid and
its block is received normally. Otherwise the decoder waits for the next
``in_start`` with ``in_valid``.

Egress
------

Block ``n``, received in full, leaves exactly ``LATENCY = 5 x 576 + D0``
cycles after it arrived: beat ``i`` of the output block appears ``LATENCY``
cycles after beat ``i`` of the input block, with ``out_valid`` high for all
576 beats and ``out_start`` with beat 0. D0 is 9, so ``LATENCY`` is 2889.

A block leaves with ``out_valid`` high only if it was received in full and
no loss of alignment came between its arrival and its departure. Idle periods,
discarded blocks and the time before the first block leave with
``out_valid`` low and ``out_data`` zero.

The data is the corrected block. Without skipped codewords or dropped
write-backs (registers ``SKIPPED`` and ``DROPPED`` unchanged) it equals, bit
for bit, the output of the reference model for the same input.

Register port
-------------

The register port runs on ``mgmt_clk`` with a four-phase handshake:

1. The host drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` no later
   than the ``mgmt_clk`` cycle in which it raises ``reg_req``, and holds all
   of them until ``reg_ack`` rises.
2. The decoder performs the access in the core domain and raises
   ``reg_ack``. After a read ``reg_rdata`` is valid from the cycle in which
   ``reg_ack`` is high, and stays valid until ``reg_req`` falls.
3. The host lowers ``reg_req``.
4. The decoder lowers ``reg_ack``. The host may start the next transfer once
   it has seen ``reg_ack`` low.

With both domains out of reset, ``reg_ack`` follows each edge of ``reg_req``
within 3 ``mgmt_clk`` cycles plus 3 ``clk`` cycles, counted from the
``mgmt_clk`` edge at which the port takes it. Addresses that are not in the
map read as zero and ignore writes. ``reg_addr[1:0]`` is ignored.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - function
   * - 0x00
     - ``ID``
     - R
     - 0x5CA1_2024
   * - 0x04
     - ``STATUS``
     - R/W1C
     - bit 0 aligned (R), 1 from the first ``in_start`` with ``in_valid``
       until a loss that is not an ``in_start``, idle periods included. Bit 1
       alignment lost since cleared (W1C).
   * - 0x08
     - ``SCRATCH``
     - R/W
     - 32-bit scratch register
   * - 0x10
     - ``BLOCKS``
     - R
     - blocks received in full
   * - 0x14
     - ``DECODED``
     - R
     - codewords read for decoding
   * - 0x18
     - ``CORRECTED``
     - R
     - decodes applied
   * - 0x1C
     - ``FAILED``
     - R
     - decodes failed
   * - 0x20
     - ``SYMBOLS``
     - R
     - symbols corrected
   * - 0x24
     - ``STALLS``
     - R
     - decoder stall cycles, summed over partitions
   * - 0x28
     - ``LATE``
     - R
     - passes started after their slot, summed over partitions
   * - 0x2C
     - ``SKIPPED``
     - R
     - codewords skipped at the pass 4 cut-off or in a pass ended by a third
       command
   * - 0x30
     - ``DROPPED``
     - R
     - write-backs dropped at egress
   * - 0x34
     - ``ALIGN_LOST``
     - R
     - losses of alignment
   * - 0x38
     - ``WBQ_HIGH``
     - R, any write clears
     - highest write-back queue occupancy seen in any partition

Counters are 32 bits, wrap, and are cleared by the core reset only.

With the late change (see "Late change: final-pass rejection"), a decode in
pass 4 that locates four errors is rejected. It counts in ``FAILED`` and not
in ``CORRECTED`` or ``SYMBOLS``, sends no correction, and its located bytes
leave uncorrected unless a crossing codeword corrects them later. The output
and every counter then equal the reference model's with its
``reject_final_four`` option on. No port or register changes.

Resets and the register port
----------------------------

A reset of one domain alone:

* Core reset: decoding stops, every block held is discarded, the grid is lost
  and the counters, ``SCRATCH``, ``STATUS`` and ``WBQ_HIGH`` clear.
  ``out_valid`` is low from the seventh ``clk`` edge after ``rst_n`` falls
  until the first block received after the reset leaves. The register port
  does not answer while the core is in reset: a request that is high waits,
  and is served after the reset ends with the values after reset.
* Management reset: ``reg_ack`` and ``reg_rdata`` clear, and a request in
  progress is abandoned. After the reset the port takes no request until it
  has seen the core's acknowledge low, which needs the core out of reset:
  a request raised earlier waits. Decoding goes on undisturbed. A host that still holds
  ``reg_req`` when the reset ends gets its access served again (a write is
  repeated with the same data).

A read that overlaps a core reset returns either the value before the reset
(when the core had acknowledged it before the reset) or the value after the
reset. Never a mix of the two.

``mgmt_clk`` may stop between transfers, and ``clk`` while no block is held.
A request raised while ``clk`` is stopped is served once it runs.

Minimum reset lengths: ``rst_n`` low for 8 ``clk`` cycles, ``mgmt_rst_n`` low
for 4 ``mgmt_clk`` cycles. Each domain's clock must run while its reset is
low. The first access may start in the first ``mgmt_clk`` cycle after
``mgmt_rst_n`` rises. The core leaves reset in the fifth ``clk`` cycle after
the one in which ``rst_n`` rises: an ``in_start`` before that cycle is
ignored, and the first ``in_start`` may come in that cycle. A register
request raised earlier waits and is served after it.

Collisions
----------

An access acts on the ``clk`` edge after the one at which the synchronized
request rises (the third ``clk`` edge after the ``mgmt_clk`` edge at which the
port takes the request, or the fourth when a ``clk`` edge follows that edge
too closely for the synchronizer), and an event reaches its register on the
``clk`` edge that begins the third cycle after a loss or a block's last beat
at the ingest port (``ALIGN_LOST``, ``STATUS``, ``BLOCKS``) and the fifth
after a read's slot (``DECODED``, ``STALLS``, ``LATE``), the cycle that ends a
pass (``SKIPPED``) or a decode's decision (``CORRECTED``, ``FAILED``,
``SYMBOLS``).

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a correction and the egress of its block
     - the correction is dropped and counted in ``DROPPED``
   * - a write of ``STATUS`` bit 1 and a loss of alignment in the same cycle
     - the bit stays set
   * - a write of ``WBQ_HIGH`` and a new high occupancy in the same cycle
     - the new occupancy is kept
   * - a counter read and an increment in the same cycle
     - the read returns the value before the increment
