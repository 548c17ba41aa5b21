release-2: the release bars on the ECO'd design, both levels signed off
=======================================================================

``signoff run --release`` on the ECO's configurations, in the clone of
``signoff-release-4`` (commit 32d4ac7) after its whole runs had recorded
their figures, each with its own ``--out``: the partition on 4 threads
beside the tops' whole runs, then the top on 8 threads beside our own
checks and the landing checks. The release bars allow no open item of the
command's own.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 249 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS decoder_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed, 106 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS staircase_decoder_eco: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict under ``--release``
     - setup, hold
     - mutants, all and control
     - time
   * - ``decoder_partition_eco``
     - SIGNOFF PASS, 30 checks, record within the bars of runs/signoff.csv
     - +96.8 ps, +8.4 ps
     - 90%, 90%
     - 2,457 s
   * - ``staircase_decoder_eco``
     - SIGNOFF PASS, 31 checks, record within the bars of runs/signoff.csv
     - +154.9 ps, +5.0 ps
     - 90%, 100%
     - 2,312 s

Against ``release-1``, the top now passes ``frozen`` on the output of its
own ECO stage (see ``signoff-release-4``), and the partition's control
mutants rose from 85% to 90% with the bench of commit 81a49ae. The
project's own pending row (see the release notes) is not an item of the
command and does not enter its bars.
