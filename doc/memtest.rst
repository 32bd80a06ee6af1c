Release 1.6, memory self-test
=============================

Release 1.6 of ``hdm`` tests its eight SRAMs when the host asks for it with
a memory-test packet, so that a chip can test its memories on the tester and
at every power-up in the field without a new pin. It is release 1.4's block
laid out again, with release 1.5's restart flag written into its RTL as
ordinary registers and the self-test added. What the host sees is in the
interface specification, section Memory test from release 1.6. Its
sign-off configuration is ``hdm-1.6``.

The function is release 1.5's with the memory test added. Latencies,
schedules, the stall, the raw-trace bus's two register stages, clock gating
by enable, full scan in eight chains by domain, release 1.4's 57 spare
clusters (all free) and release 1.0's outline, pins and pin order stay.

The march
---------

The test runs March C- on a solid background, then March C- on a
checkerboard background, then one element that writes through each half of
the bit mask. It tests the trace store's four SRAMs together and then the
state store's four, so that at most four SRAMs are accessed in a cycle.

.. list-table::
   :header-rows: 1

   * - Elements
     - Accesses per word
     - Accesses per SRAM
   * - 0 to 5, March C-, solid
     - 10
     - 5,120
   * - 6 to 11, March C-, checkerboard
     - 10
     - 5,120
   * - 12, bit mask
     - 4
     - 2,048
   * - all
     - 24
     - 12,288

The elements, their address order and the values that they write and read
are those of the interface specification's table. Both backgrounds have two
values in a word, one on the even bits and one on the odd bits, so that each
collar drives its 64 data pins and its 64 mask pins from two registers each.
The checkerboard's even bits take the address's bit 0 and its odd bits the
inverse. The bit-mask element finds a mask bit that is stuck at 1, which
March C- with a full mask cannot see. Each of its writes offers the half
that the mask leaves out a value that the half does not hold, so that a
write through the masked half shows in the next read.

Cycle count
-----------

The controller issues one access in every cycle of an element and goes from
one element to the next without a gap. Around each store it keeps both ports
of that store's SRAMs idle for a cycle on each side of each change of
``A_BIST_EN``, and after the state store it waits for the last read's
comparison.

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - trace store: ``A_BIST_EN`` high, no access yet
     - 2
   * - trace store: 24N accesses with N = 512
     - 12,288
   * - trace store: no access, ``A_BIST_EN`` still high
     - 1
   * - ``A_BIST_EN`` low at the trace store before it rises at the state
       store
     - 1
   * - state store: the same as the trace store
     - 12,291
   * - last comparison and first failure taken, test finished
     - 4
   * - from the start to the end
     - 24,587

Seen at the controller's registers, ``A_BIST_EN`` of a store is high for
12,291 cycles. The SRAMs see every change two edges later, with the
accesses.

The test starts two cycles after its header is accepted when the processing
side is idle. The response then goes through the sequencer's and framer's
response path as a write response does, and ``in_tready`` rises again
24,596 cycles after the header was accepted (interface specification,
section Memory test from release 1.6).

The logic
---------

.. list-table::
   :header-rows: 1

   * - Part
     - Place
     - Contents
   * - controller ``hdm_memtest``
     - beside the sequencer, in lane 1's band above the trace store's west
       half; the middle channel holds the broadcast unit, whose place a
       fenced controller took at a cost of 0.29 mW (Release 1.6 closing
       record, section Power)
     - hand-off from the parser and to the sequencer, state, element,
       address and access counters, the access registers sent to the
       collars, the trail of element and address that meets each comparison,
       and the first failure; on a clock gate of its own from the ungated
       ``core_clk``, open while a test is pending, running or waiting for its
       response
   * - collar ``hdm_memtest_collar``, one per SRAM
     - beside the SRAM's control pins, on the row's clock branch with the
       functional interface registers
     - the ``A_BIST_*`` registers, one cycle after the controller; the data
       and mask pins driven from two registers each; the expected value,
       delayed two cycles to meet the read; the comparator on the SRAM's own
       read register; the sticky fail flag and the pulse that marks its first
       failure; on a clock gate of its own from the ungated ``core_clk``,
       open while the test runs
   * - SRAM wrapper ``hdm_sram``
     - with the SRAM
     - ``A_BIST_CLK`` on ``A_CLK``'s net, ``A_BIST_EN`` from the collar and
       held at 0 while ``test_mode`` is 1, ``A_DLY`` at 1, and the idle-cycle
       assertion

The parser holds the packet as it holds a write (``test_pending``). The
controller starts when the test is pending and the sequencer is idle and
stalled with no block waiting (``test_idle``), which is after every earlier
block has been processed and its frame written. While the test runs, the
processing side stays stalled as when it is idle, so every functional
``A_MEN`` stays low and the lanes' clocks stay shut. When the test has ended,
the controller sets ``test_finished``. The sequencer then sends the response
frame and restarts the demodulator as after a valid write (``apply_test``),
and its response end (``test_done``) clears the parser's and the
controller's state in the same cycle.

An access issued by the controller at one edge is registered by the collars
at the next and taken by the SRAMs at the one after. A read's word is in the
SRAM's read register one edge later, the collar compares it in the next cycle
and sets its fail flag and the first-failure pulse, and the controller takes
the first failure's SRAM, element and address one edge after that, four
edges after it issued the access. Of the SRAMs whose pulses come in the same
cycle, the lowest number is taken.

The stall
~~~~~~~~~

The stall condition gains one term:

``stall_next = fifo_nearly_full | (idle & ~block_ready & ~write_pending &
~status_pending & ~test_finished)``

A finished test whose response is pending excludes the idle term, as a
pending write or status read does, so that the stall clears and the restart
and the response go through the sequencer's and framer's response path,
which is stall-gated. The term is 0 while the test runs, so the processing
side stays stalled. The condition stays one register computed from
core-domain registers, copied per region, with no multicycle path.

The read registers
~~~~~~~~~~~~~~~~~~

The test compares at each SRAM's own read register, one cycle after the
access, so the ``A_DOUT`` path and its register are tested at speed and
``A_DOUT`` gets no new load. The read register sits below two clock gates,
the row's stall gate and its own gate. The collar's register of a read that
the SRAM has just taken (``test_read_taken``) is a term of its own in the
enables of both, so the register loads with the stall still set. The row's
other registers then see an edge too, with the idle inputs of a stalled,
idle sequencer, and keep their values. In functional operation the term is 0.

The SRAM wrapper
~~~~~~~~~~~~~~~~

``A_BIST_CLK`` joins ``A_CLK``'s net. The macro's Liberty times ``A_DOUT``
from ``A_CLK`` only and the ``A_BIST_*`` inputs against ``A_BIST_CLK``, so on
one net the test's reads and writes are timed as the function's are, with
the SRAM clock advance. The collar's registers sit on the row's clock branch
beside the functional interface registers, so that the advance covers the
hold of the ``A_BIST_*`` pins as it covers the functional pins'.

``A_BIST_EN`` has no timing check in the Liberty, and the datasheet forbids
an access in the cycle before and the cycle after it changes. Where the
macro's inputs first show a new ``A_BIST_EN`` at an edge, neither port may
take an access at the edge before, at that edge or at the edge after. The
controller keeps the store's SRAMs idle from one cycle before to one cycle
after each change, and an assertion in every wrapper checks it at every edge
of every RTL run. The assertion is off while the core reset is asserted until
the first edge after its release, and while ``test_mode`` is 1.

Resets and scan
---------------

.. list-table::
   :header-rows: 1

   * - Event in mid-test
     - Outcome
   * - core reset
     - ``A_BIST_EN`` falls at once with the collars' registers, and the
       controller, the parser and the sequencer return to their reset
       state. No response is sent. The SRAMs' contents are undefined, which
       the restart after a core reset allows.
   * - fabric reset
     - the test runs on, since its registers are never stalled. The core
       side treats the FIFO as full while the fabric is in reset, so the
       response waits until the FIFO takes it again, and is then sent
       unchanged.
   * - ``test_mode`` rises
     - every wrapper holds ``A_BIST_EN`` at 0, so the test's reads and
       writes no longer reach the SRAMs. The response is then undefined, and
       a core reset must follow before functional use.

Every register of the test is a scan flop in a core chain. ``test_mode``
holds ``A_BIST_EN`` at 0, so shift and capture never switch a macro's port
over to the BIST pins.

Test power
----------

By the macro's typical Liberty a read costs 69 pJ and a write 80 pJ, so
four SRAMs at full rate take about 36 mW. The raw-trace pipe keeps running
during the test. The limit is 50.0 mW at the typical corner, as for the
workload, so that the chip's supply plan holds while the test runs. The
figure is measured from a gate-level run of a whole test on the final
netlist with the sign-off parasitics, and its static drop is recorded beside
the workload's (``runs/memtest-closing.rst``).
