handoff-1.3.1: views of release 1.3.1
=====================================

Written by ``make handoff`` (flow/handoff.py) at commit ``43cfde7``, 42 files.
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
     - 62138048
     - ``060de23c34aec121d8362619915ecfeae780153e90de240cdb95d194c7e7e328``
   * - ``partition/decoder_partition.lef``
     - 63641
     - ``b19ba26d3ee9e779c46aa9fc2a485b34eae778539b821f1247466b998f16cb99``
   * - ``partition/decoder_partition.v``
     - 4725166
     - ``8169dc0c142c36e567c647b072cfec6627a4407dffbba2eb1d794b5f336a97d9``
   * - ``partition/decoder_partition.def``
     - 56685384
     - ``a08a187fb982ed4fae274ddb9ea809f2e811f8d92b7bb522b88bd19b6d9927e0``
   * - ``partition/decoder_partition.odb``
     - 115183421
     - ``962754e0ab5969eda820dfad8b91b38f781ece8c03a2a67fccc10a877c0f7ec9``
   * - ``partition/decoder_partition_slow.lib``
     - 1099403
     - ``528892b29f8b076eaa348b1588acbc411c9a76488c10a066ffc156656d266729``
   * - ``partition/decoder_partition_slow.spef``
     - 45749589
     - ``4509c873e354b1e3a6021f8cb1704e4fe66942f652b7ee8e284ba6ef2d83f637``
   * - ``partition/decoder_partition_typical.lib``
     - 1090724
     - ``435a831c56a7947af9ef09224dda4b18013180d263443df765c811c07a30dca8``
   * - ``partition/decoder_partition_typical.spef``
     - 45749589
     - ``4509c873e354b1e3a6021f8cb1704e4fe66942f652b7ee8e284ba6ef2d83f637``
   * - ``partition/decoder_partition_fast.lib``
     - 1111382
     - ``2505b5111976da7d7ea453ba1e99949de70494ebf2148e058c7f066800e37b42``
   * - ``partition/decoder_partition_fast.spef``
     - 45749589
     - ``4509c873e354b1e3a6021f8cb1704e4fe66942f652b7ee8e284ba6ef2d83f637``
   * - ``partition/decoder_partition_slow.func.sdc``
     - 118972
     - ``6cc7cd15317dcbd606db14c44525ae0d1511d4414feb8eeb86f679a6d10f5af0``
   * - ``partition/decoder_partition_slow.shift.sdc``
     - 119538
     - ``bc81870c1b8c43d84e13c912d91b2ebb0d0841c78ddab71ddefe2df99d6ba12f``
   * - ``partition/decoder_partition_typical.func.sdc``
     - 119026
     - ``987803794a98e18d86f6e62d91768d30bfe624fdf5016882023b80a894c9cef8``
   * - ``partition/decoder_partition_typical.shift.sdc``
     - 119592
     - ``a7a4056aa5f52713246222d485929ad94176b48882e80c271aa5414571eca1df``
   * - ``partition/decoder_partition_fast.func.sdc``
     - 118972
     - ``a5525c543fcbfef2457e8cc36caf9aca962a1599484f01178bbab0b616e43d67``
   * - ``partition/decoder_partition_fast.shift.sdc``
     - 119538
     - ``8d6fe52ad16220e7967e67f936e6d774b609761f74ef015d10942f381489177c``
   * - ``partition/decoder_partition.budgets.toml``
     - 2983
     - ``cd456c3b24c0c750f3ea84bdbd13bb3b67732cf913ac7f2bc2f62e72c6986b6f``
   * - ``top/staircase_decoder.gds``
     - 111009380
     - ``5c18bfb84a277815d81463ab706853270eecfa43172f2b06668d885ab160ebe8``
   * - ``top/staircase_decoder.lef``
     - 58365
     - ``6cbe3ed99e2c3b9451e9b813967b45c58e9939e5feef0c5d7ee5094a3613d14d``
   * - ``top/staircase_decoder.v``
     - 2133895
     - ``6f53bef617a40528c3b17782bd278db03a24976ba79dc229b09488cd1f1582b8``
   * - ``top/staircase_decoder.def``
     - 51870495
     - ``9cc2029408077f7cf641285ccd25c938f187c57ad85249dcb84b51552b6749ba``
   * - ``top/staircase_decoder_slow.lib``
     - 888543
     - ``546f0f4db527856e5ee4aef23976ad8ab2a5df3ec74759252093b36ea8c509d2``
   * - ``top/staircase_decoder_slow.spef``
     - 31687858
     - ``30912c94c4dcdc98e628b1341cf8178b57f028fde7ada705038a3367e37a944e``
   * - ``top/staircase_decoder_typical.lib``
     - 890265
     - ``4edd12a3350b03d852a84a2928acb40d6788a1c2bb572219905cc0367b613024``
   * - ``top/staircase_decoder_typical.spef``
     - 31687858
     - ``30912c94c4dcdc98e628b1341cf8178b57f028fde7ada705038a3367e37a944e``
   * - ``top/staircase_decoder_fast.lib``
     - 868987
     - ``b85170f83f92e341c36c7c9d53a3c39c0f3bf0ae1d4ab06cd1b37e533fb1b911``
   * - ``top/staircase_decoder_fast.spef``
     - 31687858
     - ``30912c94c4dcdc98e628b1341cf8178b57f028fde7ada705038a3367e37a944e``
   * - ``top/staircase_decoder_slow.func.sdc``
     - 103678
     - ``eaec7e0e39800b1669df4cfb97a721b8eeb0c1700c66d37bf4f2eed66722e0e0``
   * - ``top/staircase_decoder_slow.shift.sdc``
     - 104682
     - ``faed14dcc3a5418b350e3ef7a41e6f16c1bea6b6af5d79f4226e000dda7a168a``
   * - ``top/staircase_decoder_typical.func.sdc``
     - 103874
     - ``7425b747efd1f556a2db27e91159adef6e6b31b2bc91294c930990ef5183d878``
   * - ``top/staircase_decoder_typical.shift.sdc``
     - 104872
     - ``648a2c5da733db1e6ad43f8dc90f0cba68245e3688e520cfd40f9b97dbb2add0``
   * - ``top/staircase_decoder_fast.func.sdc``
     - 103814
     - ``182d734d904c678d210ae529dc75bb9572bbe1a7be698f3221820cb332e20ea5``
   * - ``top/staircase_decoder_fast.shift.sdc``
     - 104812
     - ``b44cf8c96ebc527243e19618a42c304e8f90b0af13e602fa3fc63eaaecd7e2b0``
   * - ``flat/func.slow.setup.rpt``
     - 34701
     - ``cc0767720c5d777ebe4b6ffb6cb0b7494aed27819f0a106bc8022b71aea19608``
   * - ``flat/func.slow.hold.rpt``
     - 20880
     - ``7c4b7774a9476bc21b53fd29820e7090287429e9c53261dad03ebc543d963469``
   * - ``flat/func.fast.setup.rpt``
     - 30025
     - ``ae0d7ca5f416af7203ae5c8a515bf36c838be3b22601dbd05346513761644ca6``
   * - ``flat/func.fast.hold.rpt``
     - 21159
     - ``ceebb3413ed035efb4464aca62449db94ef95157b1214a603233a9f8127fdfaf``
   * - ``flat/shift.slow.setup.rpt``
     - 31439
     - ``7886597f9fcb5a4c152e32583e4bf65adb7561f5f3218c3c1b975e38085691d6``
   * - ``flat/shift.slow.hold.rpt``
     - 20880
     - ``7c4b7774a9476bc21b53fd29820e7090287429e9c53261dad03ebc543d963469``
   * - ``flat/shift.fast.setup.rpt``
     - 31502
     - ``33edb106cb6c7c730fcb8cfea31cc6e6b0522c130f26b63ff774e1b03cfab546``
   * - ``flat/shift.fast.hold.rpt``
     - 21159
     - ``ceebb3413ed035efb4464aca62449db94ef95157b1214a603233a9f8127fdfaf``
