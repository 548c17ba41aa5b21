eco-1: the late change on the frozen partition
===============================================

Commit 4a3859f (work tree), ``make eco-top``, 8 threads, 2.5 minutes from the
patched RTL copy to the merged top GDS.

The patch adds one term to the next state of ``u_correction_unit.apply_q``.
Synthesis of the patched copy gives a netlist whose registers match the
frozen ones by name. The cone copy stops on registers and found 15 cells and
12 boundary nets, all on existing Chien and Forney output registers and on
``apply_q`` itself:

.. code-block:: text

   cone: 1 registers, 15 cells, 15 nets, 12 boundary nets -> build/eco/decoder_partition/patch.tcl
   eco: u_correction_unit.apply_q$_DFFE_PP_/D now on eco_net_14
   eco: 15 cells added, 6 removed
   eco: 35 nets to route: ...
   eco: 0 DRC violations, 0 antenna violations
   timing: slow     setup WNS    90.4 ps TNS       0.0 ps   hold WNS    27.7 ps TNS       0.0 ps
   timing: fast     setup WNS   235.9 ps TNS       0.0 ps   hold WNS    10.0 ps TNS       0.0 ps

A first version of the patch read the tag's final-pass bit. The cone copy
stopped on ``u_chien_forney.out_tag[13]``, which the frozen netlist does not
have: nothing read that bit, and synthesis had removed it from all nine
pipeline stages. The patch now selects pass 4 by the pass number, which is
kept at every stage, and asserts that the two agree.

The new cells were placed next to the Chien output registers with every
other cell locked, and no repair was needed: at global route the estimate
read +66.4 ps setup and +4.6 ps hold over the whole design (global-route
parasitics), and after extraction the figures equal the frozen ones.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen (route-4)
     - ECO
   * - cells added, removed, resized, moved
     - n/a
     - 15, 6, 0, 0 (0.05% of 42,595)
   * - setup SS, hold FF (flow)
     - +90.4 ps, +10.0 ps
     - +90.4 ps, +10.0 ps
   * - flat timing func SS setup, FF hold
     - see signoff-release-3
     - +90.4 ps, +10.0 ps (make flat-timing-eco)
   * - standard-cell area
     - 6,502 um2
     - 6,502 um2

A partial sign-off of the ECO on the work tree (frozen, equiv, rtl, slack,
routing, lvs, ir and the rest without the bench) passed 19 checks; the whole
run is ``signoff-release-3``. The detailed router's DRT-1231 stop on
untouched nets was not met.
