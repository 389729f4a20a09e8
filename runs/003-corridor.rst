003: the coefficient corridor and the grid's vias
=================================================

With the lanes held in their rows for global placement only, the block routed with 285 tracks of
overflow and 7 router violations. Each step below was judged at global routing.

The violations were again in the grid, now at the sides of the SRAMs::

  violation type: Cut Spacing   srcs: net:VDD   bbox = (1203.41, 654.15) - (1203.67, 654.39) on Layer TopVia1

A SRAM's Metal5 straps ran on to a TopMetal1 strap that straddled the SRAM's side, and there met
the stack of a rail that started 4 um from the SRAM. The technology asks for two cuts on metal of
1.4 um and more, so the stack's single cut on the 3.2 um strap was a fault as well. The SRAM
straps became 1.2 um wide at a 12.6 um pitch, and the rows now stop 8 um from a SRAM's sides, more
than a TopMetal1 strap's width.

The overflow sat in the corridor between the two coefficient SRAMs of a pair, whose pin rows face
each other and whose address and clock pins crowd its middle, and at the mouths of the middle
channels. The corridor grew from 80 to 170 um, the rows stop 10 um in front of a SRAM's pins, soft
blockages keep global placement out of the inner strips' channels, and global routing keeps 25%
of Metal2 and Metal3 and 10% above in reserve in place of 65%, 50% and 15%.

.. list-table::
   :header-rows: 1

   * - Change, in the order made
     - Overflow (tracks on edges)
     - Router violations
   * - Fences released after global placement; corridor 80 um, SRAM straps 3.2 um, halo 4 um
     - 1,182 on 687
     - 6
   * - SRAM straps 1.2 um, corridor 130 um
     - 285 on 209
     - 7
   * - Rows 8 um from the SRAMs' sides, reserve 0.4 on Metal2 and 0.3 on Metal3
     - 4 on 4
     - 0
   * - Link queue held at the band's east end
     - 538 on 313
     - 0
   * - Queue free again, corridor 150 um
     - 144 on 101
     - 0
   * - Reserve 0.3 on Metal2
     - 104 on 80
     - 0
   * - Soft blockages in the inner channels
     - 65 on 65
     - 0
   * - Reserve 0.25 on Metal2 and Metal3, 0.1 above
     - 27 on 27
     - 0
   * - Rows 10 um in front of the SRAMs' pins
     - 6 on 6
     - 0
   * - Corridor 170 um
     - 0
     - 0

Holding the link queue at the east end, as the plan draws it, moved the crowding into the east
channels, so the queue stays free and sits near the middle of the band. The figures do not fall
steadily: a wider corridor first gave more overflow than the narrower one, because each change
places the band anew. The last figures rest on a margin of a few tracks; the tightest place is at
105% of what detailed routing can fill, in the corridor of the second SRAM pair.
