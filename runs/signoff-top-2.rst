signoff-top-2: the top with the RTL scan wiring and the new grid
================================================================

Commit 7fb5e7d: the top RTL wires each core chain through its partition
(9b2a305), M7 straps over the partitions join every M6 supply stripe
(342df77), and hold is repaired before detailed routing (7fb5e7d). The
partition is that of ``signoff-partition-2``, whose run went on beside
this one (8 cores, 42 minutes).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 48 s
   FAIL  structure    6 of 7 items passed, 49 s
           fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[2]
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 83 s
   FAIL  equiv        6 of 7 items passed, 166 s
           fail pending/macros: nothing fails under the pending row staircase_decoder:equiv:macros: remove the row
   PASS  placement    4 of 4 items passed, 179 s
   PASS  parasitics   3 of 3 items passed, 183 s
   PASS  electrical   13 of 13 items passed, 183 s
   PASS  slack        36 of 36 items passed, 185 s
   PASS  corners      11 of 11 items passed, 186 s
   PASS  grid         7 of 7 items passed, 472 s
   PASS  bench        11 of 11 items passed, 501 s
   PASS  clocks       16 of 16 items passed, 502 s
   PASS  exceptions   3 of 3 items passed, 502 s
   PASS  constrained  19 of 19 items passed, 502 s
   PASS  sdc          21 of 21 items passed, 506 s
   PASS  crossings    7 of 7 items passed, 513 s
   PASS  routing      6 of 6 items passed, 538 s
   PASS  macros       7 of 7 items passed, 565 s
   PASS  coverage     3 of 3 items passed, 566 s
   PASS  gatesim      14 of 14 items passed, 578 s
   PASS  power        4 of 4 items passed, 651 s
   FAIL  rtl          7 of 9 items passed, 676 s
           fail pending/macros: nothing fails under the pending row staircase_decoder:rtl:macros: remove the row
           fail pending/registers: nothing fails under the pending row staircase_decoder:rtl:registers: remove the row
   PASS  lvs          7 of 7 items passed, 816 s
   FAIL  ir           2 of 3 items passed, 840 s
           fail pending/*: nothing fails under the pending row staircase_decoder:ir:*: remove the row
   PASS  mutants      2 of 2 items passed, 1846 s
   FAIL  drc          3 of 5 items passed, 2538 s
           fail rule/M7.W.2: 1577 of 'Max. horizontal width of M7 : 640nm' at (223.16, 147.42) in staircase_decoder, (223.16, 147.96) in staircase_decoder, (223.16, 148.50) in staircase_decoder and 1574 more; stock blocks have none
           fail rule/V0.M1.AUX.3: 4 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (34.68, 149.71) in staircase_decoder, (201.39, 240.45) in staircase_decoder, (38.56, 203.46) in staircase_decoder and 1 more; st
   FAIL  levels       0 of 1 items passed, 0 s
           fail decoder_partition: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for staircase_decoder: run once with --record, and commit it
   SIGNOFF FAIL staircase_decoder (not signed off): 23 passed; failed: equiv, rtl, structure, ir, drc, levels, record; not applicable: frozen, antenna, rebuilt, faults

What it settled:

* equiv and rtl now pass. The partitions' scan inputs match between RTL and
  layout, and the 11 counter-sum registers that were undecided are proved
  (4 of 15,148 compare points rest on random cycles, which rtl allows).
* The IR drop read 0.886% on VDD and 0.888% on VSS, at spine cells (a
  clock buffer at 41.5, 169.8 um). This figure leaves the partitions out:
  their nodes sat at 0.700 V, because the partition's own run on the
  rebuilt GDS had not finished when this run started, so no partition
  power was counted. ``signoff-release-1`` shows the drop with it.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-top-1
     - signoff-top-2
   * - IR drop, VDD (partitions' power left out in signoff-top-2)
     - 6.85%
     - 0.89%
   * - IR drop, VSS (the same)
     - 3.86%
     - 0.89%
   * - macro inputs that differ from the RTL
     - 24
     - 0
   * - undecided registers
     - 11
     - 0

Misses and their fixes:

* structure: after stitching moved ``scan_out[2]`` to the top's last flop,
  the partition's net kept the port's name and read as a second driver.
  Placement now renames it (f545ffb).
* drc, M7.W.2: the via stacks from the M2 rails to the M9 straps had M7 pads
  1.39 um wide against 0.64. They now keep M5 and M7 at minimum width
  (058184a).
* drc, V0.M1.AUX.3: four M1 jogs of the router over a cell pin's V0. Both
  levels now route from M2 up (058184a).
* levels failed because the partition's own run had not finished, and
  record because the top had no row in runs/signoff.csv yet.
* The pending rows of equiv, rtl and ir had nothing left to hold and are
  removed.
