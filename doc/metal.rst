Release 1.5, the restart flag as a metal-only ECO
=================================================

Release 1.5 of ``hdm`` adds an interface revision and a restart flag to the
status response header (interface specification, section Status header from
release 1.5). It is release 1.4's routed layout with spare cells reconnected
in metal and vias, so that a chip built with release 1.4 needs new metal and
via masks only. Every cell, place, fill cell, clock tree buffer, pin and the
outline are release 1.4's. The latencies, schedules, stall, raw-trace bus and
counters do not change. Its sign-off configuration is ``hdm-1.5``, with
release 1.4's limits.

The logic
---------

Two registers in the parser hold the live flag and its snapshot. Both are
spare flops, which reset to 0, while the flag resets to 1, so both are kept
inverted.

.. list-table::
   :header-rows: 1

   * - Signal
     - Function
   * - ``restart_event``
     - ``(write_header & value_valid) | (block_complete & restart_due)``
   * - ``restart_live_n``, next state
     - ``~restart_event & (restart_live_n | status_accepted)``
   * - ``restart_snapshot_n``, next state
     - ``status_accepted ? restart_live_n : restart_snapshot_n``
   * - status header ``[0]``
     - ``~restart_snapshot_n``
   * - status header ``[23:16]``
     - 1

A restart is counted at the beat that causes it, exactly where the parser
and the model restart: the header of a valid write, and the last sample beat
of a complete block that the parser has marked as a restart. A valid write
clears that mark, so a write that cuts a shot packet restarts once. The
snapshot is loaded, and the live flag cleared, in the cycle in which the
parser takes the counters for the read (``status_accepted``). For a read held
behind a pending response that is the cycle after it starts, and
``in_tready`` is low from its header until then, so no beat falls between.
A restart in that cycle wins over the clear and counts for the next read. A
single snapshot loaded at every accepted header would be overwritten by a
second read before the first is answered, and a flag sampled when the
response enters the FIFO would depend on output backpressure.

The sequencer puts the snapshot and the revision into the status header. In
the layout the two bits are terms into the framer's header register, whose
other inputs carry the write response's fields.

RTL, model and bench
--------------------

The change is a set of patches in ``metal/``, which make applies to a copy of
release 1.4's RTL and release 1.1's model, bench and tests in
``build/metal/src``. The patched model writes the copy's vectors.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``metal/rtl.patch``
     - the restart flag in the parser, the header word in the sequencer, the
       spare module's ``TAKEN`` and ``OPEN`` parameters, and the top's
       ``RESTART_CLUSTER`` (51) and ``OPEN_CLUSTER`` (50)
   * - ``metal/model.patch``
     - the flag in the model, and the directed case ``restart``
   * - ``metal/tb.patch``
     - the checker requires ``[23:16]`` = 1 and ``[15:1]`` = 0 on a status
       header, the bench reads release 1.5's vectors and runs ``restart``
       and ``restart_backpressure``

The framer needs no change, since it registers the header word as the
sequencer gives it. The patched RTL holds the two registers in the spare
flops that the layout uses, ``spare_clusters[51].cluster_cells.flop[0].spare``
and ``flop[1].spare``, and drives group 15's gate enable from cluster 50's
first inverter, as the layout does. Its synthesis is the reference of the
equivalence check and is never laid out.

Spares taken
------------

The table ``metal/spares.txt`` names each pin that the change reconnects and
a reference pin whose net, in release 1.4's layout, the pin joins. A spare
input leaves its own tie cell, which stays in place with its output open.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Cells taken
     - Function
   * - 51
     - ``and2``, ``and_or_invert``, ``inverter[0]``, ``nor2[0]``,
       ``nor2[1]``, ``flop[0]``
     - restart event and live flag
   * - 51
     - ``mux2``, ``flop[1]``
     - snapshot and its hold
   * - 51
     - ``inverter[1]``, ``buffer``
     - restarted bit, driven about 430 um east to the framer
   * - 44
     - ``mux2``
     - header bit 0: the restarted bit for a status response, else the
       write's applied flag
   * - 44
     - ``or2``
     - header bit 16: 1 for a status response, else bit 0 of the write's
       packet type
   * - 50
     - ``inverter[0]``, input left on its tie
     - group 15's gate enable, held at 1

The pins re-driven and their nets before and after, taken from the final
DEF, are in ``runs/metal-spares.txt``.

The spare clock
---------------

The two flags never stall and must see every accepted header, so their flops
are in group 15, the group beside the stall register that runs from the
ungated ``core_clk``. A status read can be the first header after a core
reset. The change therefore drives the group gate's enable pin itself from a
constant 1, cluster 50's first inverter with its input still on its tie, so
that the group's clock runs from the first edge after the reset. The enable
register, re-driven to 1, would also serve: it loads at the first edge after
the reset is released and the gate passes the next edge, which is the first
that can capture a header, since ``in_tready`` rises only at the first edge.
The direct drive does not depend on the parser's first cycle. The enable
register stays in its chain with its output off the gate. The directed case
``restart`` has a status read as the first header after the reset.

Opening the group also clocks its 14 other spare flops in clusters 48 to 51,
whose inputs stay on their ties.

The ECO stage
-------------

``make metal-gds`` runs the stage of ``flow/metal_eco.tcl`` on release 1.4's
routed database, which make rebuilds byte for byte from committed files.

1. Connect: each pin of the table leaves its net and joins its reference
   net. The spares and their ties are held against change, which the step
   lifts for each pin and sets again. The wires of every changed net are
   taken away, and the connected layout is written as a DEF with every other
   net's wiring as release 1.4 has it.
2. Route: a scratch session reads that DEF and turns every routed net that
   the change does not touch into special wiring with its segments, patches
   and vias, so that the router treats them as fixed. The router would
   otherwise move neighbouring wires and the clock trunks, whatever their
   wire type or mark. The changed nets are routed globally and then in
   detail, on Metal1 to Metal5, so that TopMetal1, TopMetal2 and their vias
   keep their masks. The write header is taken ahead of its buffer, since
   the buffered net runs on TopMetal1 to the write gate 330 um away, and
   rerouting it would change TopMetal1 and TopVia1 as well.
3. Splice: ``flow/metal_splice.py`` takes the changed nets' wiring from the
   scratch DEF and puts it into the connected DEF. It stops if a net's pins
   differ between the two, if a changed net still has wiring, or if a via
   definition differs. Fillers, ties and diodes stay as they are.
4. Finish: the spliced layout is read again, checked for antennas, written as
   the final database and netlist, extracted and timed at both corners. The
   GDS is merged from the final DEF.

The change connects 44 nets: the 22 nets that its spares join, which are
routed, and the 22 ties whose inputs it takes, which keep no wire. No cell is
added, removed, resized or moved. The figures of the stage and the sign-off
run are in ``runs/metal-eco.rst``.

What the next change can use
----------------------------

The spare report of release 1.5 (``make metal-report``) lists each cluster's
free cells, and the reach report (``make metal-reach``) the distance from
each unit to the nearest free spares. Clusters 44 and 51 are partly used, and
group 15's remaining flops now run on the ungated clock, so a later change
that takes them needs no gate of its own.
