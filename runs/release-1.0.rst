Release 1.0
===========

Release 1.0 of ``hdm`` is commit ccd8404. From a clean checkout of that
commit, with ``build/`` empty and an empty ``HOME``, the three commands of the
release ran one after another at 4 threads (``THREADS`` in ``tools/tools.mk``,
so the sign-off command ran with ``-j 4``). The run started at 01:18 UTC on
26 December 2026 and took 52 min 36 s in all.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make signoff``
     - the layout rebuilt from the RTL, ``SIGNOFF PASS`` (30 checks, the
       record within its bounds, the kit's extra DRC rules run), own checks 4
       passed, mutant proofs 5 of 5 as expected, timing paths PASS
     - 36 min 22 s
   * - ``make handoff``
     - ``handoff: PASS``, ``check_lef: PASS``, ``check_liberty: PASS``
     - 44 s
   * - ``signoff run signoff/hdm.toml --release -j 4``
     - ``SIGNOFF PASS`` under the release bars (30 checks, nothing open,
       the record within its bounds)
     - 15 min 30 s

The verdict lines:

.. code-block:: text

   $ make signoff
   SIGNOFF PASS hdm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own-checks: 4 passed, 0 failed
   formal: 5 of 5 runs as expected
   timing paths: PASS
   $ make handoff
   handoff: PASS
   check_lef: PASS
   check_liberty: PASS
   $ signoff run signoff/hdm.toml --release -j 4
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS hdm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars leave out the kit's extra DRC rules for a block of over
10,000 cells. The full run of ``make signoff`` in the same release ran them,
and they passed. The density rules were run by neither, since the block has
no fill.

Figures
-------

The routed DEF equals that of run S5 byte for byte (MD5
61dd737c88a3b0c44d8d4e712e1b037f), and every figure of the release run
equals the README's (S5).

.. list-table::
   :header-rows: 1

   * - Figure
     - README (S5)
     - Release
   * - setup slack, slow corner
     - +0.952 ns
     - +0.952 ns
   * - hold slack, fast corner
     - +0.086 ns
     - +0.086 ns
   * - block processing time
     - 2,086 cycles
     - 2,086 cycles
   * - die area
     - 3,733,681 um2
     - 3,733,681 um2
   * - cell area after routing
     - 763,768 um2
     - 763,768 um2
   * - power at the workload, typical corner
     - 70.1 mW
     - 70.1 mW
   * - static IR drop
     - 0.146%
     - 0.146%
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

Views
-----

``make handoff`` wrote these views into ``build/handoff/``. A rebuild of the
same commit gives the same bytes: the views built in the working tree from the
same files have the same checksums. SHA-256:

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256
   * - ``hdm.gds``
     - ``33990f3b8bb316da11f55d426ae8023360225c959d9a0e16badd4a9b8678d2df``
   * - ``hdm.lef``
     - ``75caa5c28b1d0c7a2dc1b5c72eee5e54f08e3d88c6dd754bb2d58731fdbf364e``
   * - ``hdm.v``
     - ``cdf3929ea326e1a229b36a81ef8c25854994b6b66cdc70b7dcc82b50052b79c0``
   * - ``hdm_slow.lib``
     - ``cccd4e51bff9739ee051516d99890af4d96ce08fbc51bd4acee9329549a446a1``
   * - ``hdm_fast.lib``
     - ``2f8f83a1375ccab0a8cac5952cadd4ceac97fc7c15a99677be14cc516947e3c7``
   * - ``hdm_shift_slow.lib``
     - ``08122dd07f3f223d235daec20fc1365a186256c7f916bbeaccc94d459028a2bf``
   * - ``hdm_shift_fast.lib``
     - ``b1b3256d97fed82d3aae923f1405a9ffd0398929286d53ec67939d8b04886ef6``
   * - ``hdm_slow.latency``
     - ``7e81b8168f53f2b21e421d87f883c5b39c4789c9267e00b847d8c14ccaee45ea``
   * - ``hdm_fast.latency``
     - ``2fd322e88c18e4327d0c47e6ff5ead8037f93b50be8bb607b3cb71d60167f77b``
   * - ``hdm_shift_slow.latency``
     - ``edfb418f9776ab40d0ae4e9cfbc50f92274efe15d92f2aebee9939231d5b2db1``
   * - ``hdm_shift_fast.latency``
     - ``036ea9121fce847dc3671097676690a97b02508b2fd4e64a09f4c13973475818``
   * - ``hdm_slow.spef``
     - ``c9218a57b36462e7292731bb9c3dd196ad4a47474513c7a1ec6d8c2f589c29e0``
   * - ``hdm_fast.spef``
     - ``a6884c4299599593bdd075d84eb0100add5a78062c03cae920203ab5e7a966d4``
   * - ``hdm_func.sdc``
     - ``695af811cc8504a3cf6f9eb7475b93a5a60a098a025fe9b558188d81c77c4136``
   * - ``hdm_shift.sdc``
     - ``5868e20b56457285baa3a419c69967c7278ec16c2a403fc31a336cc78b665d8c``
   * - ``hdm_pin_order.txt``
     - ``ff01eaecfa08c7dfb884cc0406a50864c827a7f3b9eecd0b0a60955e22ebcdcf``

What stays open
---------------

Nothing is open on the sign-off list, and ``signoff/pending`` does not exist.
The known gaps, which no check of the release covers, are listed with their
figures in the integration notes and in ``doc/verification.rst``.
