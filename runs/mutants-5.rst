mutants-5: the default draws of release 1.1
===========================================

``signoff run --only mutants`` and ``--only coverage`` on both release 1.1
configurations at commit ``adb61bc`` (the RTL of every later commit of the
release is the same), default seed, six threads, one run after another.
The bars are 85% of all mutants and 70% of those in control logic.

.. list-table::
   :header-rows: 1

   * - configuration
     - all
     - control
     - time
     - release 1.0.1's ECO level
   * - ``decoder_partition_r11``
     - 96.7%, 29 of 30 (1 proved equivalent, 2 set aside)
     - 90%, 18 of 20
     - 334 s
     - 93.3% and 90%
   * - ``staircase_decoder_r11``
     - 90%, 27 of 30 (5 proved equivalent, 1 set aside)
     - 100%, 20 of 20
     - 826 s
     - 90% and 100%

Coverage: the top 100% of lines (1,331) and 99.39% of branches (490 of
493), the partition 100% (922) and 99.45% (362 of 364). Branches not
reached: the found count capped at 7 in the Chien search, a branch inside
an assertion block of the syndrome memory, and the block number wrapping
at 39 in the window sequencer.

Survivors
---------

We read each survivor and ran the unchanged RTL with a probe monitor over
all 12 bench runs to see whether its term is ever reached. The probes are
throwaway and not in the repository.

.. list-table::
   :header-rows: 1

   * - draw
     - line
     - mutation
     - verdict
   * - top, all
     - ``pass_control.sv:300``
     - the marker room check asks for 4 per codeword in flight plus 3
       instead of plus 1
     - reached, not observable. In the overload run every partition meets
       a marker slot with room only 2 over the bar; the mutant holds the
       marker one slot longer and it still arrives before the next pass
       starts. The same owed-marker logic as release 1.0.1's survivor at
       line 197, in a file that release 1.1 does not change.
   * - top, all
     - ``clock_gate.sv:9``
     - the clock of the gate on partition 0's receive-queue entry 7
       inverted
     - equivalent in use: the entry is written half a cycle early with the
       same data, which shows only if it were read while being written,
       and the receive queue's assertion (no write while full) holds in
       every run
   * - top, all
     - ``r11/regfile_128x64.sv:32``
     - the syndrome memory's read enable stuck at 1 on partition 2
     - equivalent: the read clock is gated by the same enable, so the
       macro sees an edge only while the enable is 1 (``test_mode`` is 0 in
       the bench). New with release 1.1's SRAM clock gates; the tool takes
       the macro out of its proof, so the mutant stays a survivor
   * - partition, all
     - ``r11/syndrome_engine.sv:102``
     - ``ing_beat == 0`` inverted in ``row_intact``
     - equivalent at the top: the check reduces to beats 4 and 5 being
       valid, which differs only if the valid flag changes inside a row,
       and it never does (the sequencer changes it at a period start, a
       loss of alignment restarts the grid at beat 0). 22,173 valid own
       rows, none mixed. The line is release 1.0.1's
   * - partition, control
     - ``r11/syndrome_engine.sv:102``
     - ``row_intact`` stuck at 1
     - as the line above
   * - partition, control
     - ``message_rx.sv:103``
     - ``head_marker`` stuck at 0, so a marker at the receive head is also
       offered to the syndrome memory as a message
     - real, not reached by the bench: the marker's value is 0, so the
       update rewrites the word at address 0 unchanged. It shows only if
       that write met the slot-0 clear at grid cycle 0 (never seen), or if
       the stolen slot delayed an update past a pass read (3 to 20 stolen
       slots a run in partition 3, all harmless)

None of release 1.0.1's survivors of ``mutants-4`` was drawn this time.

What was tried and left out
---------------------------

An assertion in the partition that no marker at the receive head is
offered as a message catches the last mutant in every RTL run that carries
a marker (a copy of ``message_rx`` with the mutation fails 11 of the 12
runs, the twelfth carries no markers). It changes nothing in the draw,
because the mutant runs read the design with its assertions removed, so
only the bench's own checks and the spine's assertions can catch a
mutant. We left it out of release 1.1; the mutant stays a listed survivor,
owed a bench case once the bench may change (a credit shortage at a marker
that sits on a pass start serves the first row too).
