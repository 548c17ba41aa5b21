Staircase FEC decoder integration notes
=======================================

The decoder is handed over as one hard block, ``staircase_decoder``, which
holds six copies of the hardened partition ``decoder_partition``. The
behaviour at the ports and the register map are given in the interface notes
(*Staircase FEC decoder interface*). These notes cover what the chip needs to
place, power, time and test the block.

Release 1.3.1
-------------

Release 1.3.1 is release 1.3 with the partition's own syndrome update and
message delivery mended (release notes), and is handed over in place of
release 1.3. Clocks, budgets, pin order and register map are
release 1.3's. What the chip sees against release 1.3:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3.1
   * - outline and LEF
     - partition 129.06 um square (was 126.36 um), die 430.70 x 314.28 um
       (was 422.50 x 308.88 um); pins of both levels in the same order on
       the same sides, at new places
   * - timing views
     - new; setup +52.8 ps and hold +6.4 ps at the top, +26.2 and +9.9 ps
       flat across both levels
   * - power at TT, workload at 0.8 ns
     - 284.7 mW (partitions of 45.9 mW, the top's own logic 9.6 mW)
   * - IR drop on VDD, top and partition
     - 1.62% and 0.52%, 2.14% in all
   * - ``clk`` insertion to the top's registers, SS and FF (min / mean / max)
     - 377.3 / 391.5 / 402.1 ps and 226.7 / 236.0 / 244.1 ps
   * - ``clk`` to the partitions' pins, SS and FF
     - 183.7 to 189.1 ps, 110.1 to 118.3 ps
   * - ``mgmt_clk`` insertion, SS and FF
     - 61.5 and 36.5 ps (mean)
   * - scan chains
     - 4 chains of 2,013 to 2,014 flops a partition, 7 at the top
   * - constraints
     - one SDC file a level, mode and corner (below)

``make handoff`` collects release 1.3.1's views from ``build/r131`` into
``build/r131/handoff`` (run ``handoff-1.3.1``). ``make RELEASE=1.3
handoff`` does the same for release 1.3 from ``build/r13`` (run
``handoff-1.3``).

Release 1.3
-----------

Release 1.3 is the same block at 1.25 GHz (*Release 1.3: a 1.25 GHz speed
grade*). What the chip sees against release 1.2:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3
   * - clock
     - ``clk`` at 0.8 ns in ``func``; ``mgmt_clk`` at 5.0 ns; both 10 ns in
       ``shift``
   * - budgets
     - ``in_`` 450 ps input delay and ``out_`` 400 ps output delay, counted
       from the mean ``clk`` arrival at the stream ports' registers, which
       lie on the balanced tree 5 to 12 ps ahead of its mean; ``reg_``
       2.5 ns each way on ``mgmt_clk``; resets and crossings bound to
       0.8 ns
   * - constraints
     - one SDC file a mode and corner at each level, written from the
       routed layout, with every port budget as a value (below)
   * - timing views
     - new, each written with one corner loaded; setup +50.7 ps and hold
       +9.5 ps at the top, +21.4 and +2.5 ps flat across both levels
   * - outline, pins, LEF
     - release 1.1's: partition 126.36 um square, die 422.50 x 308.88 um,
       the same pins in the same order
   * - power at TT, workload at 0.8 ns
     - 284.3 mW (partitions of 45.8 mW, the top's own logic 9.6 mW)
   * - IR drop on VDD, top and partition
     - 1.77% and 0.55%, 2.32% in all
   * - ``clk`` insertion to the top's registers, SS and FF (min / mean / max)
     - 357.9 / 372.5 / 389.3 ps and 214.1 / 223.9 / 233.8 ps
   * - ``clk`` to the partitions' pins, SS and FF
     - 169.7 to 180.1 ps, 99.1 to 112.8 ps
   * - ``mgmt_clk`` insertion, SS and FF
     - 63.5 and 37.7 ps (mean)
   * - scan chains
     - 4 chains of 1,966 to 1,967 flops a partition, 7 at the top, as
       before

``make RELEASE=1.3 handoff`` collects release 1.3's views from
``build/r13`` into ``build/r13/handoff``, with the manifest of sizes and
checksums in the run record ``handoff-1.3``. ``make RELEASE=1.2 handoff``
collects release 1.2's from ``build/r12``.

Hand-off folder of releases 1.3.1 and 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off folder holds these 42 files and nothing else:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``partition/decoder_partition.gds``, ``.def``, ``.odb``
     - layout and routed database
   * - ``partition/decoder_partition.lef``
     - abstract
   * - ``partition/decoder_partition.v``
     - routed netlist
   * - ``partition/decoder_partition_{slow,typical,fast}.lib``
     - timing views, each written with one corner loaded
   * - ``partition/decoder_partition_{slow,typical,fast}.spef``
     - parasitics
   * - ``partition/decoder_partition_{slow,typical,fast}.{func,shift}.sdc``
     - constraints of each mode at each corner
   * - ``partition/decoder_partition.budgets.toml``
     - the sign-off configuration, which holds the port budgets
   * - ``top/staircase_decoder.gds``, ``.def``
     - layout, with the partitions merged into the GDS
   * - ``top/staircase_decoder.lef``
     - abstract
   * - ``top/staircase_decoder.v``
     - routed netlist
   * - ``top/staircase_decoder_{slow,typical,fast}.lib``
     - timing views, each written with one corner loaded
   * - ``top/staircase_decoder_{slow,typical,fast}.spef``
     - parasitics
   * - ``top/staircase_decoder_{slow,typical,fast}.{func,shift}.sdc``
     - constraints of each mode at each corner
   * - ``flat/{func,shift}.{slow,fast}.{setup,hold}.rpt``
     - worst setup and hold paths of flat timing

The releases' own constraints in ``constraints/r13`` are not handed over.
Each mode file reads its level's common file, which reads the sign-off
helper that places every port budget against the mean clock arrival at the
registers. Instead, each level gets one SDC file a mode and corner. It is
written by ``write_sdc`` from the routed layout, with the driving cells,
the mode's constraints and the parasitics of that corner loaded, and reads
no other file. It keeps the clocks, uncertainty, case analysis, derates,
driving cells, loads, delay bounds and false paths as the release states
them, and propagates the clocks. Each port budget counts from the clock
pin of one register next to the mean arrival, so the file gives it as a
value against the clock edge with that pin's arrival added. An input adds
the late arrival to its ``-max`` delay and the early arrival to its
``-min``, and an output subtracts the early arrival from its ``-max`` and
the late arrival from its ``-min``. The files therefore differ by corner,
and a file must be read at its own corner only. These arrivals are in
release 1.3.1's files:

.. list-table::
   :header-rows: 1

   * - clock, level
     - slow, early / late
     - typical
     - fast
   * - ``clk``, partition
     - 180.8 / 216.8 ps
     - 135.1 / 158.4 ps
     - 107.8 / 126.9 ps
   * - ``clk``, top
     - 362.6 / 420.4 ps
     - 271.2 / 313.3 ps
     - 219.2 / 252.8 ps
   * - ``mgmt_clk``, top
     - 56.7 / 66.2 ps
     - 42.1 / 49.0 ps
     - 33.9 / 39.1 ps

For example, ``in_data`` at the slow corner has 870.4 ps (``-max``) and
362.6 ps (``-min``), and ``out_data`` has 37.4 ps and -420.4 ps.

The make target writes each file and then times the routed layout with it,
in the router, against the release's own constraints at the same corner.
With the timer's reconvergence credit turned off, the worst setup and hold
slack and the slack at every end of a path from an input or to an output
agree within 0.01 ps (0.001 ps was seen). With the credit, the hand-off
files may only come out lower. A budget against a register's clock pin
earns credit for the clock path that an output's launching register shares
with that register, and a value against the clock edge earns none. In
release 1.3.1's files, port paths lose up to 36.3 ps at the top and 13.3 ps
in the partition (slow corner), and the worst slack of a mode and corner up
to 4.6 ps (partition setup at the typical corner) and 2.2 ps (top hold at
the fast corner, +7.8 ps with the hand-off file against +9.9 ps with the
release's). Release 1.3's files lose up to 34.6 and 23.0 ps on port paths
and 11.5 and 3.8 ps at the worst (run ``handoff-1.3``).

``make handoff`` then reads every SDC file in OpenSTA with nothing but the
hand-off folder (the level's netlist and parasitics, and at the top the
partition's timing view of that corner) and the kit's Liberty of the
corner. It fails on any error or warning, a missing file, or a file that
reads another (``make check-handoff-sdc``, with ``HANDOFF_DIR`` naming a
copy of the folder).

Release 1.2
-----------

Release 1.2 changes one decoding rule inside the partition, in metal only
(*Release 1.2: radius three on the leaving pair*). What the chip sees:

.. list-table::
   :header-rows: 1

   * - item
     - against release 1.1
   * - function
     - a decode of pass 2 that locates four errors is rejected, as one of
       pass 4 already was; it counts in ``FAILED`` and sends no correction.
       Ports, register map, latency (2,889 cycles) and decode rate do not
       change
   * - partition abstract and timing views
     - equal under ``cmp``: no path through a partition port changes
   * - top's DEF, netlist, abstract and timing views
     - equal under ``cmp``: the top's own layout is release 1.1's
   * - partition GDS
     - M2, V2, M3, V3 and M4 change inside each partition, at one cell;
       every other layer, the base layers and M1 are release 1.1's
   * - top GDS
     - release 1.1's top with release 1.2's partition merged in
   * - power, IR drop, clocks, scan chains
     - as release 1.1 (run ``signoff-release-7``)

``make handoff`` collects release 1.2's views from ``build/r12``, with the
metal-only stage's scripts, patch, plan, spliced DEF and reference netlist
and the final database (run ``handoff-1.2``, 49 files). The clean build of
run ``signoff-release-7`` gave the same manifest, file for file.
``make RELEASE=1.1 handoff`` collects release 1.1's from ``build/r11``.

Release 1.1
-----------

Release 1.1 hands over the same block at the same ports, with the
recovered partition (*Release 1.1: the recovered partition*). What the chip
sees differs in the outline, the power and the clock figures, given below
for each release. ``make handoff`` collects release 1.1's views from
``build/r11``; ``make RELEASE=1.0.1 handoff`` collects release 1.0.1's ECO'd
views from ``build/eco``. The sections that follow describe release 1.0.1
where they give a figure without naming release 1.1.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - release 1.1
   * - die
     - 430.70 x 314.28 um
     - 422.50 x 308.88 um
   * - partition
     - 129.06 um square
     - 126.36 um square
   * - pins, layers, arrangement, channels
     - as described below
     - unchanged, on the smaller outline
   * - power at TT, workload
     - 326.3 mW (partitions of 53.1 mW)
     - 227.9 mW (partitions of 36.7 mW)
   * - IR drop on VDD, top and partition
     - 1.18% and 0.67%
     - 1.42% and 0.44%
   * - ``clk`` insertion to the top's registers, SS
     - 384.0 / 402.1 / 415.8 ps
     - 410.4 / 417.5 / 424.3 ps
   * - ``clk`` insertion to the top's registers, FF
     - 231.2 / 243.6 / 250.9 ps
     - 248.6 / 254.3 / 258.8 ps
   * - ``clk`` to the partitions' pins, SS and FF
     - 195.8 to 207.3 ps, 119.0 to 127.2 ps
     - 194.3 to 215.2 ps, 115.3 to 132.8 ps
   * - ``mgmt_clk`` insertion, SS and FF
     - 63.4 and 37.6 ps (mean)
     - 62.9 and 37.3 ps (mean)
   * - scan chains
     - 4 chains of 2,021 to 2,022 flops a partition
     - 4 chains of 1,966 flops a partition, spare flops included

Insertion figures are minimum, mean and maximum from ``make report-clocks``
(runs ``rebuild-1.0.1`` and ``signoff-release-6``).

The partition holds 35 clusters of spare cells for a metal-only change
(NAND2, NOR2, XOR2, INV, BUF, AO22, AOI21, OAI21 and a scan flop each),
whose outputs are open and whose inputs are tied. Each of the four
partition chains holds 1,966 flops, the spare flops included, in an order
that follows the clock tree. ``make flat-timing`` therefore lists 18,940
drivers without a load at release 1.1: 17,260 full-adder ``CON`` outputs as
before, and the 1,680 outputs of the spare gates (run
``signoff-release-6``).

Hand-off views
--------------

``make final-partition final-top`` builds every view from a clean checkout.
Each level writes its views into ``build/<level>/final/``.

.. list-table::
   :header-rows: 1

   * - view
     - partition
     - top
   * - layout
     - ``decoder_partition.gds``, ``.def``, ``.odb``
     - ``staircase_decoder.gds`` with the partitions merged, ``.def``, ``.odb``
   * - abstract
     - ``decoder_partition.lef``
     - taken from the DEF by the chip flow
   * - timing
     - ``decoder_partition_{slow,typical,fast}.lib``, each written in a session
       with one corner loaded
     - flat timing of both levels (``make flat-timing``)
   * - netlist
     - ``decoder_partition.v``
     - ``staircase_decoder.v``
   * - parasitics
     - ``decoder_partition_{slow,typical,fast}.spef``
     - ``staircase_decoder_{slow,typical,fast}.spef``
   * - constraints
     - ``constraints/drivers.sdc`` and ``constraints/decoder_partition.{func,shift}.sdc``
     - ``constraints/staircase_decoder.{func,shift}.sdc``

The final stage also writes the constraints it timed with
(``<level>.sdc`` in the same folder): the functional mode with the scan
inputs timed for hold repair. That file is the layout's and is not handed
over.

Corners and parasitics
~~~~~~~~~~~~~~~~~~~~~~

The three corners differ only in their cells and derates. Each reads the
ASAP7 cell libraries of its own process corner, with the voltage and
temperature that those libraries state, and the SRAMs' single typical view.

.. list-table::
   :header-rows: 1

   * - corner
     - cell libraries
     - supply, temperature
     - derates
   * - slow
     - SS
     - 0.63 V, 100 C
     - 0.95 early, 1.05 late; SRAM cells 0.90 and 1.10
   * - typical
     - TT
     - 0.70 V, 25 C
     - as slow
   * - fast
     - FF
     - 0.77 V, 0 C
     - as slow

Wires have one RC set at every corner. The kit's extraction rules for the
router (``rcx_patterns.rules`` of the ASAP7 platform) hold a single model,
so each level's three SPEF files are extracted with the same model and are
equal byte for byte, and the hand-off manifest shows one checksum for the
three. The chip's own extraction may add RC corners, which these views do
not model.

The SRAMs are ASAP7 ``fakeram_256x64`` and ``fakeregfile_128x64``. Their
Liberty is a single typical view, so their timing in every corner, and the
power figures that include them, are estimates. The register file has no
layout, and its cell stays empty in the GDS.

Late change
-----------

The design handed over is the frozen design with the late change of "Late
change: final-pass rejection": pass 4 rejects a decode that locates four
errors. It is an ECO of the partition alone. Inside each partition the
input cone of the correction unit's decision register was replaced, 15
cells added and 6 removed, and 35 nets rerouted. The partition's outline,
pins, pin order, macro and cell placement and clock tree are those of the
frozen layout, and so are the top's netlist, placement, pins and outline.
The top's ECO stage writes the top's final database again over the ECO'd
partition's views, its GDS merges the ECO'd partition, and the top's own
views are written again over the ECO'd partition's.

``make handoff`` builds and collects these views from a clean checkout into
``build/handoff/``, with the manifest of sizes and checksums in the run
record ``handoff``:

* ``partition/``: GDS, LEF, DEF, the routed database, netlist, Liberty and
  SPEF at SS, TT and FF, the SDC of each mode with the driver constraints,
  and the sign-off configuration that holds the port budgets;
* ``top/``: GDS with the partitions merged, LEF, DEF, netlist, Liberty and
  SPEF at SS, TT and FF, and the SDC of each mode;
* ``flat/``: the worst setup and hold paths of flat timing in each mode at
  SS and FF, with the ECO'd partition's parasitics;
* ``eco/``: the RTL patch, the cone and ECO scripts, the generated patch and
  the ECO's routed database.

Each view is rebuilt by one make target. ``make eco-partition`` synthesizes
the patched RTL copy, writes the cone patch, runs the ECO stage on the
frozen partition and writes the partition's views again with the frozen
design's own final and view scripts. ``make eco-top`` runs the top's final
script on a copy of the frozen top's routed database over those views, and
merges the top's GDS.
The top's Liberty and LEF come from ``flow/top/views.tcl``, one corner a
session. ``make flat-timing-eco`` times the whole decoder flat. The frozen
design's views stay buildable beside them (``make final-partition
final-top``).

Outline and pins
----------------

The die is 430.70 x 314.28 um. Signals use M1 to M7, and M8 and M9 carry
the block's power grid. All signal pins are on M4: the ingest bus, clocks,
resets, test ports and the register port on the west edge, and the egress
bus and scan outputs on the east edge.

.. image:: images/top_macros.png
   :width: 600
   :alt: staircase_decoder with its partitions named

The top as routed, supply wiring hidden. The six partitions stand in two
rows of three, the north row (green) as drawn and the south row (blue)
mirrored about the x axis, so that every partition's pins face the spine.
The spine between the rows is 34.56 um high and holds the top's logic; at
this scale only its signal wires show. Channels are 10.9 um between columns
and 10.8 um to the die edge. The signal pins are on M4 at the middle of the
west and east edges. Drawn by ``make picture-top-final`` (run ``route-4``).

.. image:: images/partition_macros.png
   :width: 500
   :alt: decoder_partition with its macros named

The partition as routed, supply and signal wiring hidden, 129.06 um square.
The four row-store banks (green, ``fakeram_256x64``) stand in two stacks
against the west and east edges, the western pair mirrored so that all pins
face the core. The syndrome memory (orange, ``fakeregfile_128x64``) stands
on the centre line with its lower edge at the top of the pin band. The black
ring around each macro is its 2.16 um halo. Standard cells are dark grey,
and the light grey hatching is filler cells, seen mostly at the ends of the
full-width rows below the banks, where few wires cover them. The lowest 22%
of the core is the pin band, where the port registers stand beside their
pins, and the red band under the die marks the signal pins on M5 along the
south edge. Drawn by ``make picture-partition-final`` (run ``route-4``).

.. image:: images/partition_density.png
   :width: 500
   :alt: placement density of decoder_partition

Placement density of the routed partition, in bins of ten rows (2.7 um).
Each bin's colour is the share of its area covered by placed cells, from
dark blue (0%) to red (100%); taps count, fillers do not, and macros count
as full. Most bins of the standard-cell area lie between 50% and 80%, with a
median of 63%. The first rows along the south edge reach about 80%, where the
port registers stand. The halos and two strips beside the northern banks
are empty. Drawn by ``make picture-partition-final``
(run ``route-4``).

Power
-----

The supply pins are the M9 straps of VDD and VSS, 1.6 um wide, one pair
every 19.996 um. The chip's grid must join every strap. Sign-off feeds the
grid over these straps and reads a drop of 1.18% on VDD and 1.14% on VSS at the top (run
``signoff-release-2``),
with each partition's own 0.67% on top of that. The 3% limit on each rail
is shared as 1% for the partition and 2% for the top, so the chip's grid
above M9 may add no more than the margin left. The block draws about
0.33 W at TT with the workload of the bench (six partitions of 53 mW and
the spine's 8 mW).

Clocks and constraints
----------------------

``clk`` runs at 1.0 GHz and ``mgmt_clk`` at 200 MHz, asynchronous to it.
Both enter on the west edge. The clock trees are built inside the block, so
the chip sees only the insertion delay at each clock pin.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion at SS, min / mean / max
     - insertion at FF, min / mean / max
   * - ``clk`` to the top's registers
     - 370 / 383 / 395 ps
     - 220 / 229 / 237 ps
   * - ``clk`` to the partitions' pins
     - 172 to 194 ps
     - 102 to 121 ps
   * - ``mgmt_clk``
     - 63 / 64 / 65 ps
     - 37 / 38 / 39 ps

These figures are from ``make report-clocks`` in run ``signoff-release-2``.

The SDC sets the ingest inputs at 450 ps and the egress outputs at 400 ps
on ``clk``, and the register port at 2.5 ns each way on ``mgmt_clk``. Both
resets are asynchronous at the port and synchronized inside. The register
port is a four-phase handshake and may be driven from any clock.

``make flat-timing-eco`` times the whole decoder flat, with each partition
instance's SPEF read under its path. Every driver that has a load is
annotated. The script also lists 15,875 drivers without a load, counted by
cell and pin in ``unloaded.rpt`` beside each report: every one is the
inverted carry output (``CON``) of a full-adder cell, 2,639 in each
partition and 41 in the top's own logic (run ``flat-2``). Synthesis uses
``FAx1`` as a three-input XOR in the GF(2^8) arithmetic and reads only its
sum. None of them is a port, a register output or the output of any other
cell, so no net that should carry a load is left open.

Test
----

``shift`` mode sets ``scan_en`` and ``test_mode`` to 1 and runs both clocks
at 100 MHz. There are seven chains. Core chain p (``scan_in[p]`` to
``scan_out[p]``, p from 0 to 5) runs through the four chains of partition p
(4 x 2,019 flops) and then 747 of the top's flops, 8,823 flops in all. Chain
6 holds the 81 flops of the ``mgmt_clk`` domain. The scan flops have an
inverting output, so each chain inverts at every stage. ``make scan-top``
shifts a pattern through every chain of the placed netlists.
