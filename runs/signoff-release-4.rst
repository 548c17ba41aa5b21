signoff-release-4: the frozen design and the ECO at both levels, all four signed off
=====================================================================================

A clean clone of commit 32d4ac7, built and judged by ``make signoff`` alone:
the frozen design of ``route-4`` and ``route-top-7``, the partition ECO of
``eco-1``, and the top's new ECO stage, at both levels, then our own
checks. The frozen chain and the ECO chain ran side by side on 7 threads
each, beside two DRC draws of four threads each (``drc-seeds-1``). The run
took 5,710 s (1 h 35 min) and ended without an error (exit 0). Every whole
run wrote runs/signoff.csv, whose figures came out equal to those
committed, so the file is unchanged.

Cause and fix
-------------

In ``signoff-release-3`` the ECO top's whole run failed ``frozen`` alone,
because the layout it judged was a copy of the frozen top's final DEF,
byte for byte, and the check refuses a start that is the final layout
itself. The ECO top had no stage of its own.

Commit 32d4ac7 gives it one. ``make eco-top`` copies the frozen top's
routed database into the ECO's folder and runs the top's final script
there over the ECO'd partition's views. The script first checks that the
views keep the outline and the 405 pins that the top was placed with, then
fills, connects the supplies, writes the top's own final database, DEF and
netlist, extracts each corner and reports timing and drop. The ECO's
configuration now starts ``frozen`` from the frozen top's routed layout,
which that stage starts from, and keeps netlist, placement, pins and
outline. The ECO top's views, flat timing and hand-off read the new final
folder.

.. code-block:: text

   views: decoder_partition read from its final views, outline and 405 pins as placed
   timing: slow     setup WNS   143.6 ps TNS       0.0 ps   hold WNS    23.1 ps TNS       0.0 ps
   timing: fast     setup WNS   367.5 ps TNS       0.0 ps   hold WNS    10.1 ps TNS       0.0 ps
   staircase_decoder_eco: PASS  frozen       4 of 4 items passed, 158 s
   staircase_decoder_eco: SIGNOFF PASS staircase_decoder_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check reports 0 cells added, removed, resized or moved and 0
nets rerouted. The DEF, netlist and parasitics that the stage writes are
equal to the frozen top's under ``cmp``, as they should be, since only the
partitions' insides changed.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
     - partition ECO
     - top ECO
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - setup, worst of SS, TT, FF
     - +96.9 ps
     - +154.9 ps
     - +96.8 ps
     - +154.9 ps
   * - hold, worst (FF)
     - +8.4 ps
     - +5.0 ps
     - +8.4 ps
     - +5.0 ps
   * - IR drop, VDD
     - 0.67%
     - 1.18%
     - 0.67%
     - 1.18%
   * - power at TT, workload
     - 53.1 mW
     - 326.3 mW
     - 53.1 mW
     - 326.3 mW
   * - clock skew, port skew
     - 25.7 ps, 5.5 ps
     - 27.1 ps, 12.2 ps
     - 25.7 ps, 5.5 ps
     - 27.1 ps, 12.2 ps
   * - mutants, all and control
     - 90%, 90%
     - 90%, 100%
     - 90%, 90%
     - 90%, 100%
   * - coverage, lines and branches
     - 100%, 99.4%
     - 100%, 99.4%
     - 100%, 99.4%
     - 100%, 99.4%
   * - DRC, judged markers
     - 0 (36 of 169 windows)
     - 0 (282 of 1,408 windows)
     - 0 (36 of 169 windows)
     - 0 (282 of 1,408 windows)
   * - frozen, against the start
     - n/a
     - n/a
     - 15 added, 6 removed, 0 resized or moved, 43 nets rerouted
     - 0 changes

The partition's control mutants rose from 85% to 90% against
``signoff-release-3``, with the bench of commit 81a49ae (see ``mutants-3``).
Every other figure equals that run's.

Our own checks, all passing:

.. code-block:: text

   flat func slow: setup 90.4 ps, hold 23.1 ps, unannotated drivers 0 (and 15875 with no load)
   flat func fast: setup 362.2 ps, hold 10.0 ps, unannotated drivers 0 (and 15875 with no load)
   flat shift slow: setup 363.1 ps, hold 23.1 ps, unannotated drivers 0 (and 15875 with no load)
   flat shift fast: setup 659.4 ps, hold 10.0 ps, unannotated drivers 0 (and 15875 with no load)
   PASS scan_shift_tb: 4 chains, 4043 shifts
   PASS scan_shift_tb: 7 chains, 17667 shifts
   pass ir-drop sum: VDD 1.856 %, VSS 1.748 % (at most 3.0)
   pass port-registers placement: pin to register, Manhattan, worst 7.0 um (ing_data[62]), mean 3.5 um, 0 over 30 um
   pass eco-budget: 21 cells touched (15 added, 6 removed, 0 resized, 0 moved) of 42595 frozen standard cells, 0.05% against 3% (1277 cells)
   SLVT share 0.3% of the standard cells
   SLVT share 2.9% of the standard cells

Flat timing of the ECO'd design, which now reads the ECO top's own final
netlist and parasitics, gave the same figures as the frozen design's
(printed above once). The floorplan checks, the four-state reset runs, the
two-state reset runs (8 passed) and the clock reports passed as in
``signoff-release-3``.

Notes
-----

The build from synthesis to both levels' GDS, the ECO included, took
about 5 minutes; the partitions' whole runs then took 32 and 34 minutes,
the tops' 52 and 53, and our own checks about 3. The ``--release``
runs of the ECO'd design are in ``release-2``. The seven mutants that
``mutants-3`` lists as observable but uncaught are still owed tests; the
default draws here caught every bar.
