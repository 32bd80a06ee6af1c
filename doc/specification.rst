Concrete-HDM specification
==========================

Concrete-HDM is the slow-time heterodyne demodulator of a dual-pulse DAS
interrogator. Every shot delivers one 16-bit backscatter sample for each fiber
position. The two pulses are offset in frequency, so the samples of one
position carry a carrier from shot to shot. The block mixes that carrier down
with a per-shot NCO, filters and decimates each position's I/Q sequence by 16,
takes the phase of the filtered vector and sends the wrapped phase step from
one output to the next (strain-rate form).

It is one flat hard block on IHP SG13G2, with the single level and top module
``hdm``, closed at 120 MHz at the slow corner (1.08 V, 125 C). What is seen at
the ports, with the exact arithmetic, is given in the interface specification.
The signals between units are given in the unit interfaces.

Data flow
---------

Samples arrive shot by shot and are used position by position, so the block
corner-turns them in blocks of four shots. The ingest writes a block into one
bank of the trace store in arrival order while two lanes read the previous
block from the other bank. A lane takes one sample per cycle, so a block of N
positions takes 2N cycles (2,048 at N = 1,024) plus fill and drain. Each lane
keeps two 32-shot window sums per position in the state store, reads and writes
them once per block, and hands every completed window to the shared
arctangent. The framer puts the steps back in position order and sends them
through an asynchronous FIFO on the fabric clock.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Contents
   * - Ingest
     - ``hdm_ingest``
     - core
     - stream parser, pending write and status read, corner-turn writer
   * - Trace store
     - ``hdm_trace_store``
     - core
     - four 512x64 SRAMs and their bank ownership
   * - Sequencer
     - ``hdm_sequencer``
     - core
     - block hand-over, read and state schedules, restarts, position count,
       stall condition
   * - Broadcast
     - ``hdm_broadcast``
     - core
     - 24-bit NCO, quarter-wave table, 32 taps of 14 bits
   * - Lane (two)
     - ``hdm_lane``
     - core
     - group buffer, I/Q mixer, four filter products, window sums
   * - State store
     - ``hdm_state_store``
     - core
     - four 512x64 SRAMs
   * - Arctangent
     - ``hdm_arctan``
     - core
     - narrowing to 18 bits, vectoring CORDIC, phase step
   * - Framer
     - ``hdm_framer``, ``hdm_async_fifo``
     - core and fabric
     - frame assembly, reordering, responses, asynchronous FIFO
   * - Raw-trace pipe
     - ``hdm_raw_pipe``
     - core
     - the two register stages of the capture block's bus
   * - Wrappers
     - ``hdm_sram``, ``hdm_clock_gate``, ``hdm_sync``, ``hdm_reset_sync``
     -
     - kit SRAM, ``sg13g2_slgcp_1``, synchronizer, reset synchronizer

The lane count is 2. Each lane owns one trace SRAM in each bank and one pair
of state SRAMs, so every SRAM port serves one lane on a fixed schedule. A third
lane would need a fifth state access in every four cycles, which the eight
single-port SRAMs do not have.

Memories and schedules
----------------------

All eight memories are ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784.48 x 191.34 um,
pins on one long edge, Metal1 to Metal4 blocked).

Trace SRAM T[l][k] belongs to lane l and bank k. Beat g of shot s (positions
4g to 4g + 3) is written to T[g mod 2][w] at address 128s + floor(g/2), where w
is the ingest's bank. Banks change owner only when the ingest has completed a
block and the processing side has finished the previous one, so no SRAM is
read and written within one block.

In round r (16 cycles) lane l processes group g = 2r + l. In cycle c of the
round it takes position 4g + floor(c/4) at shot c mod 4, so the shot, and with
it the carrier and the taps, changes every cycle. The four words of the next
group are read during the current round into a second buffer, one read every
four cycles.

State SRAMs S[l][a] and S[l][b] belong to lane l. Position 4g + i of lane l is
at address 4 floor(g/2) + i in both. Word a holds window field 0 (two 24-bit
sums and a 16-bit phase slot) and word b holds field 1. The last phase of a
position lives in the slot of the field that completed last. Both words are
read once per position per block, at least three cycles ahead of the first
accumulation. In a block with p < 3 both are written after the fourth shot
with the phase slots masked off. In a block with p = 3 the live field is
written after the fourth shot, and the completed field once after the
arctangent, with zero sums and the new phase. Each state SRAM therefore has one
read and one write in every four cycles, on fixed slots.

SRAM contents are never trusted. On shot 0 of every block with p = 0 the newer
window starts from zero, whatever the state read returns, so a window starts
clean in steady state and after a restart alike.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - R0
     - trace or state address registered beside the SRAM pins
   * - R1
     - SRAM access, read data registered at the pins with no logic between
   * - L0
     - sample select from the group buffer, broadcast operands registered in
       the lane
   * - L1, L2
     - sample times cosine and negated sine, rounded to 16 bits
   * - L3, L4
     - I and Q times both taps, rounded to 20 bits
   * - L5
     - window sums in 24 bits, seeded by the state read on shot 0
   * - W
     - state write registered beside the SRAM pins
   * - A0 to An
     - narrowing to 18 bits, CORDIC, step
   * - F
     - FIFO write

The broadcast unit runs ahead of the lanes so that each carrier and tap meets
its sample, and the previous phase travels with the window sums to the
arctangent. Both lanes finish a position in the same cycle, so lane 1's result
enters the arctangent one cycle after lane 0's.

Stall
-----

One registered condition stops the processing side: the output FIFO is nearly
full, or no work is waiting (the sequencer has finished and drained its block,
no complete block waits in the trace store and no write or status read is
pending). When the stall register is set, no register of the sequencer,
broadcast unit, lanes, arctangent or framer core side changes at the next edge,
and no processing-side SRAM access takes place. A stalled cycle is then a cycle
taken out of the unstalled run, so backpressure leaves the output bit for bit
the same.

The condition is computed once and registered in one copy per region (each
lane, the broadcast unit, the sequencer, the arctangent, the framer core side
and each SRAM), 14 copies in all, with the same input, which is a function of
core-domain registers only. The two SRAMs of a row stand about 785 um apart,
so each has its own copy. Each copy drives its region's clock gate and its
SRAM's ``A_MEN`` and ``A_REN``, so the stall reaches 5,315 registers through
14 clock-gate enables in one cycle. Two copies reach more: the framer's copy
holds the FIFO's write enable (528 word bits, the write pointer and the
nearly-full flag), and the sequencer's copy holds the ingest's ready and
pending flags and the trace store's bank select. No multicycle or false path
is set on these nets. The copies are placed with their loads, without a
region of their own, so the lane copies stand 718 and 977 um from their clock
gates, near the arctangent. Their paths keep over 4 ns of slack (closing
run S5).

The ingest, the raw-trace pipe, the FIFO write pointer, the nearly-full flag,
the cut-frame state and every synchronizer run on the ungated clock. A trace
SRAM's enable is the ingest's write enable while the ingest owns its bank, and
the processing side's enable gated by the stall otherwise.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
     - Setup uncertainty
     - Registers
   * - ``core_clk``
     - ``core_clk``
     - 8.333 ns
     - 40 ns
     - 0.25 ns
     - all but the fabric side
   * - ``fabric_clk``
     - ``fabric_clk``
     - 10 ns
     - 40 ns
     - 0.30 ns
     - FIFO read side, output stream

The clocks are asynchronous in both modes, and hold uncertainty is 50 ps. In
``shift`` mode ``scan_en`` and ``test_mode`` are held at 1. Capture runs at the
shift clock with ``scan_en`` low, so its paths are the functional ones at 40 ns
and ``func`` covers them. Scan is full, in eight chains: chains 0 to 6 carry the
core domain and chain 7 the fabric domain, so no chain changes clock. The
chains are stitched by location after global placement. Each ends on a flop
with a reset, so ``scan_out`` is known after reset in functional mode, and never
on the first stage of a synchronizer. Clock
gates take ``scan_en`` on their test enable. The SRAMs' BIST inputs are tied
off.

The chains test the standard-cell logic that ends at a register. They do not
test the SRAM arrays, which have no test access, and they do not observe a
cone that ends at an SRAM input pin. Of the 2,272 SRAM input pins, 1,592 are
tied and 8 are clocks. The other 672 (84 for each SRAM) end unobserved cones:
620 are driven by a register through buffers alone and 52 through logic gates
(address, ``A_MEN`` and ``A_REN``), as ``make sram-cones`` counts on the
routed netlist. Faults there, in the SRAMs, and in the logic from an SRAM's
read data to the next registers (not controlled by scan) are found only by
functional tests.

Ports and budgets
-----------------

Every input is driven by ``sg13g2_buf_4`` and every output drives 20 fF (about
100 um of chip-level wire into one gate). Budgets count from the mean clock
arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Edge
     - Budget
   * - ingest stream ``in_*``
     - core
     - west
     - 3.3 ns input and output delay
   * - raw-trace in ``raw_in_*``
     - core
     - west
     - 4.6 ns input delay
   * - raw-trace out ``raw_out_*``
     - core
     - east
     - 4.6 ns output delay
   * - output stream ``out_*``
     - fabric
     - north
     - 4.5 ns each way
   * - clocks, resets, scan
     -
     - south
     -

Floorplan
---------

The outline is a rectangle of 1.6:1 with the long side east-west, set at RTL
freeze from 52% starting utilization (standard cells as synthesized with scan
flops, plus the SRAMs, over the core). The plan's estimate is 0.72 mm2 of
cells (7,000 flops at 63.5 um2 and 26,000 other cells at about 11 um2) and
1.20 mm2 of SRAM (8 x 150,102 um2), so 1.92 / 0.52 = 3.7 mm2 of core, about
2,430 x 1,520 um.

The first full-size synthesis (``make synth``, commit 39d32ec) gives 34,446
logic cells, buffers and ties aside, and 6,529 registers, 4% over the plan's
33,000 cells. The planned size is corrected to 34,400 logic cells. With every
flop counted as its scan twin the cells take 696,205 um2, and with the SRAMs'
1,200,819 um2 at 52% the core is 3,648,000 um2. At 1.6:1 that gives a core of
2,418.7 x 1,508.2 um. The outline is set from the frozen RTL's synthesis in the
same way.

From south to north:

.. list-table::
   :header-rows: 1

   * - Band
     - Height
     - Contents
   * - margin
     - 30 um
     - ring
   * - SRAM row 1
     - 191 um
     - T[0][0] west, S[0][a] east, mirrored (MX) so the pins face north
   * - lane 0 band
     - about 240 um
     - lane 0
   * - SRAM row 2
     - 191 um
     - T[0][1], S[0][b], R0 so the pins face south
   * - middle channel
     - about 200 um
     - raw-trace pipe, broadcast, sequencer, stall root
   * - SRAM row 3
     - 191 um
     - T[1][0], S[1][a], MX
   * - lane 1 band
     - about 240 um
     - lane 1
   * - SRAM row 4
     - 191 um
     - T[1][1], S[1][b], R0
   * - margin
     - 30 um
     - ring

The bands add up to 4 x 191 + 2 x 240 + 200 + 2 x 30 = 1,504 um. From west to
east the core has a west column of about 250 um (ingest, raw stage 1), the
trace SRAM column (784.5 um), a vertical channel of about 120 um (clock trunk,
broadcast operands and stall), the state SRAM column (784.5 um) and an east
column of about 400 um (arctangent, FIFO, framer, raw stage 2), which adds up
to about 2,340 um.

Data flows west to east. Each lane reads its trace SRAMs in the west half of
its band, mixes and filters where the band meets the vertical channel,
accumulates against its state SRAMs in the east half and hands its sums to the
arctangent in the east column. The raw-trace bus runs the length of the middle
channel, where no SRAM lies, on Metal3 with Metal2 and Metal4 for access, so
it never crosses an SRAM. The SRAMs block Metal1 to Metal4, so TopMetal1 is
the only vertical layer over them. Signals that cross an SRAM row outside the
channels use the TopMetal1 tracks between the power straps (about 91 mm of
wire in the routed layout, against 2.69 m in all).

The power grid carries VDD and VSS, with the SRAMs' VDDARRAY! on VDD: Metal1
follow-pins on the rows, Metal5 horizontal straps across the whole core (over
the SRAMs they cross the macros' Metal4 supply pins) and TopMetal1 vertical
straps, which are the block's supply pins for the chip grid. Metal5 runs
parallel to the follow-pins, so short Metal4 straps every 50 um in the logic
areas tie the follow-pins up to Metal5. The SRAMs block Metal4, which cuts
these straps at every macro. Nothing is drawn on TopMetal2. Static drop is at
most 3% on each rail.

Timing budget
-------------

.. list-table::
   :header-rows: 1

   * - SRAM read at the slow corner
     - ns
   * - period
     - 8.333
   * - setup uncertainty
     - -0.25
   * - clock to read data, 6.55 ns with 5% late derate
     - -6.88
   * - derate on about 1.5 ns of unshared clock path
     - -0.15
   * - capture scan flop setup (``sg13g2_sdfrbpq_1``)
     - -0.34
   * - SRAM clock advance
     - +0.90
   * - left for the read-data wire
     - 1.61

The SRAM clock pins are taken off the tree about 0.9 ns ahead of their
interface registers. That buys setup on the read path and hold into the SRAM
inputs, whose hold time is 0.98 to 1.03 ns at the slow corner against a
clock-to-output of 0.39 ns. Inputs still short of hold get a delay cell beside
the pin edge.

The raw-trace bus leaves 3.4 ns from the west pins to stage 1 and 3.4 ns from
stage 2 to the east pins, so stage 1 sits near the west edge and stage 2 near
the east edge, and the path between them has a whole cycle for about 2.2 mm of
buffered wire. The broadcast operands are registered again in each lane, so
they cross the die in one cycle and fan out to the multipliers in the next.

A block takes 2,048 cycles at N = 1,024, plus about 6 cycles to read the first
group and about 40 to drain the lanes and the arctangent, about 2,094 against
the specification's limit of 2,200.

RTL freeze
----------

The RTL is frozen at commit dcf2c98. Its synthesis with scan flops gives
696,240 um2 of standard cells, and the eight SRAMs take 1,200,819 um2. At 52%
starting utilization and 1.6:1 that sets the core at 2,418.72 x 1,508.22 um
(399 rows of 5,039 sites) and the die at 2,438.88 x 1,530.90 um. An RTL change
after the freeze needs a reason from a report, a review finding or a failing
test, written in its commit.

Release 1.1
-----------

Release 1.1 changes the arctangent's narrowing after hand-off, as a
functional ECO of release 1.0's routed layout. Both window sums of a pair are
shifted by one common amount before the rounding, so that the larger narrowed
magnitude lies from 2\ :sup:`16` to 2\ :sup:`17` (interface specification,
section Phase and step). The ports, the phase and the step keep their formats.

The common shift is found in the arctangent's input stage, which already
selects the lane: it is the number of leading zeros of the two sums' bits that
differ from their sign, taken together, which equals the smaller of the two
counts of redundant sign bits. A five-bit register carries it beside the
selected sums. The narrowing stage shifts, rounds and clamps. The arctangent
keeps its latency, so the state store's write slot for the new phase and the
framer's reordering do not move. The new logic lies behind the arctangent's
stall-gated clock. The shift reads bits 3:0 of the lanes' hand-off sums,
which release 1.0's synthesis had removed, so the 16 hand-off registers come
back behind each lane's gated clock.

Release 1.0's RTL, tests, constraints and scripts are unchanged, and ``make
gds`` still builds its routed DEF. The change to the arctangent and to the
model, the vector generator and the testbench is a set of patches in
``eco/``, which make applies to a copy of the sources. The copy is
synthesized, and an ECO netlist is made from release 1.0's routed netlist:
the arctangent's narrowing and input cones are replaced by the new
synthesis's, each of the 29 new registers enters a scan chain just ahead of a
register of its word, and the new registers are clocked from four new leaf
drivers beside the tree's leaves, since every leaf already holds up to the
fanout limit of 8. The layout stage has release 1.0's routed database take
on that netlist with every kept cell locked, fills and routes it. Release
1.1 has its own sign-off configuration, with the same limits and a frozen
table against release 1.0's routed layout.

Release 1.2
-----------

Release 1.2 is the 140 MHz grade, release 1.1's block closed again with
``core_clk`` at 7.142 ns as a second product beside the 120 MHz block. It has
release 1.1's function, ports and formats, and release 1.0's outline, pins
and pin order. The arctangent takes one CORDIC iteration per stage, which
moves the block end to tick 2N + 44, and the lanes form their products in
carry-save form without a change of latency. The floorplan keeps release
1.0's SRAM rows and columns with a taller middle band, and the layout is
finished by a timing ECO on the routed database. The grade's clocks, budgets,
latencies, floorplan and SRAM clock advance are given in the 140 MHz grade
document, and the grade has its own sign-off configuration, ``hdm-140``.

Release 1.3
-----------

Release 1.3 is release 1.1's 120 MHz block laid out again for less power, as
the block that new chips take in place of release 1.1. It has release 1.1's
function, ports, formats, latencies and schedules, and release 1.0's outline,
pins and pin order. The banks that hold their value are clocked through 121
clock gates by enable, and its power at the workload is to be at most
63.3 mW at the typical corner. Its clock gates, their timing and the
implementation are given in the document Release 1.3, the power-recovered
block, and it has its own sign-off configuration, ``hdm-1.3``.

Release 1.4
-----------

Release 1.4 is release 1.3's 120 MHz block laid out again with 57 clusters of
spare cells, so that the next functional change can be made in metal alone.
It has release 1.3's function, RTL, ports, formats, latencies, schedules,
clock gates and stall, and release 1.0's outline, pins and pin order. Its
power at the workload is to be at most 49.5 mW at the typical corner. The
spare plan, the spare clocks and how a change takes a spare into use are
given in the document Release 1.4, the ECO-ready block, and it has its own
sign-off configuration, ``hdm-1.4``.

Release 1.5
-----------

Release 1.5 is the first functional change made in metal alone. The status
response header gains an interface revision in ``[23:16]`` and a restart flag
in ``[0]`` (interface specification, section Status header from release 1.5),
so that software no longer infers a restart from the block counter. The
change is made on release 1.4's routed layout by reconnecting spare cells, so
that a chip built with release 1.4 needs new metal and via masks only. It has
release 1.4's cells, places, fill, clock tree, pins, pin order and outline,
and release 1.4's latencies, schedules, stall and power limit of 49.5 mW. The
logic, the spares taken and the ECO stage are given in the document Release
1.5, the restart flag as a metal-only ECO, and it has its own sign-off
configuration, ``hdm-1.5``.

Release 1.6
-----------

Release 1.6 adds a memory self-test of the eight SRAMs that the host starts
with a memory-test packet and that answers with a response frame, with no new
pin (interface specification, section Memory test from release 1.6). It is
release 1.4's block laid out again from synthesis, with release 1.5's restart
flag written into its RTL as ordinary registers and the interface revision at
2. It keeps release 1.5's function and release 1.4's latencies, schedules,
stall, spare clusters and limits, and release 1.0's outline, pins and pin
order. Its power at the workload, and during a test, is to be at most
50.0 mW at the typical corner. The march, its cycle count, the controller,
the collars, the SRAM wrapper, the stall's new term and the behaviour at
resets are given in the document Release 1.6, memory self-test, and it has
its own sign-off configuration, ``hdm-1.6``.
