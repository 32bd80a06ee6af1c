Trial of the 140 MHz grade
==========================

Release 1.1's RTL, unchanged, was synthesized and placed with the grade's
constraints (``core_clk`` at 7.142 ns, OCV and the specification's
uncertainty), scan flops and clock gates, in release 1.0's floorplan and
outline (``make grade-trial`` at commit aede1fa, run T1). Placed timing is read at
the slow corner with ideal clocks, so the SRAM clock advance is not yet
counted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 at 8.333 ns (run E2)
     - Trial at 7.142 ns (run T1)
   * - Synthesized cells, of them registers
     - 35,053 logic cells, 6,559 registers (routed)
     - 37,613 cells, 6,559 registers
   * - Cell area with scan flops, synthesized
     - 696,240 um2 (release 1.0)
     - 708,059 um2
   * - Placed utilization
     - 53.9% (release 1.0)
     - 54%
   * - Core WNS and TNS, placed
     - +0.671 ns, 0 (release 1.0's first placement)
     - -0.189 ns, -95.8 ns over 512 SRAM read ends
   * - Fabric WNS, placed
     - +3.132 ns (release 1.0's first placement)
     - +3.026 ns

Worst placed paths by unit
--------------------------

The worst path into each pair of units, from ``build/grade/trial/paths_by_unit.txt``
(``scripts/unit_paths.tcl``). Every group of endpoints with less than 3 ns of
slack is listed. Cells counts the cells on the path.

.. list-table::
   :header-rows: 1

   * - From, to
     - Slack (ns)
     - Ends
     - Cells
     - Worst path
   * - SRAM, trace store
     - -0.189
     - 256
     - 1
     - ``A_DOUT`` into ``read_data``, before the clock advance
   * - SRAM, state store
     - -0.189
     - 256
     - 1
     - ``A_DOUT`` into ``read_data``, before the clock advance
   * - ports, ingest
     - +0.026
     - 145
     - 23
     - ``in_tdata[59]`` into ``malformed_packets[15]``
   * - arctangent
     - +0.197
     - 358
     - 35
     - ``rotation[91]`` into ``rotation[147]``, two chained CORDIC iterations
   * - lane 1
     - +0.325
     - 414
     - 30
     - ``quadrature[3]`` into ``filter_low[45]``, the filter product
   * - lane 0
     - +0.545
     - 331
     - 30
     - ``tap_newer_filter[1]`` into ``filter_low[45]``, the filter product
   * - broadcast
     - +0.715
     - 103
     - 31
     - NCO phase accumulation, ``shot_phase[1]`` into ``shot_phase[23]``
   * - sequencer, lane 0
     - +0.759
     - 51
     - 32
     - ``block_number[2]`` into the window sums' clear
   * - sequencer, lane 1
     - +1.131
     - 22
     - 30
     - the same into lane 1
   * - raw-trace stage 2, ports
     - +1.404
     - 130
     - 2
     - ``stage2_data[86]`` to ``raw_out_data[86]``
   * - ingest, sequencer
     - +1.648
     - 62
     - 16
     - ``status_tag[9]`` into ``block_number[4]``
   * - ports, raw-trace stage 1
     - +1.753
     - 130
     - 2
     - ``raw_in_data[71]`` into ``stage1_data[71]``
   * - core reset synchronizer, lane 0
     - +1.826
     - 187
     - 19
     - reset recovery into ``filter_low[22]``
   * - framer
     - +2.258
     - 161
     - 16
     - ``framer.stall`` into the FIFO words
   * - ingest, ``in_tready``
     - +2.269
     - 1
     - 2
     - ``in_tready`` register to its port

The units not listed (the other reset recoveries, the state store's write
data, the sequencer, broadcast and framer inputs) have 1.8 ns or more.

The stall paths have room. At placement the stall into its 14 copies has
+4.03 ns, the copies into every clock-gate enable and register +2.26 ns, and
the copies into the SRAMs' ``A_MEN`` +5.38 ns with ideal clocks, so about
+4.2 ns once the SRAM clock leads by 1.2 ns. Every SRAM input has at least
+4.10 ns before the advance.

Against the plan
----------------

The plan's table was estimated from the 8.333 ns records, where synthesis
had built each path for the longer clock. Synthesized for 7.142 ns, the
paths come out as follows.

.. list-table::
   :header-rows: 1

   * - Path
     - Plan's estimate at 7.142 ns
     - Trial, placed
   * - arctangent narrowing, ``input_shift`` into ``narrow_quadrature``
     - about -1.0 ns
     - +1.209 ns (35 cells, 5.34 ns of arrival)
   * - two chained CORDIC iterations
     - unknown
     - +0.197 ns
   * - lane filter product
     - about -0.12 ns
     - +0.325 ns (``filter_low``), +0.520 ns (``filter_high``)
   * - ingest port paths
     - about -0.24 ns
     - +0.026 ns
   * - SRAM read
     - about 0.42 ns left with a 0.9 ns advance
     - -0.189 ns before the advance
   * - stall into its copies, copies to ``A_MEN``
     - about +1.9 ns less the added advance
     - +4.03 ns, about +4.2 ns with a 1.2 ns advance

Placed timing is already within 5% of the period (0.357 ns), and the only
ends below zero are the SRAM reads, which the clock advance is for. The
narrowing, which the plan took for the worst path, has over a nanosecond to
spare, so it is not changed.

Through the tree and routing
----------------------------

The same trial was taken on through the clock tree with a 1.2 ns SRAM advance
and routing, to see what placement cannot. The SRAM clocks lead their
interface registers by 1.18 to 1.20 ns at the slow corner and 0.50 to 0.53 ns
at the fast one. The routed layout has no overflow and no router violation,
and the router's own extraction reads the following.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
   * - clock tree, repaired
     - +0.663
     - +0.292
     - +1.748
     - +0.100
   * - global route, repaired
     - +0.613
     - +0.306
     - +1.737
     - +0.090
   * - routed, extracted
     - +0.179
     - +0.293
     - +1.723
     - +0.085

After routing, the five worst core paths all end in the lanes' filter
products (``quadrature`` or ``tap_newer_filter`` into ``filter_high`` and
``filter_low``, +0.179 to +0.259 ns). That stage, the ingest's port paths
and the arctangent's CORDIC stages are therefore the RTL's work for the
grade.
