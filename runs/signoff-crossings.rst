Crossings and the first pass
============================

With the scan-enable nets renamed and every chain ending on a flop with a
reset (commit 6a9f77e), the layout was rebuilt from the floorplan and the
sign-off command ran in full again. It failed two checks:

::

    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 560 crossings with no [[crossing]] entry:
            core_reset_sync.stage[1] (core_clk) to
            framer.fifo.write_reset_sync.stage[0] (fabric_clk), core_rst_n
            (asynchronous) to core_reset_sync.stage[1] (core_clk), ...
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for hdm

Every one of the 560 crossings is a structure that the specification plans:
the Gray-coded FIFO pointers through three-stage synchronizers, the two reset
pins into their own synchronizers, each domain's reset into the other side's
FIFO clear, and the FIFO words read under the synchronized write pointer. They
are now listed in the sign-off configuration with these reasons. The
crossings check then passed alone (7 of 7 items), and the full run with
``--record`` gave ``SIGNOFF PASS`` (``signoff-pass.txt``).

.. list-table::
   :header-rows: 1

   * - Check
     - before
     - after
   * - crossings
     - 1 of 2, 560 unlisted
     - 7 of 7
   * - record
     - no row
     - written by ``--record``
   * - verdict
     - SIGNOFF FAIL, 28 passed
     - SIGNOFF PASS, 29 passed

The crossings check judges structure only. Gray coding, pulse widths and the
stability of the FIFO words are left to the testbench, whose reset-length run
sweeps both resets over a transfer between the clocks but cannot show a fault
that needs real synchronizer delays.
