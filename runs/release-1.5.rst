Release 1.5
===========

Release 1.5 of ``hdm``, the restart flag as a metal-only ECO of release 1.4,
is commit 4daff24. From a clean checkout of that commit in a folder of its
own, with ``build/`` empty and an empty ``HOME``, the release commands ran at
4 threads (``THREADS`` in ``tools/tools.mk``, so each sign-off run had ``-j
4``), with nothing else running on the machine. The run started at 05:27 UTC
on 27 December 2026 and took 160 min in all.

Commit 4daff24 differs from the first release commit, 1c0bf52, in two files
that no layout reads: CI's check of the free space under ``build/``, and the
time-out of release 1.1's formal control, 900 s in place of 300 s, as
release 1.3's copy of that control has. In the first release run (below)
the control timed out after 302 s under the load of four sign-off runs. In
this run it found its counterexample in 335 s, and release 1.3's copy found
its own in 417 s, so the old time-out would have failed it again.

``make -j4 signoff`` rebuilt all six layouts and ran the six sign-off runs
four at a time, each followed by its own checks and its hand-off views with
their damage checks, and it ran to its end with exit 0.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make -j4 signoff``
     - all six layouts rebuilt from the committed files, routed DEFs byte
       for byte as released (below); ``SIGNOFF PASS`` for all six; release
       1.0: own checks 4 passed, mutant proofs 5 of 5 as expected,
       ``handoff`` and ``handoff-damage`` PASS; release 1.1: own checks 10
       passed, its formal control's counterexample found in 335 s, 2 of 2
       runs as expected, ``eco-handoff`` PASS (abstract and pin order equal
       to release 1.0's); the grade: own checks 12 passed, proofs 2 of 2,
       views and damage PASS; release 1.3: own checks 10 passed, proofs and
       controls 11 of 11, views and damage PASS; release 1.4: own checks 11
       passed, ``spare-handoff`` PASS, damage PASS; release 1.5: own checks
       14 passed, ``metal-handoff`` PASS (abstract equal to release 1.4's and
       pin order equal to release 1.0's byte for byte), damage PASS
     - 114 min
   * - ``make metal-figures``
     - release 1.5's figures beside release 1.4's, equal to
       ``runs/metal-figures.txt`` but for the run name and the leakage lines
       that the committed copy adds
     - under a minute
   * - ``signoff run signoff/NAME.toml --release -j 4`` for ``hdm``,
       ``hdm-1.1`` and ``hdm-140``, then for ``hdm-1.3``, ``hdm-1.4`` and
       ``hdm-1.5``, three at a time
     - ``SIGNOFF PASS`` under the release bars for all six, the record within
       its bounds
     - 24 min, then 23 min

The verdict lines, in the order of the log:

.. code-block:: text

   $ make -j4 signoff
   SIGNOFF PASS hdm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   formal: 5 of 5 runs as expected
   own-checks: 4 passed, 0 failed
   SIGNOFF PASS hdm-1.3: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hdm-140: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hdm-1.1: 31 passed; not applicable: rebuilt, levels, faults
   grade-checks: 12 passed, 0 failed
   grade-handoff: PASS
   formal: arctan_narrow_rounding_bit PASS (counterexample as expected, phase_value_equal, step_value_equal at step 39, 335 s)
   formal: 2 of 2 runs as expected
   eco-checks: 10 passed, 0 failed
   eco-handoff: PASS
   power-handoff: PASS
   formal: power_arctan_narrow_rounding_bit PASS (counterexample as expected, phase_value_equal, step_value_equal at step 39, 417 s)
   formal: 11 of 11 runs as expected
   power-checks: 10 passed, 0 failed
   SIGNOFF PASS hdm-1.4: 31 passed; not applicable: rebuilt, levels, faults
   spare-checks: 11 passed, 0 failed
   spare-handoff: PASS
   SIGNOFF PASS hdm-1.5: 31 passed; not applicable: rebuilt, levels, faults
   metal-handoff: PASS
   metal-checks: 14 passed, 0 failed
   $ signoff run signoff/hdm.toml --release -j 4
   SIGNOFF PASS hdm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   $ signoff run signoff/hdm-1.1.toml --release -j 4
   SIGNOFF PASS hdm-1.1: 31 passed; not applicable: rebuilt, levels, faults
   $ signoff run signoff/hdm-140.toml --release -j 4
   SIGNOFF PASS hdm-140: 31 passed; not applicable: rebuilt, levels, faults
   $ signoff run signoff/hdm-1.3.toml --release -j 4
   SIGNOFF PASS hdm-1.3: 31 passed; not applicable: rebuilt, levels, faults
   $ signoff run signoff/hdm-1.4.toml --release -j 4
   SIGNOFF PASS hdm-1.4: 31 passed; not applicable: rebuilt, levels, faults
   $ signoff run signoff/hdm-1.5.toml --release -j 4
   SIGNOFF PASS hdm-1.5: 31 passed; not applicable: rebuilt, levels, faults

As for the earlier releases, the release bars leave out the kit's extra DRC
rules for a block of over 10,000 cells. The full runs of ``make signoff``
ran them, and they passed for all six. The density rules were run by none,
since the block has no fill. The project's one open row in ``tb/pending``
names release 1.4's missed skew aim, which release 1.5 keeps with its clock
tree, and the release bars passed with it.

Release 1.5's figures in these runs equal those of run Z1: 49.468 mW at the
workload (limit 49.5 mW), setup +0.361 ns, hold +0.077 ns at the fast
corner, 2,086 block cycles, 0 cells added, removed, resized or moved, 44
nets rerouted, nine masks changed, every base layer equal.

The routed DEFs after the run:

.. code-block:: text

   61dd737c88a3b0c44d8d4e712e1b037f  build/flow/route.def
   d9b49f0fb84a432ada21f73f2ee51d4c  build/eco/flow/route.def
   3299f2652c473e2d5335709c4b1750f3  build/grade/eco/route.def
   15051642fd4d0d61cce4106a2b8e0e53  build/power/eco/route.def
   294f7908b1d9eb353982e14e82d81255  build/spare/eco/route.def
   98cc626868e66186a8c30cdccef3e646  build/metal/eco/route.def

Views
-----

Every view of releases 1.0 to 1.3 (96 files, the intermediate
``hdm_nominal.spef`` aside, whose date line differs) equals that of release
1.4's release run byte for byte. Every view of releases 1.4 and 1.5 equals
that of the first release run of release 1.5, ``hdm_nominal.spef`` aside.
The SHA-256 of every view of releases 1.4 and 1.5 in ``build/``:

.. code-block:: text

   8d3ced999d71c7490c044ae75ceb6d7b845169ba8408a2e946d189ee4e59514f  spare/handoff/hdm.gds
   42e2b2008cf02e8d09e0b6f937d9090c3899d4f1118cc58bcb34db62b51109dd  spare/handoff/hdm.lef
   ffccc11196be762cd0cfbe1a2073ff4d643f4461883ef9973fe837fbf92d1c2f  spare/handoff/hdm.v
   4422ac23f9749f53aa2e4cd5f4e2b410936e74226298773ad4cd90f702624563  spare/handoff/hdm_fast.latency
   02b7d309c7c60a2b96a0865144cc2363094cb5ce9a95148292415d1166e6029f  spare/handoff/hdm_fast.lib
   3d5a98d0e35b636aafa9d5083085cf1bb750c6a30144187ba9e81519e59979a3  spare/handoff/hdm_fast.ports
   141f2662a57f2c9bb068496ae693a3282a7b8b43a0322dcea9694afb02f881c0  spare/handoff/hdm_fast.spef
   8ae7ee9313f81f415907ecb599a0df7927bc37f1f274ecad8edd3b7ef111ab80  spare/handoff/hdm_fast_views.sdc
   24f5f2e2d14f404887e0f04f42f9709b09130abe4ff9e77f6a10c8c32dce5a0b  spare/handoff/hdm_func.sdc
   ae5185b4c7aa9c123a7d855a49f245158ddb00d83365eff098148cced4ece191  spare/handoff/hdm_nominal.spef
   e1e728421714f54d14a9c01dc175803534325608a6e4d6757dce167358ed79e7  spare/handoff/hdm_pin_order.txt
   89841b7edc0ad226ab4f5803e386780fe573f60ecbc6334eebf92b731005dcaa  spare/handoff/hdm_shift.sdc
   5da766806947ed551364daeedffcab1159ac9b3f38456cb309641775460f670e  spare/handoff/hdm_shift_fast.latency
   af64a0b699b55491c183d8893258118e98ffe349d368ebdb1de47415adbc571a  spare/handoff/hdm_shift_fast.lib
   bdddb8ebca60be7ab9dec13b9dcb9ae9fe77893c1d5a175036a5f199ce4f7acd  spare/handoff/hdm_shift_fast.ports
   cb42121ff1925d15b8942a361e6ba2320494f626cab75107e7140995d5a05b09  spare/handoff/hdm_shift_fast_views.sdc
   d84be30b951179cf7c3c30df6f5e39e6757003453ff3ab5286c74a8fe1781559  spare/handoff/hdm_shift_slow.latency
   28d6289928c08c774ba4f585f0dcef2861f5ac03d44ca4e981be7d7f216fd1d0  spare/handoff/hdm_shift_slow.lib
   6a9207fa0e99bc1e4cc627ad26d7315fea1e97f000baf0c2f516f4428c61633b  spare/handoff/hdm_shift_slow.ports
   cb42121ff1925d15b8942a361e6ba2320494f626cab75107e7140995d5a05b09  spare/handoff/hdm_shift_slow_views.sdc
   d7200c52c0a48bfdfc52f04473c77f1920a64e7b720124921618f039eac219f4  spare/handoff/hdm_slow.latency
   2a32c369b9e948e1158819eef5323d5ea3d8f1b34ae5cc69eed42791ecf48a45  spare/handoff/hdm_slow.lib
   88384a7447abe611c10adddec2c47d26e43e4ac37eadf1e68108cfc44193a39a  spare/handoff/hdm_slow.ports
   dd20b9fc6c9d4c2036592fc0da2d43ad5b32669bcf8a57d9dd49b77c34c96d78  spare/handoff/hdm_slow.spef
   8ae7ee9313f81f415907ecb599a0df7927bc37f1f274ecad8edd3b7ef111ab80  spare/handoff/hdm_slow_views.sdc
   2a2f1e5dbafd8f5146c5dd2f519ecf4952a327c6c44d16ab755e633e6a28508d  metal/handoff/hdm.gds
   42e2b2008cf02e8d09e0b6f937d9090c3899d4f1118cc58bcb34db62b51109dd  metal/handoff/hdm.lef
   0a1d68c3eeb9c70b38ff0c5e7bc96f26a2171d1371caf5fc2d5b2744f9e68d75  metal/handoff/hdm.v
   efbd68210fc9798282b71978358f5c75c14b12937170e8738fc269ed0c32fe3e  metal/handoff/hdm_fast.latency
   bb238e67c12d056b8d5f6094d74c6115e480e726da5ceb06793c74a260cdece1  metal/handoff/hdm_fast.lib
   d046763eb16ac9bda0d4483bc023362bf7f110841783973d29ddf6a3a5b46812  metal/handoff/hdm_fast.ports
   5703ba635b20ca48f5f9cc745ae09aa2563123dd0635acefe160b7b82f03820e  metal/handoff/hdm_fast.spef
   8ae7ee9313f81f415907ecb599a0df7927bc37f1f274ecad8edd3b7ef111ab80  metal/handoff/hdm_fast_views.sdc
   947a2159b8c583fa2d44eae473916a9280b0d79a769a661cfcb6aa6101cf6598  metal/handoff/hdm_func.sdc
   c5f946a26153f1fca9a2a7f60f07d315064324fec94c77cc77a1a90d4f68053e  metal/handoff/hdm_nominal.spef
   e1e728421714f54d14a9c01dc175803534325608a6e4d6757dce167358ed79e7  metal/handoff/hdm_pin_order.txt
   7ac26a1a58fdfae4dfbca460740b0ce87f1bd70e0ede70396caf68a1adef4e10  metal/handoff/hdm_shift.sdc
   ea71a4b4afb5564934ca0c3989435ac5a0964e85099cee83ba7599457a6f127f  metal/handoff/hdm_shift_fast.latency
   3531b3d1b9d2328d9d28db16c6bf57ae5cfe0a367bd4533556875cf731f8616c  metal/handoff/hdm_shift_fast.lib
   98ee36f0aec0acfdd40b74adb9589f813498784e74b3b4fa26c07e5ee6386f26  metal/handoff/hdm_shift_fast.ports
   cb42121ff1925d15b8942a361e6ba2320494f626cab75107e7140995d5a05b09  metal/handoff/hdm_shift_fast_views.sdc
   a8243aa9673132ca066d7b935b5330ec91c9c9ebb9fb2a0b8f1f41f3d8de8f98  metal/handoff/hdm_shift_slow.latency
   295d4cadc0f8b7cdfcfd483d24f00cea1c61377755a1163d5b34011892a92b78  metal/handoff/hdm_shift_slow.lib
   9aa6e721430fd91aab76a5727eac083ab5499727bb71291e76906f844b7ff77d  metal/handoff/hdm_shift_slow.ports
   cb42121ff1925d15b8942a361e6ba2320494f626cab75107e7140995d5a05b09  metal/handoff/hdm_shift_slow_views.sdc
   7acad0ad92e8a8cf098d89a81d8d88ef5fac5973bb3aeee06b2ccb67f1d5978a  metal/handoff/hdm_slow.latency
   1a100046f0c1848a604f1fa1f4a01ad2f7cb6db0d287777f74f26db4d505fc09  metal/handoff/hdm_slow.lib
   57a40ecddba135d4d326d33ae002469fd0a821fdbbe6104ea70278b5a195a7b1  metal/handoff/hdm_slow.ports
   3718c2aa53c288dfbe7ef6fa9861768e51e1088ec97949bf0bbd8672c17d009e  metal/handoff/hdm_slow.spef
   8ae7ee9313f81f415907ecb599a0df7927bc37f1f274ecad8edd3b7ef111ab80  metal/handoff/hdm_slow_views.sdc

First release run, at commit 1c0bf52
------------------------------------

The first release run took commit 1c0bf52 from a clean checkout, alone on
the machine, at 4 threads, from 01:29 UTC on 27 December 2026. During the
DRC of the first four sign-off runs the machine's available memory fell to
0.36 GB of 47 GB, and no process was stopped. Release 1.1's formal control
(``make eco-formal``), which then had to find its counterexample within
300 s, timed out after 302 s, where earlier runs had found it in 205 to
260 s. ``make`` then started no further target of release 1.1, so
``eco-handoff`` did not run, and ``make`` ended with exit 2 after 118 min,
once the other five configurations had passed everything. ``signoff run``
with ``--release`` passed on all six (24 min, then 24 min), and ``make
eco-checks eco-handoff``, run again alone in the same checkout, passed, the
control in 243 s (7 min). The routed DEFs were those above. The whole run
took 173 min.

Releases 1.0, 1.2 and 1.3 rebuilt their views with the mended view
generator byte for byte as the working build holds them, which the
generator before the mend wrote, ``hdm_nominal.spef`` aside (an intermediate
extraction whose date line differs). Release 1.1's views, built by the run
of ``make eco-checks eco-handoff``, are likewise equal.
Of release 1.4's views, only ``hdm_shift_slow.latency`` and
``hdm_shift_fast.latency`` differ from those recorded for release 1.4, with
the ``capture_clock`` line of ``fabric_rst_n`` (besides the intermediate
``hdm_nominal.spef``). Release 1.5's views equal those of the working build
of run Z1, ``hdm_nominal.spef`` aside.

Its verdict lines:

.. code-block:: text

   $ make -j4 signoff
   SIGNOFF PASS hdm-140: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hdm-1.3: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hdm-1.1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hdm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   grade-checks: 12 passed, 0 failed
   own-checks: 4 passed, 0 failed
   formal: arctan_narrow_rounding_bit FAIL (control reported TIMEOUT, expected FAIL, 302 s)
   make[1]: *** [Makefile:222: eco-formal] Error 1
   make: *** [Makefile:253: signoff-1.1] Error 2
   power-checks: 10 passed, 0 failed
   SIGNOFF PASS hdm-1.4: 31 passed; not applicable: rebuilt, levels, faults
   spare-checks: 11 passed, 0 failed
   spare-handoff: PASS
   SIGNOFF PASS hdm-1.5: 31 passed; not applicable: rebuilt, levels, faults
   metal-checks: 14 passed, 0 failed
   metal-handoff: PASS
   $ signoff run signoff/hdm.toml --release -j 4
   SIGNOFF PASS hdm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   $ signoff run signoff/hdm-1.1.toml --release -j 4
   SIGNOFF PASS hdm-1.1: 31 passed; not applicable: rebuilt, levels, faults
   $ signoff run signoff/hdm-140.toml --release -j 4
   SIGNOFF PASS hdm-140: 31 passed; not applicable: rebuilt, levels, faults
   $ signoff run signoff/hdm-1.3.toml --release -j 4
   SIGNOFF PASS hdm-1.3: 31 passed; not applicable: rebuilt, levels, faults
   $ signoff run signoff/hdm-1.4.toml --release -j 4
   SIGNOFF PASS hdm-1.4: 31 passed; not applicable: rebuilt, levels, faults
   $ signoff run signoff/hdm-1.5.toml --release -j 4
   SIGNOFF PASS hdm-1.5: 31 passed; not applicable: rebuilt, levels, faults
   $ make eco-checks eco-handoff
   formal: arctan_narrow_rounding_bit PASS (counterexample as expected, phase_value_equal, step_value_equal at step 39, 243 s)
   eco-checks: 10 passed, 0 failed
   eco-handoff: PASS
