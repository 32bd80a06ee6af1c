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

Known gaps
----------

- The two surviving mutants are proved unobservable at their units, under
  the reset rule and the clocks' ratio (see above), not at the top.
- A second state write of a position with the phase slot masked changes
  nothing at the ports. Only the state store's assertion catches it.
- The simulations have no synchronizer delay, so a fault that needs a
  metastable first stage (an asynchronous clear instead of a synchronized
  one) cannot show. The crossings check judges structure only.
- The CORDIC of the specification keeps no guard bits, so its truncated
  shifts lose most of the angle of a small vector. The table gives its error
  against ``atan2`` in double precision, over 65,536 angles of one turn, for
  the vector rounded to the 18-bit input grid (``python3
  model/cordic_error.py``, the model's CORDIC). One LSB is 2\ :sup:`-16`
  turn (0.0055 degrees).

  .. list-table::
     :header-rows: 1

     * - Magnitude
       - Worst (LSB)
       - RMS (LSB)
       - Worst (degrees)
       - RMS (degrees)
     * - 2\ :sup:`17`
       - 3.04
       - 1.17
       - 0.017
       - 0.006
     * - 2\ :sup:`14`
       - 4.06
       - 1.19
       - 0.022
       - 0.007
     * - 2\ :sup:`11`
       - 15.25
       - 4.66
       - 0.084
       - 0.026
     * - 2\ :sup:`8`
       - 111.92
       - 38.36
       - 0.615
       - 0.211
     * - 2\ :sup:`5`
       - 770.21
       - 262.20
       - 4.231
       - 1.440

  Down to a magnitude of 2\ :sup:`11` the error stays within 0.1 degree. Below
  it the error grows about eightfold for every factor of eight in magnitude, and
  has a bias (13 LSB mean at 2\ :sup:`8`, 112 LSB at 2\ :sup:`5`), so
  positions in a deep fade get phase steps with degrees of error. Guard bits
  in the CORDIC would be a change of the specification and are not made.
- The equivalence of the final netlist to the RTL rests on random cycles for
  421 of 22,022 compare points in the arctangent.
- The density rules were not run, since the block has no metal fill. The
  SRAMs are black boxes in DRC and LVS. The kit's antenna deck, changed by
  hand so that no diode is counted, was run once on the GDS of run S2 and
  gave no marker. That run is not part of ``make signoff``.
- The static IR drop assumes ideal supplies at every TopMetal1 pin shape.
- Signal routes cross the SRAM rows on TopMetal1 between the power straps
  (90,891 um of wire), where the first floorplan meant to leave TopMetal1 to
  the power grid. The raw-trace bus stays in the middle channel.
