signoff-release-6: release 1.1 signed off at both levels
========================================================

A clean clone of commit ``15de398``, built and judged by ``make signoff``
alone with the environment emptied: synthesis, both layouts to GDS and
views, the whole sign-off run of ``decoder_partition_r11`` and then of
``staircase_decoder_r11`` on seven threads, and every own check. The run
took 96 min and printed no make error. Its layouts are equal under
``cmp`` to those of the builds behind the pictures and the records
``recovery-1``, ``area-2`` and ``mutants-5`` (commit ``ce90afc`` and
later, whose layout inputs are the same).

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - cells, synthesized and placed
     - 30,862 and 34,032
     - 11,027 own, 16,246 placed
   * - die
     - 15,967 um2, 126.36 um square
     - 130,501 um2, 422.50 x 308.88 um
   * - setup, worst (SS)
     - +64.7 ps
     - +170.9 ps
   * - hold, worst (FF)
     - +8.7 ps, at a row-store bank's address input
     - +9.6 ps
   * - IR drop, VDD
     - 0.44%
     - 1.42%
   * - power at TT, workload
     - 36.7 mW
     - 227.9 mW
   * - clock skew and port skew at SS
     - 29.5 and 14.1 ps
     - 14.3 and 7.8 ps
   * - mutants, all and control (default draw)
     - 96.7%, 90%
     - 90%, 100%
   * - faults planted and caught
     - 2 of 2
     - 5 of 5

Each planted fault failed the bench with release 1.0.1's message:

.. code-block:: text

   past_cutoff_partition_0          cut case: LATE rose by 7 across the cut, expected 6, one late pass 1 in each partition
   r11_cutoff_marker_on_rejection   markers to 0 carry different passes
   credit_reset_5_to_4              LATE in the credit case 5: read 0000000c from 28, expected 00000000
   started_inverted_part5           cut case: LATE rose by 5 across the cut, expected 6, one late pass 1 in each partition
   r11_partition_0_stall_held       stall case: STALLS still 0 after the write-backs of partition 0 backed up
   r11_partition_1_drop_held        overload_partition_1: DROPPED 0, the burst into one partition dropped nothing
   r11_partition_3_drop_in_flush    stale flush case: DROPPED 5, expected 4 drops before the flush

Own checks
----------

Every own check of ``make signoff`` passed. Their result lines:

.. code-block:: text

   pass utilization: 54.1% of a 122.04 um square core
   pass scan chains: 4 chains of 1966 to 1966 flops
   pass scan chains: 7 chains of 81 to 747 flops
   pass spare cells: 315 in 35 clusters with a tie each, 41.8 um2 or 0.28% of the core, apart from the utilization
   pass spare cells: none set
   PASS scan_shift_tb: 4 chains, 3931 shifts
   PASS scan_shift_tb: 7 chains, 17221 shifts
   PASS reset rtl (1 s)
   PASS reset gate (1 s)
   flat func slow: setup 53.4 ps, hold 29.6 ps, unannotated drivers 0 (and 18940 with no load)
   flat func fast: setup 367.9 ps, hold 9.8 ps, unannotated drivers 0 (and 18940 with no load)
   flat shift slow: setup 399.1 ps, hold 29.6 ps, unannotated drivers 0 (and 18940 with no load)
   flat shift fast: setup 675.6 ps, hold 9.8 ps, unannotated drivers 0 (and 18940 with no load)
   clocks partition slow clk: sinks 7864 insertion min/mean/max 199.0/215.6/228.9 ps skew 29.9 ps worst clock-pin slew 87.9 ps
   clocks top slow clk: sinks 4482 insertion min/mean/max 410.4/417.5/424.3 ps skew 14.0 ps worst clock-pin slew 56.8 ps
   pass ir-drop partition: VDD 0.445 %, VSS 0.355 % (at most 1.0)
   pass ir-drop top: VDD 1.417 %, VSS 1.090 % (at most 2.0)
   pass ir-drop sum: VDD 1.861 %, VSS 1.444 % (at most 3.0)
   pass port-registers placement: pin to register, Manhattan, worst 6.4 um (seq_pass_start), mean 3.7 um, 0 over 30 um
   hold buffers: 900 in build/r11/decoder_partition/final/decoder_partition.v, 140 of them between a flop output and scan inputs only
   hold buffers: 517 in build/r11/staircase_decoder/final/staircase_decoder.v, 137 of them between a flop output and scan inputs only
   PASS core reset: write raised at 23.8 ns, the core leaves reset at 44.5 ns
   PASS write scratch: acknowledged at 68.8 ns, mgmt_clk cycle 10, 24.3 ns after the core left reset
   PASS deposit: core_ack held at 0 through the core reset
   PASS write scratch: acknowledged at 83.8 ns, mgmt_clk cycle 13, 39.3 ns after the core left reset
   PASS deposit: core_ack held at 1 through the core reset
   PASS core reset: write raised at 23.8 ns, the core leaves reset at 104.5 ns
   PASS write scratch: acknowledged at 123.8 ns, mgmt_clk cycle 21, 19.3 ns after the core left reset
   PASS write scratch: acknowledged at 143.8 ns, mgmt_clk cycle 25, 39.3 ns after the core left reset
   decoder_partition.v: SLVT share 0.8% of the standard cells
   staircase_decoder.v: SLVT share 3.5% of the standard cells

Placement and the gated SRAM clocks
-----------------------------------

The partition's placement, judged at SS with ideal clocks, scan flops,
clock gates, OCV and uncertainty in, read -68.5 ps at a row-store bank's
address input (``place.timing.rpt``), as release 1.0.1's did before its
tree. The real tree clocks the banks behind their gates and tree buffers
about 15 ps after the registers, and repair after the tree left +29.3 ps
at SS; routing and the final repair reached +53.4 ps on the flow's own
extraction and +64.7 ps in sign-off.

The clock report gives every gated SRAM clock pin (B2):

.. code-block:: text

   SS   u_syndrome_memory.u_memory.u_macro/rclk setup at its gate's enable  184.8 ps, hold at the macro inputs  106.1 ps
   SS   u_syndrome_memory.u_memory.u_macro/wclk setup at its gate's enable  470.8 ps, hold at the macro inputs  106.1 ps
   SS   u_row_store.g_bank[1].u_bank.u_macro/clk setup at its gate's enable  371.9 ps, hold at the macro inputs   77.1 ps
   SS   u_row_store.g_bank[2].u_bank.u_macro/clk setup at its gate's enable  146.7 ps, hold at the macro inputs   72.9 ps
   SS   u_row_store.g_bank[3].u_bank.u_macro/clk setup at its gate's enable  319.1 ps, hold at the macro inputs   90.5 ps
   SS   u_row_store.g_bank[0].u_bank.u_macro/clk setup at its gate's enable  298.8 ps, hold at the macro inputs   72.2 ps
   FF   u_syndrome_memory.u_memory.u_macro/rclk setup at its gate's enable  552.0 ps, hold at the macro inputs   17.9 ps
   FF   u_syndrome_memory.u_memory.u_macro/wclk setup at its gate's enable  711.6 ps, hold at the macro inputs   17.9 ps
   FF   u_row_store.g_bank[1].u_bank.u_macro/clk setup at its gate's enable  648.4 ps, hold at the macro inputs   10.7 ps
   FF   u_row_store.g_bank[2].u_bank.u_macro/clk setup at its gate's enable  533.3 ps, hold at the macro inputs   10.5 ps
   FF   u_row_store.g_bank[3].u_bank.u_macro/clk setup at its gate's enable  619.3 ps, hold at the macro inputs   21.2 ps
   FF   u_row_store.g_bank[0].u_bank.u_macro/clk setup at its gate's enable  610.5 ps, hold at the macro inputs   10.4 ps

These are on the flow's own extraction, with the sign-off derates of the
constraints. In the sign-off run itself the worst hold at FF, +8.7 ps, is
at a row-store bank's address input, and the worst setup at SS, +64.7 ps,
bounds every gate's enable.

Hand-off
--------

``make handoff`` in the same clone then wrote the views of both levels and
their manifest (run ``handoff-1.1``, 35 files). It is equal, line for
line, to the manifest written from another build of the same commit, so
the views are reproducible as release 1.0.1's are.

Earlier attempts
----------------

Two earlier ``make signoff`` runs of release 1.1 did not complete and are
not counted. At commit ``ce90afc`` the partition passed (29 checks) but the
top's run was stopped by a command meant for another run of the same
command line on this machine. Run alone again on the same build, the top
passed 30 checks, and its ``record`` check failed only because that run
was made without ``--record``, so runs/signoff.csv held no row for it. At
commit ``449d9d7`` the partition's ``faults`` check could not copy the
project, because the disk was full ("No space left on device"), so that
run failed and was stopped; old build folders were then removed.
