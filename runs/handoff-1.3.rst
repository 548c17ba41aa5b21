handoff-1.3: views of release 1.3
=================================

Written by ``make handoff`` (flow/handoff.py) at commit ``8265b0c``, 42 files.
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
     - 58422786
     - ``9b8b692b7639266ffb3ad92d7538f3b72cbd799e3d54038f486cf2392541a2cc``
   * - ``partition/decoder_partition.lef``
     - 63534
     - ``3796137e10d91eb3fe3d64a686f87a98e0ab3f72bec7c91e1e47383e7e3b505a``
   * - ``partition/decoder_partition.v``
     - 4473782
     - ``3a90e0e926bc1f10ed73680f84e433a76a7f23b9e798fd733f186652869fd561``
   * - ``partition/decoder_partition.def``
     - 53248828
     - ``1db4a7ec262d83e1093a5aac58a48363ca521ad626ad07586672904643bd6e52``
   * - ``partition/decoder_partition.odb``
     - 108141738
     - ``1b5a7dc542da9bd49442e486c6a0f5adc72650c13d18347e3123973bfdf8c3db``
   * - ``partition/decoder_partition_slow.lib``
     - 1066309
     - ``bbfb21138f5957ad0c69301f016192d1388cea4980c2e14db9e3dcc1323b14cc``
   * - ``partition/decoder_partition_slow.spef``
     - 42880918
     - ``ce6fff4be5d1707ac15722e73ca37c4d624ae5af9a01177fd9e21b31e17d6d0e``
   * - ``partition/decoder_partition_typical.lib``
     - 1090389
     - ``34e79b1e40bc4981b2036925b82d5413c514bda0cfd0c9211c0186db4bf66484``
   * - ``partition/decoder_partition_typical.spef``
     - 42880918
     - ``ce6fff4be5d1707ac15722e73ca37c4d624ae5af9a01177fd9e21b31e17d6d0e``
   * - ``partition/decoder_partition_fast.lib``
     - 1097683
     - ``b9a0b12c49042a8419a107761be1a896f72561834d8408aa1742673469c61a46``
   * - ``partition/decoder_partition_fast.spef``
     - 42880918
     - ``ce6fff4be5d1707ac15722e73ca37c4d624ae5af9a01177fd9e21b31e17d6d0e``
   * - ``partition/decoder_partition_slow.func.sdc``
     - 118972
     - ``f69654c8f26bb6844609f93ab857ea09d899088df6aca2678b39d5d24fd6c523``
   * - ``partition/decoder_partition_slow.shift.sdc``
     - 119538
     - ``d83ab8abdb461a9dbc7c2db079b52e5b08cd898484693c42b8bba11ed11bfd36``
   * - ``partition/decoder_partition_typical.func.sdc``
     - 119026
     - ``304b6f57620d909362be3a9e67055c9740b8e9b183721160da1c5774ac60bf58``
   * - ``partition/decoder_partition_typical.shift.sdc``
     - 119592
     - ``cd741c4a0ebe4e3f1e3e6e663376996b9f6ce02d3871a11306cec5ed9603cccb``
   * - ``partition/decoder_partition_fast.func.sdc``
     - 118972
     - ``3030488adff52022bc5b4e4ef2148877fb8eb408fb9ad7ca972706cb532404a1``
   * - ``partition/decoder_partition_fast.shift.sdc``
     - 119538
     - ``4d2bd983a8713ce0ecaa73bf5b7109284ffbf0e3c162680e8c47de3aaf9db3c5``
   * - ``partition/decoder_partition.budgets.toml``
     - 2579
     - ``0e9ef330e572021b7660a8c18284301b836702378393b7849e4a9b2a225d23b7``
   * - ``top/staircase_decoder.gds``
     - 106854388
     - ``85e9cea304197c30981e37b9f5dc503068f28cb4c62131429e1cf2651bbcb838``
   * - ``top/staircase_decoder.lef``
     - 57800
     - ``c9662f48a858621845d109b49c95e19a48f73048f195536e3b470e80298a6301``
   * - ``top/staircase_decoder.v``
     - 2127072
     - ``cd1cd636a588bb068e723a19f561562eb14463c1ce51fc6e176c6349776401d0``
   * - ``top/staircase_decoder.def``
     - 51203170
     - ``600bd6a69c410e729239834d93580d08b6e3a0d858c73ad1154c192657d4fa47``
   * - ``top/staircase_decoder_slow.lib``
     - 872938
     - ``8f1378f417724211d66660543387547b34f50ccbab0bbf9539ccc9aad346b319``
   * - ``top/staircase_decoder_slow.spef``
     - 31512982
     - ``90083e9dbce4916a1f3a701cf126db985dd781255d1b2a2300feab017ecc8da8``
   * - ``top/staircase_decoder_typical.lib``
     - 899260
     - ``6987557f4b9f32a6abe70e2e87989ef2f7ead052eb088e6e34c08821321df451``
   * - ``top/staircase_decoder_typical.spef``
     - 31512982
     - ``90083e9dbce4916a1f3a701cf126db985dd781255d1b2a2300feab017ecc8da8``
   * - ``top/staircase_decoder_fast.lib``
     - 879386
     - ``3ed1263527a5a672d0e3d6689a87c318a3322af957d59562809def911385fe23``
   * - ``top/staircase_decoder_fast.spef``
     - 31512982
     - ``90083e9dbce4916a1f3a701cf126db985dd781255d1b2a2300feab017ecc8da8``
   * - ``top/staircase_decoder_slow.func.sdc``
     - 103678
     - ``36539f0f74e0348fcd7188594510e382af2518325e87b3ab5ae622673756fed5``
   * - ``top/staircase_decoder_slow.shift.sdc``
     - 104682
     - ``69d5c5abc2537412a89c3a5f5e3e074b6d982cd4599887c950db5436dd33e5b8``
   * - ``top/staircase_decoder_typical.func.sdc``
     - 103874
     - ``2d643176ab8c91e161123242a8e8d706406f9a3df9fd78f2337ae1f07ad85023``
   * - ``top/staircase_decoder_typical.shift.sdc``
     - 104872
     - ``35776388f0b8c93c11174239d4150bd9fa8b0a21f0e5782f976d61af7d961b2d``
   * - ``top/staircase_decoder_fast.func.sdc``
     - 103814
     - ``8a655fef8ddadd98aadeca073c991b1eaa9f7ec89c7fe9bad225b50ea8d7c4ac``
   * - ``top/staircase_decoder_fast.shift.sdc``
     - 104812
     - ``0e7f5b61ec2280b6052aef3995e342831e02b2dca434d97105b8b986a5d41d73``
   * - ``flat/func.slow.setup.rpt``
     - 35644
     - ``b8b906f9e0631ee40516e71adc610151b8aba1f613ca6bb1d4cddfd8deac386d``
   * - ``flat/func.slow.hold.rpt``
     - 20984
     - ``4daed199b3bc7e05250367cfe429dbdfcdf802964825398990e34b2b3a631f66``
   * - ``flat/func.fast.setup.rpt``
     - 30534
     - ``87c8902d796598549429828371666aa31e6f6131c84feb3a4ca4f3a1dc1d69f3``
   * - ``flat/func.fast.hold.rpt``
     - 21142
     - ``30da62fb12549efa65e1afe60be9d000eadabfc433ccf46ae5515674789e995b``
   * - ``flat/shift.slow.setup.rpt``
     - 32313
     - ``9eff98179b563f91abf1cc8f7d410fb863188579f54cd321678757924b3908da``
   * - ``flat/shift.slow.hold.rpt``
     - 20984
     - ``4daed199b3bc7e05250367cfe429dbdfcdf802964825398990e34b2b3a631f66``
   * - ``flat/shift.fast.setup.rpt``
     - 32350
     - ``70ea11624e95a7402bc86be44e37c6a4de34264d5076fb87a2cdfc8184b12eeb``
   * - ``flat/shift.fast.hold.rpt``
     - 21142
     - ``30da62fb12549efa65e1afe60be9d000eadabfc433ccf46ae5515674789e995b``
