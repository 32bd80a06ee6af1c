Release 1.3, the power-recovered block
======================================

Release 1.3 of ``hdm`` is release 1.1's 120 MHz block laid out again for
less power, for new chips that take it in place of release 1.1. It has
release 1.1's function bit for bit, its ports and their formats, its
latencies and schedules, and release 1.0's outline, pins and pin order. Its
power at the sustained workload, at the typical corner, is to be at most
63.3 mW, 10% below release 1.1's 70.4 mW. Every other limit is that of the
120 MHz block. Its sign-off configuration is ``hdm-1.3``.

Where the power goes
--------------------

The power breakdown of release 1.1's layout (``runs/power-trial.rst``) puts
34% of the 70.1 mW that it computes into the clock pins of registers, and
another 17% into the clock tree's buffers and wires. Most of the clock pin
power is spent on banks that hold their value. The FIFO words, the taps, the
group buffers, the arctangent's stages, the SRAM read and write registers and
the hand-off, configuration and status registers hold in 90 to 100% of their
clocked cycles. The SRAMs take 14.5 mW, nearly all of it in the cycles that
the schedule enables them. The raw-trace bus loads every cycle, as the
interface specification requires.

Release 1.3 therefore gates the clocks of the banks that hold, each bank with
an integrated clock gate of its own. No other measure was needed to reach the
target.

Clock gates
-----------

Every gate is an instance of the design's clock-gate wrapper
``hdm_clock_gate`` (cell ``sg13g2_slgcp_1``). Its test enable is on
``scan_en``, so every gate is open while the chains shift. No bank of fewer
than 8 bits has a gate. In a processing region the gate sits below the
region's stall gate, so that a stall still holds every register of the region
in the next cycle. The ingest's banks are gated from the ungated ``core_clk``,
the FIFO's words from the ungated ``core_clk`` and the output register from
``fabric_clk``, since those sides are never stalled.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Parent clock
     - Enable
     - Bits each
   * - ingest, status counters
     - 5
     - ``core_clk``
     - the counter's own increment
     - 16, 16, 16, 8, 16
   * - ingest, configuration write fields
     - 1
     - ``core_clk``
     - a write header
     - 41
   * - ingest, status tag and snapshot
     - 1
     - ``core_clk``
     - the cycle after a status header
     - 88
   * - ingest, trace write lane, address and data
     - 1
     - ``core_clk``
     - a sample beat
     - 74
   * - broadcast, NCO step
     - 1
     - broadcast stall gate
     - a step write
     - 24
   * - broadcast, taps
     - 32
     - broadcast stall gate
     - a write of that tap
     - 14
   * - broadcast, each shot's carrier
     - 4
     - broadcast stall gate
     - that shot's lookup cycle
     - 24
   * - each lane, group buffer words
     - 8
     - lane stall gate
     - the load of that word
     - 64
   * - each lane, window sums
     - 1
     - lane stall gate
     - a valid stage 5
     - 96
   * - each lane, previous phase
     - 1
     - lane stall gate
     - a valid stage 5 of shot 0
     - 16
   * - each lane, hand-off words
     - 1
     - lane stall gate
     - a final window
     - 74
   * - trace store, read data of each SRAM
     - 4
     - the SRAM's stall gate
     - the cycle after a read
     - 64
   * - state store, read data of each SRAM
     - 4
     - the SRAM's stall gate
     - the cycle after a read
     - 64
   * - state store, write data of each SRAM
     - 4
     - the SRAM's stall gate
     - a write request
     - 64
   * - state store, held phase write-back of each SRAM
     - 4
     - the SRAM's stall gate
     - a new phase for that SRAM
     - 25
   * - arctangent stages
     - 10
     - arctangent stall gate
     - the stage's valid input
     - 42 to 82
   * - framer, step slots
     - 8
     - framer stall gate
     - a step for that slot
     - 16
   * - framer, frame block number
     - 1
     - framer stall gate
     - a frame begin
     - 16
   * - framer, response words
     - 1
     - framer stall gate
     - a response request
     - 128
   * - framer, FIFO beat
     - 1
     - framer stall gate
     - a chosen beat
     - 33
   * - FIFO words
     - 16
     - ``core_clk``
     - a write of that word
     - 33
   * - framer, output register
     - 1
     - ``fabric_clk``
     - a beat loaded or a frame closed
     - 34

These are 121 gates beside release 1.1's 14 stall gates. The SRAM read
registers load only in the cycle after a read, which is correct because the
SRAM holds its output while its enable is low. A register of one bit
beside each SRAM records that read for its gate. A register that a gate holds keeps a value
that release 1.1 would have replaced, but only in cycles in which no unit
reads it, so the block's outputs equal release 1.1's in every cycle.

Timing of the gates
-------------------

No pipeline register is removed, and no data path changes. The register that
a bank loads from is the one that release 1.1 had, and the enable
multiplexer in front of each gated register is gone, which shortens its data
path. Each enable is a register output or a few gates of decode, with one
exception. The ingest's enables of the status counters, the write fields and
the trace write data are decoded from the beat at ``in_tdata``,
``in_tuser``, ``in_tvalid`` and ``in_tlast``, the same logic that drove the
enable multiplexers in release 1.1. They now end at a gate's latch, whose
clock arrives earlier than the registers' clocks, so these paths have about
the tree's last levels less time than before. The output register's enable
comes from ``out_tready`` through the same logic as before.

The stall stays one registered condition. Its 14 copies hold every lane,
broadcast, arctangent and processing-side SRAM enable register in the next
cycle through the regional gates, with no multicycle path, and every
processing-side ``A_MEN`` is still the request register and the copy's
inverse. The raw-trace bus keeps its two register stages, and scan stays full
in eight chains with release 1.0's assignment by domain.

Implementation
--------------

Release 1.3 is laid out from synthesis at 8.333 ns with release 1.0's
floorplan, outline, pins and pin order. The settings are
``flow/hdm-1.3.tcl``. The clock tree builds a branch below each gate, and the
SRAM clock advance of release 1.0 is kept. After routing, a recovery stage
(``flow/route_recover.tcl``) makes smaller or takes out the cells that repair
grew or put in where the layout has slack to spare, with hold and the port
paths' edge rule still met. The scripted timing ECO on the routed database
then fixes the last violations. The layout carries no spare cells.
