reset-two-state: the long core reset in two states
==================================================

The register port's core-side acknowledge (``core_ack``) has no reset. The
management side passes neither the request nor the acknowledge until it has
seen that acknowledge low through its refilled synchronizer, so either
power-up value should leave ``reg_ack`` low. With the core reset held 40
cycles, the four-state netlist run (``make reset-check-long``) cannot show
this, because ``core_ack`` stays unknown until the core clears it, and
``reg_ack`` reads X at 53.8 and 58.8 ns.

We ran the same reset in two states instead, once with ``core_ack`` at 0
and once at 1, on the synthesized netlists of the top and the partition and
on the RTL. Commit of this record, ``make reset-check-two-state``, 8 runs in
17 s.

Set-up
------

* ``rst_n`` is low from time 0 for 40 ``clk`` cycles, and ``mgmt_rst_n``
  for its minimum of 4 ``mgmt_clk`` cycles. Every pair is repeated with a
  100-cycle core reset.
* All state outside the bench starts from the simulator's random two-state
  draw of seed 1 (``SIM_SEED``).
* ``core_ack`` is forced to the value under test from time 0 and released
  at 10 ns. By 6.5 ns the core reset holds the port's core side. The flop
  is found in the netlist by its register name, and its state variable and
  polarity are taken from the cell model (a QN flop, so the state is the
  complement).
* The first transfer, a write of ``0xA5C30F96`` to the scratch register, is
  raised at 23.8 ns, while the core is in reset. A read of the scratch
  register and a read of the ID follow it.

Each run checks the following, on every falling ``mgmt_clk`` edge from the
management reset's release:

* ``reg_ack`` is low and ``reg_rdata`` is zero for as long as the core is
  in reset.
* ``reg_ack`` stays low until the first transfer is served, and that
  happens after the core has left reset (44.5 ns, or 104.5 ns with the
  100-cycle reset).
* ``reg_ack`` rises only on a request.
* The scratch register reads back the written value, and the ID reads
  ``0x5CA12024``.
* ``core_ack`` still holds the value under test when the core leaves
  reset, so the run really tested that value.

Results
-------

The netlist and the RTL gave the same times in all four cases.

.. list-table::
   :header-rows: 1

   * - core reset
     - ``core_ack``
     - request passed on
     - first ``reg_ack``
     - ``mgmt_clk`` cycle
     - result
   * - 40 cycles
     - 0
     - 51.5 ns, after reset
     - 68.8 ns
     - 10
     - pass
   * - 40 cycles
     - 1
     - 66.5 ns, after reset
     - 83.8 ns
     - 13
     - pass
   * - 100 cycles
     - 0
     - 51.5 ns, in reset
     - 123.8 ns
     - 21
     - pass
   * - 100 cycles
     - 1
     - 126.5 ns, after reset
     - 143.8 ns
     - 25
     - pass

This is the netlist's output for the 40-cycle reset:

.. code-block:: text

   flops: u_register_port.core_ack is u_register_port.core_ack$_DFFE_PP_ (DFFHQNx1_ASAP7_75t_L), state IQ, inverted
   PASS core reset: write raised at 23.8 ns, the core leaves reset at 44.5 ns
   PASS write scratch: acknowledged at 68.8 ns, mgmt_clk cycle 10, 24.3 ns after the core left reset
   PASS read scratch: a5c30f96, expected a5c30f96
   PASS read ID: 5ca12024, expected 5ca12024
   INFO core_ack deposited 0, held until 10.0 ns, read 0 at power-up, 0 at 11.0 ns and 0 when the core left reset
   INFO reg_ack 1 at power-up; request passed to the core side at 51.5 ns, after the core left reset
   PASS deposit: core_ack held at 0 through the core reset
   PASS in reset: reg_ack low and reg_rdata zero on all 5 mgmt_clk cycles
   PASS quiet: reg_ack low on the 9 mgmt_clk cycles before the first transfer was served
   PASS protocol: reg_ack rose only on a request
   PASS transfers: all three served
   PASS two_state_reset_tb core_ack=0
   PASS reset two-state gate, core reset 40 cycles, core_ack=0 (3 s)
   PASS core reset: write raised at 23.8 ns, the core leaves reset at 44.5 ns
   PASS write scratch: acknowledged at 83.8 ns, mgmt_clk cycle 13, 39.3 ns after the core left reset
   PASS read scratch: a5c30f96, expected a5c30f96
   PASS read ID: 5ca12024, expected 5ca12024
   INFO core_ack deposited 1, held until 10.0 ns, read 1 at power-up, 1 at 11.0 ns and 1 when the core left reset
   INFO reg_ack 1 at power-up; request passed to the core side at 66.5 ns, after the core left reset
   PASS deposit: core_ack held at 1 through the core reset
   PASS in reset: reg_ack low and reg_rdata zero on all 5 mgmt_clk cycles
   PASS quiet: reg_ack low on the 12 mgmt_clk cycles before the first transfer was served
   PASS protocol: reg_ack rose only on a request
   PASS transfers: all three served
   PASS two_state_reset_tb core_ack=1
   PASS reset two-state gate, core reset 40 cycles, core_ack=1 (4 s)

With ``core_ack`` at 1, the management side holds the request back for 15 ns
longer. It waits until the core has left reset and cleared its
acknowledge, and it serves the write after that, three ``mgmt_clk`` cycles
later than with 0. With the 100-cycle reset and ``core_ack`` at 0, the
request is passed on 53 ns before the core leaves reset. The core
holds it without an access and serves it 19.3 ns after its release. Both
values therefore leave ``reg_ack`` low through the window in which the
four-state run shows X. The ``reg_ack`` value of 1 at power-up is the
random draw, which the management reset clears by its fourth edge.

The same eight runs with the random draws of seeds 1 to 20 (160 runs) all
passed.

The four-state run is unchanged. ``make reset-check-long`` still fails with
``reg_ack`` unknown at 53.8 and 58.8 ns, and it stays a listed miss. The
four-state RTL run shows no X, because an ``if`` on an unknown condition
takes its ``else`` branch in RTL.

Seen to fail
------------

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - expected ID ``0x5CA12025`` (``PLUSARGS=+id_value=5ca12025``)
     - all 8 runs fail on ``read ID``, exit 2 from make
   * - a copy of ``register_port.sv`` without the arming guard, in the RTL
       runs (``REPLACE_RTL``)
     - both runs with ``core_ack`` at 1 fail. At 40 cycles the stale
       acknowledge serves the write, which is lost (``read scratch:
       00000000``). At 100 cycles ``reg_ack`` is high from 48.8 ns with the
       core in reset. The runs at 0 pass.
   * - a plain deposit at time 0 (``PLUSARGS=+core_ack_hold_ns=0``)
     - 4 of 8 runs fail on ``deposit``, because the drawn start state
       changes ``core_ack`` before the core reset reaches the port
   * - a missing top netlist
     - the netlist level fails before it runs

Not checked
-----------

* With the 40-cycle reset, the request is passed on to the core side only
  after the core has left reset in both runs, because the management side is armed
  at 46.3 ns at the earliest. Only the 100-cycle run with ``core_ack`` at 0
  puts a request in front of a core held in reset.
* A plain deposit at power-up does not survive to the reset in most draws.
  The drawn state of the unreset port clears a deposited 1 before the reset
  arrives in 21 of 30 seeds on the netlist (23 on the RTL), and it sets a
  deposited 0 in 5 (3). The held deposit stands for the value that the reset
  finds. No run with a plain deposit failed any other check.
* The netlist is the synthesized one. The placed and routed netlists were
  not run.
* The simulator's two-state mode is still a trial feature.
