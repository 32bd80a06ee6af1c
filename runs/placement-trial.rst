Placement trial
===============

The first full-size netlist (36,584 cells, 6,529 registers) was placed on the
planned floorplan: a core of 2,418.7 x 1,508.2 um at 52% starting utilization,
four SRAM rows of two, and the pins on their planned edges. Placed timing is
read at the slow corner with ideal clocks, OCV and the specification's
uncertainty (``make place``, ``build/flow/place.log``).

Three placements decided the port buffering and the raw-trace fences.

.. list-table::
   :header-rows: 1

   * - Change
     - Core WNS (ns)
   * - port buffers of the smallest size, one of them loaded with 0.12 pF
     - +0.171
   * - port buffers changed to ``sg13g2_buf_4``
     - +0.511
   * - raw-trace stage 1 fenced into the west column, stage 2 into the east
       column
     - +0.671

The first placement lost 0.6 ns on one input buffer that drove 0.12 pF of
scattered loads. Stronger port buffers removed that. The raw-trace stages
then drifted toward the middle of the die, pulled by the 128-bit bus between
them, which shortened the stage-to-stage wire and lengthened the port paths.
Fences at the west and east columns put stage 1 near the west pins and stage 2
near the east pins, as the timing budget plans, and raised the raw-output
slack from 1.43 to 2.62 ns.

The worst path left is in the ingest: ``in_tdata`` passes through the header
decode and a counter increment into the status snapshot, about 20 gate levels
after the 3.3 ns input budget. The next are two chained CORDIC iterations in
the arctangent and the SRAM read data, which has 1.00 ns before the planned
0.9 ns SRAM clock advance is counted.

Hold reads -0.687 ns on SRAM data inputs with ideal clocks. It is left for the
SRAM clock advance of the clock tree, which had not been built at this run.
