area-1: cells, area and power of both levels by unit
====================================================

Inputs are those of ``signoff-release-4``, commit 32d4ac7: the flat
synthesized netlists of both levels, the routed partition netlist, and the
sign-off power run's own per-instance table at TT on the workload. We rebuilt
both flat netlists in a clone of the same commit, and they are equal to the
release build's under ``cmp``. ``make area-by-unit`` (4 threads, 97 s on a
clean ``build/unit_area``) repeats every figure below. The routed netlist and the
power table come from the release build through ``LAYOUT_BUILD_DIR``. The
RTL is unchanged.

Method
------

We count each level three ways.

* Kept. The release's synthesis script and settings, with the units kept as
  blocks of their own, so no logic crosses a unit's border. This is the
  hierarchical synthesis.
* Grouped. The same script with every module kept, the design optimised
  over the borders first and the cells then grouped into their modules.
  Cells and area equal the flat netlist's exactly, so this is the synthesis
  tool's own attribution of the flat result.
* Cone. The flat netlist read by ``flow/area_by_unit.py``. Registers, clock
  gates and macros go to the unit of their instance path. Every other cell
  is shared among the owners of the pins that it drives, in proportion to
  the pins, working back from the registers, so a gate that feeds two units
  counts half to each. An output port counts as the level's own logic, and
  at the top so do the partitions' input pins. A gate that drives nothing
  takes the share of its drivers.

The script fails on a missing file, a statement or table row it cannot read,
a cell without Liberty, a routed instance that the power table lacks, and on
totals out of tolerance. Kept and grouped totals must lie within 2% of the
flat cells and have its registers exactly. The power by unit must sum to the
run's total within 0.01 mW. It was seen to fail on a missing netlist, on
the flat netlist with one declaration and one connection spoilt, on the
power table with one row cut short, and on two sums:

.. code-block:: text

   area_by_unit: build/nothing.v: no such file
   area_by_unit: /tmp/h5bad/bad.v: module decoder_partition: unread declaration wire _00158_ !
   area_by_unit: /tmp/h5bad/bad2.v: module decoder_partition: _36744_: unread connection _00001_ + 1
   area_by_unit: /tmp/h5bad/instances.tsv:1001: 4 fields, 6 expected
   FAIL power by unit sums to 26.1255 mW, the run's total 53.1255447534476 mW, within 0.01 mW
   FAIL kept synthesis has 34204 cells, +1193 (+3.61%) against the flat 33011, within 0.5%

The fifth run left out the stated macro power (see Power), and the sixth
held the kept netlist against a trial netlist at 0.5%. Each exited 1.

Partition, synthesized
----------------------

Cells are standard cells and area is standard-cell area in um2. The five
macros add 3,027.1 um2 by Liberty (2,751.9 in ``u_row_store``, 275.2 in
``u_syndrome_memory``).

.. list-table::
   :header-rows: 1

   * - unit
     - cells (cone)
     - registers
     - area (cone)
     - cells (kept)
     - area (kept)
     - cells (grouped)
     - area (grouped)
   * - ``u_syndrome_engine``
     - 8,678
     - 2,205
     - 1,435.8
     - 8,726
     - 1,440.5
     - 8,542
     - 1,429.4
   * - ``u_chien_forney``
     - 7,414
     - 652
     - 942.9
     - 7,473
     - 949.0
     - 7,348
     - 940.0
   * - ``u_syndrome_memory``
     - 4,402
     - 419
     - 546.0
     - 4,136
     - 518.7
     - 4,343
     - 542.0
   * - ``u_key_equation_solver``
     - 4,009
     - 408
     - 523.3
     - 4,057
     - 526.4
     - 3,972
     - 521.7
   * - ``u_row_store``
     - 3,419
     - 1,306
     - 619.5
     - 3,417
     - 616.0
     - 3,330
     - 613.5
   * - ``u_message_tx``
     - 2,764
     - 1,492
     - 591.1
     - 2,717
     - 585.6
     - 2,613
     - 578.4
   * - ``u_correction_unit``
     - 1,657
     - 918
     - 345.9
     - 1,927
     - 378.8
     - 1,538
     - 340.2
   * - ``u_message_rx``
     - 729
     - 371
     - 148.6
     - 754
     - 150.2
     - 724
     - 148.2
   * - ``u_pass_control``
     - 302
     - 56
     - 39.0
     - 352
     - 43.2
     - 236
     - 33.7
   * - partition's own logic
     - 508
     - 260
     - 89.9
     - 645
     - 99.3
     - 1,235
     - 134.9
   * - total
     - 33,881
     - 8,087
     - 5,281.9
     - 34,204
     - 5,307.6
     - 33,881
     - 5,281.9

The kept build has 323 cells (0.95%) and 25.7 um2 (0.49%) more than the flat
one, inside the 2% tolerance, with the same 8,087 registers. Its estimate of
slack is +8 ps against +5 ps flat. Most of the difference is where logic
crosses a border in the flat build: the correction unit gains 270 cells when
kept and the syndrome memory loses 266. The grouped build puts 1,235 cells
into the partition's own module, where the optimiser left logic that serves
several units. The cone figures lie between the two and are the ones we
quote below.

Top, synthesized
----------------

The partitions are black boxes. Registers are equal in all three counts.

.. list-table::
   :header-rows: 1

   * - unit
     - cells (cone)
     - registers
     - area (cone)
     - cells (kept)
     - cells (grouped)
   * - ``u_crossbar``
     - 5,522
     - 2,728
     - 1,110.3
     - 5,736
     - 5,522
   * - ``u_registers``
     - 1,853
     - 537
     - 286.7
     - 2,110
     - 1,851
   * - ``u_output``
     - 1,312
     - 527
     - 211.1
     - 1,442
     - 1,312
   * - ``u_ingest``
     - 824
     - 590
     - 182.3
     - 1,180
     - 718
   * - ``u_register_port``
     - 539
     - 116
     - 78.8
     - 352
     - 511
   * - ``u_sequencer``
     - 190
     - 51
     - 27.4
     - 222
     - 175
   * - ``u_core_reset_sync``, ``u_mgmt_reset_sync``
     - 10
     - 6
     - 2.0
     - 10
     - 10
   * - top's own logic
     - 776
     - 8
     - 36.0
     - 19
     - 928
   * - total
     - 11,027
     - 4,563
     - 1,934.3
     - 11,071
     - 11,027

The kept top has 44 cells (0.40%) more than the flat one. The cone rule puts
the gates in front of the partitions' input pins into the top's own logic,
which is why it holds 776 cells there against 19 kept. Against the cone
figures, the kept build's ingest distributor, register file and crossbar
grow most. The crossbar's
queue entries are 2,304 of its registers (six sources by six destinations,
two entries of 32 bits).

Power
-----

The sign-off power run read the TT libraries of all three Vt, the routed
database and TT parasitics, and annotated every one of 167,331 pins (none
left unannotated). The activity is from the bench's ``workload`` case on the
routed partition netlist in place of ``u_partition_0`` of the top, clock at
1 ns, 17,325.8 ns, counted without cell delays, so glitch power is not
included. That run ended with ``BENCH PASS``, 384 decodes a block period and
no stalls, lates or skips.

The per-instance table sums to 26.126 mW. The run's total of 53.126 mW adds
the specification's stated macro power (6 mW for each 256x64 SRAM and 3 mW for
the 128x64 one, 27 mW in all), which the table does not hold. We add it to
the unit of each macro, and the sum then equals the run's total to 0.0001 mW.
The routed netlist and the table hold the same 42,600 instances, and the
table adds 186,438 fill cells.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area
     - cells mW
     - of which registers mW
     - macros, Liberty mW
     - macros, stated mW
     - total mW
   * - ``u_row_store``
     - 4,667
     - 823.9
     - 0.763
     - 0.501
     - 11.313
     - 24.000
     - 36.075
   * - ``u_syndrome_memory``
     - 4,810
     - 610.5
     - 0.629
     - 0.527
     - 5.514
     - 3.000
     - 9.143
   * - ``u_syndrome_engine``
     - 10,143
     - 1,711.2
     - 2.900
     - 0.705
     -
     -
     - 2.900
   * - ``u_chien_forney``
     - 7,606
     - 1,012.4
     - 0.883
     - 0.820
     -
     -
     - 0.883
   * - ``u_key_equation_solver``
     - 4,181
     - 572.1
     - 0.605
     - 0.524
     -
     -
     - 0.605
   * - ``u_correction_unit``
     - 2,172
     - 452.3
     - 0.211
     - 0.172
     -
     -
     - 0.211
   * - ``u_message_tx``
     - 4,115
     - 801.9
     - 0.197
     - 0.151
     -
     -
     - 0.197
   * - ``u_message_rx``
     - 1,038
     - 200.6
     - 0.078
     - 0.064
     -
     -
     - 0.078
   * - ``u_pass_control``
     - 336
     - 45.8
     - 0.077
     - 0.070
     -
     -
     - 0.077
   * - partition's own logic
     - 1,154
     - 169.0
     - 0.665
     - 0.509
     -
     -
     - 0.665
   * - clock tree buffers
     - 438
     - 102.2
     - 2.290
     -
     -
     -
     - 2.290
   * - total without fill and tap
     - 40,659
     - 6,502.0
     - 9.299
     - 4.043
     - 16.827
     - 27.000
     - 53.126

Fill and tap cells (188,374 with the tap cells, 5,305.7 um2) draw nothing.
Routed cells are 6,778 more than synthesized ones (33,881). Layout added
4,339 hold buffers, 1,497 repair buffers, 395 port buffers, 284 others and
438 clock buffers, and removed or renamed 175 of the synthesized cells. Of the hold buffers, 3,521 (211 um2,
0.011 mW) lie on a register's Q to the next register's scan input, and 299
on data inputs.

The macros take 82% of the power. Their Liberty charges 1.345 pJ on each
clock edge whether or not the macro is enabled, which is 2.69 mW for each
clock pin at 1 GHz. Over the workload the SRAM enables are high 15.2 to 15.4%
of the time, the syndrome memory's read enable 13.8% and its write enable
5.3%. Among the standard cells, the syndrome engine's column accumulators
(1.37 mW) and row syndrome logic (1.26 mW, 0.04 mW of it in registers) lead.
The row syndrome logic evaluates the ingest word on every cycle, although it
keeps the result only on the partition's own beats, one in six.

What the large units hold
-------------------------

Cells by register array, with each gate shared by the cone rule among the
arrays it feeds (``arrays.txt`` beside the tables).

.. list-table::
   :header-rows: 1

   * - array
     - cells
     - registers
     - structure
   * - ``u_syndrome_engine.g_column[].accumulator``
     - 4,439
     - 1,024
     - 16 columns x 8 roots, one constant multiplier and a byte XOR each
   * - ``u_syndrome_engine.row_syndrome``
     - 1,707
     - 64
     - 8 roots x 16 bytes of constant multipliers into one XOR tree
   * - ``u_syndrome_engine.finished``, ``upd_delta``
     - 2,385
     - 1,088
     - finished bank 16 x 64, 16-to-1 drain select, drain scaling
   * - ``u_key_equation_solver.delta``, ``theta``, outputs
     - 3,614
     - 280
     - riBM, 13 cells of two general multipliers each
   * - ``u_chien_forney.root_mask``
     - 1,024
     - 24
     - 24 lanes x 8 parities over the 40 locator bits
   * - ``u_chien_forney.slot_odd``, ``slot_evaluator``
     - 2,598
     - 64
     - 4 slots x 5 general multipliers
   * - ``u_chien_forney.forney_inverse``
     - 1,284
     - 32
     - four 256-entry inverse tables
   * - ``u_syndrome_memory.stage_b_delta``
     - 1,957
     - 64
     - 256 x 64 power table for message updates, update select
   * - ``u_syndrome_memory.stage_c_delta``
     - 1,255
     - 64
     - 8 general multipliers by the message value
   * - ``u_message_tx.g_entry[].entry``, ``head``
     - 2,296
     - 1,419
     - 32 entries x 43 bits, 32-to-1 head select
   * - ``u_correction_unit.g_syndrome``, ``g_own``
     - 1,077
     - 768
     - syndromes of 8 reads x 64 bits, 4 own updates x 64 bits
   * - ``u_row_store.g_remote``, ``g_local``
     - 871
     - 800
     - write-back queue of 24 + 8 entries x 25 bits

At 384 decodes a block period of 576 cycles each partition decodes 64
codewords, one in nine cycles. The solver's eight iterations and the Chien
search's eight blocks at CHIEN_WIDTH = 24 both fill eight of those nine
cycles, so neither can be folded without adding latency. The row and column
syndromes take the ingest word at line rate. The finished bank is needed as
it is: the drain gets the engine's frame slot, one cycle in eight, so sixteen
columns need 128 cycles while the working bank is overwritten from grid cycle
0. What the function does not need at this rate are the table forms of the
power and inverse lookups, part of the queue depth, and the enable
multiplexers in front of registers whose clocks could be gated.

Candidate recoveries
--------------------

One candidate was tried in synthesis on a scratch copy of the RTL (not
committed). The others are estimates from the tables above. None was laid
out or run through the power check.

.. list-table::
   :header-rows: 1

   * - candidate
     - cells
     - area
     - power
     - touches
     - risk
   * - macro clocks gated by their enables, through the ``clock_gate``
       wrapper in ``sram_256x64`` and ``regfile_128x64``
     - +6
     - +1.6
     - -14.0 mW (-9.1 SRAMs, -4.9 register file)
     - macro wrappers, clock tree (macros behind gates), enable timing at the
       gates
     - low in function, since a macro does nothing on an edge with its enable
       low; the saving holds only as far as the macro models charge the
       clock pin
   * - the syndrome memory's power table replaced by one 256 x 8 table of
       alpha^(-e) and its powers by squaring and three products
     - -870 (tried)
     - -86.9 (tried)
     - small
     - stage A of the syndrome memory, the message exponent path
     - low: the two forms agree for all 256 exponents, and the equivalence
       check holds it to the present RTL
   * - the four Forney inverse tables as composite-field inverters
     - about -650
     - about -65
     - small
     - Forney stage of ``chien_forney``
     - low to medium: 256 values, checked whole, and the equivalence check
   * - clock gates in place of enable multiplexers (1,373 registers mapped
       with an enable, most in the solver, Chien, syndrome memory)
     - about -1,000
     - about -90
     - about -0.3 mW
     - every unit with enabled registers, scan through the gates' test
       enable, hold behind the gates
     - medium
   * - row syndrome inputs held at zero outside own beats
     - +128
     - +11
     - about -1.0 mW
     - the synthesized worst path (``ing_data_q`` to ``row_syndrome``)
     - medium, on timing
   * - transmit queue of 24 entries in place of 32
     - about -550
     - about -130
     - small
     - ``message_tx``, the read rule's room count in ``pass_control``
     - medium to high: needs the queue's high-water mark under overload
   * - correction unit's syndrome queue of 4 entries in place of 8
     - about -400
     - about -90
     - small
     - ``correction_unit``
     - medium: by the latency budget (syndromes at t+2, decision at t+25)
       and eight cycles between reads, at most three are held
   * - scan chains ordered so that a Q to scan-input connection needs no
       hold buffer
     - placed -3,000 to -3,500, synthesized 0
     - about -180 placed
     - 0.01 mW
     - scan stitching of the layout, shift-mode hold
     - low to medium

The bench cases that catch an error are the same for the function-preserving
ones: ``workload`` (384 decodes, no stalls or lates), ``errors`` (corrections
and messages), ``overload`` (full queues, skips and drops), ``align``,
``reset_core``, ``reset_both`` and ``reset_transfer``, and the full output
comparison of ``make bench-omissions``. The queue depths need ``overload``
above all, with its stall and skip counts compared before and after. The
clock gates need the scan shift runs and sign-off hold in shift mode. The
macro clock gates cannot be proved by the equivalence check, since it takes
the macros as boxes, so they rest on the bench and the full comparison.

We propose a target of 31,500 synthesized cells for the partition (-7%),
from the table forms and the enable multiplexers, with the two queue depths
as reserve if the high-water marks allow them. For the routed partition we
propose 39 mW at TT on the workload, from the macro clock gates and the row
syndrome inputs, with the stated macro power of 27 mW unchanged. The first
estimate of 24,000 cells is out of reach without cutting the function: the
accumulator banks, the solver, the Chien search and the queues that the
tables above hold at this throughput already come to more than that.

Not measured
------------

* Power of any candidate from a layout. The power figures above are from
  the per-instance table, the enable duties and the Liberty energy.
* The transmit queue's and the syndrome queue's high-water marks. The bench
  reports the write-back queue's alone (``WBQ_HIGH``).
* Synthesis of every candidate but the power table, and the equivalence
  check of that trial netlist. The table identity was checked for all 256
  exponents outside the flow.
* Each unit as a top of its own. The partition's constraints name its ports,
  so we kept the units inside the partition instead.
* The top's routed power by unit, and glitch power at either level.
