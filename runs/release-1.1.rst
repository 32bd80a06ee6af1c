Release 1.1
===========

Release 1.1 of ``hdm`` is commit 9e58a33. From a clean checkout of that
commit, with ``build/`` empty and an empty ``HOME``, the release commands ran
at 4 threads (``THREADS`` in ``tools/tools.mk``, so each sign-off run had
``-j 4``). ``make -j2 signoff`` built and signed off both releases side by
side, and the two ``--release`` runs also ran side by side. The run started
at 05:17 UTC on 26 December 2026 and took 68 min 24 s in all.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make -j2 signoff``
     - both layouts rebuilt from the RTL and the patches; release 1.0:
       ``SIGNOFF PASS`` (30 checks), own checks 4 passed, mutant proofs 5 of 5
       as expected, timing paths PASS; release 1.1: ``SIGNOFF PASS`` (31
       checks, the frozen table, the goals and the record within its bounds),
       own checks of release 1.1 10 passed, proofs 2 of 2 as expected; the
       kit's extra DRC rules run for both
     - 44 min 49 s
   * - ``make handoff eco-handoff``
     - ``handoff: PASS``, ``check_lef: PASS``, ``check_liberty: PASS`` for
       each release, and release 1.1's abstract and pin order equal release
       1.0's
     - 1 min 41 s
   * - ``signoff run signoff/hdm.toml --release -j 4`` and
       ``signoff run signoff/hdm-1.1.toml --release -j 4``
     - ``SIGNOFF PASS`` under the release bars for both, nothing open, the
       record within its bounds
     - 21 min 54 s

The verdict lines:

.. code-block:: text

   $ make -j2 signoff
   SIGNOFF PASS hdm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hdm-1.1: 31 passed; not applicable: rebuilt, levels, faults
   own-checks: 4 passed, 0 failed
   formal: 5 of 5 runs as expected
   eco-checks: 10 passed, 0 failed
   signoff: releases 1.0 and 1.1 passed
   $ make handoff eco-handoff
   handoff: PASS
   check_lef: PASS
   check_liberty: PASS
   eco-handoff: hdm.lef equals release 1.0's
   eco-handoff: hdm_pin_order.txt equals release 1.0's
   eco-handoff: PASS
   $ signoff run signoff/hdm.toml --release -j 4
   SIGNOFF PASS hdm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   $ signoff run signoff/hdm-1.1.toml --release -j 4
   note: placement: frozen.except allows 183 changes
   note: not a full proof: 419 of 22109 compare points rest on 20000 random cycles
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS hdm-1.1: 31 passed; not applicable: rebuilt, levels, faults

As for release 1.0, the release bars leave out the kit's extra DRC rules for a
block of over 10,000 cells; the full runs of ``make signoff`` ran them, and
they passed. The density rules were run by neither, since the block has no
fill. At a release the extra bench does not count, so coverage (100% of lines
and branches) and mutants (28 of 30, 19 of 20 in control logic) stand on the
main bench alone, and the directed ``arctan`` case is held by the own check
``make eco-arctan-gates`` and by the runs of ``make signoff``.

Figures
-------

The routed DEFs equal those of the README's runs byte for byte: release 1.0
is run S5 (MD5 61dd737c88a3b0c44d8d4e712e1b037f), and release 1.1 is run E2
(MD5 d9b49f0fb84a432ada21f73f2ee51d4c). Every figure of the release run
equals the README's.

.. list-table::
   :header-rows: 1

   * - Figure
     - README, release 1.1 (E2)
     - Release run, release 1.1
   * - setup slack, slow corner
     - +0.194 ns
     - +0.194 ns
   * - hold slack, fast corner
     - +0.065 ns
     - +0.065 ns
   * - block processing time
     - 2,086 cycles
     - 2,086 cycles
   * - die area
     - 3,733,681 um2
     - 3,733,681 um2
   * - cell area after routing
     - 771,488 um2
     - 771,488 um2
   * - cells added, removed, resized, moved; nets rerouted
     - 811, 158, 0, 25; 1,515
     - 811, 158, 0, 25; 1,515
   * - power at the workload, typical corner
     - 70.4 mW
     - 70.4 mW
   * - static IR drop
     - 0.146%
     - 0.146%
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - arctangent error, worst and RMS
     - 3.76 LSB, 1.28 LSB
     - 3.76 LSB, 1.28 LSB

Release 1.0's figures in the same run equal its own release record (setup
+0.952 ns, hold +0.086 ns, 763,768 um2, 70.1 mW).

Views
-----

``make eco-handoff`` wrote release 1.1's views into ``build/eco/handoff/``,
and ``make handoff`` release 1.0's into ``build/handoff/``. SHA-256:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.1
     - Release 1.0, rebuilt at this commit
   * - ``hdm.gds``
     - ``991f35edc5cc60913fda50644eb9539f3e386c85333a784db9f568bf95685551``
     - ``33990f3b8bb316da11f55d426ae8023360225c959d9a0e16badd4a9b8678d2df``
   * - ``hdm.lef``
     - ``75caa5c28b1d0c7a2dc1b5c72eee5e54f08e3d88c6dd754bb2d58731fdbf364e``
     - ``75caa5c28b1d0c7a2dc1b5c72eee5e54f08e3d88c6dd754bb2d58731fdbf364e``
   * - ``hdm.v``
     - ``79ebfe14c2cd8f5234d79ea33356b1e9dd2a0893d16c69ee72e5d1da441923cc``
     - ``cdf3929ea326e1a229b36a81ef8c25854994b6b66cdc70b7dcc82b50052b79c0``
   * - ``hdm_slow.lib``
     - ``9369c7149b7e4e9af766a233be93d12e5382b5d6cd7cc609167fa38b660f32a6``
     - ``cccd4e51bff9739ee051516d99890af4d96ce08fbc51bd4acee9329549a446a1``
   * - ``hdm_fast.lib``
     - ``a033ad7d2b4e7e1cf831ab097786e23a04ca41a09f106364d23384b21cb26163``
     - ``2f8f83a1375ccab0a8cac5952cadd4ceac97fc7c15a99677be14cc516947e3c7``
   * - ``hdm_shift_slow.lib``
     - ``c5c1f8fbc515ca0286749553f703e3c17bbe61422e43296c45160bd962e0eb4e``
     - ``08122dd07f3f223d235daec20fc1365a186256c7f916bbeaccc94d459028a2bf``
   * - ``hdm_shift_fast.lib``
     - ``991f0161e550083c5e9e2bc333008fd4bdb145aaaf31b96a3ef040fc019d9486``
     - ``b1b3256d97fed82d3aae923f1405a9ffd0398929286d53ec67939d8b04886ef6``
   * - ``hdm_slow.latency``
     - ``8c223fa6a8aefb2d0b0c48b1c663429a4e3392f837c6b50a9473067981c63fbb``
     - ``7e81b8168f53f2b21e421d87f883c5b39c4789c9267e00b847d8c14ccaee45ea``
   * - ``hdm_fast.latency``
     - ``c33c6e88aa241fba8ffbd8dd48466d2c43db8cc1258a6f95ccd6fe4ac8c2d28b``
     - ``2fd322e88c18e4327d0c47e6ff5ead8037f93b50be8bb607b3cb71d60167f77b``
   * - ``hdm_shift_slow.latency``
     - ``a7178142200c7276ae372891a743458403cc2f449963306944626b3c5a1a14a2``
     - ``edfb418f9776ab40d0ae4e9cfbc50f92274efe15d92f2aebee9939231d5b2db1``
   * - ``hdm_shift_fast.latency``
     - ``ccadec9aa1a51dfcb2be00f9716def0df40734ff7c08c6de8568a679b826f275``
     - ``036ea9121fce847dc3671097676690a97b02508b2fd4e64a09f4c13973475818``
   * - ``hdm_slow.spef``
     - ``06cd2f69582844a9ffd92e7bb4109608be421ccf9a413153c0a7fca3ba8170e8``
     - ``c9218a57b36462e7292731bb9c3dd196ad4a47474513c7a1ec6d8c2f589c29e0``
   * - ``hdm_fast.spef``
     - ``05c3bd2de6e3d1ccacbfa07c0b3fb5c528d11312d4bc8120154963b029d3e5ad``
     - ``a6884c4299599593bdd075d84eb0100add5a78062c03cae920203ab5e7a966d4``
   * - ``hdm_func.sdc``
     - ``21c45eef2554126907553d1db26930077cc1a56fbaf5e89138679251103ff800``
     - ``695af811cc8504a3cf6f9eb7475b93a5a60a098a025fe9b558188d81c77c4136``
   * - ``hdm_shift.sdc``
     - ``17949b080348887134e77d6891ffd4932d6864768510f441785be5734ae0cf3d``
     - ``5868e20b56457285baa3a419c69967c7278ec16c2a403fc31a336cc78b665d8c``
   * - ``hdm_pin_order.txt``
     - ``e1e728421714f54d14a9c01dc175803534325608a6e4d6757dce167358ed79e7``
     - ``e1e728421714f54d14a9c01dc175803534325608a6e4d6757dce167358ed79e7``

Release 1.1's abstract and pin order equal release 1.0's. Release 1.0's
views rebuilt at this commit equal those of its own release record, except
the pin order, whose header no longer names the DEF it was made from, so
that both releases write the same bytes; its pin lines are unchanged. An
integrator who takes release 1.1 replaces the GDS, the netlist, the four
Liberty views with their latency files, the SPEF and the SDC, and keeps the
abstract and the pin order (integration notes, section Views).

What stays open
---------------

Nothing is open on the sign-off list of either release, and
``signoff/pending`` does not exist. The known gaps, which no check of the
release covers, are listed with their figures in the integration notes and
in ``doc/verification.rst``.
