signoff-release-9: release 1.3.1 signed off at both levels
==========================================================

A clean clone of commit ``7b99dfd``, built and judged by ``make signoff``
alone: release 1.3.1's synthesis at 0.8 ns, both layouts to GDS and views in
``build/r131``, the whole sign-off run of ``decoder_partition_r131`` and then
of ``staircase_decoder_r131`` on seven threads, and every own check. The run
took 69 min (4,155 s) and ended without a failed step. Its partition and top
DEF and the partition's GDS are equal under ``cmp`` to those of the project's
build at ``c2d4ba0``, from which the pictures in ``doc/images/r131`` were
drawn. The figures went to ``runs/signoff.csv`` (``--record``, committed in
``43cfde7``).

Two earlier clean runs of the same layout stopped at the partition, each on
a check of the new simulation package, and were mended before this one:

* at ``0e9c67b``, the mutant baseline (the kept syndrome memory matched
  grants against a correction unit that Yosys reads without its simulation
  code) and the fault ``r131_own_residual_dropped``, whose patch still named
  the first form's residual (mended in ``8265b0c``);
* at ``8265b0c``, the mutant baseline again, on the own-update check
  (mended in ``7b99dfd``).

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - cells, synthesized and placed
     - 33,514 and 36,864
     - 11,086 own and 16,290
   * - setup, worst (SS)
     - +31.6 ps (``slot_odd[15]`` to ``forney_inverse[15]``)
     - +52.8 ps
   * - hold, worst (FF)
     - +1.2 ps in ``shift`` (``scan_in[1]`` to ``ing_data_q[71]``), +7.1 ps
       in ``func`` (a row-store flop to a bank's write data)
     - +6.4 ps
   * - IR drop, VDD and VSS
     - 0.517% and 0.446%
     - 1.623% and 1.320%
   * - power at TT, workload at 0.8 ns
     - 45.9 mW (37.1 mW of it the macros)
     - 284.7 mW, of which 9.6 mW the top's own logic
   * - clock skew (own report) and port skew (sign-off) at SS
     - 31.2 and 12.2 ps
     - 24.9 and 11.2 ps (``clk``), 1.2 ps skew (``mgmt_clk``)
   * - mutants, all and control (default draw)
     - 93.3%, 85%
     - 90%, 95%
   * - faults planted and caught
     - 9 of 9
     - 5 of 5
   * - coverage, lines and branches
     - 100% and 99.51%
     - 100% and 99.44%
   * - DRC deck
     - 36 of 169 windows, no judged marker
     - 282 of 1,408 windows, no judged marker

The RTL check of the partition left 102 of 24,710 compare points (Chien
registers) on 20,000 random cycles rather than a proof; the top's is a full
proof. The equivalence of both routed netlists with a fresh synthesis is a
full proof.

Own checks, all passing:

.. code-block:: text

   pass utilization: 54.1% of a 124.74 um square core
   pass pins: 403 signal pins on their edges, in order
   pass scan chains: 4 chains of 2013 to 2014 flops
   pass spare cells: 342 in 38 clusters with a tie each, 45.4 um2 or 0.29% of the core, apart from the utilization
   pass pins: 355 signal pins on their edges, in order
   PASS scan_shift_tb: 4 chains, 4027 shifts
   PASS scan_shift_tb: 7 chains, 17601 shifts
   PASS core: 3456 clk cycles checked, 0 errors, out_valid known from cycle 7
   flat func slow: setup 26.2 ps, hold 29.3 ps, unannotated drivers 0 (and 16635 with no load)
   flat func fast: setup 190.0 ps, hold 9.9 ps, unannotated drivers 0 (and 16635 with no load)
   flat shift slow: setup 189.5 ps, hold 29.3 ps, unannotated drivers 0 (and 16635 with no load)
   flat shift fast: setup 470.5 ps, hold 9.9 ps, unannotated drivers 0 (and 16635 with no load)
   clocks partition slow clk: sinks 8054 insertion min/mean/max 186.4/198.8/217.6 ps skew 31.2 ps worst clock-pin slew 90.1 ps
   clocks top slow clk: sinks 4482 insertion min/mean/max 377.3/391.5/402.1 ps skew 24.9 ps worst clock-pin slew 60.3 ps
   SLVT share 2.5% of the standard cells
   SLVT share 4.7% of the standard cells
   pass ir-drop sum: VDD 2.139 %, VSS 1.767 % (at most 3.0)
   pass port-registers placement: pin to register, Manhattan, worst 7.2 um (ing_data[56]), mean 3.8 um, 0 over 30 um
   hold buffers: 1068 in build/r131/decoder_partition/final/decoder_partition.v, 199 of them between a flop output and scan inputs only
   hold buffers: 530 in build/r131/staircase_decoder/final/staircase_decoder.v, 139 of them between a flop output and scan inputs only

Path classes after routing (flow, SS setup and FF hold):

.. code-block:: text

   classes: receive_to_syndrome_update   setup SS    30.3 ps
   classes: ribm_step                    setup SS    43.3 ps
   classes: chien_step                   setup SS    32.7 ps
   classes: forney_inverse               setup SS    27.2 ps
   classes: sram_gate_enables            setup SS    47.2 ps
   classes: macro_pin_hold               hold FF     10.4 ps
   classes: in_ports               setup SS    61.2 ps  in_data[118] -> u_ingest.beat_data[118]$_DFF_P_/D
   classes: out_ports              setup SS   112.6 ps  u_output.out_start$_DFF_P_/QN -> out_start
   classes: stream port registers 260, clock arrival 381.4 to 388.1 ps against a mean of 391.5 ps over 4482 registers (spread 6.6 ps, largest offset 10.1 ps)

The partition's thinnest margin is the hold of ``scan_in[1]`` into the
first flop of chain 1 in ``shift`` at FF, a path from a port of the
partition, whose budget stands in for the top. In the flat timing of both
levels, where the top's chain drives that pin, hold is +9.9 ps. Not run here: ``--release`` (run ``release-6``) and the hand-off
(run ``handoff-1.3.1``).
