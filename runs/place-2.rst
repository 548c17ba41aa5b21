place-2: both levels placed on the integrated RTL
=================================================

Commit 90e5ce7, ``make place-partition check-partition-floorplan place-top
check-top-floorplan`` with 4 threads.

Partition: core 124.74 um square at 53.8% starting utilization (cells 5,277
um2 and SRAMs 3,090 um2), 37,219 instances after scan swap, taps and repair,
four scan chains of 2,019 flops. The floorplan and scan check passes
(macros on their sides facing the core, 403 pins on the south edge in order,
every cell within 30 um of a tap, routing M2 to M6, supply pins on M6).
Placed netlist SLVT share 0.1% (own cell report).

Top: die 430.70 x 314.28 um, six partitions of 129.06 um with the lower row
mirrored, 14,463 instances on the spine, seven scan chains (six through the
partitions and one for the management domain).

.. code-block:: text

   decoder_partition  worst slack max 59.0   tns max 0.0
   staircase_decoder  worst slack max 43.4   tns max 0.0

Both are within the -50 ps target with margin. The partition's placed
netlist is proved equal to the RTL (``make equiv-partition-placed``, exit 0).

Before and after the write-back pipeline and the fair frame slots of the
same landing (``place-1`` against ``place-2``), the partition moved from
+96.8 to +59.0 ps: the worst path is now in the Chien root mask. Not run
yet: clock tree, routing, hold, and the top's paths into the partitions
with a routed timing view.
