Closing the 140 MHz grade
=========================

The grade was closed from the trial of release 1.1's RTL (run T1,
``runs/grade-trial.rst``) in three kinds of step: RTL changes for the paths
that placement and routing named, floorplan settings for the global routes'
overflow, and a timing ECO on the routed database for what extraction showed.
Every layout below is ``make grade-gds`` on the RTL and settings given, at 4
threads. Slacks are the router's own extraction at the slow corner, spread by
12% in the ECO as at sign-off, unless a sign-off run is named.

RTL changes
-----------

.. list-table::
   :header-rows: 1

   * - Layout
     - RTL over release 1.1
     - Worst path
     - Result
   * - T1
     - none
     - lane 1 ``quadrature[0]`` into ``filter_high[91]``, the filter product
     - routed +0.179 ns, the five worst paths all filter products
   * - L1
     - one CORDIC iteration a stage; filter product in carry-save form; ingest
       decode rewritten
     - lane 1 ``cosine_operand[11]`` into ``cosine_high[20]``, the mixer
       product, with the pin placer's own pins
     - routed -0.170 ns; with release 1.0's pins the global routes overflowed
   * - L2
     - as L1, and the mixer product in carry-save form
     - ``ingest.write_taken`` into ``broadcast.taps[358]``
     - routed -0.475 ns over 47 ends: the rewritten ingest took its write
       fields from a multiplexer behind a register that fanned out into the
       broadcast's tap decode
   * - L3
     - as L2 without the ingest rewrite, which was withdrawn
     - none below zero
     - the global routes overflowed by two tracks under SRAM row 3

The ingest rewrite had been made for ``in_tdata[59]`` into
``malformed_packets[15]`` at +0.026 ns placed. Release 1.1's ingest met after
routing in T1 and in every later layout, so the rewrite was withdrawn rather
than mended. Its worst port path in the final layout is ``in_tvalid`` into
the ingest at +0.555 ns with the router's extraction.

Global routing overflow
-----------------------

From L1 on, the global routes overflowed on a few edges of the routing grid,
within the layers' full capacity but over what the flow leaves to the
detailed router. The overflow sat at the entrances of the vertical channel
between the SRAM columns and under SRAM row 3, where the lanes' and the
arctangent's wires leave the middle band. Each of these layouts changed one
setting over L1's or L3's, from a settings file beside the scripts of commit
7bfca28.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setting
     - Overflow
     - Routed slack
   * - L1
     - release 1.0's floorplan, release 1.0's pins
     - 6 edges
     - not routed
   * - F1
     - placement driven by routability as well
     - 6 edges, the same placement
     - not routed
   * - F2
     - vertical channel 160 of 770 shares
     - 1 edge
     - not routed
   * - F3
     - F2 and routability
     - 1 edge after repair
     - not routed
   * - F4, F5
     - placement density 0.55, 0.65
     - 1 edge each
     - not routed
   * - F6, F7
     - channel entrances held to 50% density, with and without a wider channel
     - 5 and 13 edges
     - not routed
   * - F8
     - channel entrances held to 35% density
     - none
     - -0.098 ns, lane 1 ``filter_sum[0]`` into ``filtered[5]``
   * - F9
     - F8 and a repair margin of 0.45 ns on the global routes
     - none
     - +0.222 ns
   * - L3
     - F9's settings on L3's RTL
     - 2 edges after repair, under SRAM row 3
     - not routed
   * - F10
     - F9 and a middle band of 220 shares
     - none
     - +0.117 ns
   * - F11
     - F9 and a middle band of 240 shares
     - 1 edge
     - not routed

F10's settings were taken. The middle band holds the arctangent, which has 486
more registers in the grade, so a taller band is what its growth asks for.
The global routes read 0.41 to 0.43 ns more setup slack than extraction in
T1, F8 and the layout of release 1.1's RTL with release 1.0's pins, so the
repair on them aims 0.45 ns high.

Sign-off and the timing ECO
---------------------------

Run G1, the first full sign-off of F10's layout at commit 97b2db5, failed one
check.

.. code-block:: text

   FAIL  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.28134 ns (at least 0),
           framer.response_beat[0]$_DFFE_PP0P_/Q to framer.write_data[18]$_DFF_PP0_/D;
           11 of 14837 endpoints miss, by 0.7354 ns in all

The path runs through an ``sg13g2_a221oi_1`` that drove 124 fF with a 2.4 ns
edge, behind three ``sg13g2_buf_1`` that the repair on the global routes had
put in. The router's extraction had read +0.117 ns on it. Sign-off spreads
the capacitance by 12% at the slow corner, and on such weak cells that is
worth 0.4 ns. The timing ECO stage (``flow/route_eco.tcl``) was added: it
extracts the routed database, spreads the capacitance as sign-off does,
repairs setup and hold, and routes the changed cells' nets again. On F10's
layout it took the slow corner from -0.322 to +0.080 ns with 386 cells and
729 nets, and run G2 at commit deb586d then passed the slack check.

The same layout's port paths still carried weak cells. Hold repair, facing a
minimum input delay of 0 against 1.5 ns of clock latency, had shrunk 31 port
buffers to ``sg13g2_buf_1``, which drove up to 196 fF with a 1.2 ns edge
(``in_tdata[51]``), and 207 port paths had a cell of the smallest drive with
more than 30 fF. The grade now holds its port buffers from placement on, and
the ECO stage gives every cell between a functional port and its registers
whose edge is over 0.3 ns a stronger twin, or a buffer beside it, and holds
it. The own check ``make grade-port-paths`` holds every such cell to a 0.5 ns
edge at the slow corner. On the final routed layout before the ECO it fails
on four ports (``out_tready`` through an ``sg13g2_o21ai_1`` at 0.683 ns,
``in_tvalid`` and ``in_tuser`` through an ``sg13g2_a21oi_1`` at 0.681 ns),
and after the ECO, which strengthened 164 cells, it passes with 0.433 ns at
most by the router's extraction.

Run G3 at commit 50c9921 passed with +0.131 ns setup, but the stall reached
the trace store's copy with +0.561 ns through an ``sg13g2_nor2b_1`` with a
1.6 ns edge and three ``sg13g2_buf_1`` on 100 to 210 fF, and the copies of
the two lanes drove their clock gates' enables over more than 800 um with
edges up to 1.24 ns. The ECO stage now treats the stall's cone into its
copies as it treats the port paths, which strengthened 175 cells in all.

Closing run G4
--------------

Run G4 is the full sign-off of the layout that ``make grade-gds`` builds at
commit 35def7e, with the frozen table against release 1.0's routed layout and
the kit's extra DRC rules, and ``--record``. It gave ``SIGNOFF PASS`` with
30 checks in 30 min 51 s (``runs/signoff-140.txt``). The own checks of
``make grade-checks`` passed on the same layout and parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - T1 (trial, router's extraction)
     - G1
     - G4
   * - setup, slow corner
     - +0.179 ns
     - -0.281 ns, 11 ends
     - +0.119 ns
   * - hold, slow and fast corners
     - +0.293, +0.085 ns
     - not read
     - +0.312, +0.099 ns
   * - stall into its copies, setup and hold
     - not read
     - not read
     - +2.799, +0.347 ns
   * - slowest edge on a port path
     - not read
     - not read
     - 0.433 ns
   * - cell area, routed
     - 775,885 um2
     - 814,630 um2
     - 827,337 um2
   * - utilization after routing
     - 54%
     - 55%
     - 55.6%
   * - power at the workload, typical corner
     - not read
     - not read
     - 87.9 mW (release 1.1: 70.4 mW at 120 MHz)
   * - leakage, slow corner
     - not read
     - not read
     - 66.0 uW
   * - static IR drop per rail
     - not read
     - not read
     - 0.201% (2.41 mV)
   * - core clock skew, mean insertion delay, slow corner
     - not read
     - not read
     - 0.162 ns, 1.905 ns
   * - SRAM clock advance, slow and fast corners
     - 1.18 to 1.20, 0.50 to 0.53 ns (clock tree stage)
     - not read
     - 1.30 to 1.35, 0.59 to 0.63 ns
   * - DRC, LVS, router violations
     - 0 router violations
     - not reached
     - 0, clean, 0

The worst paths of every clock, mode and corner with their split are in
``runs/grade-paths.rst`` and the stall table in ``runs/grade-stall.rst``, both
generated by ``make grade-timing-paths`` from G4's parasitics. The worst core
path is the core reset's release into a trace SRAM's read register (recovery,
+0.119 ns), through 29 buffers that the repairs strung from the synchronizer.
Power grew from release 1.1's 70.4 mW at 120 MHz to 87.9 mW, against the
plan's 82 mW from the clock alone, since the grade has 530 more registers
and stronger cells. What the next 10% of frequency would meet first is given
in the 140 MHz grade document, section The next 10% of frequency.

Unchecked and open
------------------

The density rules were not run, since the block has no metal fill, and the
SRAMs are black boxes in DRC and LVS, as for the releases. The layouts
of L1 to L3 and F1 to F11 were run from settings files beside the scripts
and are not rebuilt by any make target; their figures are those of their
logs, and their settings are given above.
