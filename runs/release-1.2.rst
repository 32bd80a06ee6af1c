Release 1.2
===========

Release 1.2 of ``hdm``, the 140 MHz grade, is commit afd36ab. From a clean
checkout of that commit, with ``build/`` empty and an empty ``HOME``, the
release commands ran at 4 threads (``THREADS`` in ``tools/tools.mk``, so each
sign-off run had ``-j 4``). ``make -j3 signoff`` built and signed off the two
releases and the grade side by side, and the three ``--release`` runs also
ran side by side. The run started at 10:12 UTC on 26 December 2026 and took
59 min 22 s in all.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make -j3 signoff``
     - all three layouts rebuilt from the RTL, the patches and the grade's
       files; release 1.0: ``SIGNOFF PASS`` (30 checks), own checks 4
       passed, mutant proofs 5 of 5 as expected, timing paths PASS; release
       1.1: ``SIGNOFF PASS`` (31 checks), own checks 10 passed, proofs 2 of 2
       as expected; the grade: ``SIGNOFF PASS`` (31 checks, the frozen table,
       the goals and the record within its bounds), own checks 12 passed,
       proofs 2 of 2 as expected; the kit's extra DRC rules run for all three
     - 39 min 38 s
   * - ``make handoff eco-handoff grade-handoff``
     - ``handoff: PASS``, ``check_lef: PASS``, ``check_liberty: PASS`` for
       each, release 1.1's abstract and pin order equal release 1.0's, and
       the grade's pin order equals release 1.0's with its abstract equal
       but for 2,423 antenna lines in 385 pins
     - 2 min 16 s
   * - ``signoff run signoff/hdm.toml --release -j 4``,
       ``signoff run signoff/hdm-1.1.toml --release -j 4`` and
       ``signoff run signoff/hdm-140.toml --release -j 4``
     - ``SIGNOFF PASS`` under the release bars for all three, nothing open,
       the record within its bounds
     - 17 min 28 s

The verdict lines:

.. code-block:: text

   $ make -j3 signoff
   SIGNOFF PASS hdm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hdm-1.1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hdm-140: 31 passed; not applicable: rebuilt, levels, faults
   own-checks: 4 passed, 0 failed
   formal: 5 of 5 runs as expected
   eco-checks: 10 passed, 0 failed
   grade-checks: 12 passed, 0 failed
   signoff: releases 1.0, 1.1 and the 140 MHz grade passed
   $ make handoff eco-handoff grade-handoff
   eco-handoff: hdm.lef equals release 1.0's
   eco-handoff: hdm_pin_order.txt equals release 1.0's
   eco-handoff: PASS
   check_lef: same abstract: PASS (2423 antenna lines differ in 385 pins, the other 3185 lines equal build/handoff/hdm.lef's)
   check_lef: same pin order: PASS (equals build/handoff/hdm_pin_order.txt byte for byte, 392 lines)
   grade-handoff: PASS
   $ signoff run signoff/hdm.toml --release -j 4
   SIGNOFF PASS hdm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   $ signoff run signoff/hdm-1.1.toml --release -j 4
   SIGNOFF PASS hdm-1.1: 31 passed; not applicable: rebuilt, levels, faults
   $ signoff run signoff/hdm-140.toml --release -j 4
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS hdm-140: 31 passed; not applicable: rebuilt, levels, faults

As for the earlier releases, the release bars leave out the kit's extra DRC
rules for a block of over 10,000 cells; the full runs of ``make signoff``
ran them, and they passed. The density rules were run by none, since the
block has no fill. At a release the extra bench does not count, so the
grade's coverage (100% of lines and branches) and mutants stand on the main
bench alone, and the directed ``arctan`` case is held by the own check ``make
grade-arctan-gates`` and by the runs of ``make signoff``. The mutant draw of
this run's ``make signoff`` caught 96.7% of the grade's mutants and left the
two survivors of release 1.0; run G4's draw also left release 1.1's
arctangent survivor, which ``make grade-formal`` proves in every run.

Figures
-------

The routed DEFs equal those of the README's runs byte for byte: release 1.0
is run S5 (MD5 61dd737c88a3b0c44d8d4e712e1b037f), release 1.1 is run E2
(MD5 d9b49f0fb84a432ada21f73f2ee51d4c), and the grade is run G4 (MD5
3299f2652c473e2d5335709c4b1750f3). Every figure of the release run equals the
README's.

.. list-table::
   :header-rows: 1

   * - Figure
     - README, the grade (G4)
     - Release run, the grade
   * - setup slack, slow corner
     - +0.119 ns
     - +0.119 ns
   * - hold slack, fast corner
     - +0.099 ns
     - +0.099 ns
   * - block processing time
     - 2,093 cycles
     - 2,093 cycles
   * - die area
     - 3,733,681 um2
     - 3,733,681 um2
   * - cell area after routing
     - 827,337 um2
     - 827,337 um2
   * - power at the workload, typical corner
     - 87.9 mW
     - 87.9 mW
   * - static IR drop
     - 0.201%
     - 0.201%
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

Releases 1.0 and 1.1 in the same run equal their own release records (setup
+0.952 and +0.194 ns, hold +0.086 and +0.065 ns, 763,768 and 771,488 um2,
70.1 and 70.4 mW).

Views
-----

``make grade-handoff`` wrote the grade's views into ``build/grade/handoff/``,
``make eco-handoff`` release 1.1's into ``build/eco/handoff/`` and ``make
handoff`` release 1.0's into ``build/handoff/``. SHA-256:

.. list-table::
   :header-rows: 1

   * - View
     - The grade
     - Release 1.1, rebuilt
     - Release 1.0, rebuilt
   * - ``hdm.gds``
     - ``34753bc75c812ef8239c83410d5fa2a2ae718ddc5225b94fb6f6f2d1f8b9b3e7``
     - ``991f35edc5cc60913fda50644eb9539f3e386c85333a784db9f568bf95685551``
     - ``33990f3b8bb316da11f55d426ae8023360225c959d9a0e16badd4a9b8678d2df``
   * - ``hdm.lef``
     - ``32c222bf965ccebc134cea2d2ba40608022b9ac71b7b88a970f68d1f1ebdc406``
     - ``75caa5c28b1d0c7a2dc1b5c72eee5e54f08e3d88c6dd754bb2d58731fdbf364e``
     - ``75caa5c28b1d0c7a2dc1b5c72eee5e54f08e3d88c6dd754bb2d58731fdbf364e``
   * - ``hdm.v``
     - ``cfd167c1462b5db653c06275f6fe609d56becba3bc387ff6223fc197d168ee26``
     - ``79ebfe14c2cd8f5234d79ea33356b1e9dd2a0893d16c69ee72e5d1da441923cc``
     - ``cdf3929ea326e1a229b36a81ef8c25854994b6b66cdc70b7dcc82b50052b79c0``
   * - ``hdm_slow.lib``
     - ``28ec2e3eedb5a76696290db334fb3846249a0c57a1213dcc6601bc79e0addac1``
     - ``9369c7149b7e4e9af766a233be93d12e5382b5d6cd7cc609167fa38b660f32a6``
     - ``cccd4e51bff9739ee051516d99890af4d96ce08fbc51bd4acee9329549a446a1``
   * - ``hdm_fast.lib``
     - ``de337827e2ab5b571fe2fa56e1c0496d891235da65ffbbc206b5f8ac6b1e5005``
     - ``a033ad7d2b4e7e1cf831ab097786e23a04ca41a09f106364d23384b21cb26163``
     - ``2f8f83a1375ccab0a8cac5952cadd4ceac97fc7c15a99677be14cc516947e3c7``
   * - ``hdm_shift_slow.lib``
     - ``12c45d4568b186a08abd9e9b2f7fa05955859783e57ec01b107c21a2e391549d``
     - ``c5c1f8fbc515ca0286749553f703e3c17bbe61422e43296c45160bd962e0eb4e``
     - ``08122dd07f3f223d235daec20fc1365a186256c7f916bbeaccc94d459028a2bf``
   * - ``hdm_shift_fast.lib``
     - ``36a501c42cd47acb92a10bf42fb3864ba5c4773af48af2a189ccee3e42c96e08``
     - ``991f0161e550083c5e9e2bc333008fd4bdb145aaaf31b96a3ef040fc019d9486``
     - ``b1b3256d97fed82d3aae923f1405a9ffd0398929286d53ec67939d8b04886ef6``
   * - ``hdm_slow.latency``
     - ``a897100f4d322871a802e74ea2b39dcf4c86c967fe2793aff9ff2d33b8f125ce``
     - ``8c223fa6a8aefb2d0b0c48b1c663429a4e3392f837c6b50a9473067981c63fbb``
     - ``7e81b8168f53f2b21e421d87f883c5b39c4789c9267e00b847d8c14ccaee45ea``
   * - ``hdm_fast.latency``
     - ``65f64b4ea4e71a5e5e509333ced8bb596ec983bffe549ed52865758bf448c757``
     - ``c33c6e88aa241fba8ffbd8dd48466d2c43db8cc1258a6f95ccd6fe4ac8c2d28b``
     - ``2fd322e88c18e4327d0c47e6ff5ead8037f93b50be8bb607b3cb71d60167f77b``
   * - ``hdm_shift_slow.latency``
     - ``68b5a74abbd56c84d54d0a668952e12f1672b16e22cc1cfbf7008aaa4bd335ba``
     - ``a7178142200c7276ae372891a743458403cc2f449963306944626b3c5a1a14a2``
     - ``edfb418f9776ab40d0ae4e9cfbc50f92274efe15d92f2aebee9939231d5b2db1``
   * - ``hdm_shift_fast.latency``
     - ``b9c1796f7203cddc210320971e3bea70d9e8f887cb8bb4dad5bc2e9f10d1a555``
     - ``ccadec9aa1a51dfcb2be00f9716def0df40734ff7c08c6de8568a679b826f275``
     - ``036ea9121fce847dc3671097676690a97b02508b2fd4e64a09f4c13973475818``
   * - ``hdm_slow.spef``
     - ``435a469a04d990e1d5a2dee24683137aa96e01d68da20ecdb0f475dd08883d37``
     - ``06cd2f69582844a9ffd92e7bb4109608be421ccf9a413153c0a7fca3ba8170e8``
     - ``c9218a57b36462e7292731bb9c3dd196ad4a47474513c7a1ec6d8c2f589c29e0``
   * - ``hdm_fast.spef``
     - ``620c72223f24ff14f9552f51ce516c3485f041f430bc4b698d5f9595bde0e21c``
     - ``05c3bd2de6e3d1ccacbfa07c0b3fb5c528d11312d4bc8120154963b029d3e5ad``
     - ``a6884c4299599593bdd075d84eb0100add5a78062c03cae920203ab5e7a966d4``
   * - ``hdm_func.sdc``
     - ``1c97682c4a0401b3e9e2d937f241955a4307ead44b4db85e7be17c720576681e``
     - ``21c45eef2554126907553d1db26930077cc1a56fbaf5e89138679251103ff800``
     - ``695af811cc8504a3cf6f9eb7475b93a5a60a098a025fe9b558188d81c77c4136``
   * - ``hdm_shift.sdc``
     - ``2ea1c36e9dc5fb5906856384d866b667fcc7a74697469e55ad2862184b9c7607``
     - ``17949b080348887134e77d6891ffd4932d6864768510f441785be5734ae0cf3d``
     - ``5868e20b56457285baa3a419c69967c7278ec16c2a403fc31a336cc78b665d8c``
   * - ``hdm_pin_order.txt``
     - ``e1e728421714f54d14a9c01dc175803534325608a6e4d6757dce167358ed79e7``
     - ``e1e728421714f54d14a9c01dc175803534325608a6e4d6757dce167358ed79e7``
     - ``e1e728421714f54d14a9c01dc175803534325608a6e4d6757dce167358ed79e7``

The grade's pin order equals release 1.0's, and its abstract equals release
1.0's but for the antenna figures of 385 pins. Releases 1.0 and 1.1 rebuilt
at this commit give the views of release 1.1's record byte for byte. An
integrator who takes the grade replaces every view but the pin order (the
integration notes, section Views).

What stays open
---------------

Nothing is open on the sign-off list of any of the three configurations:
``tb/pending`` is empty, and ``signoff/pending`` does not exist. The known
gaps, which no check of the release covers, are listed in the integration
notes and in ``doc/verification.rst``.
