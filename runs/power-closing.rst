Closing release 1.3
===================

Release 1.3 was closed in three steps. A trial laid out release 1.1's RTL
unchanged with the new settings, the clock gates of the power breakdown
(``runs/power-trial.rst``) went into the RTL one measure at a time, judged at
placement, and the full RTL was laid out, recovered and signed off. Every
layout below is ``make power-gds`` at 4 threads unless another command is
named.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Setup, slow
     - Hold, fast
     - Power, typical
   * - W0
     - ``make power-trial``, then recovery, ECO and GDS: release 1.1's RTL
       laid out again in release 1.0's outline, ``signoff run`` with
       ``--only timing,layout``
     - +0.342 ns
     - +0.097 ns
     - 70.13 mW
   * - W1
     - release 1.3's RTL at commit 2816685, full sign-off
     - +0.380 ns
     - +0.104 ns
     - 48.47 mW
   * - W2
     - the same layout, full sign-off with ``--record``
     - +0.380 ns
     - +0.104 ns
     - 48.47 mW

W0 shows that the new implementation alone gives back nothing (70.13 mW
against E2's 70.38 mW). W1 failed two checks. Its crossing entry still named
the FIFO memory as one register, where release 1.3 has a register per word
(``framer.fifo.memory[*].word``), and ``runs/signoff.csv`` had no rows for
``hdm-1.3``. W2 ran with the entry corrected and wrote the rows, and passed
every check (``runs/signoff-1.3.txt``).

The first two routes of release 1.3's RTL overflowed the global routes by one
track under SRAM row 3, where the vertical channel meets the middle band:
first on Metal1 at a trace SRAM's corner, then, with the channel's entrances
capped alone, on Metal3 at a state SRAM's corner. The grade's settings for the
same place, a cap of 35% over 40 um of the entrances and a middle band of 220
of the free height's 680 shares, routed with no overflow, and
``flow/hdm-1.3.tcl`` keeps them.

Three further layouts tried to move every clock gate onto the centre of its
registers before the tree was built, and to hold the gates in place while it
was built. Moving all 135 overflowed a lane's middle by one track. Moving the
109 gates that clock registers alone overflowed the west column by one track
at the ingest's sample gate. Holding the gates where placement put them left
one trace SRAM's clock 1.017 ns ahead, outside the tree stage's window, and
overflowed the lane's middle by one track once the window was widened. None
was kept. The tree builder itself moves each gate to its sinks, and in W2 the
median gate lies 7.2 um from the centre of its registers and 115 of the 135
within 50 um (``runs/power-clocks.txt``).

Measures
--------

``make power-measures`` takes release 1.1's RTL and puts in the files of
``power/rtl`` one measure at a time, each step keeping those before it. Each
step is synthesized, placed and given its clock tree with release 1.3's
settings, and its power is computed with the workload's activity on the
netlist with its tree. Placed power reads 5 to 8% below routed power (release
1.0: 66.11 mW placed with its tree against 69.79 mW routed, by the same
script), so the steps are compared with each other, not with the target.

.. list-table::
   :header-rows: 1

   * - Step
     - Measure
     - Gates
     - Total (mW)
     - Gain (mW)
     - Register clock pins (mW)
     - Clock tree buffers and nets (mW)
   * - 0
     - release 1.1's RTL
     -
     - 65.90
     -
     - 23.96
     - 10.33
   * - 1
     - lanes: group buffers, window sums, previous phase, hand-off words
     - 22
     - 61.72
     - 4.18
     - 20.17
     - 9.59
   * - 2
     - framer: FIFO words, step slots, response words, FIFO beat, output
       register
     - 28
     - 56.69
     - 5.04
     - 16.39
     - 8.21
   * - 3
     - broadcast: taps, NCO step, shot carriers
     - 37
     - 54.13
     - 2.55
     - 14.07
     - 7.99
   * - 4
     - arctangent: each stage by its valid bit
     - 10
     - 50.91
     - 3.22
     - 11.82
     - 6.93
   * - 5
     - SRAM interfaces: read data, write data, held phase write-back
     - 16
     - 47.29
     - 3.62
     - 9.45
     - 5.42
   * - 6
     - ingest: status counters, write fields, status snapshot, trace write
       data
     - 8
     - 44.60
     - 2.68
     - 8.25
     - 5.67

The six steps gain 21.3 mW at placement, within the 16 to 25 mW that the
breakdown sized. The ingest's step gains more than its registers, since the
trace SRAMs' data inputs now change only with a sample, which cuts their idle
power from 0.54 to 0.24 mW each. The tree's buffers rise in steps 1, 3 and 6,
where a gate's branch adds buffers, and fall where whole branches stop.

The layout's own measure is the recovery stage (``flow/route_recover.tcl``)
on the routed database. It resized 715 cells, took out 45 repair buffers and
added 2, for 43 cells and 3,219 um2 less, and raised the worst setup slack
from +0.139 to +0.300 ns with the sign-off's spread of capacitance. Power
went from 48.53 mW after routing to 48.45 mW after recovery (sign-off's power
check alone on each database), and the timing ECO then added hold cells for
48.47 mW. Most cells are already the smallest size, and the repair buffers
mostly carry the fanout limit of 8, so there is little to give back.

Power by kind
-------------

Both columns come from ``make power-breakdown`` and ``make
power-closing-breakdown``, each with the parasitics of its sign-off run. The
script reads 47.90 mW for W2 against sign-off's 48.47 mW (-1.18%), the
difference again in nets that are unknown in part of the simulation.

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.1, run E2 (mW)
     - Release 1.3, run W2 (mW)
   * - clock tree buffers, internal
     - 3.725 (1,113 cells)
     - 2.387 (1,455 cells)
   * - clock gates, internal
     - 0.046 (14)
     - 0.272 (135)
   * - register clock pins, internal
     - 23.935
     - 8.227
   * - registers other than their clock pins, internal
     - 5.662
     - 6.584
   * - combinational cells and repair buffers, internal
     - 2.966
     - 3.085
   * - SRAMs, internal
     - 14.467
     - 12.969
   * - net switching, clock nets
     - 8.480
     - 3.967
   * - net switching, other nets
     - 10.771
     - 10.398
   * - leakage
     - 0.013
     - 0.012
   * - total
     - 70.066
     - 47.901

Power by unit
-------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.1, run E2 (mW)
     - Release 1.3, run W2 (mW)
   * - ingest
     - 2.852
     - 1.269
   * - sequencer
     - 0.892
     - 0.881
   * - broadcast
     - 4.231
     - 1.259
   * - ``lanes[0]``
     - 12.195
     - 9.679
   * - ``lanes[1]``
     - 12.333
     - 10.006
   * - state store
     - 11.904
     - 9.839
   * - trace store
     - 9.750
     - 6.679
   * - arctangent
     - 4.311
     - 1.227
   * - framer
     - 6.232
     - 1.382
   * - raw-trace pipe
     - 5.078
     - 5.267
   * - top level
     - 0.288
     - 0.414

The state SRAMs keep their 1.90 and 1.88 mW each, and the trace SRAMs fall
from 1.67 and 1.78 to 1.30 and 1.41 mW, all of it in their idle cycles.

Timing
------

The worst paths of every clock, mode and corner, with their split into
period, skew, cells and wires, are in ``runs/power-paths.rst``, generated by
``make power-timing-paths`` with the parasitics of run W2.

.. list-table::
   :header-rows: 1

   * - Clock, mode, check
     - Worst path
     - Slack
   * - ``core_clk``, func, setup slow
     - lane 1's ``stage_shot[10]`` into ``sums[23]``: 7.172 ns of cells in
       26 logic cells and 4 buffers, 0.060 ns of wires, skew -0.307 ns, since
       the sums' gate below the lane's gate clocks them early
     - +0.379 ns
   * - ``fabric_clk``, func, setup slow
     - the core reset's synchronizer into the FIFO's write-side reset
       synchronizer, bound 8.333 ns
     - +2.786 ns
   * - ``core_clk``, func and shift, hold fast
     - a group buffer bit into the scan input of the next one
     - +0.104 ns
   * - ``fabric_clk``, func and shift, hold fast
     - ``out_tdata[9]`` to its port
     - +0.124 ns
   * - ``core_clk``, shift, setup slow
     - a FIFO read pointer bit into its synchronizer, bound 8.333 ns
     - +7.497 ns
   * - ``fabric_clk``, shift, setup slow
     - a FIFO word into ``out_tdata[0]``, bound 8.333 ns
     - +6.015 ns

Every clock gate's enable meets the gate's latch at both corners (sign-off's
slack check, gating included). The stall copies, their paths into D, to their
gates' enables and to ``A_MEN`` are in ``runs/power-stall.rst``: into the 14
copies at least +4.466 ns setup and +0.385 ns hold, to the stall gates
+3.260 / +0.277 ns and to ``A_MEN`` +3.520 / +0.399 ns.

Clock trees
-----------

``make power-clock-gates`` reads the routed layout with its own extraction.
``runs/power-clocks.txt`` gives every gate's level, registers, distance from
them, insertion delay at its clock pin and the latency and skew of its
registers at both corners. The tree stage's report gives 12 levels on
``core_clk`` and 6 on ``fabric_clk``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers, SRAMs, gates
     - Insertion, min to max
     - Mean
     - Skew
   * - ``core_clk``
     - slow
     - 6,501, 8, 134
     - 1.868 to 2.169 ns
     - 1.989 ns
     - 0.301 ns
   * - ``core_clk``
     - fast
     - 6,501, 8, 134
     - 0.836 to 1.050 ns
     - 0.912 ns
     - 0.214 ns
   * - ``fabric_clk``
     - slow
     - 66, 0, 1
     - 0.996 to 1.010 ns
     - 1.002 ns
     - 0.014 ns
   * - ``fabric_clk``
     - fast
     - 66, 0, 1
     - 0.437 to 0.459 ns
     - 0.448 ns
     - 0.022 ns

Release 1.1 had 0.167 ns of skew and 1.618 ns of mean latency at the slow
corner. The gated branches are balanced against the free ones more coarsely,
and 96 of the 135 gates sit below a stall gate, so the skew grew. Sign-off's
clock check passes (port registers within 0.224 ns of their mean).

The SRAM clock advance, the interface registers' mean latency less the SRAM
clock's, is kept at release 1.0's:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Slow
     - Fast
   * - state store, lane 0, field 0
     - 1.035 ns
     - 0.450 ns
   * - state store, lane 0, field 1
     - 0.961 ns
     - 0.403 ns
   * - state store, lane 1, field 0
     - 0.991 ns
     - 0.403 ns
   * - state store, lane 1, field 1
     - 1.021 ns
     - 0.455 ns
   * - trace store, lane 0, bank 0
     - 1.018 ns
     - 0.456 ns
   * - trace store, lane 0, bank 1
     - 1.021 ns
     - 0.454 ns
   * - trace store, lane 1, bank 0
     - 1.030 ns
     - 0.470 ns
   * - trace store, lane 1, bank 1
     - 0.936 ns
     - 0.406 ns

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3, run W2
   * - power at the workload, typical corner
     - 48.47 mW (release 1.1: 70.38 mW, target at most 63.3 mW)
   * - leakage at the slow corner
     - 61.03 uW, 40.13 uW in the standard cells and 20.91 uW in the SRAMs
       (``make power-timing-paths``)
   * - static IR drop
     - VDD 0.118% (1.41 mV), VSS 0.143% (1.72 mV)
   * - cells
     - 29,928 synthesized, 6,567 registers and 135 clock gates; 38,697 in the
       final layout, besides 1,198 antenna diodes and the fill
   * - cell area
     - 726,807 um2, with the SRAMs' 1,200,819 um2 52.8% of the core
   * - block cycles at the workload
     - 2,086

.. image:: power.png
   :width: 480

The picture is ``make power-picture`` of the layout of run W2.

The next 10%
------------

A further 4.8 mW would not come from clock gating. The register clock pins
left are 8.2 mW, most of them in banks that load new data every cycle: the
raw-trace bus (1.0 mW of clock pins, 5.3 mW with its wires, fixed by the
interface specification) and the lanes' pipeline between the products
(3.6 mW of clock pins), whose registers are clocked in 97.6% of the unstalled
cycles with valid data. The SRAMs' 13.0 mW is the schedule's, with the state
SRAMs enabled in 40% of the cycles. The next 10% would need a change of
function, schedule or supply, such as fewer state SRAM accesses, fewer
product bits in the lanes or a lower supply, none of which release 1.3
allows. Within the layout, the tree's
6.4 mW could fall by some tenths with fewer levels below the stall gates.
