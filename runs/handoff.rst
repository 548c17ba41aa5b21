handoff: views of the ECO'd design
==================================

Written by ``make handoff`` (flow/handoff.py) at commit ``f57b01d``, 40 files.
Sizes are in bytes; checksums are SHA-256.

Every file is reproducible: a rebuild of the same commit writes the same bytes,
since the GDS files carry fixed dates. The three SPEF files of a level are equal,
because the kit's extraction rules hold a single RC model. The corners differ in
their cell libraries and derates only (integration notes, section "Corners and
parasitics").

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - sha256
   * - ``partition/decoder_partition.gds``
     - 65343332
     - ``ff6ecc806e21af3239301658542a7a453401180fbf639ff797903089cb85b1f9``
   * - ``partition/decoder_partition.lef``
     - 63641
     - ``b19ba26d3ee9e779c46aa9fc2a485b34eae778539b821f1247466b998f16cb99``
   * - ``partition/decoder_partition.v``
     - 5166868
     - ``621b269f49c29930ed4a45ab15802d5c1cbc0dbf234ddb6ee16a89bef6120239``
   * - ``partition/decoder_partition.def``
     - 59876530
     - ``f9c20cd0a93a8fe12e841d627f093675b5f23696788c4daa4ed07e738294d812``
   * - ``partition/decoder_partition.odb``
     - 120576053
     - ``124c0e2cbf61dd6a136288bd5b5cfaa83bea3766f9ff5aadc2a603c50cc0eab3``
   * - ``partition/decoder_partition_slow.lib``
     - 1102914
     - ``f7f1301e8ef6b97424c16af89a18b8b3e7becbd53e706db666b485d217a132bf``
   * - ``partition/decoder_partition_slow.spef``
     - 50260258
     - ``ae5de3c34a9685ca1c7deacc62f40ce5add1316b636c349bb9e1ce49b9207ebf``
   * - ``partition/decoder_partition_typical.lib``
     - 1101487
     - ``859d320a9dd3f2ee0da8d5664ac75908ac0638a51f5b03f1ad06533d3cebe5e3``
   * - ``partition/decoder_partition_typical.spef``
     - 50260258
     - ``ae5de3c34a9685ca1c7deacc62f40ce5add1316b636c349bb9e1ce49b9207ebf``
   * - ``partition/decoder_partition_fast.lib``
     - 1118326
     - ``f125f8984c5c93b9903d6c885fd467a1dfe1ddbb4c65c3f5edd6d7869969278a``
   * - ``partition/decoder_partition_fast.spef``
     - 50260258
     - ``ae5de3c34a9685ca1c7deacc62f40ce5add1316b636c349bb9e1ce49b9207ebf``
   * - ``partition/drivers.sdc``
     - 191
     - ``36593e0907f573d99bfe0c27d5be75c6a25d5e7b91d9e4b263c7ca1340deea62``
   * - ``partition/decoder_partition.func.sdc``
     - 778
     - ``65d8592bad06aa9de4471188a075b02ced47e168fc79099ef09f02c6b34359ab``
   * - ``partition/decoder_partition.shift.sdc``
     - 681
     - ``818d2af87a26a67bf6bad9ea50fc91350adbbced30cf5ab4c3a7bbc7f090abc4``
   * - ``partition/decoder_partition.budgets.toml``
     - 1422
     - ``cd995f936d952f3c3e0b6890bb35e51f9c6e511e2b3463016318aaa263315be6``
   * - ``top/staircase_decoder.gds``
     - 115028298
     - ``24a6f811b378cc84c2dc8d69efb804ed0b66039c3662b7808b90916ed2f67961``
   * - ``top/staircase_decoder.lef``
     - 58365
     - ``6cbe3ed99e2c3b9451e9b813967b45c58e9939e5feef0c5d7ee5094a3613d14d``
   * - ``top/staircase_decoder.v``
     - 2249636
     - ``43fd9d982cdca4a5c42c88ca1f0eb24abed698d875fe9f5df9f9aefdbf589527``
   * - ``top/staircase_decoder.def``
     - 52446732
     - ``8279733890b65f8481ecaa36ec15722eda44a4312c2945a9cca373afd712b62c``
   * - ``top/staircase_decoder_slow.lib``
     - 915831
     - ``6d41c8fbaa023d6db37e8256ea7a4cfbf9583a22846b61c7c4ebc1eacbea5072``
   * - ``top/staircase_decoder_slow.spef``
     - 32689799
     - ``bcad365700844282ba67ca17534b8e761ac88a1126fb3ca2c8c9b224f0decc68``
   * - ``top/staircase_decoder_typical.lib``
     - 919109
     - ``531433b20af17dfb9b1b994bc923d8a696a6444b871a468d6727701e8914868c``
   * - ``top/staircase_decoder_typical.spef``
     - 32689799
     - ``bcad365700844282ba67ca17534b8e761ac88a1126fb3ca2c8c9b224f0decc68``
   * - ``top/staircase_decoder_fast.lib``
     - 886097
     - ``d2dd71e3e48fd58279c033b4b4a5b54e7fab7eb93eb5f8ea9cbfae7c6118df75``
   * - ``top/staircase_decoder_fast.spef``
     - 32689799
     - ``bcad365700844282ba67ca17534b8e761ac88a1126fb3ca2c8c9b224f0decc68``
   * - ``top/staircase_decoder.func.sdc``
     - 1152
     - ``4857e7554b3b897b6137382356b4421e47c2ba82f7b15f228f9520fa413ecd43``
   * - ``top/staircase_decoder.shift.sdc``
     - 1262
     - ``a2627898677a50e1c7cf91f4d4d64e2b2dbf0bbe02b407df7771711bd96c8a2b``
   * - ``flat/func.slow.setup.rpt``
     - 37373
     - ``fcbea8fab4616ce7740f4a8c0aafdec3b2d2cf025888f91005931c3c84775fec``
   * - ``flat/func.slow.hold.rpt``
     - 21042
     - ``ab55df7c76af88ad3443270dcc00dc10f80f58717ecbe714a5dd1cc397f8a10a``
   * - ``flat/func.fast.setup.rpt``
     - 29749
     - ``02bb4eac649b12fa2347fdf96fe2dad6147ee6ee6ca3d66b0f9b8c83f2bcd212``
   * - ``flat/func.fast.hold.rpt``
     - 21996
     - ``7c226187475773ebef1e8b43c2b05bcc0757846dda0a306b1147263222f5a014``
   * - ``flat/shift.slow.setup.rpt``
     - 31912
     - ``19f2448bf43230bc23aaf1e008589886e6f372a33646b3dea6d2c1d582f2ffda``
   * - ``flat/shift.slow.hold.rpt``
     - 21042
     - ``ab55df7c76af88ad3443270dcc00dc10f80f58717ecbe714a5dd1cc397f8a10a``
   * - ``flat/shift.fast.setup.rpt``
     - 31419
     - ``b4a7edbb9aae7de5567a4705079f419c2428b7e386cdf86a0528b16e2060ec70``
   * - ``flat/shift.fast.hold.rpt``
     - 21996
     - ``7c226187475773ebef1e8b43c2b05bcc0757846dda0a306b1147263222f5a014``
   * - ``eco/cone.py``
     - 8281
     - ``cf1a38c43b72b12096953192ccf1bda9bd23ebf4e74b2c36b135079ebae7967c``
   * - ``eco/eco.tcl``
     - 8216
     - ``fa5fe2934e7113393a680c772a054d5e35f3cfe722cc06baacc58a5d060db6c2``
   * - ``eco/reject_final_four.patch``
     - 1356
     - ``6c6ac0d3d537d9154fc213d4a521c398a8ca6051f24ec347c3c97a209d4b8b88``
   * - ``eco/patch.tcl``
     - 3612
     - ``16600b3f11772cb856c5167c83f91da3e0e632b36aca3af77f6f59ab71e77b5b``
   * - ``eco/route.odb``
     - 80623797
     - ``d7b101a73a5ac32bb527a1200a2ce7670748fefe43ca300e5860249bdb968155``
