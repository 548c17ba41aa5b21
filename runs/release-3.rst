release-3: the release bars on the ECO'd design at release 1.0.1
================================================================

``signoff run --release`` on the ECO's configurations, in the clone of
``signoff-release-5`` (commit ``f57b01d``) after its whole runs and own
checks, each with its own ``--out`` and 7 threads, side by side. The
partition took 28 min and the top about 50.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 221 s
   PASS  faults       2 of 2 items passed, 233 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS decoder_partition_eco: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  frozen       4 of 4 items passed, 125 s
   PASS  faults       4 of 4 items passed, 398 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS staircase_decoder_eco: 32 passed; not applicable: antenna, rebuilt

Against ``release-2`` each level gains the ``faults`` check, which plants
the bench's deliberate faults and needs each to fail. The ``record`` check
holds every main figure within 2% of runs/signoff.csv. Mutants under the
release draw: partition ECO 93.3% and 90%, top ECO 90% and 100%.
