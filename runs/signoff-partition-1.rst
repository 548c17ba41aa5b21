signoff-partition-1: the whole sign-off run of the partition
============================================================

Commit 844ff9b for the layout and a01918e for the configuration,
``signoff run signoff/decoder_partition.toml --record`` with 6 cores, 31
minutes. The first whole run of the same layout failed only structure (five
message bits that the destination does not read, now allowed with their
reason) and record (no row yet); this one passes.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 62 s
   PASS  size         2 of 2 items passed, 72 s
   PASS  structure    7 of 7 items passed, 76 s
   PASS  grid         7 of 7 items passed, 84 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  lvs          7 of 7 items passed, 291 s
   PASS  equiv        6 of 6 items passed, 320 s
   PASS  electrical   13 of 13 items passed, 467 s
   PASS  parasitics   3 of 3 items passed, 470 s
   PASS  corners      11 of 11 items passed, 472 s
   PASS  slack        36 of 36 items passed, 473 s
   PASS  crossings    2 of 2 items passed, 713 s
   PASS  rtl          7 of 7 items passed, 979 s
   PASS  exceptions   3 of 3 items passed, 1076 s
   PASS  constrained  19 of 19 items passed, 1076 s
   PASS  clocks       10 of 10 items passed, 1076 s
   PASS  sdc          20 of 20 items passed, 1077 s
   PASS  macros       11 of 11 items passed, 1166 s
   PASS  coverage     3 of 3 items passed, 1300 s
   PASS  bench        10 of 10 items passed, 1352 s
   PASS  routing      6 of 6 items passed, 1420 s
   PASS  power        3 of 3 items passed, 1533 s
   PASS  gatesim      14 of 14 items passed, 1643 s
   PASS  drc          3 of 3 items passed, 1696 s
   PASS  ir           2 of 2 items passed, 1742 s
   PASS  mutants      2 of 2 items passed, 1862 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS decoder_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells / placed cells
     - 33,892 / 40,232
   * - core area, utilization after the tree and repair
     - 15,560 um2, 61.7%
   * - setup / hold slack
     - +115.0 / +6.2 ps
   * - clock skew / latency
     - 23.6 / 188.0 ps
   * - power at the workload / IR drop
     - 52.9 mW / 0.67%
   * - router violations
     - 0
   * - mutants (partition RTL) / lines / branches
     - 93.3% / 100% / 99.4%

The figures stand in ``runs/signoff.csv``. Paths that touch the SRAMs are
estimates, because their timing views are typical only; the GDS holds the
SRAMs as empty cells, since the kit ships no layout for them, and LVS took
them as black boxes by their LEF pins.
