The 140 MHz grade
=================

The 140 MHz grade of ``hdm`` is release 1.1's block closed again with
``core_clk`` at 7.142 ns. It has release 1.1's function bit for bit, its ports
and their formats, and release 1.0's outline, pins and pin order, so the chip
floorplan takes either block without change. Its sources are release 1.1's
with four files replaced, and it is laid out again from synthesis. Its
sign-off configuration is ``hdm-140``.

Clocks and budgets
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Setup uncertainty
   * - ``core_clk``
     - 7.142 ns (140.0 MHz)
     - 40 ns
     - 0.25 ns
   * - ``fabric_clk``
     - 10 ns
     - 40 ns
     - 0.30 ns

Hold uncertainty stays 50 ps. The port budgets keep release 1.0's values in
nanoseconds, since they are the neighbours' clock-to-output and capture
delays. The ingest stream therefore keeps 3.84 ns inside the block instead of
5.03 ns, and each raw-trace port 2.54 ns instead of 3.73 ns.

The figures that release 1.0 states as a share of the core period are stated
again at 7.142 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Grade
   * - bound on every path between the clocks (``set_max_delay``)
     - 8.333 ns
     - 7.142 ns
   * - input and output delay of the core scan ports in ``func``, a quarter of
       the period
     - 2.0 ns
     - 1.785 ns
   * - shortest reset, in ``core_clk`` cycles
     - 100 ns, 12 cycles
     - 100 ns, 14 cycles

The reset length stays 100 ns, which covers the same synchronizers,
cross-domain clears and pointer round trips as in release 1.0 (interface
specification, section Resets) and is 14 cycles of the faster clock. The
functional constraints are ``constraints/hdm-140_func.sdc`` and
``constraints/hdm-140_shift.sdc``.

Latencies and schedules
-----------------------

The grade's arctangent takes one CORDIC iteration per stage where release 1.1
takes two, which adds six stages. The other stages keep release 1.1's
boundaries. In the placed trial of release 1.1's RTL at 7.142 ns (``make
grade-trial``) the two-iteration stages have the arctangent's worst paths, at
+0.20 ns, while the narrowing keeps +1.21 ns, iteration 0 with the
pre-rotation +1.06 ns and the step +1.16 ns.

.. list-table::
   :header-rows: 1

   * - Arctangent stage
     - Release 1.1
     - Grade
   * - input, lane select and common shift
     - A0
     - A0
   * - narrowing (shift, rounding and clamp)
     - A1
     - A1
   * - pre-rotation and iteration 0
     - A2
     - A2
   * - iterations 1 to 12
     - A3 to A8, two per stage
     - A3 to A14, one per stage
   * - iteration 13 on z alone, and the step
     - A9
     - A15
   * - cycles from lane 0's hand-off to its step and new phase
     - 10
     - 16

Lane 1's result follows lane 0's by one cycle, as before. The previous phase,
the position and the valid flag travel beside the vector through every stage.

The state store and the framer need no change. The state store holds each new
phase until its lane's next write slot, which comes once in every four cycles,
so the write-back waits for the slot whatever the arctangent's latency. The
framer places each step in one of eight slots by its position and writes the
pairs in position order, so its reordering does not depend on the latency
either. Only the sequencer's block end moves.

The ticks below count from the sequencer's start of the block, for N
positions.

.. list-table::
   :header-rows: 1

   * - Event
     - Release 1.1
     - Grade
   * - last hand-off of both lanes
     - 2N + 24
     - 2N + 24
   * - last step of lane 0 and of lane 1
     - 2N + 34, 2N + 35
     - 2N + 40, 2N + 41
   * - last phase write-back into the state SRAMs
     - 2N + 40
     - 2N + 44
   * - frame's last FIFO write
     - 2N + 38
     - 2N + 44
   * - block end (``DRAIN_TICKS``)
     - 2N + 40
     - 2N + 44
   * - block cycles, testbench workload run at 7.142 ns
     - 2,087
     - 2,093

The block end is the tick of the last phase write-back and of the frame's last
FIFO write, so the idle stall that may follow freezes nothing that is still in
flight. The top checks this in simulation at every block end. It asserts that
no new phase waits for its write slot, that the arctangent holds no result and
that the framer has taken the frame's last beat. The check is left out of
synthesis.

Lane products
-------------

The lane keeps its stages and its latency. Both of its multipliers form their
product in carry-save form in one stage and finish it in the next.

Each mixer product is formed in L1 from six radix-4 Booth rows of the sample
and the carrier operand, reduced to a sum vector and a carry vector of 28
bits. Each row holds its sign bit inverted, so the sign extension of all rows
and the rounding half of the 10 dropped bits fold into one constant row. L1
also adds the low 10 bits of the two vectors and keeps only their carry. L2
adds the upper 18 bits with that carry and saturates the result to 16 bits.

The filter product is formed in L3 in the same way, from the Booth rows of the
mixed sample and the tap, reduced to sum and carry vectors of 30 bits whose
constant row holds the rounding half of the 8 dropped bits. L3 adds the low 8
bits and keeps their carry, and L4 adds the upper 22 bits with it and
saturates to 20 bits. L5 adds the product to the window sum and saturates to
24 bits, as in release 1.1.

Both results equal release 1.1's (interface specification, sections Mixer and
Filter) for every pair of operands. ``make grade-products`` takes both lanes'
arithmetic from their RTL and compares all 2\ :sup:`28` operand pairs of each
mixer product and all 2\ :sup:`30` of the filter product.

Changes from the trial
----------------------

The trial of release 1.1's RTL at 7.142 ns (``runs/grade-trial.rst``) placed
within 5% of the period, and its first routed layout had +0.179 ns with the
lanes' filter products as the five worst paths. Each RTL change below was made
for a path of a placed or routed trial, and was kept only where the next
layout gained.

.. list-table::
   :header-rows: 1

   * - Change
     - Path that called for it
     - Result
   * - one CORDIC iteration per arctangent stage
     - ``rotation[91]`` into ``rotation[147]``, +0.197 ns placed
     - the arctangent's worst placed path +0.66 ns; kept
   * - filter product in carry-save form (L3, L4)
     - ``quadrature[0]`` into ``filter_high[91]``, +0.179 ns routed
     - the filter stages left the five worst routed paths; kept
   * - mixer product in carry-save form (L1, L2)
     - ``cosine_operand[11]`` into ``cosine_high[20]``, -0.170 ns routed once
       the filter product was mended
     - L1 at +1.45 ns placed or better; kept
   * - ingest decode with every input into a one-bit register
     - ``in_tdata[59]`` into ``malformed_packets[15]``, +0.026 ns placed
     - the write fields then came from a multiplexer behind a register, and
       ``write_taken`` into the broadcast's taps missed by 0.475 ns after
       routing; withdrawn, since release 1.1's ingest meets after routing

The narrowing of release 1.1 was not changed. Synthesized for 7.142 ns it has
+1.21 ns placed. Splitting it would have added a seventh stage that puts the
frame's last beat after the last phase write-back.

SRAM clock advance
------------------

The SRAM clock pins are taken off the tree ahead of their interface
registers, which buys setup on the read path and hold into the SRAM inputs
and costs setup on the inputs. At 7.142 ns the read path leaves too little
with release 1.0's 0.9 ns, so the grade asks the tree for 1.2 ns.

.. list-table::
   :header-rows: 1

   * - SRAM read at the slow corner, planned
     - ns
   * - period
     - 7.142
   * - setup uncertainty
     - -0.25
   * - clock to read data, 6.55 ns with 5% late derate
     - -6.88
   * - derate on about 1.5 ns of unshared clock path
     - -0.15
   * - capture scan flop setup (``sg13g2_sdfrbpq_1``)
     - -0.34
   * - SRAM clock advance
     - +1.20
   * - left for the read-data wire
     - 0.72

On the inputs the advance comes off the period, against a setup time of up
to 0.85 ns (``A_MEN``) at the slow corner, and it adds to the hold margin
against hold times of up to 0.94 ns at the slow corner and 0.49 ns at the
fast corner. The tree built the advance below (``make grade-layout-figures``
on the layout of run G4).

.. list-table::
   :header-rows: 1

   * - SRAM row
     - Advance, slow
     - Advance, fast
   * - row 1, lane 0 (trace, state)
     - 1.346, 1.310 ns
     - 0.629, 0.596 ns
   * - row 2, lane 0 (trace, state)
     - 1.349, 1.314 ns
     - 0.609, 0.608 ns
   * - row 3, lane 1 (trace, state)
     - 1.345, 1.302 ns
     - 0.608, 0.589 ns
   * - row 4, lane 1 (trace, state)
     - 1.328, 1.312 ns
     - 0.597, 0.597 ns

The worst paths on both sides of the SRAMs with sign-off's parasitics (``make
grade-sram-sides``, run G4) are these.

.. list-table::
   :header-rows: 1

   * - Side
     - Slow corner
     - Fast corner
   * - read data into the interface registers, setup
     - +0.944 ns
     - +4.772 ns
   * - read data, hold
     - +4.680 ns
     - +1.566 ns
   * - inputs, setup (``trace_store.processing_bank`` into ``A_ADDR``)
     - +1.801 ns
     - +4.954 ns
   * - inputs, hold (write data into ``A_DIN``)
     - +0.532 ns
     - +0.229 ns
   * - ``A_MEN``, setup
     - +2.107 ns
     - +4.993 ns
   * - ``A_MEN``, hold
     - +1.233 ns
     - +0.474 ns

The stall copies' own paths to ``A_MEN`` have +3.796 ns or more at the slow
corner (``runs/grade-stall.rst``), so the tightest input is the bank select
into the address. The read path and the inputs' setup are 0.86 ns apart at
the slow corner, so the advance could grow by about 0.4 ns before the inputs
bind, and input hold at the fast corner keeps +0.229 ns.

Floorplan
---------

The grade starts from release 1.0's floorplan script and outline: a core of
2,418.72 x 1,508.22 um (399 rows of 5,039 sites), the four SRAM rows and the
west column, vertical channel and east column of release 1.0. Synthesized
with scan flops the grade's cells take 747,397 um2 against release 1.0's
696,240 um2, so the fixed core starts at 53.4% utilization instead of 52%.
The settings that differ are in ``flow/hdm-140.tcl``.

.. list-table::
   :header-rows: 1

   * - Setting
     - Release 1.0
     - Grade
     - Reason
   * - pins
     - placed by the pin placer in their edge regions
     - copied from release 1.0's routed DEF, shape for shape
     - the pin placer follows the netlist, and put 368 of the 386 signal pins
       elsewhere
   * - lane bands and middle band
     - 241.0, 200.8 and 241.0 um (240 : 200 : 240)
     - 231.0, 220.9 and 231.0 um (230 : 220 : 230)
     - the middle band holds the arctangent, which has 486 more registers, and
       its horizontal routes under SRAM row 3 overflowed
   * - density in the vertical channel beside SRAM rows 2 and 3 and 40 um of
       the middle band next to it
     - not limited
     - 35%
     - every wire between the middle band and the lane bands passes there, and
       the global routes overflowed there by one to six tracks
   * - SRAM clock advance asked of the tree
     - 0.9 ns
     - 1.2 ns
     - the SRAM read path, below
   * - setup margin of the repair on the global routes
     - 0.02 ns
     - 0.45 ns
     - extraction read 0.41 to 0.43 ns less than the global routes in three
       layouts of the grade

Each overflow that led to these settings was of one to 13 tracks on as many
edges of the global routing grid, all within the layers' full capacity, at
the entrances of the vertical channel and under SRAM row 3. A wider channel
(160 of 770 shares) and placement densities of 0.55 and 0.65 each left one
edge over, and density caps of 50% left five to 13. A cap of 35% routed the
grade until the mixer change, after which the middle band's horizontal routes
under SRAM row 3 overflowed by two tracks. With the cap, a middle band of 220
shares routed, and one of 240 shares left one edge over. The records of these
layouts are in ``runs/grade-closing.rst``.

After routing, the timing ECO stage (``flow/route_eco.tcl``) reads the routed
database, extracts it, spreads the capacitance by 12% each way as sign-off
does, repairs setup and hold, places and routes the changed nets again and
fills. The layout of the grade is that stage's output in ``build/grade/eco/``.

Sources and build
-----------------

The grade's RTL is release 1.1's with four files replaced whole, so that each
reads as RTL rather than as a patch. ``make grade-source`` copies release
1.1's patched sources and puts the files of ``grade/rtl/`` in their place, in
``build/grade/src/``. The testbench, the model and the vectors are release
1.1's, run with ``+period_ns=7.142``.

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``hdm_arctan.sv``
     - one CORDIC iteration per stage
   * - ``hdm_sequencer.sv``
     - the block end at 2N + 44
   * - ``hdm_lane.sv``
     - mixer and filter products in carry-save form
   * - ``hdm.sv``
     - the block-end assertion, left out of synthesis

The flow is release 1.0's scripts with the grade's settings
(``flow/hdm-140.tcl``), which keep release 1.0's outline and pins and write
into ``build/grade/``. ``make grade-gds`` builds the layout through the
timing ECO, ``make signoff`` signs it off with the two releases, and ``make
grade-handoff`` builds and checks its views.

The next 10% of frequency
-------------------------

At 6.49 ns (154 MHz), 0.65 ns less than the grade's period, 543 ends of the
final layout would miss at the slow corner with today's parasitics (``make
grade-margins``, run G4, every end within 0.714 ns). They fall in these
groups, worst first.

.. list-table::
   :header-rows: 1

   * - Paths
     - Slack at 7.142 ns
     - Ends
     - What would mend them
   * - the core reset's release into the registers (recovery), through up
       to 29 buffers in series that the repairs strung from the synchronizer
     - +0.119 ns
     - 173
     - a reset tree built for its skew, or a registered copy of the reset
       per region, as the stall has
   * - the framer's response words into its write data
     - +0.217 ns
     - 15
     - a register after the response word select
   * - the lanes' filter products in L3, the Booth reduction and the add of
       the low 8 bits
     - +0.323 ns
     - 179
     - the low bits' add left to L4, or the reduction split over two stages
   * - the sequencer's block number into the window sums' clear and the
       broadcast's taps
     - +0.335 ns
     - 83
     - a registered clear per lane
   * - the arctangent's last stage, iteration 13 and the step
     - +0.336 ns
     - 14
     - the step subtraction in a stage of its own, which moves the block end
       again
   * - ``in_tdata`` into the ingest's counters
     - +0.349 ns
     - 45
     - the ingest decode, whose port budget leaves 3.84 ns inside the block

Another 34 ends fall in smaller groups (the NCO phase, the sequencer, the
state store's write data and the lanes' group buffer). The SRAM read path
keeps +0.944 ns and would not bind first.
