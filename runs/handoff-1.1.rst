handoff-1.1: views of release 1.1
=================================

Written by ``make handoff`` (flow/handoff.py) at commit ``15de398``, 35 files.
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
     - 57756354
     - ``b8903d92217bccd02f12027ac7bb8e8440e234c0c8d64abf8daa500b4f463269``
   * - ``partition/decoder_partition.lef``
     - 63534
     - ``3796137e10d91eb3fe3d64a686f87a98e0ab3f72bec7c91e1e47383e7e3b505a``
   * - ``partition/decoder_partition.v``
     - 4435303
     - ``6218079ccceaa8cf3920ffba044dfc82d7bc738ec3e7d3f71ea31960cf1fd64d``
   * - ``partition/decoder_partition.def``
     - 52923126
     - ``09bd35fe10b06cfd99c22818a2702901b6e577b028a609d10b5eb57dde981729``
   * - ``partition/decoder_partition.odb``
     - 108044851
     - ``a045102c330bf3f5dd09ec40beb8cfa2ae43b27baef35c9c9b26d0f3c54914ae``
   * - ``partition/decoder_partition_slow.lib``
     - 1104951
     - ``278f9b30e4cbbe8a2852a8f23d024f84dd124a6e596966efb91c005a8490f458``
   * - ``partition/decoder_partition_slow.spef``
     - 43459958
     - ``986ba10c16409e54f870ca9f468f4abef9becd8464e773a20a4a388b9cb3bfb1``
   * - ``partition/decoder_partition_typical.lib``
     - 1104158
     - ``09d258a12624f5ff05e2ebffe4db354421e5742d77dbe5ecf8da8936a0d73507``
   * - ``partition/decoder_partition_typical.spef``
     - 43459958
     - ``986ba10c16409e54f870ca9f468f4abef9becd8464e773a20a4a388b9cb3bfb1``
   * - ``partition/decoder_partition_fast.lib``
     - 1115283
     - ``59181471fc859c1599602a2f22751195ab7226566b37514cc8ff7c01f07ed786``
   * - ``partition/decoder_partition_fast.spef``
     - 43459958
     - ``986ba10c16409e54f870ca9f468f4abef9becd8464e773a20a4a388b9cb3bfb1``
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
     - 1956
     - ``daf0a3df5cff84539906c7fb42265e5f080e218cb61bee09cbb772a3816490aa``
   * - ``top/staircase_decoder.gds``
     - 105838390
     - ``a8ca84b62466f26c38fc222d1b255515db17b23adff42784c730a60767a55614``
   * - ``top/staircase_decoder.lef``
     - 57800
     - ``c9662f48a858621845d109b49c95e19a48f73048f195536e3b470e80298a6301``
   * - ``top/staircase_decoder.v``
     - 2128016
     - ``40273f3b9ed87de24e81bc8551e8d922b3482034d6cfde573e2b9f323fad060d``
   * - ``top/staircase_decoder.def``
     - 50899528
     - ``9b5448ceb439ecf37d7dd3195a50ada2ac63965eb688703163c0978cee12c045``
   * - ``top/staircase_decoder_slow.lib``
     - 918818
     - ``920718c0257c1244f109c8e1cb35add61dda56cbc0cfa02ad43df01e6571c906``
   * - ``top/staircase_decoder_slow.spef``
     - 31353296
     - ``0b619d241e5cbf0ac372ef0c6dba00d3ac62e74ae1c4307eddfeaf8708878f4a``
   * - ``top/staircase_decoder_typical.lib``
     - 919151
     - ``a51066121b5e5a9df568d3593712d24e4b02ca8a0b56de2bddbcbcb3454e059a``
   * - ``top/staircase_decoder_typical.spef``
     - 31353296
     - ``0b619d241e5cbf0ac372ef0c6dba00d3ac62e74ae1c4307eddfeaf8708878f4a``
   * - ``top/staircase_decoder_fast.lib``
     - 885891
     - ``90bb63297c61b7ee34f1775d2ca261c44fcfe1b360a66ecfb071011669404db8``
   * - ``top/staircase_decoder_fast.spef``
     - 31353296
     - ``0b619d241e5cbf0ac372ef0c6dba00d3ac62e74ae1c4307eddfeaf8708878f4a``
   * - ``top/staircase_decoder.func.sdc``
     - 1152
     - ``4857e7554b3b897b6137382356b4421e47c2ba82f7b15f228f9520fa413ecd43``
   * - ``top/staircase_decoder.shift.sdc``
     - 1262
     - ``a2627898677a50e1c7cf91f4d4d64e2b2dbf0bbe02b407df7771711bd96c8a2b``
   * - ``flat/func.slow.setup.rpt``
     - 38662
     - ``c6053df5d28b72d620d80867d24dd75778320ef3ef4bfd10ce248609483f7113``
   * - ``flat/func.slow.hold.rpt``
     - 22235
     - ``c86991501577e9dbd873bf60d6a84a198c7a1bba333bd0c06ef95d2d518fc278``
   * - ``flat/func.fast.setup.rpt``
     - 30760
     - ``453d45ab6bcdbd011f84e3ed71c9a2514ad5919543d78de0da2b2a3ec737c92d``
   * - ``flat/func.fast.hold.rpt``
     - 22715
     - ``ba96bcb16b213e5c5446f4b2d72bb648bb61022cd87cd0cacaf2db4f0f37847e``
   * - ``flat/shift.slow.setup.rpt``
     - 32428
     - ``fba2ee55a4f8fb2e7f7faf98b4cc8aad98c0c9b9346a0b7072556bcca70a1997``
   * - ``flat/shift.slow.hold.rpt``
     - 22221
     - ``e148c54c2a69a68112b7a85092802ce862c15a026d80f9dce396d3a0ffc99c12``
   * - ``flat/shift.fast.setup.rpt``
     - 32321
     - ``757dc8718423390e459fe8f601777b7ac0241cfa92ed25f50823a69262b2a957``
   * - ``flat/shift.fast.hold.rpt``
     - 22701
     - ``bd535146fecb367dcc66238f28d2110f7d946ed35a039d9e67e2ba0f17908b2a``
