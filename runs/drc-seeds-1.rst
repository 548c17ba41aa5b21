drc-seeds-1: further DRC draws on the final layouts
===================================================

The drc check runs the flow's KLayout deck on a sample of 10 um windows: 36
of the partition's 169 and 282 of the top's 1,408. ``signoff run --only drc
--seed N`` draws other windows. We ran four further draws on the
partition's final layout of ``route-4`` (commit d02dc57) and two on the
top's (the top of ``route-top-7``, as built for ``signoff-release-3``), each
with its own ``--out`` under ``build/drc_seeds/``, two threads each for the
partition and four each for the top, beside the other runs.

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
     - 0
     - 108,763
     - 4,100 s
   * - top
     - 22
     - 282 of 1,408
     - 0
     - 114,841
     - 4,131 s

Every draw passed at both levels: ``gds/wires`` and ``gds/cells`` found
the GDS equal to the database, and the deck (258 rules) found no marker
outside the rules that stock blocks break. No marker needed a fix in the
flow. The check reports how many windows it ran, not where they lie, so the
overlap between draws is not known; five draws of 36 windows cover at most
all 169 of the partition, and three of 282 at most 846 of the top's 1,408.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4100 s
           note: the deck ran on 282 of the die's 1408 windows; --seed draws others
           note: 108763 markers lie in 17 rules that stock blocks break too, and are not judged

The top's draws are the long pole. A first attempt at two and three
threads beside four whole sign-off runs reached 4 of 282 windows in 40
minutes and was stopped. The two draws in the table ran later, at four
threads each, beside the ``make signoff`` of ``signoff-release-4``. Their
layout is the one that run rebuilt (the final DEFs are equal under ``cmp``;
the GDS files differ only in their library and structure dates).
