route-top-1: top through clock tree, routing and GDS
====================================================

Commit 9f12b91, stages cts, route and final of the top with 8 threads
(24 s, 106 s, 20 s; GDS merge 39 s), on the partition's final views of
``route-1`` (its final LEF is the same as the placed abstract, pin for pin).

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup / hold ps
     - FF setup / hold ps
   * - after the tree, repaired
     - +135.3 / +24.6
     - +319.9 / +8.0
   * - global route, repaired
     - +102.5 / +19.6
     - +333.8 / +3.7
   * - routed, before the hold pass
     - +131.4 / +20.0
     - +373.2 / +4.1
   * - final, 346 hold buffers added
     - +134.3 / +29.7
     - +373.2 / +10.0

Sign-off's slack and electrical groups on this layout: setup +141 ps, hold
+8.8 ps at FF.

Global route first overflowed: the power grid's via stacks from M2 to M9
under every M9 strap take tracks out of the spine, and with a reserve of 0.2
on every layer the strap columns at the die centre came one track short
(212 cells over capacity). The tree's double-spaced rule was then kept to
its root nets (76 over), and the reserve set to 0 (none over; detailed
routing cleared the tightest area, 110% of the global estimate). 0 DRC
markers after detailed routing.

Clock balance at SS: the spine's registers at 483 to 500 ps against about
470 to 480 ps inside the partitions (clock pin 263 to 271 ps plus the view's
inner delay of about 205 ps). ``clk`` has 4,488 sinks and 435 BUFx12;
``mgmt_clk`` 78 sinks and 5 buffers. ``scan_en`` reaches 4,566 loads over
86 buffers.

Open: the M6 to M7 via arrays have no cut pitch (34 nm where the deck wants
45) and the M8 to M9 ones stand at 0.098 um, so the drc check of the whole
run may show them; 11 of 23 VDD and 18 of 24 VSS M6 stripes of each
partition take vias from the top grid.
