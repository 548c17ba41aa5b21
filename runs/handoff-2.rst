handoff-2: the hand-off rebuilt twice from one commit
=====================================================

``make handoff`` ran on two clean checkouts of commit ``6e68c5c``, one after
the other, each from an empty build folder with the default thread counts
(6 min 20 s and 7 min 31 s). That commit writes GDS with fixed dates and
runs the ECO'd design's flat timing as part of the hand-off.

The two manifests are equal in all 40 files, sizes and SHA-256 checksums
alike. Against the manifest of release 1.0 (``handoff``, commit
``32d4ac7``), 38 files are equal and the two GDS files differ. With the
dates of every library and structure record set to zero, the release's GDS
files have the new checksums, so the layouts are the same and only the
dates moved.

.. list-table::
   :header-rows: 1

   * - file
     - release 1.0
     - release 1.0, dates zeroed
     - both rebuilds
   * - ``partition/decoder_partition.gds``
     - ``68f023bc...``
     - ``ff6ecc80...``
     - ``ff6ecc80...``
   * - ``top/staircase_decoder.gds``
     - ``3559db9b...``
     - ``24a6f811...``
     - ``24a6f811...``

The dates were zeroed by a short script outside the project that clears the
twelve date words of each BGNLIB and BGNSTR record (129 records in the
partition's file, 171 in the top's) and hashes the rest. Each level's three
SPEF files still share one checksum, for the reason that the manifest now
gives.

The release's own ``make handoff``, after ``signoff-release-5`` in its clean
checkout of ``f57b01d``, wrote a manifest equal to both in every file, size
and checksum; it is the run record ``handoff``.
