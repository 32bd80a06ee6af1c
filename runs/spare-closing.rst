Closing release 1.4
===================

Release 1.4 is release 1.3's RTL with 57 clusters of spare cells, laid out
again from synthesis with release 1.3's settings and floorplan. Three
layouts were routed, and trials of the tree stage judged each change to the
clock tree before routing it. Every layout below is ``make spare-gds`` at 4
threads.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Skew, tree stage
     - Overflow
     - Setup, slow
     - Hold, fast
   * - X0
     - first layout with spares, spare flops ``sg13g2_dfrbp_1``, the tree's
       skew bounded to 0.15 ns, SRAM latency asked 1.04 ns
     - 0.126 ns (estimated wires)
     - 1 (Metal1)
     - +0.648 ns at the tree stage
     - not routed
   * - X1
     - spare flops of the design's own master ``sg13g2_dfrbpq_1``, SRAM
       clock leaves trimmed into the window
     - 0.169 ns (estimated wires), 0.332 ns routed
     - 0
     - +0.262 ns
     - +0.098 ns, after 799 hold buffers in recovery
   * - X2
     - estimates that foretell extraction at the tree and routing stages,
       hold repair in the timing ECO only where an end misses the margin;
       full sign-off FAIL on power, 51.17 mW
     - 0.186 ns, 0.203 ns routed
     - 0
     - +0.246 ns
     - +0.070 ns, no hold repair after routing
   * - X3
     - the tree's skew bound raised from 0.15 to 0.2 ns; full sign-off with
       ``--record``
     - 0.270 ns routed
     - 0
     - +0.264 ns
     - +0.077 ns, no hold repair after routing

X0 placed with +0.377 ns of setup slack and all checks passed, with every
spare flop among the registers of its clock. Its global routes overflowed by
one track on Metal1 in one tile at the south-east corner of the state SRAM
S[1][a] (1,987 to 1,994 um, 871 to 878 um), in the SRAM's side halo next to a
row of the arctangent's carry registers. The next layout, with the flops of
the design's own master, placed differently and routed with no overflow, so
no setting was changed for it.

The tree stage checks the SRAM clock advance against release 1.0's window of
0.9 to 1.04 ns at the slow corner. With the skew bounded, the advance came
out 0.09 ns short to 0.07 ns long of the latency asked, in steps of a buffer
level, and asking for another latency moved the whole tree instead of the
SRAM branches (trial T1, four tree stages of X0's placement and two of
X1's). The tree stage therefore trims each pair's leaf: it sizes the leaf
buffer that drives the two SRAM clock pins of a lane and store to the drive
that brings both nearest the window's centre, and takes a late pair off its
leaf onto the net above, or puts a buffer in front of an early pair. In X1 the
trace SRAMs of lane 0 were 0.858 ns ahead on a leaf of drive 2. No drive
brought them in, and taken off the leaf they came to 0.981 and 0.986 ns.

X1 routed with its core clock's skew grown from 0.169 ns at the tree stage to
0.332 ns, which left 52 ends at the fast corner up to 0.084 ns short of hold,
all scan links from the state store's write registers into lane 1's stage
registers, whose clock arrived 0.37 ns later. The recovery stage's hold
repair then added 799 buffers. The tree had been balanced on wire estimates
that knew only the layers' resistance and capacitance per micron. X2 has the
tree and routing stages estimate their wires from the kit's extraction rules
(``tools/estimate_rules.tcl``), so that the tree builder balances the wires
that extraction will see. The tree stage then read 0.186 ns, the routed
layout 0.203 ns, and no end missed hold after routing.

Skew and power
--------------

X2's full sign-off passed every check but the power goal: 51.17 mW at the
workload against the limit of 49.5 mW. Its breakdown (``make
power-closing-breakdown``'s script on X2's layout) put the whole rise over
release 1.3 into the clock tree. The tree's buffers took 4.21 mW against
release 1.3's 2.39 mW and its nets 4.70 mW against 3.97 mW, while the
registers' clock pins, the other registers, the logic and the SRAMs stayed
within 0.3 mW of release 1.3's. To meet its bound of 0.15 ns the builder had
made its buffers larger: 131 of drive 16 and 308 of drive 8, against 41 and
148 in release 1.3's tree. Bounds of 0.10 and 0.12 ns built the same tree as
0.15 ns (trial T5). With a bound of 0.18, 0.2 or 0.25 ns, or none, it
builds the same tree, with 49 and 178, because that tree meets such a bound
as built. At routing that tree gave 49.02 mW by the same breakdown, 1.85 mW
below X2's at the same stage, and 0.272 ns of skew. X3 takes the bound of
0.2 ns.

.. list-table::
   :header-rows: 1

   * - Tree
     - Skew, routed
     - Clock buffers, drive 16 and 8
     - Power at routing, breakdown
   * - bound 0.15 ns, estimates from the layers (X1)
     - 0.332 ns
     - not counted
     - not computed
   * - bound 0.15 ns, estimates from the extraction rules (X2)
     - 0.203 ns
     - 131, 308
     - 50.87 mW
   * - bound 0.18 to 0.25 ns or none, estimates from the extraction rules
       (trials T2 and T4, X3)
     - 0.272 ns
     - 49, 178
     - 49.02 mW

The aim of at most 0.20 ns of core clock skew at the slow corner, by ``make
spare-clock-gates``, is therefore missed. X3 ends at 0.270 ns, against
release 1.3's 0.301 ns, and its mean insertion delay is 1.905 ns against
1.989 ns. Three attempts were made on the skew before the power settled it:
the builder's bound alone (X1, 0.332 ns routed), estimates that foretell
extraction with the bound (X2, 0.212 ns final), and latency set on the
registers of the four gates at X2's extremes so that the builder would move
their branches (trial T3, 0.215 ns, with the whole tree moved and lane 0's
stall gate the new earliest). The extremes of X3 are lane 0's stall-gated
registers and the read registers of a trace SRAM at 1.78 to 1.80 ns, against
the state store's lane 0 gate and spare group 17 at 2.03 to 2.04 ns. The
miss stands in ``tb/pending``.

Sign-off
--------

X3 is the layout that ``make spare-gds`` builds at commit edd975a (MD5 of
the DEF 294f7908b1d9eb353982e14e82d81255). Its full sign-off with
``--record`` passed every check in 41 min (``runs/signoff-1.4.txt``), with
the power goal met. The own checks of ``make spare-checks`` passed, and the
hand-off check failed on one port (below).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (W2)
     - Release 1.4 (X3)
   * - worst setup, slow corner
     - +0.380 ns
     - +0.361 ns (the arctangent's rotation stages, 0.309 ns of it lost to
       skew)
   * - worst hold, fast corner
     - +0.104 ns
     - +0.077 ns (a scan link from lane 0's hand-off into lane 1)
   * - fabric clock, slow corner
     - +2.786 ns
     - +3.095 ns (the core reset into the FIFO's write-side reset
       synchronizer, bound 8.333 ns)
   * - scan shift, 25 MHz
     - +6.015 ns setup, +0.104 ns hold
     - +6.029 ns setup, +0.077 ns hold
   * - cells and area
     - 29,928 synthesized, 726,807 um2 routed, 52.8%
     - 31,287 synthesized, 762,522 um2 routed, 53.8%
   * - power at the workload, typical corner
     - 48.47 mW
     - 49.35 mW (limit 49.5 mW), clock 7.47 mW
   * - leakage, slow corner
     - 61.03 uW
     - 62.30 uW (standard cells 41.39 uW, SRAMs 20.91 uW)
   * - static IR drop
     - 0.143%
     - 0.141% (1.69 mV)
   * - core clock skew and mean insertion delay, slow corner, by ``make
       spare-clock-gates``
     - 0.301 ns, 1.989 ns
     - 0.270 ns, 1.905 ns
   * - core clock, fast corner
     - 0.836 to 1.050 ns
     - 0.766 to 0.981 ns, 0.215 ns of skew
   * - fabric clock, slow and fast corners
     - 0.996 to 1.010 ns, 0.437 to 0.459 ns
     - 1.108 to 1.118 ns, 0.491 to 0.544 ns
   * - SRAM clock advance, slow and fast corners
     - 0.94 to 1.04 ns, 0.40 to 0.47 ns
     - 0.927 to 1.067 ns, 0.381 to 0.503 ns
   * - stall: into the 14 copies, to the gates, to ``A_MEN``
     - +4.466 / +0.385, +3.260 / +0.277, +3.520 / +0.399 ns
     - +4.597 / +0.367, +3.856 / +0.295, +4.298 / +0.293 ns

Setup slacks are at the slow corner and hold slacks at the fast corner. The
worst paths of every clock, mode and corner with their split are in
``runs/spare-paths.rst``, the stall copies in ``runs/spare-stall.rst``, and
every clock and gate at both corners, with the SRAM clock advance per SRAM, in
``runs/spare-clocks.txt``. The advance met release 1.0's window of 0.9 to
1.04 ns at the tree stage. On the routed layout's extraction two state SRAMs
of field row 0 lead by 1.060 and 1.067 ns, more than release 1.3's 1.04 ns
and within the 0.7 to 1.2 ns that ``make spare-layout-figures`` holds, and
the SRAM paths keep +1.721 ns of setup and +0.242 ns of hold
(``make spare-sram-sides``).

The power's rise over release 1.3 is 0.87 mW, 1.8%: the clock tree's
buffers and nets carry 0.84 mW more, with branches to 24 spare gates, 19
enable registers and 5 stall copies, and a tree built on estimates from the
extraction rules. Leakage at the slow corner rose by 1.27 uW, to 62.30 uW.

``make spare-handoff`` builds the views and fails its Liberty check on one
port. In shift mode the views are 84 ps optimistic at the slow corner and 35
ps at the fast corner on ``fabric_rst_n``, whose reset bound is a
``set_max_delay`` that ignores clock latency. Its worst end is now the FIFO's
read-reset synchronizer on ``core_clk``, 0.08 ns behind the recovery end on
``fabric_clk`` that was worst in release 1.3, and a Liberty view counts each
clock's latency into its arcs, so the core-clock end hides behind the
fabric-clock arc. The slack is 16.4 ns. ``make spare-handoff-damage``
fails with it, since its intact copy fails the same check, although each of
its 15 damaged Liberty copies fails with the faults of its damage beside
the four faults of that port. The item stands open in
``tb/pending``, and the layout was not changed for it.

Spares
------

``make spare-report`` (``runs/spare-report.txt``) finds all 57 clusters as
planned: 2,736 cells of 35,853 um2, every one fixed, every input on a tie of
its own cluster, every flop on its group's gate and reset and in a chain,
every gate on its parent clock and enable register. Each cluster's centre
lies within 1.2 um west and 3.7 um south of its place. The 228 spare flops
are 184 below the five spare stall gates, 36 on ``core_clk`` behind their
spare gates and 8 on ``fabric_clk``, with 19 enable registers.

``make spare-reach`` (``runs/spare-reach.txt``) assigns every logic cell to
a unit and measures Manhattan distances between cell centres. The 95th
percentile distance from a unit's cells to the nearest cluster is 138 to
201 um, and the largest 177 to 434 um, the largest at port and reset buffers
at the die's edges.

.. list-table::
   :header-rows: 1

   * - Unit
     - Nearest cluster, 95% / max (um)
     - Nearest spare flop on its clock, 95% (um)
     - Spares within 150 um: clusters, flops stalled / ungated / fabric
   * - ingest
     - 155 / 231
     - 268 ungated
     - 17, 35 / 24 / 0
   * - sequencer
     - 153 / 177
     - 155 stalled, 437 ungated
     - 19, 56 / 16 / 0
   * - broadcast
     - 173 / 209
     - 162 stalled
     - 24, 59 / 20 / 0
   * - lane 0
     - 150 / 209
     - 134 stalled
     - 36, 126 / 9 / 0
   * - lane 1
     - 145 / 412
     - 132 stalled
     - 43, 140 / 28 / 0
   * - trace store
     - 189 / 245
     - 285 stalled
     - 28, 78 / 24 / 0
   * - state store
     - 178 / 210
     - 160 stalled
     - 31, 97 / 11 / 4
   * - arctangent
     - 157 / 208
     - 138 stalled
     - 26, 86 / 12 / 0
   * - framer core side
     - 138 / 184
     - 124 stalled
     - 24, 69 / 13 / 4
   * - FIFO write side
     - 175 / 203
     - 365 ungated
     - 12, 26 / 8 / 8
   * - framer fabric side
     - 172 / 406
     - 229 fabric
     - 13, 20 / 9 / 8
   * - raw-trace pipe
     - 201 / 434
     - 638 ungated
     - 19, 45 / 12 / 0

What the next change can use
----------------------------

A change in the lanes, the state store or the arctangent finds 26 to 43
clusters within 150 um, with 86 to 140 stalled flops, so a change of a few
registers and their logic stays local. The ingest's configuration decode and
status have four clusters inside the ingest and 24 ungated flops within
150 um. A change to the stall condition takes group 15's four clusters
beside the stall register (16 ungated flops within 150 um of the
sequencer), and a change to the FIFO's reserve takes group 16's two clusters
beside the write side. The framer's fabric side has only group 18's two
clusters and 8 fabric flops, 229 um away at the 95th percentile, so a change
there of more than eight registers would need base layers. Every group's
clock runs only once a change drives its enable register, and a change that
uses spares in more than one group drives each group's register.

Not run
-------

The equivalence of a metal-only change was not tried on this layout, and no
change was made with the spares. The reach report assigns cells without a
hierarchical name by their loads, so port, scan-enable and reset buffers
count into the unit they feed.
