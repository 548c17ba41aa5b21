Staircase FEC decoder release notes
===================================

Release 1.0
-----------

Release 1.0 is the staircase FEC decoder with the late change, as handed to
chip integration: the top ``staircase_decoder`` with six ECO'd copies of
``decoder_partition``, in ASAP7 at 1.0 GHz. Its RTL is the frozen design of
commit ``d02dc57`` with the patch ``eco/reject_final_four.patch``, and its
layout is the frozen layout with the ECO of the partition. The figures of
this release come from run ``signoff-release-3`` (``make signoff`` on a clean
checkout of commit ``1368ce4``), whose record gives every verdict and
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
clean checkout and ran the whole sign-off of each. The frozen partition and
top and the ECO'd partition reached SIGNOFF PASS, the ECO'd partition also
under ``--release``. The ECO top passed every check but ``frozen`` (see
Open), so it is not signed off at this release. Our own checks passed: floorplan, scan shift through every chain,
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
* four further DRC draws of the partition (run ``drc-seeds-1``).

Open
----

The rows of ``signoff/pending`` at this release:

* ``eco_top_frozen``: the ECO top's ``frozen`` check stops with
  "frozen.start is the final layout itself", because the ECO top's DEF is
  the frozen top's byte for byte. Its other 29 checks pass, with the frozen
  top's figures, and a copy that differs by one comment line passes the
  keep list. A top ECO stage that writes the top's own final database over
  the ECO'd partition's views, and a whole run on it, are owed.

* ``reset_x_long_core_reset``: with the core reset held 40 cycles after
  power-up, the four-state netlist run shows ``reg_ack`` unknown for two
  cycles, because the core-side acknowledge has no reset by design. The
  two-state runs with that acknowledge at 0 and at 1 show ``reg_ack`` low
  until the first transfer is served (run ``reset-two-state``).
* ``mutants_seed_draws``: of four further draws of mutants on the ECO'd
  design, the top's with seed 2 catches 12 of 20 control mutants (60%,
  against 70%). The other three pass. The survivors sit in traffic that the
  bench never makes, such as a pass command meeting a running pass or a
  flush with a candidate waiting, and are owed better tests (run
  ``mutants-3``).
* ``drc_top_seed_draws``: the two further DRC draws of the top did not
  finish in the time of this release. The partition's four further draws
  passed with no judged marker (run ``drc-seeds-1``).

Known limits, which no check fails:

* the rule of the late change acts only on words that reach pass 4 with four
  located errors, and the decoding rule applies a three-error decode of a
  five-error word (design review, cases E9 and E10);
* a rejected read at the pass-4 cut-off has no directed case;
* the skips of the overload case fall on clean codewords, so a skip reaches
  the output only through the counters;
* the SRAM timing and power views are typical only, so figures that include
  them are estimates;
* the DRC check samples windows (36 of 169 at the partition, 282 of 1,408
  at the top for each draw).
