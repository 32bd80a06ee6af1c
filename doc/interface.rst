Interface specification
=======================

Concrete-HDM takes shot packets of 16-bit backscatter samples on a 64-bit
AXI4-Stream, demodulates the slow-time carrier of every fiber position and
sends one frame of wrapped phase steps for every 16 shots on a 32-bit
AXI4-Stream. This document gives everything that can be seen at the ports,
with the arithmetic that you need to predict every output bit. The reference
model in ``model/`` implements it, and the testbench checks the block against
both.

Ports
-----

All ports are active high unless the name ends in ``_n``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - 1
     - in
     -
     - south
     - core clock, 120 MHz
   * - ``fabric_clk``
     - 1
     - in
     -
     - south
     - fabric clock, 100 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - 1
     - in
     - async
     - south
     - core domain reset
   * - ``fabric_rst_n``
     - 1
     - in
     - async
     - south
     - fabric domain reset
   * - ``in_tdata``
     - 64
     - in
     - core
     - west
     - ingest stream data
   * - ``in_tuser``
     - 1
     - in
     - core
     - west
     - marks a header beat
   * - ``in_tvalid``
     - 1
     - in
     - core
     - west
     - ingest stream valid
   * - ``in_tlast``
     - 1
     - in
     - core
     - west
     - last beat of a packet
   * - ``in_tready``
     - 1
     - out
     - core
     - west
     - ingest stream ready
   * - ``raw_in_data``
     - 128
     - in
     - core
     - west
     - raw-trace bus from the capture block
   * - ``raw_in_valid``, ``raw_in_last``
     - 1 each
     - in
     - core
     - west
     - raw-trace qualifiers
   * - ``raw_out_data``
     - 128
     - out
     - core
     - east
     - raw-trace bus, two cycles later
   * - ``raw_out_valid``, ``raw_out_last``
     - 1 each
     - out
     - core
     - east
     - raw-trace qualifiers, two cycles later
   * - ``out_tdata``
     - 32
     - out
     - fabric
     - north
     - output stream data
   * - ``out_tvalid``
     - 1
     - out
     - fabric
     - north
     - output stream valid
   * - ``out_tlast``
     - 1
     - out
     - fabric
     - north
     - last beat of a frame
   * - ``out_tuser``
     - 1
     - out
     - fabric
     - north
     - marks the abort beat that closes a frame cut by a core reset
   * - ``out_tready``
     - 1
     - in
     - fabric
     - north
     - output stream ready
   * - ``scan_en``
     - 1
     - in
     - shift
     - south
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - 1
     - in
     - static
     - south
     - bypasses the reset synchronizers
   * - ``scan_in``, ``scan_out``
     - 8 each
     - in, out
     - shift
     - south
     - scan chains 0 to 7

Both streams follow the AXI4-Stream rules: a beat is transferred in a cycle in
which valid and ready are both high, and a source that raises valid keeps its
beat unchanged until it is taken. ``in_tready`` may fall without a transfer.
In functional operation ``scan_en`` and ``test_mode`` must be held low.

Ingest packets
--------------

A packet begins with a header beat, which has ``in_tuser`` high, and ends with
the beat that has ``in_tlast`` high. Every other beat has ``in_tuser`` low. The
packet type is ``in_tdata[63:56]`` of the header beat.

.. list-table::
   :header-rows: 1

   * - Type
     - Packet
     - Beats
     - Header fields
   * - 0x01
     - shot
     - header and N/4 sample beats
     - none
   * - 0x02
     - NCO step write
     - header only
     - ``[23:0]`` phase step per shot
   * - 0x03
     - tap write
     - header only
     - ``[55:48]`` tap index, ``[13:0]`` tap value
   * - 0x04
     - position count write
     - header only
     - ``[15:0]`` position count N
   * - 0x05
     - status read
     - header only
     - none

Header fields that the table does not name are ignored. Sample beat k of a
shot packet (k from 0 to N/4 - 1) carries positions 4k to 4k + 3, with
position 4k + i in ``in_tdata[16i+15:16i]`` as a two's-complement integer.

The parser handles malformed input as follows. Each case is counted in the
status.

.. list-table::
   :header-rows: 1

   * - Input
     - Outcome
     - Counter
   * - beat with ``in_tuser`` low where a header is expected
     - dropped
     - discarded beats
   * - header of an unknown type, or a single-beat type without ``in_tlast``
     - packet dropped, then beats dropped up to the next header
     - malformed packets, and discarded beats for those that follow
   * - shot packet with fewer than N/4 sample beats (``in_tlast`` early, or a
       header beat before the last sample beat)
     - the block in progress is discarded; a header beat that cut the packet
       starts the next packet
     - discarded blocks
   * - shot packet whose sample beat N/4 - 1 lacks ``in_tlast``
     - the block in progress is discarded, then beats are dropped up to the
       next header
     - discarded blocks, and discarded beats for those that follow
   * - write of an invalid value
     - no setting changed, answered with the applied flag low
     - invalid writes

After every core reset the parser drops beats up to the next header beat.

Configuration
-------------

.. list-table::
   :header-rows: 1

   * - Setting
     - Width
     - Reset value
     - Valid values
   * - NCO step
     - 24 bits, unsigned, in units of 2\ :sup:`-24` turn per shot
     - 0
     - all
   * - tap h[i], i = 0 to 31
     - 14 bits, two's complement
     - 0
     - all, for an index below 32
   * - position count N
     - 11 bits
     - 1024
     - multiples of 8 from 8 to 1,024

A write packet is applied only between blocks. From the beat after its header
the parser holds ``in_tready`` low until every block that was complete before
the write has been processed and its frame written. Shots of an incomplete
block received before any write, valid or invalid, are discarded, which counts
as a discarded block. A valid write then takes effect, restarts the
demodulator and sends its response. An invalid write changes no setting and
does not restart the demodulator itself, but it waits and answers in the same
way. The parser resumes in the cycle after the response has entered the
output FIFO.

A status read is answered after every block that was complete when its header
was accepted has been processed and its frame written, and before the
processing of any later block begins. The parser keeps accepting shots while
the response waits. A second status read or a write that arrives while a
status response is pending has its header accepted, and ``in_tready`` then
stays low until the first response has entered the output FIFO. At most one response is ever pending.

Both rules depend on the input stream alone, so output backpressure can delay
a response but never move it relative to the data frames.

Blocks and restarts
-------------------

The parser counts valid shot packets in blocks of four, as shots 0 to 3. A
block is complete when its shot 3 packet ends correctly, and it is then
processed as one unit. A discarded block is dropped whole, and the next valid
shot packet is shot 0 of a new block. A malformed packet or stray beats between
the shot packets of a block leave the block alone. A write that cuts a shot
packet counts one discarded block, and a shot header with ``in_tlast`` and no
sample beats counts as one discarded block.

The demodulator restarts after a core reset, after every valid configuration
write, and at the first complete block after a discarded block. At a restart
the block counter b and the NCO phase are set to 0, and the next complete
block is block 0. The block counter is 16 bits wide and wraps.

Demodulation
------------

The arithmetic below is exact. ``rnd(v, n)`` is ``floor((v + 2**(n-1)) / 2**n)``
(rounding half up), and ``satW(v)`` clamps v to the W-bit two's-complement
range. Every narrowing rounds and then saturates, and each saturation can be
reached with legal inputs. Where release 1.0 and release 1.1 differ, both are
given.

NCO
~~~

Shot k after a restart (k = 4b + s for shot s of block b, counted without
wrapping) has the phase ``theta_k = k * step mod 2**24``. The upper nine bits ``a = theta_k[23:15]``
select the carrier from a quarter-wave table of 128 entries::

    T[j] = round(2047 * sin(2 * pi * (2 * j + 1) / 1024)),   j = 0 .. 127

    sine(a):  q = a[8:7], j = a[6:0]
        q = 0:  T[j]        q = 1:  T[127 - j]
        q = 2: -T[j]        q = 3: -T[127 - j]

    c_k = sine((a + 128) mod 512)      cosine
    s_k = -sine(a)                     negated sine, for the conjugate carrier

Both are 12-bit two's-complement values from -2047 to 2047. ``T[j]`` never ends
in exactly one half, so the rounding mode of the table does not matter.

Mixer
~~~~~

For sample x (16 bits) of shot k::

    I = sat16(rnd(x * c_k, 10))
    Q = sat16(rnd(x * s_k, 10))

The shift of 10 against a table scale of 2047 gives a gain of about 2, so the
mixer saturates for samples beyond about 16,000 in magnitude.

Filter
~~~~~~

Each position has two windows of 32 shots, which overlap by 16. A window is
fed for eight blocks. In block b, with ``p = b mod 4``, the window that opened
most recently (the newer window) takes tap ``h[4p + s]`` at shot s, and the
other window (the older window) takes ``h[16 + 4p + s]``. For each window and
tap h::

    FI = sat20(rnd(I * h, 8))
    FQ = sat20(rnd(Q * h, 8))
    SI = sat24(SI + FI)
    SQ = sat24(SQ + FQ)

The sums SI and SQ are 24 bits wide and saturate after every addition. On shot
0 of every block with p = 0 the newer window starts from SI = SQ = 0. At all
other shots the sums continue from the previous shot of the same window. Which
of the two window fields is the newer one alternates every four blocks: field
``(b div 4) mod 2`` is the newer window in block b.

Phase and step
~~~~~~~~~~~~~~

At the end of every block with p = 3 the older window is complete. Its sums
are narrowed to 18 bits. Release 1.0 narrows each sum on its own with a fixed
shift::

    XI = sat18(rnd(SI, 5))
    XQ = sat18(rnd(SQ, 5))

Release 1.1 first shifts both sums by one common amount, so that the larger
narrowed magnitude of the pair lies from 2\ :sup:`16` to 2\ :sup:`17`. For a
24-bit sum v, ``lead(v)`` counts the bits below bit 23, from bit 22 down, that
equal bit 23 before the first one that differs (0 to 23; 23 for 0 and -1). The
common shift is the smaller count of the pair::

    c  = min(lead(SI), lead(SQ))                    0 .. 23
    XI = sath18(rnd(SI * 2**c, 6))
    XQ = sath18(rnd(SQ * 2**c, 6))

``SI * 2**c`` still fits in 24 bits. Against release 1.0 this is a left shift
by c - 1 for sums below 2\ :sup:`22` in magnitude (c from 1 to 23) and a right
shift by one for sums beyond it (c = 0). ``sath18(v)`` clamps only the high
side, to 2\ :sup:`17` - 1. The low clamp of release 1.0 is removed because it
can no longer be reached: the shifted sum is at least -2\ :sup:`23`, so the
rounded value is at least -2\ :sup:`17`, and rounding half up only moves a value
upwards. The high clamp is reached by a rounding carry at the top of the range.
A shifted sum from 2\ :sup:`23` - 32 to 2\ :sup:`23` - 1 rounds to 2\ :sup:`17`
and is held at 2\ :sup:`17` - 1. One example is SI = 2\ :sup:`22` - 1 with
c = 1, and another is SI = 2\ :sup:`21` - 1 with c = 2. A pair of zero sums
gives c = 23 and XI = XQ = 0, the same input to the CORDIC as in release 1.0.

The common scale leaves the angle of the pair unchanged, so the phase and the
step keep their format and meaning. Release 1.1 differs from release 1.0 in
the narrowed values alone: small sums keep their significant bits, sums beyond
2\ :sup:`22` in magnitude are no longer clamped one component at a time, and
bits 3:0 of each sum now reach the result.

The phase ``phi`` of (XI, XQ) is a 16-bit unsigned angle in units of
2\ :sup:`-16` turn, computed by the vectoring CORDIC below. All values are
integers in two's complement, ``>>`` is an arithmetic shift, and z wraps
modulo 2\ :sup:`16`::

    if XI < 0:  x = -XI, y = -XQ, z = 32768
    else:       x =  XI, y =  XQ, z = 0
    for i in 0 .. 13:
        if y < 0:  x, y, z = x - (y >> i), y + (x >> i), z - A[i]
        else:      x, y, z = x + (y >> i), y - (x >> i), z + A[i]
    phi = z mod 65536

    A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1

``A[i]`` is ``round(65536 * atan(2**-i) / (2 * pi))``. Twenty bits hold x and y
without overflow. The step sent for the position is
``(phi - phi_prev) mod 65536``, where ``phi_prev`` is the phase that the same
position produced four blocks earlier.

Frames are sent for every block with p = 3 from block 11 after a restart on,
also after the block counter wraps.
The window completed in block 3 opened before the restart, and its phase is
discarded. Block 7 gives each position its first phase, and block 11 the first
step.

Output frames
-------------

Every frame is a header beat followed by its data beats. The last beat has
``out_tlast`` high. ``out_tuser`` is low on every beat of a complete frame.

.. list-table::
   :header-rows: 1

   * - Frame
     - Header ``[31:24]``
     - Header ``[23:0]``
     - Data beats
   * - steps
     - 0x01
     - ``[15:0]`` block counter b
     - N/2 beats; beat k (from 1) holds the step of position 2k - 2 in
       ``[15:0]`` and of position 2k - 1 in ``[31:16]``
   * - write response
     - 0x02
     - ``[23:16]`` packet type, ``[15:8]`` header bits ``[55:48]``, ``[0]``
       applied
     - beat 1: ``[23:0]`` the value now in force (a tap sign-extended, 0
       for a tap index of 32 or more); beat 2: ``[15:0]`` discarded blocks
   * - status response
     - 0x03
     - 0
     - beat 1: ``[31:16]`` discarded blocks, ``[15:0]`` malformed packets;
       beat 2: ``[31:16]`` discarded beats, ``[15:8]`` invalid writes,
       ``[7:0]`` cut frames; beat 3: ``[31:16]`` complete blocks received,
       ``[15:0]`` position count N

Unnamed bits are 0. The counters count from the last core reset and wrap. A
status response takes the parser's counters from the cycle in which the
read's header was accepted, including a block that the read's header itself
discards, and the cut-frame count from the cycle in which the response
entered the FIFO.

Status header from release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.5 on, the status response header carries an interface
revision and a restart flag. Releases 1.0 to 1.4 send 0 in ``[23:0]``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[23:16]``
     - interface revision, 1 in release 1.5 and 2 from release 1.6 on
   * - ``[15:1]``
     - 0
   * - ``[0]``
     - restarted: 1 if the demodulator restarted after the header of the
       previous status read was accepted, or after the core reset for the
       first read since it, else 0

Software that reads ``[23:16]`` as 0 has a block of an earlier release, whose
``[0]`` means nothing.

A restart is counted at the input beat that causes it, in the parser's order:

* the header beat of a valid configuration write
* from release 1.6, the header beat of a memory-test packet
* the last sample beat of a complete block that follows a discarded block,
  unless a valid write, or from release 1.6 a memory test, came between
  them (a write or memory test that cuts a shot packet discards a block and
  restarts once, at its header)

The core reset sets the flag. A status read takes the flag and clears it,
as if at its header beat. It does not clear the counters. Every restart is
thus reported by exactly one read. A restart caused by a beat accepted after a
read's header is reported by the next read, also while the first read's
response waits. The flag therefore depends on the input stream alone, and
output backpressure never changes it.

A frame that a core reset cuts is closed by one abort beat with ``out_tdata``
0 and both ``out_tuser`` and ``out_tlast`` high.

Memory test from release 1.6
----------------------------

Release 1.6 adds a memory self-test of the eight SRAMs that the host starts
with a packet, and sets the interface revision to 2. Releases 1.0 to 1.5
count the packet as malformed. Software reads the revision in the status
header before it sends a memory-test packet.

.. list-table::
   :header-rows: 1

   * - Type
     - Packet
     - Beats
     - Header fields
   * - 0x06
     - memory test
     - header only
     - none

The packet is ordered like a configuration write, and a header without
``in_tlast`` is malformed as for the other single-beat types:

* A memory-test header that cuts a shot packet, or that follows shots of an
  incomplete block, discards that block and counts one discarded block.
* ``in_tready`` is low from the beat after the header until the test's
  response has entered the output FIFO. A header accepted while a status
  response is pending waits for that response, as a write does.
* The test starts once every block that was complete before the header has
  been processed and its frame written, and once any status response ahead
  of it has entered the FIFO. While it runs, the processing side is stalled
  and makes no access to an SRAM.
* When the test has ended, the response frame 0x04 enters the FIFO, and the
  demodulator restarts as after a valid configuration write: the next
  complete block is block 0, with the NCO phase at 0. The configuration is
  kept. The restart is counted for the status flag at the packet's header.
* The parser resumes in the cycle after the response has entered the FIFO.

Nothing in the test depends on ``out_tready``, so output backpressure delays
the response but never changes it or moves it relative to the data frames.
The SRAMs' contents after a test are undefined, which the restart allows.

.. list-table::
   :header-rows: 1

   * - Frame
     - Header ``[31:24]``
     - Header ``[23:0]``
     - Data beats
   * - memory-test response
     - 0x04
     - ``[7:0]`` failed: bit i is 1 if SRAM i failed
     - beat 1: ``[31]`` a failure was seen, ``[26:24]`` the first failure's
       SRAM, ``[19:16]`` its march element, ``[8:0]`` its address; all 0
       when no SRAM failed

Unnamed bits are 0. The first failure is the first read, in the test's
order, whose word differs from the expected one; of SRAMs that fail in the
same cycle the lowest number is given.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Store
     - Instance
   * - 0, 1
     - trace store, lane 0
     - banks 0 and 1
   * - 2, 3
     - trace store, lane 1
     - banks 0 and 1
   * - 4, 5
     - state store, lane 0
     - fields 0 and 1
   * - 6, 7
     - state store, lane 1
     - fields 0 and 1

The test runs March C- on a solid background, then on a checkerboard
background, then one bit-mask element, with N = 512 words of 64 bits, first
on the trace store's four SRAMs together and then on the state store's four.
Each element visits the addresses in ascending (up) or descending (down)
order, and at each address makes its accesses in the order given. A
background's word "0" at address a is all zeros (solid) or has bit j equal
to (j + a) mod 2 (checkerboard); word "1" is its complement.

.. list-table::
   :header-rows: 1

   * - Element
     - Background
     - Order
     - Accesses at each address
   * - 0
     - solid
     - up
     - write 0
   * - 1
     - solid
     - up
     - read 0, write 1
   * - 2
     - solid
     - up
     - read 1, write 0
   * - 3
     - solid
     - down
     - read 0, write 1
   * - 4
     - solid
     - down
     - read 1, write 0
   * - 5
     - solid
     - up
     - read 0
   * - 6 to 11
     - checkerboard
     - as 0 to 5
     - as 0 to 5
   * - 12
     - checkerboard
     - up
     - write 1 through the even bits of the bit mask, read (even bits 1,
       odd bits 0), write (even bits 0, odd bits 1) through the odd bits,
       read 1

Each store takes 24N = 12,288 accesses, one in every cycle. The test takes
24,587 ``core_clk`` cycles from its start to its end (memory self-test
specification, section Cycle count). With the processing side idle and
``out_tready`` high when the header is accepted, ``in_tready`` rises again
24,596 cycles after the cycle in which the header was accepted.

A core reset in mid-test ends the test at once with no response, and a
fabric reset delays the response until the output FIFO takes it again.
``test_mode`` is for scan only; raised in mid-test, it takes the SRAMs from
the test, whose response is then undefined, and a core reset must follow.

Raw-trace bus
-------------

``raw_out_data``, ``raw_out_valid`` and ``raw_out_last`` equal ``raw_in_data``,
``raw_in_valid`` and ``raw_in_last`` two ``core_clk`` cycles earlier, through
exactly two register stages. The bus has no backpressure and no other
function in the block. The pipe is released by the core reset's
synchronizer, so ``raw_in_*`` sampled at the first two ``core_clk`` edges
after ``core_rst_n`` rises is not passed on: ``raw_out_valid`` and
``raw_out_last`` are low while the core domain is in reset and until the bus
sampled at the third edge comes through.

Resets
------

Both resets are asserted asynchronously and released through a two-stage
synchronizer on their own clock. ``test_mode`` bypasses both synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Own domain
     - Other domain
   * - ``core_rst_n`` alone
     - configuration to its reset values, counters to 0, trace store and
       pending packets emptied, the demodulator restarted; ``in_tready`` and
       ``raw_out_valid`` low while in reset; after release the parser drops
       beats up to the next header
     - the fabric side empties the FIFO; the clear reaches it through two
       ``fabric_clk`` stages, so the output register may still load beats at
       the first two ``fabric_clk`` edges after ``core_rst_n`` falls; the beat
       then offered is kept until it is taken; if that beat did not end its
       frame, one abort beat follows
   * - ``fabric_rst_n`` alone
     - ``out_tvalid`` low while in reset; the output register is emptied
     - the core side empties the FIFO and treats it as full while the fabric
       is in reset, which stalls the processing side; the rest of a frame that
       was being written is dropped and counted as a cut frame, and writing
       resumes with the next frame's header. A step frame is being written
       from the start of its block's processing, which takes about 2N
       cycles; a block that only waits for its hand-over comes out whole

Each reset reaches the other domain through a synchronizer that asserts and
releases on that domain's clock, so the running domain sees the clear
synchronously. The FIFO's write pointer and the core side's cut-frame state are
clocked by the ungated core clock, so the clear acts while the processing side
is stalled. The write pointer crosses to the fabric side through three stages
and the clear through two, and a clear blocks the loading of a new output beat
in the cycle in which it arrives, so a pointer reset never reaches the read
side ahead of its clear.

Each reset must be held low for at least 100 ns in functional operation (10
``fabric_clk`` cycles, 12 ``core_clk`` cycles). That covers the release
synchronizer of the slower domain (2 cycles), the cross-domain clear (2),
and the FIFO pointer round trip through three-stage synchronizers (3 each
way). No port accepts a transfer while the logic behind it is in reset.

Throughput and stall
--------------------

Each lane processes one sample per cycle, so a block of N positions takes 2N
cycles of processing plus pipeline fill and drain. The processing side holds
every register, and makes no SRAM access, in any cycle after one in which the
output FIFO was nearly full or no work was waiting. The output is therefore the
same, bit for bit, under any output backpressure.

The testbench measures ``block_cycles`` as the number of ``core_clk`` cycles
from the acceptance of the last beat of a block's shot 3 packet to the
``out_tlast`` of that block's step frame, with ``out_tready`` held high and the
processing side idle when the block completes. The figure includes the
crossing of the output FIFO, so it is an upper bound on the processing time.
The specification's limit is 2,200 cycles at N = 1,024.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - write or status read against a block in flight
     - the write waits until every complete block has been processed; the
       status response follows the last block that was complete when the read
       was accepted
   * - response against step data at the FIFO
     - responses enter only between blocks and never inside a frame
   * - ingest and processing side at a bank hand-over
     - banks change owner only when the ingest has completed a block and the
       processing side has finished the previous one; while a complete block
       waits for its hand-over, ``in_tready`` is low
   * - the two lanes at the arctangent
     - both finish a position in the same cycle; lane 0 enters first and lane
       1 one cycle later, and the framer restores ascending order
   * - state SRAM slots
     - each state SRAM has one read and one write in every four cycles, on
       fixed slots, so no two requests meet
