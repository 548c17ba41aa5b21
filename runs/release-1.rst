release-1: the release bars on the ECO'd design
================================================

``signoff run --release`` on the ECO's configurations, in the clone of
``signoff-release-3`` after its whole runs had recorded their figures (the
partition at commit 1368ce4, the top at e0f7360, 6 threads each). The
release bars allow no open item of the command's own.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS decoder_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   ERROR frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL staircase_decoder_eco (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict under ``--release``
     - setup, hold
   * - ``decoder_partition_eco``
     - SIGNOFF PASS, 30 checks, record within 2% of runs/signoff.csv
     - +96.8 ps, +8.4 ps
   * - ``staircase_decoder_eco``
     - SIGNOFF FAIL: 30 passed, ``frozen`` refused its start as the final layout itself (see ``signoff-release-3``)
     - +154.9 ps, +5.0 ps

A first release run of the partition, on the work tree, failed only its
record check, because the work tree's runs/signoff.csv had no row for the
ECO yet; the runs above read the clone's, which the whole runs had just
written. The project's own pending rows (see the release notes) are not
items of the command and do not enter its bars.
