mutants-3: further draws of mutants on the ECO'd design
========================================================

``signoff run --only mutants --seed N`` on the ECO's configurations at both
levels, seeds 2 and 3, commit 1368ce4 with the ECO's cases (work tree, four
threads each, beside the whole sign-off runs). Each draw takes 30 mutants
over all modules and 20 of control logic, and runs every bench run of the
ECO against each. The default draw of each configuration passed in
``signoff-release-3`` (partition 90% and 85%, top 90% and 100%).

.. list-table::
   :header-rows: 1

   * - configuration
     - seed
     - all (at least 85%)
     - control (at least 70%)
     - verdict
   * - partition ECO
     - 2
     - 86.7%, 26 of 30
     - 90%, 18 of 20
     - pass
   * - partition ECO
     - 3
     - 93.3%, 28 of 30
     - 90%, 18 of 20
     - pass
   * - top ECO
     - 2
     - 86.7%, 26 of 30
     - 60%, 12 of 20
     - fail
   * - top ECO
     - 3
     - 90%, 27 of 30
     - 90%, 18 of 20
     - pass

The top's seed 2 misses the control bar. Its eight control survivors:

.. code-block:: text

   syndrome_memory.sv:69   u_partition_0.u_syndrome_memory.own_slot inverted
   pass_control.sv:254     u_partition_3.u_pass_control.active[6] stuck at 1
   row_store.sv:453        '~egress_use[bank]' stuck at 1 (u_partition_0, bank 3)
   chien_forney.sv:83      u_partition_1.u_chien_forney.in_valid inverted as the condition of 'if (in_valid)'
   pass_control.sv:245     the value after 'pending_valid <= seq_pass_start;' stuck at 0
   message_tx.sv:56        u_partition_1.u_correction_unit.tx_valid stuck at 1 in the entry write
   pass_control.sv:234     the value after 'else if (active_valid && !active_cut && !candidate_done)'
   row_store.sv:333/270    '~flush' stuck at 1 in the stale-candidate drop

Survivors of the other draws include ``seq_pass_start`` stuck in the pass
command logic (pass_control.sv:126 and 131), ``!tok_valid`` in the in-flight
count (pass_control.sv:287), ``past_cutoff`` stuck at 0, bit 3 of the
write-back queue level, one bit of a transmit queue entry, the
``message_pick & ~flush`` grant, the Chien output load, and
``marker_at_start & ~marker_go``. No mutant landed on the late change's own
term in these draws; the four mutants of that term built by hand were all
caught (see the late change's review, case E2).

Most survivors sit where the bench's traffic never goes: pass commands that
meet a running pass, flushes with a candidate waiting, a transmit queue
entry that fills only under contention. Each is owed a better test, which
was being written when this record was made; until the draws pass again,
the pending row ``mutants_seed_draws`` holds the top's seed 2 at 60%.
