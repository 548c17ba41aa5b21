flat-2: drivers without a load in flat timing
=============================================

``flow/flat_timing.tcl`` now counts the drivers that have no load by
library cell and pin, writes them to ``unloaded.rpt`` beside the annotation
report and prints one line for each kind. We ran it, at the commit of this
record, on the ECO'd design that ``signoff-release-4`` built (commit
``32d4ac7``), in both modes at SS and FF, two threads each, 27 s a corner.

.. code-block:: text

   flat func slow: setup 90.4 ps, hold 23.1 ps, unannotated drivers 0 (and 15875 with no load)
   flat func slow: no load on 15869 FAx1_ASAP7_75t_L/CON
   flat func slow: no load on 6 FAx1_ASAP7_75t_SL/CON
   flat func fast: setup 362.2 ps, hold 10.0 ps, unannotated drivers 0 (and 15875 with no load)
   flat shift slow: setup 363.1 ps, hold 23.1 ps, unannotated drivers 0 (and 15875 with no load)
   flat shift fast: setup 659.4 ps, hold 10.0 ps, unannotated drivers 0 (and 15875 with no load)

The kinds are the same in all four runs. Every driver without a load is the
inverted carry output ``CON`` of a full adder. Synthesis maps three-input
XORs of the GF(2^8) arithmetic onto ``FAx1`` and reads only the sum ``SN``.
By instance path in ``annotation.rpt``, 2,639 lie in each of the six
partitions and 41 in the top's own logic. No port, register output or pin
of any other cell is among them. The slacks equal those of
``signoff-release-4``.
