route-top-3: the top's grid over the partitions, hold before detailed routing
=============================================================================

Commits 9b2a305 to 7fb5e7d. The top was rebuilt with the RTL scan wiring and
a new grid over the partitions. The first run (commit 342df77) reached 0
markers in its first detailed route, but hold on the extracted wires then
asked for 419 buffers at FF, and the incremental route around them circled
between three M2 spacing markers:

.. code-block:: text

   [WARNING DRT-9910] 7 violations are left after 10 rounds; this call does not close the route.
   Violations left: 3 Lef58SpacingEndOfLine on M2, 2 Corner Spacing on M2, 2 Lef58EolKeepOut on M2.
     3 at ( 223.91 167.98 ) - ( 223.93 167.99 ): more nets than tracks

Hold is now repaired on the global routes to the same 10 ps margin as after
extraction, so the ECO after detailed routing is small, and nets named in a
marker lose their wires and are routed again (commit 7fb5e7d).

.. list-table::
   :header-rows: 1

   * - figure
     - 342df77
     - 7fb5e7d
   * - hold buffers after extraction
     - 419
     - 84
   * - router markers
     - 7
     - 0
   * - SS setup / hold, ps
     - +259.6 / +29.0 (route stage)
     - +260.0 / +28.6
   * - FF hold, ps
     - +9.9 (route stage)
     - +10.1

The grid: 12 via arrays now join each of the 47 M6 supply stripes of a
partition (previously 11 of 23 VDD and 18 of 24 VSS stripes had any). Sign-off
read the top's IR drop as 0.89% on each rail in ``signoff-top-2``, a figure that left the
partitions' power out (see ``signoff-release-1``).
