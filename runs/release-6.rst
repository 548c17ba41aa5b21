release-6: the release bars on release 1.3.1
============================================

``signoff run --release`` on both levels of release 1.3.1, side by side with
4 and 5 threads, in the clean clone of run ``signoff-release-9`` brought to
commit ``43cfde7``, which adds the clean run's rows of ``runs/signoff.csv``
and changes no source, constraint or configuration. Each run wrote to a
folder of its own (``build/r131/signoff/NAME.release``), so the top's
levels check read the partition's verdict of the whole run. The machine
also ran the hand-off and a landing-check run meanwhile.

.. code-block:: text

   PASS  mutants      3 of 3 items passed, 1980 s
   PASS  faults       9 of 9 items passed, 486 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS decoder_partition_r131: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  mutants      3 of 3 items passed, 2760 s
   PASS  drc          3 of 3 items passed, 2921 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       5 of 5 items passed, 155 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS staircase_decoder_r131: 31 passed; not applicable: frozen, antenna, rebuilt

The partition took 44 min and the top 54. The release draws equal the
default ones: the partition 93.3% and 85%, the top 90% and 95%, with the
survivors of runs ``mutants-5``, ``mutants-6``, ``mutants-7`` and
``signoff-release-8``.
