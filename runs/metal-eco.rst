Closing release 1.5
===================

Release 1.5 is release 1.4's routed layout (run X3, routed DEF MD5
294f7908b1d9eb353982e14e82d81255) with the restart flag and the interface
revision made by reconnecting 25 spare pins in metal and vias. Each layout
below is ``make metal-gds`` at 4 threads, rebuilt from release 1.4's database
as ``make spare-gds`` writes it from committed files. The stage takes under a
minute, of which the router takes about 30 s.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Global routes
     - New wire
     - Masks changed
     - Setup, slow
     - Hold, fast
   * - Z0
     - first change: the write header from its buffered net, which runs to
       the write gate on TopMetal1; sign-off of the groups judged before
       detailed routing and of the layout (frozen, equivalence, slack,
       routing, antenna, LVS), stopped before DRC to route Z1
     - overflow of one track on 27 gcell edges next to the held wiring
     - 3,242 um, 261 vias, up to Metal5
     - 11: Metal1 to Metal5, Via1 to Via4, TopVia1, TopMetal1
     - +0.264 ns (stage timing)
     - +0.077 ns (stage timing)
   * - Z1
     - the write header from its net ahead of the buffer, inside the ingest;
       full sign-off with ``--record``, PASS
     - no overflow, tightest tile 9% of its capacity
     - 2,330 um, 233 vias, up to Metal5
     - 9: Metal1 to Metal5, Via1 to Via4
     - +0.361 ns (sign-off)
     - +0.077 ns (sign-off)

In Z0 the router kept the change below TopMetal1, but the buffered write
header net had three TopMetal1 segments and six TopVia1 vias in release 1.4,
which its reroute took away (``make metal-layers``). Taking the same signal
ahead of its buffer, on a net that stays inside the ingest, left TopMetal1,
TopVia1 and everything above unchanged and shortened the change's wire by
28%. The changed nets were judged at global route in both runs: their
guides, their congestion and the stage's timing at both corners before the
layout went to sign-off.

Z1 (commit 7b6f3d7, routed DEF MD5 98cc626868e66186a8c30cdccef3e646)
rebuilds byte for byte, also after the later commits that changed only
comments of the stage.

Spares and nets
---------------

``runs/metal-spares.txt`` (``make metal-record``) lists, from the final DEF,
each of the 25 pins reconnected with its net before and after, and each of
the 22 nets routed with its length on each layer, its vias and its driver.
The 22 ties whose inputs the change takes keep their cells, with their
outputs open and no wire. Sign-off's frozen check counts 44 nets rerouted,
those 22 nets and the 22 ties, against the goal of 44, and 0 cells added,
removed, resized or moved. The spare report of release 1.5
(``runs/metal-report.txt``) finds every taken pin on its reference net, every
opened tie without a load, group 15's gate enabled from cluster 50's
inverter, and every other spare as release 1.4 has it. Twelve damaged
copies of the layout, four of them on taken spares, each fail it.

Layers
------

``runs/metal-layers.txt`` (``make metal-layers``) compares release 1.5's GDS
with release 1.4's layer by layer. Every base layer (Activ, GatPoly, Cont,
the wells and implants) and every layer that is neither metal nor via is
equal. Metal1 to Metal5 and Via1 to Via4 differ, which are the nine masks
that the change costs. A copy with one cell moved by a site fails the
comparison on Activ, GatPoly, Cont and pSD, and a list of allowed masks
without Metal5 fails too.

Timing
------

The worst paths of every clock, mode and corner with their split are in
``runs/metal-paths.rst`` and the stall table in ``runs/metal-stall.rst``
(``make metal-timing-paths``, sign-off parasitics of Z1). The worst paths are
release 1.4's: core clock setup +0.361 ns in the arctangent's rotation
stages, fabric clock +3.095 ns, hold +0.077 ns at the fast corner, and shift
setup +6.029 ns. The stall's paths into its copies are 8 to 9 ps shorter in
slack than in release 1.4, since the write header's net ahead of its buffer
now also drives the change's ``and2``. The paths to the clock-gate enables
and to the SRAM enables are unchanged to within 2 ps.

The change's own paths (``runs/metal-change-paths.txt``, ``make
metal-change-paths``) are the restart event into the live flag, the take
into the snapshot, and the snapshot and the response's status bit into the
header register.

.. list-table::
   :header-rows: 1

   * - Path
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - through the event's ``and_or_invert`` to the live flag
     - +1.438 ns (from ``in_tdata``)
     - +0.904 ns (from ``restart_due``)
     - +3.306 ns
     - +0.325 ns
   * - worst through any spare taken
     - +1.438 ns
     - +0.490 ns (flop 1 into its chain)
     - +3.306 ns
     - +0.130 ns

Clocks and power
----------------

``runs/metal-figures.txt`` (``make metal-figures``) sets release 1.5's
figures beside release 1.4's. The clock tree is release 1.4's: ``core_clk``
has 0.270 ns of skew at the slow corner and 0.215 ns at the fast corner,
``fabric_clk`` 0.010 and 0.053 ns, and no insertion delay moved by more than
1 ps. The SRAM clock advance of each row moved by at most 5 ps (0.927 to
1.064 ns at the slow corner, 0.378 to 0.502 ns at the fast corner), inside
release 1.0's window of 0.7 to 1.2 ns.

Power at the workload is 49.47 mW at the typical corner against release
1.4's 49.35 mW and the limit of 49.5 mW. Of the 0.123 mW more, the opened
group takes 0.120 mW: 0.082 mW in its 16 flops, 14 of them unused, 0.031 mW
in its clock tree and 0.007 mW in its gate. The spares of the new logic toggle
only at writes, restarts and status reads and take less than 0.1 uW.
Leakage at the slow corner is 62.30 uW, as in release 1.4. The static IR
drop is 0.141% (1.69 mV), as in release 1.4.

The sign-off run's excerpt is ``runs/signoff-1.5.txt``. The picture
``runs/metal.png`` (``make metal-picture``) marks the spares taken and the
new wires over the whole die, and ``runs/metal-zoom.png`` around the change.

What is left
------------

``runs/metal-reach.txt`` (``make metal-reach``) leaves the taken spares out:
956 of the 969 spares stay free, 226 of them flops, and group 15's 14 free
flops now run from the reset on, so a later change can take them without a
gate of its own. Cluster 51 keeps its two ``nand2``, ``xor2``, ``or2``,
``or_and_invert`` and two flops, and cluster 44 all but its ``mux2`` and
``or2``.
