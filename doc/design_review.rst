Design review of the decoder plan
=================================

The plan was reviewed before design work by working concrete cases through
it: area and pins against the floorplan, budgets across boundaries, clocks,
power, and the design's own hazards. A second review of the amended plan
added the cases D1 to D5. Each finding below is owed the test or run named
in its row. Testbench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 28 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Pass 4 finds four errors in many codewords whose column part lies in
       one partition's rows. The write-backs queue behind ingest and egress,
       and land after the block has left, in the slot of the block that
       replaced it.
     - critical
     - Every message and write-back entry names its block. An entry for a
       block whose egress has started is dropped and counted. Pass 4 reads
       nothing after local cycle 496.
     - ``overload``: the blocks after the burst leave exact, ``DROPPED``
       reported
   * - R2
     - A burst over two rows sends about 96 write-backs to one partition
       while its row store is busy with ingest and egress, and the receive
       port cannot refuse them.
     - critical
     - Syndrome updates are applied at once, only the row-store write-back
       is queued, and the crossbar is credit-based. Rows are dealt in turn,
       so a row store is busy 6 cycles in 36 instead of 96 in a row.
     - ``errors``: two-row bursts over rows 3 and 4 and rows 83 and 84, bit
       exact; ``WBQ_HIGH`` reported
   * - R3
     - Sixteen column accumulators cannot be written to the syndrome memory
       in the 6 cycles between blocks, so most column syndromes are lost.
     - critical
     - Two accumulator banks used in turn; the finished bank drains at low
       priority during the next period.
     - ``errors``: errors in row 95 of one block and rows 0 to 2 of the
       next in every column, bit exact
   * - R4
     - Two sources send to one destination in the same cycle. With a
       registered ready, the message that lost arbitration is overwritten by
       the next one.
     - critical
     - A two-entry queue for each source and destination, credit-based, with
       order kept on each pair. An assertion in the crossbar fails on a push
       into a full queue.
     - ``errors``: six sources sending four messages each to one
       destination, bit exact; crossbar assertion in every run
   * - R5
     - Messages sent by the plan's stage counts reach the destination's
       syndrome memory in the frame slot of its own pass read and slip by a
       cycle or a frame, so delivery exceeds 7 cycles.
     - major
     - A fixed 8-cycle read-port frame with slot 0 for the pass read and
       messages at top priority in the other seven. A message is read at
       cycle 4 or 5 after leaving its source and written by 7.
     - syndrome memory assertion (a message is never refused twice in a
       row) in every run; ``errors`` with two and four errors from one
       codeword to one destination while ingest is active
   * - R6
     - A global drained flag, seen two cycles late, lets a pass start while
       a message of the previous adjacent pass is still on its way.
     - major
     - No global flag. End-of-pass markers follow each source's last
       message, and a partition starts an adjacent pass only with the
       markers of the previous one.
     - ``workload`` bit exact with ``LATE`` and ``SKIPPED`` reported;
       pass-control unit check of the barrier
   * - R7
     - A core reset during a register read clears the acknowledge and the
       read data on the edge at which the host captures them, and the host
       reads zero or a mix.
     - major
     - The core-side acknowledge and read-data hold are cleared by the
       four-phase protocol, not by the core reset.
     - ``reset_transfer``: each reset started in every cycle of a read
   * - R8
     - An ``in_start`` off the grid or a short block has no defined
       outcome: egress and ingest collide, or pairs decode from random
       syndromes.
     - major
     - A free-running grid. Any loss of alignment flushes the window, holds
       ``out_valid`` low for the blocks in flight, counts, and restarts.
     - ``align``: ``in_start`` 1 and 100 cycles late, ``in_valid`` low from
       row 50, idle periods
   * - R9
     - The pass table named the wrong source of pass 2's updates.
     - minor
     - Table corrected: pass 2 follows pass 4 of the previous period.
     - ``workload`` bit exact
   * - D1
     - The write-back queue fills while the crossbar still holds a credit
       round trip of messages, and the late ones find no entry; local
       corrections compete for the same entries.
     - critical
     - A crossbar credit stands for a receive-queue entry, and a message
       that needs a write-back leaves that queue only into a free entry.
       Local corrections have eight entries of their own and stall the
       decoder when those are full.
     - ``overload``; ``errors`` bursts
   * - D2
     - A correctable 24-beat burst puts all 384 messages of pass 1 on one
       partition, which then starts pass 3 late and skips most of pass 4.
     - major
     - Rows and codewords dealt in turn (index mod 6), so a burst spreads
       over all partitions.
     - ``errors``: every byte of rows 0 to 3 of one block wrong, 96
       corrections into each of four partitions, bit exact with ``SKIPPED``
       and ``LATE`` at zero
   * - D3
     - After a loss of alignment, corrections still in flight for the old
       window land in the slot of the restarted block.
     - major
     - The loss flushes every decoder pipeline, queue, credit, marker flag
       and syndrome valid flag in all partitions and the crossbar before the
       new block's first syndrome update.
     - ``align`` with errors in the blocks before each loss
   * - D4
     - Six markers per source after the last messages of a pass push the
       last destination past the next slot, so a pass starts late in every
       period.
     - major
     - A source writes one marker into all six of its crossbar queues at
       once, and the crossbar delivers one combined marker per destination.
     - ``workload``: ``LATE`` reported; pass-control unit check
   * - D5
     - Once a codeword is skipped or a write-back dropped, the testbench
       stops comparing the output, so exactly the riskiest traffic goes
       unchecked.
     - major
     - A monitor logs each skipped codeword and each dropped write-back,
       and the reference model repeats them. ``make bench-omissions``
       compares every output cycle of every run.
     - ``overload``: 12 blocks bit exact with 6 skips and 70 drops, the 70
       uncorrected bytes equal to the drops (run ``bench-omissions-1``)
