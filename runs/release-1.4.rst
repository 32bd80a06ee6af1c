Release 1.4
===========

Release 1.4 of ``hdm``, the ECO-ready 120 MHz block, is commit 9918f81. From
a clean checkout of that commit in a folder of its own, with ``build/`` empty
and an empty ``HOME``, the release commands ran at 4 threads (``THREADS`` in
``tools/tools.mk``, so each sign-off run had ``-j 4``). The run started at
20:05 UTC on 26 December 2026.

``make -j4 signoff`` first built all five layouts and signed off three
configurations side by side. A run of the project's CI on another clone
shared the machine with it, and the kernel's out-of-memory killer stopped
the sign-off of release 1.1, so ``make`` started no sign-off of release 1.4.
The remaining commands then ran in the same checkout, four sign-off runs at a
time. A first attempt ran ``make signoff-1.1`` and ``make signoff-1.4`` as
two ``make`` calls side by side, and the one of release 1.1 stopped at once
on a content stamp that both rewrote. ``make signoff-1.1`` ran again alone.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make -j4 signoff``
     - all five layouts rebuilt from the RTL, the patches and the files of
       ``grade/rtl``, ``power/rtl`` and ``spare/rtl``, routed DEFs byte for
       byte as released; release 1.0: ``SIGNOFF PASS`` (30 checks), own
       checks 4 passed, mutant proofs 5 of 5 as expected; the grade:
       ``SIGNOFF PASS`` (31 checks), own checks 12 passed; release 1.3:
       ``SIGNOFF PASS`` (31 checks), own checks 10 passed, proofs and
       controls 11 of 11 as expected; release 1.1 stopped by the
       out-of-memory killer
     - 60 min
   * - ``make signoff-1.4``
     - ``SIGNOFF PASS`` (31 checks, the frozen table, the power goal and the
       record within its bounds), own checks 11 passed
     - 45 min
   * - ``make signoff-1.1``, alone
     - ``SIGNOFF PASS`` (31 checks); its own checks (``eco-checks``) were
       still running when this record was written, and ``eco-handoff`` was
       not run again, so release 1.1's views were not checked in this run
     - 46 min for the sign-off
   * - ``make handoff grade-handoff power-handoff``
     - ``handoff: PASS``, ``grade-handoff: PASS``, ``power-handoff: PASS``
     - 3 min 7 s
   * - ``make eco-handoff spare-handoff``
     - not run to its end: ``eco-handoff`` stopped because release 1.1's
       sign-off folder had no report yet; ``make spare-handoff``, run after
       it, built every view, ``check_lef: PASS`` (pin order equal to release
       1.0's byte for byte, abstract equal but for 2,428 antenna lines in 386
       pins) and ``check_liberty: FAIL`` on the open item of
       ``fabric_rst_n`` in shift mode, as in the working build
     - 54 s, then 2 min
   * - ``signoff run signoff/hdm.toml --release -j 4``, and the same for
       ``hdm-1.1``, ``hdm-140``, ``hdm-1.3`` and ``hdm-1.4``
     - ``SIGNOFF PASS`` under the release bars for all five, the record within
       its bounds; those of ``hdm`` and ``hdm-1.3`` ran beside the sign-off
       runs of releases 1.1 and 1.4, the other three after them
     - 22 min and 26 min

The verdict lines:

.. code-block:: text

   $ make -j4 signoff
   SIGNOFF PASS hdm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own-checks: 4 passed, 0 failed
   SIGNOFF PASS hdm-1.3: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hdm-140: 31 passed; not applicable: rebuilt, levels, faults
   grade-checks: 12 passed, 0 failed
   make: *** [Makefile:245: signoff-1.1] Error 137
   $ make signoff-1.1
   SIGNOFF PASS hdm-1.1: 31 passed; not applicable: rebuilt, levels, faults
   $ make signoff-1.4
   SIGNOFF PASS hdm-1.4: 31 passed; not applicable: rebuilt, levels, faults
   spare-checks: 11 passed, 0 failed
   $ signoff run signoff/hdm.toml --release -j 4
   SIGNOFF PASS hdm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   $ signoff run signoff/hdm-1.1.toml --release -j 4
   SIGNOFF PASS hdm-1.1: 31 passed; not applicable: rebuilt, levels, faults
   $ signoff run signoff/hdm-140.toml --release -j 4
   SIGNOFF PASS hdm-140: 31 passed; not applicable: rebuilt, levels, faults
   $ signoff run signoff/hdm-1.3.toml --release -j 4
   SIGNOFF PASS hdm-1.3: 31 passed; not applicable: rebuilt, levels, faults
   $ signoff run signoff/hdm-1.4.toml --release -j 4
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS hdm-1.4: 31 passed; not applicable: rebuilt, levels, faults

As for the earlier releases, the release bars leave out the kit's extra DRC
rules for a block of over 10,000 cells. The full runs of ``make signoff``
ran them, and they passed. The density rules were run by none, since the
block has no fill. The project's two open rows in ``tb/pending`` name release
1.4's missed skew aim and the shift views' optimism on ``fabric_rst_n`` under
keys of its own, and the release bars passed with them.

The routed DEFs after the run:

.. code-block:: text

   61dd737c88a3b0c44d8d4e712e1b037f  build/flow/route.def
   d9b49f0fb84a432ada21f73f2ee51d4c  build/eco/flow/route.def
   3299f2652c473e2d5335709c4b1750f3  build/grade/eco/route.def
   15051642fd4d0d61cce4106a2b8e0e53  build/power/eco/route.def
   294f7908b1d9eb353982e14e82d81255  build/spare/eco/route.def

The SHA-256 of every view of release 1.4 in ``build/spare/handoff/``:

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
   eb74cf50435ddd859b81b5ca10bec15d2abb7a07de78945aeb0fb6a8b7e555c3  spare/handoff/hdm_nominal.spef
   e1e728421714f54d14a9c01dc175803534325608a6e4d6757dce167358ed79e7  spare/handoff/hdm_pin_order.txt
   89841b7edc0ad226ab4f5803e386780fe573f60ecbc6334eebf92b731005dcaa  spare/handoff/hdm_shift.sdc
   bdffb1e75d28fa4e69061e8bbd22be53ac1f8a36b6c2c0f1ba1afe6c60fe113a  spare/handoff/hdm_shift_fast.latency
   af64a0b699b55491c183d8893258118e98ffe349d368ebdb1de47415adbc571a  spare/handoff/hdm_shift_fast.lib
   bdddb8ebca60be7ab9dec13b9dcb9ae9fe77893c1d5a175036a5f199ce4f7acd  spare/handoff/hdm_shift_fast.ports
   cb42121ff1925d15b8942a361e6ba2320494f626cab75107e7140995d5a05b09  spare/handoff/hdm_shift_fast_views.sdc
   17735c32a7a4b6210fea7b2be7bd3a21f1cc587d29d94c11b67956947c49f9b5  spare/handoff/hdm_shift_slow.latency
   28d6289928c08c774ba4f585f0dcef2861f5ac03d44ca4e981be7d7f216fd1d0  spare/handoff/hdm_shift_slow.lib
   6a9207fa0e99bc1e4cc627ad26d7315fea1e97f000baf0c2f516f4428c61633b  spare/handoff/hdm_shift_slow.ports
   cb42121ff1925d15b8942a361e6ba2320494f626cab75107e7140995d5a05b09  spare/handoff/hdm_shift_slow_views.sdc
   d7200c52c0a48bfdfc52f04473c77f1920a64e7b720124921618f039eac219f4  spare/handoff/hdm_slow.latency
   2a32c369b9e948e1158819eef5323d5ea3d8f1b34ae5cc69eed42791ecf48a45  spare/handoff/hdm_slow.lib
   88384a7447abe611c10adddec2c47d26e43e4ac37eadf1e68108cfc44193a39a  spare/handoff/hdm_slow.ports
   dd20b9fc6c9d4c2036592fc0da2d43ad5b32669bcf8a57d9dd49b77c34c96d78  spare/handoff/hdm_slow.spef
   8ae7ee9313f81f415907ecb599a0df7927bc37f1f274ecad8edd3b7ef111ab80  spare/handoff/hdm_slow_views.sdc

The views equal those of the working build byte for byte, except
``hdm_nominal.spef``.
