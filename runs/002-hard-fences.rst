002: lane fences kept through the flow
======================================

Run 001 showed lane logic in the centre band. This run gave every cell that feeds only one lane's
registers to a fence over its lane row and kept the fences to the end.

Global placement kept the lanes in their rows, but the flow failed in global routing::

  [WARNING GRT-1285] 4074 nets must cross the edge of the area from (0.0, 540.0) to (2657.3, 1224.0) um,
  but at these settings the router counts 1336 tracks across it
  [ERROR GRT-0116] Global routing finished with congestion.
  [INFO CTS-0901]  Latency 2174.2 - 3305.5 ps, skew 1131.4 ps, largest slew at a register 99.0 ps, wire 549195 um

The placer keeps every cell outside a fence's group out of the fenced area, whatever the fence's
type. The clock tree's buffers and the repair buffers belong to no group, so those of the lanes
were legalized into the strips' channels and the band. The lanes' clock wire grew from 217 mm to
549 mm and the skew from 140 ps to 1.13 ns, and every such buffer added wires across a strip.
The first attempt also lost the fences' members at scan insertion, which replaces each flip-flop
by a new instance of the same name, so the fences are now built after it, by name.

Fix: the fences hold only for global placement, and placement removes them before buffering,
repair and the clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fences kept
     - Fences released after global placement
   * - Clock wire of ``clk``
     - 549 mm
     - 221 mm
   * - Clock skew of ``clk`` at the tree
     - 1,131 ps
     - 201 ps
   * - Global-routing overflow
     - 44,373 tracks
     - 4 tracks
