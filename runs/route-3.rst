route-3: port registers beside their pins
=========================================

Commit 25adc2d, both levels (the top as ``route-top-5``). ``make
check-targets`` had found the partition's port registers placed by timing
alone:

.. code-block:: text

   FAIL port-registers placement: pin to register, Manhattan, worst 137.1 um (ing_beat[2]), mean 57.6 um, 328 over 30 um

After global placement, the partition's placement script now moves every
register that a port reaches through buffers and inverters to its pin's x
in the first row, and legalizes them with the rest (370 registers). The
clock tree, routing and final stages are unchanged.

.. code-block:: text

   place: 370 port registers moved to their pins
   pass port-registers placement: pin to register, Manhattan, worst 5.8 um (ing_data[27]), mean 3.5 um, 0 over 30 um

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-2`` / ``route-top-4``
     - ``route-3`` / ``route-top-5``
   * - partition SS setup / hold, ps
     - +109.3 / +19.3
     - +69.5 / +27.5
   * - partition FF hold, ps
     - +9.9
     - +10.0
   * - top SS setup / hold, ps
     - +199.1 / +30.8
     - +128.8 / +24.7
   * - top FF hold, ps
     - +10.1
     - +10.1
   * - worst pin-to-register distance
     - 137.1 um
     - 5.8 um
   * - router markers
     - 0 and 0
     - 0 and 0

Setup fell at both levels. The partition's worst path is now the owner
select from the ``ing_owner`` port into ``ing_own_q`` (+69.5 ps), one of the
registers behind a gate that the script leaves to the placer, followed by
``u_message_tx.credit[3]`` (+94.0 ps). We did not trace how the moved
registers lengthened these paths. At the top, the worst path is the 32-bit
stall counter (``u_registers.stalls_count[31]``, +128.8 ps).

Still open: 21 input ports pass one gate before their register (12 through
the AND of the synchronous reset ahead of a plain flop, 9 through the owner
select of ``ing_owner`` and ``part_id``), which the placement script does not
move and ``check-targets`` reports.
