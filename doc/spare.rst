Release 1.4, the ECO-ready block
================================

Release 1.4 of ``hdm`` is release 1.3's 120 MHz block laid out again with
spare cells, so that the next functional change can be made in metal alone.
In such a change every metal and via layer may change, while the cells,
their places and the fill stay. Release 1.4 has release 1.3's function, RTL,
latencies, schedules, clock gates and stall, and release 1.0's outline, pins
and pin order. Its power at the sustained workload, at the typical corner,
is to be at most 49.5 mW, which is release 1.3's 48.47 mW and 2% for the
spares and the clock tree. Every other limit is that of the 120 MHz block.
Its sign-off configuration is ``hdm-1.4``.

Amount
------

Release 1.3's synthesis has 29,928 cells. A reserve of about 3% of the
logic, about 900 cells, covers a change of the size that later changes of
this block have taken (release 1.1's arctangent change replaced the cones of
two registers). In clusters of 17 cells that gives 53 clusters, and the grid
below needs 38 of them to reach every part of the logic, so the layout
carries 57 clusters, 969 spare cells.

The cluster
-----------

Every cluster is an instance of the spare module ``hdm_spare``, placed and
fixed as one block of rows up to 60 um wide. The cells are the kit's
smallest of each kind, apart from the buffer, so that a change can drive a
long net from it.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Instance
   * - ``sg13g2_sdfrbpq_1``, scan flop with asynchronous reset
     - 4
     - ``flop[0..3].spare``
   * - ``sg13g2_nand2_1``
     - 2
     - ``nand2[0..1].spare``
   * - ``sg13g2_nor2_1``
     - 2
     - ``nor2[0..1].spare``
   * - ``sg13g2_inv_1``
     - 2
     - ``inverter[0..1].spare``
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - 1 each
     - ``and2``, ``or2``, ``mux2``, ``xor2``
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - ``and_or_invert``, ``or_and_invert``
   * - ``sg13g2_buf_4``
     - 1
     - ``buffer``
   * - ``sg13g2_tielo``, one for each input above
     - 30
     - ``input_tie[0..29]``

The flops are the design's own master. Each has its data input on a tie-low
cell and its reset on the reset of its clock domain, so that a flop taken
into use is reset like its neighbours. Its shift input and output are in the
chain of its domain, stitched by place with the other flops. Every input of a
combinational spare is on a tie-low cell, and every output is open.

The cluster that holds its group's spare clock gate also has the gate
(``group_gate.gate``, ``sg13g2_slgcp_1``) and its enable register
(``group_gate.enable_register``), which is reset to 0 and has its data input
on a tie-low cell of its own. The gate's test enable is ``scan_en``.

Places
------

The clusters lie on a grid of 200 um along the middle of each band (lane 0
band, middle channel, lane 1 band), with a column beside the SRAM rows in the
east column and the vertical channel where logic lies there. Places with no
logic within 110 um in release 1.3's layout are left out. More clusters stand
where logic is dense (the lanes next to the vertical channel) and where
changes are likeliest: the ingest's configuration decode and status, the
sequencer, the arctangent and the framer. No cluster lies in a channel
entrance or at an SRAM pin edge, where the routes are already full. The
places are the list ``spare_places`` in ``flow/hdm-1.4.tcl``, in the order of
the clusters in the RTL.

.. list-table::
   :header-rows: 1

   * - Region
     - Clusters
     - Spare clock
   * - lane 0 band, with trace and state SRAM edges of lane 0
     - 13
     - below a stall gate
   * - arctangent, east column
     - 11
     - below a stall gate
   * - broadcast unit, middle channel west
     - 5
     - below a stall gate
   * - lane 1, middle channel east and lane 1 band
     - 13
     - below a stall gate
   * - sequencer and framer core side, lane 1 band
     - 4
     - below a stall gate
   * - ingest, raw-trace pipe, stall root and FIFO write side
     - 9
     - ``core_clk``
   * - framer fabric side, east column
     - 2
     - ``fabric_clk``

Spare clocks
------------

The flops of a group of one to five neighbouring clusters, each within about
300 um of the group's gate, share one spare clock gate. A group takes its
parent clock from its region: ``core_clk`` in the ingest, the raw-trace
pipe and the never-stalled control, ``fabric_clk`` on the framer's fabric
side, and a spare stall gate in each processing region. The spare stall
gates are fed like the units' own, from a copy of the stall condition
registered for the spares of each region (lane 0, the arctangent, the
broadcast unit, lane 1, and the sequencer with the framer's core side), so
that a spare flop taken into use in a processing region holds in the next
cycle of a stall like its neighbours.

The sequencer holds the stall condition and the framer's core side holds the
FIFO's write pointer and nearly-full flag, which must never stall. A change
that adds a term to either would hang the block if it took a stalled flop,
because the flop would stop with the first stall and never see the condition
clear. Group 15 (4 clusters beside the stall register) and group 16 (2
clusters beside the FIFO's write side) therefore run from the ungated
``core_clk``.

.. list-table::
   :header-rows: 1

   * - Groups
     - Clusters
     - Parent clock
   * - 0 to 3
     - 0 to 12
     - stall gate of lane 0
   * - 4 to 6
     - 13 to 23
     - stall gate of the arctangent
   * - 7, 8
     - 24 to 28
     - stall gate of the broadcast unit
   * - 9 to 12
     - 29 to 41
     - stall gate of lane 1
   * - 13
     - 42 to 45
     - stall gate of the sequencer and framer core side
   * - 14 to 17
     - 46 to 54
     - ``core_clk``
   * - 18
     - 55, 56
     - ``fabric_clk``

The enable of every spare gate comes from its register, never from a tie
cell. The timer would carry a tie's constant through the gate, in shift too,
and see no clock at the spares, which would then be left out of the chains
and the tree. In function the register holds 0, so the spares hold and take
no clock power, and in shift they shift with their chain. A gated net of ten
registers or fewer gets a buffer (``spare_clock_buffer_*``), because the
tree builder may leave such a net without a tree.

Taking a spare into use
-----------------------

A metal-only change reconnects pins and leaves every cell in place:

* A combinational spare takes its inputs from the nets of the change in
  place of its ties, which are left unconnected, and drives its output net.
* A spare flop takes its data input from the change's logic in place of its
  tie. Its clock, reset and chain stay as they are. Its group's clock runs
  only once the group's enable register loads 1: the change drives that
  register's data input from a tie-high made of a spare inverter on a tie
  (or from the change's own enable), or drives the gate's enable pin
  directly.
* A flop that must hold with the stall is taken from a group below a stall
  gate. A flop that must keep running through a stall, as in the sequencer's
  stall condition or the FIFO's write side, is taken from group 15 or 16.
* The chains keep their order, so the scan patterns of the changed block are
  generated again from the same chain list.

Each change is signed off with a ``[frozen]`` table against release 1.4's
routed layout that keeps its base layers.

Implementation
--------------

Release 1.4 is laid out from synthesis at 8.333 ns with release 1.3's
settings and floorplan, in release 1.0's outline with its pins and pin order.
The settings are ``flow/hdm-1.4.tcl`` and the cluster stage
``flow/spares.tcl``. At the floorplan, after the tie repair and the scan
swap, every spare input is moved to a tie of its own named into its cluster,
the constant buffers that synthesis put on the ties are removed, and each
cluster is placed and fixed. A cluster that would reach under a blockage or
off the rows stops the stage. Every stage that reads a layout holds the
spares against change, the recovery stage and the timing ECO pass them over
by name, and the placement checks find every spare flop among the registers
of its clock.

The tree and routing stages estimate their wires from the kit's extraction
rules, so that the tree is balanced on the wires that extraction will see,
and the tree builder's skew is bounded to 0.2 ns. A bound of 0.15 ns gave
less skew but doubled the power of the tree's buffers, and the block then
missed its power limit. The tree stage trims each pair of SRAM clock pins
into release 1.0's advance window of 0.9 to 1.04 ns at the slow corner, by
the drive of their leaf buffer or by taking the pair off its leaf. The
timing ECO repairs hold only where an end misses the margin.

Cost
----

The clusters take 35,853 um2 of cells (``make spare-report``): 23,304 um2 in
the 969 spare cells and the 19 spare gates with their enable registers, and
12,548 um2 in the 1,729 ties. The five spare stall gates, their stall copies
and the 11 buffers of small gated nets add 631 um2, so the spares take 5.0%
of release 1.3's cell area of 726,807 um2. Their power is the leakage of
these cells and the clock pins of the 24 spare gates, the 19 enable
registers and the five stall copies, which are clocked whenever their parent
clock runs, with the tree's branches to them. The spare gates are held
shut, so the 228 flops behind them take no clock power. The figures of the final layout are in
``runs/spare-closing.rst``.
