Runs
====

One row per run that decided something. Slack in ps at SS 0.63 V 100 C with
5% OCV and 30 ps setup uncertainty; placement figures use ideal clocks and
placement parasitics. Area is standard-cell area in um2. Commits name the
tree that the run was made from.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - ``synth-1``
     - 19f52ab
     - partition
     - synthesis
     - +4 (estimate)
     - 0
     - not run
     - n/a
     - n/a
     - 8,261
   * - ``place-1``
     - 456b4ea
     - partition
     - detailed placement
     - +96.8
     - 0
     - not run
     - n/a
     - n/a
     - 5,234 at floorplan
   * - ``place-2``
     - 90e5ce7
     - partition
     - detailed placement
     - +59.0
     - 0
     - not run
     - n/a
     - n/a
     - 5,277 at floorplan
   * - ``place-2``
     - 90e5ce7
     - top
     - detailed placement
     - +43.4
     - 0
     - not run
     - n/a
     - n/a
     - 1,929 after synthesis
   * - ``route-1``
     - 844ff9b
     - partition
     - final, GDS, views
     - +109.6
     - 0
     - +19.7 (FF +10.0)
     - 0
     - 0
     - 6,452
   * - ``route-top-1``
     - 9f12b91
     - top
     - final, GDS
     - +134.3
     - 0
     - +29.7 (FF +10.0)
     - 0
     - 0
     - n/a
   * - ``route-top-2``
     - 9f6d198
     - top
     - final, GDS
     - +188.9
     - 0
     - +37.4 (FF +12.5)
     - 0
     - 0
     - 1,932 after synthesis
   * - ``route-top-3``
     - 7fb5e7d
     - top
     - final, GDS
     - +260.0
     - 0
     - +28.6 (FF +10.1)
     - 0
     - 0
     - 2,721
   * - ``route-2``
     - 058184a
     - partition
     - final, GDS, views
     - +109.3
     - 0
     - +19.3 (FF +9.9)
     - 0
     - 0
     - n/a
   * - ``route-top-4``
     - 058184a
     - top
     - final, GDS
     - +199.1
     - 0
     - +30.8 (FF +10.1)
     - 0
     - 0
     - n/a
   * - ``route-3``
     - 25adc2d
     - partition
     - final, GDS, views
     - +69.5
     - 0
     - +27.5 (FF +10.0)
     - 0
     - 0
     - 6,488
   * - ``route-top-5``
     - 25adc2d
     - top
     - final, GDS
     - +128.8
     - 0
     - +24.7 (FF +10.1)
     - 0
     - 0
     - n/a
   * - ``route-top-6``
     - 4f2a843
     - top
     - final, GDS
     - +130.5
     - 0
     - +28.4 (FF +10.0)
     - 0
     - 0
     - 2,872
   * - ``route-4``
     - d02dc57
     - partition
     - final, GDS, views
     - +90.4
     - 0
     - +27.7 (FF +10.0)
     - 0
     - 0
     - 6,502
   * - ``route-top-7``
     - d02dc57
     - top
     - final, GDS
     - +143.6
     - 0
     - +23.1 (FF +10.1)
     - 0
     - 0
     - 2,861
   * - ``eco-1``
     - 4a3859f
     - partition ECO
     - final, GDS, views
     - +90.4
     - 0
     - +27.7 (FF +10.0)
     - 0
     - 0
     - 6,502
   * - ``eco-top-1``
     - 32d4ac7
     - top ECO
     - final, GDS (record ``signoff-release-4``)
     - +143.6
     - 0
     - +23.1 (FF +10.1)
     - 0
     - 0
     - 2,861
   * - ``recovery-1``
     - 1bee387 to 3522675
     - partition, release 1.1
     - synthesis, bench, proofs, one commit a step
     - met (estimate)
     - 0
     - not run
     - n/a
     - n/a
     - 7,994 at synthesis
   * - ``signoff-release-6``
     - 15de398
     - partition, release 1.1
     - final, GDS, views, whole sign-off
     - +53.4 (sign-off +64.7)
     - 0
     - +29.6 (FF +10.1; sign-off +8.7)
     - 0
     - 0
     - 5,989
   * - ``signoff-release-6``
     - 15de398
     - top, release 1.1
     - final, GDS, whole sign-off
     - +165.8 (sign-off +170.9)
     - 0
     - +30.4 (FF +10.1; sign-off +9.6)
     - 0
     - 0
     - 2,800
   * - ``eco-2``
     - f7bb8f2
     - partition, release 1.2
     - metal-only stage to final, views and GDS
     - +53.4 (flow)
     - 0
     - +29.6 (FF +10.1)
     - n/a
     - 0 (router, M2 to M4)
     - 5,989
   * - ``signoff-release-7``
     - a36827c
     - partition, release 1.2
     - final, GDS, whole sign-off
     - +64.7 (sign-off)
     - 0
     - +8.7 (sign-off, FF)
     - 0
     - 0
     - 5,989
   * - ``signoff-release-7``
     - a36827c
     - top, release 1.2
     - release 1.1's top with release 1.2's partitions, whole sign-off
     - +170.9 (sign-off)
     - 0
     - +9.6 (sign-off, FF)
     - 0
     - 0
     - 2,800
   * - ``place-3``
     - 19f3796
     - partition, release 1.3
     - release 1.2's RTL at 0.8 ns, placement to final, views and GDS
     - +21.4 (flow)
     - 0
     - +10.1 (flow, FF)
     - 0
     - 0 (router)
     - 6,059
   * - ``place-3``
     - 19f3796
     - top, release 1.3
     - at 0.8 ns on release 1.3's partitions, placement to final and GDS
     - +45.1 (flow)
     - 0
     - +10.1 (flow, FF)
     - 0
     - 0 (router)
     - 2,780
   * - ``signoff-top-3``
     - 1d83ca7
     - top, release 1.2
     - whole sign-off without a frozen check, and ``--release``
     - +170.9 (sign-off)
     - 0
     - +9.6 (sign-off, FF)
     - 0
     - 0
     - 2,800
   * - ``signoff-release-8``
     - 1147052
     - partition, release 1.3
     - final, GDS, whole sign-off at 0.8 ns
     - +33.0 (sign-off)
     - 0
     - +7.0 (sign-off, FF)
     - 0
     - 0
     - 6,059
   * - ``signoff-release-8``
     - 1147052
     - top, release 1.3
     - final, GDS, whole sign-off at 0.8 ns
     - +50.7 (sign-off)
     - 0
     - +9.5 (sign-off, FF)
     - 0
     - 0
     - 2,780
   * - ``own-update-1``
     - c2d4ba0
     - partition, release 1.3.1
     - mended RTL at 0.8 ns, outline derived at 54%, placement to final,
       views and GDS
     - +26.2 (flow)
     - 0
     - +10.1 (flow, FF)
     - 0
     - 0 (router)
     - 6,395
   * - ``own-update-1``
     - c2d4ba0
     - top, release 1.3.1
     - on release 1.3.1's partitions, placement to final and GDS
     - +47.8 (flow)
     - 0
     - +10.1 (flow, FF)
     - 0
     - 0 (router)
     - 2,800
   * - ``signoff-release-9``
     - 7b99dfd
     - partition, release 1.3.1
     - final, GDS, whole sign-off at 0.8 ns
     - +31.6 (sign-off)
     - 0
     - +1.2 (sign-off, FF, ``shift``)
     - 0
     - 0
     - 6,395
   * - ``signoff-release-9``
     - 7b99dfd
     - top, release 1.3.1
     - final, GDS, whole sign-off at 0.8 ns
     - +52.8 (sign-off)
     - 0
     - +6.4 (sign-off, FF)
     - 0
     - 0
     - 2,800

Records:

.. toctree::

   synth-1
   place-2
   bench-1
   mutants-1
   mutants-2
   route-1
   route-top-1
   route-top-2
   flat-1
   own-checks-1
   signoff-partition-1
   signoff-top-1
   signoff-partition-2
   signoff-top-2
   route-top-3
   route-2
   route-3
   signoff-release-1
   signoff-release-2
   route-4
   eco-1
   bench-omissions-1
   reset-two-state
   signoff-release-3
   drc-seeds-1
   mutants-3
   release-1
   signoff-release-4
   release-2
   handoff
   flat-2
   handoff-2
   area-1
   mutants-4
   signoff-release-5
   release-3
   recovery-1
   mutants-5
   area-2
   rebuild-1.0.1
   signoff-release-6
   handoff-1.1
   eco-2
   signoff-release-7
   release-4
   handoff-1.2
   place-3
   mutants-6
   signoff-release-8
   signoff-top-3
   release-5
   handoff-1.3
   own-update-1
   signoff-release-9
   mutants-7
   release-6
   handoff-1.3.1
