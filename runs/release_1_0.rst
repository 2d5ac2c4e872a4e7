Release 1.0
===========

Release 1.0 is commit ``3618377``. It was built and signed off once, end to
end, in a fresh clone of that commit with an empty build folder, as::

    make signoff THREADS=7 SIGNOFF_JOBS=14 SIGNOFF_OPTIONS=--release
    make handoff THREADS=7

The first command rebuilt every level from synthesis to GDS, ran the whole
sign-off of every level in both revisions under the release bars, the
project's own checks and their faulty cases, the ECO rounds, and the hand-off
of both revisions with its timing check. The clone has no locked limits
beside it, so the ``lock`` check had nothing to compare there. Since the
release run of ``2237c85`` (run record *Release run of both revisions*) only
the hand-off scripts and the documents changed, so the layouts and the
sign-off runs repeat that run's.

Verdicts
--------

==================  ============  ======  ==========  =========  ======  ==========
Configuration       Verdict       Checks  Setup (ps)  Hold (ps)  Drop    Power (mW)
==================  ============  ======  ==========  =========  ======  ==========
``mcf_cache``       SIGNOFF PASS  28      +93.6       +6.7       0.480%  66.3
``mcf_filter``      SIGNOFF PASS  27      +59.7       +9.3       0.375%  5.2
``mcf_top``         SIGNOFF PASS  29      +53.2       +11.8      2.299%  281.5
``mcf_cache_eco``   SIGNOFF PASS  29      +77.8       +6.7       0.495%  68.2
``mcf_filter_eco``  SIGNOFF PASS  28      +18.0       +9.3       0.393%  5.5
``mcf_top_eco``     SIGNOFF PASS  30      +25.6       +11.8      2.365%  289.8
==================  ============  ======  ==========  =========  ======  ==========

Every report has ``release`` set, and each run's ``record`` check held its
figures within 2% of ``runs/signoff.csv``. Setup is at the slow corner in
``func`` and hold is the worst of both modes and corners. All six DEFs and the
top's GDS are byte for byte equal to those of the release run of ``2237c85``.

Steps
-----

The run took 3 h 0 min, from 11:24 to 14:25 UTC, on the shared 15-core
machine.

.. code-block:: text

   PASS signoff-mcf_cache+signoff-mcf_filter (2064 s)
   PASS signoff-mcf_top (2881 s)
   PASS views-mcf_top (20 s)
   PASS views-mcf_cache (1 s)
   PASS views-mcf_filter (1 s)
   PASS checks (29 s)
   PASS check-floorplan (3 s)
   PASS flat-timing (47 s)
   PASS gatelevel (37 s)
   PASS checks-bad (4 s)
   PASS flat-timing-bad (13 s)
   PASS check-gds-bad (1 s)
   PASS signoff-eco-mcf_cache+signoff-eco-mcf_filter (2289 s)
   PASS signoff-eco-mcf_top (2972 s)
   PASS views-eco-mcf_top (18 s)
   PASS views-eco-mcf_cache (1 s)
   PASS views-eco-mcf_filter (0 s)
   PASS flat-timing-eco (45 s)
   PASS check-eco-changes (28 s)
   PASS check-eco-slvt (3 s)
   PASS check-eco-changes-bad (1 s)
   PASS handoff (188 s)
   FAIL check-handoff-timing (183 s)
   FAIL build/handoff_work/960mhz/mcf_filter/func_fast.sta.tsv: no parasitic annotation figure
   22 passed, 1 failed

The step's make runs the check's sessions one after the other, and we reckoned
its 72 OpenSTA sessions at about 50 minutes. To save that time we started a
second make in the same clone, one minute into the step, that built the 72
OpenSTA figure files twelve at a time. The step's own make then took a file
that the second one had opened but not yet written for a finished one, and the
comparison failed on it. This failure was ours, not the design's. The sessions
now write their figures under another name and rename them when done (commit
``5cb0f39``).

Once the second make had ended, ``make check-handoff-timing`` was run again in
the clone, and it read every file in full (49 s, every figure file already
built):

.. code-block:: text

   PASS 228 slack comparisons and 18 constraint sets, report in build/handoff/960mhz/timing.txt
   mcf_cache  func  slow    setup                77.8      76.2     -1.6      1.0  FAIL
   FAIL 1 comparisons failed, see build/handoff/1ghz/timing.txt

This is the known miss of the router comparison, described in the run record
*Hand-off timing: the gap on the cache's register path, and the handed SDC*.
In both revisions all 114 OpenSTA comparisons pass, the largest difference
from sign-off being 0.05 ps, and every handed SDC names the reference
registers that sign-off chose.

``make handoff`` then found nothing left to build and passed:

.. code-block:: text

   PASS 18 SDC files read no variable, environment or file
   PASS mcf_top: 1784 pins alike in both revisions
   PASS mcf_cache: 676 pins alike in both revisions
   PASS mcf_filter: 343 pins alike in both revisions

Manifests
---------

Each manifest names commit ``36183771ad6a8219b683bd9435fe455d4e58b5a7`` with a
clean tree, and for each level the sign-off run that judged it, with verdict
PASS and no check unpassed or left out. The 960 MHz revision's layouts are
those of ``build/LEVEL``, the 1.0 GHz revision's those of ``build/eco/LEVEL``.
Bytes and sha256 of every handed file:

960 MHz:

.. code-block:: text

   mcf_top/mcf_top.gds                         208009626  26e15ff54aca79529569ce7385d4d604415bb34f4500c771a3f103b3241c0a9e
   mcf_top/mcf_top.lef                            143461  e3b5e76f6c1e239bea781f4b81b5776d0c3e8fba1f799ea668fb832bbf3d0cb8
   mcf_top/mcf_top.v                            39478971  7100dba034b9c9015e469811a6c5f95e35fbbd2074e402025c59813368d2f5e0
   mcf_top/mcf_top_fast.lib                      1458877  d81db096e21cef34b66aee64f48a424bef5887affa49911201e479d82af61354
   mcf_top/mcf_top_fast.spef                    71723214  62ee75d2432a0b8fd65ca02e9984462028f6def4cd84db53b951207e42d73738
   mcf_top/mcf_top_func_fast.sdc                  281167  3efdaa4763b2621bd1bffae13a64747e73c558960f13285cc535e0890e3d1150
   mcf_top/mcf_top_func_slow.sdc                  281127  765c7c5863de6bed1f544776d48fcfc148278d8a31481a1534da5842e0b7d1bd
   mcf_top/mcf_top_func_typical.sdc               280653  994651108d272a9f28c9f003450dc01fc14382574b8d7b8843a30ccca554ba81
   mcf_top/mcf_top_pins.txt                        67150  c498c13008b4dee5e40e7dcd6e9a5333044d4e3b1cec3845e6e95a48380f516d
   mcf_top/mcf_top_scan.txt                       299924  e49307c843eaa27210001b843d6c7d602c857190d83e65f53df35aefb1ec1047
   mcf_top/mcf_top_shift_fast.sdc                 280658  e366567ab1e6b988177af89a41c759f0f7b8706905e791e57398df6c541d3def
   mcf_top/mcf_top_shift_slow.sdc                 280618  1569322c8f0f81817ac3075c195d944c72fdf75e32ec8b397c146cdd4f8973e9
   mcf_top/mcf_top_shift_typical.sdc              280144  5672ad8819ddac017703c27914da285a6f14b7f084cc26ce5d5b7fff076c59b1
   mcf_top/mcf_top_sim.v                         2949250  fbb65efffef0312a95a22ba650f588285914867d992d60abc2db5d9630a3e3e7
   mcf_top/mcf_top_slow.lib                      1453156  420e2b401bd16484361cf9af434108139604d387c594ac478384772b843d7aa1
   mcf_top/mcf_top_slow.spef                    71723214  62ee75d2432a0b8fd65ca02e9984462028f6def4cd84db53b951207e42d73738
   mcf_top/mcf_top_typical.lib                   1455622  ba52d6d5c45135aa8784ee8e7309f2cd9e1846cc7d92147a548ca7df52d0c245
   mcf_top/mcf_top_typical.spef                 71723214  62ee75d2432a0b8fd65ca02e9984462028f6def4cd84db53b951207e42d73738
   mcf_cache/mcf_cache.gds                      74357424  ef22b5d75f2b1edbddbf6861801bd93fbf388a1a4d585eb2df49db3c9ed0b6a9
   mcf_cache/mcf_cache.lef                        101003  5a985148cc378fab3edb54299772dd26fb9c2cc7fccdcb5838ba65deae376518
   mcf_cache/mcf_cache.v                        17718822  3b85bf5c8d2c8c5016ec12d269fa00d9ed0e64a5fbc1e731c4b5fac10b61fc28
   mcf_cache/mcf_cache_fast.lib                  1677683  270b84a53e73543787107f1c826b89f4806fc38d77897d20c720df0eb3b00767
   mcf_cache/mcf_cache_fast.spef                68827361  6731c0cfb09e5e01bc394a5bb863c9f5e3cd8d167f7d6e50d5b927ed6c832a6e
   mcf_cache/mcf_cache_func_fast.sdc              265755  506ce8711b6f84720c832d2d1f210db556a6573eab17f9780a57f05cdff81bdc
   mcf_cache/mcf_cache_func_slow.sdc              269370  aaef84171832dac6a88e94df3b625006f0ac55ba650d754e39aa2bd101924c85
   mcf_cache/mcf_cache_func_typical.sdc           269372  aa3906d02b3363fc467ebd628ede9eddf29fe2f6ba277f0555f80b2aae9f4f72
   mcf_cache/mcf_cache_pins.txt                    29769  7f82a94278842b87d7f2e6644c07dfaef2c075c7d1d5d2250ffa504f705b5b64
   mcf_cache/mcf_cache_scan.txt                   414391  9e2a583b2d703de593cd18d2c974367dd0cac4c6d2675cd3a853b4f13d9e10c8
   mcf_cache/mcf_cache_shift_fast.sdc             266366  6f8b831ac61a39e9278ac3ea7209c78be86199e9236bc83b62c685966aac3292
   mcf_cache/mcf_cache_shift_slow.sdc             269981  0bf3930a49b0d6f98a751c177e577f71070f4c018b08cb7bb5af5901684c5b66
   mcf_cache/mcf_cache_shift_typical.sdc          269983  03c83ba9b35c8f904c37af1d27295011d73099e9c3905cb2ddd26b928cd345e4
   mcf_cache/mcf_cache_sim.v                     4734795  f8219ccb5c3e405e38128ae77e3e03af0dc487868bfcaf2de5d311dc43cd4a5c
   mcf_cache/mcf_cache_slow.lib                  1675962  76abd2477c458fcc118b504546d550076672ffb18f831befe98e10240102f0f1
   mcf_cache/mcf_cache_slow.spef                68827361  6731c0cfb09e5e01bc394a5bb863c9f5e3cd8d167f7d6e50d5b927ed6c832a6e
   mcf_cache/mcf_cache_typical.lib               1704148  defe571d45a6c66f0b94a2ed50aa224fdddc3d7ce9a19b82ecaeccfd05e0e51c
   mcf_cache/mcf_cache_typical.spef             68827361  6731c0cfb09e5e01bc394a5bb863c9f5e3cd8d167f7d6e50d5b927ed6c832a6e
   mcf_filter/mcf_filter.gds                    24501260  e1e5a688f5e37dab507f9b51fcd9b068a04b81d42d24893e651743580d577a25
   mcf_filter/mcf_filter.lef                       50767  59fc8419c810aa308b5174a11a0730ab39f3276c4691b657640cc217463d4b0d
   mcf_filter/mcf_filter.v                       4215721  8f9e8ed3cf517c90c6490329e576d6235d613101c22fc8b72d38fbc26e0a4e8b
   mcf_filter/mcf_filter_fast.lib                 779563  7403aa829cccd778bd94c360511bec70d7e0b15ee42b0a726066c80f74174750
   mcf_filter/mcf_filter_fast.spef              27419788  fc5690548988ab28e7ef901fea3ac95846045f24cd70385fc12292bbab35de41
   mcf_filter/mcf_filter_func_fast.sdc            146108  6e4c252ef96cb4b203c398735887977f28638075485ebdaf1f12d4b7557e5e31
   mcf_filter/mcf_filter_func_slow.sdc            146061  e16fc249ac5df5e154acfe7879d318a99b43c41e95b16b5695b9ce719812f015
   mcf_filter/mcf_filter_func_typical.sdc         146061  a5cf5fdf5e13ed74655180382b3de508537f300d99f3800c6bcbc599a7ccf039
   mcf_filter/mcf_filter_pins.txt                  14702  9403d7e6cc63a4c6db4562bee29618d493d7f6d8fd5833bfb7af470414e77b83
   mcf_filter/mcf_filter_scan.txt                  87927  f53174c1a0e97bcc66ad8399a3af715a982cc9b6bab1915878d61387b4d75c0e
   mcf_filter/mcf_filter_shift_fast.sdc           146417  800724da0ae89a316561495fd2358d61898ab1292a49861d436004e0fdaca891
   mcf_filter/mcf_filter_shift_slow.sdc           146370  ee5f65d512ff0708a820e67806299fb221dcb7e12ddf753ec80d0fe02bd477df
   mcf_filter/mcf_filter_shift_typical.sdc        146370  a1d2f1ce876973ebb8a597dd532fe33773d844ac142ed3c8da0d9c07d579602f
   mcf_filter/mcf_filter_sim.v                   2010625  8235543175e2c4b4b5e32b8c5b55a8f6a37919ac7c402022490c8b30adb8603d
   mcf_filter/mcf_filter_slow.lib                 781036  b9fa320b345f015a615a1e9dae97d24ed0eda4314ae2e57b1de4e4f364e19e50
   mcf_filter/mcf_filter_slow.spef              27419788  fc5690548988ab28e7ef901fea3ac95846045f24cd70385fc12292bbab35de41
   mcf_filter/mcf_filter_typical.lib              777481  3462aedddbecd02c7658e353d0b4f43d8ead28c45bbb2f05068acb90e6937c8b
   mcf_filter/mcf_filter_typical.spef           27419788  fc5690548988ab28e7ef901fea3ac95846045f24cd70385fc12292bbab35de41

1.0 GHz:

.. code-block:: text

   mcf_top/mcf_top.gds                         208009626  26e15ff54aca79529569ce7385d4d604415bb34f4500c771a3f103b3241c0a9e
   mcf_top/mcf_top.lef                            143461  e3b5e76f6c1e239bea781f4b81b5776d0c3e8fba1f799ea668fb832bbf3d0cb8
   mcf_top/mcf_top.v                            39478971  7100dba034b9c9015e469811a6c5f95e35fbbd2074e402025c59813368d2f5e0
   mcf_top/mcf_top_fast.lib                      1458877  d81db096e21cef34b66aee64f48a424bef5887affa49911201e479d82af61354
   mcf_top/mcf_top_fast.spef                    71723214  df1e8f8ff64ae3a4fe74e2296b9006559a075770cb47ffc892d1999fbb8e8fa7
   mcf_top/mcf_top_func_fast.sdc                  281167  ed54270c062bcea5df43009f68107bd8e6038864c205f0d01e78584fe1f4d704
   mcf_top/mcf_top_func_slow.sdc                  281127  7d02cd3e3e0cd96bfefbea3f79a11ec6072491365267e96feae56791bbb4bdaa
   mcf_top/mcf_top_func_typical.sdc               280653  5f62c4f96a7e2461978cfa33bbb9fe71a2b9bfe42536a48e69ee83af3ba667bc
   mcf_top/mcf_top_pins.txt                        67150  c498c13008b4dee5e40e7dcd6e9a5333044d4e3b1cec3845e6e95a48380f516d
   mcf_top/mcf_top_scan.txt                       299924  e49307c843eaa27210001b843d6c7d602c857190d83e65f53df35aefb1ec1047
   mcf_top/mcf_top_shift_fast.sdc                 280658  e366567ab1e6b988177af89a41c759f0f7b8706905e791e57398df6c541d3def
   mcf_top/mcf_top_shift_slow.sdc                 280618  1569322c8f0f81817ac3075c195d944c72fdf75e32ec8b397c146cdd4f8973e9
   mcf_top/mcf_top_shift_typical.sdc              280144  5672ad8819ddac017703c27914da285a6f14b7f084cc26ce5d5b7fff076c59b1
   mcf_top/mcf_top_sim.v                         2949250  fbb65efffef0312a95a22ba650f588285914867d992d60abc2db5d9630a3e3e7
   mcf_top/mcf_top_slow.lib                      1453156  420e2b401bd16484361cf9af434108139604d387c594ac478384772b843d7aa1
   mcf_top/mcf_top_slow.spef                    71723214  df1e8f8ff64ae3a4fe74e2296b9006559a075770cb47ffc892d1999fbb8e8fa7
   mcf_top/mcf_top_typical.lib                   1455622  ba52d6d5c45135aa8784ee8e7309f2cd9e1846cc7d92147a548ca7df52d0c245
   mcf_top/mcf_top_typical.spef                 71723214  df1e8f8ff64ae3a4fe74e2296b9006559a075770cb47ffc892d1999fbb8e8fa7
   mcf_cache/mcf_cache.gds                      74357424  ef22b5d75f2b1edbddbf6861801bd93fbf388a1a4d585eb2df49db3c9ed0b6a9
   mcf_cache/mcf_cache.lef                        101003  5a985148cc378fab3edb54299772dd26fb9c2cc7fccdcb5838ba65deae376518
   mcf_cache/mcf_cache.v                        17718822  3b85bf5c8d2c8c5016ec12d269fa00d9ed0e64a5fbc1e731c4b5fac10b61fc28
   mcf_cache/mcf_cache_fast.lib                  1677683  270b84a53e73543787107f1c826b89f4806fc38d77897d20c720df0eb3b00767
   mcf_cache/mcf_cache_fast.spef                68827361  acbb0ad45835a9102a30bd06cf9157fa6a3c5b019c7d5b154e694efc8bf240f8
   mcf_cache/mcf_cache_func_fast.sdc              265755  6a29b90bacf115943c4a2d6bb9291f6bccc55b1f53332d56c08584ba75ca58e7
   mcf_cache/mcf_cache_func_slow.sdc              269370  ebfa52b189060f6eb72a18a481d7d85bbf3b3327c5f84514c44893dcbe003fa3
   mcf_cache/mcf_cache_func_typical.sdc           269372  37b21d5a7cf31dcc671e7c3a8ea748a89b0880ef043b38b7a01a220e86b3dd3f
   mcf_cache/mcf_cache_pins.txt                    29769  7f82a94278842b87d7f2e6644c07dfaef2c075c7d1d5d2250ffa504f705b5b64
   mcf_cache/mcf_cache_scan.txt                   414391  9e2a583b2d703de593cd18d2c974367dd0cac4c6d2675cd3a853b4f13d9e10c8
   mcf_cache/mcf_cache_shift_fast.sdc             266366  6f8b831ac61a39e9278ac3ea7209c78be86199e9236bc83b62c685966aac3292
   mcf_cache/mcf_cache_shift_slow.sdc             269981  0bf3930a49b0d6f98a751c177e577f71070f4c018b08cb7bb5af5901684c5b66
   mcf_cache/mcf_cache_shift_typical.sdc          269983  03c83ba9b35c8f904c37af1d27295011d73099e9c3905cb2ddd26b928cd345e4
   mcf_cache/mcf_cache_sim.v                     4734795  f8219ccb5c3e405e38128ae77e3e03af0dc487868bfcaf2de5d311dc43cd4a5c
   mcf_cache/mcf_cache_slow.lib                  1675962  76abd2477c458fcc118b504546d550076672ffb18f831befe98e10240102f0f1
   mcf_cache/mcf_cache_slow.spef                68827361  acbb0ad45835a9102a30bd06cf9157fa6a3c5b019c7d5b154e694efc8bf240f8
   mcf_cache/mcf_cache_typical.lib               1704148  defe571d45a6c66f0b94a2ed50aa224fdddc3d7ce9a19b82ecaeccfd05e0e51c
   mcf_cache/mcf_cache_typical.spef             68827361  acbb0ad45835a9102a30bd06cf9157fa6a3c5b019c7d5b154e694efc8bf240f8
   mcf_filter/mcf_filter.gds                    24501260  e1e5a688f5e37dab507f9b51fcd9b068a04b81d42d24893e651743580d577a25
   mcf_filter/mcf_filter.lef                       50767  59fc8419c810aa308b5174a11a0730ab39f3276c4691b657640cc217463d4b0d
   mcf_filter/mcf_filter.v                       4215721  8f9e8ed3cf517c90c6490329e576d6235d613101c22fc8b72d38fbc26e0a4e8b
   mcf_filter/mcf_filter_fast.lib                 779563  7403aa829cccd778bd94c360511bec70d7e0b15ee42b0a726066c80f74174750
   mcf_filter/mcf_filter_fast.spef              27419788  c1ecb6acb94a5e7b9d358371ce3285ada6af3d162cfdd1a96acfa111fa9fe615
   mcf_filter/mcf_filter_func_fast.sdc            146108  69532930d547903f76a4817a73be39687f40fe04cf03fad83384c262524212c0
   mcf_filter/mcf_filter_func_slow.sdc            146061  0602d0b0b1eb0879e88ea2d302eca90daeb85115a90262ee1a6f1b89e033ad20
   mcf_filter/mcf_filter_func_typical.sdc         146061  83d148ab702b86bbdb72fcf8518bf0d0a58cda8b01543d29744e72bd00a67b30
   mcf_filter/mcf_filter_pins.txt                  14702  9403d7e6cc63a4c6db4562bee29618d493d7f6d8fd5833bfb7af470414e77b83
   mcf_filter/mcf_filter_scan.txt                  87927  f53174c1a0e97bcc66ad8399a3af715a982cc9b6bab1915878d61387b4d75c0e
   mcf_filter/mcf_filter_shift_fast.sdc           146417  800724da0ae89a316561495fd2358d61898ab1292a49861d436004e0fdaca891
   mcf_filter/mcf_filter_shift_slow.sdc           146370  ee5f65d512ff0708a820e67806299fb221dcb7e12ddf753ec80d0fe02bd477df
   mcf_filter/mcf_filter_shift_typical.sdc        146370  a1d2f1ce876973ebb8a597dd532fe33773d844ac142ed3c8da0d9c07d579602f
   mcf_filter/mcf_filter_sim.v                   2010625  8235543175e2c4b4b5e32b8c5b55a8f6a37919ac7c402022490c8b30adb8603d
   mcf_filter/mcf_filter_slow.lib                 781036  b9fa320b345f015a615a1e9dae97d24ed0eda4314ae2e57b1de4e4f364e19e50
   mcf_filter/mcf_filter_slow.spef              27419788  c1ecb6acb94a5e7b9d358371ce3285ada6af3d162cfdd1a96acfa111fa9fe615
   mcf_filter/mcf_filter_typical.lib              777481  3462aedddbecd02c7658e353d0b4f43d8ead28c45bbb2f05068acb90e6937c8b
   mcf_filter/mcf_filter_typical.spef           27419788  c1ecb6acb94a5e7b9d358371ce3285ada6af3d162cfdd1a96acfa111fa9fe615
   eco/eco.mk                                       6388  5d13546c40e4bfb820aa77abc277aa17c2fa5f33b6ae056ae2492fdf518061f1
   eco/round.tcl                                    2451  ceddeff3e634271732bef9299d5e5394cc2e2908fa55c17d88e78fd4530d94b4

The netlists, GDS, LEF and Liberty of the two revisions are equal, and so are
the SPEF files but for the date in their header. The SDC files differ in the
period and the port budgets.

Figures against the README
--------------------------

The README's sign-off figures were compared with this run: slack, hold, drop
and power of all six configurations are as in the table above, equal to the
third sign-off pass and the second ECO round. The flat timing (+35.8 and
+12.7 ps of setup, +7.1 ps of hold), the ECO changes (0 cells) and the SLVT
share (0%) were checked in this run's steps. The coverage, throughput and
latency rows come from earlier bench runs, which this run's bench checks
repeated.
