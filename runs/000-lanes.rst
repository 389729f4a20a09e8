000: lane count from the first synthesis
========================================

The first synthesis of the full RTL with ``LANES = 8`` (commit ``de23642``
and the control units of ``8c9744f``) gave 79,745 cells, 8,284 registers and
2.62 mm2 of area, of which 1.53 mm2 is the 21 SRAMs. A lane came to about
8,500 cells against the plan's 10,000. Placement, scan, the clock tree and
repair add about 16% in cells, so eight lanes place at about 92,000 cells.
The requirements fix the block at 21 SRAMs, five coefficient SRAMs and two
buffers a lane, and at about 4.7 mm2 as placed. Nine lanes would make 23 SRAMs
and a larger block, so ``LANES`` stays 8. The placed count of about 92,000
cells against the estimate of about 100,000 is the estimate's error: a lane
came to about 8,500 cells where the plan had counted 10,000. The plan's
per-lane estimate is corrected in the specification's floorplan section.

=================  =======  ======================
Item               Plan     First synthesis
=================  =======  ======================
cells, one lane    10,000   about 8,500
cells, block       95,000   79,745
standard cells     1.7 mm2  1.09 mm2
=================  =======  ======================
