route-2: both levels routed above M1
====================================

Commit 058184a. ``signoff-top-2`` found V0.M1.AUX.3 at four places where
the router had laid a short M1 jog on a cell pin over the cell's V0, for
example net ``_03405_`` at x = 34.677 um in the spine:

.. code-block:: text

   _03405_       NEW M1 ( 34677 149715 ) ( * 149733 )
   _03405_       NEW M1 ( 34677 149697 ) ( * 149715 )

Three of the four lay inside partitions, in windows that the partition's own
DRC sample had not drawn. Detailed routing now starts at M2 in both levels,
as global routing already did, and the final DEFs hold no M1 signal wire
other than via landings. The same run narrowed the M5 and M7 pads of the
rails' via stacks in the top (M7.W.2).

.. list-table::
   :header-rows: 1

   * - level, corner
     - before (``route-1``, ``route-top-3``)
     - after
   * - partition SS setup / hold, ps
     - +109.6 / +19.7
     - +109.3 / +19.3
   * - partition FF hold, ps
     - +10.0
     - +9.9
   * - top SS setup / hold, ps
     - +260.0 / +28.6
     - +199.1 / +30.8 (``route-top-4``)
   * - top FF hold, ps
     - +10.1
     - +10.1
   * - router markers
     - 0 and 0
     - 0 and 0

The top's worst setup path is now the 32-bit decoded-codeword counter
(``u_registers.decoded_count[31]``, +199.1 ps at SS), where it was 260 ps
before. We did not trace which part of the 61 ps came from the new
placement and which from routing without M1; the margin is large.
