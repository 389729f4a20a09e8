019: rebuild of release 1.2
===========================

The 160 MHz speed grade is placed into the outline of release 1.2: the same
die, core, pins and supply taps. Release 1.2 was rebuilt to give that outline
from a build of its own, and to record the hand-off views that the grade is
compared with.

The rebuild cloned the repository at commit ``45733b7`` into a fresh folder,
pointed ``build/`` at the empty folder ``/var/cache/dpb-rel12`` and ran::

    make gds eco-views THREADS=8

It built the base from the RTL to its GDS, made the change ``sram_scan_hold``
on the base's routed database, and built the change's hand-off views with
their check (76 items passed, 0 failed, with the three planted faults caught).
It ran for 3.5 minutes. The project's own checks, the base's views and the
sign-off were not run.

=================  ==========  ==========
Stage (s)          R4          rebuild
=================  ==========  ==========
synthesis          10          12
floorplan          12          17
placement          25          32
clock tree         24          30
routing            26          25
finish             5           5
GDS                9           9
change: synthesis  9           9
change: metal      7           8
change: GDS        9           9
change: pictures   8           9
change: views      32          32
=================  ==========  ==========

The change's views are the two parasitic scalings, the three timing models,
the two stand-alone constraint files and the LEF.

Checksums
---------

The rebuild gave the routed DEFs of R4 and of the first clean build of the
change. The hand-off views equal R4's. Checksums are the first 12 hex digits
of sha256:

================================  ==============  ==============
File                              R4              rebuild
================================  ==============  ==============
base, ``6_final.def``             fc67034fffb3    fc67034fffb3
change, ``6_final.def``           9403560c0b6f    9403560c0b6f
change, ``dpb.lef``               98612aa25b43    98612aa25b43
change, ``dpb_slow.lib``          00b231f8e4af    00b231f8e4af
change, ``dpb_typ.lib``           a627b9737fa7    a627b9737fa7
change, ``dpb_fast.lib``          32eefbd725fd    32eefbd725fd
change, ``dpb_func.sdc``          fd9deb63cd80    fd9deb63cd80
change, ``dpb_shift.sdc``         31a1e16e90a7    31a1e16e90a7
change, ``dpb.v``                 19789173afb2    19789173afb2
change, ``dpb.gds``               46d83bbdb452    b73ba495c629
================================  ==============  ==============

The two GDS files have the same length and differ in 2,208 bytes. Every one
of them lies in the dates of the library and of its 367 structures, which
the GDS writer stamps with the time of the run.

The router's timing of the rebuilt layouts equals R4's. The change's final
report reads::

    func_slow    setup    1.016  tns      0.000  hold    0.283
    func_fast    setup    1.619  tns      0.000  hold    0.108

Drop-in reference
-----------------

The floorplan of the 160 MHz grade reads die, core, pins, taps and SRAM places
from ``flow/release_1_2_outline.tsv``. The table was written again from the
rebuild's changed DEF with the command in its header::

    python3 flow/outline_table.py /var/cache/dpb-rel12/eco/sram_scan_hold/6_final.def \
      --label "release 1.2's routed DEF, commit 45733b7 with the change sram_scan_hold"

and equals the committed table byte for byte (sha256 ``c9995e66be6e``). It
holds the die (2677.44 by 1784.16 um), the core, 214 signal pins, all on
Metal3, ten TopMetal1 taps (five each of ``VDD`` and ``VSS``) and the 21 SRAM
places.

The LEF comparison (``make lef-compare``) on release 1.2's LEF view against
the table::

    PASS size: 2677.440 by 1784.160 um, reference 2677.440 by 1784.160 um
    PASS pin names: 214 signal pins, reference 214
    PASS pin directions: 214 agree
    PASS pin layers: 214 shapes on Metal3
    PASS pin shapes: 214 pins within 0.5 nm of the reference
    PASS supply taps VDD: 5 shapes, reference 5, TopMetal1 at x 289.36, 821.36, 1353.36, 1885.36, 2379.36
    PASS supply taps VSS: 5 shapes, reference 5, TopMetal1 at x 270.36, 802.36, 1334.36, 1866.36, 2398.36
    LEF compare: PASS

It also passed against the same LEF given as the reference, and on R4's LEF
view of the base (``ea732286af38``) against the table. Its self-test caught
every planted fault: a pin moved by 1 um, a renamed pin, a pin on Metal4, a
turned direction, a wider size, a moved and a dropped supply tap, and a LEF
cut in half. The same pins written with an ``ORIGIN`` of 10 by 20 um passed.
A copy with ``link_in_valid`` moved up by 1 um failed on its own run::

    FAIL pin shapes: 1 differ, first link_in_valid Metal3 (2676.720 957.660 2677.440 957.860), reference Metal3 (2676.720 956.660 2677.440 956.860)
    LEF compare: FAIL, 1 items

Insertion delay in the timing models
------------------------------------

The timing models carry the insertion delay of each clock as two arcs on its
clock pin, ``min_clock_tree_path`` and ``max_clock_tree_path``. Each is a
table over the input transition at the pin, for the rising and the falling
edge. The models carry no mean. ``flow/clock_insertion.py`` reads the arcs of
``clk``, here at three input transitions::

    view             pin      arc  edge       @0    @0.1    @0.2  min period
    dpb_slow.lib     clk      min  rise    1.985   2.042   2.084  6.797
    dpb_slow.lib     clk      max  rise    2.175   2.232   2.274  6.797
    dpb_fast.lib     clk      min  rise    0.845   0.882   0.905  2.871
    dpb_fast.lib     clk      max  rise    0.948   0.985   1.008  2.871

The fall rows are left out. The arcs of ``apb_clk`` give 0.39 to 0.42 ns
slow and 0.19 to 0.20 ns fast at 0.1 ns.

The arcs match the nominal arrivals, without derates, at all 8,285 sinks of
``clk`` (registers and SRAM clock pins). R4's clock report on the same DEF
gives 2.097 to 2.288 ns slow and 0.880 to 0.983 ns fast, which the model
meets at an input transition near 0.24 ns slow and 0.1 ns fast. The report
drives the pin through the constraints' chip driver, which the models leave
out, so the top's own clock edge selects the entry of the table.

================================  ========================  ========================
Insertion of ``clk`` (ns)         Slow                      Fast
================================  ========================  ========================
model, min to max at 0.1 ns       2.042 to 2.232            0.882 to 0.985
R4 clock report, min to max       2.097 to 2.288            0.880 to 0.983
R4 clock report, mean             2.220                     0.938
R4 link registers, mean           2.256 (in), 2.238 (out)   0.953 (in), 0.947 (out)
integration notes, Clocks         about 2.34                about 0.99
================================  ========================  ========================

The integration notes (Clocks) give the latency of run S3's layout, which is
0.08 to 0.12 ns above release 1.2's at the slow corner and 0.04 to 0.05 ns
above it at the fast corner. A top that balances ``clk`` to the figures of the
notes is off from release 1.2's link registers by that much.

The slow model's ``minimum_period`` of ``clk`` is 6.797 ns, above the 160 MHz
grade's 6.25 ns, so release 1.2's layout cannot stand in for the grade at the
slow corner.

Not checked
-----------

The rebuild ran neither the project's own checks nor the sign-off, and it
built no views of the base. The clock report was not run on the rebuild; its
figures above are R4's, on the same DEF.
