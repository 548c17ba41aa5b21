own-checks-1: clock trees, IR shares and port registers
=======================================================

Commit of this record, ``make report-clocks`` and ``make check-targets``
on the layouts of ``route-1`` and ``route-top-1``.

.. list-table::
   :header-rows: 1

   * - level, corner, clock
     - sinks
     - insertion min / mean / max ps
     - skew ps
     - worst clock-pin slew ps
   * - partition SS clk
     - 8,076
     - 177.7 / 190.3 / 201.4
     - 23.7
     - 72.6 (a clock gate in the row store)
   * - partition FF clk
     - 8,076
     - 103.9 / 111.6 / 117.4
     - 13.6
     - 50.7
   * - top SS clk
     - 4,482
     - 413.6 / 426.1 / 436.0
     - 22.4
     - 64.3
   * - top SS mgmt_clk
     - 78
     - 61.8 / 62.4 / 63.0
     - 1.1
     - 23.2
   * - top FF clk
     - 4,482
     - 249.7 / 259.5 / 267.3
     - 17.6
     - 44.6
   * - top FF mgmt_clk
     - 78
     - 36.3 / 36.9 / 37.3
     - 1.0
     - 13.7

The partitions' clock pins at the top arrive at 218 to 222 ps (SS), and the
view adds about 205 ps inside, so the partitions' registers sit at about
425 ps against the spine's 426 ps mean. The SDC sets no clock-path slew
limit; sign-off's own limit at TT (60 ps) passed in the whole partition
run.

Targets:

* Partition IR drop 0.672% on VDD and VSS, against its share of 1.0%.
* The top's share and the sum per rail need the top's whole run on the
  current RTL, which had not finished here: the check fails on the missing
  report, as it must.
* Port registers: 366 signal ports reach their register through buffers
  and inverters; 21 pass an AND2 first (the synchronous reset folded into D),
  and ``ing_owner`` and ``part_id`` pass select logic. The registers are
  placed by timing rather than in the pin band: worst 137.1 um
  (``ing_beat[2]``), mean 57.6 um. Timing closes with 100 ps to spare, so
  this stays a listed placement finding.

Each check was seen to fail on an edited copy of a report (IR 1.4% at the
partition, 1.8 and 2.5% at the top, a report without its IR check) and on a
missing DEF.
