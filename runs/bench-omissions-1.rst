bench-omissions-1: every output block compared in runs with skips and drops
============================================================================

Commit d02dc57 with the omission monitor and the model option in the work
tree, ``make bench-omissions`` (43 s, four simulator threads).

Until this run the bench compared only the blocks that no skipped codeword
or dropped write-back could reach, so the overload case, the riskiest
traffic, went unchecked (review case D5). A monitor bound into each
partition now logs every skipped codeword (period, pass, pair, codeword
index, partition) and every dropped write-back (block, row, column, value,
partition) at the cycle it happens, with the port stream of each cycle. The
reference model repeats exactly those omissions, and a script compares
every output cycle bit for bit, holds the bytes that leave uncorrected to
the logged drops, and checks ``SKIPPED`` and ``DROPPED`` against the logs.

.. code-block:: text

   segment 1: cycles 8 to 10413, 12 blocks out, 0 cycles differ, 6 skips, 70 drops (70 in leaving blocks),
     70 bytes left uncorrected, 70 bytes off the model without omissions, counters compared in full
   segment 2: cycles 10422 to 13073, 0 blocks out, 0 cycles differ, 43 skips, 0 drops (0 in leaving blocks),
     0 bytes left uncorrected, 0 bytes off the model without omissions, counters SKIPPED and DROPPED only
   omissions overload: PASS, 2 segments, 12 blocks compared bit for bit, 49 skips, 70 drops

.. list-table::
   :header-rows: 1

   * - run
     - blocks compared
     - skips
     - drops
     - bytes left uncorrected
   * - ``overload``
     - 12 of 12
     - 6 (and 43 in the stress segment, whose blocks never leave)
     - 70
     - 70, exactly the dropped write-backs
   * - ``workload``, ``errors``, ``align``
     - 24, 17, 21
     - 0
     - 0
     - 0
   * - ``reset_core``, ``reset_both``, ``reset_transfer``
     - 3, 2, 0 (85 reset segments)
     - 0
     - 0
     - 0

No design fault was found: with the same omissions the design and the model
agree on every byte, and the counters of the settled segment equal the
model's (``DECODED`` 4,218, ``CORRECTED`` 54, ``FAILED`` 181, ``SYMBOLS``
189).

The script was seen to fail on bad inputs: one drop taken out of the log
(``MISMATCH segment 1: cycle 5459: block 4 row 42 column 21: 8b, model 93``,
exit 1), one output byte flipped, one skip taken out (``SKIPPED 6, 5 skipped
codewords logged``), the workload run with omissions expected, and cut-short,
missing and garbled logs. A copy of the row store that never drops a stale
write-back still gave ``BENCH PASS`` in the old partial check, and failed
the full comparison on 16 cycles.

Left unchecked. The six skips of the overload case fall on codewords 90 to
95 of pair (4,5), which were already clean, and the 43 of the stress segment
on blocks that never leave, so the model's handling of a skip reaches the
output only through the counters. A case that skips a codeword that still
holds errors would close that. The monitor reads internal names of pass
control, the row store and the register file, and fails to build if one is
renamed. It is not part of the sign-off bench, which may neither write files
nor reach inside the design.
