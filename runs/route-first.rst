First routed layout
===================

The placed design of P1 was taken through the clock tree, routing and the GDS
merge (``make gds``, commit c0a4480), and the sign-off command ran on it once
in full. The physical checks passed, and nine checks failed.

Clock tree and routing
----------------------

The SRAM clock pins lead their interface registers by 0.92 to 0.94 ns at the
slow corner and 0.39 to 0.42 ns at the fast corner. Register clock skew is
0.176 ns and clock slew 86 ps.

The first global route overflowed, and the route stage stopped twice on its
own overflow check. Metal1 to Metal3 were then each given more free capacity,
and both global routes ended with no overflow. The router left 0 violations
after 161 antenna jumpers and 2 diodes. The SRAM inputs got 1,192 diodes at the
macro edges, because the SRAM's LEF has no antenna data.

A timing-only sign-off run on the first routed layout failed ``electrical`` on
the raw-trace bus. Extraction gives those wires about twice the capacitance of
the placement estimate, because the bus runs side by side for 1.8 mm. The clock
tree stage now buffers every wire over 1 mm before timing repair.

.. list-table::
   :header-rows: 1

   * - Slow corner
     - first routed layout
     - this layout
   * - worst load
     - 395.6 fF, ``raw_pipe.stage1_data``
     - 248.3 fF
   * - capacitance limit
     - 300 fF
     - 300 fF

Timing, TNS 0 in every row:

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
   * - after the clock tree, placement estimate
     - +1.369
     - +0.172
     - +2.951
     - +0.100
   * - after routing, flow extraction at nominal RC
     - +0.938
     - +0.258
     - +2.865
     - +0.088
   * - sign-off, RC at the corners
     - +0.843
     - +0.319
     - +2.875
     - +0.128

Sign-off
--------

::

    SIGNOFF FAIL hdm (not signed off): 21 passed; failed: gatesim, equiv, rtl,
    structure, crossings, power, ir, parasitics, record

    ERROR gatesim      12 of 13 items passed (final/build)
            error run: yosys exited with 1: layout/final.v:188266: ERROR:
            Cannot add cell `\scan_en_buffer_0_1' because a signal with the
            same name was already created at layout/final.v:41955.7-41955.25!
    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 840 of 44214 loaded nets have no or partial
            parasitics (unrouted or open?): scan_en_buffer_0_1, ...

DRC, LVS, routing, antenna, slack, clocks, electrical, sdc, constrained,
placement, macros, grid, coverage and mutants passed.

Eight of the nine failures had one cause. The shift-enable tree gave each of
its 842 buffers and the net that it drives the same name, which the final
netlist reader refuses, so equivalence, structure, crossings, power, IR drop
and the gate-level runs of the final netlist could not start, and the
extraction listed the branch nets without parasitics. The branch nets now have
names of their own (``scan_en_branch_L_N``). The ninth, ``record``, needs a run
with ``--record``.

The project's reset simulation also failed on this layout. Chain 6 ended on a
FIFO word flop without a reset, so ``scan_out[6]`` was unknown after reset in
functional mode. The stitcher now ends every chain on a flop with a reset.

Not checked on this layout: the kit's extra DRC rules, metal density and the
stricter antenna deck at the SRAM edges.
