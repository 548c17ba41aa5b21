rebuild-1.0.1: release 1.0.1 rebuilt and signed off beside release 1.1
======================================================================

Release 1.0.1 keeps building from this repository's own sources: rtl/ is
its frozen RTL, eco/ its late change, and its configurations and layout
rules are unchanged. Release 1.1's layout steps are switched on only by its
own settings files, so they leave release 1.0.1's runs alone. The command
is::

    make RELEASE=1.0.1 signoff

which builds in ``build/`` (its own folders, apart from release 1.1's
``build/r11``) and runs release 1.0.1's whole ``make signoff``: all four
levels to GDS, their sign-off runs and the own checks.

Runs
----

* A clean checkout of commit ``c3ad801`` (release 1.1's first commit, with
  the release switch in make) ran the command with the environment emptied
  and three sign-off threads a chain, side by side with release 1.1's work
  (223 min). SIGNOFF PASS at all four levels: partition 28 checks, top 30,
  partition ECO 30, top ECO 31, the verdicts of ``signoff-release-5``.
  Every own check passed, among them the ECO's budget (21 cells of 42,595)
  and the IR-drop shares (partition 0.672%, top 1.184%). The figures it
  wrote to runs/signoff.csv equal the committed ones.
* A clean checkout of commit ``6b382b6``, after every layout and synthesis
  change of release 1.1, rebuilt release 1.0.1's layouts with ``make
  RELEASE=1.0.1 final-partition final-top eco-top`` (6.5 min).

Both builds were compared with the build of run ``signoff-release-5``
(commit ``f57b01d``) under ``cmp``. Every file below is equal in both:

.. code-block:: text

   equal decoder_partition/synth/decoder_partition.v
   equal staircase_decoder/synth/staircase_decoder.v
   equal eco/decoder_partition/synth/decoder_partition.v
   equal decoder_partition/final/decoder_partition.def
   equal decoder_partition/final/decoder_partition.v
   equal decoder_partition/final/decoder_partition.gds
   equal staircase_decoder/final/staircase_decoder.def
   equal staircase_decoder/final/staircase_decoder.v
   equal staircase_decoder/final/staircase_decoder.gds
   equal eco/decoder_partition/final/decoder_partition.def
   equal eco/decoder_partition/final/decoder_partition.v
   equal eco/decoder_partition/final/decoder_partition.gds
   equal eco/staircase_decoder/final/staircase_decoder.def
   equal eco/staircase_decoder/final/staircase_decoder.v
   equal eco/staircase_decoder/final/staircase_decoder.gds

The landing checks no longer run release 1.0.1's steps: its sources and
layouts are unchanged and signed off, and this rebuild shows it. Its
sign-off takes about four hours on a shared machine, so it is run by hand
before a release, not on every commit.
