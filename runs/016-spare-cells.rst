016: spare cells in the base layers
===================================

Release 1.1's layout carried no spare cells, so any change after release
needed new base layers. Placement now adds spare clusters after scan stitching
(``flow/spares.tcl``, Converter bank specification, Spare cells): 119 grid
clusters on a 14 x 9 grid at 189 x 195 um, one cluster in the rows facing
each SRAM's enable pins, and a flip-flop in every fourth grid cluster. Every
input is tied low through a tie cell and every output is open. Gates and ties
are don't-touch, and the flip-flops stay free with their clock tied low, so
the tree builder, repair and scan stitching leave them alone.

Three problems showed on the way. The first flip-flops had no clock net,
because the script tied only inputs of signal type SIGNAL and a flip-flop's
clock pin is of type CLOCK, and the gating check stopped on them ("has no
net on its clock pin CLK"). The sign-off netlist reader then refused the
layout, because each tie net had its tie cell's name ("Cannot add cell
\spare_g00_01_tie0 because a signal with the same name was already created").
With a reach of 160 um the grid put 2,278 spare cells (2.4%) in the layout,
so the reach went to 200 um. Grid points that fell on an SRAM first were left
out, which left the channels between the edge SRAMs 309 um from any cluster.
They now move to the nearest clear row within their grid cell, and the
farthest free point of the rows lies 226 um from a grid cluster.

The cost, from the flow's own timing and the floorplan check, on the clean
build of release 1.1 (commit ``af3c6c9``) and on the base of this release
(commit ``38d122d``, the same layout as run R4):

=====================================  ===============  ===============
Figure                                 release 1.1      with spares
=====================================  ===============  ===============
spare cells                            0                1,740
utilization of the core                62.5%            62.9%
cell area, flow (um2)                  2,899,951        2,922,059
setup slack, slow corner, flow (ns)    0.883            1.016
hold slack, fast corner, flow (ns)     0.080            0.109
registers behind clock gates           91.3%            91.0%
router DRC markers                     0                0
=====================================  ===============  ===============

The outline does not change, because the core is sized from the synthesized
area. Slack moved by less than the spread between placements, so the spares
cost nothing measurable in timing. The sign-off figures of the base and their
power are in run record 018.

Checks: ``make floorplan-check`` holds the spares' share (1.82% of 95,849
placed cells), the reach (fails above 240 um) and the SRAM clusters, and
fails when the spare cells of a quarter are moved away. ``make gating``
counts the 30 spare flip-flops as ungated, lists them apart, and fails on a
copy of the netlist whose spare flip-flops are renamed.
