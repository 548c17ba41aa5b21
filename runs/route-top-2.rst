route-top-2: the top rebuilt on the current RTL, and flat timing again
======================================================================

Commit 9f6d198 (flow and RTL unchanged since effe39b): the first top route (``route-top-1``)
was built from a netlist older than the register port's and the output
collector's last changes, which the whole top run showed as 73 registers
that differ from the synthesized netlist. Synthesis, floorplan to final and
GDS of the top were run again, the partition left as signed off.

.. code-block:: text

   slow     setup WNS   188.9 ps TNS       0.0 ps   hold WNS    37.4 ps TNS       0.0 ps
   typical  setup WNS   324.2 ps TNS       0.0 ps   hold WNS    21.1 ps TNS       0.0 ps
   fast     setup WNS   371.5 ps TNS       0.0 ps   hold WNS    12.5 ps TNS       0.0 ps

Top cells after synthesis 11,038 (4,563 registers), SLVT 0.5%.

Flat timing on this layout (``make flat-timing``):

.. code-block:: text

   flat func slow: setup 130.9 ps, hold 25.3 ps, unannotated drivers 0 (and 16109 with no load)
   flat func fast: setup 378.9 ps, hold 10.0 ps, unannotated drivers 0 (and 16109 with no load)
   flat shift slow: setup 404.2 ps, hold 25.3 ps, unannotated drivers 0 (and 16109 with no load)
   flat shift fast: setup 684.7 ps, hold 10.0 ps, unannotated drivers 0 (and 16109 with no load)

The hold miss of ``flat-1`` on ``in_start`` (-0.56 ps at FF) is gone: this
route's hold repair left the port path 10 ps of margin against the flat mean
clock arrival. Every mode and corner passes.
