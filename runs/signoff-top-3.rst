signoff-top-3: release 1.2's top without a frozen check
=======================================================

Release 1.2's top has no change of its own: its DEF and netlist are release
1.1's, byte for byte, and only the partition inside it changes. Sign-off's
frozen check compares a fix with its start, so it has nothing to judge
here and refuses a start equal to the final layout. The plan's "Top"
paragraph of release 1.2 now gives the top no ``[frozen]``, and
``signoff/staircase_decoder_r12.toml`` drops it (commit ``1d83ca7``), with
the pending row ``staircase_decoder_r12:frozen``. ``make
check-top-unchanged`` stays one of release 1.2's own checks and shows the
top unchanged.

We ran ``signoff run signoff/staircase_decoder_r12.toml -j 6 --record`` in
the build behind run ``signoff-release-7`` (release 1.2's partition and
release 1.1's top, both unchanged since), at commit ``4884080``, and then
the same configuration with ``--release`` at ``1147052``. No commit after
``1d83ca7`` changes anything that release 1.2's top run reads. The partition's verdicts of runs
``signoff-release-7`` and ``release-4`` stand, since nothing that the
partition's run reads has changed.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - time
   * - whole sign-off
     - SIGNOFF PASS, 30 checks passed, not applicable: frozen, antenna,
       rebuilt, record
     - 56 min
   * - ``--release``
     - SIGNOFF PASS, 31 checks passed (the record check among them, 19
       of 19 figures equal to ``runs/signoff.csv``), not applicable:
       frozen, antenna, rebuilt
     - 57 min

A first attempt of the whole run, started before release 1.3's limits were
copied into ``signoff/``, failed the lock check on those two missing files
and was stopped; the run above followed the copy.

Every figure equals run ``signoff-release-7``'s: setup +170.9 ps on ``clk``
(+415.1 ps on the register port's bounded crossing), hold +9.6 ps at FF,
227.9 mW at TT, 130,501 um2, mutants 93.3% and 100% with the survivors of
run ``mutants-5`` (``pass_control.sv:300``, ``clock_gate.sv:9``). The
DRC deck ran on 267 of the die's 1,333 windows. The rows of
``runs/signoff.csv`` that the run wrote are unchanged.

``make signoff`` of release 1.2
-------------------------------

Release 1.2's ``make signoff`` recipe is unchanged. One of its inputs
changed: the partition's floorplan script takes an optional kept core side,
which only release 1.3's layout variant sets. Its stamp therefore changed,
and a build of release 1.1's layout runs the flow again. We ran the changed
floorplan script on release 1.1's synthesized partition in a scratch folder:
its floorplan DEF and database are equal under ``cmp`` to those of the
build behind run ``signoff-release-7``, so every later stage repeats, and
that clean-checkout run still stands for ``make signoff`` of release 1.2.
