signoff-partition-2: the partition rebuilt from its committed scripts
=====================================================================

Commit 342df77. The layout of ``route-1`` had been placed before two shared
flow scripts last changed, so the partition was placed, clock-treed, routed
and finished again from the committed scripts (about 2.5 minutes on 8
threads), and its whole sign-off run repeated (3 cores, 53 minutes).

Final stage of the rebuilt layout:

.. code-block:: text

   timing: slow     setup WNS   109.6 ps TNS       0.0 ps   hold WNS    19.7 ps TNS       0.0 ps
   timing: typical  setup WNS   182.2 ps TNS       0.0 ps   hold WNS    14.1 ps TNS       0.0 ps
   timing: fast     setup WNS   221.6 ps TNS       0.0 ps   hold WNS    10.0 ps TNS       0.0 ps

Lines of the sign-off run:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 54 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 137 s
   PASS  lvs          7 of 7 items passed, 246 s
   PASS  grid         7 of 7 items passed, 510 s
   PASS  crossings    2 of 2 items passed, 955 s
   PASS  routing      6 of 6 items passed, 1564 s
   PASS  parasitics   3 of 3 items passed, 1659 s
   PASS  electrical   13 of 13 items passed, 1660 s
   PASS  slack        36 of 36 items passed, 1661 s
   PASS  corners      11 of 11 items passed, 1661 s
   PASS  coverage     3 of 3 items passed, 1666 s
   PASS  macros       11 of 11 items passed, 2036 s
   PASS  power        3 of 3 items passed, 2130 s
   PASS  ir           2 of 2 items passed, 2349 s
   PASS  bench        10 of 10 items passed, 2481 s
   PASS  rtl          7 of 7 items passed, 2533 s
   PASS  exceptions   3 of 3 items passed, 2622 s
   PASS  constrained  19 of 19 items passed, 2622 s
   PASS  clocks       10 of 10 items passed, 2622 s
   PASS  sdc          20 of 20 items passed, 2623 s
   PASS  gatesim      14 of 14 items passed, 2830 s
   PASS  drc          3 of 3 items passed, 2876 s
   PASS  mutants      2 of 2 items passed, 3190 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS decoder_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Figures: setup +115.0 ps, hold +6.2 ps, 52.9 mW, IR 0.67% (as in
``signoff-partition-1``), 33,892 cells after synthesis.

The DRC check ran on 36 of the layout's 169 windows. The top's run
(``signoff-top-2``) later found V0.M1.AUX.3 at three places inside the
partitions, where the router had laid an M1 jog over a cell pin's V0, a
window that this run did not draw. This layout is therefore replaced by
``route-2``, which routes above M1.
