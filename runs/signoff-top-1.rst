signoff-top-1: the whole sign-off run of the top
================================================

Commit 9f6d198 for the configuration, the layout of ``route-top-2``, the
partition's PASS of ``signoff-partition-1``. The whole run (6 cores) was
stopped after its lvs check read a GDS older than the rebuilt layout; the GDS
was merged again and the checks from lvs on were run again
(``--only lvs,drc,equiv,rtl,power,ir,levels,clocks,macros,antenna,...``)
with the ``[[inserted]]`` entry back to top ports only. Lines of the first
run, up to the stop:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  parasitics   3 of 3 items passed, 426 s
   PASS  electrical   13 of 13 items passed, 449 s
   PASS  placement    4 of 4 items passed, 453 s
   PASS  slack        36 of 36 items passed, 453 s
   PASS  crossings    7 of 7 items passed, 460 s
   PASS  corners      11 of 11 items passed, 461 s
   PASS  coverage     3 of 3 items passed, 493 s
   PASS  grid         7 of 7 items passed, 521 s
   PASS  macros       7 of 7 items passed, 610 s
   PASS  exceptions   3 of 3 items passed, 630 s
   PASS  clocks       16 of 16 items passed, 630 s
   PASS  constrained  19 of 19 items passed, 630 s
   PASS  sdc          21 of 21 items passed, 634 s
   PASS  routing      6 of 6 items passed, 694 s
   PASS  bench        11 of 11 items passed, 776 s
   PASS  gatesim      14 of 14 items passed, 805 s
   PASS  power        4 of 4 items passed, 848 s

Lines of the second run:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   FAIL  equiv        5 of 6 items passed, 515 s
           fail macros: 24 of 1296 macro inputs differ from the synthesised netlist: u_partition_5/scan_in[0], u_partition_5/scan_in[1], u_partition_5/scan_in[2], u_partition_5/scan_in[3], u_partition_4/scan_in[0] and 19 more
   PASS  macros       7 of 7 items passed, 545 s
   PASS  clocks       16 of 16 items passed, 590 s
   PASS  power        4 of 4 items passed, 675 s
   FAIL  rtl          4 of 6 items passed, 705 s
           error registers: 11 of 4563 registers' next states are undecided, with differences elsewhere: u_registers.skip_sum[1], u_registers.skip_sum[2], u_registers.skip_sum[3], u_registers.skip_sum[4], u_registers.skip_sum[5] and 6 more
           fail macros: 24 of 1296 macro inputs differ from the RTL: u_partition_5/scan_in[0], u_partition_5/scan_in[1], u_partition_5/scan_in[2], u_partition_5/scan_in[3], u_partition_4/scan_in[0] and 19 more
   PASS  lvs          7 of 7 items passed, 738 s
   FAIL  ir           0 of 2 items passed, 862 s
           fail drop/VDD: 6.8493 % (at most 2), 47.9 mV at u_partition_1 (215.304, 236.889)
           fail drop/VSS: 3.8594 % (at most 2), 27 mV at u_partition_1 (215.298, 239.205)

Misses, each in ``signoff/pending``:

* equiv and rtl, macros: the partitions' ``scan_in`` pins are tied low in
  the RTL and driven by the top's chains in the layout. The fix is in the
  RTL: wire the chains through the partitions as the layout stitches them.
* rtl, registers: 11 counter-sum registers undecided once those inputs
  differ.
* ir: 6.85% on VDD and 3.86% on VSS at partition 1 against the top's share
  of 2%. No power sources are given, and only part of each partition's M6
  stripes take vias from the top grid.

Not judged in this record: drc and levels were still running when it was
written, and mutants, bench and gatesim of the top ran in the first run
(bench and gatesim passed) and in the landing checks (mutants 90%).
