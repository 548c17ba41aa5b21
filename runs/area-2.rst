area-2: cells, area and power of release 1.1 by unit
====================================================

``make area-by-unit`` at commit ``39e9fd7`` on release 1.1's build, with
the routed netlist and the power table of the partition's whole sign-off
run made from the layout of commit ``ce90afc`` (the layout inputs of the
two commits are the same). The method is that of ``area-1``, which gives
the figures of release 1.0.1's partition; one category is new, the spare
cells, which drive nothing and count apart. Every check of the script
passed: kept and grouped synthesis within 2% of the flat 30,862 cells with
its 7,829 registers, the routed netlist and the power table with the same
35,926 instances, and the power by unit equal to the run's 36.696 mW.

Partition, routed, at TT on the workload
----------------------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - cells, 1.0.1
     - cells, 1.1
     - area, 1.0.1
     - area, 1.1
     - mW, 1.0.1
     - mW, 1.1
   * - ``u_row_store`` (4 SRAMs, 24 mW stated)
     - 4,667
     - 3,771
     - 823.9
     - 757.2
     - 36.075
     - 26.861
   * - ``u_syndrome_memory`` (1 SRAM, 3 mW stated)
     - 4,810
     - 3,547
     - 610.5
     - 499.9
     - 9.143
     - 4.008
   * - ``u_syndrome_engine``
     - 10,143
     - 9,115
     - 1,711.2
     - 1,661.2
     - 2.900
     - 1.824
   * - ``u_chien_forney``
     - 7,606
     - 6,776
     - 1,012.4
     - 945.3
     - 0.883
     - 0.558
   * - ``u_key_equation_solver``
     - 4,181
     - 3,582
     - 572.1
     - 512.3
     - 0.605
     - 0.207
   * - ``u_correction_unit``
     - 2,172
     - 1,233
     - 452.3
     - 297.6
     - 0.211
     - 0.073
   * - ``u_message_tx``
     - 4,115
     - 2,888
     - 801.9
     - 724.2
     - 0.197
     - 0.108
   * - ``u_message_rx``
     - 1,038
     - 733
     - 200.6
     - 178.7
     - 0.078
     - 0.029
   * - ``u_pass_control``
     - 336
     - 266
     - 45.8
     - 39.5
     - 0.077
     - 0.047
   * - partition's own logic
     - 1,154
     - 1,327
     - 169.0
     - 226.6
     - 0.665
     - 0.923
   * - clock tree buffers
     - 438
     - 443
     - 102.2
     - 103.3
     - 2.290
     - 2.015
   * - spare cells
     - 
     - 351
     - 
     - 43.5
     - 
     - 0.044
   * - total without fill and tap
     - 40,659
     - 34,032
     - 6,502.0
     - 5,989.3
     - 53.126
     - 36.696

The 16.4 mW saved split as follows:

* SRAM clock pins, 14.0 mW. The macros' Liberty charges each clock edge
  whether the macro is enabled or not; gated by their enables (high 5 to
  15% of the workload), the five macros draw 2.839 mW against 16.827.
* Standard cells, 2.4 mW (9.299 to 6.857 mW). The row syndrome logic of
  the syndrome engine went from 1.26 mW to 0.305 mW once its inputs rest
  outside the own beats. The rest comes from the clock gates in place of
  enable multiplexers and from the smaller netlist; the gates themselves
  draw 0.229 mW and now stand in the partition's own logic, with the
  ingest register.

The spare cells are 350 instances (35 clusters of nine and their tie
cells); the table's 351 adds the shares of buffers that also feed the spare
flops' clock and scan enable. Cells went from 40,659 to 34,032 routed (33,881 and 30,862 synthesized).
Hold buffers went from 4,339 to 900, and those between a flop's output and
scan inputs alone from 3,519 to 140 (``make hold-buffers``), which is most
of the difference between synthesized and routed cells.

The top
-------

The top's RTL is unchanged, so its synthesized cells by unit are those of
``area-1`` (11,027 cells, 4,563 registers). Its power at TT is that of the
sign-off run (run ``signoff-release-6``), 6 partitions of 36.7 mW and the
spine.
