Release 1.2: radius three on the leaving pair
=============================================

Release 1.2 changes one decoding rule and takes it as a metal-only change
of release 1.1's routed partition. Pair O is decoded in passes 2 and 4, its
last two decodes, and after pass 2 only pass 4 can undo a wrong
correction. Release 1.1 rejects a decode that locates four errors in pass
4. Release 1.2 rejects it in pass 2 as well, so both decodes of the leaving
pair have radius three (specification, section "Decoding rule"). Passes 1
and 3 keep radius four. A rejected decode is a failed decode in every
respect, as for the late change. Schedule, slots, message timing, latency
and the 384 decodes a block period do not change.

Two configurations sign the release off: ``decoder_partition_r12`` (release
1.1's partition with the rule changed in metal) and
``staircase_decoder_r12`` (release 1.1's top, its own layout unchanged, on
the changed partitions). Levels, clocks, modes and port prefixes are those
of release 1.0.

Sources
-------

The RTL change is one term of the correction unit's apply decision:
``(in_token.pass == 2'd3) & (in_degree > 3'd3)`` becomes
``in_token.pass[0] & (in_degree > 3'd3)``, in ``rtl/r12/correction_unit.sv``.
Release 1.1 keeps its own copy. ``make`` builds release 1.2 in
``build/r12`` by default. Its start is release 1.1's layout, which ``make
RELEASE=1.1`` builds in ``build/r11``; release 1.2 keeps release 1.1's
layout settings and adds no layout step of its own.

The model takes the decoding radius of each pass (release 1.0.1: 4, 4, 4,
4; release 1.1: 4, 4, 4, 3; release 1.2: 4, 3, 4, 3), and release 1.2's
cases in ``tests/cases/r12`` are generated with it. The directed case that
pinned a four-symbol correction applied in pass 2 cannot be generated under
the new rule. ``rejected_in_pass_two`` takes its place with the same input:
pass 2 rejects the four-error decode, and the four codewords of pass 3 that
cross it each correct one symbol where release 1.1 finds them clean.
Four-error decodes applied in passes 1 and 3 stay in the set.
``marker_at_clear`` is the bench case for the receive-queue mutant that
survived release 1.1's draws.

The metal-only stage
--------------------

The stage runs from release 1.1's routed and filled partition and release
1.2's synthesized netlist, with make, in five steps.

#. The cone tool (``flow/eco/rewire.py``) takes the fan-in cone of each
   changed register in both netlists, names the cone inputs by their
   registers, and evaluates both functions over every input pattern. It
   first looks for a single input pin of the kept cone that, moved to
   another net of the cone, gives the new function; a gate whose output
   reaches anything outside the cone is never touched. Where no pin move
   serves, it writes the new cone as assignments, maps it onto the eight
   spare masters alone with the synthesis tool, takes any mapped net whose
   value an existing net already has from that net, and gives each
   remaining gate the free spare of its master nearest to the cells that
   drive it and the register or spares that read it. Gates that no longer
   serve are listed and left in place.
#. The pins stage clears each used spare's dont_touch, connects the spare
   outputs to new nets and moves every pin of the patch in the database.
#. The wiring tool (``flow/eco/wires.py``) cuts each leaving pin off its
   old net. The net's trunk is the union of the shortest paths between its
   remaining pins, and what the pin's access via reaches without crossing
   the trunk is cut; the access via itself moves with the pin, so no M1
   shape changes. The stage stops with an error where a cut would remove a
   shape on V4 to M6.
#. The router draws only the new wiring, in a scratch layout read from the
   DEF, where every other net is special and keeps its shapes in a window
   around the change. A pin that joins a routed net is reached from its
   access via to the nearest shape of that net on M2 to M4; a new net runs
   from its spare's output pin to the access vias that it gains. Routing is
   bounded to M2 to M4. The tool then checks the router's violations: only
   those at the joining shape, where the scratch layout draws the joined
   net as another one, may stand.
#. The spliced wiring is written into release 1.1's database (not a DEF
   read back, so every object keeps its order and the abstract its bytes),
   extracted at each corner and timed, with the worst paths through each
   moved pin and changed net reported.

Sign-off's equivalence compares the final netlist with a reference netlist:
release 1.1's synthesized netlist with the changed register's cone as
release 1.2's synthesis builds it (``flow/eco/reference.py``). A fresh
synthesis of release 1.2 builds every cone anew, and against the kept
layout the check left one Chien and Forney register undecided at its
conflict limit (run ``eco-2``). ``make equiv-r12`` proves both the reference
and the routed netlist equal to release 1.2's RTL.

The change of release 1.2
-------------------------

The new term differs from release 1.1's in 4 of the 1,024 patterns of the
apply register's ten cone inputs. The cone tool found three single pin
moves, all on the OA331 that forms the pass term, and took the nearest:
input B2 leaves the pass bit ``out_tag[12]`` for ``out_degree[2]``, whose
net already ends on B3 of the same cell. No cell is added, removed,
resized or moved, no spare is used, and two nets change: the pass bit's
loses a branch of seven shapes on M2 to M4, and the degree bit's gains one
of six on M2 and M3 (run ``eco-2``).

The top keeps release 1.1's own layout byte for byte; its GDS merges the
changed partition, its timing reads the changed partition's views, and
flat timing runs across both levels. Sign-off's frozen check refuses a
start that equals the final layout, so ``make check-top-unchanged`` stands
in for it (``signoff/pending``).

A trial with spares
-------------------

``make eco-spare-trial`` makes the same change from spares alone, with the
pin moves left out, in a folder of its own. It is not the release. The map
gave 11 spare gates in three clusters (two INV, three AOI21, two XOR2, two
NOR2, two NAND2), 24 pin moves and 11 new nets, with about 100 um of new
wire on M3 and 180 um on M4. The router drew them, timing held (setup +53.4
ps at SS, hold +10.0 ps at FF, as before), and sign-off passed its routing
and slack checks and proved the result equal to the reference. Its frozen
check failed on M1 alone, and that is the cost of a spare change under the
held layers: a spare's output has no wiring, so it needs a new V1 via, and
the tie's access vias on packed spare inputs leave the router no way in,
so they are drawn again. Sign-off counts each such via's M1 pad as an M1
change (20 of them, run ``eco-2``). A release that needs spares must free
M1 for vias on spare pins, as the release plan allows after three attempts
with the layers held.
