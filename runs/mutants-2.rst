mutants-2: the mutant draw after the bench's answers
====================================================

Commit a01918e, in a clean clone with the landing checks (``make
mutants``, 8 cores, 634 s).

.. code-block:: text

   figures: mutants_percent=90.0 control_mutants_percent=100.0

27 of 30 caught in the general draw, all of the control-logic draw. The
three answers of the bench to ``mutants-1`` (reset placed on a due
out_start, a load that makes passes late in every partition, an off-grid
restart right after applied decodes on pair slot 0) caught their mutants.
Survivors left, with the reasons given in ``mutants-1``: a constant of the
marker room check (shows only with a nearly full transmit queue), an
inverted clock at one receive-queue entry (the same data half a cycle later
in a zero-delay simulation) and a register-file read enable held high (a
power-only enable).

The whole partition run (``signoff-partition-1``) drew its own mutants
over the partition's RTL and passed them too.
