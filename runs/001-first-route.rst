001: first route of the full block
==================================

The first run on the full RTL (79,745 cells after synthesis, 8,284 registers, 21 SRAMs) used the
floorplan as the plan drew it: channels of 80 um at 62% utilization, a centre band of two SRAM
heights and an 80 um corridor, macro halos of 4 um, and Metal5 spreading straps centred on rails
of their own net. Placement was free.

It routed, but not clean::

  [INFO GRT-9038] Overflow: 1024 tracks on 492 gcell edges, 0 edges short of tracks.
  [INFO DRT-0199]   Number of violations = 14.
  violation type: Cut Short   srcs: net:VSS   bbox = (2130.19, 937.23) - (2130.25, 937.65) on Layer TopVia1

The overflow sat in the south channel between the B buffers of lanes 4 and 5 and along the west
edge of the die, where the router had led wires round the strip through the 15 um margin. The
nets in that channel were lanes' own (``received_b``, ``result_word``, ``acc_re``): the placer
had put lane logic in the empty west end of the band, so that lane wires crossed the strip. The
placer rates wire by bounding box, which does not know that a strip can be crossed only in a
channel.

The router's violations were all in the grid. Where a Metal5 spreading strap lay on a rail of its
own net, its via to TopMetal1 and the rail's stack met at one place, and at the end of a row the
stack's cut was too small for the wide metal it landed on.

Fixes that followed: each lane's logic is held in its lane row for global placement, and the
spreading straps lie midway between rails, clear of every stack (run 002 and run 003).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 001
     - After (run 003)
   * - Global-routing overflow
     - 1,024 tracks on 492 edges
     - 0
   * - Router violations
     - 14
     - 0
   * - Setup WNS after global-route repair
     - -0.212 ns
     - 0.522 ns
