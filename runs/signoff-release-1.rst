signoff-release-1: make signoff from a clean checkout of 25adc2d
================================================================

A clean clone of commit 25adc2d, built and judged by ``make signoff`` alone
(8 threads, 73 minutes): synthesis and layout of both levels, the
partition's whole run (``signoff-partition-3``), then the top's
(``signoff-top-3``). The own checks did not run, because the top's run
failed first.

The partition passes:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 39 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  grid         7 of 7 items passed, 63 s
   PASS  lvs          7 of 7 items passed, 180 s
   PASS  equiv        6 of 6 items passed, 183 s
   PASS  parasitics   3 of 3 items passed, 205 s
   PASS  electrical   13 of 13 items passed, 206 s
   PASS  corners      11 of 11 items passed, 207 s
   PASS  slack        36 of 36 items passed, 207 s
   PASS  macros       11 of 11 items passed, 457 s
   PASS  coverage     3 of 3 items passed, 471 s
   PASS  exceptions   3 of 3 items passed, 562 s
   PASS  constrained  19 of 19 items passed, 563 s
   PASS  clocks       10 of 10 items passed, 563 s
   PASS  sdc          20 of 20 items passed, 563 s
   PASS  crossings    2 of 2 items passed, 676 s
   PASS  bench        10 of 10 items passed, 743 s
   PASS  routing      6 of 6 items passed, 828 s
   PASS  rtl          7 of 7 items passed, 1069 s
   PASS  gatesim      14 of 14 items passed, 1099 s
   PASS  drc          3 of 3 items passed, 1121 s
   PASS  power        3 of 3 items passed, 1186 s
   PASS  mutants      2 of 2 items passed, 1245 s
   PASS  ir           2 of 2 items passed, 1332 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS decoder_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures: setup +74.7 ps, hold +9.1 ps, 53.06 mW, IR 0.67% on each rail,
clock skew 33.2 ps, port skew 11.5 ps, mutants 93.3% (control 85%),
coverage 100% of lines and 99.4% of branches.

The top fails two checks:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 46 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 69 s
   PASS  placement    4 of 4 items passed, 133 s
   PASS  parasitics   3 of 3 items passed, 152 s
   FAIL  electrical   7 of 13 items passed, 153 s
           fail slew/func/SS: 88 pins over; worst u_output.column_0_sum[54]$_DFF_P_/SE 0.445 ns (at most 0.32), u_output.column_0_sum[47]$_DFF_P_/SE 0.445 ns (at most 0.32)
           fail slew/func/TT: 82 pins over; worst u_output.column_0_sum[54]$_DFF_P_/SE 0.4379 ns (at most 0.32), u_output.column_0_sum[47]$_DFF_P_/SE 0.4379 ns (at most 0.32)
           fail slew/func/FF: 85 pins over; worst u_output.column_0_sum[54]$_DFF_P_/SE 0.4473 ns (at most 0.32), u_output.column_0_sum[47]$_DFF_P_/SE 0.4473 ns (at most 0.32)
           fail slew/shift/SS: 88 pins over; worst u_output.column_0_sum[54]$_DFF_P_/SE 0.445 ns (at most 0.32), u_output.column_0_sum[47]$_DFF_P_/SE 0.445 ns (at most 0.32)
           fail slew/shift/TT: 82 pins over; worst u_output.column_0_sum[54]$_DFF_P_/SE 0.4379 ns (at most 0.32), u_output.column_0_sum[47]$_DFF_P_/SE 0.4379 ns (at most 0.32)
           fail slew/shift/FF: 85 pins over; worst u_output.column_0_sum[54]$_DFF_P_/SE 0.4473 ns (at most 0.32), u_output.column_0_sum[47]$_DFF_P_/SE 0.4473 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 159 s
   PASS  corners      11 of 11 items passed, 160 s
   PASS  equiv        6 of 6 items passed, 191 s
   PASS  grid         7 of 7 items passed, 243 s
   PASS  routing      6 of 6 items passed, 292 s
   PASS  clocks       16 of 16 items passed, 468 s
   PASS  exceptions   3 of 3 items passed, 474 s
   PASS  constrained  19 of 19 items passed, 474 s
   PASS  bench        11 of 11 items passed, 474 s
   PASS  sdc          21 of 21 items passed, 479 s
   PASS  crossings    7 of 7 items passed, 482 s
   PASS  macros       7 of 7 items passed, 563 s
   PASS  rtl          7 of 7 items passed, 575 s
   PASS  coverage     3 of 3 items passed, 600 s
   PASS  gatesim      14 of 14 items passed, 620 s
   PASS  power        4 of 4 items passed, 720 s
   PASS  lvs          7 of 7 items passed, 755 s
   FAIL  ir           0 of 2 items passed, 920 s
           fail drop/VDD: 3.272 % (at most 2), 22.9 mV at u_partition_4 (215.304, 77.403)
           fail drop/VSS: 3.147 % (at most 2), 22 mV at u_partition_1 (215.298, 239.205)
   PASS  mutants      2 of 2 items passed, 1638 s
   PASS  drc          3 of 3 items passed, 2820 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL staircase_decoder (not signed off): 27 passed; failed: ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Diagnosis and fixes:

* ir: this is the first top run in which the partition's own run had
  judged the same GDS before the top's started, so each partition counted
  with its 53 mW. In ``signoff-top-2`` and the runs after it the
  partitions' nodes sat at 0.700 V, so the drop of 0.89% to 1.11% read then
  left the partitions out. The analysis draws a partition's current from
  each M6 stripe at the partition's centre line, and the nearest M7 straps
  stood 4 and 7 um away on the 1.32 ohm/um stripe. M7 and M9 straps now
  straddle each partition's centre, M8 straps are twice as dense and the
  M6 to M7 vias have 28 cuts (81c1e9c). The IR check alone on that layout,
  with the partitions' 53.06 mW set in a copy of the configuration, reads
  1.18% on each rail.
* electrical: 88 scan-enable pins at the spine's east end missed the slew
  limit once routed. The top's route stage now runs repair_design on the
  global routes (4f2a843), and the electrical check passes on the rebuilt
  top.
