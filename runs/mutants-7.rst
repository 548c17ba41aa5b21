mutants-7: the new survivors of release 1.3.1
=============================================

Run ``signoff-release-9`` (clean clone of ``7b99dfd``) drew 30 + 20 mutants
at each level. Release 1.3.1 passes both bars (partition 93.3% and 85%, top
90% and 95%). The survivors that earlier draws had stay with their records:
``syndrome_engine.sv:102`` twice and ``pass_control.sv:300`` and
``clock_gate.sv:9`` (run ``mutants-5``), ``chien_forney.sv:373`` (run
``mutants-6``; the mended correction unit still reads a position only for
entries below the degree, so its reason holds) and ``register_port.sv:122``
(run ``signoff-release-8``). Three are new, all in the mended correction
unit, and each passed all 12 bench runs. We argue from the RTL that none
changes a port of the top; no tool proved it.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no port of the top shows it
   * - partition 96, ``rtl/r131/correction_unit.sv:285``
     - ``rst || flush`` stuck at 0 for ``base_valid``
     - ``base_valid`` follows ``change_entry`` of the cycle before, and
       ``busy_q``, which ``change_entry`` needs, clears on the same reset
       or flush. So ``base_valid`` differs in at most the first cycle of a
       reset or flush. ``change_done``, which alone starts a residual,
       still clears, and the next decode starts its sum afresh from the
       syndromes it read (``base_first``), so the stale stage is never used.
   * - partition 108, ``rtl/r131/correction_unit.sv:202``
     - ``syndrome_pop`` stuck at 0 in the read pointer of the read
       syndromes, so every decision takes the same slot
     - The first own update then carries the wrong syndromes, but the
       residual is formed from the same wrong value (``change_read_q`` is
       taken from the same slot), so the update and its residual together
       change the entry by exactly the corrections' ``dS``, as in the RTL.
       Only the number of own updates grows, by one for a decode whose first
       update has already been granted. The mend is built so that the sum is
       exact whatever the first update carries.
   * - top 103, ``rtl/r131/correction_unit.sv:309``
     - ``own_decide`` inverted as the enable of ``change_read_q``
     - ``change_read_q`` then loads the head of the read syndromes in every
       cycle but the decision's, and keeps the value of the cycle before
       it. The read pointer moves at the decision, so that value is the
       same slot, which no new read overwrites while it is the head. The
       residual is the same.

No bench case can make any of the three visible, and the testbench is
locked, so they stay listed.
