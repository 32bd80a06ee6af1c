Integration notes
=================

Concrete-HDM is delivered as one flat hard block, ``hdm``, for the interrogator
chip's top level. This page gives what you need to place it, connect it and
time it at the top.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed block with its cells and SRAMs merged
   * - LEF
     - the abstract, with signal pins on their edges and supply pins on
       TopMetal1
   * - Liberty
     - timing views at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
       corners, each written in a session with only that corner loaded
   * - netlist
     - the final Verilog netlist with scan
   * - SPEF
     - parasitics at each corner
   * - SDC
     - the constraints of both modes
   * - pin order
     - each edge's pins in order, as placed

The views come from ``make handoff`` into ``build/handoff/``, from the routed
layout that ``make gds`` builds. The Liberty views time the functional mode
only, with the block's 5% derates inside them, so derates that the top applies
come on top. They are written from the route stage's extraction scaled to each
corner, and read 0.980 ns setup slack at the slow corner and 0.089 ns hold
slack at the fast corner, against 1.050 ns and 0.125 ns in the block's own
sign-off. The bounds on the clock crossings are left out of the views.

Placement at the top
--------------------

The outline is a rectangle of about 2.42 x 1.51 mm with the long side
east-west. The ingest stream and the raw-trace bus enter on the west edge at
the height of the middle channel, the raw-trace bus leaves on the east edge at
the same height, the output stream leaves on the north edge above the east
column, and clocks, resets and scan enter on the south edge. Place the capture
block west of this block and the fabric interface north of its east end, so
that the raw-trace bus and the output stream stay short.

Power
-----

VDD and VSS are vertical TopMetal1 straps across the whole block, which are
its supply pins. Nothing is drawn on TopMetal2, which belongs to the chip grid.
Join the straps from TopMetal2 with vias only. The specification allows 3%
static drop on each rail for this block. The drop of the chip grid adds to it,
so the top's own budget must leave room for both.

On TopMetal2, keep 5 um between lines where one is wider than 5 um and they run
side by side for over 50 um (the kit's rule TM2.bR). The block itself draws no
TopMetal2, so the rule applies to the chip grid above it.

Clocks and resets
-----------------

``core_clk`` (120 MHz) and ``fabric_clk`` (100 MHz) are asynchronous. Both run
at 25 MHz in scan shift. Port budgets count from the mean clock arrival at the
block's registers, so the top must time the ports against the Liberty views'
clock latency.

``core_rst_n`` and ``fabric_rst_n`` are asserted asynchronously and released
inside the block. Each must be held low for at least 100 ns. Either may be
applied alone while the other domain runs.

The raw-trace bus passes through exactly two register stages, so the capture
block's bus arrives at the east edge two ``core_clk`` cycles after it enters
the west edge. It has 4.6 ns of the period on each side of the block.

Scan
----

The eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 are
clocked by ``core_clk`` and chain 7 by ``fabric_clk``. Hold ``scan_en`` and
``test_mode`` high to shift, and ``test_mode`` high with ``scan_en`` low to
capture. In functional operation both must be low.
