mutants-6: the partition's two new survivors of release 1.2
===========================================================

Run ``signoff-release-7`` (clean clone of ``a36827c``) drew 30 mutants of
``decoder_partition_r12`` and left two survivors that release 1.1's draws
did not have. We repeated each with the ``.cmd`` file beside its last run
(``mutants/runs/30.log.cmd`` and ``109.log.cmd``); both end in BENCH PASS
on the align run, as they did on all 12 bench runs in the sign-off run. The
sign-off's own proofs (``proof30.log``, ``proof109.log``) stopped at their
frame limit without a difference and without a proof, because they look at
the partition's ports alone. Neither can be caught by a bench case: no port
of the top can show either one, for the reasons below. The testbench is
locked from release 1.3 on, and neither reason depends on it.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no port of the top can show it
   * - 30, ``rtl/r11/chien_forney.sv:373``
     - ``slot_filled[2]`` stuck at 1 as the select of
       ``forney_position[2]``, so the slot's stale position is passed on
       where the RTL passes zero
     - The Chien search fills its four slots in the order in which it finds
       roots (slot *k* takes the root of rank *k*), so ``slot_filled[2]``
       is low only when fewer than three roots were found. The correction
       unit reads the position of entry *k* only for *k* below the degree,
       and only when the number of roots equals the degree (``apply_q``).
       A degree of three or four with as many roots therefore always has
       slot 2 filled, and a degree below three never reads slot 2. The
       position that the mutant changes is never sent in a message, and the
       error value beside it is zero in the same cases. The select is
       redundant in the design as a whole, although the partition's
       ``out_positions`` port of the unit shows it.
   * - 109, ``rtl/r11/decoder_partition.sv:445``
     - ``rst_q`` stuck at 0 for ``stat_failed``'s output register, which
       then takes ``stat_failed_next`` during the partition's reset
     - ``stat_failed_next`` is the correction unit's own register, which
       clears on the same ``rst_q``. The two differ only in the first cycle
       after ``rst_q`` rises, when the mutant passes on the flag that the
       correction unit set just before the reset. The register file samples
       ``stat_failed`` under its own ``rst_q``, taken from the spine's reset
       stage in the same cycle as the partitions' (``partition_rst`` and
       ``spine_rst`` are both registered from ``core_rst_stage``). The core
       reset lasts at least 8 cycles at the port (specification, "Resets"),
       so the register file is still in reset when the stale flag arrives
       and clears its copy, and no counter or status bit changes. Only a
       reset of one or two cycles, shorter than the specification allows,
       could show it.
