Unit interfaces
===============

The block is one flat level, but each unit stays in a module of its own so
that the floorplan scripts can find its cells by name. This page gives the
signals between the units. Signal names are those of the RTL.

Clocking regions
----------------

The processing side (sequencer, broadcast, both lanes, arctangent, framer core
side and the processing side of the SRAM interfaces) runs on clocks gated by
the stall. Each region registers its own copy of the stall from the common
``stall_next``, on the ungated ``core_clk``, and that copy drives only the
region's clock gate and SRAM enables. All copies capture the same value, so a
stalled cycle is taken out of every region at once, and a pulse between two
stalled regions is seen exactly once.

The ingest, the trace store's bank register, the raw-trace pipe, the FIFO
write pointer, the framer's cut-frame state, the nearly-full flag and all
synchronizers run on the ungated ``core_clk``. A pulse from a stalled region
into one of these is qualified with the stall copy of its source region, so
that it counts once.

``stall_next`` is computed in the sequencer from registers only::

    stall_next = fifo_nearly_full | ingest_empty
    ingest_empty = sequencer idle and drained, and no block_ready,
                   write_pending or status_pending

Ingest to trace store
---------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``trace_write``
     - 1
     - write one sample beat this cycle
   * - ``trace_write_lane``
     - 1
     - group g mod 2, which selects T[0][w] or T[1][w]
   * - ``trace_write_address``
     - 9
     - 128s + floor(g/2) for shot s and group g
   * - ``trace_write_data``
     - 64
     - the beat's four samples

The trace store keeps ``processing_bank`` on the ungated clock. It toggles on
``block_taken``. The ingest always writes bank ``1 - processing_bank``. Its
write registers are the R0 registers of the ingest path and are never stalled.

Ingest to sequencer
-------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``block_ready``
     - 1
     - to sequencer
     - the ingest's bank holds a complete block
   * - ``block_restart``
     - 1
     - to sequencer
     - with ``block_ready``: the block follows a discarded block and restarts
       the demodulator
   * - ``block_taken``
     - 1
     - to ingest, trace store
     - one-cycle pulse, qualified by the stall: the processing side took the
       block and the banks swap
   * - ``write_pending``
     - 1
     - to sequencer
     - a write packet waits
   * - ``write_type``, ``write_index``
     - 8, 8
     - to sequencer
     - header bits ``[63:56]`` and ``[55:48]``
   * - ``write_value``
     - 24
     - to sequencer
     - header bits ``[23:0]``
   * - ``write_valid``
     - 1
     - to sequencer
     - the value is valid and will be applied
   * - ``write_done``
     - 1
     - to ingest
     - pulse, qualified by the stall: applied and its response written
   * - ``status_pending``
     - 1
     - to sequencer
     - a status read waits
   * - ``status_tag``
     - 16
     - to sequencer
     - complete blocks received when the read was accepted
   * - ``status_snapshot``
     - 80
     - to sequencer
     - discarded blocks, malformed packets, discarded beats, invalid writes
       and complete blocks received, from the cycle of acceptance
   * - ``status_done``
     - 1
     - to ingest
     - pulse, qualified by the stall: the response has been written
   * - ``discarded_blocks``
     - 16
     - to sequencer
     - the live counter, for write responses
   * - ``position_count``
     - 11
     - to ingest, framer
     - N, held in the sequencer

Sequencer to broadcast
----------------------

``config_write`` (pulse), ``config_type`` (8), ``config_index`` (8) and
``config_value`` (24) load the NCO step or one tap. ``restart`` clears the NCO
phase and the block counter. The broadcast unit then delivers, one cycle ahead
of each lane's L0 stage, the cosine, negated sine, newer-window tap and
older-window tap of the shot that the lanes process in that cycle.

Lanes, state store and arctangent
---------------------------------

Each lane ``l`` reads its trace SRAM T[l][1 - w] and its state SRAMs S[l][a]
and S[l][b] on the fixed slots of the plan. At the end of a block with
``p = 3`` a lane hands the completed window's sums and the previous phase of
the position to the arctangent. The arctangent returns the new phase for the
completed window's state word, written once with zero sums, and sends the
step to the framer.

Arctangent to framer
--------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``step_valid``
     - 1
     - a step for the open frame
   * - ``step_value``
     - 16
     - the wrapped phase step
   * - ``step_position``
     - 10
     - the position

Sequencer to framer
-------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``frame_begin``
     - 1
     - pulse: write a step-frame header now; the frame closes after N steps
   * - ``frame_block``
     - 16
     - the block counter for the header
   * - ``response_request``
     - 1
     - pulse: write a response frame
   * - ``response_words``
     - 4 x 32
     - header and data beats
   * - ``response_length``
     - 2
     - data beats after the header (2 or 3)
   * - ``response_busy``
     - 1
     - from the framer: the response is still being written
   * - ``fifo_nearly_full``
     - 1
     - from the framer, ungated: 12 or more of the FIFO's 16 words are in use,
       or the fabric side is in reset
   * - ``cut_frames``
     - 8
     - from the framer: frames cut by fabric resets

Memory self-test, from release 1.6
----------------------------------

The controller ``hdm_memtest`` and the eight collars ``hdm_memtest_collar``
run on clock gates of their own from the ungated ``core_clk`` and are never
stalled.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Meaning
   * - ``test_pending``
     - ingest
     - controller, ingest's ``in_tready``
     - a memory-test packet waits or runs, from the cycle after its header
       until its response has entered the FIFO
   * - ``test_idle``
     - sequencer
     - controller
     - the sequencer is idle and stalled, with no block waiting
   * - ``test_finished``
     - controller
     - sequencer, stall condition
     - the test has ended and its response waits; clears the idle term of
       ``stall_next``
   * - ``test_done``
     - sequencer
     - ingest, controller
     - the response has entered the FIFO, in the cycle that the stall lets
       through
   * - ``test_store_enable[s]``, ``test_store_access[s]``, ``test_write``,
       ``test_read``, ``test_address``, ``test_data_even``,
       ``test_data_odd``, ``test_mask_even``, ``test_mask_odd``
     - controller
     - the four collars of store s (0 trace, 1 state)
     - one access each cycle, registered by the collars a cycle later
       beside the SRAM pins
   * - ``test_clock_on``, ``test_clear``
     - controller
     - collars
     - the collars' clock enable while the test runs, and the clear of their
       flags at its start
   * - ``test_read_taken``
     - collar
     - its row's stall gate and the read register's gate
     - the SRAM has just taken a test read, so the read register loads in
       the next cycle with the stall set
   * - ``test_failed[7:0]``, ``test_fail_event[7:0]``
     - collars
     - sequencer, controller
     - each SRAM's sticky flag for the response header, and the pulse of its
       first failure, which the controller records with the element and
       address of the access
   * - ``test_first_failure[16:0]``
     - controller
     - sequencer
     - seen, SRAM, element and address of the first failure, for the
       response's data beat
