recovery-1: release 1.1's steps, each with its bench run and its proof
======================================================================

Each step of release 1.1 is a commit of its own. For each we built the
commit in a work tree of its own and ran ``make synth-partition``,
``make bench-partition`` (sign-off's lock, design and bench checks) and
``make compare-1.0.1`` (every bench run of the ECO configurations on the
commit's RTL and on release 1.0.1's RTL with its late change, output
stream and omission log compared byte for byte). Cells are the flat
synthesis of the partition, macros included; the units' shares come from
``make area-by-unit-synth`` (cone attribution of the flat netlist) run on
each commit's netlist.

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - cells
     - registers
     - bench
     - port comparison
     - proof
   * - release 1.0.1's ECO
     - ``f57b01d``
     - 33,848
     - 8,087
     - 384, 2,889, 24
     - (reference)
     - (reference)
   * - late change in the RTL
     - ``c3ad801``
     - 33,848
     - 8,087
     - 384, 2,889, 24
     - 12 of 12 equal
     - synthesized netlist equal in cells to release 1.0.1's ECO
   * - 1, table forms
     - ``1bee387``
     - 32,291
     - 8,087
     - 384, 2,889, 24
     - 12 of 12 equal
     - ``equiv-against-1.0.1`` EQUIVALENT (941 compare points, 5 macros
       at their pins); all 256 values in ``mem_table_forms``
   * - 4, clock gates
     - ``b615162``, ``e5bcede``
     - 31,167
     - 8,087
     - RTL unchanged
     - RTL unchanged
     - ``equiv-partition`` and ``equiv-partition-placed`` EQUIVALENT with
       gates as enables; ``equiv-against-1.0.1`` still EQUIVALENT; scan
       shift 4 chains, 4,043 shifts
   * - 6, chain order
     - ``234b90b``
     - 31,167
     - 8,087
     - RTL unchanged
     - RTL unchanged
     - scan shift of the routed netlist, 4 chains; hold buffers counted
   * - 2, syndrome queue
     - ``bbc9bf1``
     - 30,904
     - 7,829
     - 384, 2,889, 24
     - 12 of 12 equal
     - occupancy assertion in every bench run, seen to fire on a copy
       with one extra push
   * - 3, row syndrome inputs
     - ``5643323``
     - 31,033
     - 7,829
     - 384, 2,889, 24
     - 12 of 12 equal
     - the engine alone EQUIVALENT to release 1.0.1's from a named reset
       (see below)
   * - 5, SRAM clocks
     - ``3522675``
     - 30,867
     - 7,829
     - 384, 2,889, 24
     - 12 of 12 equal
     - the check takes macros as boxes, so the bench and the comparison
       guard it; ``equiv-partition`` EQUIVALENT

The bench figures are decodes a block period, latency in cycles and the
write-back queue's high-water mark. The port comparison of the skeleton
was seen to fail on a copy of the correction unit without the late change
(``four_in_final_pass``: "DIFFERENT"). The step 1 proof was seen to fail
on a netlist with one wrong table entry (``tools/logs``).

Cells by unit
-------------

.. list-table::
   :header-rows: 1

   * - unit
     - 1.0.1 ECO
     - step 1
     - step 4
     - step 2
     - step 3
     - step 5
   * - ``u_syndrome_engine``
     - 8,689
     - 8,683
     - 8,609
     - 8,580
     - 8,739
     - 8,734
   * - ``u_chien_forney``
     - 7,400
     - 6,832
     - 6,467
     - 6,574
     - 6,583
     - 6,581
   * - ``u_syndrome_memory``
     - 4,409
     - 3,463
     - 3,283
     - 3,302
     - 3,337
     - 3,244
   * - ``u_key_equation_solver``
     - 4,007
     - 3,928
     - 3,606
     - 3,541
     - 3,497
     - 3,478
   * - ``u_row_store``
     - 3,405
     - 3,418
     - 3,352
     - 3,403
     - 3,374
     - 3,347
   * - ``u_message_tx``
     - 2,753
     - 2,778
     - 2,652
     - 2,652
     - 2,664
     - 2,644
   * - ``u_correction_unit``
     - 1,658
     - 1,654
     - 1,540
     - 1,193
     - 1,190
     - 1,190
   * - ``u_message_rx``
     - 714
     - 729
     - 688
     - 688
     - 687
     - 687
   * - ``u_pass_control``
     - 299
     - 294
     - 267
     - 264
     - 260
     - 260
   * - own logic
     - 508
     - 507
     - 698
     - 700
     - 698
     - 696
   * - standard cells
     - 33,843
     - 32,286
     - 31,162
     - 30,899
     - 31,028
     - 30,862

The table forms took 946 cells out of the syndrome memory and 568 out of
Chien and Forney; the clock gates 1,124 across the solver, Chien and the
memory (the gates themselves count in the partition's own logic); the
queue 347 in the correction unit. Step 3 added 155 cells in the engine
against 128 planned, since the carried term is held at zero too. Other
units move by a few dozen cells between builds, which is synthesis noise.

What did not prove
------------------

The whole partition of step 3 against step 2's RTL: with ``test_mode``
free the checker finds a real difference (in test mode the row gate opens
on every beat), and with ``test_mode`` at 0 it gave no answer after 15
minutes, nor with a named reset after 22.

The syndrome engine alone, synthesized with its ports timed so that it
gets its eight clock gates as in the partition, against release 1.0.1's
engine with ``test_mode`` at 0: no answer after 388 s ("no relation
between the registers was found; name the reset"). With the reset named
(``rst`` for one cycle) it is EQUIVALENT in 57 s, and without gates in
47 s. The first is a claim about runs that start from a reset only, so
``make equiv-units-1.0.1`` leaves the engine out and holds the Chien and
Forney unit alone (EQUIVALENT, 6 s); the log in ``tools/logs`` gives every
unit's verdict. The correction unit, row store and syndrome memory cannot
be proven against release 1.0.1's by design (a shorter queue, gated SRAM
clock pins), so the bench and ``make compare-1.0.1`` stand for them.
``make equiv-against-1.0.1``, the proof of step 1, fails from step 2 on
for the same reasons.
