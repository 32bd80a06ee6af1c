Integration notes
=================

Concrete-HDM is delivered as one flat hard block, ``hdm``, for the interrogator
chip's top level. This page gives what you need to place it, power it, connect
it, time it and test it at the top, from the hand-off views alone. Figures
name the run that gave them (see the run table in ``runs/README.rst``).

Views
-----

``make handoff`` builds every view from the routed layout that ``make gds``
builds, into ``build/handoff/``, and then checks them against the layout and
the block's own sign-off. It fails on any miss.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``hdm.gds``
     - the routed block with its cells and SRAMs merged
   * - LEF
     - ``hdm.lef``
     - the abstract, with signal pins on their edges, supply pins on
       TopMetal1, obstructions and antenna data
   * - Liberty
     - ``hdm_slow.lib``, ``hdm_fast.lib``
     - functional timing at the slow (1.08 V, 125 C) and fast (1.32 V,
       -40 C) corners
   * - Liberty, shift
     - ``hdm_shift_slow.lib``, ``hdm_shift_fast.lib``
     - scan shift timing at the same corners
   * - netlist
     - ``hdm.v``
     - the final Verilog netlist with scan
   * - SPEF
     - ``hdm_slow.spef``, ``hdm_fast.spef``
     - parasitics at each corner
   * - SDC
     - ``hdm_func.sdc``, ``hdm_shift.sdc``
     - the constraints of both modes
   * - pin order
     - ``hdm_pin_order.txt``
     - each edge's pins in order, with position and layer

Each timing view is written in a session with only its own corner loaded, so
the fast view carries the fast delays. The views are made from the routed
layout's extraction, scaled by 1.12 at the slow corner and 0.88 at the fast
one as at sign-off, and they carry the block's 5% derates, so apply no derate
to the block instance. The ``.latency`` file beside each view gives the clock
latency from which the block's port budgets count (see below). The bounds on
the clock crossings inside the block are left out of the views.

Release 1.1
~~~~~~~~~~~

Release 1.1 changes the arctangent's narrowing only, as an ECO of release
1.0's routed layout. ``make eco-handoff`` builds its views into
``build/eco/handoff/`` and checks them as ``make handoff`` checks release
1.0's, against release 1.1's layout and sign-off run. It fails unless the
abstract and the pin order equal release 1.0's byte for byte, so the chip's
floorplan, the block's place and its pin connections stay as they are.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.1
   * - ``hdm.gds``, ``hdm.v``
     - replace: the cells and wires of the arctangent changed
   * - ``hdm_slow.lib``, ``hdm_fast.lib``, ``hdm_shift_slow.lib``,
       ``hdm_shift_fast.lib`` and their ``.latency`` files
     - replace: written from release 1.1's layout
   * - ``hdm_slow.spef``, ``hdm_fast.spef``
     - replace
   * - ``hdm_func.sdc``, ``hdm_shift.sdc``
     - replace: the constraints are the same, but the register from which
       the port budgets count is chosen anew from release 1.1's clock tree
   * - ``hdm.lef``, ``hdm_pin_order.txt``
     - keep: equal to release 1.0's

The port budgets count from 1.618 ns at the slow corner, 2 ps later than in
release 1.0, and the views are at most 11 ps optimistic against sign-off
(run E2, ``scan_out[2]`` hold at the fast corner). Power at the workload is
70.4 mW at the typical corner, leakage 62.5 uW at the slow corner and the
static IR drop 0.146% (run E2). The other figures on this page are release
1.0's and hold for release 1.1 where they concern the outline, pins, grid
and clocks.

Release 1.2, the 140 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 140 MHz grade is a block of its own for the chip's faster grade, with
``core_clk`` at 7.142 ns. It has release 1.1's function and ports, release
1.0's outline, pins and pin order, and a new layout. ``make grade-handoff``
builds its views into ``build/grade/handoff/`` and checks them as ``make
handoff`` checks release 1.0's, against the grade's layout and its sign-off
run. It fails unless the pin order equals release 1.0's byte for byte and the
abstract equals release 1.0's in every line but the pins' antenna figures.

.. list-table::
   :header-rows: 1

   * - View
     - The grade
   * - ``hdm.gds``, ``hdm.v``
     - replace: a new layout
   * - ``hdm.lef``
     - replace: the outline, pins, layers and obstructions are release
       1.0's, but the antenna figures of 385 pins follow the grade's port
       nets (2,423 lines). Every output is driven by ``sg13g2_buf_4``, with
       1.414 um2 of diffusion
   * - ``hdm_slow.lib``, ``hdm_fast.lib``, ``hdm_shift_slow.lib``,
       ``hdm_shift_fast.lib`` and their ``.latency`` files
     - replace: written from the grade's layout, whose clock tree and SRAM
       advance are new
   * - ``hdm_slow.spef``, ``hdm_fast.spef``
     - replace
   * - ``hdm_func.sdc``, ``hdm_shift.sdc``
     - replace: ``core_clk`` at 7.142 ns, the crossing bounds at 7.142 ns and
       the core scan ports' budgets at 1.785 ns
   * - ``hdm_pin_order.txt``
     - keep: equal to release 1.0's

Clock the grade's ``core_clk`` at 140 MHz. The port budgets count from
1.974 ns at the slow corner (the reference register's late latency in
``hdm_slow.latency``), and the views are at most 8 ps optimistic against
sign-off (run G4, ``in_tdata[50]`` input hold at the slow corner). Each reset
must still be held low for 100 ns, which is 14 cycles of the grade's
``core_clk``. Power at the workload is 87.9 mW at the typical corner,
leakage 66.0 uW at the slow corner and the static IR drop 0.201% (run G4).
The grade's insertion delays are below (layout figures on the layout of run
G4).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion, min to max
     - Mean
     - Skew
   * - ``core_clk``
     - slow
     - 1.835 to 1.997 ns
     - 1.905 ns
     - 0.162 ns
   * - ``core_clk``
     - fast
     - 0.833 to 0.953 ns
     - 0.869 ns
     - 0.120 ns
   * - ``fabric_clk``
     - slow
     - 0.750 to 0.760 ns
     - 0.754 ns
     - 0.009 ns
   * - ``fabric_clk``
     - fast
     - 0.358 to 0.371 ns
     - 0.367 ns
     - 0.013 ns

The grade's SRAM clocks lead their interface registers by 1.30 to 1.35 ns at
the slow corner and 0.59 to 0.63 ns at the fast one. The other figures on
this page are release 1.0's and hold for the grade where they concern the
outline, pins and grid.

Release 1.4, the ECO-ready block
--------------------------------

Release 1.4 takes release 1.3's place in new chips, at the same 120 MHz and
with the same function and ports, and carries 57 clusters of spare cells for
a later metal-only change. It has release 1.0's outline, pins and pin order
and a new layout. ``make spare-handoff`` builds its views into
``build/spare/handoff/`` and checks them as release 1.3's are checked,
against release 1.4's layout and its sign-off run X3.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.4 against release 1.3
   * - ``hdm.gds``, ``hdm.v``
     - replace: a new layout, with the spare cells in the netlist
   * - ``hdm.lef``
     - replace: the outline, pins, layers and obstructions are release
       1.0's, and only the pins' antenna figures differ from release 1.0's
   * - ``hdm_slow.lib``, ``hdm_fast.lib``, ``hdm_shift_slow.lib``,
       ``hdm_shift_fast.lib`` and their ``.latency`` files
     - replace: written from release 1.4's layout, whose clock tree is new
   * - ``hdm_slow.spef``, ``hdm_fast.spef``
     - replace
   * - ``hdm_func.sdc``, ``hdm_shift.sdc``
     - replace: the constraints are release 1.3's, written again with the
       new layout's views
   * - ``hdm_pin_order.txt``
     - keep: equal to release 1.0's

The port budgets count from 1.979 ns at the slow corner and 0.826 ns at the
fast one on ``core_clk``, and from 1.157 ns and 0.506 ns on ``fabric_clk``.
The functional views are at most 16 ps optimistic against sign-off (run X3,
``scan_out[0]`` output hold at the slow corner). In shift mode the worst end
of ``fabric_rst_n``'s bound is a ``core_clk`` synchronizer, while the first
path that the timer lists ends on ``fabric_clk``. The first views named that
end's latency and were 84 ps optimistic at the slow corner and 35 ps at the
fast one on that port. The shift ``.latency`` files written again from the
unchanged layout name that synchronizer on the ``capture`` line and add a
``capture_clock`` line for the ``fabric_clk`` arc (section Timing views
against the block), and the port is now 12 ps and 2 ps optimistic. Only those
two files differ from the first views of release 1.4. Power at the workload is 49.35 mW at the typical corner,
leakage 62.30 uW at the slow corner and the static IR drop 0.141% (run X3).
The core clock's insertion delay is 1.783 to 2.053 ns at the slow corner,
1.905 ns on average with 0.270 ns of skew, and 0.766 to 0.981 ns at the fast
corner. The SRAM clocks lead their interface registers by 0.93 to 1.07 ns at
the slow corner. A chip that balances its clock to release 1.3's insertion
delay must balance it to release 1.4's ``.latency`` files instead.

A metal-only change of release 1.4 keeps its cells, places and fill, so its
abstract, pin order and outline stay, and its views are written again from
the changed layout.

Release 1.5, the restart flag
-----------------------------

Release 1.5 is release 1.4 changed in metal and vias: the status response
header carries the interface revision in ``[23:16]`` and the restart flag in
``[0]`` (interface specification, section Status header from release 1.5).
Software reads the revision first. A revision of 0 is a block of release 1.4
or earlier, whose ``[0]`` means nothing, and a revision of 1 means that
``[0]`` is 1 exactly when the demodulator restarted since the previous status
read was accepted, or since the core reset for the first read. Restart the
integrated sums when it is 1. Release 1.5 has release 1.4's function
otherwise, and its cells, places, fill, clock tree, pins, pin order and
outline. ``make metal-handoff`` builds its views into ``build/metal/handoff/``
and checks them against the layout and its sign-off run Z1.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.5 against release 1.4
   * - ``hdm.gds``
     - replace: the metal and via layers of the change differ, every base
       layer is equal (``make metal-layers``)
   * - ``hdm.v``
     - replace: the same cells, with 25 pins on other nets
   * - ``hdm.lef``
     - keep: equal to release 1.4's byte for byte
   * - ``hdm_slow.lib``, ``hdm_fast.lib``, ``hdm_shift_slow.lib``,
       ``hdm_shift_fast.lib`` and their ``.latency`` files
     - replace: written from release 1.5's layout
   * - ``hdm_slow.spef``, ``hdm_fast.spef``
     - replace
   * - ``hdm_func.sdc``, ``hdm_shift.sdc``
     - replace: release 1.4's constraints, written again with the new views
   * - ``hdm_pin_order.txt``
     - keep: equal to release 1.0's

A chip already built with release 1.4 needs new masks of the layers that
``runs/metal-eco.rst`` lists as differing, and no other. The clock tree is
release 1.4's, so the insertion delays and the port budgets stay within a few
picoseconds of release 1.4's.

Release 1.6, the memory self-test
---------------------------------

Release 1.6 adds a memory self-test of the eight SRAMs (interface
specification, section Memory test from release 1.6) and sets the interface
revision in the status header to 2. It has release 1.5's function otherwise,
release 1.0's outline, pins and pin order, and a new layout. ``make
memtest-handoff`` builds its views into ``build/memtest/handoff/`` and checks
them as release 1.4's are checked, against release 1.6's layout and its last
sign-off run.

Software reads the status header first. A revision of 2 means that the block
takes the memory-test packet (type 0x06) and has release 1.5's restart flag
in ``[0]``. A block of an earlier release counts the packet as malformed. To
run the test, send the single-beat packet and wait for the 0x04 frame, which
follows every earlier frame. ``in_tready`` stays low from the beat after the
header until the frame has entered the output FIFO, and is high again 24,596
``core_clk`` cycles (205 us at 120 MHz) after the header when no block is in
flight. Bits ``[7:0]`` of the header give each SRAM's result, and the data
beat gives the first failure's SRAM, march element and address. The
demodulator then restarts as after a valid write, so the next complete block
is block 0, and the next status read reports the restart. The configuration
is kept. A core reset during the test ends it without a response.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.6 against release 1.4
   * - ``hdm.gds``, ``hdm.v``
     - replace: a new layout, with the self-test's controller and collars
       and release 1.4's 57 spare clusters, all free
   * - ``hdm.lef``
     - replace: the outline, pins, layers and obstructions are release
       1.4's, and only the pins' antenna figures differ
   * - ``hdm_slow.lib``, ``hdm_fast.lib``, ``hdm_shift_slow.lib``,
       ``hdm_shift_fast.lib`` and their ``.latency`` files
     - replace: written from release 1.6's layout, whose clock tree is new
   * - ``hdm_slow.spef``, ``hdm_fast.spef``
     - replace
   * - ``hdm_func.sdc``, ``hdm_shift.sdc``
     - replace: release 1.4's constraints, written again with the new views
   * - ``hdm_pin_order.txt``
     - keep: equal to release 1.0's

The port budgets count from the clock arrivals that the ``.latency`` files
give, early to late: on ``core_clk`` 1.74 to 2.00 ns at the slow corner and
0.76 to 0.86 ns at the fast one, and on ``fabric_clk`` 0.98 to 1.10 ns and
0.42 to 0.49 ns (layout K9). The core registers' insertion delay is 1.765 to
2.067 ns at the slow corner, 1.886 ns on average (release 1.4: 1.905 ns), and
0.789 to 1.030 ns at the fast one, and the fabric registers' 1.015 to
1.035 ns and 0.461 to 0.487 ns (clock report of layout K9,
``runs/memtest-clocks.txt``). A chip that balances its clock to release 1.4's
``.latency`` files must balance it to release 1.6's instead. The functional
and shift views are at most 15 ps optimistic against sign-off (``make
memtest-handoff`` on layout K9, ``fabric_rst_n`` in the shift mode's slow
view).

Release 1.3, the power-recovered block
--------------------------------------

Release 1.3 takes release 1.1's place in new chips, at the same 120 MHz and
with the same function and ports. It has release 1.0's outline, pins and pin
order and a new layout whose banks that hold their value are clock-gated.
``make power-handoff`` builds its views into ``build/power/handoff/`` and
checks them as the grade's are checked, against release 1.3's layout and its
sign-off run W2. It fails unless the pin order equals release 1.0's byte for
byte and the abstract equals release 1.0's in every line but the pins'
antenna figures.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.3 against release 1.1
   * - ``hdm.gds``, ``hdm.v``
     - replace: a new layout
   * - ``hdm.lef``
     - replace: the outline, pins, layers and obstructions are release
       1.0's, but the antenna figures of 386 pins follow release 1.3's port
       nets (2,429 lines)
   * - ``hdm_slow.lib``, ``hdm_fast.lib``, ``hdm_shift_slow.lib``,
       ``hdm_shift_fast.lib`` and their ``.latency`` files
     - replace: written from release 1.3's layout, whose clock tree is new
   * - ``hdm_slow.spef``, ``hdm_fast.spef``
     - replace
   * - ``hdm_func.sdc``, ``hdm_shift.sdc``
     - replace: the constraints are release 1.1's, written again with the
       new layout's views
   * - ``hdm_pin_order.txt``
     - keep: equal to release 1.0's

The port budgets count from 2.070 ns at the slow corner and 0.868 ns at the
fast one on ``core_clk`` (release 1.1: 1.618 ns at the slow corner), and from
1.039 ns and 0.428 ns on ``fabric_clk``. The views are at most 11 ps
optimistic against sign-off (run W2, ``raw_in_last`` input hold at the slow
corner). Power at the workload is 48.47 mW at the typical corner against
release 1.1's 70.38 mW, leakage 61.03 uW at the slow corner and the static IR
drop 0.143% (run W2). The core clock's insertion delay is 1.868 to 2.169 ns
at the slow corner, 1.989 ns on average with 0.301 ns of skew, and 0.836 to
1.050 ns at the fast corner. The fabric clock's is 0.996 to 1.010 ns and
0.437 to 0.459 ns. The SRAM clocks lead their interface registers by 0.94 to
1.04 ns at the slow corner and 0.40 to 0.47 ns at the fast one, as in
release 1.0. A chip that balances its clock to release 1.1's insertion delay
must balance it to release 1.3's ``.latency`` files instead.

Outline and pins
----------------

The die is 2,438.88 x 1,530.90 um (3.734 mm2) with the long side east-west,
and the core is 2,418.72 x 1,508.22 um. The pins sit on the die edge, on the
layers below.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Signals
   * - west
     - 198
     - Metal3
     - ``in_*`` (68), ``raw_in_*`` (130), at the height of the middle channel
   * - east
     - 130
     - Metal3
     - ``raw_out_*``, at the same height
   * - north
     - 36
     - Metal2 (27), Metal4 (9)
     - ``out_*``, above the east SRAM column
   * - south
     - 22
     - Metal2 (14), Metal4 (8)
     - clocks, resets, ``scan_*``, ``test_mode``

``hdm_pin_order.txt`` lists every signal pin with its edge, order, position
and layer. Place the capture block west of this block and the fabric interface
north of its east end, so that the raw-trace bus and the output stream stay
short.

Every routing layer from Metal1 to TopMetal1 is obstructed over the whole
block in the LEF, so the top reaches the signal pins only at the edges and the
supply only from TopMetal2.

Power
-----

VDD and VSS are vertical TopMetal1 straps over the whole core height (y from
11.12 to 1,519.78 um). They are the block's supply pins.

.. list-table::
   :header-rows: 1

   * - Strap
     - Width
     - Pitch
     - First center (x)
     - Count
   * - VSS
     - 6 um
     - 90 um
     - 30.08 um
     - 27
   * - VDD
     - 6 um
     - 90 um
     - 75.08 um
     - 27

The straps alternate VSS, VDD from the west edge with 39 um between them. Drop
the chip grid's TopMetal2 vias onto the straps only. Signal wires of the block
run on TopMetal1 in the 39 um gaps between the straps over the SRAM rows
(90,891 um in all, run S5), so nothing of the chip may land between the
straps. Nothing is drawn on TopMetal2. On TopMetal2, keep 5 um between lines
where one is wider than 5 um and they run side by side for over 50 um (the
kit's rule TM2.bR).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Power at the sustained workload
     - 70.1 mW (clock 12.2 mW, SRAMs 14.5 mW)
     - typical corner (1.20 V, 25 C), activity of the testbench's workload run
       (1,024 positions, 340 us), sign-off run S5
   * - Leakage at the slow corner
     - 62 uW (standard cells 41 uW, SRAMs 21 uW)
     - slow corner (1.08 V, 125 C), ``make timing-paths`` on run S5
   * - Static IR drop, each rail
     - 0.146% (1.75 mV)
     - sign-off run S5, ideal supplies at every TopMetal1 strap

The specification allows 3% static drop on each rail, from the chip's supply
to the cells. The block's own share is 0.146% with ideal supplies at its
TopMetal1 straps, so 2.85% (34 mV at 1.2 V) is left for the chip grid and
package down to the straps. The power figure leaves out glitch power, since the
activity comes from a simulation without cell delays.

Metal fill
----------

The block carries no metal fill, and the kit's density rules were not run at
block level. The chip's fill must cover the block's area on every layer,
keeping out of the SRAMs.

Antenna data
------------

Every signal pin of the LEF carries antenna figures under ``ANTENNAMODEL
OXIDE1``, so that the chip's router and antenna check can judge a net that ends
on the block.

.. list-table::
   :header-rows: 1

   * - Pins
     - Figure
     - Value
   * - 212 inputs
     - ``ANTENNAGATEAREA``, the gate area that the pin's net reaches inside
       the block
     - 0.109 to 1.451 um2 (one buffer or delay cell each, two buffers on
       ``scan_en``)
   * - 174 outputs
     - ``ANTENNADIFFAREA``, the diffusion of the pin's driver
     - 0.709 um2 (every output is driven by ``sg13g2_buf_1``)

Each figure is given on the layer at which the block's wiring first joins the
gate or driver to the pin, since the pin's metal below that layer is not yet
connected to it. The pins also carry the partial metal, side and cut areas of the
block's wiring. No input net reaches a diode inside the block, so a long
top-level net into an input must be protected at the top.

The layout tool's abstract writer gives these figures. ``make handoff``
recomputes them from the routed nets and the kit's cell views
(``scripts/lef_antenna.tcl``), writes them into the LEF and fails if a signal
pin is left without them. On this layout both give the same figures on all 386
pins.

Clocks
------

``core_clk`` (120 MHz) and ``fabric_clk`` (100 MHz) are asynchronous. Both run
at 25 MHz in scan shift. The block's sign-off assumes every input, the clock
pins included, driven by ``sg13g2_buf_4``, and every output loaded with 20 fF,
as the specification states. The clock pins then see 0.153 ns (``core_clk``,
83 fF on the pin's net) and 0.207 ns (``fabric_clk``, 122 fF) of slew at the
slow corner, and 0.058 and 0.071 ns at the fast corner. The insertion delay
from the clock pin to the registers is below (layout figures on the layout of
run S5). Balance the top's clock tree against these.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion, min to max
     - Mean
     - Skew
   * - ``core_clk``
     - slow
     - 1.500 to 1.650 ns
     - 1.558 ns
     - 0.149 ns
   * - ``core_clk``
     - fast
     - 0.647 to 0.803 ns
     - 0.709 ns
     - 0.156 ns
   * - ``fabric_clk``
     - slow
     - 0.651 to 0.689 ns
     - 0.675 ns
     - 0.038 ns
   * - ``fabric_clk``
     - fast
     - 0.295 to 0.334 ns
     - 0.322 ns
     - 0.039 ns

The SRAM clocks are taken about 1 ns earlier than the registers' at the slow
corner (0.45 to 0.49 ns at the fast corner), which gives the read data more of
the period. Port budgets count from the mean clock arrival at the registers.

Timing views against the block
------------------------------

``make handoff`` times each of the four views in a small top of its own: the
block as one cell, every input driven by ``sg13g2_buf_4`` from a top port,
every output loaded with 20 fF, the block's clocks and its port budgets. At
the block a budget counts from the register nearest the mean clock arrival.
At the top it is applied at the block's clock pin, shifted by that register's
latency from the view's ``.latency`` file. Input budgets are reduced by the
unloaded delay of the driving buffer, since the top times that buffer itself,
and the reset ports' bounds by the capture register's early latency. A reset
port whose bound ends on both clocks has a ``capture`` line for the clock of
its worst end and, where the other clock's arc would otherwise read
optimistic, a ``capture_clock PORT:CLOCK PIN EARLY LATE`` line for that
clock's own worst register. Bound the port's paths to that clock by that
register's early latency in your top, with a ``set_max_delay
-ignore_clock_latency`` from the port to the clock. Of releases 1.0 to 1.5
only the shift views of releases 1.4 and 1.5 have such a line: their
``capture`` line for ``fabric_rst_n`` names a ``core_clk`` synchronizer and
their ``capture_clock`` line the worst ``fabric_clk`` register. The
worst port slacks then compare with the block's own sign-off (run S5) as
below, in ns.

.. list-table::
   :header-rows: 1

   * - View
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - func, slow
     - 0.927 (0.952)
     - 0.437 (0.457)
     - 2.192 (2.183)
     - 0.457 (0.452)
   * - func, fast
     - 2.879 (2.892)
     - 0.148 (0.155)
     - 3.024 (3.017)
     - 0.158 (0.158)
   * - shift, slow
     - 27.304 (27.325)
     - 0.437 (0.457)
     - 26.896 (26.888)
     - 0.457 (0.453)
   * - shift, fast
     - 28.914 (28.927)
     - 0.148 (0.155)
     - 28.761 (28.755)
     - 0.158 (0.158)

Sign-off's figure is in parentheses. Over all 759 port paths of each view, the
top is at most 16 ps more optimistic than sign-off (output hold at the slow
corner, on ``scan_out[6]``), and the check fails beyond 20 ps. The remaining
difference is the timing model's, which reduces each port's paths to one
table over slew and load. It was not broken down further.

The views of the earlier hand-off read 0.980 ns setup at the slow corner and
0.089 ns hold at the fast corner, against 1.050 and 0.125 ns at sign-off
(run S2). Four causes were found and removed.

.. list-table::
   :header-rows: 1

   * - Cause
     - Effect
     - Now
   * - The model writer leaves the derates out of the clock-to-output arcs
       and clock latencies
     - outputs up to 196 ps optimistic at the slow corner, 73 ps at the fast
     - the derates are folded into those tables
   * - The layout tool's extraction gives 3.3% more capacitance than
       sign-off's
     - input setup 46 ps low, output hold 16 ps optimistic at the slow corner
     - the views use the open extractor with the kit's rules, as sign-off does
   * - Sign-off read the flow platform's copy of the cell Liberty (revision
       0.1.3), the views the kit's (0.1.4)
     - setup 0.098 ns and fast hold 0.039 ns better at sign-off
     - sign-off reads the kit's Liberty (run S5)
   * - The sessions' worst slack was taken without the input drivers that
       sign-off models
     - 0.08 ns at the slow corner
     - the small top models the drivers

``scan_en`` and ``test_mode`` have no arcs in any view, because both modes hold
them by case analysis. Section Scan gives their timing.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are asserted asynchronously and released
inside the block through two-stage synchronizers. Each must be held low for at
least 100 ns (12 ``core_clk`` and 10 ``fabric_clk`` cycles) with both clocks
running. Either may be applied alone while the other domain runs.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - At the ports of its own domain
     - At the ports of the other domain
   * - ``core_rst_n``
     - ``in_tready`` and ``raw_out_valid`` low while in reset, configuration
       back to its reset values; ``raw_in_*`` sampled at the first two
       ``core_clk`` edges after release is not passed on; after release the
       parser drops beats up to the next header
     - the output register may still load beats at the first two
       ``fabric_clk`` edges after ``core_rst_n`` falls; the beat then offered
       on ``out_*`` is kept until taken, and if it did not end its frame, one
       abort beat (``out_tuser`` high) follows
   * - ``fabric_rst_n``
     - ``out_tvalid`` low while in reset
     - the processing side stalls while the fabric is in reset, so
       ``in_tready`` falls once the trace store is full; the frame being
       written is dropped and counted as a cut frame, and frames resume with
       the next frame's header; a step frame is being written from the start
       of its block's processing, about 2N cycles

Scan
----

Every register is a scan flop, in eight chains from ``scan_in[i]`` to
``scan_out[i]``: chains 0 to 6 on ``core_clk`` and chain 7 on
``fabric_clk``. Their lengths differ by release:

.. list-table::
   :header-rows: 1

   * - Release
     - Chains 0 to 6, flops each
     - Chain 7, flops
   * - 1.0
     - 923 or 924
     - 66
   * - 1.1
     - 923 to 947 (release 1.0's order, chain 1 longer)
     - 66
   * - 1.2, 140 MHz
     - 1,003 or 1,004
     - 66
   * - 1.3
     - 928 or 929
     - 66
   * - 1.4 and 1.5
     - 963 or 964
     - 75
   * - 1.6
     - 1,009 or 1,010
     - 75

To shift, hold ``test_mode`` and ``scan_en`` high and clock both clocks at up to
25 MHz. To capture, hold ``test_mode`` high, take ``scan_en`` low and give one
clock edge. ``test_mode`` bypasses the reset synchronizers so that the resets
are controlled from the pins, and the clock gates pass the clock while
``scan_en`` is high. In functional operation both must be low. The scan ports'
timing in shift mode is in the shift views.

The block times neither the change of ``scan_en`` between shift and capture
nor the release of the resets in test mode. ``scan_en`` reaches the scan
enable pins (SCE) of the scan flops and clock gates through a buffer tree,
at most 5.18 ns after the port at the slow corner and 1.97 ns at the fast one
in release 1.6 (layout K9, the port driven by ``sg13g2_buf_4``,
``runs/memtest-scan-enable.txt``). The tester therefore changes ``scan_en``
at least that long before the next clock edge, sets ``test_mode`` before
the first shift edge and keeps it steady through the test, and releases ``core_rst_n`` and ``fabric_rst_n`` between
shift sequences, away from any clock edge, which is the rule that the shift
mode's hold exception on the reset ports rests on.

The chains test the logic between registers, not the SRAM arrays, and they
do not observe the logic whose cone ends at an SRAM input pin. Up to release
1.5 the SRAMs' BIST inputs are tied off. In release 1.6 the self-test's
collars drive them and ``test_mode`` holds ``A_BIST_EN`` at 0, so shift and
capture never switch an SRAM's ports over to the BIST pins, and the arrays
are tested by the memory self-test. In release 1.0, of the 2,272 SRAM input
pins, 1,592 are tied and 8 are clocks. The other 672 (84 for each SRAM) end
cones that scan does not observe: 620 are driven by a register through
buffers alone (data, masks, write enable and half of the address pins) and 52
through logic gates (address, ``A_MEN``, ``A_REN``), as ``make sram-cones``
counts on release 1.0's routed netlist. The read data of an SRAM is not
controlled by scan either, so the logic from the SRAM outputs to the next
registers is tested only through functional reads.

Known gaps
----------

.. list-table::
   :header-rows: 1

   * - Gap
     - Figure
     - Run
   * - No metal fill, density rules not run at block level
     - 
     - S5
   * - The SRAMs are black boxes in DRC and LVS, and untested by scan
     - 672 SRAM input pins end cones that scan does not observe
     - ``make sram-cones``
   * - Static IR drop with ideal supplies at the TopMetal1 straps
     - 0.146%
     - S5
   * - Signal wires on TopMetal1 between the straps over the SRAM rows
     - 90,891 um
     - S5
   * - Every pin shape lies under the LEF obstruction of its own layer, so a
       router that wants the pin free of obstruction must cut it out
     - 440 pin shapes
     - ``make handoff``
   * - The views are slightly optimistic against sign-off at output hold
     - at most 16 ps
     - ``make handoff`` on S5
   * - ``scan_en`` and ``test_mode`` are not timed by the views
     - 
     - 
   * - Power leaves out glitches, since its activity comes from a simulation
       without cell delays
     - 70.1 mW
     - S5
   * - Release 1.0's arctangent loses accuracy for small vectors (fixed
       narrowing, no guard bits in the CORDIC); release 1.1 mends it
     - release 1.0: 2,933 LSB (16 degrees) worst at a 24-bit magnitude of
       2\ :sup:`8`; release 1.1: 3.76 LSB worst at any magnitude
     - ``make arctan-error``

The other gaps of verification are listed in ``doc/verification.rst``.
