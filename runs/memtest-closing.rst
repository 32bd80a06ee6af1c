Release 1.6 closing record
==========================

This record follows release 1.6, the memory self-test, from its first
synthesis to its first signed-off layout. Every layout is built by the make
targets of the release 1.6 section, with the settings of
``flow/hdm-1.6.tcl``, from release 1.4's settings, floorplan, spare places
and release 1.0's outline, pins and pin order. Layout K2 is the one that the
sign-off runs of this record judge.

.. image:: memtest.png
   :width: 640

The picture (``make memtest-picture``) marks the controller in yellow, each
collar's gate and access registers in red and its compare registers in blue.

Result
------

Layout K2 meets every timing limit in both modes at all corners, with 0
overflow, 0 router violations, 0 antenna violations, DRC and LVS clean. Its
power at the workload is 50.686 mW at the typical corner, against the
specification's 50.0 mW, and that miss stands open in ``tb/pending``. The
test itself takes 48.97 mW at the typical corner by the timer's figures,
within the same limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - K2
     - Release 1.4, run X3
     - Source
   * - Standard cells after synthesis
     - 32,806 (7,140 registers, 168 clock gates)
     - 31,287 (6,819 registers, 159 clock gates)
     - ``make memtest-synth``
   * - Core clock setup, slow corner
     - +0.402 ns
     - +0.361 ns
     - sign-off
   * - Hold, fast corner
     - +0.095 ns
     - +0.077 ns
     - sign-off
   * - Utilization after routing
     - 55.0%, 806,320 um2 of standard cells
     - 53.8%, 762,522 um2
     - sign-off
   * - Power at the workload, typical corner
     - 50.686 mW (limit 50.0 mW, missed)
     - 49.345 mW
     - sign-off
   * - Power during one test, typical corner
     - 48.97 mW by the timer's figures
     - no test
     - ``make memtest-power``
   * - Leakage, slow corner
     - 65.06 uW
     - 62.30 uW
     - ``make memtest-timing-paths``
   * - Static drop at the workload, worst rail
     - 0.140% (VSS, 1.680 mV)
     - 0.141%
     - ``make memtest-power``, the project's own analysis
   * - Static drop during the test, worst rail
     - 0.092% (VSS, 1.107 mV)
     - no test
     - ``make memtest-power``
   * - Core clock skew and mean insertion delay, slow
     - 0.271 ns, 2.086 ns
     - 0.270 ns, 1.905 ns
     - ``make memtest-clock-gates``
   * - Core clock skew and mean insertion delay, fast
     - 0.160 ns, 0.975 ns
     - 0.215 ns, 0.864 ns
     - ``make memtest-clock-gates``
   * - Fabric clock skew and mean insertion delay, slow and fast
     - 0.017 ns, 0.995 ns; 0.008 ns, 0.448 ns
     - 0.010 ns, 1.113 ns; 0.053 ns, 0.518 ns
     - ``make memtest-clock-gates``
   * - SRAM clock advance, slow and fast
     - 0.967 to 1.031 ns, 0.396 to 0.459 ns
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
     - signed off but for the power goal (``runs/signoff-1.6.txt``)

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

The project's breakdown at the workload (``runs/memtest-breakdown.txt``)
puts K2 1.34 mW above release 1.4's layout. 0.72 mW of it is in the clock
tree, 0.70 mW in logic and data wires, and 0.07 mW in the self-test's own
cells. The clock tree of K2 has 1,700 buffers where release 1.4's has 1,543,
and its paths are 6 to 15 buffers deep where release 1.4's are 3 to 11. In
release 1.4 the SRAM clocks hang three buffers below the root. In K2 they
hang five below it, inside the tree's upper levels, so the registers, which
must follow the SRAM clocks by the advance, all arrive about 0.18 ns later
and the whole tree is deeper. Four scratch placements, with and without the
fences and with other seeds, gave trees whose shortest paths are 5 to 7
buffers deep too, so the fences are not the cause. Taking the BIST clock
pins off the net before the SRAMs' latency is set, rather than after, gave
the same tree. Tree stages on K2's placement with the self-test's 325 clock
pins taken off the net gave paths 5 to 14 buffers deep, the SRAM clocks at
1.085 ns and 1,670 buffers, and with only the eight collar gates taken off 5
to 14, 1.033 ns and 1,652 buffers, so the self-test's own sinks are not the
cause either. The root buffer of K2's tree drives a single buffer, where
release 1.4's drives five, the SRAMs' branch among them. The cause is still
open. The comparators see the functional reads,
but the self-test's cells take only 0.065 mW at the workload, so their inputs
are not isolated.

During one whole test on the routed netlist with the sign-off parasitics
(``make memtest-power``, window of the test's 24,587 cycles, every pin
annotated) the block takes 48.97 mW at the typical corner: 37.37 mW in the
SRAMs, 3.83 mW in the clock tree, 4.18 mW in registers, 0.29 mW in other
logic and 3.30 mW in the self-test's logic. The timer weights each state of
an SRAM's clock pin energy by the product of the enable, write and read
duties, as if they were independent. Taking the energy from the levels
before each clock edge instead gives 44.13 mW in the SRAMs and 55.73 mW for
the test, and 60.16 mW at the workload where the timer gives 50.12 mW. The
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
     - 3.400
     - 0.590
     - 6.474
     - 0.208
   * - collars to the ``A_BIST_*`` pins
     - 5.518
     - 0.300
     - 7.023
     - 0.113
   * - registers into the functional SRAM pins
     - 2.833
     - 0.361
     - 6.131
     - 0.113
   * - read registers to the fail flags
     - 3.795
     - 1.159
     - 6.519
     - 0.400

The ``A_BIST_*`` pins of each SRAM hold by 0.300 to 0.485 ns at the slow
corner and 0.113 to 0.142 ns at the fast one, beside 0.361 to 0.525 ns and
0.113 to 0.205 ns for the same SRAM's functional pins, so the SRAM clock
advance covers both. The collars' access registers arrive 2.118 to 2.194 ns
at the slow corner, beside 2.138 to 2.231 ns for the functional interface
registers of the same rows.

Worst paths and stall
---------------------

``runs/memtest-paths.rst`` gives the five worst paths of every clock, mode and
corner with their split, and ``runs/memtest-stall.rst`` the paths into and out
of the 14 stall copies, whose condition now holds the finished test's term.
Into the copies the worst setup slack is 4.906 ns at the slow corner and the
worst hold slack 0.342 ns at the fast one, to the clock-gate enables 3.865 ns
and 0.426 ns, and to ``A_MEN`` 5.283 ns and 0.339 ns.

Own checks
----------

On K2, ``make memtest-checks`` ran scan shift through all eight chains with
the collars and controller in them, the four-state reset simulation on RTL
and netlist, the layout figures, the TopMetal2 check, the directed
arctangent and restart cases and the fault bench on the routed netlist, the
port paths, the SRAM sides, the clock trees, the spare report with its
damaged copies and the reach tables (``runs/memtest-spare-report.txt``,
``runs/memtest-reach.txt``), and all passed. ``make memtest-handoff`` built
and checked the views (pin order equal to release 1.0's byte for byte, the
abstract equal to release 1.4's but for 315 pins' antenna figures, the
timing views at most 8 ps optimistic), and ``make memtest-handoff-damage``
saw every damaged copy fail.

Earlier releases
----------------

Release 1.6 changed shared flow scripts: ``flow/scan.tcl`` no longer lets a
spare flop end a scan chain, and ``flow/floorplan.tcl``, ``flow/cts.tcl``,
``flow/route.tcl`` and ``flow/global_route.tcl`` have hooks that only
``flow/hdm-1.6.tcl`` switches on. With these scripts, release 1.3's layout
(``make power-gds`` into an empty build folder) and release 1.4's (``make
spare-gds`` into an empty build folder) came out byte for byte as released
(routed DEF MD5 15051642fd4d0d61cce4106a2b8e0e53 and
294f7908b1d9eb353982e14e82d81255), Release 1.0's layout and the 140 MHz grade's, whose stages
reran in the working build folder after the scripts changed, also came out
byte for byte (61dd737c88a3b0c44d8d4e712e1b037f and
3299f2652c473e2d5335709c4b1750f3). Releases 1.0, 1.1, 1.2 and 1.5 were not
rebuilt from an empty folder here; the release run rebuilds all seven.

