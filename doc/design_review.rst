Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it: ordinary operation, limits, errors and mode
changes, and timing budgets. A second reading of the plan added cases C1 to
C5. The plan of release 1.1, the normalized arctangent input made as a
functional ECO, was reviewed in the same way and added cases E1 to E3, and
the plan of the 140 MHz grade added cases G1 to G4, the plan of release
1.3, the power-recovered block, added cases P1 to P4, and the plan of release
1.4, the block with spare cells, added cases S1 to S5, and the plan of
release 1.5, the restart flag as a metal-only ECO, added cases M1 to M5, and
the plan of release 1.6, the memory self-test, added cases B1 to B4. Each
row gives the failing case, its severity, the fix that is now in the
specification, and the testbench run (``+test=NAME``) or flow run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After a restart the newer window of block 0 is seeded from whatever the
       state SRAM holds, so the first phase and the first frame are wrong.
     - serious
     - The newer window starts from zero on shot 0 of every p = 0 block,
       whatever the read returns.
     - ``stale``; gate-level runs from random SRAM contents
   * - R2
     - Long output backpressure during ingest stops the trace SRAM writes,
       because every SRAM enable was gated by the stall.
     - serious
     - A trace SRAM's enable is the ingest's write while the ingest owns the
       bank. The ingest's write registers are never stalled.
     - ``backpressure``
   * - R3
     - A held arctangent result is taken again by the framer in every stalled
       cycle.
     - serious
     - The framer core side and the FIFO write are stalled with the
       arctangent. Pointer synchronizers and the nearly-full flag are not.
     - ``backpressure``
   * - R4
     - State word b is written twice in output blocks.
     - serious
     - Both words carry a phase slot. In a p = 3 block the completed field is
       written once, after the arctangent. Ordinary writes mask the slots.
     - assertion in the state store, in every run
   * - R5
     - A configuration write waits for the drain, which is itself a stall,
       so the write and its restart are lost.
     - serious
     - The ingest holds the write in a pending register, which keeps the
       processing side awake, and the write is applied in an unstalled cycle.
     - ``config``
   * - R6
     - After a core reset in mid-packet the parser takes a sample beat as a
       header and may reconfigure the block.
     - serious
     - Headers are marked by ``in_tuser``, and after a reset or a malformed
       packet the parser drops beats up to the next header.
     - ``core_reset``
   * - R7
     - A reset asserted asynchronously into the running domain changes the
       FIFO pointers inside the capture window of the stall copies.
     - serious
     - Each reset reaches the other domain through a synchronizer that
       asserts and releases on that domain's clock.
     - ``reset_length``
   * - R8
     - A fabric reset mid-frame leaves a frame without its header, and a core
       reset leaves one without ``out_tlast``.
     - serious
     - After a fabric reset the core side drops the rest of the frame. After a
       core reset the fabric side closes the frame with an abort beat.
     - ``core_reset``, ``fabric_reset``, stream checker in every run
   * - R9
     - Configuration writes get no answer.
     - serious
     - Every write gets a response frame with the value in force.
     - ``config``
   * - R10
     - A status response placed by backpressure rather than by the stream,
       and responses piling up.
     - minor
     - Responses follow stream-defined blocks, and at most one is pending.
     - ``backpressure``, ``config``
   * - R11
     - A 0.5 ns SRAM clock advance leaves SRAM input hold short by 0.19 ns.
     - minor
     - The SRAM clocks lead by about 0.9 ns, with delay cells where needed.
     - hold at both corners after routing, sign-off runs S2 and S5
   * - R12
     - The read-path budget used a non-scan flop's setup.
     - minor
     - The budget uses ``sg13g2_sdfrbpq_1`` and leaves 1.61 ns for the wire.
     - slow-corner setup after routing, sign-off runs S2 and S5
   * - R13
     - A shot packet with one beat too many wraps the trace address.
     - minor
     - N is a multiple of 8 from 8 to 1,024 and a wrong-length packet
       discards its block.
     - ``malformed``, ``limits``
   * - R14
     - With the obvious scaling no saturation can be reached.
     - minor
     - The binary points of the interface specification make each one
       reachable.
     - ``saturation``
   * - C1
     - A discarded block leaves a gap of four shots in the carrier, while the
       windows and the NCO carry on as if nothing were missing.
     - serious
     - The first complete block after a discard restarts the demodulator, and
       the next valid shot is shot 0 of a new block.
     - ``malformed``
   * - C2
     - A fabric reset with a nearly full FIFO is not seen by the core side,
       whose registers are all stalled.
     - serious
     - The write pointer and the cut-frame state run on the ungated clock, and
       the clear acts on them during a stall.
     - ``fabric_reset``
   * - C3
     - A status read that holds ``in_tready`` until the block is processed
       stops the ingest for a whole block time at 200 kHz.
     - serious
     - The status read is tagged with the last complete block and the ingest
       keeps accepting shots.
     - ``config``, ``backpressure``
   * - C4
     - The abort beat cannot be told from data.
     - serious
     - ``out_tuser`` marks the abort beat.
     - ``core_reset``
   * - C5
     - After a core reset the cleared write pointer can reach the read side
       ahead of the clear.
     - serious
     - Three synchronizer stages on the pointer against two on the clear, and
       the clear blocks loading an output beat in its cycle.
     - ``reset_length``
   * - E1
     - The synthesized netlist of release 1.1 has plain flops and tied scan
       outputs. A layout that takes it on cuts every chain of release 1.0 or
       rebuilds all 6,530 flops, and the equivalence check, which holds
       ``scan_en`` at 0, would not notice.
     - serious
     - The ECO netlist is release 1.0's routed netlist with only the
       arctangent's cones replaced. Its scan flops keep their chains and
       order, each new flop enters the chain just ahead of a placed register
       of its word, and the SRAM diodes and repair cells stay.
     - ``make eco-chains`` (release 1.0's order kept, 29 flops added), the
       scan shift simulation and fast-corner hold of the new links
       (``make eco-scan-sim eco-paths``), all on release 1.1
   * - E2
     - After the common shift the narrowed value cannot fall below -2\ :sup:`17`,
       so the low clamp can never fire, and neither the rule that every
       saturation is reachable nor the vector generator's clamp check holds.
     - serious
     - The narrowing clamps the high side only, which a rounding carry
       reaches. The specification says why the low clamp is gone.
     - ``arctan`` and ``saturation`` on release 1.1 (carries at
       2\ :sup:`23` - 16 with c = 0, 2\ :sup:`22` - 1 with c = 1 and
       2\ :sup:`21` - 1 with c = 2); the model's unit tests
   * - E3
     - Release 1.0's synthesis removed bits 3:0 of the lanes' hand-off sums,
       which its narrowing never read. Pairs such as (1, 0) or (7, -3) need a
       left shift of about 21, which reads them.
     - serious
     - The ECO brings back the 16 hand-off registers in the two lanes, on
       their lanes' gated clocks, with new clock leaves and chain links. They
       are counted in the ECO's figures and exceptions.
     - ``arctan`` on release 1.1, pairs (1, 0), (7, -3), (6, -5), (0, -6)
       and more within bits 3:0
   * - G1
     - Every signal pin of the abstract carries antenna figures taken from the
       routed port nets, and a new layout routes every port net again, so an
       abstract of the grade that equals release 1.0's byte for byte would be
       false for the grade's GDS. The grade's ``.latency`` views change with
       its clock tree and SRAM advance.
     - serious
     - The pin order stays byte-equal to release 1.0's. The grade's abstract
       must equal release 1.0's except the pins' antenna figures, and the
       check fails on any other difference. The integration notes list the
       LEF and the latency views among the views that an integrator replaces.
     - ``make grade-handoff`` (2,423 antenna lines in 385 pins differ, the
       other 3,185 lines equal) and ``make grade-handoff-damage``, which
       fails on a pin moved by three tracks and passes an antenna change
   * - G2
     - The block ends at tick 2N + 40, the last phase write-back, and the
       frame's last beat falls just before it. A stage added to the
       arctangent puts both after the block end, so the idle stall freezes
       the framer before ``out_tlast``, the frame ends only with the next
       block, and a status response can come ahead of the frame's end.
     - serious
     - The block end moves with the arctangent to 2N + 44, the tick of both
       the last phase write-back and the frame's last FIFO write. An RTL
       assertion at the block end checks that no write-back waits, no result
       is in flight and the framer has taken the frame's last beat.
     - ``workload`` (2,093 block cycles), ``config`` and both
       ``backpressure`` runs, whose status reads fall between and inside
       blocks, on the grade at 7.142 ns with the assertion in force; the
       assertion fires in the workload run with the block end one tick early
   * - G3
     - The planned lane fix worked on the accumulation, off the failing
       product stage, and could not saturate at every add. The planned
       arctangent fix started after ``input_shift``, and the table left out
       the two chained CORDIC iterations.
     - serious
     - The products are formed in carry-save form in their own stage and
       finished in the next, and the accumulation keeps its saturation at
       every add. The arctangent takes one CORDIC iteration a stage. Each
       change was made for a path of a placed or routed layout.
     - run T1 (``runs/grade-trial.rst``), the worst placed path into every
       unit, and the trial-to-closing history (``runs/grade-closing.rst``)
   * - G4
     - A locked ``tb/`` without a pending list would allow only tool rows.
     - not a fault
     - The lock holds ``tb/pending`` with one row for every item of the
       grade, which the project's copy narrows. No ``signoff/pending`` stands
       beside it.
     - ``signoff lock``
   * - P1
     - Three of the plan's five measures could not move the power figure: the
       SRAMs are already enabled only in their access cycles, the idle time
       is already clock-stopped by the stall, and the core reset toggles
       once. The plan ranked the SRAMs first.
     - serious
     - The power is to come from the clock pins of registers that hold, and
       the breakdown of release 1.1's layout sizes every measure before any
       layout. Each measure's gain is measured in the same figure.
     - ``make power-breakdown`` (``runs/power-trial.rst``: 23.9 mW in
       register clock pins, 16 to 25 mW within reach of clock gating) and
       ``make power-measures`` (each measure's gain at placement,
       ``runs/power-closing.rst``)
   * - P2
     - A bank gated below a processing region's stall gate would lose a
       configuration header or status snapshot taken while the processing
       side is idle, and the trace write data with it.
     - serious
     - Gates sit below a stall gate only in processing regions. The ingest's
       banks are gated from the ungated ``core_clk``, the FIFO's words from
       ``core_clk`` and the output register from ``fabric_clk``. Every
       processing-side ``A_MEN`` is still cleared by its stall copy.
     - the ``workload`` run, whose first packet is a configuration write
       accepted while the processing side is idle, ``config``, ``stale`` and
       both ``backpressure`` runs on release 1.3's RTL and, in sign-off, on
       its synthesized and routed netlists
   * - P3
     - Spare flops without scan fail the flow's check of unclocked registers,
       or are swapped for scan flops, or break the chains, and contradict full
       scan and the rule that every cell serves the function.
     - serious
     - Release 1.3 carries no spare cells. A later change is an ECO with new
       cells.
     - sign-off's cell and structure checks, and ``make power-scan-sim``
       through all eight chains
   * - P4
     - A registered copy of the reset per region would hold ``in_tready`` high
       after the reset falls, miss a falling edge in the random-start gate
       simulation without a ``test_mode`` bypass, and pulse its region's
       reset during shift.
     - serious
     - The reset distribution is release 1.1's. It is not a power measure in
       this release.
     - the ``core_reset``, ``fabric_reset`` and ``reset_length`` runs,
       ``make power-reset-sim`` and ``make power-scan-sim``
   * - S1
     - A spare gate whose enable is on a tie-low cell stops the spares' clock
       in the timer in every mode, since the test pin does not lift the
       constant. The place stage's count of flops on the two clocks then
       differs from the count swapped, the spares are unclocked register
       pins, their shift links go untimed and the tree has no branch to them.
     - serious
     - Each spare gate takes its enable from a register reset to 0 with its
       data input on a tie-low cell, on the gate's parent clock and in a
       chain. Its test enable is ``scan_en``. A gated net of ten registers or
       fewer gets a buffer.
     - the place stage's checks (``make spare-place``: 238 spare flops on
       ``core_clk``, 9 on ``fabric_clk``, none unclocked, ``check_setup``
       clean), ``make spare-clock-gates`` (every spare gate with its tree)
       and ``make spare-scan-sim``
   * - S2
     - The floorplan's tie repair and the scan swap build cells anew, so
       clusters placed before them lose their flops and ties to global
       placement, and the recovery stage shrinks any cell with slack to
       spare, so the drive-4 buffer would go to drive 1.
     - serious
     - Clusters are placed and fixed after the scan swap and the tie repair,
       with every spare input moved to a tie of its own named into its
       cluster. Every stage that reads a database holds them again, and the
       recovery and the timing ECO pass them over by name.
     - ``make spare-report`` on the final layout: every cluster's cells,
       drives, places, ties, clocks, resets and chain links against the
       plan, with damaged copies that it must fail
   * - S3
     - The skew measure aimed at gates that did not set the extremes, and
       moving or holding every gate overflowed the global routes in three
       layouts of release 1.3.
     - serious
     - The tree builder's skew is bounded, and the SRAM clock advance is
       checked against release 1.0's window at the tree stage. No gate is
       moved by hand. Each spare gate clocks only neighbouring clusters.
     - the tree stage's skew of each layout and the clock-tree report at
       both corners (``runs/spare-closing.rst``)
   * - S4
     - The sequencer and the framer's core side hold never-stalled state, but
       the plan gave them only stalled spare flops, which a change to the
       stall condition or the FIFO's reserve would take and then hang the
       block.
     - moderate
     - A group of four clusters beside the stall register and one of two
       clusters beside the FIFO's write side run from the ungated
       ``core_clk``.
     - ``make spare-reach``: the rows of the sequencer and the FIFO's write
       side, with ungated and stalled spares counted apart
   * - S5
     - The sign-off bench drives only the block's ports and cannot see the
       signals of release 1.3's three unproved survivors, and an extra bench
       does not count at a release. A spare module with outputs could add
       survivors to a draw that passed at exactly 26 of 30.
     - plan error
     - A schedule bench of the project's own binds rules of the SRAM access
       schedule, the group buffer's load cycle and the clock gates into the
       design. The spare module holds only kit cells, so the mutant draw has
       no point in it.
     - ``make survivors-bench`` on releases 1.3 and 1.4 (the design passes,
       each survivor and three controls are caught) and ``make
       spare-mutants`` (the same draw and verdicts as release 1.3's)
   * - M1
     - Status read R1 is accepted and a second read R2 follows in the next
       cycle, which the interface allows while R1's response waits. With the
       snapshot loaded and the flag cleared at every accepted header, R2
       overwrites R1's snapshot with the flag that R1 has just cleared, so
       R1, the first read after a reset, reports 0. With a pause before R2,
       the outcome would depend on how fast R1's earlier frame leaves the
       FIFO, so a backpressured run would differ from the unstalled one.
     - serious
     - The flag and its snapshot move with the counters' snapshot, in the
       cycle in which the parser takes the counters for the read (a held
       read when it starts, with ``in_tready`` low until then), and a
       restart in that cycle wins over the clear.
     - ``+test=restart`` (two reads in a row, a read whose response waits
       while later restarts arrive), ``+test=restart_backpressure`` with
       seeds 1 and 2, ``make metal-restart-gates`` on the routed netlist
   * - M2
     - The router, in an incremental run on a routed database, also moves
       neighbouring wires and the clock trunks, whatever their wire type or
       mark. A moved trunk shifts the SRAM clock advance and the fast-corner
       hold, which no delay cell may mend in a metal-only change, and a
       filler removal and new fill would break the base layers.
     - serious
     - In a scratch session from the DEF every untouched net is special
       wiring, only the changed nets are routed, and their wiring is spliced
       into the connected DEF. The fillers stay.
     - sign-off's ``frozen`` check with ``base_layers`` and ``clock_tree``,
       the goal of at most 44 nets rerouted, ``make metal-layers`` (the
       base layers of the GDS equal release 1.4's) and ``make
       metal-sram-sides``
   * - M3
     - The locked checker reports any status header whose ``[23:0]`` is not
       0, and release 1.1's bench patch reads release 1.1's vectors, so
       every run with a status read would fail on release 1.5.
     - serious
     - A bench patch of release 1.5 has the checker require ``[23:16]`` = 1
       and ``[15:1]`` = 0 on a status header, with ``[0]`` from the vectors,
       and the bench read release 1.5's vectors. The locked files stay.
     - ``make metal-bench`` (the twelve runs and the arctangent and restart
       cases on release 1.5), ``make metal-checker-fail`` (the checker fails
       on release 1.4's header, whose bit 16 is clear)
   * - M4
     - Shots 0 and 1 of a block, a valid write (one discarded block and a
       restart), a read R1, four good shots and a read R2. Counting a
       restart at every complete block after a discarded block gives R2 = 1,
       but the parser and the model clear the restart mark on a valid write,
       so that block is no restart and R2 must be 0.
     - serious
     - The event is the last beat of a complete block that the parser
       marks as a restart, exactly where the model restarts, and the header
       of a valid write.
     - ``+test=restart`` (a write that cuts a shot packet, with the patched
       model's expectation), ``make metal-restart-mutants``
   * - M5
     - The plan held that the spare group's enable register would open the
       clock one cycle late. A register re-driven to 1 loads at the first
       edge after the reset is released and the gate passes the next edge,
       which is the first that can capture a header.
     - plan error
     - Either drive works. The change drives the gate's enable directly from
       a constant 1, which does not depend on the parser's first cycle.
     - ``+test=restart`` (a status read as the first header after the
       reset) on the RTL and the routed netlist, ``make metal-scan-sim``
       (every chain, through the spares taken and the opened group's flops)
   * - B1
     - A memory-test header follows block 15's last shot. The sequencer goes
       idle and the unchanged stall condition holds the processing side for
       the whole test. When the test ends, the response registers and the
       block counter sit below stall gates, so the response never comes and
       the host waits for ever. Shots that arrive anyway would clear the
       stall as block 16 on state that the march overwrote.
     - serious
     - A finished test whose response is pending excludes the idle term of
       the stall, as a pending write or status read does; the term is 0 while
       the test runs. The sequencer then sends the response and restarts the
       demodulator as after a valid write.
     - every run with a test checks the response and the restart flag
       against the patched model (``+test=config``, ``limits``,
       ``malformed``, ``saturation``, ``stale``, ``core_reset``,
       ``fabric_reset``, ``reset_length``, ``raw_pipe`` and both
       ``backpressure`` runs), ``make memtest-faults`` and
       ``make memtest-faults-gates``
   * - B2
     - With ``in_tready`` held low only until the earlier blocks were
       processed, about 41 shots arrive during a test at 200 kHz. Their
       writes go to the functional port while ``A_BIST_EN`` is 1, a beat next
       to an ``A_BIST_EN`` change breaks the datasheet's idle rule, and the
       first complete block clears the stall in mid-test.
     - serious
     - ``in_tready`` stays low from the beat after the header until the test
       has ended, ``A_BIST_EN`` has been low for an idle cycle and the
       response has entered the FIFO.
     - ``+test=stale`` (shots offered with no gap after two tests in a row),
       the bench's check in every run with a test that ``in_tready`` stays
       low until the response has entered the FIFO and its
       ``memtest_cycles`` figure of 24,596, and the pin monitor of ``make
       memtest-faults``, which sees no functional access while a store is
       under test
   * - B3
     - With one injected fault in one SRAM, a mutant that holds another
       collar's fail flag at 0, or a first-failure address bit that the
       fault's address never sets, changes no output of the twelve runs, and
       release 1.5 passed the mutant draw at exactly 26 of 30.
     - serious
     - Eleven of the twelve runs carry a test, ten of them with a fault, in all
       eight SRAMs, with addresses, bits, elements and stuck values that set
       every bit of the response's fields both ways. The faults act on the
       BIST port only, so the functional vectors stay valid.
     - sign-off's mutant check of ``hdm-1.6`` with the bench's own runs
       (``make memtest-mutants``)
   * - B4
     - In a read-write element ``A_BIST_MEN`` is 1 in every cycle, so a core
       reset between two edges clears ``A_BIST_EN`` one cycle after an
       access, and the idle-cycle assertion would fire in the very case that
       must be tested. A rise of ``test_mode`` does the same.
     - minor
     - The assertion is off while the core reset is asserted until the first
       edge after its release, and while ``test_mode`` is 1. The SRAMs'
       contents are then undefined, which the restart allows.
     - ``+test=core_reset`` (a core reset in mid-test), and ``make
       memtest-faults`` (core resets at seven points of a test, among them
       the cycles next to each ``A_BIST_EN`` change, and ``test_mode`` at
       two points), with the assertion in every SRAM wrapper
