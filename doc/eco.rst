Late change: final-pass rejection
=================================

After sign-off the decoding rule changes in one place. On the window's final
pass (pass 4), a decode that locates more than three errors is rejected
instead of applied, to cut miscorrections. A word with five or more errors
can look like a four-error word to the solver, and pass 4 is the last chance
to correct the block, so a wrong four-symbol correction there would leave
with the block. We take the change as an ECO of the partition on the frozen
layout, keeping its outline, pins and macro placement, and the top's RTL,
ports and register map stay as they are.

Rule
----

The decision of the correction unit becomes:

* a decode is skipped when all syndromes are zero, as before;
* it fails when the locator degree is 0, when the degree differs from the
  number of roots found among the 192 valid positions, or, new, when the
  codeword is read in pass 4 and the degree is 4;
* otherwise it applies one correction for each root.

The degree can be at most 4, so "more than three errors" means degree 4.
Passes 1 to 3 apply four-error corrections as before, and pass 4 applies
corrections of one to three symbols as before.

A rejected decode is a failed decode in every respect:

* it sends no correction message, so no syndrome update and no row-store
  write-back reaches any partition, its own included;
* it makes no own syndrome update;
* it still sends the end-of-pass marker when it is the pass's last codeword,
  so the barriers of the next passes are unchanged;
* it counts once in ``FAILED`` and not in ``CORRECTED`` or ``SYMBOLS``.

No port, register or counter is added, because the partition's pins are
kept. The host sees the change in the output and in the counters, which
follow the reference model with the rule on. A rejection is not a simple
offset of the counters: the crossing codewords that the rejected corrections
would have touched decode differently afterwards, so one rejection can move
``FAILED``, ``CORRECTED`` and ``SYMBOLS`` by several counts. Codewords that cross
into block ``P-3`` are decoded again in the next period (as pair ``O`` of
that period, in passes 2 and 4), so a byte of ``P-3`` that the rejected
decode would have corrected may still be corrected by the crossing codeword
of the next period. Bytes of ``P-4`` leave as they are.

The schedule, the pass slots, the message timing, the output delay of
2,889 cycles and the sustained rate of 384 decodes a block period do not
change, because the decision is taken in the same cycle from the same
registered inputs.

Where the change is made
------------------------

The correction unit registers its decision (``apply_q``) together with the
token and the located count (``count_q``) in the cycle after the Chien and
Forney outputs. The change adds one term to the next state of ``apply_q``:

.. code-block:: systemverilog

   apply_q <= ~in_token.marker & ~in_token.zero & (in_degree != 3'd0)
            & (in_roots == in_degree)
            & ~((in_token.pass == 2'd3) & (in_degree > 3'd3));

The tag carries both a final-pass bit and the pass number, and pass control
sets the bit exactly when the pass number is 3 (pass 4), for reads and
markers alike. Nothing in the frozen design reads the final-pass bit, so
synthesis removed it, with ``final_q``, from every stage of the pipeline,
nine registers in all. The change therefore selects pass 4 by the pass
number, which every stage keeps, and adds no register. An assertion in the
patched RTL checks on every token that the bit and the pass number agree.

Everything downstream reads ``apply_q`` already: the message count, the own
update queue and the counters. Only the fan-in cone of that one register
changes, a few gates in a partition of about 42,600 cells.

Frozen design and ECO side by side
----------------------------------

The frozen design's RTL and scripts stay as they are, so that ``make`` still
rebuilds its database. The RTL change is a patch, ``eco/reject_final_four.patch``,
which make applies to a copy of ``rtl/`` in the ECO's build folder. We keep
the change out of ``rtl/`` rather than selecting it by a parameter, because a
parameter would change the frozen design's RTL and its synthesized netlist,
and the frozen layout could then no longer be rebuilt from the commit that
froze it.

The reference model takes the rule as an option (``reject_final_four``), off
for the frozen design. The ECO's cases are generated with it on and live in
``tests/cases/eco``. The frozen bench runs the cases in ``tests/cases`` and
the ECO's bench the cases in ``tests/cases/eco``.

ECO flow
--------

The ECO is a scripted stage on the frozen routed partition database
(``build/decoder_partition/final``). No tool computes the patch:

1. Synthesis of the patched RTL copy, with the frozen design's script.
2. The fan-in cone of each changed register is read from the new netlist,
   back to registers, macros and ports. Register names match between the two
   netlists; gate and net names do not. The cone's boundary is mapped onto
   the frozen database by register name, and its gates are created anew with
   new names and connected to the register's input. The frozen design's old
   cone gates are then left without loads and are removed, together with
   any gate that fed only those.
3. Fillers are removed, every unchanged cell is locked, new cells are placed
   in free sites near their loads and legalized, and the locked cells are
   released again.
4. Timing is repaired only where the change breaks it, on the new cells and
   their nets.
5. Only the touched nets are rerouted (their wires destroyed, incremental
   global route, detailed route), then fill, supply connection, and the
   database, DEF, netlist, SDC, parasitics, timing views, LEF and GDS are
   written again.

The ECO touches at most 3% of the frozen partition's standard cells. The base
is the frozen routed netlist without fill: 42,595 standard cells (42,600
instances less the five macros, tap and tie cells included), so at most
1,277 cells may be added, removed, resized or moved in all.

Sign-off of the ECO
-------------------

The partition's ECO has its own sign-off configuration with the same limits,
whose ``[frozen]`` table starts from the frozen final database and keeps
ports, pins, pin order, outline, placement and clock tree. ``equiv`` compares
the ECO's netlist with the resynthesized patched RTL. A script of ours reads
the frozen figures (cells added, removed, resized and moved) from that run's
report and fails above the 3% budget.

The top keeps its own layout unchanged. Its ECO stage starts from the frozen
top's routed database and runs the top's final script again over the ECO'd
partition's views, after checking that their outline and pins are those that
the top was placed with. It writes the top's own final database, DEF,
netlist, parasitics and timing report, and the top's GDS merges the ECO'd
partition. The top's ECO configuration holds that final layout against the
frozen top's routed layout, keeping netlist, placement, pins and outline.
Only fill and supply connections lie between the two, and the written DEF,
netlist and parasitics equal the frozen top's byte for byte. Flat timing runs
again with the ECO'd partition's parasitics, in both modes at SS and FF.

Limits of the rule
------------------

Pass 2 and pass 4 decode the same syndromes of pair ``O`` unless pass 3
changed the word between them. A five-error word that passes 1 to 3
miscorrect can therefore be partly undone by the crossing codewords and then
completed by pass 4 with a decode of three or fewer errors, which the rule
applies. The rule only acts on words that reach pass 4 with four located
errors.

The decoding rule also applies a decode that locates three errors in a word
with five, where the solver's order shows more errors than the degree. That
is a property of the frozen rule, found in the review of this change, and is
not changed by the ECO.
