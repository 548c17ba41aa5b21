signoff-release-8: release 1.3 signed off at both levels
========================================================

A clean clone of commit ``1147052``, built and judged by ``make signoff``
alone: release 1.3's synthesis at 0.8 ns, both layouts to GDS and views in
``build/r13``, the whole sign-off run of ``decoder_partition_r13`` and then
of ``staircase_decoder_r13`` on seven threads, and every own check. The run
took 77 min (4,636 s) and ended with exit 0. Its partition and top DEF and
GDS are equal under ``cmp`` to those of the build behind run ``place-3``.
The figures went to ``runs/signoff.csv`` (``--record``, committed in
``2394fac``).

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - cells, synthesized and placed
     - 31,282 and 34,538
     - 11,086 own and 16,275
   * - equivalence with a fresh synthesis of release 1.3's RTL
     - 7,866 registers, 183 outputs, 446 macro inputs proved
     - 4,563 registers, 163 outputs, 1,296 macro inputs proved
   * - setup, worst (SS)
     - +33.0 ps
     - +50.7 ps on ``clk``; +202.1 ps on the register port's bounded
       crossing
   * - hold, worst (FF)
     - +7.0 ps
     - +9.5 ps
   * - IR drop, VDD and VSS
     - 0.552% and 0.442%
     - 1.767% and 1.359%
   * - power at TT, workload at 0.8 ns
     - 45.8 mW (37.1 mW of it the macros)
     - 284.3 mW, of which 9.6 mW the top's own logic
   * - clock skew (own report) and port skew (sign-off) at SS
     - 37.2 and 13.0 ps
     - 31.4 and 11.3 ps (``clk``), 1.2 ps port skew (``mgmt_clk``)
   * - mutants, all and control (default draw)
     - 93.3%, 90%
     - 90%, 100%
   * - faults planted and caught
     - 6 of 6
     - 5 of 5
   * - coverage, lines and branches
     - 100% and 99.45%
     - 100% and 99.39%
   * - DRC deck
     - 36 of 169 windows, no judged marker
     - 267 of 1,333 windows, no judged marker

The RTL check of each level, which compares the synthesized netlist with
the RTL, left compare points on 20,000 random cycles rather than a proof:
108 of 24,153 in the partition (Chien registers, as at release 1.2) and 3
of 15,148 at the top (``u_registers.skip_sum``, as at release 1.2).
Sign-off passes that check with the note; the equivalence of the routed
netlists with the fresh synthesis above is a full proof at both levels.

Worst paths
-----------

From the sign-off run's own timing reports. "Stages" are the cells between
the launching register and the endpoint, and their delay.

.. list-table::
   :header-rows: 1

   * - level, check
     - start to end
     - slack
     - where the delay goes
   * - partition, setup SS (func)
     - ``u_chien_forney.slot_odd[3]`` to ``forney_inverse[7]``
     - +33.0 ps
     - launch clock 204.6 ps, clock to output 64.4 ps, 20 stages 625.1 ps
       (the Forney inverse's table form), against a capture clock of
       963.8 ps less 18.1 ps setup and 30 ps uncertainty
   * - partition, hold FF
     - input ``ing_block[4]`` to ``grid_block[4]``
     - +7.0 ps
     - input at the mean clock arrival 101.2 ps, 3 stages 31.6 ps, against
       a capture clock of 115.7 ps plus 0.9 ps hold and 10 ps uncertainty
   * - partition, shift
     - hold as in func; setup from ``ing_data_q[81]`` to ``scan_out[0]``
     - +7.0 and +7,785.6 ps
     - 
   * - top, setup SS (``clk``)
     - ``u_registers.align_lost_count[2]`` to ``[29]``
     - +50.7 ps
     - launch clock 394.6 ps, clock to output 88.5 ps, 17 stages 594.4 ps
       (the counter's OR chain), against a capture clock of 1,146.5 ps
       less 23.5 ps setup and 30 ps uncertainty, with 35.1 ps of common
       path given back
   * - top, setup SS (crossing)
     - ``u_register_port.access_write`` (``mgmt_clk``) to
       ``read_hold[30]`` (``clk``), held to 0.8 ns
     - +202.1 ps
     - clock to output 94.9 ps and 11 stages 484.4 ps against the 0.8 ns
       bound less 18.7 ps setup
   * - top, hold FF
     - ``u_ingest.column_2_data[62]`` to the scan input of ``[59]``
     - +9.5 ps
     - launch clock 211.6 ps, clock to output 30.4 ps, a direct wire,
       against a capture clock of 240.8 ps plus 5.8 ps hold and 10 ps
       uncertainty

By class, in the flow's own timing of the same layouts (``make
path-classes`` and ``make top-classes``, in the run's own checks): the
receive head to the syndrome update +30.7 ps, the riBM step +60.5, the
Chien step +43.1, the Forney inverse +21.4, the Forney product +187.4, the
syndrome read-modify-write +363.1, the SRAM clock-gate enables +61.7 ps or
more, hold at the macro pins +10.3 ps at FF. At the top, ``in_`` +63.1 and
+13.8 ps, ``out_`` +140.1 and +22.4 ps (setup SS, hold FF); the stream
port registers' clock lies 5 to 12 ps ahead of the tree's mean.

Mutants
-------

The syndrome memory stays out of the draws at both levels, as at release
1.2 (the mutant flow misreads its slot clear). The partition's draw equals
release 1.2's, mutant for mutant, with the same survivors:
``syndrome_engine.sv:102`` twice (run ``mutants-5``), and
``chien_forney.sv:373`` and ``decoder_partition.sv:445`` (run
``mutants-6``). At the top, ``pass_control.sv:300`` and ``clock_gate.sv:9``
survive as before, and one survivor is new:

* ``register_port.sv:122``, ``!request_sync`` stuck at 1 in the logic of
  ``core_ack``. The core acknowledge then falls in the cycle after every
  access, and the access repeats while the request is held, so the
  acknowledge and the read hold toggle every other core cycle until the
  request falls. Release 1.2's draw caught it at 1.0 ns in ``reset_both``
  ("reg_ack is 1 before a request to 04"), and repeating its ``.cmd`` at
  ``+period_ns=1.0`` fails the same way. At 0.8 ns it passed the same run
  with 13 seeds, and ``reset_both``, ``reset_transfer``, ``reset_core``,
  ``errors`` and ``align`` at 6 to 9 values of ``+mgmt_phase_ns`` each.
  The management side samples the toggling acknowledge every 5 ns through
  its synchronizer, and at this ratio of the clocks it always sees it
  steady. The bench reads the register port at ``mgmt_clk`` only and has
  no control of the ratio, and a check that the core acknowledge stays
  high until the request falls would be a testbench change. The testbench
  is locked, so the survivor stays listed.

Faults
------

Every planted fault failed the bench at 0.8 ns: the partition's six of
release 1.2 (``past_cutoff_partition_0``, ``r12_cutoff_marker_on_rejection``,
``r12_pass_four_only``, ``r12_radius_three_in_pass_three``,
``r12_final_pass_rejects_three``, ``marker_offered_as_message``) and the
top's five.

Own checks
----------

Every own check of ``make signoff`` passed:

.. code-block:: text

   pass utilization: 54.5% of a 122.04 um square core
   pass scan chains: 4 chains of 1966 to 1967 flops
   pass spare cells: 324 in 36 clusters with a tie each, 43.0 um2 or 0.29% of the core, apart from the utilization
   PASS scan partition: 4 chains, 3933 shifts, on the placed and on the routed netlist
   PASS scan top: 7 chains, 17223 shifts
   PASS reset rtl, PASS reset gate, PASS reset two-state gate and rtl (core_ack 0 and 1)
   flat func slow: setup 21.4 ps, hold 23.6 ps, unannotated drivers 0 (and 16635 with no load)
   flat func fast: setup 189.1 ps, hold 2.5 ps, unannotated drivers 0 (and 16635 with no load)
   flat shift slow: setup 191.2 ps, hold 23.6 ps
   flat shift fast: setup 468.7 ps, hold 2.5 ps
   clocks partition slow clk: sinks 7865 insertion min/mean/max 173.2/187.4/210.5 ps skew 37.2 ps
   clocks top slow clk: sinks 4482 insertion min/mean/max 357.9/372.5/389.3 ps skew 31.4 ps
   SLVT share 1.7% (partition), 4.5% (top) of the standard cells
   pass ir-drop sum: VDD 2.319 %, VSS 1.801 % (at most 3.0)
   pass port-registers placement: pin to register, Manhattan, worst 6.3 um (ing_data[88]), mean 3.5 um, 0 over 30 um
   hold buffers: 1041 (partition) and 508 (top)

Flat hold at FF is +2.5 ps, 4.5 ps below the partition's own +7.0 ps, as
the flat reading of a block's hold usually is. It is the thinnest margin of
the release.

Report excerpts
---------------

The worst setup path of each level at SS in ``func``, from the sign-off run's
``timing/func/SS/setup.rpt`` (times in ns; the clock trees are cut to their last
buffer).

.. code-block:: text

   Startpoint: u_chien_forney.slot_odd[3]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_chien_forney.forney_inverse[7]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
        8    6.3756    0.0309    0.0351    0.2042 ^ clockgate$_30/GCLK (ICGx3_ASAP7_75t_L)
                       0.0309    0.0004    0.2046 ^ u_chien_forney.slot_odd[3]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_L)
        6    4.3752    0.0271    0.0644    0.2690 v u_chien_forney.slot_odd[3]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_L)
        2    1.1694    0.0216    0.0172    0.2862 ^ _36164_/Y (INVx1_ASAP7_75t_L)
        2    2.3880    0.0363    0.0404    0.3266 ^ _36165_/Y (AO32x1_ASAP7_75t_L)
        5    3.3716    0.0505    0.0383    0.3649 ^ _36190_/Y (XNOR2x1_ASAP7_75t_L)
        1    1.4785    0.0166    0.0325    0.3974 ^ _36193_/Y (AND2x2_ASAP7_75t_L)
        1    1.5395    0.0279    0.0272    0.4246 ^ _36194_/Y (XNOR2x1_ASAP7_75t_L)
        2    2.7232    0.0413    0.0327    0.4574 ^ _36195_/Y (XNOR2x1_ASAP7_75t_L)
        1    1.5247    0.0303    0.0332    0.4905 ^ remap3069/Y (XOR2x1_ASAP7_75t_L)
        7    4.6570    0.0636    0.0387    0.5292 ^ remap3070/Y (XNOR2x1_ASAP7_75t_L)
        3    1.8235    0.0303    0.0179    0.5471 v _36197_/Y (INVx1_ASAP7_75t_SL)
        1    0.7233    0.0127    0.0307    0.5779 v _36227_/Y (OA21x2_ASAP7_75t_L)
        7    4.3884    0.0318    0.0479    0.6258 v _36231_/Y (AO222x2_ASAP7_75t_SL)
        1    1.5273    0.0154    0.0287    0.6545 v _36252_/Y (OA21x2_ASAP7_75t_L)
        8    4.3423    0.0414    0.0376    0.6920 v _36253_/Y (XNOR2x1_ASAP7_75t_L)
        1    1.5500    0.0144    0.0357    0.7277 v _36287_/Y (AND2x2_ASAP7_75t_L)
        1    1.5084    0.0259    0.0314    0.7592 v _36288_/Y (XOR2x1_ASAP7_75t_L)
        2    2.3853    0.0289    0.0361    0.7953 v _36289_/Y (XOR2x1_ASAP7_75t_L)
        2    2.4997    0.0325    0.0379    0.8332 v _36305_/Y (XOR2x1_ASAP7_75t_L)
        2    2.1887    0.0280    0.0299    0.8631 v _36325_/Y (XOR2x1_ASAP7_75t_SL)
        1    0.6124    0.0209    0.0310    0.8941 v _36328_/Y (XOR2x1_ASAP7_75t_L)
                       0.0209    0.0000    0.8941 v u_chien_forney.forney_inverse[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           0.8941   data arrival time
                       0.0241    0.0013    0.9638 ^ u_chien_forney.forney_inverse[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0300    0.9338   clock uncertainty
                                 0.0114    0.9453   clock reconvergence pessimism
                                -0.0181    0.9271   library setup time
                                           0.9271   data required time
                                          -0.8941   data arrival time
                                           0.0330   slack (MET)

.. code-block:: text

   Startpoint: u_registers.align_lost_count[2]$_SDFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_registers.align_lost_count[29]$_SDFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
       24   13.8592    0.0241    0.0455    0.3936 ^ clkbuf_leaf_75_clk/Y (BUFx12_ASAP7_75t_L)
                       0.0242    0.0010    0.3946 ^ u_registers.align_lost_count[2]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
        6    4.9815    0.0630    0.0885    0.4830 v u_registers.align_lost_count[2]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
        4    2.7395    0.0359    0.0575    0.5405 v _16092_/Y (OR5x1_ASAP7_75t_SL)
        3    1.6800    0.0224    0.0348    0.5753 v _16093_/Y (OR3x1_ASAP7_75t_SL)
        4    2.5009    0.0189    0.0342    0.6095 v remap2222/Y (OR2x2_ASAP7_75t_L)
        3    2.0111    0.0245    0.0338    0.6433 v remap2246/Y (OR3x1_ASAP7_75t_SL)
        4    3.3076    0.0237    0.0367    0.6800 v _16097_/Y (OR2x2_ASAP7_75t_L)
        4    2.7066    0.0197    0.0356    0.7155 v remap2281/Y (OR2x2_ASAP7_75t_L)
        4    2.8846    0.0203    0.0349    0.7504 v remap2302/Y (OR2x2_ASAP7_75t_L)
        5    3.5677    0.0233    0.0368    0.7872 v remap2329/Y (OR2x2_ASAP7_75t_L)
        3    2.1138    0.0173    0.0332    0.8204 v remap2341/Y (OR2x2_ASAP7_75t_L)
        4    3.2155    0.0228    0.0353    0.8556 v _16104_/Y (OR2x2_ASAP7_75t_L)
        4    2.8738    0.0204    0.0355    0.8911 v remap2372/Y (OR2x2_ASAP7_75t_L)
        3    2.0485    0.0170    0.0326    0.9237 v remap2395/Y (OR2x2_ASAP7_75t_L)
        4    3.0571    0.0223    0.0348    0.9585 v _16109_/Y (OR2x2_ASAP7_75t_L)
        4    2.4329    0.0186    0.0340    0.9925 v remap2409/Y (OR2x2_ASAP7_75t_L)
        3    2.2228    0.0191    0.0328    1.0253 v _16111_/Y (OR2x2_ASAP7_75t_L)
        2    1.5832    0.0238    0.0177    1.0430 ^ _16225_/Y (INVx1_ASAP7_75t_L)
        1    0.6109    0.0168    0.0343    1.0773 ^ _16228_/Y (AO33x2_ASAP7_75t_L)
                       0.0168    0.0000    1.0774 ^ u_registers.align_lost_count[29]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                           1.0774   data arrival time
       23   10.9976    0.0210    0.0378    1.1460 ^ clkbuf_leaf_63_clk/Y (BUFx12_ASAP7_75t_L)
                       0.0211    0.0005    1.1465 ^ u_registers.align_lost_count[29]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0300    1.1165   clock uncertainty
                                 0.0351    1.1515   clock reconvergence pessimism
                                -0.0235    1.1280   library setup time
                                           1.1280   data required time
                                          -1.0774   data arrival time
                                           0.0507   slack (MET)
