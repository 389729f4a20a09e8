005: clean build to GDS and views
=================================

A build from an empty ``build/dpb`` with ``make all views``, after ``CELL_AREA_GROWTH`` was set
to the 24% that run 003 measured from synthesis to routing. Two faults of the grid showed in the
first try and were fixed before this run: a sliver of TopMetal1 where the grid builder trimmed a
strap's end (``Min Width`` on TopMetal1, now the straps run from die edge to die edge), and pins
that the grid builder then made at the die's edge beside the taps (now it makes none).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - WNS (ns)
     - TNS (ns)
     - Hold, slow / fast (ns)
   * - synthesis
     - 3
     -
     -
     -
   * - floorplan, scan flip-flops, grid
     - 11
     -
     -
     -
   * - placement, scan chains
     - 23
     - -0.683
     - -5.380
     - -0.690 / -0.286
   * - clock tree and repair
     - 33
     - 0.516
     - 0
     - 0.247 / 0.100
   * - global route and repair
     - 21
     - 0.449
     - 0
     - 0.233 / 0.100
   * - detailed route, final extraction
     - 4
     - 0.637
     - 0
     - 0.175 / 0.067
   * - GDS merge
     - 8
     -
     -
     -

Synthesis gave 79,679 cells (1.085 mm2 without the SRAMs). The routed block has 2.881 mm2 of
cells and SRAMs in a core of 4.641 mm2 (62.1%), a die of 2,676.96 x 1,784.16 um, no
global-routing overflow and no router violation. The clock tree of ``clk`` has 2,460 buffers,
latency 2.15 to 2.29 ns and 141 ps of skew; hold repair added 1,525 buffers. The floorplan check
passes all eight of its checks on the final DEF, with chains of 1,035 and 1,036 flip-flops.

Sign-off's ``slack`` and ``electrical`` groups passed on this layout; the rest of sign-off was
not run here.
