eco-2: release 1.2's metal-only change of release 1.1's partition
=================================================================

``make RELEASE=1.2 final-partition final-top`` at commit ``f7bb8f2``, 8
threads, on release 1.1's build of run ``signoff-release-6`` (its netlists,
DEF and GDS equal to the manifest ``handoff-1.1``). From release 1.2's
synthesized netlist to the final partition took about 30 s (pins 2 s, plan
8 s, router 1 s, splice 2 s, final database, extraction and timing 12 s),
and the views and GDS 2 minutes. The stage is described in *Release 1.2:
radius three on the leaving pair*, section "The metal-only stage".

The cone
--------

Synthesis of release 1.2's RTL gives 30,875 cells (release 1.1: 30,862).
The apply register's cone has ten inputs, all Chien and Forney output
registers, so the cone tool evaluates both functions over all 1,024
patterns. They differ in 4.

.. list-table::
   :header-rows: 1

   * - 
     - cells
     - where the pass term is formed
   * - release 1.1, routed
     - 10: AND4, OA331, OA211, AO21, two XOR2, four INV
     - OA331 ``_49113_``: B1 ``out_tag[11]``, B2 ``out_tag[12]``, B3
       ``out_degree[2]`` (all inverted outputs)
   * - release 1.2, synthesized
     - 9: AND5, OR3, OA211, three XOR2, three INV
     - OA211: ``out_tag[11]`` or ``out_degree[2]``
   * - release 1.2, routed
     - the same 10 cells as release 1.1
     - OA331 ``_49113_``: B2 on ``out_degree[2]``

The tool found three single pin moves that give the new function, all on
B2 of ``_49113_``: to ``out_degree[2]`` (1.24 um from its nearest other
pin), to ``out_tag[11]`` (1.30 um) and to ``out_roots[2]`` (5.08 um, equal
only because the decision also compares degree and roots). It took the
first. No gate changes function outside the cone, and no gate is left
without a load.

.. code-block:: text

   rewire: _49113_/B2 from _00081_ to _06376_ (1.24 um)
   rewire: 1 pin moves, 0 spare gates, 0 gates left unloaded

Cells and spares
----------------

No cell is added, removed, resized or moved. One cell, ``_49113_``, has a
pin on another net: 1 of 35,921 cells of release 1.1's routed netlist, 0.003%
against the budget of 3% (``make check-eco-budget-r12``). No spare is used:
all 35 clusters stay free, 35 each of NAND2, NOR2, XOR2, INV, BUF, AO22,
AOI21 and OAI21 and 35 scan flops (``make spare-use``).

Nets, wires and masks
---------------------

Two nets change. The pass bit's net ``_00081_`` loses the branch that led
only to B2, and the degree bit's net ``_06376_`` gains a branch to it. The
access via on B2 (VIA12) stays where it was and moves to ``_06376_``, so no
M1 or V1 shape changes. No V4 to M6 shape is cut, and the router drew only
on M2 and M3.

.. list-table::
   :header-rows: 1

   * - net
     - removed
     - added
   * - ``_00081_`` (``out_tag[12]``)
     - M2 0.018 um and two patches, M3 0.027 um, M4 0.072 um, one VIA23,
       one VIA34
     - nothing
   * - ``_06376_`` (``out_degree[2]``)
     - nothing
     - M2 0.095 um and a patch, M3 0.036 um, two VIA23

An XOR of each layer of release 1.1's and release 1.2's partition GDS
(``make check-masks``) finds M2, V2, M3, V3 and M4 changed and every other
layer equal. The same check fails when only M2 and M3 are allowed.

.. code-block:: text

   masks: M2             2 differing polygons, 0.00113 um2, allowed
   masks: V2             1 differing polygons, 0.00032 um2, allowed
   masks: M3             2 differing polygons, 0.00119 um2, allowed
   masks: V3             1 differing polygons, 0.00043 um2, allowed
   masks: M4             1 differing polygons, 0.00173 um2, allowed
   pass masks: M2, V2, M3, V3, M4 changed (allowed: M2, M3, M4, V1, V2, V3)

The router left three violations in the scratch layout, all at the joining
shape, where the scratch layout draws ``_06376_`` as another net (a short
with the branch and two end-of-line keep-outs); the wiring tool accepts only
those. The partition's abstract is equal to release 1.1's under ``cmp``, and
so are its three timing views, because no path through a port changes.

Timing of the changed paths
---------------------------

Worst paths through the moved pin and through each changed net, from the
flow's extraction (``decoder_partition.start_paths.rpt`` and
``decoder_partition.changed.rpt``). Setup at SS, hold at FF, in ps.

.. list-table::
   :header-rows: 1

   * - through
     - release 1.1 setup / hold
     - release 1.2 setup / hold
   * - ``_49113_/B2`` to ``apply_q``
     - +787.9 / +35.5 (from ``out_tag[12]``)
     - +775.0 / +41.3 (from ``out_degree[2]``)
   * - net ``_00081_``
     - +787.9 / +17.2
     - +849.2 (to ``token_q[12]``) / +15.6
   * - net ``_06376_``
     - +730.5 / +16.1
     - +725.5 / +17.7

The partition's worst slack does not move: setup +53.4 ps at SS and hold
+10.1 ps at FF in the flow's report, as for release 1.1.

Equivalence
-----------

Sign-off's equivalence against a fresh synthesis of release 1.2 left one
register undecided, ``u_chien_forney.slot_evaluator[17]``, which neither
release changes: its remaining miter output needed 56,428 conflicts in
ABC, above the check's limit of 50,000. A configuration with ``patience =
4`` gave the same result, and a synthesis that follows release 1.1's
operator choices (``synthesize -like``) left three registers undecided.
The reference is therefore release 1.1's synthesized netlist with the
apply register's cone as release 1.2's synthesis builds it
(``flow/eco/reference.py``: 9 cells in, 7 out, 30,864 cells). Against it
sign-off's equivalence passed in 46 s, and ``make equiv-r12`` proved both
the reference and the routed netlist equal to release 1.2's RTL.

.. code-block:: text

   equiv        6 of 6 items passed, 46 s
   Verdict: EQUIVALENT (exit 0) ... reference.v against release 1.2's RTL
   Verdict: EQUIVALENT (exit 0) ... final netlist against release 1.2's RTL

The routed netlist's proof finds no relation between the registers with
the hints of release 1.1's synthesis (exit 2) and proves with those of
release 1.2's; ``tools/tools.mk`` reads the latter.

Sign-off checks of the change
-----------------------------

A partial sign-off of the stage's first result (the same pin move, with a
branch that ended 31 nm shorter) passed frozen with 12 of 12 items,
M1, V4, M5, V5 and M6 held among them, and routing, slack, clocks, drc and
lvs. Its bench checks were not run, since the cases were not yet written.
The whole runs are those of ``signoff-release-7``.

At the top, sign-off's frozen check stops with "frozen.start is the final
layout itself", because the top's DEF equals release 1.1's byte for byte,
as release 1.2 asks. With one comment line appended to a copy of that DEF
the same check ran and passed 25 of 25 items. The item stays open in
``signoff/pending`` with a reason that starts with 'tool:', and ``make
check-top-unchanged`` (``cmp`` of the top's DEF and netlist with release
1.1's) stands in; it failed on a netlist with one line appended.

The spare trial
---------------

``make eco-spare-trial`` at commit ``065f83f`` made the same change from
spares alone. The map gave 11 gates (two INV, three AOI21, two XOR2, two
NOR2, two NAND2) in clusters 8, 9 and 15, up to 21 um from their drivers
and loads, with 24 pin moves and 11 new nets; the old cone's seven gates
stay in place with no load.

.. code-block:: text

   rewire: 24 pin moves, 11 spare gates, 7 gates left unloaded
   spares: 315 spare cells in 35 clusters, 11 in use, 304 free
   timing: slow     setup WNS    53.4 ps TNS       0.0 ps   hold WNS    29.5 ps TNS       0.0 ps
   timing: fast     setup WNS   240.2 ps TNS       0.0 ps   hold WNS    10.0 ps TNS       0.0 ps
   PASS  structure    7 of 7 items passed
   FAIL  frozen       11 of 12 items passed
           fail layer/M1: 20 changes: _00080_ (VIA12 new at 97.389 28.773), ...
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed

The first tries stopped in the router: two branches to one net drew their
end pins on the same shape (GRT-0080), and the kept access vias on packed
spare inputs and some via pads left no access point (DRT-0073). Branches to
one net now share one scratch net, a spare input is reached at its pin,
and a via pad is joined with the wire through it. The M1 changes are the
new V1 vias on the spare pins, which the held M1 does not allow; a change
that needs spares must free M1 for them.

Checks of the stage seen to fail
--------------------------------

* ``flow/eco/spares.py`` on a copy of the netlist with one spare NAND2
  input moved off its tie: FAIL (the spare drives nothing).
* ``flow/eco/wires.py compare`` of the pins stage's DEF against the final
  DEF: FAIL (2 nets differ).
* ``flow/handoff.py --compare`` of release 1.1's build against release
  1.0.1's manifest: FAIL (0 files equal); against a missing manifest: FAIL.
* ``flow/eco/mask_diff.py`` with only M2 and M3 allowed: FAIL.
* ``flow/worst_paths.py`` on a folder without timing reports: FAIL.
