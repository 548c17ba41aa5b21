route-1: partition through clock tree, routing and views
========================================================

Commit 844ff9b, stages cts, route, final, views and gds of the partition
with 8 threads (21 s, 68 s, 24 s, 3 x 8 s, 31 s).

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup / hold ps
     - FF setup / hold ps
   * - after the tree, before repair
     - +56.8 / -10.2
     - +190.4 / -22.4
   * - after the tree, repaired
     - +54.0 / +14.2
     - +190.4 / +8.0
   * - global route, repaired
     - +102.4 / +10.6
     - +215.5 / +3.6
   * - final, extracted
     - +109.6 / +19.7
     - +221.6 / +10.0

No global-route overflow; 0 DRC markers after detailed routing. The tree
has 448 BUFx12 buffers, 22.5 ps of skew and at most 34.4 ps of clock-pin
slew at TT (limit 60). 40,232 cells, 61.7% utilization after the tree and
repair.

Sign-off's groups slack, electrical, clocks, placement and routing on this
layout (``make signoff-partition-route``):

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       10 of 10 items passed
   figures: ... cell_area_um2=6451.5 wire_length_um=2.7141e+05 setup_slack_ns=0.11497 hold_slack_ns=0.006225

What the first attempts showed and what followed:

* 365 DRC markers at the register file's pin edge, whose pins lie 0.024 um
  from its own M4 supply stripes, so a via on a pin breaks the end-of-line
  rule. M5 is blocked along each macro's pin edge during routing; 2 markers
  remained.
* Those 2 lay where two row-store banks abut: 0.048 um from a pin to the
  lower bank's M4 obstruction, where wide metal needs 0.072. A stack gap
  of 0.096 um cleared them.
* Hold repair with a 15 ps margin hit the buffer limit at 7,537 buffers.
  Freeing the kit's HB delay cells for hold repair alone, and repairing only
  the ends that miss, took it to about 3,400.
* Sign-off's hold read +3.2 ps at FF with a 5 ps margin after routing; the
  margin is now 10 ps, because flat timing reads hold inside a block 4 to 6
  ps worse. Sign-off then reads +6.2 ps.
* 26 ports had no buffer (sign-off electrical); ports are buffered at the
  start of the tree stage. Shift-mode hold from ``scan_in`` failed by up to
  46 ps because the functional SDC holds ``scan_in`` at 0; the layout now
  lifts that case analysis and times ``scan_in`` with the shift SDC's
  figures.

Not run here: drc, lvs, grid, power and ir of the routed partition
(see the whole sign-off run), equivalence of the final netlist, gate-level
simulation. The kit ships no GDS for either SRAM, so both stay empty cells
in the merge.
