Hand-off of clean-6
===================

``make handoff NUM_THREADS=4 HANDOFF_DIR=<cache folder>`` in clean-6's
clone (commit 405353e), after the run's final databases and the ECO were
written, took 14 minutes. It read the partition from ``build/piu_part_eco``
(the partition after the requantization ECO) and the top from
``build/piu``, with the top's GDS from ``build/piu_part_eco/piu``, where the
ECO partition was merged into it.

Each written SDC was read back in plain ``sta`` against the project's SDC
on the database, and each view's clock tree path values were compared with
``report_clock_latency`` of its one-corner session; all ten comparisons
passed:

.. code-block:: text

   piu_part func SDC   largest difference: 0.0000 ps, tolerance 0.0015 ps   RESULT: PASS
   piu_part shift SDC  largest difference: 0.0000 ps, tolerance 0.0015 ps   RESULT: PASS
   piu func SDC        largest difference: 0.0000 ps, tolerance 0.0015 ps   RESULT: PASS
   piu shift SDC       largest difference: 0.0000 ps, tolerance 0.0015 ps   RESULT: PASS
   piu_part SS/TT/FF   largest difference: 0.000 ps, tolerance 1.000 ps     RESULT: PASS (each)
   piu SS/TT/FF        largest difference: 0.000 ps, tolerance 1.000 ps     RESULT: PASS (each)

Contents
--------

The folder's ``CONTENTS.txt``, as ``make handoff`` wrote it (the files
themselves are not kept in the repository):

.. code-block:: text

   PIU hand-off, written by make handoff from commit 405353e
   partition from build/piu_part_eco, top from build/piu, top GDS build/piu_part_eco/piu/6_final.gds

          bytes  sha256                                                            file
      118116962  59a8ebe97541bd694cf93dafbb14ecd1b49122f02f0fe93a195d6e57c674c603  piu/piu.gds
          97199  3c706850db9746006be07e60221c9f0c80b5180288b3ad6ff6dcfe510e9ef34d  piu/piu.lef
        8266200  a7fbac2575aae389f286fb62f8a5f7fc3169ab12533eff178282a5a172d45ff6  piu/piu.v
         435774  72e97ebf8394fd66f6fda846141539830d896ff44491deaa4900954a5f0dc30d  piu/piu_ff.lib
       42391051  8a85e64c1a2a2d0c3292897f79da9d9069a00bd10297acabb4d2ffce8be2a1bb  piu/piu_ff.spef
         246384  5bb816dc4f4f23d289f5e8ca38af12596ca47ae430cba1bdc279ecb311e5a36f  piu/piu_func.sdc
           2727  d8689eb7a406609ba454bbde1f06a0473da1febb51ec2fe2ac9ae4bcbf290d5c  piu/piu_pins.txt
         248549  bbade9664ff000a4c65b23e0b7eb99da99d763ab536021d33269bb8c721e6346  piu/piu_shift.sdc
         436720  e08be2ec26abff05b27df7f44acb294de0ce694b89da01ae689708bf4383abba  piu/piu_ss.lib
       42391051  c3e2dc00087e54c9732e6956bc6d1c4a708488167dadf5041fc84537b4eddf30  piu/piu_ss.spef
         436055  9075f1edaff558d497361e6e963928bd17b9cdac1f3ece5c035564d3d1ab4220  piu/piu_tt.lib
       42391051  b8d268576e1d60769b8775b904f21547f1290fa53d7bf34cc5c67f4d024e93bc  piu/piu_tt.spef
       69889028  0dde603a41c3a2c2af5e8c6e95e2294abdc025a66423a486748c749fe1876297  piu_part/piu_part.gds
          63773  29bfee5130f9e461de723362f84795be7fd48ee810459e8739cc63736bb6f10e  piu_part/piu_part.lef
       10417336  ef324aef0cfdd10b03db71d71141582a72c12cd0d09c6f76f1b7068f369443b6  piu_part/piu_part.v
         230895  c5d86b0c6d7f266c82c97e29ebe9a37fc14143b274ba287fe2d9be91760408f9  piu_part/piu_part_ff.lib
       71333367  e8b08f15d3a78b7bc94ad9a36a61e6a1ccf4e6ef87a1592e72d12ef1fda0e427  piu_part/piu_part_ff.spef
         183380  039418f9b7ad4877fcc168aa4443cf713276696a77560e5d14fe781b2290419c  piu_part/piu_part_func.sdc
           1997  809e393e4e96d8b7c100c91da756f2ff7441d448e26bd6e685cc12fd9d4d6d56  piu_part/piu_part_pins.txt
         185312  35865ed92f82486a31eba66039d2fc2a175e818c13f9ca54a9fa3a2a6aaa6d44  piu_part/piu_part_shift.sdc
         231764  0b55b3405026ccb2e1020d5ea484814b7114a60d2b30a5a160a1e9e2b701c94c  piu_part/piu_part_ss.lib
       71333367  561932e1d731e73ff4732118657893cb23e8e0528d60c1059d90010403a6a55f  piu_part/piu_part_ss.spef
         231310  1a7c632a04ec76398bbd97efec3b728a23cb135abda4beb8463b97046f1f9261  piu_part/piu_part_tt.lib
       71333367  5c51b4061177ecb172434af7f908da3550fb41e2a1a5e6d803f84a02d7528604  piu_part/piu_part_tt.spef

Hand-off of clean-7 (release 1.1)
---------------------------------

``make handoff NUM_THREADS=6`` in clean-7's clone (commit d6b041f), after
the run had ended, took 8 minutes (03:36:38 to 03:44:58). It read the same
folders as for clean-6. All ten read-back comparisons passed: the four
written SDC files against the project's (largest difference 0.0000 ps,
tolerance 0.0015 ps) and the six views' clock tree path values against
their latency reports (largest difference 0.000 ps, tolerance 1.000 ps).
Its ``CONTENTS.txt``:

.. code-block:: text

   PIU hand-off, written by make handoff from commit d6b041f
   partition from /var/cache/piu-clean7/build/piu_part_eco, top from /var/cache/piu-clean7/build/piu, top GDS /var/cache/piu-clean7/build/piu_part_eco/piu/6_final.gds

          bytes  sha256                                                            file
      105599616  1fcf12e453810f3722c393ac342b25091c10dfbbdc7a680d212487e7977656ff  piu/piu.gds
          97235  fb373df62bc2480d6e7bfa3118667df91f1dfd958ae0bd5422f7368a1b8ee37b  piu/piu.lef
       10712752  e07f45f5729bafb5451dedd37c5a13631ae66cba190cd49fc3cea33795d4d9fb  piu/piu.v
         435933  70721a817c83af507c9b816b40db9f514cd6d5319a162fb2dcd65bad01553c2d  piu/piu_ff.lib
       43066550  167566d47586c0952e17e31b4c5398a0218db3ed689a8b440a2ca5997320aaa0  piu/piu_ff.spef
         245569  afac6872760c04d6e810f31739976b51f1973592b33c959152de00a4c733ad07  piu/piu_func.sdc
           2729  ad32c98a2e7f343c27898aa41ff3f1b6d910474213285c58eb2d7fd796e859c4  piu/piu_pins.txt
         248532  e72fc38b9af7b4a8ec1000b0aaa011cf0100e078a6ddffac19db303262ad6f9a  piu/piu_shift.sdc
         436839  b58dd1d60b4e20c629c849d150bcf321e2e48471e353146c0d2948ebbbedf41b  piu/piu_ss.lib
       43066550  e6974b108d208760fc08b61bcbf3329086080377707c4e79d31985486d9b953a  piu/piu_ss.spef
         436224  938e5161dacd33ee4f44b28efb3b9a2c2c5b0cb7d268f37e34be023b40a0d7d5  piu/piu_tt.lib
       43066550  0c37e39d5413e0db03df46361fba42e18a5e1f73a933734c01087306ab3600f1  piu/piu_tt.spef
       50910470  f19905c9f89ed70d8b67186305e2f37d5e5665cffbfe8334b5d352049dbc4739  piu_part/piu_part.gds
          63779  1f406c436c2c860a5ec18b0a1799497f570b6d316552c9bf7195cd9f7c543e66  piu_part/piu_part.lef
        7168165  cb2e54b10b1ed534eeb03129cc4bd95064ecff7a94fef9634741b52e69892608  piu_part/piu_part.v
         230893  ffbd5b430a50d22c03d8547f2dee6018c3797daeae0e4b94745e17bec0eaedc4  piu_part/piu_part_ff.lib
       52606994  e4df7668ae2bac20511a8d3227ef425fe48c054fec2d7a57cc85ff719a054db0  piu_part/piu_part_ff.spef
         185696  ecf552bca77a2776b795264f53826731ede78d60f4ae63ed6fdcfc75e35993d0  piu_part/piu_part_func.sdc
           1997  ac7b9d825ab9c725eda0b3df97f6ab070dc96ac222d64d1e631c67004a1dcddd  piu_part/piu_part_pins.txt
         162152  5f4aecb1255cc6c40dc9d855544fac67be879569e3243657c60a9120a687ee8a  piu_part/piu_part_shift.sdc
         232121  6dbb964687dde0c098bdd17bd149b9be9bcac46dba666b186191c9c0204c412d  piu_part/piu_part_ss.lib
       52606994  3bb8ec7e2883043e9bad3df1832a73031dbcce23054941bac146de56ee4cddb6  piu_part/piu_part_ss.spef
         231430  f4d94b14009b4844f758846150c2787ba38474b8da2fadbcb23b29f03eb630ac  piu_part/piu_part_tt.lib
       52606994  4ccefbf343a1d06dae7df13d3a4fd1220ab304f26586f07711d8708833542509  piu_part/piu_part_tt.spef

Hand-off of clean-10 (release 1.2)
----------------------------------

``make handoff NUM_THREADS=6`` in clean-10's clone (commit 7dac8c8), after
the run had ended and with nothing else on the machine, took 17 minutes
(to 21:58:30, exit status 0). It wrote both hand-offs, the requantization
ECO partition's into ``build/handoff`` and the metal ECO partition's into
``build/handoff_metal_eco``, each with the top's views over it. All 20
read-back comparisons passed: in each hand-off the four written SDC files
against the project's (largest difference 0.0000 ps, tolerance 0.0015 ps)
and the six views' clock tree path values against their latency reports
(largest difference 0.000 ps, tolerance 1.000 ps).

By the two ``CONTENTS.txt`` files, the metal ECO hand-off differs from the
other in these files only: ``piu_part/piu_part.gds``, ``piu_part.v``, the
three partition Liberty views and three SPEF files, ``piu/piu.gds`` and
the three top Liberty views. The partition's LEF, pins and SDC files and
the top's LEF, netlist, SPEF, pins and SDC files are the same bytes in
both. Against clean-7's hand-off (above), the requantization ECO
partition's LEF, netlist, Liberty views, pin list and SDC files have the
same SHA-256; its GDS and SPEF files do not, and were not compared further.
