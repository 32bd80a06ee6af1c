Verification
============

The block is verified against a bit-exact Python model (``model/``), which
writes the vector sets in ``tests/cases/``. The self-checking testbench
``tb/hdm_tb.sv`` drives each case's input stream and compares every output
beat, while a stream checker holds ``out_*`` to the AXI4-Stream rules and to
the frame format of the interface specification. The sign-off command runs the
testbench on the RTL and on both netlists, measures coverage and draws
mutants.

Testbench runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``workload``
     - N = 1,024 at the 200 kHz pulse rate, bit-exact frames, the
       ``block_cycles`` figure and the activity for power
   * - ``backpressure``, seeds 1 and 2
     - random ``out_tready`` with long low stretches, output equal to the
       unstalled expectation, then back-to-back status reads and writes under
       a full FIFO
   * - ``config``
     - writes, invalid writes, a write inside a block, status reads, restarts
   * - ``limits``
     - N = 8, 16 and 1,016
   * - ``malformed``
     - stray beats, unknown types, short, cut and long shot packets, the
       restart after a discarded block
   * - ``saturation``
     - every narrowing saturates in both directions, with exact boundary
       values at the 18-bit narrowing
   * - ``stale``
     - a restart over state SRAMs that hold large old sums
   * - ``core_reset``, ``fabric_reset``
     - each reset alone in mid-packet and mid-frame, an access in the first
       cycle after release, the abort beat, the drop of a cut frame
   * - ``reset_length``
     - each reset at its 100 ns minimum, alone and together, from a random
       start, swept over a transfer between the clocks
   * - ``raw_pipe``
     - exactly two cycles from ``raw_in_*`` to ``raw_out_*``, low in reset

The state store carries an assertion, active in simulation only, that each
state SRAM is written exactly once per position and block.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Make target
   * - scan shift of a 64-bit pattern through each of the eight chains of
       the final netlist
     - ``scan-sim``
   * - four-state release of both resets at their minimum length, with no
       control output unknown afterwards, on the RTL and the final netlist
     - ``reset-sim``
   * - utilization, clock latency and skew at both corners, SRAM clock
       advance
     - ``layout-figures``
   * - TopMetal2 wide-line spacing (TM2.bR) on the GDS
     - ``tm2-check``
   * - floorplan and scan plan of the placed design
     - ``floorplan-check``
   * - the two surviving mutants unobservable at their units' outputs
       (formal proofs, with controls)
     - ``formal``
   * - the hand-off LEF and pin order against the routed DEF, and each
       Liberty view in a small top against sign-off
     - ``handoff``
   * - stall and worst-path timing, whose paths must add up to the timer's
       slack
     - ``timing-paths``

Each was seen to fail on a bad input: a broken chain, a removed reset, a
layout without its clock tree, two wide TopMetal2 bars 3 um apart, a DEF
with a rotated SRAM, a moved pin, a cut chain or a TopMetal2 pin, a formal
proof given an observable mutant, 17 damaged LEF and pin-order files and 15
damaged Liberty views (``make handoff-damage``), and a missing SPEF or a
changed cell delay in the timing record.

Surviving mutants
-----------------

The sign-off command's mutant check leaves two mutants alive. Each is proved
unobservable at the outputs of its unit by ``make formal`` (SymbiYosys,
k-induction at depth 3 on smtbmc with z3, about 10 s each). The proof is a
miter of the unit and its mutant on the same inputs, with every output
asserted equal. Its only assumptions are the reset rule of the interface
specification and the clocks' ratio.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Unit
     - Control that must fail
   * - ``read_gray`` of the FIFO without its asynchronous reset
       (``hdm_async_fifo.sv``, line 142)
     - ``hdm_async_fifo``
     - ``read_binary`` without its reset; the read-side reset term of the
       nearly-full flag stuck at 0
   * - ``response_beat != 0`` stuck at 0 in the framer's response select
       (``hdm_framer.sv``, line 98)
     - ``hdm_framer`` with its FIFO
     - ``~frame_open`` stuck at 1 in the same term

The reset rule is encoded so that both resets are low at the first step, each
low period holds at least 12 ``core_clk`` and 10 ``fabric_clk`` rising edges,
every fabric cycle holds one or two core edges and every core cycle at most
one fabric edge. Inputs, reset times and the initial state of every register
are free. Helper assertions make the induction close. For the FIFO they bound
where the two copies' read pointers and their synchronizer stages may differ
(only inside a fabric reset, and then with the nearly-full flag forced high).
For the framer they state that the two copies agree and that a response under
way never meets an open frame. Without them the induction ends undecided.

The controls run as bounded checks to depth 40 in yices with the helper
assertions off, and each reaches its counterexample (the nearly-full control
at step 25, after a core reset released inside a fabric reset, the framer
control at step 31, when a header and a response request arrive together).
The FIFO proof rests on the clocks' ratio. Without it the induction stays
undecided, and a bounded run reached step 46 with no difference. The framer's
proof uses the project's model of the clock gate, not the kit's cell. The
sign-off command still counts both mutants as survivors.

Release 1.1
-----------

Release 1.1 is verified with the same testbench and its own model. The
patches in ``eco/`` change the model, the vector generator and the testbench
beside the arctangent, and ``make eco-source`` applies them to a copy of the
sources in ``build/eco/src``, runs the patched model's unit tests and writes
the copy's vector sets. Release 1.0's model, vectors and testbench therefore
still check release 1.0. The model's new unit tests cover the common shift
with hand-computed values: a zero pair, pairs of -1 and 1, -2\ :sup:`23` on
either component, every shift count from 0 to 23, sums beyond 2\ :sup:`22`,
the rounding carry at the top of the range and sums within bits 3:0.

All twelve runs above pass on release 1.1 against its own vectors, with the
same 2,086 block cycles in the workload run. In the ``saturation`` run the
boundary windows now sit at the new narrowing's limits (2\ :sup:`22` - 16,
which carries to 2\ :sup:`17` and is held at 2\ :sup:`17` - 1, and
2\ :sup:`22` - 32, -2\ :sup:`22` and 2\ :sup:`22` on each component), and the
generator checks that the narrowing clamps only high and that every other
clamp is reached in both directions. The main bench holds twelve runs, so the
directed windows run as an extra bench, ``arctan``, at N = 8 over two NCO
steps. Their older-window sums are searched through the block's real inputs
and checked by the generator against the model. They are:

.. list-table::
   :header-rows: 1

   * - Cases
     - Sum pairs (common shift)
   * - zero and unit pairs
     - (0, 0), (0, -1), (-1, 0), (-1, -1) (23); (1, 0), (-1, 1), (1, -1),
       (1, 1), (1, -2) (22); (-3, 2) (21)
   * - most negative sums
     - (-2\ :sup:`23`, -40,000) and (40,000, -2\ :sup:`23`) (0)
   * - every shift count
     - one pair for each count from 0 to 23
   * - beyond 2\ :sup:`22`, which release 1.0 clamps one component at a time
     - (5,872,026, 5,872,026), (-5,872,026, -5,872,026), (7,000,000,
       4,500,000), (-4,400,000, -7,300,000), (2\ :sup:`22`, -1,000),
       (-2\ :sup:`22` - 1, 5,000) (0)
   * - rounding carry at the top of the range
     - (2\ :sup:`23` - 16, 30,000) (0), (2\ :sup:`22` - 1, -150,000) (1),
       (90,000, 2\ :sup:`21` - 1) (2)
   * - sums within bits 3:0 of the hand-off registers
     - (6, -5), (7, -3), (-8, 5), (0, -6) (20)

The ``arctan`` run passes on release 1.1's RTL in sign-off's simulator and on
its routed netlist (``make eco-arctan-gates``), and fails on release 1.0's RTL
and routed netlist (16 beats wrong, in every step frame of the case).

Coverage and mutants were measured on release 1.1 by sign-off (run E2): 100%
of lines (863) and branches (378), 28 of 30 mutants caught with one proved
equivalent and one set aside, and 19 of 20 in control logic. Three mutants
survive. Two are release 1.0's survivors in the FIFO and the framer, which
the ECO does not change, and their proofs above stand. The third is new: bit
0 of the shifted sum stuck at 0 in the arctangent's narrowing. Rounding adds
32 and drops six bits, so bits 0 to 4 of the shifted sum never reach the
narrowed value. ``make eco-formal`` proves the arctangent and this mutant
equal at every output, under a reset rule of one core edge (k-induction,
depth 3, about 65 s), and its control, bit 5 stuck at 0, gives a
counterexample on ``phase_value`` and ``step_value`` at step 39 (about
4.5 minutes in yices).

Own checks of release 1.1, run by ``make signoff`` after its sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Make target
   * - release 1.0's chain order kept, with each new register just ahead of
       a register of its word
     - ``eco-chains``
   * - setup at the slow corner and hold at the fast corner of the paths
       through the new cells and into the new scan links, with sign-off's
       parasitics
     - ``eco-paths``
   * - scan shift, reset release, layout figures and TopMetal2, as for
       release 1.0
     - ``eco-scan-sim``, ``eco-reset-sim``, ``eco-layout-figures``,
       ``eco-tm2-check``
   * - the arctangent error table against the accuracy target
     - ``arctan-error``
   * - the directed case on the routed netlist
     - ``eco-arctan-gates``
   * - the new surviving mutant unobservable
     - ``eco-formal``

Each was seen to fail on a bad input: the chain check on a netlist with the
scan inputs of two registers of one chain swapped, the path check on
parasitics with twenty times the capacitance (setup -110.6 ns) and on a cell
list that names a cell missing from the layout, the error table check on
release 1.0's model, and the directed case on release 1.0's routed netlist.
The ECO stage's list of removed and moved cells (``flow/eco_except.py``)
failed when one cell of the replaced cones was left out of the netlist
report.

The 140 MHz grade
-----------------

The grade has release 1.1's function, so it is verified with release 1.1's
testbench, model and vectors, unchanged, with ``core_clk`` at 7.142 ns
(``+period_ns=7.142`` on every run). All twelve runs pass on the grade's RTL
and, in sign-off, on its synthesized and routed netlists. The directed
``arctan`` run passes on the RTL, as sign-off's extra bench, and on the routed
netlist (``make grade-arctan-gates``). The workload run measures 2,093 block cycles against
release 1.1's 2,087 at the same period, the six cycles being the
arctangent's added stages. Both backpressure runs give the unstalled output.

Sign-off measured on the grade (run G4): 100% of lines and branches, 93.3%
of the mutants caught over all logic and 95.0% in control logic. Two of the
three survivors are release 1.0's, in ``hdm_async_fifo.sv`` (``read_gray``
never reset) and ``hdm_framer.sv`` (``response_beat != 2'd0`` stuck at 0 in
``select_response``). The grade uses both files unchanged, so the proofs of
``make formal`` on release 1.0's files stand for it. The third is release
1.1's, bit 0 of the shifted sum stuck at 0 in the arctangent's narrowing,
which the grade keeps. ``make grade-formal`` proves the grade's arctangent
and this mutant equal at every output as ``make eco-formal`` does for release
1.1 (k-induction, depth 3, 17 s). Release 1.1's control, bit 5 of the
shifted sum stuck at 0, reaches the outputs only after the grade's six more
stages: the SMT engine had searched 46 steps without a counterexample after
15 minutes, and the bit-level engine returned nothing in 15 minutes. The
grade's control is therefore a change at the arctangent's last stage, the
step less one, which gives a counterexample on ``step_value`` at step 21 in
6 s. It shows that the miter and its reset rule see a difference at the
outputs, not that a change in the narrowing reaches them.
Runs G2 and G3, on the same RTL, reported only the first two survivors.

Own checks of the grade, run by ``make signoff`` after its sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Make target
   * - the mixer and filter products equal release 1.1's for every pair of
       operands (2\ :sup:`29` and 2\ :sup:`30` results)
     - ``grade-products``
   * - the block-end assertion fires once the block ends one tick early
     - ``grade-block-end``
   * - every cell between a functional port and its registers has an edge of
       at most 0.5 ns at the slow corner, and every port path meets its
       budget, with sign-off's parasitics
     - ``grade-port-paths``
   * - scan shift through every chain, reset release, layout figures with the
       SRAM clock advance held to 1.0 to 1.5 ns at the slow corner, and
       TopMetal2, as for release 1.0
     - ``grade-scan-sim``, ``grade-reset-sim``, ``grade-layout-figures``,
       ``grade-tm2-check``
   * - the directed arctangent case on the routed netlist
     - ``grade-arctan-gates``
   * - stall paths, worst paths of every clock, mode and corner, and leakage
     - ``grade-timing-paths``

Each of the new checks was seen to fail on a bad input. The product
comparison fails with one constant of the grade's rounding row changed
(227,019,540 of 536,870,912 mixer results differ, or 452,724,826 filter
results with the filter's), the block-end check is itself the failing case,
and the port-path check failed on four ports of the grade's routed layout
before its timing ECO. The hand-off check of the grade's abstract fails on a
pin moved by three tracks (``make grade-handoff-damage``).

Release 1.3
-----------

Release 1.3 has release 1.1's function, so it is verified with release 1.1's
testbench, model and vectors, unchanged, at 8.333 ns. All twelve runs pass
on its RTL and, in sign-off, on its synthesized and routed netlists (run W2),
and the directed ``arctan`` run passes on the RTL, as sign-off's extra bench,
and on the routed netlist (``make power-arctan-gates``). The workload run
measures 2,086 block cycles, as release 1.1 does, and both backpressure runs
give the unstalled output. The workload's first packet is a configuration
write accepted while the processing side is idle, which a bank gated below a
stall gate would lose. The ingest's banks are gated from the ungated
``core_clk``, and the run passes.

A bank that a gate holds keeps a value that release 1.1 would have replaced,
in cycles in which no unit reads it. The placed netlist is proved equal to
the RTL with the gates in both (``make power-equivalence``, with ``scan_en``
at 0). In run W2 sign-off proved the routed netlist equal to the synthesized
one at every register, and the synthesized one equal to the RTL at every
output and at 6,145 of 6,565 registers, the other 420 (in the arctangent's
rotations) by 20,000 random cycles. The scan shift simulation shifts every
chain with ``scan_en`` high, which opens every gate.
It also checks that each of the 135 gates takes its test enable from
``scan_en``, and it fails on a netlist with one gate's test enable tied low.

Sign-off measured (run W2) 100% of lines and branches, 86.7% of the mutants
caught over all logic (26 of 30, one proved equivalent and one set aside)
and 85.0% in control logic (17 of 20). Seven mutants survive. Three are the
survivors of releases 1.0 and 1.1, in files to which release 1.3 adds clock
gates. Four are new, three in the gates' enables and one in a trace SRAM's
enable. ``make power-formal`` checks them with the proofs and controls of the
section Surviving mutants, k-induction at depth 3 in z3 and controls to depth
40 in yices unless the table gives another depth. The times are those of one
run of that command.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Unit and added assumptions
     - Control that must fail
     - Result
   * - ``read_gray`` of the FIFO without its asynchronous reset
       (``hdm_async_fifo.sv``, line 158)
     - ``hdm_async_fifo``
     - ``read_binary`` without its reset, and the read-side reset term of the
       nearly-full flag stuck at 0
     - proved in 2 s, counterexamples on ``read_data`` at step 0 and on
       ``write_nearly_full`` at step 25
   * - bit 0 of the shifted sum stuck at 0 in the arctangent's narrowing
       (``hdm_arctan.sv``, line 81)
     - ``hdm_arctan``, under a reset rule of one core edge as for release 1.1
     - bit 5 of the shifted sum stuck at 0
     - proved in 72 s, counterexample on ``phase_value`` and ``step_value``
       at step 39 after 268 s
   * - ``response_beat != 0`` stuck at 0 in the framer's response select
       (``hdm_framer.sv``, line 98)
     - ``hdm_framer`` with its FIFO
     - ``~frame_open`` stuck at 1 in the same term
     - proved in 10 s, counterexample on ``response_busy`` at step 31
   * - ``write_enable`` stuck at 1 in the enable of FIFO word 4's gate
       (``hdm_async_fifo.sv``, line 111)
     - ``hdm_framer`` with its FIFO, with ``stall_next`` high whenever
       ``fifo_nearly_full`` is and ``scan_en`` low
     - the pointer term of word 0's enable stuck at 1, to depth 48
     - proved in 113 s, counterexample on ``out_tlast`` at step 44
   * - ``scan_en`` stuck at 1 at pin ``SCE`` of lane 1's previous-phase gate
       (``hdm_clock_gate.sv``, line 10)
     - ``hdm_lane`` as lane 1, under the lane schedule below, hand-off
       outputs only
     - the previous phase loaded from stage 4 instead of stage 5, to depth 60
     - proved in 1 s under unproved assumptions, counterexample on
       ``handoff_phase`` at step 47
   * - ``load_select == group`` stuck at 1 in the load enable of lane 1's
       buffer word 0 of group 0 (``hdm_lane.sv``, line 140)
     - not proved
     -
     - listed as open
   * - the enable of lane 1's trace SRAM in bank 0 stuck at 1 at pin
       ``A_MEN`` (``hdm_sram.sv``, line 18)
     - not proved
     -
     - listed as open

The solver's model turns each gate's latch and AND into a flop on the falling
clock edge and keeps the latch only as a named signal. The helper assertions
of release 1.3 therefore hold the gated clocks of both copies equal, not only
the latches.

The FIFO's ``read_data`` shows the word under the read pointer whether or not
it is valid, so the word-4 mutant reaches it while the FIFO is empty. It is
therefore proved inside the framer, which takes ``read_data`` only with a
read. Without the sequencer's stall the framer could fill all 16 words, and
with ``scan_en`` high the output register takes ``read_data`` in every fabric
cycle. The helper assertions follow each reset through the synchronizers,
keep both sides' pointers in order less than 16 words apart and bound the
read pointer's distance to a word 4 that differs.

The previous-phase mutant shows at the lane's outputs when
``state_read_data`` is free. The proof therefore assumes the sequencer's and
the state store's schedule, as their RTL implements it. Samples arrive as
whole positions with shots 0 to 3 in consecutive unstalled cycles, the block
settings change only while the lane is empty, ``scan_en`` is low, and the
state words hold while stage 5 takes shots 1 to 3. The proof compares
``handoff_valid``, ``handoff_phase`` and ``handoff_position``. The previous
phase feeds no other output, and with the sums compared too the multipliers
kept the induction from ending. The schedule assumptions themselves are not
proved. A bounded check of the sequencer, state store and lane together
found no break in 54 steps before its limit of 600 s. That check is not part
of the repository.

The group-buffer mutant overwrites its word on the same edge as the round's
last read of it, and a later load rewrites the word before the next read. Its
proof needs the sequencer's cycle alignment of buffer loads and issues in the
miter. The SRAM mutant acts only while the ingest owns the bank, since the
kit's model starts no access on ``A_MEN`` alone. It then writes the ingest's
held address and data again in every cycle, and lane 1's next beat at that
address overwrites what it wrote. Its proof needs the SRAM's contents, the
ingest's beat order and the bank hand-over. These two mutants and the
conditional proof stood as open rows in ``tb/pending`` until the schedule
bench of release 1.4 caught all three (section Release 1.4). Sign-off still
counts all seven mutants as survivors, and its mutant check passes with them.

Own checks of release 1.3, run by ``make signoff`` after its sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Make target
   * - scan shift through every chain with every clock gate open, reset
       release, layout figures with the SRAM clock advance held to 0.7 to
       1.2 ns at the slow corner, and TopMetal2, as for release 1.0
     - ``power-scan-sim``, ``power-reset-sim``, ``power-layout-figures``,
       ``power-tm2-check``
   * - every cell between a functional port and its registers has an edge of
       at most 0.5 ns at the slow corner, and the SRAM paths on both sides
     - ``power-port-paths``, ``power-sram-sides``
   * - sinks, insertion delay and skew of every clock and every gated clock,
       and each gate's distance from its registers
     - ``power-clock-gates``
   * - the directed arctangent case on the routed netlist
     - ``power-arctan-gates``
   * - stall paths, worst paths of every clock, mode and corner, and leakage
     - ``power-timing-paths``
   * - the surviving mutants above
     - ``power-formal``

Release 1.4
-----------

Release 1.4 is release 1.3's RTL with the spare module and its 57 clusters in
the top, so it is verified with release 1.1's testbench, model and vectors as
release 1.3 is. Every run passes on release 1.4's RTL and, in sign-off, on its
synthesized and routed netlists, and the workload takes 2,086 block cycles.
The spare module holds only kit cells, whose inputs are on tie cells, so the
mutant draw has no point in it. Sign-off drew the same 50 mutants with the
same verdicts as on release 1.3 (``make spare-mutants``), and its coverage
counts no point in the spares. Equivalence matches every spare flop by name,
and the structure check finds no constant output, since every spare output
is open. The spare stall copies of the top are ordinary registers, covered
by every run.

The place stage checks that every spare flop is among the registers of its
clock (238 on ``core_clk`` and 9 on ``fabric_clk``) and that ``check_setup``
finds no unclocked pin, so the spare gates' enable registers keep the clock
alive in the timer. ``make spare-report`` compares every cluster of the final
layout with the plan: its cells and drives, its place and fixed status, a tie
of its own on every input, the gate and parent clock of every flop, each
gate's enable register, every flop's reset and its links in the chain. It
was seen to fail on eight damaged copies of the layout (a moved cluster, a
buffer of drive 1, a flop on another group's gate, a missing tie, a cell no
longer fixed, a gate on the wrong parent clock, a flop on the wrong reset and
an open shift input). ``make spare-scan-sim`` shifts through all eight chains
with every spare flop and gate in them.

Schedule bench
~~~~~~~~~~~~~~

The testbench drives only the block's ports, so three of release 1.3's
survivors escape it: the trace SRAM enable, the group-buffer load enable and
the previous-phase gate's test enable. The schedule bench catches them inside
the block. It runs the same testbench, unchanged, with a checker of its own
that ``tests/schedule`` binds into the design. The checker states the rules
of the specification (sections Memories and schedules, Pipeline and Stall)
and of the document Release 1.3, the power-recovered block (section Clock
gates). It takes the schedule from the sequencer's and the ingest's outputs
and keeps its own copy of the stall register and of the bank owner. Each
failed rule prints a line and raises an error. The first five failures of a
rule are printed in full, and a tally at the end of the run counts all
checks and failures.

.. list-table::
   :header-rows: 1

   * - Rule
     - What it checks
   * - ``sram_schedule``
     - ``A_MEN`` of each SRAM is high only in a cycle with an access for it.
       For a trace SRAM that is the ingest's write into its bank for its
       lane, or its lane's read one processing cycle after the sequencer's
       request while the processing side owns the bank. For a state SRAM it
       is the read slot or the write slot.
   * - ``sram_stall``
     - no processing-side SRAM access while the stall register is set
   * - ``sram_access``
     - every scheduled access takes place, with its direction and address
   * - ``buffer_enable``
     - in every processing cycle, the load enable of each buffer word of
       both lanes is high exactly in the word's load cycle. That is the
       cycle after its read data is registered at the pins, for the word of
       its shot in buffer r mod 2 of round r.
   * - ``buffer_clock``
     - a buffer word's gated clock pulses only in its load cycle
   * - ``gate_test_enable``
     - while ``scan_en`` is low, pin ``SCE`` of every clock gate is low
   * - ``gate_enable``
     - while ``scan_en`` is low, a gated clock pulses only with its enable
       high

``scripts/schedule_bench.py`` runs the thirteen runs of the main and extra
benches on a release's RTL. The design must pass every run with no rule
failure and no rule left unchecked. It then runs each mutant in all thirteen
runs, and each of three controls in the ``workload`` run. A control is a
mutant of the same kind on another instance, which a rule of that kind must
catch. The script also checks that its log parser refuses cut and
incomplete logs. A missing file, an unparsed log or a mutant that no run
catches fails it. ``make survivors-bench`` runs it on releases 1.3, 1.4
and 1.5, the last with its own bench and vectors, and it fails when a
release's sources have not been built.

A mutant is applied by force under a plusarg, so the RTL stays unchanged.
The simulator merges a port with the net that drives it, so the bench cannot
force a single pin. For the SRAM mutant it forces the wrapper's enable net
and holds ``A_REN`` at its own value. For the gate mutant it holds the
gate's latch open, which is what a stuck ``SCE`` does. Pin ``SCE`` itself
stays low in that case, so ``gate_test_enable`` does not see the forced
mutant and ``gate_enable`` catches it. In RTL every gate's ``SCE`` is the
``scan_en`` net, so ``gate_test_enable`` can fail only in a netlist or
after a change that drives a gate's test enable from something else.

The results below come from ``make survivors-bench`` and are the same for
releases 1.3, 1.4 and 1.5. The testbench passes every run with each
mutant, as sign-off found.

.. list-table::
   :header-rows: 1

   * - Case
     - Runs that catch it
     - Rules that fail
   * - design without a mutant
     - none, all thirteen pass with no rule failure
     -
   * - mutant 9, ``A_MEN`` of T[1][0] stuck at 1
     - all thirteen
     - ``sram_stall`` and ``sram_schedule``
   * - mutant 106, group select of lane 1's word 0 of buffer 0 stuck at 1
     - eight, with ``workload`` and both ``backpressure`` runs
     - ``buffer_enable`` and ``buffer_clock``
   * - mutant 10, ``SCE`` of lane 1's previous-phase gate stuck at 1
     - all thirteen
     - ``gate_enable``
   * - control, ``A_MEN`` of S[0][b] stuck at 1
     - ``workload``
     - ``sram_stall``, ``sram_schedule`` and ``sram_access``
   * - control, group select of lane 0's word 3 of buffer 1 stuck at 1
     - ``workload``
     - ``buffer_enable`` and ``buffer_clock``
   * - control, latch of lane 0's window-sum gate held open
     - ``workload``
     - ``gate_enable``

The five runs that miss mutant 106 (``saturation``, ``core_reset``,
``reset_length``, ``raw_pipe`` and ``arctan``) run at N = 8. There each lane
has one round per block and loads only buffer 0, so the wrong load never
happens.

The rules have limits that you should know. The read and write slots come
from the sequencer's outputs, so the bench does not check the sequencer's
own timing. A state SRAM's write in a write slot is accepted whether it is
an ordinary write or the new phase, and the bench does not follow the phase
from the arctangent. The mapping of round r to buffer r mod 2 is the lanes'
sample select, which the specification does not state.

Own checks of release 1.4, run by ``make signoff`` after its sign-off, are
those of release 1.3 (``spare-scan-sim``, ``spare-reset-sim``,
``spare-layout-figures``, ``spare-tm2-check``, ``spare-port-paths``,
``spare-sram-sides``, ``spare-clock-gates``, ``spare-arctan-gates`` and
``spare-timing-paths``) and the spare report and reach tables
(``spare-report``, ``spare-reach``). The formal proofs of release 1.3's other
survivors (``make power-formal``) hold for release 1.4, whose unit files are
release 1.3's byte for byte.

Release 1.5
-----------

Release 1.5 is verified with release 1.1's testbench and vectors as patched
by ``metal/tb.patch`` and ``metal/model.patch``. The patched checker requires
``[23:16]`` = 1 and ``[15:1]`` = 0 on every status header, and bit 0 is
compared with the patched model's vectors as every other bit is. All twelve
runs, the ``arctan`` run, the directed ``restart`` run and
``restart_backpressure`` with seeds 1 and 2 pass on release 1.5's RTL, and
in sign-off (run Z1) on its synthesized and routed netlists. The workload
takes 2,086 block cycles, and both backpressure runs equal the unstalled
run. ``make metal-checker-fail`` runs the ``restart`` case on release 1.4's
RTL and sees the checker reject its status header, whose revision is 0.

The directed case ``restart`` has 22 status reads after one core reset, with
the flags ``1001010100100101010100`` that the patched model gives.

.. list-table::
   :header-rows: 1

   * - Case
     - Expected flag
   * - a status read as the first header after the reset
     - 1
   * - reads right after a valid write and right after an invalid write
     - 1, and 0 unless another restart came between
   * - a discarded block before a read's header and another after it
     - the first read 0 and the next read 1, since the restart falls at the
       next complete block
   * - a write that cuts a shot packet, a read, four good shots and a read
     - 1 then 0: one restart, at the write's header
   * - two reads back to back
     - the second 0 unless a restart came between them
   * - a read whose response waits while a later valid write and a later
       discarded block arrive
     - those restarts count for the next read
   * - dropped write and status headers, a status read that cuts a shot
     - as the parser's rules give

``restart_backpressure`` runs the same case with the bench's random output
backpressure. Seed 1 holds ``out_tready`` low for up to 483 cycles, with 211
input beats taken during such stalls, and the flags are the same.

Sign-off drew the same 50 mutants with the same verdicts as on release 1.4
(86.7% and 85.0% by the design's own bench), since the draw falls on release
1.4's logic. ``make metal-restart-mutants`` draws 45 mutants of its own on
the lines that ``metal/rtl.patch`` adds: every term and operator of the
restart event, the live flag's next state, the snapshot's hold, the
restarted bit's inversion, the header's revision and bit 0, and the spare
selection in the top and the spare module. It runs ``restart``,
``restart_backpressure`` with seed 1, ``workload`` and ``config`` on each and
fails on a survivor or a mutant that does not build, and the unmutated copy
must pass first. All 45 are caught, each by both directed runs. The mutant
in which a read clears a restart of its own take cycle fails at one read
only, the only place in the case where a restart lands in that cycle. Over
seeds 1 to 60 of the directed run it was caught in 59, and seed 1 is the one
that the run uses. A choice of other spares with the same function passes
the bench by design. The equivalence check, which matches the spare flops
by name, and the spare report, which compares every taken pin with the
table and the RTL's ``TAKEN`` and ``OPEN`` settings, cover that instead.

Equivalence of the routed netlist with the patched RTL's synthesis passes
register for register, with the two new registers matched by their spare
flops' names. Own checks of release 1.5, run by ``make signoff`` after its
sign-off: those of release 1.4 on the new layout (``metal-scan-sim`` through
all eight chains with the spares taken and group 15's flops in them,
``metal-reset-sim``, ``metal-layout-figures``, ``metal-tm2-check``,
``metal-port-paths``, ``metal-sram-sides``, ``metal-clock-gates``,
``metal-arctan-gates`` and ``metal-timing-paths``), the directed case on the
routed netlist (``metal-restart-gates``), the paths through every spare
taken (``metal-change-paths``), the spare report and reach of release 1.5
(``metal-report``, ``metal-reach``), and the layer comparison with release
1.4's GDS (``metal-layers``). The spare report fails on twelve damaged
layouts, four of them on taken spares, and the layer comparison on a copy
with one cell moved and on a mask list without Metal5. The schedule bench
runs on release 1.5 with its own bench and vectors (``make
survivors-bench``) and gives the table above.

Release 1.6
-----------

Release 1.6 is verified with release 1.5's testbench, model and vectors as
patched by ``memtest/tb.patch`` and ``memtest/model.patch``, and with an SRAM
model of the project's own (``memtest/tb/``) that behaves as the kit's and
adds one fault, named by the plus-argument ``+mem_fault``, to the accesses of
the BIST port only; ``+mem_fault_tests=N`` keeps the fault to the first N
tests of its SRAM. The patched checker takes the 0x04 frame and requires
revision 2 in every status header. The patched model runs the march of the
interface specification on eight memories with the run's fault and gives the
expected response, and stops on a fault whose response would depend on the
SRAMs' contents from before the test.

Eleven of the twelve runs send memory-test packets, 14 whole tests and one
cut by a core reset. Ten of them carry a fault, one SRAM each and all eight
used, and across them every bit of the response's first-failure fields and
every flag bit is seen at 0 and at 1.

.. list-table::
   :header-rows: 1

   * - Run
     - Fault
     - Response
     - Cases
   * - ``backpressure`` seeds 1 and 2, ``config``
     - coupling in SRAM 3
     - ``04000008 8303000c``
     - a test under output backpressure, behind a pending status read
   * - ``limits``
     - transition in SRAM 2
     - ``04000004 820201ff``
     - a test between blocks
   * - ``malformed``
     - stuck at 0 in SRAM 1
     - ``04000002 810200aa``
     - tests that cut a shot packet, with and without ``in_tlast``
   * - ``saturation``
     - coupling in SRAM 4
     - ``04000010 84040190``
     - a test between blocks
   * - ``stale``
     - coupling within one word of SRAM 7
     - ``04000080 870700f3``
     - two tests in a row, shots offered with no gap while ``in_tready`` is
       low
   * - ``core_reset``
     - decoder in SRAM 0
     - ``04000001 80010155``
     - a test right after each core reset, a core reset in mid-test
   * - ``fabric_reset``
     - mask bit stuck at 1 in SRAM 6
     - ``04000040 860c0000``
     - a test right after each fabric reset, a fabric reset across a test's
       end
   * - ``reset_length`` seed 1
     - stuck at 1 in SRAM 5
     - ``04000020 850101cc``
     - a test after the case
   * - ``raw_pipe``
     - none
     - ``04000000 00000000``
     - a test behind four status reads with ``out_tready`` low

Every run with a test checks the response and the restart flag of the next
status read against the patched model, and that ``in_tready`` stays low from
the beat after the header until the response has entered the FIFO. Where the
processing side is idle the bench measures ``memtest_cycles``, 24,596 from
the header's cycle to ``in_tready``, and fails on any other figure. The
workload carries no test and measures 2,086 block cycles. All twelve runs,
``arctan``, ``restart`` and ``restart_backpressure`` seeds 1 and 2 pass on the
RTL, and the twelve in sign-off on the synthesized and routed netlists.

The fault bench of the project's own (``make memtest-faults`` on the RTL,
``make memtest-faults-gates`` on the routed netlist) runs 91 cases: without a
fault, nine fault kinds (stuck at 0 and 1, both transitions, decoder,
coupling across words and within a word, mask bit stuck at 1 and at 0) in
each SRAM, shots just before a test, core resets at seven points of a test
among them the cycles next to each change of ``A_BIST_EN``, short and long
fabric resets, ``test_mode`` raised at two points, and two tests with no
reset between them in four cases: a fault in the first test alone in three
SRAMs (stuck bit, decoder, coupling), whose second response must carry no
flag and no first failure, and a stuck bit in both tests, which the second
response must give again. Each fault case
requires its SRAM's flag alone and, where the first failure does not depend
on the SRAMs' contents before the test, its element and address. A monitor
on every macro's pins fails any access next to a change of ``A_BIST_EN`` and
any functional access while a store is under test. All 91 pass on the RTL
and on the routed netlist of layout K9. The bench fails with a fault and no
expected flag, with no fault and an expected flag, with one collar's flag
tied to 0 (the nine cases of that SRAM), without the idle cycle at a test's
start (all 87, from both the monitor and the wrapper's assertion), with
``test_mode`` no longer holding ``A_BIST_EN`` low, and with the bit-mask
element's first form, whose second write could not show a mask bit stuck at
1 on an even bit; with the collars' fail flags no longer cleared at a test's
start (the four two-test cases) and with the first failure no longer cleared
(the three with a fault in the first test alone).

Sign-off's mutant check of ``hdm-1.6`` on the RTL, before layout, caught 26
of 30 in the whole draw and 18 of 20 in control logic. No survivor lies in
the self-test's logic. The survivors are those of release 1.5: the FIFO's
``read_gray`` reset and the arctangent's narrowing shift, whose proofs of
release 1.3 (``make power-formal``) hold, since ``hdm_async_fifo.sv``,
``hdm_arctan.sv``, ``hdm_framer.sv`` and ``hdm_lane.sv`` are release 1.3's
byte for byte, and the trace SRAM's ``A_MEN`` and the previous-phase gate's
``SCE``, which the schedule bench catches on release 1.6 with its own runs,
faults and SRAM model (``make survivors-bench``, 8 passed).

Gate-level runs, equivalence, coverage (99.8% of lines and branches, the
controller's unreachable ``default`` aside), crossings and the four-state
reset simulation pass on layout K9. Scan shift passes through all eight
chains, with the controller's and the collars' registers in the core chains.

CI synthesizes and places release 1.6 (``make memtest-place``, whose stage
checks the constraints, endpoints, macros and supplies), proves the placed
netlist equal to its RTL (``make memtest-equivalence``), runs sign-off's early
check on that placement (``make memtest-early``) and holds it to its floorplan
and scan plan (``make memtest-floorplan-check``). The floorplan check judges
release 1.0's items and, from release 1.6's settings, release 1.0's outline
and its 386 signal pins as in release 1.0's routed DEF, the 57 spare clusters
fixed in their places and each collar's 17 access registers and clock gate inside
the fence in front of its SRAM's control pins. ``make memtest-damage``, which
CI does not run, sees each of these fail on a damaged input: the floorplan
check on placed DEFs with an SRAM moved to a third column (which also fails
the keep-out and collar items), a collar register moved 80 um west, a spare
cell moved 150 um east, a spare cell no longer fixed and a pin moved by 3 um;
the equivalence on the RTL with a collar's odd and even write data bits
swapped, reported as a difference; and the placement stage on constraints
with a false path to a pin that does not exist. ``make memtest-early`` was
seen once to fail on a placed DEF with the port ``out_tready`` renamed, where
sign-off's ``sdc`` and ``constrained`` checks failed and make stopped; the
project does not test the sign-off command's checks further.

Known gaps
----------

- The two surviving mutants are proved unobservable at their units, under
  the reset rule and the clocks' ratio (see above), not at the top.
- A second state write of a position with the phase slot masked changes
  nothing at the ports. Only the state store's assertion catches it.
- The grade's arctangent control is a change at the last stage. Whether a
  change in the narrowing reaches the grade's outputs under the proof's
  reset rule was not decided: the search gave no answer in 15 minutes on
  either engine. The grade's arithmetic is release 1.1's, whose control
  reaches them.
- Release 1.3's group-buffer, trace SRAM and previous-phase mutants are
  caught by the schedule bench, which forces the gate mutant on the gate's
  latch, not on its ``SCE`` pin, and takes the read and write slots from the
  sequencer's outputs.
- Release 1.5's directed case runs after one core reset only, so a first
  read that follows traffic without a restart after a reset in mid-run is
  not covered. A read as the first header after many resets is covered by
  the ``core_reset`` and ``reset_length`` runs. Whether a response still waits
  when the later restarts arrive depends on the RTL's timing; it was traced
  on release 1.4's RTL at N = 64 and is not checked by the bench.
- The hand-off check limits how optimistic each port's arcs are, not how
  pessimistic. With the ``capture_clock`` lines of release 1.4's shift views
  deleted the check still passes, with ``fabric_rst_n`` 0.70 ns pessimistic,
  and ``core_rst_n`` in shift mode is 37 ps (slow) and 34 ps (fast)
  pessimistic against the block.
- Release 1.1's formal control ``arctan_narrow_rounding_bit`` finds its
  counterexample in 205 to 270 s on an idle machine. With a time-out of
  300 s it timed out after 302 s under the load of four sign-off runs; with
  900 s, as release 1.3's copy has, it took 335 s under the same load, and
  release 1.3's copy 417 s (``runs/release-1.5.rst``). The controls' times
  follow the machine's load, and no run measures their spread.
- The power figure comes from a simulation without cell delays, so glitches
  are left out. No measure of release 1.3 adds logic depth to a data path,
  but the enables of the ingest's gates now end at a latch.
- The block-end assertion is checked in simulation only, on the bench's
  runs, and it is left out of synthesis and of the gate-level runs.
- The grade's lane product comparison treats each lane's stages as one
  chain of logic. Whether the stages line up with the rest of the pipeline
  is left to the bench.
- The simulations have no synchronizer delay, so a fault that needs a
  metastable first stage (an asynchronous clear instead of a synchronized
  one) cannot show. The crossings check judges structure only.
- The arctangent of release 1.0 narrows each sum with a fixed shift, and its
  CORDIC keeps no guard bits, so the truncated shifts lose most of the angle
  of a small vector, and sums beyond 2\ :sup:`22` are clamped one component
  at a time. Release 1.1 shifts both sums by a common amount first (interface
  specification, section Phase and step). The table gives the error of both
  releases against ``atan2`` in double precision of the integer 24-bit pair,
  over 65,536 angles of one turn, by magnitude of the pair. It comes from
  ``make arctan-error`` at commit f295765, which drives each release's model
  through its block path. One LSB is 2\ :sup:`-16` turn (0.0055 degrees).
  Release 1.1 meets the target of at most 4.5 LSB worst and 1.5 LSB RMS at
  every magnitude, and release 1.0 misses it at 16 of the 20.

  .. list-table::
     :header-rows: 1

     * - Magnitude
       - 1.0 worst (LSB)
       - 1.0 RMS (LSB)
       - 1.1 worst (LSB)
       - 1.1 RMS (LSB)
     * - 2\ :sup:`4`
       - 32631.75
       - 18215.42
       - 2.17
       - 1.12
     * - 2\ :sup:`5`
       - 7376.78
       - 3073.81
       - 2.67
       - 1.25
     * - 2\ :sup:`6`
       - 9416.48
       - 4252.56
       - 2.69
       - 1.28
     * - 2\ :sup:`7`
       - 5826.64
       - 2746.58
       - 3.16
       - 1.21
     * - 2\ :sup:`8`
       - 2933.34
       - 1140.76
       - 3.16
       - 1.22
     * - 2\ :sup:`9`
       - 1505.92
       - 595.05
       - 3.05
       - 1.14
     * - 2\ :sup:`10`
       - 828.38
       - 280.06
       - 3.66
       - 1.17
     * - 2\ :sup:`11`
       - 443.66
       - 162.53
       - 3.66
       - 1.15
     * - 2\ :sup:`12`
       - 225.24
       - 74.16
       - 3.66
       - 1.18
     * - 2\ :sup:`13`
       - 138.97
       - 40.23
       - 3.76
       - 1.16
     * - 2\ :sup:`14`
       - 62.13
       - 19.11
       - 3.74
       - 1.18
     * - 2\ :sup:`15`
       - 40.07
       - 10.37
       - 3.19
       - 1.17
     * - 2\ :sup:`16`
       - 17.98
       - 4.89
       - 3.10
       - 1.17
     * - 2\ :sup:`17`
       - 9.04
       - 2.46
       - 3.04
       - 1.17
     * - 2\ :sup:`18`
       - 6.02
       - 1.65
       - 3.02
       - 1.17
     * - 2\ :sup:`19`
       - 4.01
       - 1.20
       - 3.01
       - 1.17
     * - 2\ :sup:`20`
       - 4.00
       - 1.17
       - 3.01
       - 1.17
     * - 2\ :sup:`21`
       - 3.00
       - 1.17
       - 3.00
       - 1.17
     * - 2\ :sup:`22`
       - 3.00
       - 1.17
       - 3.00
       - 1.17
     * - 1.4 x 2\ :sup:`22`
       - 1036.00
       - 735.87
       - 3.00
       - 1.17

  Below 2\ :sup:`19` the error of release 1.0 grows about twofold for every
  halving of the magnitude, so positions in a deep fade get phase steps with
  degrees of error; an integrator who keeps release 1.0 keeps this gap. The
  error of release 1.1 is that of the CORDIC on an input of 2\ :sup:`16` to
  2\ :sup:`17`. ``make cordic-error`` still gives the CORDIC's own error on
  the 18-bit grid.
- The equivalence of the final netlist to the RTL rests on random cycles for
  421 of 22,022 compare points in the arctangent (release 1.0), and for 419 of
  22,109 in release 1.1.
- The density rules were not run, since the block has no metal fill. The
  SRAMs are black boxes in DRC and LVS. The kit's antenna deck, changed by
  hand so that no diode is counted, was run once on the GDS of run S2 and
  gave no marker. That run is not part of ``make signoff``.
- The static IR drop assumes ideal supplies at every TopMetal1 pin shape.
- Signal routes cross the SRAM rows on TopMetal1 between the power straps
  (90,891 um of wire), where the first floorplan meant to leave TopMetal1 to
  the power grid. The raw-trace bus stays in the middle channel.
- Release 1.6's per-macro assertion that keeps both SRAM ports idle next to
  a change of ``A_BIST_EN`` sits in the RTL's SRAM wrapper, so sign-off's
  gate-level runs do not carry it. The fault bench's pin monitor checks the
  same rule on the routed netlist.
- In release 1.6's twelve runs the fault of a run is the same in every test
  of that run, so a controller that kept the last test's flags or first
  failure would give the same responses there. The project's fault bench
  catches it with its two-test cases, on the RTL and the routed netlist;
  sign-off's runs do not.
- The power figures are the timer's, as sign-off's are, and the
  specification's limits were set from them. The timer weights each state of
  an SRAM's clock pin energy by the product of the enable, write and read
  duties, as if they were independent. Counted from the levels before each
  clock edge, release 1.6 takes 55.56 mW during the test and 59.32 mW at the
  workload, where the timer gives 48.80 mW and 49.29 mW (``make
  memtest-power`` on layout K9).
- Release 1.6's sign-off mutant draw passes at 26 of 30, exactly at the
  bar, with the four survivors of release 1.5.
