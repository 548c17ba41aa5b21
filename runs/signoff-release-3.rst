signoff-release-3: the frozen design and the ECO at both levels from a clean checkout
=====================================================================================

A clean clone of commit 1368ce4, built and judged by ``make signoff`` alone:
the frozen design of ``route-4`` and the ECO of ``eco-1`` at both levels,
the frozen chain and the ECO chain side by side on 7 threads each, then our
own checks. The run took 9,566 s (2 h 39 min), much of it beside other
sign-off runs and benches on the same 15 cores. Every run wrote
runs/signoff.csv, which is committed with this record.

Three of the four whole runs gave SIGNOFF PASS. The ECO top's run passed
29 checks and stopped at ``frozen``:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 26 s
           error run: frozen.start is the final layout itself

Its configuration named the frozen top's DEF both as the layout to judge
and as the frozen start. The top's layout is unchanged by the ECO, so make
then copied that DEF into the ECO's folder (commit e0f7360) and the ECO
top's whole run was made again on the same clone, pulled to e0f7360. It
stopped the same way: the check compares the files' content, and the copy is
the frozen DEF byte for byte. A copy with one comment line added passed the
keep list (``frozen`` 4 of 4: netlist, placement, pins, outline), so the
check serves; what is owed is a top ECO stage that writes the top's own
final database over the ECO'd partition's views, and a third whole run. All
29 other checks of the ECO top passed in both runs, with the same figures as
the frozen top. The pending row ``eco_top_frozen`` keeps this open.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
     - partition ECO
     - top ECO
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF FAIL, 29 passed, frozen failed (both runs)
   * - setup, worst of SS, TT, FF
     - +96.9 ps
     - +154.9 ps
     - +96.8 ps
     - +154.9 ps
   * - hold, worst (FF)
     - +8.4 ps
     - +5.0 ps
     - +8.4 ps
     - +5.0 ps
   * - IR drop, VDD / VSS
     - 0.67% / 0.67%
     - 1.18% / 1.08%
     - 0.67% / 0.67%
     - 1.18% / 1.08%
   * - power at TT, workload
     - 53.1 mW
     - 326.3 mW
     - 53.1 mW
     - 326.3 mW
   * - clock skew, port skew
     - 25.7 ps, 5.5 ps
     - 27.1 ps, 12.2 ps
     - 25.7 ps, 5.5 ps
     - 27.1 ps, 12.2 ps
   * - mutants, all and control
     - 90%, 85%
     - 90%, 100%
     - 90%, 85%
     - 90%, 100%
   * - coverage, lines and branches
     - 100%, 99.4%
     - as run
     - 100%, 99.4%
     - as run
   * - DRC, judged markers
     - 0 (36 of 169 windows)
     - 0 (282 of 1,408 windows)
     - 0
     - 0 (282 of 1,408 windows)
   * - die area
     - 16,656 um2
     - 135,362 um2
     - 16,656 um2
     - 135,362 um2
   * - frozen: cells added, removed, resized, moved
     - n/a
     - n/a
     - 15, 6, 0, 0; 43 nets rerouted
     - not judged: the check refused the start as the final layout itself

Own checks in the same run, all passing:

.. code-block:: text

   floorplan: partition and top pass (layers, macros, pins, placement, layout checks)
   PASS scan_shift_tb: 4 chains, 4043 shifts            (partition)
   PASS scan_shift_tb: 7 chains, 17667 shifts           (top, 53085 flops)
   reset: four-state RTL and netlist pass; two-state long core reset, 8 passed, 0 failed
   flat func slow: setup 90.4 ps, hold 23.1 ps, unannotated drivers 0     (frozen and ECO alike)
   flat func fast: setup 362.2 ps, hold 10.0 ps, unannotated drivers 0
   flat shift slow: setup 363.1 ps, hold 23.1 ps, unannotated drivers 0
   flat shift fast: setup 659.4 ps, hold 10.0 ps, unannotated drivers 0
   clocks partition slow clk: sinks 8087 insertion min/mean/max 199.7/213.6/224.8 ps skew 25.1 ps worst clock-pin slew 70.4 ps
   clocks top slow clk: sinks 4482 insertion min/mean/max 384.0/402.1/415.8 ps skew 31.8 ps worst clock-pin slew 62.0 ps
   SLVT share 0.3% (partition), 2.9% (top) of the standard cells
   pass ir-drop sum: VDD 1.856 %, VSS 1.748 % (at most 3.0)
   pass port-registers reach: 387 signal ports reach a register through buffers and inverters alone, 5 inputs have no load
   pass port-registers placement: pin to register, Manhattan, worst 7.0 um (ing_data[62]), mean 3.5 um, 0 over 30 um
   pass eco-budget: 21 cells touched (15 added, 6 removed, 0 resized, 0 moved) of 42595 frozen standard cells, 0.05% against 3% (1277 cells)

``make check-targets`` passes for the first time, so the pending row
``port_register_placement`` is removed. The flat timing of the frozen and of
the ECO'd design give the same worst paths, since the ECO's cone is not on
them.

Not checked here: the DRC windows that no draw picked (see ``drc-seeds-1``);
the SRAMs' timing and power, whose views are typical only.
