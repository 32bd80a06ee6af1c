Release 1.6 closing record
==========================

This record follows release 1.6, the memory self-test, from its first
synthesis to its signed-off layout. Layouts K1, K2 and K9 are built by the
make targets of the release 1.6 section with the settings of
``flow/hdm-1.6.tcl`` as committed at the time, from release 1.4's settings,
floorplan and spare places and release 1.0's outline, pins and pin order.
K3 to K8 ran the same stage scripts, one after the other, with the settings
that the table names laid over K2's, and were judged by sign-off's slack
and power checks alone (``signoff run --only power,slack``), K8 also by its
electrical check. Layout K9 is the one that the full sign-off runs and the
own checks of this record judge.

.. image:: memtest.png
   :width: 640

The picture (``make memtest-picture``) marks the controller in yellow, each
collar's gate and access registers in red and its compare registers in blue.

Result
------

Layout K9 (routed DEF MD5 c7681a39f1eb276d6703a27555d1b457, built by ``make
memtest-gds`` at commit 04e6452, and byte for byte again by ``make -j2
memtest-gds`` into an empty build folder of a clean clone at commit 9f96653,
in 2 min 49 s) meets every limit of the specification: SIGNOFF PASS with
``--record`` (``runs/signoff-1.6.txt``), every timing limit in both modes at all corners,
0 overflow, 0 router violations, 0 antenna violations, DRC and LVS clean,
and 49.849 mW at the workload at the typical corner against the
specification's 50.0 mW. The test itself takes 48.80 mW at the typical
corner by the timer's figures, within the same limit. A trial of ``signoff
run --release`` on K9 in the working build folder at commit 72551e7, with
nothing else running, passed too (SIGNOFF PASS, 31 checks, the record
within its bars, 829 s at 4 threads). The release run, from a clean
checkout and over all seven configurations, has not been made.

.. list-table::
   :header-rows: 1

   * - Figure
     - K9
     - Release 1.4, run X3
     - Source
   * - Standard cells after synthesis
     - 32,806 (7,140 registers, 168 clock gates)
     - 31,287 (6,819 registers, 159 clock gates)
     - ``make memtest-synth``
   * - Core clock setup, slow corner
     - +0.342 ns
     - +0.361 ns
     - sign-off
   * - Hold, fast corner
     - +0.068 ns
     - +0.077 ns
     - sign-off
   * - Utilization after routing
     - 54.9%, 801,538 um2 of standard cells
     - 53.8%, 762,522 um2
     - sign-off
   * - Power at the workload, typical corner
     - 49.849 mW (limit 50.0 mW)
     - 49.345 mW
     - sign-off
   * - Power during one test, typical corner
     - 48.80 mW by the timer's figures
     - no test
     - ``make memtest-power``
   * - Leakage, slow corner
     - 64.90 uW
     - 62.30 uW
     - ``make memtest-timing-paths``
   * - Static drop at the workload, worst rail
     - 0.124% (VSS, 1.490 mV)
     - 0.141%
     - sign-off, and ``make memtest-power``, the project's own analysis
   * - Static drop during the test, worst rail
     - 0.102% (VSS, 1.226 mV)
     - no test
     - ``make memtest-power``
   * - Core clock skew and mean insertion delay, slow
     - 0.302 ns, 1.886 ns
     - 0.270 ns, 1.905 ns
     - ``make memtest-clock-gates``
   * - Core clock skew and mean insertion delay, fast
     - 0.241 ns, 0.877 ns
     - 0.215 ns, 0.864 ns
     - ``make memtest-clock-gates``
   * - Fabric clock skew and mean insertion delay, slow and fast
     - 0.020 ns, 1.024 ns; 0.026 ns, 0.479 ns
     - 0.010 ns, 1.113 ns; 0.053 ns, 0.518 ns
     - ``make memtest-clock-gates``
   * - SRAM clock advance, slow and fast
     - 0.915 to 1.053 ns, 0.400 to 0.507 ns
     - 0.927 to 1.067 ns, 0.381 to 0.503 ns
     - ``make memtest-layout-figures``

Layouts tried
-------------

.. list-table::
   :header-rows: 1

   * - Layout
     - What changed
     - SRAM pin edges at global route
     - Slack
     - Outcome
   * - K1
     - release 1.4's settings and floorplan on release 1.6's netlist, taken
       to placement and global routing only
     - 0 overflow at every pin edge, 2 tracks of Metal1 over the block in
       the middle band (release 1.4's placement gives the same 2); Metal3
       use along the pin edges 2 to 15 points higher than release 1.4's
     - placed +0.911 ns core, +3.627 ns fabric; +0.376 ns on the global
       routes
     - the eight collars' clock gates were placed beside the controller, 390
       to 948 um from their SRAMs, with the access registers spread over
       300 to 600 um of each pin edge; scan chain 7 ended on a spare flop,
       whose fixed cluster left ``scan_out[7]`` without a port buffer
   * - K2
     - each collar's gate and 17 access registers fenced into a box from
       344 to 440 um along its SRAM's pin edge, two rows in front of the
       pins; the controller fenced into the middle channel; no spare flop
       may end a scan chain; the BIST clock pins taken off the net while the
       tree is built and joined to their SRAM's clock leaf after it;
       global routes kept off Metal1 within 8 um of each SRAM corner
     - 0 overflow at every pin edge and over the block
       (``runs/memtest-sram-edges.txt``)
     - placed +0.705 ns core; tree stage +1.043 ns, hold +0.093 ns slow and
       +0.008 ns fast before repair; routed +1.062 ns; after power
       recovery and the timing ECO +0.307 ns setup, +0.095 ns hold at the
       fast corner; sign-off +0.402 ns and +0.095 ns
     - signed off but for the power goal, 50.686 mW against 50.0 mW
   * - K3
     - K2's placement; a root buffer held 420 um north of the core clock's
       port; recovery mends hold only below the worst hold slack that
       routing left
     - K2's placement, so as K2
     - tree stage paths 4 to 12 buffers deep, latency 0.829 to 1.941 ns
       (K2: 6 to 15, 1.122 to 2.205 ns); sign-off +0.398 ns setup,
       +0.070 ns hold
     - 50.300 mW; 1,053 hold cells against K2's 1,795
   * - K4
     - K3 and every hold repair padding only the ends that miss its margin
     - as K2
     - sign-off +0.427 ns setup, +0.058 ns hold
     - 50.315 mW; 952 hold cells, no gain over K3
   * - K5
     - K3 with recovery's setup margin at 0.10 ns instead of 0.25 ns
     - as K2
     - sign-off +0.294 ns setup, +0.070 ns hold
     - 50.296 mW, 0.004 mW below K3 for 0.10 ns of setup slack, not kept
   * - K6
     - K3's settings on a new placement without the controller's fence;
       the placer puts the controller beside the sequencer in lane 1's
       band, and the broadcast unit returns to release 1.4's place in the
       middle channel
     - not judged at global route (same placement as K8)
     - sign-off +0.311 ns setup, +0.091 ns hold
     - 50.011 mW; the timing ECO padded 767 ends for two that missed its
       hold margin (2,142 hold cells)
   * - K7
     - K3's settings with the controller fenced into the middle channel at
       x 1,000 to 1,160 um, y 790 to 870 um, between the broadcast unit's
       place and the vertical channel
     - not run
     - sign-off +0.322 ns setup, +0.057 ns hold
     - 50.295 mW, no better than K3
   * - K8
     - K6 and every hold repair padding only the ends that miss its margin
     - 0 overflow at every pin edge and over the block
       (``runs/memtest-sram-edges.txt``)
     - sign-off +0.340 ns setup, +0.069 ns hold
     - 49.838 mW; the electrical check failed on nine pins of the shift
       enable's tree, whose buffers recovery had taken to the smallest
       drive (2.791 ns against 2.507 ns at the slow corner)
   * - K9
     - K8 with the shift enable's tree held through recovery
     - as K8
     - placed +0.876 ns core; tree stage paths 4 to 12 buffers deep,
       latency 0.915 to 2.041 ns, hold -0.083 ns slow and -0.079 ns fast
       before repair; routed +1.239 ns; after recovery and the timing ECO
       +0.236 ns setup, +0.056 ns hold at the fast corner, 1,110 hold
       cells; sign-off +0.342 ns and +0.068 ns
     - SIGNOFF PASS, 49.849 mW (``runs/signoff-1.6.txt``)

K6's routed layout with K8's recovery and timing ECO gave 49.894 mW, so
most of K8's gain over K6 lies in the timing ECO's hold cells.

Two problems of K2 were found and mended on the way. With the BIST clock
pins on the net while the tree was built, the builder gave each one a leaf of
its own, balanced with the registers, so the ``A_BIST_*`` pins lacked the
SRAM clock advance and missed hold by up to 0.763 ns at the slow corner
before repair. Taking them off the net and joining them to the SRAM's leaf
brought the worst hold before repair to -0.104 ns. The first routing run then
stopped on one track of Metal1 overflow at two SRAM corners after hold
repair, which the Metal1 keep-out at the SRAM corners cleared.

Power
-----

K2 took 50.686 mW at the workload, 1.34 mW above release 1.4's layout. The
project's breakdown (``scripts/power_breakdown.py`` on K2 and on release
1.4's run X3) put 0.72 mW of it in the clock tree, 0.70 mW in logic and data
wires and 0.07 mW in the self-test's own cells. Three causes were found, and
each was judged on a layout of its own (the table above).

The tree builder placed its root buffer beside the core clock's port, on
the south edge, and drove the tree's centre, about 1,050 um away, from
there: one more level above every sink. The SRAM clocks hung five buffers
below the root, and since the registers must follow them by the advance,
every path was three to four buffers deeper than in release 1.4 (6 to 15
against 3 to 11) and the registers came 0.18 ns later. Tree stages on K2's
placement with the self-test's 325 clock pins taken off the net were as
deep, so its own sinks were not the cause. A root buffer that the tree stage
puts 420 um north of the port, within the reach of the port's driver, and
holds there, gives paths 4 to 12 buffers deep and the registers 0.26 ns
earlier (K3, 0.39 mW less; its routed layout came with 0.072 ns of hold at
the fast corner, so its recovery padded no end).

The controller's fence in the middle channel took the place of release
1.4's broadcast unit, which moved 350 um west and spread over the middle
channel and lane 0's band, and lane 0's and the arctangent's registers
spread further. Without the fence the placer puts the controller beside the
sequencer in lane 1's band, above the trace store's west half, and the
broadcast unit stays in release 1.4's place (K6, 0.29 mW less than K3). A
fence in the middle channel nearer the vertical channel gave no gain (K7).
The controller therefore does not lie in the middle channel, as the plan
has it, but beside the sequencer; its paths to the collars keep +2.298 ns
of setup slack at the slow corner.

Hold repair in the recovery and the timing ECO padded hundreds of ends that
met its margin when a few fell just below it: 620 cells in K2's recovery for
three ends, 767 in K6's timing ECO for two. With every hold repair padding
only the ends that miss its margin, and recovery mending hold only below
the worst slack that routing left, K8 has 1,110 hold cells and takes 0.17 mW
less than K6. Spending more setup slack in recovery gained 0.004 mW (K5).

K9 takes 49.849 mW, 0.50 mW above release 1.4's layout
(``runs/memtest-breakdown.txt``): by the breakdown at the typical corner, 49.285 mW
against release 1.4's 48.777 mW, 0.37 mW of the difference lies in the
clock tree (0.23 mW in its buffers, 0.12 mW in its nets, 0.02 mW in the
clock gates), 0.12 mW in logic and 0.03 mW in registers. The builder made
1,657 buffers for the core clock where it made 1,543 for release 1.4, for
321 more sinks. By unit the
tree's power rises most in the two stores (0.20 mW each), where the
breakdown shares the buffers above each collar's gate among its registers
too, though the gates are shut at the workload.

During one whole test on the routed netlist with the sign-off parasitics
(``make memtest-power``, window of the test's 24,587 cycles, every pin
annotated) the block takes 48.80 mW at the typical corner: 37.37 mW in the
SRAMs, 3.67 mW in the clock tree, 4.16 mW in registers, 0.28 mW in other
logic and 3.32 mW in the self-test's logic. The timer weights each state of
an SRAM's clock pin energy by the product of the enable, write and read
duties, as if they were independent. Taking the energy from the levels
before each clock edge instead gives 44.13 mW in the SRAMs and 55.56 mW for
the test, and 59.32 mW at the workload where the timer gives 49.29 mW. The
specification's limits were set from the timer's figures, which sign-off
also uses, so the limit is judged on them, and the difference is listed as a
weakness of the power figures in the verification plan.

Own paths of the test
---------------------

From ``runs/memtest-test-paths.txt`` (sign-off parasitics, slacks in ns):

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - controller to collars
     - 2.298
     - 0.630
     - 6.104
     - 0.167
   * - collars to the ``A_BIST_*`` pins
     - 5.377
     - 0.231
     - 6.991
     - 0.088
   * - registers into the functional SRAM pins
     - 3.224
     - 0.204
     - 6.211
     - 0.072
   * - read registers to the fail flags
     - 3.074
     - 1.152
     - 6.324
     - 0.400

The ``A_BIST_*`` pins of each SRAM hold by 0.231 to 0.374 ns at the slow
corner and 0.088 to 0.163 ns at the fast one, beside 0.204 to 0.537 ns and
0.072 to 0.213 ns for the same SRAM's functional pins, so the SRAM clock
advance covers both. The registers behind each collar's gate arrive at
1.834 to 1.961 ns on average at the slow corner (``make
memtest-clock-gates``), beside 1.876 to 1.921 ns for the functional
interface registers of the same SRAMs (``make memtest-layout-figures``).
With the controller beside the sequencer, the compare registers of the two
collars of lane 0's trace SRAMs lie up to 917 um from their gates; their
paths to the fail flags keep the slack above.

Worst paths and stall
---------------------

``runs/memtest-paths.rst`` gives the five worst paths of every clock, mode and
corner with their split, and ``runs/memtest-stall.rst`` the paths into and out
of the 14 stall copies, whose condition holds the finished test's term.
Into the copies the worst setup slack is 4.895 ns at the slow corner and the
worst hold slack 0.283 ns at the fast one, to the clock-gate enables 4.244 ns
and 0.439 ns, and to ``A_MEN`` 5.155 ns and 0.320 ns.

Own checks
----------

On K9, ``make memtest-checks`` ran scan shift through all eight chains with
the collars and controller in them, the four-state reset simulation on RTL
and netlist, the layout figures, the TopMetal2 check, the directed
arctangent and restart cases and the fault bench on the routed netlist, the
timing and test paths, the port paths, the SRAM sides, the clock trees, the
spare report with its damaged copies, the reach tables
(``runs/memtest-spare-report.txt``, ``runs/memtest-reach.txt``) and the
test's power and drop (``runs/memtest-power.txt``), and all 15 passed. The
fault bench then gained four cases of two tests with no reset between them
(a fault in the first test alone, and one in both); all 91 cases pass on
the RTL and on K9's routed netlist, and the bench fails when the collars'
flags or the first failure are no longer cleared at a test's start.
``make memtest-handoff`` built and checked the views (pin order equal to
release 1.0's byte for byte, the abstract equal to release 1.4's but for
the antenna figures of 325 pins, the timing views' port paths at most 15 ps
optimistic against sign-off, at ``fabric_rst_n`` in the shift mode's slow
view), and ``make memtest-handoff-damage`` saw
every damaged copy fail.

Earlier releases
----------------

Release 1.6 changed shared flow scripts: ``flow/scan.tcl`` no longer lets a
spare flop end a scan chain, and ``flow/config.tcl``, ``flow/floorplan.tcl``,
``flow/cts.tcl``, ``flow/global_route.tcl``, ``flow/route.tcl``,
``flow/route_recover.tcl`` and ``flow/route_eco.tcl`` have hooks that only
``flow/hdm-1.6.tcl`` switches on. Before K3's hooks, release 1.3's layout
(``make power-gds``) and release 1.4's (``make spare-gds``) were rebuilt
into empty build folders, and release 1.0's and the 140 MHz grade's in the
working folder, byte for byte as released. After K9's hooks (commit
04e6452), every stage whose scripts had changed reran in the working build
folder for releases 1.0, 1.1, the grade, 1.3, 1.4 and 1.5, and every routed
DEF came out byte for byte as released (61dd737c88a3b0c44d8d4e712e1b037f,
d9b49f0fb84a432ada21f73f2ee51d4c, 3299f2652c473e2d5335709c4b1750f3,
15051642fd4d0d61cce4106a2b8e0e53, 294f7908b1d9eb353982e14e82d81255,
98cc626868e66186a8c30cdccef3e646). The release run rebuilds all seven from
an empty folder.
