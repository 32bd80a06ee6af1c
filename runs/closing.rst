Closing run S5
==============

Run S5 is the full sign-off of the layout that ``make gds`` builds at commit
efb952f, the same routed DEF as runs S2 to S4. It judges the frozen outline
as a goal (die area at most 3,740,000 um2) and runs the kit's extra DRC rules.
It gave ``SIGNOFF PASS`` with 29 checks and both goals passed, in 28 min 13 s
at 8 cores, and its figures are in ``runs/signoff.csv`` (console excerpt in
``signoff-closing.txt``).

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS hdm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Cell Liberty
------------

Up to run S4, sign-off timed the cells with the flow platform's copy of the
kit's Liberty, revision 0.1.3, while synthesis, layout and the hand-off views
read the kit's own files, revision 0.1.4, whose cells are 2 to 5% slower on
the worst path. The sign-off configuration now names the kit's files for every
corner, so the block is signed off on the views that it was built with. The
layout did not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - S4 (revision 0.1.3)
     - S5 (revision 0.1.4)
   * - setup, func, slow
     - +1.050 ns
     - +0.952 ns
   * - setup, func, fast
     - +2.919 ns
     - +2.892 ns
   * - hold, func, slow
     - +0.302 ns
     - +0.232 ns
   * - hold, func, fast
     - +0.125 ns
     - +0.086 ns
   * - setup, shift, slow
     - +5.650 ns
     - +5.625 ns
   * - power at the workload, typical
     - 69.17 mW
     - 70.08 mW
   * - static IR drop
     - 0.144%
     - 0.146%

Stall
-----

``make timing-paths`` times the routed layout with sign-off's parasitics of
run S5 and the kit's Liberty. The full table is ``closing-stall.rst``
(generated). The 14 stall copies have these worst figures, setup at the slow
corner and hold at the fast corner, in functional mode.

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst setup
     - Worst hold
   * - into a copy
     - 3.058 ns (trace store, lane 0, bank 1)
     - 0.364 ns (state store, lane 1)
   * - copy to its clock-gate enable
     - 5.725 ns (lane 0)
     - 0.355 ns (framer)
   * - copy to its SRAM's ``A_MEN``
     - 3.138 ns (trace store, lane 1, bank 0)
     - 0.394 ns (state store, lane 1, row 0)

Each copy drives 2 to 4 loads with no buffer in between (one copy has a hold
buffer on its scan branch), on 44 to 1,012 um of routed wire, and exactly one
clock gate, behind which stand 74 to 1,247 registers, 5,315 in all. The eight
SRAM copies reach their ``A_MEN`` and ``A_REN`` through logic. No stall path is
within 0.3 ns of the block's worst path. The closest, into the copy of trace
bank 1 of lane 0 (3.058 ns), is set by the condition logic, which two
``sg13g2_buf_1`` stages carry across the die (1.67 ns) after a
``sg13g2_nor4_1`` (0.71 ns). Wires take 0.085 ns of it.

Worst paths
-----------

``closing-paths.rst`` (generated) lists the five worst setup paths at the slow
corner and the five worst hold paths at the fast corner for each clock in each
mode, with depth and the split of the period into cells, wires, skew,
uncertainty and the register's own setup or hold. The worst of each group:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst path
     - Slack
     - Split
   * - ``core_clk`` setup, func
     - ``in_tvalid`` to ``ingest.discarded_beats[14]``, depth 10 + 5
     - 0.939 ns
     - input budget 3.331, cells 3.202, wires 0.076, skew -0.196, setup 0.339
   * - ``fabric_clk`` setup, func
     - ``out_tready`` to ``framer.out_tdata[12]``, depth 4 + 5
     - 3.329 ns
     - input budget 4.515, cells 1.392, wires 0.030, skew -0.085, setup 0.348
   * - ``core_clk`` hold, func
     - scan hop into ``lanes[1].lane_unit.handoff_quadrature[7]``
     - 0.086 ns
     - cells 0.158, skew 0.136, hold -0.097
   * - ``fabric_clk`` hold, func
     - scan hop between the FIFO's reset synchronizer stages
     - 0.124 ns
     - cells 0.129, skew 0.067, hold -0.094
   * - ``core_clk`` setup, shift
     - FIFO read pointer into its synchronizer, 8.333 ns bound
     - 7.346 ns
     - cells 0.567, setup 0.414
   * - ``fabric_clk`` setup, shift
     - FIFO word into ``framer.out_tdata[3]``, 8.333 ns bound
     - 5.625 ns
     - cells 2.319, wires 0.013, setup 0.377

The shift mode's hold paths are the functional ones. Its worst setup paths are
the crossing bounds, which do not follow the 40 ns shift period.

The report's worst setup, 0.939 ns, is 13 ps below sign-off's 0.952 ns. Both
take the port budgets from the register nearest the mean clock arrival, and
the layout tool's session picks another register than sign-off's timer.

With each period cut by 10% (core 7.5 ns, fabric 9 ns), the groups would
fare as follows.

.. list-table::
   :header-rows: 1

   * - Group
     - Slack left
     - First change
   * - ``core_clk`` setup, func
     - about +0.1 ns on the ingest's port paths, +0.24 ns on the lane filter
     - resize the ``sg13g2_nor3_1`` of the ingest's beat decode
       (``_38275_``), which drives 70 fF with a 1.38 ns slew and takes
       1.21 ns; then the lane filter's multiply-accumulate (27 cells)
   * - ``fabric_clk`` setup, func
     - +2.3 ns
     - none
   * - ``core_clk`` and ``fabric_clk`` hold, func and shift
     - unchanged, since hold does not depend on the period
     - none; the shortest scan hops (+0.086 ns) would be the first to pad if
       the hold margin were raised
   * - ``core_clk`` and ``fabric_clk`` setup, shift
     - the crossing bounds are one core period, so they would shrink to
       7.5 ns and keep over 4.7 ns
     - none

Leakage
-------

At the slow corner the block leaks 62.04 uW: 41.14 uW in the standard cells
and 20.91 uW in the SRAMs (``make timing-paths``).

Own checks
----------

``make own-checks`` on the same layout passed all four: every scan chain
returned 64 bits after 66 to 924 flops, no control output was unknown after
reset in the RTL or the netlist, the layout figures held (SRAM clock advance
1.00 to 1.05 ns at the slow corner), and TopMetal2 holds no shape.

What was not run
----------------

The density rules were not run, since the block has no fill. The SRAMs are
black boxes in DRC and LVS.
