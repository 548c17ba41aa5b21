release-5: the release bars on release 1.3, and release 1.2's top
=================================================================

``signoff run --release`` on both levels of release 1.3, side by side with
4 and 5 threads, in the clean clone of run ``signoff-release-8`` brought to
commit ``2394fac``, which adds the clean run's rows of ``runs/signoff.csv``
and changes no source, constraint or configuration. The top's levels check
read the partition's verdict of the whole run. Release 1.2's top ran the
same way in the project's build (run ``signoff-top-3``).

.. code-block:: text

   PASS  mutants      3 of 3 items passed, 2064 s
   PASS  faults       6 of 6 items passed, 403 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS decoder_partition_r13: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  mutants      3 of 3 items passed, 2797 s
   PASS  drc          3 of 3 items passed, 3411 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       5 of 5 items passed, 202 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS staircase_decoder_r13: 31 passed; not applicable: frozen, antenna, rebuilt
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS staircase_decoder_r12: 31 passed; not applicable: frozen, antenna, rebuilt

The partition took 41 min and the top 60, the two sharing the machine with
release 1.2's top run. The release draws equal the default ones: the
partition 93.3% and 90% with the survivors of runs ``mutants-5`` and
``mutants-6``, the top 90% and 100% with those of run ``mutants-5`` and
``register_port.sv:122`` (run ``signoff-release-8``).

Every level of releases 1.3, 1.2 and 1.1 now passes under ``--release``
(runs ``release-4``, ``signoff-top-3`` and this one).
