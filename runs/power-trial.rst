Power breakdown of release 1.1
==============================

This record analyses release 1.1's layout (run E2) at the sustained workload
before any change for release 1.3, and sizes each measure of the plan from
it. ``make power-breakdown`` makes every figure here, into
``build/breakdown/e2``.

How the figure is made
----------------------

The routed netlist of run E2 runs the locked testbench's workload run in the
simulator, without cell delays, and dumps every net. A reducer counts, for
each pin, its transitions, its rising edges and its time high over the whole
run (340,319 ns). OpenROAD then reads E2's routed DEF, the typical Liberty
views, the extraction at the typical corner of E2's sign-off run and every
port's driver (``sg13g2_buf_4``) and load (20 fF), sets each pin's activity
from the simulation, and reports the power of every instance. No clock is
defined while the power is computed, since a defined clock would replace the
simulated activity of 3,233 clock pins by the clock's own rate. All 161,007
pins take their activity from the simulation. A register's clock pin power is
its internal power with only its clock pin switching.

The total agrees with the sign-off's figure to 0.44%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off, run E2 (mW)
     - This analysis (mW)
     - Difference
   * - power
     - 70.379
     - 70.066
     - -0.313 mW (-0.44%)
   * - internal
     - 50.899
     - 50.802
     - -0.097 mW
   * - switching
     - 19.467
     - 19.251
     - -0.216 mW
   * - clock
     - 12.251
     - 12.251
     - 0.000 mW
   * - sequential
     - 32.155
     - 32.066
     - -0.089 mW
   * - combinational
     - 11.441
     - 11.259
     - -0.183 mW
   * - SRAMs
     - 14.531
     - 14.490
     - -0.042 mW

Instance by instance, the 159,296 instances whose pins are never unknown in
the simulation differ from the sign-off's by +0.001 mW in all. The other
11,667 instances have a pin that is unknown for more than 1% of the run, and
they give the whole difference of -0.314 mW. The sign-off's own activity run
is two-state and gives such nets random values, where this reducer keeps the
last known value. The same method on release 1.0's routed layout gives
69.788 mW against run S5's 70.075 mW (-0.41%).

Power by kind
-------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Instances
     - Power (mW)
     - Share
   * - clock tree buffers, internal
     - 1,113
     - 3.725
     - 5.3%
   * - clock gates, internal
     - 14
     - 0.046
     - 0.1%
   * - register clock pins, internal
     - 6,559
     - 23.935
     - 34.2%
   * - registers other than their clock pins, internal
     -
     - 5.662
     - 8.1%
   * - combinational cells and repair buffers, internal
     - 37,914
     - 2.966
     - 4.2%
   * - SRAMs, internal
     - 8
     - 14.467
     - 20.6%
   * - net switching, clock nets
     -
     - 8.480
     - 12.1%
   * - net switching, other nets
     -
     - 10.771
     - 15.4%
   * - leakage
     -
     - 0.013
     - 0.0%
   * - total
     -
     - 70.066
     - 100%

Power by unit
-------------

Registers and SRAMs belong to the unit that their name begins with. Every
other cell is traced forward through the netlist, a clock cell to the
registers and SRAMs that it clocks and any other cell to the register, SRAM
and clock-gate inputs and block outputs that it reaches. Its power is split
among the units in proportion to the endpoints reached in each (1.391 mW of
cells reach more than one unit).

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Clock tree (mW)
     - Registers (mW)
     - Combinational (mW)
     - SRAMs (mW)
     - Total (mW)
   * - ingest
     - 304
     - 0.757
     - 1.773
     - 0.322
     - 0
     - 2.852
   * - sequencer
     - 131
     - 0.275
     - 0.595
     - 0.021
     - 0
     - 0.892
   * - broadcast
     - 672
     - 1.090
     - 2.968
     - 0.173
     - 0
     - 4.231
   * - ``lanes[0]``
     - 1,256
     - 2.168
     - 6.416
     - 3.612
     - 0
     - 12.195
   * - ``lanes[1]``
     - 1,256
     - 2.240
     - 6.527
     - 3.566
     - 0
     - 12.333
   * - state store
     - 668
     - 1.232
     - 2.731
     - 0.370
     - 7.572
     - 11.904
   * - trace store
     - 301
     - 0.828
     - 1.138
     - 0.865
     - 6.918
     - 9.750
   * - arctangent
     - 730
     - 1.192
     - 2.859
     - 0.260
     - 0
     - 4.311
   * - framer
     - 977
     - 1.902
     - 4.296
     - 0.034
     - 0
     - 6.232
   * - raw-trace pipe
     - 260
     - 0.545
     - 2.743
     - 1.790
     - 0
     - 5.078
   * - top level
     - 4
     - 0.022
     - 0.020
     - 0.246
     - 0
     - 0.288

SRAMs
-----

Every SRAM sees all 40,835 clock edges of the run. Its power is split by the
duty of ``A_MEN``, which in the timer's model enters linearly.

.. list-table::
   :header-rows: 1

   * - SRAMs
     - Enabled edges
     - Power each (mW)
     - Enabled cycles (mW)
     - Idle cycles (mW)
   * - state store, field 0 of each lane
     - 40.1%
     - 1.904, 1.903
     - 1.822
     - 0.082
   * - state store, field 1 of each lane
     - 40.1%
     - 1.883, 1.882
     - 1.813
     - 0.069
   * - trace store, bank 0 of each lane
     - 20.1%
     - 1.674
     - 1.134
     - 0.541
   * - trace store, bank 1 of each lane
     - 20.1%
     - 1.785
     - 1.240
     - 0.545

The idle cycles of a trace SRAM cost 0.54 mW because its data and address
inputs follow the ingest's registers, which load every beat, while the SRAM
is not enabled. ``A_WEN`` of a trace SRAM toggles 16 times in the run, at the
bank swaps, and that of a state SRAM about 16,300 times, each time with the
access.

Register banks that hold
------------------------

Registers are grouped by their RTL name with the bit indices removed. The
hold share is, per bit, one less the ratio of the transitions at Q to the
rising edges at the clock pin, averaged over the bank. It is the share of the
clocked cycles in which the bit loads the value that it already holds. A
stretch in which a net is unknown counts no transition, which makes the hold
share of a few banks, such as the lanes' sums, look higher than it is. The
141 banks that hold in at least 95% of their cycles have 3,927 bits and
15.07 mW of clock pin power. The 24 banks with the most clock pin power:

.. list-table::
   :header-rows: 1

   * - Register bank
     - Bits
     - Clock pins (mW)
     - Clocked edges a bit
     - Hold share
   * - ``framer.fifo.memory``
     - 528
     - 2.442
     - 40,835
     - 99.9%
   * - ``broadcast.taps``
     - 448
     - 1.902
     - 33,568
     - 100.0%
   * - ``lanes[0].lane_unit.group_buffer``
     - 512
     - 1.639
     - 33,568
     - 98.5%
   * - ``lanes[1].lane_unit.group_buffer``
     - 512
     - 1.639
     - 33,568
     - 98.5%
   * - ``arctan.rotation``
     - 353
     - 1.264
     - 33,568
     - 95.9%
   * - ``arctan.carry_phase``
     - 144
     - 0.542
     - 33,568
     - 97.1%
   * - ``framer.response_word``
     - 128
     - 0.541
     - 33,568
     - 100.0%
   * - ``raw_pipe.stage1_data``
     - 128
     - 0.495
     - 40,835
     - 50.0%
   * - ``raw_pipe.stage2_data``
     - 128
     - 0.495
     - 40,835
     - 50.0%
   * - ``framer.step_slot``
     - 128
     - 0.486
     - 33,568
     - 99.7%
   * - ``ingest.status_snapshot``
     - 72
     - 0.368
     - 40,835
     - 100.0%
   * - ``lanes[*].lane_unit.sums``
     - 96 each
     - 0.311 each
     - 33,568
     - 66.6%
   * - ``lanes[*].lane_unit.filter_high``
     - 92 each
     - 0.302, 0.301
     - 33,568
     - 57.7%, 57.5%
   * - ``arctan.carry_position``
     - 90
     - 0.300
     - 33,568
     - 97.6%
   * - ``lanes[*].lane_unit.filtered``
     - 80 each
     - 0.257 each
     - 33,568
     - 50.5%, 50.7%
   * - ``ingest.trace_write_data``
     - 64
     - 0.248
     - 40,835
     - 50.3%
   * - ``state_store.*.write_data``
     - 64 each
     - 0.218 to 0.225
     - 33,568
     - 91.6% to 93.5%
   * - ``state_store.*.read_data``
     - 64 each
     - 0.210 to 0.222
     - 33,568
     - 90.6% to 93.6%
   * - ``trace_store.*.read_data``
     - 64 each
     - 0.206 to 0.207
     - 33,568
     - 94.0%
   * - ``lanes[*].lane_unit.filter_low``
     - 64 each
     - 0.206, 0.205
     - 33,568
     - 50.7%, 50.6%
   * - ``lanes[*].lane_unit.stage_position``
     - 63 each
     - 0.202 each
     - 33,568
     - 94.4%
   * - ``broadcast.shot_cosine``, ``broadcast.shot_negated_sine``
     - 48 each
     - 0.156 each
     - 33,568
     - 100.0%
   * - ``framer.out_tdata``
     - 32
     - 0.126
     - 34,031
     - 98.7%
   * - ``ingest.write_value``
     - 24
     - 0.123
     - 40,835
     - 100.0%

The bank figures of every register are in ``build/breakdown/e2/tables``.

Size of each measure
--------------------

A gate saves its bank's clock pin power in the cycles in which it is closed.
For a gate whose enable is the bank's own load condition, those are the
cycles in which the bank holds, so the saving is at least the clock pin power
times the hold share, less the gate's own clock pin (0.0033 mW each, from the
14 stall gates). The leaves of the tree behind a gate stop too. The clock
network's 12.25 mW, spread over its 6,559 register sinks, gives 0.00186 mW a
sink, which bounds that share from above, since the trunk keeps running. The
two figures bound each measure's saving.

.. list-table::
   :header-rows: 1

   * - Measure
     - Gates
     - Bits
     - Clock pins (mW)
     - Saving, clock pins alone (mW)
     - Saving with the tree's share (mW)
   * - lanes: group buffers (2 x 512), window sums, previous phase, hand-off words
     - 22
     - 1,396
     - 4.53
     - 4.18
     - 6.62
   * - framer: FIFO words (16 x 33), step slots, response words, FIFO beat, output register
     - 28
     - 867
     - 3.79
     - 3.69
     - 5.30
   * - broadcast: taps (448), NCO step, shot carriers
     - 37
     - 568
     - 2.32
     - 2.19
     - 3.25
   * - arctangent: each stage by its valid bit
     - 10
     - 718
     - 2.57
     - 2.44
     - 3.73
   * - SRAM interfaces: read data (8 x 64), state write data (4 x 64), held phase write-back
     - 16
     - 868
     - 2.93
     - 2.69
     - 4.20
   * - ingest: status counters, write fields, status snapshot, trace write data
     - 8
     - 275
     - 1.31
     - 1.16
     - 1.61
   * - total
     - 121
     - 4,692
     - 17.45
     - 16.36
     - 24.72

Clock gating by enable is therefore worth 16 to 25 mW, two to three times
the 7.1 mW that the target asks for, before any other measure. The plan's
other measures are sized from the same tables.

- The clock tree (12.25 mW) shrinks with the gates, as the last column counts.
  Placing the gates with their sinks and keeping the SRAM clock advance are
  part of that measure, not a saving of their own.
- Cells that repair grew or inserted are among the combinational cells, whose
  internal power is 2.97 mW in all. Downsizing where the slack allows can
  give back a small part of it, under 0.3 mW.
- ``A_WEN`` low outside enabled cycles: a trace SRAM's ``A_WEN`` hardly
  toggles, and the idle cycles of all four state SRAMs cost 0.30 mW with every
  pin counted. The measure is worth under 0.3 mW and was not taken.
- Operands held where a stage's data is not valid: in the arctangent this is
  the stage gating above. In the lanes the pipeline registers between the
  products hold in 50 to 58% of their cycles (``filter_high``, ``filtered``,
  ``filter_low``, about 1.5 mW of clock pins in both lanes), worth about
  0.8 mW by clock pins alone. It was not needed for the target and was not
  taken.
- The raw-trace bus's 256 data bits load every cycle, as the interface
  specification requires, and the SRAMs' 14.5 mW is the schedule's own.
