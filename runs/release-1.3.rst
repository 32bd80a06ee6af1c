Release 1.3
===========

Release 1.3 of ``hdm``, the power-recovered 120 MHz block, is commit 91bca58.
From a clean checkout of that commit, with ``build/`` empty and an empty
``HOME``, the release commands ran at 4 threads (``THREADS`` in
``tools/tools.mk``, so each sign-off run had ``-j 4``). ``make -j4 signoff``
built and signed off the four configurations side by side, and the four
``--release`` runs also ran side by side. The run started at 14:57 UTC on 26
December 2026 and took 76 min 58 s in all.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make -j4 signoff``
     - all four layouts rebuilt from the RTL, the patches and the files of
       ``grade/rtl`` and ``power/rtl``; release 1.0: ``SIGNOFF PASS`` (30
       checks), own checks 4 passed, mutant proofs 5 of 5 as expected; release
       1.1: ``SIGNOFF PASS`` (31 checks), own checks 10 passed, proofs 2 of 2;
       the grade: ``SIGNOFF PASS`` (31 checks), own checks 12 passed, proofs 2
       of 2; release 1.3: ``SIGNOFF PASS`` (31 checks, the frozen table, the
       power goal and the record within its bounds), own checks 10 passed,
       proofs and controls 11 of 11 as expected; the kit's extra DRC rules run
       for all four
     - 52 min 17 s
   * - ``make handoff eco-handoff grade-handoff power-handoff``
     - ``handoff: PASS``, ``check_lef: PASS`` and ``check_liberty: PASS`` for
       each; release 1.1's abstract and pin order equal release 1.0's; the
       grade's and release 1.3's pin orders equal release 1.0's byte for byte,
       with abstracts equal but for 2,423 antenna lines in 385 pins and 2,429
       antenna lines in 386 pins
     - 3 min 10 s
   * - ``signoff run signoff/hdm.toml --release -j 4``, and the same for
       ``hdm-1.1``, ``hdm-140`` and ``hdm-1.3``
     - ``SIGNOFF PASS`` under the release bars for all four, the record
       within its bounds
     - 21 min 31 s

The verdict lines:

.. code-block:: text

   $ make -j4 signoff
   SIGNOFF PASS hdm-1.3: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hdm-1.1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hdm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hdm-140: 31 passed; not applicable: rebuilt, levels, faults
   own-checks: 4 passed, 0 failed
   formal: 5 of 5 runs as expected
   grade-checks: 12 passed, 0 failed
   eco-checks: 10 passed, 0 failed
   formal: 11 of 11 runs as expected
   power-checks: 10 passed, 0 failed
   signoff: releases 1.0, 1.1, 1.2 (the 140 MHz grade) and 1.3 passed
   $ make handoff eco-handoff grade-handoff power-handoff
   eco-handoff: hdm.lef equals release 1.0's
   eco-handoff: hdm_pin_order.txt equals release 1.0's
   check_lef: same abstract: PASS (2423 antenna lines differ in 385 pins, the other 3185 lines equal build/handoff/hdm.lef's)
   check_lef: same pin order: PASS (equals build/handoff/hdm_pin_order.txt byte for byte, 392 lines)
   check_lef: same abstract: PASS (2429 antenna lines differ in 386 pins, the other 3185 lines equal build/handoff/hdm.lef's)
   check_lef: same pin order: PASS (equals build/handoff/hdm_pin_order.txt byte for byte, 392 lines)
   power-handoff: PASS
   $ signoff run signoff/hdm.toml --release -j 4
   SIGNOFF PASS hdm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   $ signoff run signoff/hdm-1.1.toml --release -j 4
   SIGNOFF PASS hdm-1.1: 31 passed; not applicable: rebuilt, levels, faults
   $ signoff run signoff/hdm-140.toml --release -j 4
   SIGNOFF PASS hdm-140: 31 passed; not applicable: rebuilt, levels, faults
   $ signoff run signoff/hdm-1.3.toml --release -j 4
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS hdm-1.3: 31 passed; not applicable: rebuilt, levels, faults

As for the earlier releases, the release bars leave out the kit's extra DRC
rules for a block of over 10,000 cells. The full runs of ``make signoff`` ran
them, and they passed. The density rules were run by none, since the block
has no fill. The project's three open rows in ``tb/pending`` name release
1.3's unproved mutants under keys of its own, and the release bars counted
none of them as open, since sign-off's mutant check passes. The mutant draw
of release 1.3 in this run equals that of run W2, with the same seven
survivors. Its arctangent control took 321 s in this run, beside three other
sign-off runs, against its limit of 900 s.

Figures
-------

The routed DEFs equal those of the README's runs byte for byte: release 1.0
is run S5 (MD5 61dd737c88a3b0c44d8d4e712e1b037f), release 1.1 is run E2
(MD5 d9b49f0fb84a432ada21f73f2ee51d4c), the grade is run G4 (MD5
3299f2652c473e2d5335709c4b1750f3), and release 1.3 is run W2 (MD5
15051642fd4d0d61cce4106a2b8e0e53). Every figure of the release run equals the
README's.

.. list-table::
   :header-rows: 1

   * - Figure
     - README, release 1.3 (W2)
     - Release run, release 1.3
   * - setup slack, slow corner
     - +0.380 ns
     - +0.380 ns
   * - hold slack, fast corner
     - +0.104 ns
     - +0.104 ns
   * - block processing time
     - 2,086 cycles
     - 2,086 cycles
   * - die area
     - 3,733,681 um2
     - 3,733,681 um2
   * - cell area after routing
     - 726,807 um2
     - 726,807 um2
   * - power at the workload, typical corner
     - 48.47 mW
     - 48.47 mW
   * - static IR drop
     - 0.143%
     - 0.143%
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

Releases 1.0, 1.1 and the grade in the same run equal their own release
records (setup +0.952, +0.194 and +0.119 ns, hold +0.086, +0.065 and
+0.099 ns, 70.1, 70.4 and 87.9 mW).

Views
-----

``make power-handoff`` wrote release 1.3's views into
``build/power/handoff/``. SHA-256:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.3
   * - ``hdm.gds``
     - ``2162f157e8a78e84e3801d39c64f0adb7629da136bdcc6c43aa9103c1e645553``
   * - ``hdm.lef``
     - ``ba9d0f30e43451fbac67a845210874d227e54fe49fb5e2e6479f1a32650a18f7``
   * - ``hdm.v``
     - ``a761c50b7fc83e7145a8d2c1f11f3c7d7508f007d93ad50e4b56ccb07ae29dab``
   * - ``hdm_slow.lib``
     - ``f14d9d166918dbc5cf6c73dc575f5c5f94331aa885a59ffe17ded0d56abc0c70``
   * - ``hdm_fast.lib``
     - ``28000859095d416bfbbfffe515f7ed9c2cb8b3264e882ae788c1ad8b23f9fe86``
   * - ``hdm_shift_slow.lib``
     - ``1e407cd2bc4e635a7a9297ae44d61826de5c0daf12ab2d555b5a25a482c318f0``
   * - ``hdm_shift_fast.lib``
     - ``fb835c0c44fa8634da39622f12af6b70a40c14ec72e13767a29cba68cce8065d``
   * - ``hdm_slow.latency``
     - ``a8029f9cc4404cfff0ca2ffb78aa902b7561936df6a7f5afe56dd10ccc69fadd``
   * - ``hdm_fast.latency``
     - ``2a514d0681e2dc864034c4312ad5b23f012911e39e496b34e2244dd7b4ef9474``
   * - ``hdm_shift_slow.latency``
     - ``00d5671e13cfc88e3227540063ed08f212f0037bb8b2fb4c29aa56e1c9293f0a``
   * - ``hdm_shift_fast.latency``
     - ``44a7f5373afd842349aaea567790954fc0587ef06f32586bb1005dfaed0ea732``
   * - ``hdm_slow.spef``
     - ``aa22b9089938b09527903caa6cd466b1ed499e1c46c77b3d871ec94012c97565``
   * - ``hdm_fast.spef``
     - ``815cf8812ed9fb4ec0441da66d9a2e29995c7a870b07398916ffe0457e38b13c``
   * - ``hdm_nominal.spef``
     - ``c35dcf0795534517d774e09ad9ca86cdcb52809e2f64d9c81e0066056624053e``
   * - ``hdm_func.sdc``
     - ``b9bfd526338c0e1457785bce9638057a09e6187d90cd8010730ef89bd144a28c``
   * - ``hdm_shift.sdc``
     - ``2c3d60b52ac1b09cdf40a21b7216a7711c180998a87e5e90cb317655676addb5``
   * - ``hdm_slow_views.sdc``
     - ``8ae7ee9313f81f415907ecb599a0df7927bc37f1f274ecad8edd3b7ef111ab80``
   * - ``hdm_fast_views.sdc``
     - ``8ae7ee9313f81f415907ecb599a0df7927bc37f1f274ecad8edd3b7ef111ab80``
   * - ``hdm_shift_slow_views.sdc``
     - ``cb42121ff1925d15b8942a361e6ba2320494f626cab75107e7140995d5a05b09``
   * - ``hdm_shift_fast_views.sdc``
     - ``cb42121ff1925d15b8942a361e6ba2320494f626cab75107e7140995d5a05b09``
   * - ``hdm_slow.ports``
     - ``de57ab86fbd5be160e02df1d89e8c93a5693de0f783e4fc9bd6db5337ba164a4``
   * - ``hdm_fast.ports``
     - ``e92b7b77d197d70e1a6955e8eaf1e6b4873c12490d1d614e90d505e6d0c2ed57``
   * - ``hdm_shift_slow.ports``
     - ``5155b212b1792c2b0c895b6f6e15e003dd3fda77b857fef010a46c91c5e1b182``
   * - ``hdm_shift_fast.ports``
     - ``2bc5856710ca30523db550c49ab88057ad599ffd0b42b15640fc39e3969e519e``
   * - ``hdm_pin_order.txt``
     - ``e1e728421714f54d14a9c01dc175803534325608a6e4d6757dce167358ed79e7``

The views of releases 1.0, 1.1 and the grade, rebuilt in the same run, equal
those of the release 1.2 record byte for byte, except the three
``hdm_nominal.spef`` files, whose header carries the date of extraction and
whose other lines are equal.
