drc-seeds-1: further DRC draws on the final layouts
===================================================

The drc check runs the flow's KLayout deck on a sample of 10 um windows: 36
of the partition's 169 and 282 of the top's 1,408. ``signoff run --only drc
--seed N`` draws other windows. We ran four further draws on the
partition's final layout of ``route-4`` (commit d02dc57) and started draws
on the top's, each with its own ``--out`` under ``build/drc_seeds/``, two
threads each for the partition, beside the other runs.

.. list-table::
   :header-rows: 1

   * - level
     - seed
     - windows
     - judged markers
     - markers in rules that stock blocks break too
     - time
   * - partition
     - 11
     - 36 of 169
     - 0
     - 18,634
     - 1,735 s
   * - partition
     - 12
     - 36 of 169
     - 0
     - 17,968
     - 1,657 s
   * - partition
     - 13
     - 36 of 169
     - 0
     - 19,142
     - 1,862 s
   * - partition
     - 14
     - 36 of 169
     - 0
     - 18,017
     - 1,780 s
   * - partition, in ``signoff-release-3``
     - default
     - 36 of 169
     - 0
     - 19,406
     - in the whole run
   * - top, in ``signoff-release-3``
     - default
     - 282 of 1,408
     - 0
     - 110,928
     - in the whole run
   * - top
     - 21
     - 282 of 1,408
     - stopped after 18 windows
     - n/a
     - n/a
   * - top
     - 22
     - 282 of 1,408
     - not run
     - not run
     - not run

Every draw at the partition passed: ``gds/wires`` and ``gds/cells`` found
the GDS equal to the database, and the deck found no marker outside the
rules that stock blocks break. No marker needed a fix in the flow. The
check reports how many windows it ran, not where they lie, so the overlap
between draws is not known; five draws of 36 windows cover at most all 169.

The top's draws are the long pole: a whole top drc took about 50 minutes on
8 threads. Two draws at two and three threads, started beside the four
whole sign-off runs, had reached 4 of 282 windows after 40 minutes and were
stopped. Seed 21 was restarted alone on six threads and stopped again after 18
windows in 20 minutes, to leave the cores to the ECO top's whole runs. Both
top draws are owed, and stand in the pending row ``drc_top_seed_draws``.
