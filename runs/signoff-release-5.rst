signoff-release-5: release 1.0.1, all four levels signed off again
==================================================================

A clean clone of commit ``f57b01d``, built and judged by ``make signoff``
alone, with the frozen and ECO chains side by side on 7 threads each. The
run took 85 min and printed no make error. Beside it ran the four mutant
draws of ``mutants-4`` for its first 40 minutes and a landing check for its
last 20.

That commit changes the bench, adds ``[[fault]]`` entries and changes the
GDS writer's dates, and nothing else that reaches a layout. Every netlist
and DEF that the run built equals the one of ``signoff-release-4`` under
``cmp``: synthesis of both levels and of the ECO, and the final DEF and
netlist of the partition, the top, the ECO'd partition and the ECO top.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
     - partition ECO
     - top ECO
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - setup, worst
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
   * - mutants, all and control (default draw)
     - 90%, 90%
     - 90%, 100%
     - 93.3%, 90%
     - 90%, 100%
   * - faults planted and caught
     - none listed
     - 1 of 1
     - 2 of 2
     - 4 of 4

The new ``faults`` check is the only change of verdicts: the top gains it
(29 to 30 checks) and so do both ECO levels. Each planted fault failed the
bench:

.. code-block:: text

   credit_reset_5_to_4          LATE in the credit case 5: read 0000000c from 28, expected 00000000
   past_cutoff_partition_0      cut case: LATE rose by 7 across the cut, expected 6, one late pass 1 in each partition
   cutoff_marker_on_rejection   correction_crossbar.sv:242 assertion (markers carry different passes)
   started_inverted_part5       cut case: LATE rose by 5 across the cut, expected 6, one late pass 1 in each partition
   partition_1_drop_held        overload_partition_1: DROPPED 0, the burst into one partition dropped nothing
   partition_0_stall_held       stall case: STALLS still 0 after the write-backs of partition 0 backed up
   partition_3_drop_in_flush    stale flush case: DROPPED 5, expected 4 drops before the flush

The past-cutoff fault stops at the overload run's cut case, which runs
ahead of ``final_pass_cutoff``; on that case alone it reads ``SKIPPED 82
after pass 4 of period 4, expected 96`` (``mutants-4``).

The bench figures did not move (workload 17,326 cycles, 384 decodes a block
period, latency 2,889, ``WBQ_HIGH`` 24). The longest run is now align, at
41,973 cycles. Every whole run wrote runs/signoff.csv, which came out
unchanged.

Own checks
----------

Every own check passed, with the figures of ``signoff-release-4``:

.. code-block:: text

   pass scan chains: 4 chains of 2021 to 2022 flops / 7 chains of 81 to 747 flops
     PASS scan_shift_tb: 4 chains, 4043 shifts
     PASS scan_shift_tb: 7 chains, 17667 shifts
   flat func slow: setup 90.4 ps, hold 23.1 ps, unannotated drivers 0 (and 15875 with no load)
   flat func fast: setup 362.2 ps, hold 10.0 ps, unannotated drivers 0 (and 15875 with no load)
   flat shift slow: setup 363.1 ps, hold 23.1 ps, unannotated drivers 0 (and 15875 with no load)
   flat shift fast: setup 659.4 ps, hold 10.0 ps, unannotated drivers 0 (and 15875 with no load)
   flat func slow: no load on 15869 FAx1_ASAP7_75t_L/CON
   flat func slow: no load on 6 FAx1_ASAP7_75t_SL/CON
   pass ir-drop sum: VDD 1.856 %, VSS 1.748 % (at most 3.0)
   pass port-registers placement: pin to register, Manhattan, worst 7.0 um (ing_data[62]), mean 3.5 um, 0 over 30 um
   pass eco-budget: 21 cells touched (15 added, 6 removed, 0 resized, 0 moved) of 42595 frozen standard cells, 0.05% against 3% (1277 cells)

The flat timing lines are the same for the frozen and the ECO'd design.
The four-state and two-state reset runs, the clock reports, the SLVT share
and the floorplan checks passed as before.
