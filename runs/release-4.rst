release-4: the release bars on releases 1.1 and 1.2
===================================================

``signoff run --release`` on both levels of release 1.1 and of release
1.2, each with its own ``--out`` and 6 or 7 threads, in the project's own
build: release 1.1's layouts there equal its hand-off (``make
check-start-rebuilt``), and release 1.2's are equal under ``cmp`` to those of
the clean build of run ``signoff-release-7``. Release 1.1's partition ran
at commit ``f7bb8f2`` and its top at ``e9a21d1``, release 1.2's levels at
``cf42437``; none of the commits between them touches release 1.1's
sources, cases or configurations.

.. code-block:: text

   PASS  faults       2 of 2 items passed, 295 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS decoder_partition_r11: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  faults       5 of 5 items passed, 562 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS staircase_decoder_r11: 31 passed; not applicable: frozen, antenna, rebuilt
   PASS  frozen       12 of 12 items passed
   PASS  faults       6 of 6 items passed, 390 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS decoder_partition_r12: 31 passed; not applicable: antenna, rebuilt, levels
   ERROR frozen       0 of 1 items passed, 23 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  faults       5 of 5 items passed
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL staircase_decoder_r12 (not signed off): 31 passed; failed: frozen; not applicable: antenna, rebuilt

Release 1.1 was declared without ``--release``; both its levels now pass
it. The partition took 33 min and the top 60. Mutants under the release
draw: release 1.1's partition 96.7% and 90%, its top 90% and 100%; release
1.2's partition 93.3% and 90%.

Release 1.2's partition passed at the second attempt: the first stopped at
the ``record`` check, because ``runs/signoff.csv`` had no row for
``decoder_partition_r12`` yet. The rows come from the clean run
(``--record``) and were committed in ``cf42437``.

Release 1.2's top cannot pass under ``--release``: every other check
passed, DRC and ``record`` among them, but the frozen check's guard stays
open (``signoff/pending``, run ``eco-2``), and the release bars allow
nothing open. It took 56 min. That miss is the only one of the four
levels.
