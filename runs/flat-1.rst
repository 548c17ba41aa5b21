flat-1: flat timing of both levels
==================================

Commit of this record, ``make flat-timing``: the top's and the partition's
routed netlists (``final/*.v``), the top's SPEF and each partition
instance's SPEF read with ``-path``, the top's SDC of each mode, propagated
clocks, one corner a session. The partition layout is that of ``route-1``,
the top's that of the first top route of the same tree.

.. code-block:: text

   flat func slow: setup 130.9 ps, hold 10.2 ps, unannotated drivers 0 (and 16109 with no load)
   flat func fast: setup 353.8 ps, hold -0.6 ps, unannotated drivers 0 (and 16109 with no load)
   flat shift slow: setup 413.2 ps, hold 10.2 ps, unannotated drivers 0 (and 16109 with no load)
   flat shift fast: setup 681.0 ps, hold -0.6 ps, unannotated drivers 0 (and 16109 with no load)

The drivers with no load are the unused carry outputs of full adders; every
loaded driver is annotated.

The one hold miss is on a top-level input port, not inside a partition:
``in_start`` to ``u_ingest.beat_start``, -0.56 ps at FF in both modes. An
earlier run on the first top route also missed by 3.19 ps from
``scan_in[6]`` in shift; the top's layout then timed that input against
the management clock's chain, and the miss is gone.

The top's own final report read +10.0 ps of hold at FF. The port budgets
count from the mean clock arrival at the registers, and flat timing adds the
partitions' 8,000 registers per instance, whose clock arrives later, so the
reference moves and the input hold paths lose their margin. The fix is a
hold buffer on each port path at the top, or a top tree balanced so that
the flat mean stays where the top's own timing put it. Not done in this run.

The script is seen to fail: with the partitions' SPEF reads removed it
reports 243,575 loaded drivers without parasitics and exits 1.
