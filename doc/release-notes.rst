Staircase FEC decoder release notes
===================================

Release 1.3.1
-------------

Release 1.3.1 is release 1.3 with two mends in the partition, handed over
in its place. Clock, pins, register map, latency (2,889 cycles, 2.311 us),
decode rate and bench figures are release 1.3's.

What changed:

* The own syndrome update. After an applied decode, the correction unit
  wrote the syndromes that the pass had read into the codeword's own entry.
  That equals the syndrome change of the corrections only when they reach a
  codeword. After a decode whose locator degree equals its root count but
  whose corrections leave no codeword (design review E10), the entry read
  zero while the word's syndromes did not, so later updates added to the
  wrong base, later decodes of the word failed or applied wrong
  corrections, and the output and counters left the reference model. The
  entry now moves by exactly the corrections' syndrome change: the update
  still leaves at the decision with the syndromes read, and a residual
  follows into the same entry when the two differ. Every earlier release
  carries the fault: 1.0, 1.0.1, 1.1, 1.2 and 1.3. A word with eight errors
  in two blocks shows it (the errors case of ``tests/cases/r131``): release
  1.3 fails it with ``CORRECTED`` 530, ``FAILED`` 17 and ``SYMBOLS`` 1,253
  and three wrong bytes, where the model gives 531, 14 and 1,256 and an
  exact block.
* Message delivery. The syndrome memory served a waiting own update first
  in frame slot 1 and a waiting engine update first in slot 2, so a message
  could be refused three times in a row and written 9 cycles after it left
  its source, against the 7 cycles of the decoder pipeline. They now come
  first in slots 2 and 4, a message is never refused twice in a row, and
  one that meets no other message is written within 7 cycles. Both are
  asserted in every bench run.
* The partition's outline grows from 126.36 to 129.06 um square (core at
  54%), since the mended correction unit adds about 2,200 cells (33,514
  after synthesis, within 34,000), and the top's die from 422.50 x 308.88
  to 430.70 x 314.28 um. Pins keep their order and sides at new places.
* The hand-off carries one self-contained SDC file a level, mode and
  corner, with every port budget as a value, read by the hand-off's own
  make target from the hand-off folder alone.

Every bench run of release 1.3's cases gives release 1.3's port stream and
counter reads on release 1.3.1 (``make compare-1.3``). Both levels give
SIGNOFF PASS in one ``make signoff`` from a clean checkout (run
``signoff-release-9``).

Release 1.3
-----------

Release 1.3 is release 1.2's decoder at 1.25 GHz (``clk`` at 0.8 ns), for a
framer whose lane groups run 25% faster. Function, pins, register map,
latency in cycles (2,889, now 2.311 us), decode rate and the bench figures
are release 1.2's: every bench run gives release 1.2's port stream,
omission log and counter reads at 0.8 ns (``make compare-1.2``). Both
levels are synthesized at 0.8 ns and laid out anew on release 1.1's
outline and die, and both give SIGNOFF PASS in one ``make signoff`` from a
clean checkout (run ``signoff-release-8``).

What changed (*Release 1.3: a 1.25 GHz speed grade*):

* constraints of its own in ``constraints/r13``: ``clk`` at 0.8 ns, the
  partition's ports at 480 ps outside and 320 ps inside, the chip-side
  budgets at 450 and 400 ps as before, the crossings and reset ports bound
  to one 0.8 ns period;
* synthesis and layout at 0.8 ns, with release 1.1's outline kept and the
  spare clusters, scan chains and gated SRAM clocks placed again;
* no RTL change: every path class of the plan closed after routing with
  release 1.2's RTL synthesized at 0.8 ns (run ``place-3``);
* every bench run of release 1.3 at 0.8 ns, sign-off's power run included;
* new own checks: the worst path of each class of the partition and at each
  SRAM clock gate's enable (``make path-classes``), and the top's stream
  ports, spine and port-register clock (``make top-classes``).

Power rises with the clock: 45.8 mW a partition and 284.3 mW in all at TT
on the bench workload, against 48.0 and 300 mW. Releases 1.2, 1.1 and
1.0.1 stay buildable and signed off from this repository, and release
1.2's top now passes without a frozen check (run ``signoff-top-3``).

Release 1.2
-----------

Release 1.2 rejects a decode that locates four errors in pass 2 as well as
in pass 4, so both decodes of the leaving pair have radius three. It is a
metal-only change of release 1.1's routed partition: no cell is added,
removed, resized or moved, no spare is used, and one input pin of one gate
moves to another net, which changes M2, V2, M3, V3 and M4 inside each
partition. The top's own layout is release 1.1's. The bench figures stay
(384 decodes a block period, latency 2,889, write-back queue high-water
mark 24), and every bench run gives release 1.1's output stream and
omission log except the one whose cases hold a four-error decode in pass 2
(``make compare-1.1``). The figures come from run ``signoff-release-7``.

What changed (*Release 1.2: radius three on the leaving pair*):

* the decoding rule, in the specification, the RTL and the model;
* release 1.2's cases, with a rejected four-error decode in pass 2 and a
  case for the receive-queue mutant that survived release 1.1's draws;
* four new deliberate faults of the rule and the receive queue;
* the metal-only stage: pin moves or spare gates from the changed cones,
  cuts and branches on M2 to M4 with every other shape held, spliced into
  release 1.1's database;
* own checks of the change: the touched cells, spare use, masks by layer,
  equivalence of the reference and routed netlists with the RTL, the top
  unchanged, and release 1.1 rebuilt equal to its hand-off.

Release 1.1 and release 1.0.1 stay buildable and signed off from this
repository.

Release 1.1
-----------

Release 1.1 recovers the partition's power and area and lays both levels
out again around it. The partition is a drop-in at its ports: every bench
run of release 1.0.1's ECO gives the same output stream, omission log and
counters, cycle for cycle (``make compare-1.0.1``), and the bench figures
are those of release 1.0.1 (384 decodes a block period, latency 2,889,
write-back queue high-water mark 24). The late change stands in the RTL.
The figures come from run ``signoff-release-6`` (``make signoff`` on a
clean checkout of commit ``15de398``), whose record gives every verdict.

What changed (*Release 1.1: the recovered partition*):

* table forms in the syndrome memory and the Forney inverse, proven
  against release 1.0.1's RTL before any clock gate went in;
* clock gates in place of enable multiplexers, scanned through their test
  enable and proven with the gates read as enables;
* the correction unit's syndrome queue at four entries, with an assertion
  on its occupancy bound in every bench run;
* the row syndrome logic at rest outside the partition's own beats;
* the SRAM clocks gated by their enables, each on a tree buffer beside its
  macro;
* scan chains ordered by clock leaf after the tree, at both levels;
* a spare-cell set of 1% of the partition's cells for metal-only changes;
* the partition's outline derived again at 54%, and the top's die from
  the smaller partitions.

Release 1.0.1 stays buildable and signed off from this repository (``make
RELEASE=1.0.1 signoff``, run ``rebuild-1.0.1``).

Release 1.0.1
-------------

Release 1.0.1 hands over the same design as release 1.0. No RTL, layout
script or view changed: ``make signoff`` on a clean checkout of commit
``f57b01d`` (run ``signoff-release-5``) rebuilt DEF files and netlists
equal to release 1.0's at both levels, frozen and ECO, and gave SIGNOFF
PASS at all four levels with every own check passed. Both levels of the
ECO'd design also pass under ``--release`` (run ``release-3``). What changed is the
bench, the hand-off's reproducibility and the notes.

Closed since release 1.0:

* six of the seven mutants that release 1.0 listed as owed a test are
  caught by new cases inside existing runs, each also planted by sign-off
  as a deliberate fault (run ``mutants-4``);
* review case E7 at the 496 cut-off has a directed case,
  ``final_pass_cutoff``;
* the GDS files carry fixed dates, so two clean rebuilds of one commit give
  equal hand-off manifests (run ``handoff-2``);
* the integration notes say why each level's three SPEF files are equal
  (one RC model in the kit's extraction rules) and how the corners differ,
  and what the 15,875 drivers without a load in flat timing are (run
  ``flat-2``);
* the partition's cells, area and power are measured by unit, with
  candidate recoveries and a proposed target for the next release (run
  ``area-1``).

Still open: ``reset_x_long_core_reset``, as in release 1.0. Known limits
added to those of release 1.0 below: the owed-marker mutant survives,
argued unreachable but not proved; several counts of the new cases are
measured on the design, not derived; the stall case cannot see which
partition stalled.

Release 1.0
-----------

Release 1.0 is the staircase FEC decoder with the late change, as handed to
chip integration: the top ``staircase_decoder`` with six ECO'd copies of
``decoder_partition``, in ASAP7 at 1.0 GHz. Its RTL is the frozen design of
commit ``d02dc57`` with the patch ``eco/reject_final_four.patch``, and its
layout is the frozen layout with the ECO of the partition. The figures of
this release come from run ``signoff-release-4`` (``make signoff`` on a clean
checkout of commit ``32d4ac7``), whose record gives every verdict and
figure.

What it contains:

* the decoder of the specification, sustaining 384 decodes a block period
  with a constant output latency of 2,889 cycles;
* the late change: pass 4 rejects a decode that locates four errors
  ("Late change: final-pass rejection");
* the hand-off views of both levels (``make handoff``, manifest in run
  record ``handoff``).

Signed off
----------

``make signoff`` rebuilt the frozen design and the ECO at both levels from a
clean checkout and ran the whole sign-off of each. All four reached SIGNOFF
PASS, and both levels of the ECO'd design also pass under ``--release`` (run
``release-2``). The ECO top has a stage of its own, which writes the top's
final database again over the ECO'd partition's views from the frozen
top's routed database. Its ``frozen`` check holds netlist, placement, pins
and outline against that start, with no change. Our own checks passed:
floorplan, scan shift through every chain,
four-state and two-state reset runs, flat timing of both the frozen and the
ECO'd design in both modes at SS and FF, clock reports, SLVT share, IR-drop
shares, port-register placement and the ECO's 3% budget.

Closed since the previous build:

* every partition input lands in a plain flop (``make check-targets``
  passes);
* every output block is compared in runs with skipped codewords and dropped
  write-backs (review case D5);
* the planned sizes are explained in the specification and are no longer
  listed as open;
* four further DRC draws of the partition and two of the top, with no
  judged marker (run ``drc-seeds-1``);
* four further draws of mutants on the ECO'd design pass at both levels,
  after better tests for the earlier survivors (run ``mutants-3``);
* the ECO top's whole run, which ``frozen`` had stopped (run
  ``signoff-release-4``).

Open
----

The one row of ``signoff/pending`` at this release:

* ``reset_x_long_core_reset``: with the core reset held 40 cycles after
  power-up, the four-state netlist run shows ``reg_ack`` unknown for two
  cycles, because the core-side acknowledge has no reset by design. The
  two-state runs with that acknowledge at 0 and at 1 show ``reg_ack`` low
  until the first transfer is served (run ``reset-two-state``).

Known limits, which no check fails:

* the rule of the late change acts only on words that reach pass 4 with four
  located errors, and the decoding rule applies a three-error decode of a
  five-error word (design review, cases E9 and E10);
* a rejected read at the pass-4 cut-off has no directed case (closed in
  release 1.0.1);
* seven mutants of the further draws change what a port or register shows
  and still survive, each with the test it is owed (run ``mutants-3``; six
  caught in release 1.0.1);
  eleven more are argued from the RTL to change nothing, without a proof
  by a tool;
* the skips of the overload case fall on clean codewords, so a skip reaches
  the output only through the counters;
* the SRAM timing and power views are typical only, so figures that include
  them are estimates;
* the DRC check samples windows (36 of 169 at the partition, 282 of 1,408
  at the top for each draw).
