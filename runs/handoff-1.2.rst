handoff-1.2: views of release 1.2
=================================

Written by ``make handoff`` (flow/handoff.py) at commit ``8873341``, 49 files.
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
     - 57756272
     - ``63c868e1153d03f83a205549f89b16498ca2852eb8f6d7035fabf102239e69dc``
   * - ``partition/decoder_partition.lef``
     - 63534
     - ``3796137e10d91eb3fe3d64a686f87a98e0ab3f72bec7c91e1e47383e7e3b505a``
   * - ``partition/decoder_partition.v``
     - 4435303
     - ``fd04ca64732a8e13616de292752c7c1fb212fb76da4e91b16d3862c7348ec341``
   * - ``partition/decoder_partition.def``
     - 52923075
     - ``38959716f27534787d45791978363b9986c6bc9f159995e0a1f802a4f1e0c3e8``
   * - ``partition/decoder_partition.odb``
     - 108046139
     - ``35a320de514e33173025e51d2b36e36234922f573494e5178ec4070ff4cb162b``
   * - ``partition/decoder_partition_slow.lib``
     - 1104951
     - ``278f9b30e4cbbe8a2852a8f23d024f84dd124a6e596966efb91c005a8490f458``
   * - ``partition/decoder_partition_slow.spef``
     - 43460012
     - ``5ab23b6664d9b95d84e510c939cc513ac6a0c70adb6fd0c42154ad1465df39a0``
   * - ``partition/decoder_partition_typical.lib``
     - 1104158
     - ``09d258a12624f5ff05e2ebffe4db354421e5742d77dbe5ecf8da8936a0d73507``
   * - ``partition/decoder_partition_typical.spef``
     - 43460012
     - ``5ab23b6664d9b95d84e510c939cc513ac6a0c70adb6fd0c42154ad1465df39a0``
   * - ``partition/decoder_partition_fast.lib``
     - 1115283
     - ``59181471fc859c1599602a2f22751195ab7226566b37514cc8ff7c01f07ed786``
   * - ``partition/decoder_partition_fast.spef``
     - 43460012
     - ``5ab23b6664d9b95d84e510c939cc513ac6a0c70adb6fd0c42154ad1465df39a0``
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
     - 3686
     - ``6527fb55773e88f4d7b63562ca537f69b3d0d1dd10ec86cd0d33c8517caada56``
   * - ``top/staircase_decoder.gds``
     - 105838308
     - ``08dd04c9efff7bcee5e4ec662102470e96ea1a30c748e4f58a935cc5515fd468``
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
   * - ``eco/rewire.py``
     - 25133
     - ``d140d5fda87cbb435b193df48393e11d8e9113b976026bd81611de466704819c``
   * - ``eco/cone.py``
     - 8281
     - ``cf1a38c43b72b12096953192ccf1bda9bd23ebf4e74b2c36b135079ebae7967c``
   * - ``eco/pins.tcl``
     - 387
     - ``c19faeb747bb5f6ed8ba8a5dae60b52807edf7757a100e3ec927501096ecd6a7``
   * - ``eco/moves.tcl``
     - 1620
     - ``743e04aa16e26e5c1f209a48d6e5495c5cd02932e6b47c4b7b8dc74b2c26b362``
   * - ``eco/wires.py``
     - 31090
     - ``056ce21df6f443c94476d1aa8c1f4109e335a4a8d150bafe6816f163add06a6d``
   * - ``eco/branches.tcl``
     - 2880
     - ``2763c55146401c7eba05570322b757f780feeb953be3f6a470e013c93d25ce21``
   * - ``eco/final.tcl``
     - 3595
     - ``336254902f84211d6e76a551207bd9489ca42f9181c4c2e1d51eef76179dcb0d``
   * - ``eco/reference.py``
     - 5262
     - ``f551c7041a7294e85f1d2e62b594dd70cb408c8c4092f690ce9508bcd1475515``
   * - ``eco/map_spares.tcl``
     - 725
     - ``2e6cd3954056a2b143b4a252cb73c987b2d289c0d576d802122ec7fff32ccb84``
   * - ``eco/patch.json``
     - 561
     - ``0a2ad5e83ac4f0fe5d6664f385fdfe1039f3a7726d50b4eb57fa0f43b4b0c9ae``
   * - ``eco/patch.tcl``
     - 202
     - ``74f015dd8406f98c8efb807b54e81299e88131c69e9f89ff1b3b52b7e4e64c86``
   * - ``eco/plan.json``
     - 974
     - ``401977a61a06ee92633eb3073be54b3514f45da259952eca3d8a74ce65b37496``
   * - ``eco/route.def``
     - 52923074
     - ``d439144374f61d7d1eae01035fc45a51137e51abc793b53e8674ad9da21c0598``
   * - ``eco/reference.v``
     - 4048182
     - ``f7f5db0c693340652dcc218615dfe91c1c7c98e8512c6a3d6585678b6df65849``
