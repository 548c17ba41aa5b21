place-3: release 1.2's RTL at 0.8 ns, before any change
========================================================

Release 1.3 began by synthesizing and laying out release 1.2's RTL at the
0.8 ns period with release 1.1's layout settings, and by reading the worst
path of each class that the plan names, before any RTL change. Both levels
were taken through routing and extraction in ``build/r13`` at commit
``19f3796`` (``make RELEASE=1.3 final-partition final-top``, eight
threads); the classes come from ``make path-classes`` and ``make
top-classes``. Slack is the flow's at SS with 5% OCV and 30 ps
uncertainty, and hold at FF.

Synthesis and floorplan (design review finding D1)
--------------------------------------------------

Synthesis at 0.8 ns gave 31,287 partition cells (30,880 at 1.0 ns) and an
area estimate of 8,049.6 um2 against 7,988.9, with 6.2% SLVT, and met its
own estimate of the clock with nothing to spare. The top gave 11,092 cells.

.. list-table::
   :header-rows: 1

   * - partition floorplan
     - cells
     - macros
     - core
     - utilization
   * - derived at 54% from release 1.3's synthesis
     - 5,022.5 um2
     - 3,089.9 um2
     - 122.58 um
     - 54.0%
   * - release 1.1's outline kept
     - 5,022.5 um2
     - 3,089.9 um2
     - 122.04 um
     - 54.5%

The floorplan check holds utilization within one point of 54%, so release
1.1's outline (126.36 um die) holds release 1.3's synthesis and is kept,
with its pin places and order (``kept_core_side`` in the layout variant).
The partition's LEF outline does not change, and the top's die is derived
again at 422.50 x 308.88 um with 10.8 um channels, as at release 1.1. A
first placement on the derived 122.58 um core read -15.6 ps; on the kept
core, -6.4 ps.

Path classes
------------

.. list-table:: Worst setup slack by class in the partition, ps (hold at the macro pins at FF)
   :header-rows: 1

   * - class
     - placement
     - after the tree
     - routed, extracted
   * - receive queue head to the syndrome update
     - +38.3
     - +28.9
     - +30.7
   * - riBM step
     - +87.0
     - +35.3
     - +60.5
   * - Chien step
     - +34.1
     - +37.1
     - +43.1
   * - Forney inverse
     - +18.7
     - +29.9
     - +21.4
   * - Forney product
     - +200.4
     - +187.1
     - +187.4
   * - syndrome read-modify-write (register to write data)
     - +530.8
     - +351.2
     - +363.1
   * - syndrome memory read
     - +449.9
     - +400.8
     - +404.9
   * - row store bank inputs
     - -6.4
     - +4.2
     - +59.3
   * - ingest syndrome
     - -6.1
     - +38.6
     - +47.4
   * - SRAM clock-gate enables, worst of six
     - +102.8
     - +40.4
     - +61.7
   * - partition output ports
     - +28.3
     - +36.1
     - +51.5
   * - hold at the macro pins (FF)
     - -8.3
     - +10.0
     - +10.3

The plan's estimate of the receive path, -135 ps, scaled release 1.2's
netlist, which synthesis had built for 1.0 ns. Synthesized for 0.8 ns the
same cone (power table, squaring and three products) came out faster, and
it keeps about 30 ps at every stage of the layout. The Forney
inverse is the partition's worst class after routing. No class needs a
register moved or a precomputation, so release 1.3 changes no RTL:
its designs name release 1.2's sources and there is no ``rtl/r13``.

SRAM clock gates after the first tree (design review finding D3):

.. list-table::
   :header-rows: 1

   * - gate
     - enable setup, SS
   * - row store bank 0
     - +143.5
   * - row store bank 1
     - +203.7
   * - row store bank 2
     - +84.7
   * - row store bank 3
     - +123.5
   * - syndrome memory read clock
     - +40.4
   * - syndrome memory write clock
     - +324.9

The flow has put each SRAM gate in a leaf buffer's place since release 1.1,
so the enable meets the leaf's edge, and with hold at the macro pins
positive at FF after the tree, D3's failing case does not arise here.

The top (design review finding D2)
----------------------------------

.. list-table:: The routed top, ps
   :header-rows: 1

   * - class
     - setup SS
     - hold FF
   * - ``in_`` ports to registers
     - +63.1
     - +13.8
   * - registers to ``out_`` ports
     - +140.1
     - +22.4
   * - spine into the partitions
     - +227.9
     - +51.6
   * - spine from the partitions
     - +95.2
     - +14.1
   * - worst of all
     - +45.1
     - +10.1

The 260 registers at the stream ports stay on the balanced tree: their clock
arrives 5 to 11 ps ahead of the mean of all 4,482 of the top's registers
(spread 6.3 ps at SS, 5.4 ps at FF). Flat timing across both levels gave
+21.4 ps setup at SS and +2.5 ps hold at FF in ``func``, with every loaded
net annotated.

What was not done here: sign-off's own timing, power and IR, which follow
in the release's sign-off runs.
