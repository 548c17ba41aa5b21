route-4: both levels rebuilt on the plain port registers
=========================================================

Commit d02dc57 (work tree), ``make final-partition final-top``, 8 threads:
2.5 minutes for the partition and 2 for the top.

Cause. ``make check-targets`` failed its reach check on 21 partition inputs
that passed one gate before their register: 12 through the AND of the
synchronous reset that synthesis placed ahead of a plain flop (``ing_valid``,
``msg_rx_valid``, ``msg_tx_credit``, ``rst`` and the ``seq_`` strobes) and 9
through the owner select of ``ing_owner`` and ``part_id``. The owner select
was also the partition's worst setup path in route-3 (+69.5 ps, from
``ing_owner`` through the ``part_id`` select into ``ing_own_q``).

Fix. Every input now lands in a plain flop. The strobes are masked with the
registered reset behind their flops, and ``ing_own`` is the OR of the
registered ``ing_owner`` with a one-hot mask registered from ``part_id_q``.
No cycle is added.

.. code-block:: text

   pass port-registers reach: 387 signal ports reach a register through buffers and inverters alone, 5 inputs have no load
   pass port-registers placement: pin to register, Manhattan, worst 7.0 um (ing_data[62]), mean 3.5 um, 0 over 30 um
   timing: slow     setup WNS    90.4 ps TNS       0.0 ps   hold WNS    27.7 ps TNS       0.0 ps
   timing: fast     setup WNS   235.9 ps TNS       0.0 ps   hold WNS    10.0 ps TNS       0.0 ps
   u_message_tx.count[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1166.16 1075.74   90.42 (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - route-3 (25adc2d)
     - route-4 (d02dc57)
   * - inputs passing a gate before their register
     - 21
     - 0
   * - partition setup, SS (flow)
     - +69.5 ps, owner select
     - +90.4 ps, transmit credit count
   * - partition hold, FF (flow)
     - +10.0 ps
     - +10.0 ps
   * - partition standard-cell area
     - 6,488 um2
     - 6,502 um2
   * - top setup and hold (flow)
     - +130.5 ps, FF +10.0 ps
     - +143.6 ps, FF +10.1 ps
   * - detailed-route DRC, antenna
     - 0, 0
     - 0, 0

The partition bench passes as before (384 decodes a period, latency 2889).
The whole sign-off of both levels on this layout is run ``signoff-release-3``.
