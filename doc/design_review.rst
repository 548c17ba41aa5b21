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
       reported; its burst into partition 1 alone, ``DROPPED`` above zero;
       the ECO's ``final_pass_cutoff``: 96 codewords skipped at the cut-off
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
     - A fixed 8-cycle read-port frame with slot 0 for the pass read, the own
       and engine updates first in slots 2 and 4, and messages first in the
       other five. A message is refused at most once in a row, and one that
       meets no other is written 6 or 7 cycles after it stands in its
       source's output register.
     - syndrome memory assertions in every run: a message is never refused
       twice in a row, and one that meets no other is written within 7
       cycles; faults ``r131_own_slot_one`` and
       ``r131_receive_one_cycle_late``; ``errors`` with two and four errors
       from one codeword to one destination while ingest is active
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
     - ``overload``; ``errors`` bursts; the stall case of ``errors``, in
       which only partition 0 can stall (``STALLS`` from 0 to above 0)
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
     - ``align`` with errors in the blocks before each loss; its credit
       cases, which flush while every source holds credits of every
       destination (``LATE`` and ``SKIPPED`` at zero after the flush); the
       stale flush case of ``overload`` (``DROPPED`` exactly 4)
   * - D4
     - Six markers per source after the last messages of a pass push the
       last destination past the next slot, so a pass starts late in every
       period.
     - major
     - A source writes one marker into all six of its crossbar queues at
       once, and the crossbar delivers one combined marker per destination.
     - ``workload``: ``LATE`` reported; pass-control unit check; the cut
       case of ``overload`` (a pass 1 that takes over from a cut pass starts
       late in every partition)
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

Review of the late change
-------------------------

The late change (pass 4 rejects a decode that locates four errors, see
"Late change: final-pass rejection") was reviewed before its RTL against the
requirements, the specification and the ECO plan, by working cases through
it. The ECO's bench runs live in ``tests/cases/eco`` and run on the patched
RTL; each is compared bit for bit, with its counters, against the reference
model with ``reject_final_four`` on.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 28 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The plan keyed the rule on the tag's final-pass bit, which nothing in
       the frozen design reads. Synthesis removed it from all nine pipeline
       stages, so the ECO would have needed nine new flops off the clock
       tree and the scan chains.
     - critical
     - The rule selects pass 4 by the pass number, which every stage keeps.
       An assertion in the patched RTL checks that the two agree on every
       token.
     - the ECO's cone ends on existing Chien registers, no register added
       (``[frozen]`` clock_tree); the assertion in every ECO bench run
   * - E2
     - A rule keyed on the located count alone would also reject four-error
       decodes of passes 1 to 3.
     - major
     - Pass 4 only, by the pass number.
     - ``four_in_pass_one``, ``four_in_pass_two`` (the latter catches a
       mutant that rejects in passes 2 and 4), ECO ``overload``
   * - E3
     - A decode with three located errors in pass 4 must still be applied.
     - major
     - The term rejects degree 4 only.
     - ``three_in_final_pass``; ECO ``overload`` (48 three-symbol decodes
       in pass 4)
   * - E4
     - A codeword that only pass 4 can correct, with four located errors,
       leaves its block P-4 bytes uncorrected.
     - minor
     - Intended. Output and counters follow the model with the rule on.
     - ``four_in_final_pass`` (4 bytes of block 1 differ from the frozen
       rule); ``rejected_burst`` (36 rejections)
   * - E5
     - After a rejection, the crossing codeword of the next period can still
       correct the byte in block P-3, so the counters move by several counts
       rather than by an offset.
     - minor
     - The interface notes say that counters follow the model with the rule
       on, and give no offset rule.
     - ``rejected_then_crossing`` (block 2 leaves exact)
   * - E6
     - A five-error word that pass 4 locates as four is miscorrected by the
       frozen rule.
     - major
     - Rejected by the change.
     - ``five_seen_as_four``
   * - E7
     - A rejected read that is its pass's last must still send the
       end-of-pass marker, or the next pass starts late.
     - major
     - The marker entry does not depend on the decision.
     - ``rejected_last_read`` (index 15 in every partition, ``LATE`` 0);
       ``final_pass_cutoff`` (partitions 0 and 3 end pass 4 at the 496
       cut-off on a rejected read of index 14, ``LATE`` 30 and ``SKIPPED``
       98 exact, output compared)
   * - E8
     - Under the rule the frozen overload burst is rejected, so the ECO's
       bench would no longer drop write-backs at egress (R1).
     - major
     - The ECO's ``overload`` uses three errors in block 4 and two in block
       5 a codeword, keeping 144 write-backs in pass 4.
     - ECO ``overload``: 4 skipped, 76 dropped, later blocks exact
   * - E9
     - Pass 2 and pass 4 decode the same syndromes unless pass 3 changed the
       word, so a five-error word miscorrected earlier can be completed by a
       three-error decode in pass 4.
     - minor
     - None in the ECO: a limit of the requested rule, stated in the ECO
       notes.
     - the review's case, worked through the model (frozen and ECO outputs
       equal)
   * - E10
     - The frozen rule applies a decode that locates three errors in a word
       with five, although the solver's order shows more.
     - minor
     - None in the ECO (it would need new registers through Chien); stated
       in the ECO notes as a residual of the decoding rule.
     - the review's case, worked through the model; no bench case

Review of the release 1.1 plan
------------------------------

The plan for release 1.1 (*Release 1.1: the recovered partition*) was
reviewed for failures across ordinary operation, mode changes and budgets.
The power arithmetic, the outlines at 54% and the SRAMs' read data under a
gated clock held. The plan was corrected for each finding below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 28 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The cell target rested on a shorter transmit queue. Its read rule
       stalls a read once the free count falls below four per codeword in
       flight plus five, so a 24-entry queue stalls with 8 messages waiting
       where 32 entries stall with 16, and a credit shortage adds stalls,
       late passes and skips.
     - major
     - The transmit queue keeps 32 entries. The correction unit's syndrome
       queue goes from 8 entries to 4, since the pipeline holds at most
       three.
     - the queue's occupancy assertion in every bench run (seen to fire on
       a copy with one extra push); the bench's counters and
       ``make compare-1.0.1`` equal to release 1.0.1 (run ``recovery-1``)
   * - B2
     - Each gated SRAM clock pin sits alone behind an x1 gate, which the
       tree builder leaves unbuffered and which the clock-tree step did not
       find: about 0.33 ns of slew at SS and 0.17 ns late against the
       registers that drive the macro.
     - major
     - The clock-tree step traces every macro clock pin to its gate, feeds
       the gate one level above the register leaves and drives the pin
       through a tree buffer beside the macro; the gate is an ICGx4DC.
     - macro clock pins with slew and arrival in ``make report-clocks``;
       setup at the gates' enables and hold at the macro inputs at FF read
       in the sign-off run; hold buffers counted before and after (run
       ``signoff-release-6``)
   * - B3
     - Spare flops with a tied clock stop the scan stitching if placed
       before it, and fail the placement check's rule that every scan flop
       is on a chain if placed after.
     - major
     - Each spare flop is clocked from the clock net, with its scan enable
       on the buffered ``scan_en`` and only D tied, and the set is placed
       before stitching.
     - ``make scan-partition`` and ``make scan-partition-final`` through
       every chain with the 35 spare flops in; the placement check's chain
       count and spare list (run ``signoff-release-6``)
   * - B4
     - The table changes could not be proven against release 1.0.1's RTL
       once clock gates replace enable multiplexers in the same units, and
       that RTL held the late change only as a patch.
     - minor
     - The table forms landed first, on release 1.0.1's RTL with the late
       change applied, and were proven before any gate went in; the gates
       are proven with gates read as enables.
     - ``make equiv-against-1.0.1`` at step 1; ``equiv-partition`` and
       ``equiv-partition-placed`` with gates as enables at step 4 (run
       ``recovery-1``)

Review of the release 1.2 plan
------------------------------

The plan for release 1.2 (*Release 1.2: radius three on the leaving pair,
as a metal-only change*) was reviewed for failures in ordinary operation,
at limits and mode changes, and against the budgets. The plan was
corrected for both findings below. Used spares carry dont_touch, spare
outputs have no wiring, and the top's frozen start is its final, filled
database; the metal-only stage handles all three (*Release 1.2: radius
three on the leaving pair*, section "The metal-only stage").

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 28 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A spare input connected with every other net held gets a short M1
       jog on its M1 pin, which breaks the kit's rule that V0 be as wide
       as M1. A net that gains a load may carry M5 wiring, and destroying
       and routing it again on the lower layers, as the late change's ECO
       did, removes its V4 and M5 shapes.
     - major
     - The change is routed on M2 to M4 only, with M1, V4, M5, V5 and M6
       held. A changed net keeps its wiring and gains branches, and the
       stage stops where a cut would remove a V4 to M6 shape.
     - ``[frozen]`` with layers M1, V4, M5, V5 and M6 in the sign-off run
       of ``decoder_partition_r12``; the wiring tool's refusal of any new
       M1 shape and its layer summary; the kit's DRC of the merged top GDS
       in the sign-off run of ``staircase_decoder_r12`` (runs ``eco-2`` and
       ``signoff-release-7``)
   * - C2
     - The directed case that pins a four-symbol correction applied in
       pass 2 cannot be generated with radii 4, 3, 4, 3, and no other case
       has a four-error decode in pass 2, so a mutant or fault restoring
       ``pass == 2'd3`` would pass the bench.
     - major
     - The testbench is not locked for release 1.2. ``rejected_in_pass_two``
       has its pass-2 four-error decode rejected, with the crossing
       codewords of pass 3 decoding differently, and four-error decodes
       applied in passes 1 and 3 stay in the set.
     - release 1.2's cases written by the model (``make check-model``);
       the bench on the RTL and, in sign-off's gate-level runs, on the
       changed netlist; the fault ``r12_pass_four_only`` failing the bench;
       ``make compare-1.1`` (run ``signoff-release-7``)

Review of the release 1.3 plan
------------------------------

The plan for release 1.3 (*Release 1.3: a 1.25 GHz speed grade*) was
reviewed against its area, its budgets, its clock gates and its power. The
plan was corrected for all four findings below. Their ids restart with D
in this section, apart from the D1 to D5 of the first review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 28 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1 (1.3)
     - Release 1.1's outline holds about 2.7% more cell area at the
       floorplan, while the plan allowed 34,000 cells and undoing the area
       recoveries alone reaches about 55.8%, so the floorplan check would
       fail on the fixed outline.
     - major
     - Area-neutral fixes first, sizing left to the layout's repair; the
       outline is derived again at 54% only if release 1.3's synthesis
       needs it, with the pin band and order kept and the top's die derived
       again.
     - release 1.3's synthesis at 0.8 ns floorplanned before placement:
       31,287 cells, 54.5% of release 1.1's core, so the outline is kept
       (run ``place-3``); ``make check-partition-floorplan`` and sign-off's
       die goal at 15,967 um2 (run ``signoff-release-8``)
   * - D2 (1.3)
     - An early clock branch for the egress registers would put them
       hundreds of ps from the tree's mean, against sign-off's port-register
       spread and the 50 ps port skew, and the plan had scaled the
       chip-side budgets below the requirements' 450 and 400 ps.
     - major
     - No egress branch: the port registers stay on the balanced tree, and
       ``in_`` 450 ps and ``out_`` 400 ps stay, counted from the mean
       arrival.
     - the top's ``in_`` and ``out_`` slack and the stream port registers'
       clock against the mean after its first tree at 0.8 ns (``make
       top-classes``, run ``place-3``); sign-off's clocks check and the own
       checks of run ``signoff-release-8``
   * - D3 (1.3)
     - At 0.8 ns the enables of bank 2's clock gate and of the syndrome
       memory's read-clock gate, combinational arbitration into a gate one
       level above the leaves, come to about -53 and -15 ps.
     - major
     - Each enable from registers decided a cycle ahead, or the gate at
       leaf level with its macro-pin hold budgeted at FF.
     - setup at every SRAM clock gate's enable at SS and hold at the macro
       pins at FF after the first tree (``make path-classes``): all six
       enables +40.4 ps or more, macro-pin hold +10.0 ps, with release
       1.2's RTL resynthesized at 0.8 ns and each gate in a leaf buffer's
       place as since release 1.1, so no RTL change (run ``place-3``);
       ``make compare-1.2`` equal on every bench run
   * - D4 (1.3)
     - The top's own logic comes to about 9.6 mW at 1.25 GHz, so six
       partitions at a 48.5 mW limit would give 300.6 mW against the top's
       300 mW.
     - major
     - Partition limit 48.0 mW, top 300 mW, leaving 12 mW for the spine;
       every bench run of release 1.3 carries the 0.8 ns period, since the
       power check runs the bench at the constraints' period.
     - sign-off power at both levels on the bench workload at 0.8 ns:
       partition 45.8 mW, top 284.3 mW, of which 9.6 mW the
       spine's own (run ``signoff-release-8``); ``make bench-omissions`` and
       ``make compare-1.2`` at 0.8 ns
