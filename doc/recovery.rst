Release 1.1: the recovered partition
====================================

Release 1.1 takes power and area out of the partition and keeps it a
drop-in at its ports. Cycle for cycle, each partition output behaves as
release 1.0.1's partition after the late change: same bench, same cases
and model, 384 decodes a block period, latency 2,889 cycles and the same
counters under overload, alignment loss and reset. The late change now sits
in the RTL, in the correction unit's apply decision, where the ECO put it.
The top's RTL, ports and register map are unchanged, and the top is laid
out again around the smaller partitions.

Two configurations sign release 1.1 off, each with locked limits of its
own name: ``decoder_partition_r11`` (the recovered partition) and
``staircase_decoder_r11`` (the top on it). Levels, clocks, modes and port
prefixes are those of release 1.0.

Sources
-------

``rtl/`` keeps release 1.0.1's frozen RTL, so release 1.0.1 still builds
from this repository with netlists and layouts equal to those handed over.
``rtl/r11/`` holds the units that release 1.1 changes, and the design files
``designs/*_r11.json`` name, for each unit, the one that the release reads.
``make`` builds release 1.1 in ``build/r11`` by default and release 1.0.1
in ``build/`` with ``RELEASE=1.0.1``. Layout scripts are shared; every
layout step that release 1.1 adds is switched on in
``flow/partition/settings_r11.tcl`` and ``flow/top/settings_r11.tcl`` and
is off for release 1.0.1.

Changes
-------

Each change is a commit of its own, with its bench run and its proof (run
``recovery-1``). The cells are those of the partition's flat synthesis.
The steps landed in the order of the table, which is not their number:
the clock gates (4) and the chain order (6) were ready before the queue
(2).

.. list-table::
   :header-rows: 1

   * - step
     - unit
     - change
     - cells after
     - proof
   * - start
     - correction unit
     - release 1.0.1's RTL with the late change in its apply decision
     - 33,848
     - bench and port comparison equal to release 1.0.1's ECO
   * - 1
     - syndrome memory, Chien and Forney
     - table forms: one 256 x 8 table with squarings and three products;
       composite-field inverters
     - 32,291
     - equivalence with release 1.0.1's RTL and late change; all 256
       values in a unit bench
   * - 4
     - solver, Chien, syndrome memory and others
     - clock gates in place of enable multiplexers, test enable on
       ``test_mode``
     - 31,167
     - equivalence with gates taken as enables, synthesized and placed;
       scan shift
   * - 6
     - layout
     - scan chains ordered by clock leaf after the tree
     - 31,167
     - scan shift of the routed netlist; hold buffers counted
   * - 2
     - correction unit
     - syndrome queue of four entries, two-bit pointers
     - 30,904
     - occupancy assertion in every bench run; bench and port comparison
   * - 3
     - syndrome engine
     - row syndrome inputs at zero outside the own beats
     - 31,033
     - engine proven equal to release 1.0.1's from a named reset; bench
       and port comparison
   * - 5
     - row store, syndrome memory
     - SRAM clocks gated by their enables, each on a tree buffer
     - 30,867
     - bench and port comparison (the check takes macros as boxes); clock
       report of the macro pins

Syndrome memory table
~~~~~~~~~~~~~~~~~~~~~

An update's power vector holds alpha^(e(i+247)) for the eight roots i.
Since 247 + i = -(8 - i) modulo 255, byte i is c^(8-i) with c =
alpha^(-e). One table of 256 bytes gives c, squarings give c^2, c^4, c^8
and c^6, and three products give c^3, c^5 and c^7. The unit bench
``mem_table_forms`` compares all 256 vectors with the old table.

Forney inverse
~~~~~~~~~~~~~~

The inverse is computed in GF((2^4)^2), with GF(16) on x^4 + x + 1 and
y^2 = y + 8. The maps into and out of the composite field are built at
elaboration from a root of the field polynomial, so the source holds no
generated constants. Zero maps to zero, as the table did. The unit bench
checks all 256 values against the table and a times its inverse.

Syndrome queue
~~~~~~~~~~~~~~

A read's syndromes arrive two cycles after the read and leave 26 cycles
after it, and reads are at least eight cycles apart, so at most three are
held when another arrives. The queue holds four. An assertion checks the
bound of three at every push in every partition of every bench run, and
fails on a copy that forces one extra push. The transmit queue keeps its
32 entries: its read rule stalls a read once the free count falls below
four per codeword in flight plus five, so a shorter queue would stall
earlier and change the counters under a credit shortage.

Clock gates
~~~~~~~~~~~

Synthesis puts an ``ICGx5`` gate in place of the enable multiplexers of
registers that share an enable: 107 gates for 1,354 register bits. It ties
their test enable, so the scan stage joins each to ``test_mode``, as the
RTL's own gates are, and scan shift clocks every register. The
equivalence check reads each gate as the enable that it replaced, with
``test_mode`` held at 0, since a gate opens in test mode.

Row syndrome inputs
~~~~~~~~~~~~~~~~~~~

The row logic of the syndrome engine sees zero data and no carried term on
the beats of other partitions, so it no longer toggles there. Its register
loads only on the own beats, so the function is the same. The column
accumulators still take every beat.

SRAM clocks
~~~~~~~~~~~

Each row-store bank's clock is gated by its chip enable, and the syndrome
memory's read and write clocks by their own enables, through the
clock-gate wrapper. The macros keep their read data while the clock is
stopped. In ``shift`` mode ``test_mode`` holds the gates open, so the
macros are clocked as before.

Each macro clock pin would sit alone behind its gate, which the tree
builder leaves without a tree. The clock-tree step therefore traces every
macro clock pin back to its gate, takes the gate off the clock port's net
before the tree is built, then feeds it from the net above the nearest
ungated leaf buffer and drives the pin through a tree buffer beside the
macro. The gate becomes an ``ICGx4DC`` for a short, sharp edge into that
buffer. The macro pins then arrive about one gate delay after the
registers around them, as before. ``make report-clocks`` lists every macro
clock pin with its arrival and slew.

Both modes hold ``scan_en`` and ``test_mode`` still, so their nets are
estimated without wire and never repaired, while the tree builder moves
the gates on ``test_mode``. Both ports are freed for one slew repair after
the tree.

Layout
------

The partition's outline is derived as in release 1.0, at 54% starting
utilization of standard cells and macros over a square core, from release
1.1's synthesis. The macro arrangement, the pin band and the pin order are
those of release 1.0, placed by the same rules on the smaller core.

Spare cells
~~~~~~~~~~~

A metal-only change will follow on this layout. 35 clusters of nine cells
stand on a grid across the core, off the macro halos: NAND2, NOR2, XOR2,
INV, BUF, an AO22 in place of the two-input multiplexer that the kit lacks,
AOI21, OAI21 and a scan flop, each cluster with its own tie cell. The
number of clusters is 1% of the cells placed at that point: 315 cells and
35 ties, 41.8 um2 (run ``signoff-release-6``), placed after the
utilization is measured. Gate inputs are tied and the gates are ``dont_touch``, with
their outputs open, so that a change reaches them on M1 to M6 alone. Each
spare flop is clocked from the clock net, so the tree takes it, takes its
scan enable from the nearest scan flop's buffered enable and only its D
is tied. The set is placed before stitching, so every flop is on a chain.
The placement check lists the clusters and states their area apart from
the utilization.

Chain order
~~~~~~~~~~~

Chains are stitched by location after the first placement, as before.
Once the tree is built, each chain is walked along the tree: the flops of
one leaf in a row and at every branch the nearest subtree first. A
Q-to-scan-input connection then mostly joins two flops on one leaf, whose
clock paths the derates do not set apart, and needs no hold buffer. Chain
members, lengths and ports stay, and no chain ends on a synchronizer's
first stage. At the top, a chain's partition chains lead and stay as they
are, and the top's own flops are walked the same way.

Top
~~~

The top keeps its arrangement: two rows of three partitions, the lower row
mirrored, the spine between them, the stream entering west and leaving
east, channels of 10.8 um. The die is derived from the smaller partitions.
