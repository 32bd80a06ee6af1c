Runs
====

Each row is a layout run that decided something. Slacks are at the slow corner
with 5% OCV and the specification's uncertainty, in ns. Before the clock tree
they are taken with ideal clocks. The records beside this table give the
failing paths, the diagnosis and the fix of each run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Core WNS
     - Fabric WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - P1
     - 39d32ec
     - placement
     - +0.671
     - +3.132
     - 0
     - -0.687 (ideal clocks)
     - not routed
     - not routed
     - 741,954
     - ``placement-trial.rst``
   * - R1
     - c0a4480
     - sign-off, FAIL in 9 checks
     - +0.843
     - not read
     - 0
     - +0.128 (fast)
     - 0
     - 0
     - 761,495
     - ``route-first.rst``, ``signoff-first.txt``
   * - S1
     - 6a9f77e
     - sign-off, FAIL in crossings and record
     - +1.050
     - +3.385
     - 0
     - +0.125 (fast)
     - 0
     - 0
     - 763,768
     - ``signoff-crossings.rst``
   * - S2
     - 0385bea
     - sign-off, PASS
     - +1.050
     - +3.385
     - 0
     - +0.125 (fast)
     - 0
     - 0
     - 763,768
     - ``signoff-pass.txt``
   * - S3
     - 859b911
     - ``make signoff`` from a clean checkout, PASS, own checks pass
     - +1.050
     - +3.385
     - 0
     - +0.125 (fast)
     - 0
     - 0
     - 763,768
     - same layout as S2, routed DEF identical
   * - S4
     - c64d4ac
     - sign-off with the kit's extra DRC rules, PASS
     - +1.050
     - +3.385
     - 0
     - +0.125 (fast)
     - 0
     - 0
     - 763,768
     - same layout as S2; DRC took 29 min of the run

   * - S5
     - efb952f
     - closing sign-off with the outline goal, the extra DRC rules and the
       kit's cell Liberty, PASS
     - +0.952
     - +3.329
     - 0
     - +0.086 (fast)
     - 0
     - 0
     - 763,768
     - ``closing.rst``, ``signoff-closing.txt``, ``closing-stall.rst``,
       ``closing-paths.rst``
   * - Release 1.0
     - ccd8404
     - ``make signoff``, ``make handoff`` and ``signoff run --release`` from
       a clean checkout, all PASS, nothing open
     - +0.952
     - +3.329
     - 0
     - +0.086 (fast)
     - 0
     - 0
     - 763,768
     - ``release-1.0.rst``; same layout as S5, routed DEF identical
   * - E1
     - 452cfaf
     - release 1.1, first ECO layout; sign-off without the function and power
       checks, PASS in all 20, but the abstract's antenna figures differ from
       release 1.0's on 34 input pins
     - +0.180
     - not read
     - 0
     - +0.057 (fast)
     - 0
     - 0
     - 771,516
     - ``eco-1.1.rst``
   * - E2
     - 36ff918
     - release 1.1, full sign-off of the ECO layout with its frozen table and
       goals, PASS
     - +0.194
     - +3.329
     - 0
     - +0.065 (fast)
     - 0
     - 0
     - 771,488
     - ``eco-1.1.rst``, ``signoff-1.1.txt``, ``eco-paths.rst``,
       ``eco-stall.rst``
   * - Release 1.1
     - 9e58a33
     - ``make signoff`` (both releases), ``make handoff eco-handoff`` and
       ``signoff run --release`` on both configurations from a clean
       checkout, all PASS, nothing open
     - +0.194
     - +3.329
     - 0
     - +0.065 (fast)
     - 0
     - 0
     - 771,488
     - ``release-1.1.rst``; same layouts as S5 and E2, routed DEFs identical
   * - T1
     - aede1fa
     - the 140 MHz grade's trial: release 1.1's RTL at 7.142 ns, placed, then
       through the clock tree and routing
     - -0.189 placed (SRAM reads, ideal clocks); +0.179 routed
     - +3.026 placed
     - -95.8 placed; 0 routed
     - +0.085 (fast, routed)
     - 0
     - 0
     - 775,885
     - ``grade-trial.rst``
   * - L1 to L3, F1 to F11
     - working tree before 7bfca28
     - the grade's RTL changes and floorplan settings, judged at placement,
       global route and the router's extraction
     - -0.475 to +0.222 routed
     - not read
     - not read
     - not read
     - 0 to 13 edges
     - not routed in detail where overflowed
     - not read
     - ``grade-closing.rst``
   * - G1
     - 97b2db5
     - the grade's first full sign-off, FAIL in slack (stopped before DRC)
     - -0.281
     - not read
     - -0.735
     - +0.056 (fast, router's extraction)
     - 0
     - 0 router violations
     - 814,630
     - ``grade-closing.rst``
   * - G2
     - deb586d
     - the grade with its timing ECO, full sign-off, PASS
     - +0.111
     - not read
     - 0
     - +0.104 (fast)
     - 0
     - 0
     - 817,300
     - ``grade-closing.rst``
   * - G3
     - 50c9921
     - port buffers held and port paths strengthened, full sign-off, PASS
     - +0.131
     - not read
     - 0
     - +0.099 (fast)
     - 0
     - 0
     - 827,290
     - ``grade-closing.rst``
   * - G4
     - 35def7e
     - the stall's cone strengthened too; closing sign-off with the frozen
       table, PASS, recorded
     - +0.119
     - +2.985
     - 0
     - +0.099 (fast)
     - 0
     - 0
     - 827,337
     - ``grade-closing.rst``, ``signoff-140.txt``, ``grade-paths.rst``,
       ``grade-stall.rst``
   * - Release 1.2
     - afd36ab
     - ``make signoff`` (all three configurations), the hand-off builds and
       ``signoff run --release`` on all three from a clean checkout, all
       PASS, nothing open
     - +0.119
     - +2.985
     - 0
     - +0.099 (fast)
     - 0
     - 0
     - 827,337
     - ``release-1.2.rst``; same layouts as S5, E2 and G4, routed DEFs
       identical
   * - W0
     - 2816685
     - trial: release 1.1's RTL laid out again with release 1.3's settings,
       recovered and repaired; sign-off of timing and layout only, 70.13 mW
     - +0.342
     - not read
     - 0
     - +0.097 (fast)
     - 0
     - 0
     - 771,245
     - ``power-closing.rst``
   * - M0 to M6
     - 98792a6
     - ``make power-measures``: each clock-gating measure added in turn,
       placed with its tree, power with the workload's activity, 65.90 to
       44.60 mW
     -
     -
     -
     -
     -
     -
     -
     - ``power-closing.rst``
   * - W1
     - 2816685
     - release 1.3's RTL, full sign-off, FAIL on the crossing entry of the
       FIFO words and the missing record, 48.47 mW
     - +0.380
     - +2.786
     - 0
     - +0.104 (fast)
     - 0
     - 0
     - 726,807
     - ``power-closing.rst``
   * - W2
     - 2816685
     - the same layout with the crossing entry corrected; closing sign-off
       with the frozen table, PASS, recorded, 48.47 mW
     - +0.380
     - +2.786
     - 0
     - +0.104 (fast)
     - 0
     - 0
     - 726,807
     - ``power-closing.rst``, ``signoff-1.3.txt``, ``power-paths.rst``,
       ``power-stall.rst``, ``power-clocks.txt``, ``power-trial.rst`` for
       release 1.1's breakdown
   * - Release 1.3
     - 91bca58
     - ``make signoff`` (all four configurations), the hand-off builds and
       ``signoff run --release`` on all four from a clean checkout, all
       PASS
     - +0.380
     - +2.786
     - 0
     - +0.104 (fast)
     - 0
     - 0
     - 726,807
     - ``release-1.3.rst``; same layouts as S5, E2, G4 and W2, routed DEFs
       identical
   * - X0
     - ad19090
     - release 1.4's RTL with spare flops ``sg13g2_dfrbp_1``, tree skew
       bounded to 0.15 ns; global routes overflowed by one Metal1 track at
       a state SRAM's corner
     - +0.377 (placement)
     - +3.381 (placement)
     - 0
     - not routed
     - 1
     - not routed
     - not read
     - ``spare-closing.rst``
   * - X1
     - 779ebda without the estimate hook
     - spare flops of the design's own master, SRAM clock leaves trimmed,
       recovery and timing ECO; skew 0.332 ns routed, 799 hold buffers in
       recovery
     - +0.262
     - not read
     - 0
     - +0.098 (fast)
     - 0
     - 0
     - not read
     - ``spare-closing.rst``
   * - X2
     - 779ebda
     - estimates that foretell extraction at the tree and routing stages;
       full sign-off, FAIL on the power goal, 51.17 mW; skew 0.212 ns
     - +0.367
     - not read
     - 0
     - +0.037
     - 0
     - 0
     - 768,920
     - ``spare-closing.rst``
   * - X3
     - edd975a
     - the tree's skew bound raised to 0.2 ns; full sign-off with
       ``--record``, PASS, 49.35 mW; skew 0.270 ns
     - +0.361
     - +3.095
     - 0
     - +0.077 (fast)
     - 0
     - 0
     - 762,522
     - ``spare-closing.rst``, ``signoff-1.4.txt``, ``spare-paths.rst``,
       ``spare-stall.rst``, ``spare-clocks.txt``, ``spare-report.txt``,
       ``spare-reach.txt``
   * - Release 1.4
     - 9918f81
     - the sign-off of all five configurations, the hand-off builds and
       ``signoff run --release`` on all five from a clean checkout, all
       PASS but the open hand-off check of ``fabric_rst_n``
     - +0.361
     - +3.095
     - 0
     - +0.077 (fast)
     - 0
     - 0
     - 762,522
     - ``release-1.4.rst``; same layouts as S5, E2, G4, W2 and X3, routed
       DEFs identical
   * - Z0
     - 9ff1584
     - first metal-only ECO of release 1.4 (the write header from its
       buffered net); stage timing and sign-off's frozen, equivalence,
       slack, routing, antenna and LVS checks PASS; 11 masks, so the next
       layout takes the header ahead of its buffer
     - +0.264 (stage timing)
     - +3.095
     - 0
     - +0.077 (fast)
     - 27 tracks over the held wiring
     - 0
     - 762,522
     - ``metal-eco.rst``
   * - Z1
     - 7b6f3d7
     - the write header ahead of its buffer; full sign-off with
       ``--record``, PASS, 49.47 mW; 9 masks, 44 nets rerouted, no cell
       changed
     - +0.361
     - +3.095
     - 0
     - +0.077 (fast)
     - 0
     - 0
     - 762,522
     - ``metal-eco.rst``, ``signoff-1.5.txt``, ``metal-spares.txt``,
       ``metal-layers.txt``, ``metal-paths.rst``, ``metal-stall.rst``,
       ``metal-change-paths.txt``, ``metal-figures.txt``,
       ``metal-report.txt``, ``metal-reach.txt``
   * - Release 1.5
     - 4daff24
     - one ``make -j4 signoff`` to its end, the sign-off of all six
       configurations with their own checks and views, and ``signoff run
       --release`` on all six from a clean checkout, all PASS (the first
       release run, at 1c0bf52, left release 1.1's formal control timed out
       under load)
     - +0.361
     - +3.095
     - 0
     - +0.077 (fast)
     - 0
     - 0
     - 762,522
     - ``release-1.5.rst``; same layouts as S5, E2, G4, W2, X3 and Z1, routed
       DEFs identical
   * - K1
     - 60acba1
     - global route, release 1.6's netlist with release 1.4's settings
     - +0.376
     - +3.497
     - 0
     - not timed
     - 0 at the SRAM pin edges, 2 tracks of Metal1 in the middle band
     - not routed
     - 600,717 (synthesized)
     - ``memtest-closing.rst``
   * - K2
     - d4bfc9b
     - collars and controller fenced, BIST clocks joined after the tree;
       full sign-off with ``--record``, OPEN on the power goal (50.686 mW
       against 50.0 mW); routed DEF MD5 84e0ba64a6276547ce52d5f8d7342bdc,
       rebuilt byte for byte from an empty build folder at 6851450
     - +0.402
     - +3.572
     - 0
     - +0.095 (fast)
     - 0
     - 0
     - 806,320
     - ``memtest-closing.rst`` (the other release 1.6 records now give K9)
   * - K3
     - 926d46f
     - routed and recovered; root buffer held north of the clock port, on K2's placement (hooks of this commit, settings as the closing record gives them); sign-off's slack and power
       checks only, 50.300 mW at the workload
     - +0.398
     - not kept
     - 0
     - +0.070 (fast)
     - not kept
     - not run
     - not kept
     - ``memtest-closing.rst``
   * - K4
     - 926d46f
     - routed and recovered; K3 with hold repair of misses only (hooks of this commit, settings as the closing record gives them); sign-off's slack and power
       checks only, 50.315 mW at the workload
     - +0.427
     - not kept
     - 0
     - +0.058 (fast)
     - not kept
     - not run
     - not kept
     - ``memtest-closing.rst``
   * - K5
     - 926d46f
     - routed and recovered; K3 with recovery's setup margin at 0.10 ns (hooks of this commit, settings as the closing record gives them); sign-off's slack and power
       checks only, 50.296 mW at the workload
     - +0.294
     - not kept
     - 0
     - +0.070 (fast)
     - not kept
     - not run
     - not kept
     - ``memtest-closing.rst``
   * - K6
     - 926d46f
     - routed and recovered; K3's settings, controller unfenced, new placement (hooks of this commit, settings as the closing record gives them); sign-off's slack and power
       checks only, 50.011 mW at the workload
     - +0.311
     - not kept
     - 0
     - +0.091 (fast)
     - not kept
     - not run
     - not kept
     - ``memtest-closing.rst``
   * - K7
     - 926d46f
     - routed and recovered; K3's settings, controller fenced nearer the vertical channel (hooks of this commit, settings as the closing record gives them); sign-off's slack and power
       checks only, 50.295 mW at the workload
     - +0.322
     - not kept
     - 0
     - +0.057 (fast)
     - not kept
     - not run
     - not kept
     - ``memtest-closing.rst``
   * - K8
     - e91811e
     - routed and recovered; K6 with hold repair of misses only; electrical check failed on the shift enable's tree; sign-off's slack and power
       checks only, 49.838 mW at the workload
     - +0.340
     - not kept
     - 0
     - +0.069 (fast)
     - not kept
     - not run
     - not kept
     - ``memtest-closing.rst``
   * - K9
     - 04e6452
     - K8 with the shift enable's tree held through recovery; full sign-off
       with ``--record``, SIGNOFF PASS, 49.849 mW at the workload; routed
       DEF MD5 c7681a39f1eb276d6703a27555d1b457, rebuilt byte for byte from
       an empty build folder at 9f96653
     - +0.342
     - +3.038
     - 0
     - +0.068 (fast)
     - 0
     - 0
     - 801,538
     - ``memtest-closing.rst``, ``signoff-1.6.txt``, ``memtest-paths.rst``,
       ``memtest-stall.rst``, ``memtest-test-paths.txt``,
       ``memtest-sram-edges.txt``, ``memtest-clocks.txt``,
       ``memtest-breakdown.txt``, ``memtest-power.txt``,
       ``memtest-spare-report.txt``, ``memtest-reach.txt``,
       ``memtest-scan-enable.txt``
