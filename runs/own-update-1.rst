own-update-1: the own syndrome update and the frame arbiter of release 1.3.1
============================================================================

Release 1.3.1 mends two things of release 1.3's partition. The own update
of an applied decode wrote the syndromes that the pass read into the
codeword's own entry. That equals the syndrome change of the corrections
only when they reach a codeword, so after a decode that leaves none (design
review E10) the entry read zero while the word's syndromes did not. And the
frame arbiter of the syndrome memory served a waiting own update first in
slot 1 and a waiting engine update first in slot 2, so a message that
reached the memory in slot 0 could be refused three times in a row, against
the 7 cycles of delivery in the decoder pipeline.

The runs below were made at commits ``d30ab59`` to ``e27050f`` in
``build/r131`` and in scratch copies of the RTL (Verilator builds of the
locked testbench, eight threads).

First form, and the stress case
-------------------------------

The first mend summed the corrections' ``dS`` as their messages left the
correction unit and pushed the own update at the end of the sum, 5 to 8
cycles after the decision instead of at it. Workload, errors and align
passed, but the overload run failed in its stress case::

    stress case: LATE 6, 24 and 42
    ERROR: tb/staircase_tb.sv:214: stress case: 22 output cycles differ from the reference
    stress case: DECODED 963 and SKIPPED 189 for 3 pairs

``make bench-omissions`` on that run matched the model with the run's own
skips and drops in every output cycle (segment 2: 192 skips, 0 cycles
differ, 44 bytes off the model without omissions), so the decodes were
right for the codewords that were read. The stress case expects every
block to leave as zeros whatever is skipped, and release 1.3 skips 214
codewords there (938 decoded), against 192 here.

Three scratch builds separated the causes:

.. list-table::
   :header-rows: 1

   * - own update
     - frame slots
     - stress case
   * - release 1.3's (syndromes read, at the decision)
     - release 1.3.1's (2 and 4)
     - pass, 938 decoded and 214 skipped
   * - corrections' sum, 5 to 8 cycles after the decision
     - release 1.3's (1 and 2)
     - fail, 22 output cycles
   * - corrections' sum, at the decision (four corrections at once)
     - release 1.3.1's
     - pass, 938 decoded and 214 skipped

The moved update, not the arbiter or the mended sum, changed the skips: a
later grant of the own update moves message grants under the overload, and
with them the passes that a third command cuts. A probe that tracked open
own updates found no pass read of an entry whose own update was still
waiting in that run. We kept the update at the decision, as the schedule
has it, with the syndromes read, and send only the difference from the
corrections' sum (the residual) afterwards, which is zero for every decode
that reaches a codeword. The stress case then gives release 1.3's 938 and
214 again.

Found on the way and not analysed further: in the failing form's omission
comparison, the stress segment, which a core reset ends, had ``SKIPPED``
189 against 192 codewords that the monitor logged as unread, and
``DECODED`` 963 against the model's 960. Both sums give the segment's 1,152
codewords, so three codewords near the reset were counted as read by the
design and as skipped by the monitor. The released form does not show it.

Area of the residual
--------------------

Synthesis of the partition at 0.8 ns, against release 1.3's 31,287 cells and
the specification's 34,000:

.. list-table::
   :header-rows: 1

   * - form
     - cells
     - area (um2)
     - clock
   * - three-stage sum, fold into each queue entry, no clock-gate inference
     - 36,464
     - 8,616.1
     - met
   * - the same with clock-gate inference
     - 34,921
     - 8,487.1
     - met
   * - no fold (the residual always a second update)
     - 33,830
     - 8,392.1
     - met
   * - no fold, powers and products in one stage
     - 33,661
     - 8,352.3
     - met
   * - eight products (``v c^j`` from squarings), one shared fold path,
       residual tested in the cycle of the last product
     - 34,221
     - 8,426.4
     - missed by 61 ps (``base_q`` to an own-entry clock gate)
   * - the same with the residual tested on the registered sum
     - 33,519
     - 8,348.0
     - met

Release 1.3.1 had been left out of the switch for clock-gate inference at
first, which cost 1,543 cells. The fold was kept: without it a residual
always takes a queue entry of its own, and a pass of decodes that leave no
codeword, under a stream of messages, could fill the four entries. With the
fold a decode takes a second entry only when its first has already been
granted. The last form fills 56.1% of release 1.1's core, outside the
floorplan check's band of one point about 54%, so the partition's outline
is derived again at 54% (124.74 um core, 129.06 um die) and the top's die
follows (430.70 x 314.28 um).

Results
-------

* The errors case of ``tests/cases/r131`` carries the pattern of a decode
  that leaves no codeword (block 0 column 22, block 1 row 22). On release
  1.3's RTL it fails with ``CORRECTED`` 530, ``FAILED`` 17 and ``SYMBOLS``
  1,253 against the model's 531, 14 and 1,256, and the three bytes of block
  0 column 22 leave wrong by 0x8b, 0xcb and 0x13. On release 1.3.1's RTL it
  passes.
* Unit benches: ``ctl_own_update`` (1,845 applied decodes, 525 reaching a
  codeword, 268 residuals folded and 1,052 sent as second updates) and
  ``mem_frame_arbiter`` pass on release 1.3.1's units and fail on release
  1.3's (own updates XOR to the syndromes read, not to the corrections'
  ``dS``; a message refused twice in a row; release 1.3's arbiter let a
  message wait 3 cycles).
* ``make compare-1.3``: all 12 of release 1.3's bench runs give equal port
  streams and bench transcripts on both RTLs. The overload run's omission
  log differs in one counter snapshot, at the core reset that cuts its
  third segment (``CORRECTED`` 256 and ``SYMBOLS`` 1,024 against 255 and
  1,020), since the moved frame slots shift a syndrome write by a cycle.
  On a copy whose correction unit counts one symbol short for each applied
  decode, the target failed 9 of 12 runs: 8 fail their bench, and the
  overload run passes its bench with a different transcript. The three
  reset runs keep equal streams and bench transcripts.
* ``make delivery-report``: every run passes, the longest message that met
  no other took 7 cycles from its source's output register to its write (6
  in two directed runs); 349 of the workload's 436 messages met no other.
* Partition layout (``make RELEASE=1.3.1 final-partition``): +26.2 ps setup
  at SS and +10.1 ps hold at FF after routing (flow), 36,931 instances
  placed; top +47.8 and +10.1 ps (flow).

The delivery check seen to fail
-------------------------------

On a copy with the fault ``r131_receive_one_cycle_late`` (the receive queue
offers a head only from its second cycle), ``make delivery-report`` failed
10 of the 12 runs, 22 times, each like::

    ERROR: rtl/r131/message_delivery_pkg.sv:75: message delivery: partition 0 wrote a message from partition 3 8 cycles after it left, with no other message on its way

With release 1.3's frame slots (fault ``r131_own_slot_one``) no message
that met no other took more than 7 cycles in these runs, and the syndrome
memory's assertion failed 4 runs instead::

    ERROR: rtl/r131/syndrome_memory.sv:299: syndrome_memory: message refused twice in a row
