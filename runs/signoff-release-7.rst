signoff-release-7: release 1.2 signed off at both levels
========================================================

A clean clone of commit ``a36827c``, built and judged by ``make signoff``
alone with the environment emptied: release 1.1's synthesis and both
layouts to GDS and views in ``build/r11``, release 1.2's synthesis and
metal-only stage in ``build/r12``, the whole sign-off run of
``decoder_partition_r12`` and then of ``staircase_decoder_r12`` on seven
threads, and every own check. The run took 96 min and ended with exit 0.
Its release 1.2 partition DEF and GDS and its top GDS are equal under
``cmp`` to those of the build behind run ``eco-2``. The figures went to
``runs/signoff.csv`` (``--record``).

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF OPEN, 30 checks passed, open: frozen (a 'tool:' row)
   * - cells, synthesized (the equivalence reference) and placed
     - 30,864 and 34,032
     - 11,027 own, as release 1.1
   * - frozen
     - 12 of 12: ports, pins, pin order, outline, base layers, placement,
       clock tree, layers M1, V4, M5, V5, M6 with 0 changes
     - stopped: "frozen.start is the final layout itself"
   * - equivalence with the reference
     - 7,863 registers, 183 outputs, 446 macro inputs proved
     - 4,563 registers, 163 outputs, 1,296 macro inputs proved
   * - setup, worst (SS)
     - +64.7 ps
     - +415.1 ps on the register port's bounded crossing; +170.9 ps on
       ``clk``
   * - hold, worst (FF)
     - +8.7 ps
     - +9.6 ps
   * - IR drop, VDD and VSS
     - 0.445% and 0.355%
     - 1.417% and 1.090%
   * - power at TT, workload
     - 36.7 mW
     - 227.9 mW
   * - port skew at SS
     - 14.1 ps
     - 7.8 ps (``clk``), 0.7 ps (``mgmt_clk``)
   * - mutants, all and control (default draw)
     - 93.3%, 90%
     - 93.3%, 100%
   * - faults planted and caught
     - 6 of 6
     - 5 of 5
   * - DRC deck
     - 36 of 169 windows, the change's among them; no marker within the
       change's area
     - 267 of 1,333 windows, one of them over the change in
       ``u_partition_4``; no marker there, and no V0.M1 marker anywhere

Worst paths
-----------

From the sign-off run's own timing reports (``flow/worst_paths.py`` on
each run's folder). "Stages" are the cells between the launching register
and the endpoint, and their delay.

.. list-table::
   :header-rows: 1

   * - level, check
     - start to end
     - slack
     - where the delay goes
   * - partition, setup SS (func)
     - ``u_message_rx.head[29]`` to ``u_syndrome_memory.stage_b_delta[11]``
     - +64.7 ps
     - launch clock 222.8 ps, clock to output 53.0 ps, 28 stages 808.8 ps
       (the syndrome update's GF arithmetic), against a capture clock of
       1,199.2 ps less 25.9 ps setup and 30 ps uncertainty
   * - partition, hold FF
     - ``u_row_store.ingest_address[7]`` to bank 2's address pin
     - +8.7 ps
     - launch clock 114.5 ps, clock to output 43.5 ps, 3 stages 50.6 ps,
       against the gated macro clock at 152.6 ps plus 50 ps of the
       macro's hold time
   * - partition, shift
     - hold as in func; setup from ``scan_in[2]`` with its 2 ns budget
     - +8.7 and +7,778.9 ps
     - 
   * - top, setup SS
     - ``u_register_port.access_addr[5]`` (``mgmt_clk``) to
       ``read_hold[22]`` (``clk``), a crossing held to 1 ns
     - +415.1 ps
     - clock to output 91.3 ps and 10 stages 468.0 ps against the 1 ns
       bound less 25.7 ps setup
   * - top, hold FF
     - crossbar slot entry to the next slot's entry
     - +9.6 ps
     - launch clock 241.2 ps, clock to output 30.6 ps, a direct wire,
       against a capture clock of 278.4 ps plus 4.4 ps hold and 10 ps
       uncertainty

The partition's figures equal release 1.1's (run ``signoff-release-6``),
since the change lies far off these paths (its own paths in run ``eco-2``).

Faults
------

Every planted fault failed the bench. Release 1.2's own:

.. code-block:: text

   r12_pass_four_only              four_in_pass_one,rejected_in_pass_two,three_in_final_pass: CORRECTED 28, the reference model applied 31
   r12_radius_three_in_pass_three  overload: CORRECTED 48, the reference model applied 96
   r12_final_pass_rejects_three    overload: CORRECTED 48, the reference model applied 96
   marker_offered_as_message       four_in_final_pass,marker_at_clear: FAILED 156, the reference model failed 144
   r12_cutoff_marker_on_rejection  rejected_last_read,rejected_burst,final_pass_cutoff: markers to 0 carry different passes

Mutants
-------

The syndrome memory is kept out of the mutant runs at both levels
(``[[mutants.keep]]``): the mutant flow rewrites the slot clear's variable
part-select as a select from a 16-bit constant with a negative base, which
the simulator reads from base 0, so pair slots 1 to 7 were never cleared and
the run with ``marker_at_clear`` failed with no mutant on. The RTL, the
synthesized netlist and the routed netlist clear them. Release 1.1's draws
(run ``mutants-5``) ran on the same misreading, which no run of that bench
exposed. Survivors of the default draws:

* partition: ``syndrome_engine.sv:102`` twice (``row_intact``, as in
  ``mutants-5``); ``chien_forney.sv:373``, ``slot_filled[2]`` stuck at 1 in
  the Forney position select; ``decoder_partition.sv:445``, ``rst_q``
  stuck at 0 in the logic of ``stat_failed``. The last two are new to the
  draw and were not probed in this run.
* top: ``pass_control.sv:300`` and ``clock_gate.sv:9``, as in ``mutants-5``.

The receive-queue mutant that ``marker_at_clear`` catches was not drawn;
the fault that mirrors it is caught.

Own checks
----------

Every own check of ``make signoff`` passed. Their result lines:

.. code-block:: text

   pass handoff-compare: 6 netlists, DEF and GDS equal to runs/handoff-1.1.rst
   pass eco-budget: 1 cells touched (0 added, 0 removed, 0 resized, 0 moved, 1 rewired) of 35921 frozen standard cells, 0.00% against 3% (1077 cells)
   spares: 315 spare cells in 35 clusters, 0 in use, 315 free
   pass masks: M2, V2, M3, V3, M4 changed (allowed: M2, M3, M4, V1, V2, V3)
   Verdict: EQUIVALENT (exit 0) ... (the reference against release 1.2's RTL)
   Verdict: EQUIVALENT (exit 0) ... (the routed partition against release 1.2's RTL)
   pass top-unchanged: staircase_decoder.def equals release 1.1's
   pass top-unchanged: staircase_decoder.v equals release 1.1's
   pass utilization: 54.1% of a 122.04 um square core
   pass scan chains: 4 chains of 1966 to 1966 flops
   PASS scan partition (6 s)
   PASS scan top (21 s)
   PASS reset rtl (1 s)
   PASS reset gate (1 s)
   flat func slow: setup 53.4 ps, hold 29.6 ps, unannotated drivers 0 (and 18940 with no load)
   flat func fast: setup 367.9 ps, hold 9.8 ps, unannotated drivers 0 (and 18940 with no load)
   flat shift slow: setup 399.1 ps, hold 29.6 ps, unannotated drivers 0 (and 18940 with no load)
   flat shift fast: setup 675.6 ps, hold 9.8 ps, unannotated drivers 0 (and 18940 with no load)
   clocks partition slow clk: sinks 7864 insertion min/mean/max 199.0/215.6/228.9 ps skew 29.9 ps worst clock-pin slew 87.9 ps
   clocks top slow clk: sinks 4482 insertion min/mean/max 410.4/417.5/424.3 ps skew 14.0 ps worst clock-pin slew 56.8 ps
   SLVT share 0.8% of the standard cells
   SLVT share 3.5% of the standard cells
   pass ir-drop sum: VDD 1.861 %, VSS 1.444 % (at most 3.0)
   pass port-registers placement: pin to register, Manhattan, worst 6.4 um (seq_pass_start), mean 3.7 um, 0 over 30 um
   hold buffers: 900 in build/r12/decoder_partition/final/decoder_partition.v, 140 of them between a flop output and scan inputs only
   hold buffers: 517 in build/r12/staircase_decoder/final/staircase_decoder.v, 137 of them between a flop output and scan inputs only

The floorplan checks ran on release 1.1's build, whose floorplan release
1.2 keeps. The 1,680 spare outputs and 17,260 full-adder ``CON`` outputs
without a load are release 1.1's.

What stays open
---------------

* ``staircase_decoder_r12:frozen``: sign-off's check refuses a start that
  equals the final layout, which is what release 1.2 asks of the top; ``make
  check-top-unchanged`` stands in (``signoff/pending``, run ``eco-2``).
* ``reset_x_long_core_reset``, as at release 1.1.
