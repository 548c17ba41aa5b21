signoff-release-2: SIGNOFF PASS of both levels from a clean checkout
====================================================================

A clean clone of commit 4f2a843, built and judged by ``make signoff`` alone
(8 threads, 90 minutes, beside a landing-check run for part of it). The
partition's layout is that of ``route-3``; the top (``route-top-6``) has
the grid that straddles each partition's centre and slew repair on the
global routes. The partition's whole run (``signoff-partition-4``) gives
the same figures as in ``signoff-release-1``; the top's
(``signoff-top-4``) follows. Both runs wrote runs/signoff.csv.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 48 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 74 s
   PASS  crossings    7 of 7 items passed, 115 s
   PASS  equiv        6 of 6 items passed, 148 s
   PASS  placement    4 of 4 items passed, 149 s
   PASS  grid         7 of 7 items passed, 442 s
   PASS  bench        11 of 11 items passed, 472 s
   PASS  parasitics   3 of 3 items passed, 475 s
   PASS  electrical   13 of 13 items passed, 486 s
   PASS  slack        36 of 36 items passed, 508 s
   PASS  corners      11 of 11 items passed, 511 s
   PASS  routing      6 of 6 items passed, 580 s
   PASS  macros       7 of 7 items passed, 595 s
   PASS  coverage     3 of 3 items passed, 601 s
   PASS  gatesim      14 of 14 items passed, 607 s
   PASS  rtl          7 of 7 items passed, 622 s
   PASS  exceptions   3 of 3 items passed, 720 s
   PASS  clocks       16 of 16 items passed, 720 s
   PASS  constrained  19 of 19 items passed, 720 s
   PASS  sdc          21 of 21 items passed, 722 s
   PASS  power        4 of 4 items passed, 737 s
   PASS  lvs          7 of 7 items passed, 864 s
   PASS  ir           2 of 2 items passed, 942 s
   PASS  mutants      2 of 2 items passed, 2144 s
   PASS  drc          3 of 3 items passed, 3163 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS staircase_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS scan partition (4 s)
   PASS scan top (11 s)
   PASS reset rtl (1 s)
   PASS reset gate (2 s)
   FAIL port-registers reach: 366 signal ports reach a register through buffers and inverters alone, 5 inputs have no load, 21 do not: ing_owner[0]: _62377_ (AO331x1_ASAP7_75t_L); ing_owner[1]: _62377_ (AO331x1_ASAP7_75t_L); ing_owner[2]: _62376_ (AO33x2_ASAP7_75t_L); ing_owner[3]: _62376_ (AO33x2_ASAP7_75t_L); ing_owner[4]: _62374_ (OA211x2_ASAP7_75t_L)

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup slack, SS
     - +74.7 ps
     - +137.6 ps
   * - hold slack, worst corner
     - +9.1 ps
     - +6.8 ps (FF)
   * - IR drop, VDD / VSS
     - 0.67% / 0.67%
     - 1.18% / 1.14%
   * - power at TT
     - 53.06 mW
     - 326.05 mW, six partitions included
   * - clock skew
     - 33.2 ps
     - 26.2 ps
   * - mutants, all / control
     - 93.3% / 85%
     - 90% / 100%

Against ``signoff-release-1``, the top's IR drop fell from 3.27% to 1.18%
on VDD and from 3.15% to 1.14% on VSS, and no scan-enable pin is over the
slew limit.

Own checks that ``make signoff`` ran after both passes:

.. code-block:: text

   SLVT                       434
   SLVT share 1.3% of the standard cells
   floorplan: cells 5277.0 um2, macros 3089.9 um2, core 124.74 um square, utilization 53.8%
   checks: placement, macros, supply pins and power grid pass
   checks: placement, macros, supply pins and power grid pass
   SLVT                        60
   SLVT share 0.5% of the standard cells
   floorplan: partition 129.06 x 129.06 um, die 430.70 x 314.28 um
   checks: placement, macros, supply pins and power grid pass
   checks: placement, macros, supply pins and power grid pass
   pass utilization: 53.8% of a 124.74 um square core
   pass macros: 5 placed, pins facing the core
   pass pins: 403 signal pins on their edges, in order
   pass placement: 37360 instances placed
   pass taps: 1936 taps, every cell within 30.0 um
   pass scan chains: 4 chains of 2019 to 2019 flops
   pass routing layers: signals M2-M6, supply pins on M6
   pass layout checks: placement, macros, supply_pins, power_grid VDD, power_grid VSS
   floorplan: partition 129.06 x 129.06 um, die 430.70 x 314.28 um
   checks: placement, macros, supply pins and power grid pass
   pass macros: 6 partitions in two rows about the spine
   pass pins: 355 signal pins on their edges, in order
   pass placement: 14159 instances placed
   pass taps: 1321 taps, every cell within 30.0 um
   pass scan chains: 7 chains of 81 to 747 flops
   pass routing layers: signals M2-M7, supply pins on M9
   pass layout checks: placement, macros, supply_pins, power_grid VDD, power_grid VSS
   PASS scan partition (4 s)
   PASS scan top (11 s)
   PASS reset rtl (1 s)
   PASS reset gate (2 s)
   checks: placement, macros, supply pins and power grid pass
   flat func slow: setup 94.0 ps, hold 27.5 ps, unannotated drivers 0 (and 16108 with no load)
   flat func slow: pass
   flat func fast: setup 375.8 ps, hold 10.0 ps, unannotated drivers 0 (and 16108 with no load)
   flat func fast: pass
   flat shift slow: setup 383.7 ps, hold 27.5 ps, unannotated drivers 0 (and 16108 with no load)
   flat shift slow: pass
   flat shift fast: setup 674.2 ps, hold 10.0 ps, unannotated drivers 0 (and 16108 with no load)
   flat shift fast: pass
   clocks partition slow clk: sinks 8076 insertion min/mean/max 185.5/202.0/219.6 ps skew 34.0 ps worst clock-pin slew 77.6 ps
   clocks partition slow clk: 6 macro clock pins, arrival min/max 212.1/224.6 ps
   clocks partition fast clk: sinks 8076 insertion min/mean/max 107.0/118.6/131.9 ps skew 25.0 ps worst clock-pin slew 57.7 ps
   clocks partition fast clk: 6 macro clock pins, arrival min/max 118.9/131.9 ps
   clocks top slow clk: sinks 4482 insertion min/mean/max 370.2/382.6/394.8 ps skew 24.6 ps worst clock-pin slew 58.0 ps
   clocks top slow clk: 6 macro clock pins, arrival min/max 172.1/194.3 ps
   clocks top slow mgmt_clk: sinks 81 insertion min/mean/max 63.1/64.0/64.7 ps skew 1.6 ps worst clock-pin slew 29.5 ps
   clocks top fast clk: sinks 4482 insertion min/mean/max 219.8/228.7/237.1 ps skew 17.3 ps worst clock-pin slew 43.0 ps
   clocks top fast clk: 6 macro clock pins, arrival min/max 101.8/121.1 ps
   clocks top fast mgmt_clk: sinks 81 insertion min/mean/max 37.0/37.9/38.8 ps skew 1.8 ps worst clock-pin slew 17.7 ps
   slvt: build/decoder_partition/final/decoder_partition.v
   SLVT share 0.3% of the standard cells
   slvt: build/staircase_decoder/final/staircase_decoder.v
   SLVT share 3.5% of the standard cells
   pass ir-drop partition: VDD 0.672 %, VSS 0.672 % (at most 1.0)
   pass ir-drop top: VDD 1.183 %, VSS 1.139 % (at most 2.0)
   pass ir-drop sum: VDD 1.855 %, VSS 1.810 % (at most 3.0)
   FAIL port-registers reach: 366 signal ports reach a register through buffers and inverters alone, 5 inputs have no load, 21 do not: ing_owner[0]: _62377_ (AO331x1_ASAP7_75t_L); ing_owner[1]: _62377_ (AO331x1_ASAP7_75t_L)
   pass port-registers placement: pin to register, Manhattan, worst 5.8 um (ing_data[27]), mean 3.5 um, 0 over 30 um

``make signoff`` ends with an error, at check-targets: 21 partition input
ports pass one gate before their register (listed in signoff/pending as
port_register_placement). Everything else passes, flat timing included
(worst setup +94.0 ps at SS, worst hold +10.0 ps at FF).
