mutants-3: further draws of mutants on the ECO'd design
========================================================

``signoff run --only mutants --seed N`` on the ECO's configurations at both
levels, seeds 2 and 3, commit 1368ce4 with the ECO's cases (work tree, four
threads each, beside the whole sign-off runs). Each draw takes 30 mutants
over all modules and 20 of control logic, and runs every bench run of the
ECO against each. The default draw of each configuration passed in
``signoff-release-3`` (partition 90% and 85%, top 90% and 100%).

.. list-table::
   :header-rows: 1

   * - configuration
     - seed
     - all (at least 85%)
     - control (at least 70%)
     - verdict
   * - partition ECO
     - 2
     - 86.7%, 26 of 30
     - 90%, 18 of 20
     - pass
   * - partition ECO
     - 3
     - 93.3%, 28 of 30
     - 90%, 18 of 20
     - pass
   * - top ECO
     - 2
     - 86.7%, 26 of 30
     - 60%, 12 of 20
     - fail
   * - top ECO
     - 3
     - 90%, 27 of 30
     - 90%, 18 of 20
     - pass

The top's seed 2 misses the control bar. Its eight control survivors:

.. code-block:: text

   syndrome_memory.sv:69   u_partition_0.u_syndrome_memory.own_slot inverted
   pass_control.sv:254     u_partition_3.u_pass_control.active[6] stuck at 1
   row_store.sv:453        '~egress_use[bank]' stuck at 1 (u_partition_0, bank 3)
   chien_forney.sv:83      u_partition_1.u_chien_forney.in_valid inverted as the condition of 'if (in_valid)'
   pass_control.sv:245     the value after 'pending_valid <= seq_pass_start;' stuck at 0
   message_tx.sv:56        u_partition_1.u_correction_unit.tx_valid stuck at 1 in the entry write
   pass_control.sv:234     the value after 'else if (active_valid && !active_cut && !candidate_done)'
   row_store.sv:333/270    '~flush' stuck at 1 in the stale-candidate drop

Survivors of the other draws include ``seq_pass_start`` stuck in the pass
command logic (pass_control.sv:126 and 131), ``!tok_valid`` in the in-flight
count (pass_control.sv:287), ``past_cutoff`` stuck at 0, bit 3 of the
write-back queue level, one bit of a transmit queue entry, the
``message_pick & ~flush`` grant, the Chien output load, and
``marker_at_start & ~marker_go``. No mutant landed on the late change's own
term in these draws; the four mutants of that term built by hand were all
caught (see the late change's review, case E2).

Most survivors sat where the bench's traffic never went: pass commands that
meet a running pass, flushes with a candidate waiting, a transmit queue
entry that fills only under contention, counters of one partition that no
case drove.

Better tests
------------

Commit ``81a49ae`` strengthened the bench without touching the RTL:

* the stress case runs four blocks, is compared in full, and needs every
  codeword of each pair read or skipped (``DECODED`` plus ``SKIPPED``), with
  ``LATE`` past 40;
* the overload case names its error-free tail (block 7 on), which may never
  differ, and needs ``WBQ_HIGH`` to reach the 24 incoming entries;
* the errors case adds 13 incoming and 52 local write-backs in one
  partition, and needs ``SKIPPED``, ``DROPPED`` and ``LATE`` at zero;
* the reset test reads a register right after a management reset nested
  in a core reset.

The same four draws were then made again on the strengthened bench (work
tree equal to ``81a49ae`` in ``tb/``, ``model/`` and ``tests/``, four to six
threads each). All four pass.

.. list-table::
   :header-rows: 1

   * - configuration
     - seed
     - all, before
     - all, after
     - control, before
     - control, after
   * - partition ECO
     - 2
     - 86.7%
     - 93.3%, 28 of 30
     - 90%
     - 100%, 20 of 20
   * - partition ECO
     - 3
     - 93.3%
     - 100%, 30 of 30
     - 90%
     - 90%, 18 of 20
   * - top ECO
     - 2
     - 86.7%
     - 90%, 27 of 30
     - 60% (fail)
     - 70%, 14 of 20 (exactly at the bar)
   * - top ECO
     - 3
     - 90%
     - 90%, 27 of 30
     - 90%
     - 90%, 18 of 20

Survivors after the better tests
--------------------------------

Eighteen mutants survive the four draws. We read each against the RTL and
the bench. Eleven change nothing that a port or register can show, given
the schedule (reads and markers only in slot 0 of the frame, decisions in
slots 2 to 6, solver inputs at least 8 cycles apart) and the sequencer's
outputs. These are arguments from the RTL, worked by hand, not proofs by a
tool:

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
     - why nothing changes
   * - partition 2
     - pass_control.sv:126, ``seq_pass_start`` stuck at 1 in the idle command
     - between pulses the sequencer drives pass and pair at zero, so the
       extra start is a pass 1 with no pair, which reads, owes and counts
       nothing
   * - partition 2
     - pass_control.sv:287, ``!tok_valid`` stuck at 1 in ``inflight``
     - ``tok_valid`` is only in slot 0 and ``cw_done`` only in slots 2 to 6
   * - partition 3
     - syndrome_memory.sv:77, ``~flush`` stuck at 1 in the grant
     - the extra grant falls in a flush, whose edge resets what it moves
   * - top 2
     - correction_unit.sv:159, a constant bit of a correction message
     - bits 3:2 are read only with a marker
   * - top 2
     - sram_256x64.sv:11, a bank's write enable stuck at 1
     - the model returns the old word, and every word read is written again
       before it is sent (relies on the SRAM model)
   * - top 2
     - syndrome_engine.sv:171, ``block_intact`` reset to 1
     - the idle cycles after reset clear it
   * - top 2
     - syndrome_memory.sv:69, ``own_slot`` inverted in partition 0
     - one update a frame moves by a cycle; updates are XORs
   * - top 2
     - row_store.sv:453, ``~egress_use`` stuck at 1 in a bank write
     - engine writes and egress reads fall in different row phases
   * - top 2
     - chien_forney.sv:83, ``load_degree`` loaded without ``in_valid``
     - the solver's output holds for 8 cycles, so the same value is loaded
   * - top 2
     - message_tx.sv:56, a queue entry written whenever the pointer meets it
     - the entry at the write pointer is never read
   * - top 3
     - chien_forney.sv:403, ``out_roots`` loaded without ``output_load``
     - its source holds for 8 cycles and is read only with ``out_valid``

Seven can be observed and are still owed a test. They are listed here as a
weakness of the bench:

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
     - what changes, and the test that would catch it
   * - partition 3
     - pass_control.sv:106, ``past_cutoff`` stuck at 0
     - pass 4 reads past its cut-off when it has not read by cycle 496; a
       case that holds pass 3's marker past 496 needs ``SKIPPED`` to rise by
       exactly 96
   * - top 2
     - pass_control.sv:234, ``active_started`` inverted in partition 5
     - a pass cut in an odd cycle starts the next one as if started; a case
       with pass 3 running past 504 in every partition needs ``LATE`` exact
   * - top 2
     - row_store.sv:270, ``~flush`` stuck at 1 in the stale-candidate drop
     - a drop in the first flush cycle is counted; an off-grid block start
       on a drop in partition 3 needs ``DROPPED`` unchanged
   * - top 3
     - decoder_partition.sv:444, partition 0's stall flag stuck at 0
     - ``STALLS`` is checked only at zero; a case where only partition 0
       stalls needs it above zero
   * - top 3
     - row_store.sv:342, partition 1's drop flag stuck at 0
     - the overload burst goes only into partition 0; a burst into
       partition 1 needs ``DROPPED`` above zero
   * - top 3
     - message_tx.sv:140, partition 5's credit reset removed
     - the credit keeps its power-up value; a run with every flop starting
       at zero on a case with exact ``LATE`` and ``SKIPPED`` would show it
   * - top 3
     - pass_control.sv:197, the owed marker dropped in partition 1
     - a marker that cannot leave at a pass start with no pair is lost;
       stress blocks, an idle period and then blocks with errors, with exact
       ``LATE``, ``SKIPPED`` and output

Each ECO configuration already holds twelve bench runs, so these tests must
extend existing cases. The specification now says that the sequencer's
pass number, pair slot and pair flag are zero outside a pass start, which
the first argument above rests on.

A later test
------------

Commit ``5badfa5`` adds a credit case to the align run: three errors in each
partition's row of codeword index 0, all in columns of partition 1, and an
off-grid block start at cycle 534, once every source has sent its three
messages for partition 1 into the crossbar. The flush discards them, and
both this case and the older flush case now need ``LATE`` and ``SKIPPED`` at
zero. A copy of the RTL with partition 5's credit reset removed by hand,
started at all ones, fails it:

.. code-block:: text

   LATE in the credit case: read 0000000c from 28, expected 00000000

The sign-off command's own mutant of that line still survives. The top
ECO's seed 3 draw, run again on this bench in a separate clone (822 s),
passed with the same five survivors (#5, #6, #13, #92, #102), and its align
run under mutant 13 ended in BENCH PASS. Why the tool's mutated netlist
escapes the case that the hand-made copy fails was not found; the mutant
stays on the list above.

For the two counter survivors we measured the stalls of each partition with
probes in a scratch bench: only the stress case stalls, and there all six
partitions stall about equally (62 to 63 cycles each), so ``STALLS`` above
zero cannot tell partition 0's flag apart, and the model has no cycle
timing from which an exact count could be derived. No case drops
write-backs in partition 1. Both tests stay owed.
