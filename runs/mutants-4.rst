mutants-4: the owed tests, and the four draws again
===================================================

Commit ``f57b01d`` adds a test for each observable survivor of ``mutants-3``
and for review case E7 at the 496 cut-off, inside existing runs. We then
made the four further draws of ``mutants-3`` again on that commit:
``signoff run --only mutants --seed N`` on the ECO's configurations, three
threads each, side by side (partition 386 s and 306 s, top 1,799 s and
1,272 s).

.. list-table::
   :header-rows: 1

   * - configuration
     - seed
     - all, ``mutants-3``
     - all, now
     - control, ``mutants-3``
     - control, now
   * - partition ECO
     - 2
     - 93.3%
     - 93.3%, 28 of 30
     - 100%
     - 100%, 20 of 20
   * - partition ECO
     - 3
     - 100%
     - 100%, 30 of 30
     - 90%
     - 95%, 19 of 20
   * - top ECO
     - 2
     - 90%
     - 90%, 27 of 30
     - 70%
     - 80%, 16 of 20
   * - top ECO
     - 3
     - 90%
     - 100%, 30 of 30
     - 90%
     - 90%, 18 of 20

The bars are 85% and 70%. The top's seed 2 draw, which stood exactly at the
control bar, now has two control mutants to spare.

The owed tests
--------------

Each test was first seen to fail on a hand-made copy of the RTL with the
mutant's change, conditioned on the partition where the tool had put it.
Those copies are kept as patches in ``tests/faults`` and listed as
``[[fault]]`` entries, so that every whole sign-off run plants them and
needs the bench to fail.

.. list-table::
   :header-rows: 1

   * - mutant (``mutants-3``)
     - test, and the run that holds it
     - the patched copy fails with
     - in the draw
   * - pass_control.sv:106, ``past_cutoff`` stuck at 0
     - ``final_pass_cutoff``, ECO run ``rejected_last_read``: pass 4 of
       period 4 reads nothing before 496, ``SKIPPED`` exactly 96
     - ``SKIPPED 82 after pass 4 of period 4, expected 96``
     - caught (partition, seed 3)
   * - pass_control.sv:234, ``active_started`` in partition 5
     - cut case, ``overload``: a pass 1 that takes over in an odd cycle
       from a cut pass starts late, ``LATE`` rises by exactly 6
     - ``LATE rose by 5 across the cut, expected 6``
     - caught (top, seed 2)
   * - row_store.sv:270, ``~flush`` in the stale-candidate drop, partition 3
     - stale flush case, ``overload``: a loss of alignment meets partition
       3's stale candidates, ``DROPPED`` exactly 4
     - ``DROPPED 5, expected 4 drops before the flush``
     - caught (top, seed 2)
   * - decoder_partition.sv:444, partition 0's stall flag
     - stall case, ``errors``: only partition 0 can stall, ``STALLS`` 0
       before and above 0 after, every other counter and the output exact
     - ``STALLS still 0 after the write-backs of partition 0 backed up``
     - caught (top, seed 3)
   * - row_store.sv:342, partition 1's drop flag
     - burst into partition 1, ``overload``: the overload burst aimed at
       partition 1 alone, ``DROPPED`` above 0
     - ``DROPPED 0, the burst into one partition dropped nothing``
     - caught (top, seed 3)
   * - message_tx.sv:140, partition 5's credit reset
     - credit cases 1 to 5, ``align``: in case k each partition p sends
       three messages to partition (p + k) mod 6 just before a flush
     - ``LATE in the credit case 5: read 0000000c from 28, expected
       00000000``
     - caught (top, seed 3)
   * - pass_control.sv:197, the owed marker in partition 1
     - none
     - (the copy passes every run)
     - survives

Review case E7 at the cut-off is the second half of ``final_pass_cutoff``:
in period 5 partitions 0 and 3 start pass 4 late, read index 14 at cycle
496 and skip index 15, and both reads at the cut-off are four-error decodes
that the late change rejects. Their markers must still leave, so pass 2 of
period 6 starts on time. The case needs ``LATE`` 30 and ``SKIPPED`` 98 and
is compared with the model. A copy of the RTL whose cut-off read loses its
marker when it is rejected fails it (the crossbar's marker assertion, and
``LATE 60, expected 30`` with the error limit raised).

Why the credit case missed the mutant
-------------------------------------

The tool's mutated netlist of ``mutants-3`` shows the change. Synthesis
unrolls the credit counters by destination, and the mutated ``rst ||
flush`` feeds only the counter of destination 4. The credit case of
``5badfa5`` sent every message to partition 1, so partition 5's credit of
partition 4 never held a message at the flush. The hand-made copy then had
removed the reset of all six counters. Nothing in the tool was wrong. The
five rotated cases load all thirty pairs of source and destination; a sweep
over all thirty, with one counter's reset removed at a time, fails every
pair.

The fault patch differs from the mutant in one point. The mutant also
skips the reset, which its runs, started at all ones, do not show, while
the bench's own runs start at zero, where a counter without a reset stays
at 0 and an RTL assertion stops the run long before the credit cases. The
patch keeps the reset and drops only the flush, so it reaches the case
from any start.

What survives
-------------

The owed marker (pass_control.sv:197) is the only one of the seven still
alive. The term ``marker_at_start & ~marker_go`` owes a marker when a pass
starts with no pair while the transmit queue lacks room for one. We argue
from the RTL that no input reaches it: a pass 2, 3 or 4 starts only once
the combined marker of the pass before it has arrived, which needs the
partition's own marker, at the tail of its queue, to have left, so the
queue has drained; pass 1's reads in between restore the room; after a
flush the room is short for one cycle only, and the first pass command
comes 56 cycles later. A probe over all twelve ECO runs and five patterns of
stress, idle and error blocks found room at every pass start with a marker,
with at least one entry to spare. This is an argument and a probe, not a
proof by a tool. The other survivors are the ones that ``mutants-3`` argued
to change nothing visible (pass_control.sv:126 and 287,
syndrome_memory.sv:77 and 69, correction_unit.sv:159, sram_256x64.sv:11,
syndrome_engine.sv:171, row_store.sv:453, chien_forney.sv:83 and 403,
message_tx.sv:56).

Weaknesses of the new tests
---------------------------

* Several figures are measured on the design, not derived. Only the 96
  skips of period 4 in ``final_pass_cutoff`` follow from the schedule;
  ``LATE`` 30 and the two further skips of period 5 depend on where each
  partition's markers land, which the model does not time. The cut case's
  rise of 6 and the stale flush case's 4 drops rest on the simulated
  timing in the same way. A change of that timing fails these checks
  rather than passing them.
* The stall case cannot see which partition stalled: the bench may not
  reach inside the design, so it rests on how the case is built (a scratch
  probe counted 7 stall cycles in partition 0 and none elsewhere).
  ``STALLS`` is not checked exactly, and the case's single ``LATE`` is not
  checked.
* The burst into partition 1 needs ``DROPPED`` above zero in the bench;
  the exact count (72 on the frozen design) is compared only by ``make
  bench-omissions``.
* The stale flush case uses ``in_valid`` rising without ``in_start`` as its
  loss of alignment. An off-grid ``in_start`` there also failed the patched
  copy, but left the full output comparison unable to place the model's
  skips and drops.

Cost
----

The align run grows by 12,700 cycles, errors by 4,054, overload by 15,983
and the ECO's ``rejected_last_read`` run by about 7,550. The longest run,
align, takes about 6 s of CPU against its 40 s limit. The bench figures
(decodes a block period, latency, workload cycles, ``WBQ_HIGH``) are
unchanged.
