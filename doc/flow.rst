Implementation flow
===================

The flow takes the block from ``rtl/*.sv`` to a routed database and a GDS file at full size. It is
driven by ``make`` from the repository's root. ``tools/README.rst`` names the tool that runs each
step.

Running it
----------

``make`` builds everything up to the GDS file and the pictures. Each stage can also be built on
its own, and builds the stages before it where needed:

.. list-table::
   :header-rows: 1

   * - Target
     - Produces (under ``build/dpb/``)
   * - ``make synth``
     - ``1_synth.v``, the synthesized netlist, and ``reports/synth_*``
   * - ``make floorplan``
     - ``2_floorplan.odb`` and ``.def``: outline, macros, pins, scan flip-flops, power grid
   * - ``make place``
     - ``3_place.odb`` and ``.def``: placed cells and stitched scan chains
   * - ``make cts``
     - ``4_cts.odb`` and ``.def``: clock trees, setup and hold repair
   * - ``make route``
     - ``5_route.odb`` and ``.def``: global and detailed routes, antenna repair, fill
   * - ``make finish``
     - ``6_final.odb``, ``6_final.def``, ``6_final.v``, ``6_final.spef`` and the final reports
   * - ``make gds``
     - ``6_final.gds``, the DEF merged with the cells' and SRAMs' GDS
   * - ``make pictures``
     - ``pictures/6_final*.png``; ``make picture-3_place`` draws any stage
   * - ``make views``
     - ``views/``: the hand-off views for the chip (see below), checked against the final database
   * - ``make eco``
     - ``7_eco.odb`` and ``.def``: an ECO round on the final database (see below)

Logs are in ``build/dpb/logs/``, one for each stage, and ``build/dpb/reports/times.txt`` keeps
the run time of every stage. ``reports/*.slack`` gives the worst setup slack, its total and the
worst hold slack of every mode and corner at each stage. A full run takes about two minutes on
eight threads.

A stage runs again only when its inputs change in content. Each stage keeps a key in
``build/dpb/STAGE.key``: a checksum of the key before it, of its own scripts and of its settings
in ``flow/settings.mk``. Editing ``flow/cts.tcl`` therefore reruns the clock tree and everything
after it, and touching a file without changing it reruns nothing. ``make BUILD_DIR=...`` builds
into another folder, and any setting can be given on the command line the same way.

``make pnr-script SCRIPT=x.tcl`` runs a script of your own in the router with the flow's
environment, which is the quickest way to load a stage's database and look at it.

The flow closes the layout at the 160 MHz grade. Synthesis and every stage read
``constraints/dpb_160.func.sdc`` and ``constraints/dpb_160.shift.sdc`` and time both modes at the
slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C) in one session. Each grade's file
sets the core clock's period and setup uncertainty and then reads the body of its mode
(``constraints/dpb_func_body.sdc``, ``constraints/dpb_shift_body.sdc``), so the 130 MHz files
differ from the grade's only there, which ``make grade-check`` checks. Sign-off times the same
layout with both sets. ``SCAN=0`` leaves scan insertion and the shift mode out.

Floorplan
---------

The 160 MHz grade keeps release 1.2's outline as a drop-in. ``OUTLINE_TABLE`` names
``flow/release_1_2_outline.tsv``, which ``flow/outline_table.py`` generated from release 1.2's
routed DEF: die, core, every pin's layer, shape and place, the ten supply taps and the 21 SRAM
places. The floorplan places all of them as the table has them and stops if a port, tap or SRAM
is missing on either side. The band, the strips and the root gates follow from the SRAM places as
described below. ``make lef-compare`` compares each build's LEF view with the table. With an
empty ``OUTLINE_TABLE`` the floorplan sizes the core from the synthesized area, as it did for
release 1.2, which the rest of this section describes.

The outline follows from the synthesized area. Utilization counts the routed design, so the
synthesized cell area is first grown by ``CELL_AREA_GROWTH``, the share that scan flip-flops,
the clock tree and repair added in the last full run (24%). The core then takes the grown cell
area and the SRAMs at 62%, and the die, 15 um larger on each side, has an aspect of 1.5. The
site grid rounds the core's inset to 15.36 um in x and 15.12 um in y.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cell area
     - 1.085 mm2 (lanes 0.890 mm2)
   * - SRAMs
     - 1.532 mm2 (16 of 596.48 x 118.78 um, 5 of 416.64 x 191.34 um)
   * - Core
     - 2,646.24 x 1,753.92 um, 4.641 mm2
   * - Die
     - 2,677.44 x 1,784.16 um, 4.777 mm2
   * - Channels between the buffers of a strip
     - 86.77 um
   * - Lane rows
     - 363 um each
   * - Centre band
     - 556 um

Four lane buffers stand in each of four strips, flush with the west and east edges of the core,
and the three channels between them share what is left of the width. A buffers stand on the north
and south edges with their pins towards their lane row, B buffers on the inner strips with their
pins the other way. Lanes 0 to 3 are in the north, lanes 4 to 7 in the south, lane 0 and lane 4
at the west.

The centre band holds two coefficient SRAMs facing each other under lanes 1 and 2, and the fifth
at the east end, so that the channels' mouths stay open. Its height is the larger of two figures:
the height that gives the band the lane rows' density of cells, and two SRAM heights plus a
corridor of ``COEF_GAP_MIN`` (170 um). The lanes hold 82% of the cells, so the corridor decides.
Below 170 um the corridor between the SRAMs' pin rows overflowed in global routing.

The root clock gates are placed side by side in the middle of the band. The pins of ``clk``,
``rst_n``, ``step_strobe`` and ``link_*`` lie on the east edge within the band's span, ``clk`` at
its middle; ``apb_*`` and ``scan_*`` lie on the west edge within the same span, all on Metal3.

For global placement alone, each lane's logic is held in its lane row. Synthesis names registers
by their hierarchy, and the flow gives each other cell to the lane whose registers alone its
outputs feed. Without this, the placer puts lane logic in the band and lane wires crowd the
channels. The fences are taken away after global placement, because the placer keeps every other
cell out of a fenced area, and the clock tree and repair buffers must stand among the lanes.
Soft blockages keep global placement out of the inner strips' channels.

Macros keep ``MACRO_HALO_X`` (8 um) and ``MACRO_HALO_Y`` (10 um) free of rows. The 8 um keep
the rail vias off a TopMetal1 strap that straddles a macro's side, and the 10 um leave room in
front of the SRAMs' pin rows.

Power grid
----------

Cell rails are on Metal1. Vertical TopMetal1 straps 6 um wide at a 38 um pitch run from die edge
to die edge, and join the rails through stacks of at most two cuts, which keep Metal2 to Metal5
open under the straps. Horizontal Metal5 straps 2 um wide, one pair every 8 rows, lie midway
between rails and spread current across the rows. Over each SRAM, Metal5 straps 1.2 um wide at a
12.6 um pitch cross its Metal4 supply pins; they stay under 1.4 um so that a single cut to them
is legal. TopMetal2 is left to the chip.

VDD and VSS each enter at five TopMetal1 taps of 6 x 20 um in one row across the middle of the
band, at a tenth, three tenths, half, seven tenths and nine tenths of the width, on the nearest
strap of their net. The grid carries current well upright and poorly across, so one row of taps
gives each a column of a fifth of the die. ``reports/power_sources.toml`` lists the tap centres
for the sign-off configuration. With activity of 0.2 on every net (228 mW at the typical corner),
the worst static drop was 1.08% on VDD and 1.12% on VSS; the limit is 1.6% at the workload's
full-load power.

Placement
---------

After global placement the registers on the solver link's ports (``PORT_FLOP_PORTS``) are moved
8 um inside the core beside their pins and held there while scan stitching and the incremental
placement settle the rest. At 160 MHz the link's window has no room for a wire across the band
(Converter bank specification, 160 MHz speed grade).

Two nets reach thousands of pins: ``scan_en`` (8,419 scan enables) and the constant 1 that one
tie cell gives the reset pins of the 7,759 registers without a reset, since the library has no
flip-flop without one. Timing-driven placement buffers them by slew and wire length alone, into
chains 14 to 21 cells deep. Once the cells have settled, ``flow/fanout_trees.tcl`` takes those
buffers out and builds each net as a tree of inverters with eight loads a cell, the fanout limit:
the sinks are cut by place into groups of eight, each group gets an inverter at its centre, and
the inverters are grouped in turn; the constant's tree ends in a tie cell of the polarity that its
levels need. ``FANOUT_TREE_LOADS`` (1,000) picks the nets, among those that drive no clock pin.
The core reset is left to repair, whose rule for nets at reset pins rebuilt every tree that it
was given. Timing repair later resizes and rebuffers the ``scan_en`` tree, which the 160 MHz
grade times from 40% of the period.

Clock tree and timing repair
----------------------------

Trees are built from buffers of drive 8 and 16, with leaves of at most eight sinks, the library's
fanout limit, that span up to 80 um, and a skew limit of 150 ps. Leaves of 60 um served five sinks
on average. Wider leaves or buffers of drive 4 saved more cells but moved the registers' mean
clock arrival, which the chip balances to, by more than 0.02 ns at the fast corner
(``runs/026-area-recovery.rst``). Then each clock leaf of the lane buffers' 768 read
registers (``READ_SKEW_REGS``) gets one ``sg13g2_buf_2`` in front of those registers, which
clocks them about 0.17 ns after their SRAMs at the slow corner, so that the SRAM read meets
160 MHz. Before that, each SRAM clock pin moves up its branch by up to
``SRAM_CLOCK_LIFT`` (3) tree buffers, never past a clock gate and never over the fanout limit,
and buffers left without loads go. The SRAMs' Liberty asks up to 0.64 ns of hold at the fast
corner, and with the registers' latency at their clock pins most SRAM inputs took delay cells;
clocked earlier against the registers by about 0.13 ns more at the fast corner and 0.30 ns at
the slow corner, they take fewer, while the SRAM inputs keep more than 1 ns of setup slack at the
slow corner and the read paths gain. A leaf buffer that
clocks a single flip-flop is taken out and the flip-flop joins the net above, which keeps that
net's load count. The scan-out gates (``u_scan_out``) are kept from repair, which had rebuilt
one of them under another name. The constraints are then read again so that port delays count
from the tree's mean arrival. Setup is repaired with ``SETUP_MARGIN`` (0.15 ns) in hand, because sign-off can read
the 160 MHz grade up to about 0.05 ns away from the flow's final timing in either direction, and
hold with 0.08 ns. Hold repair keeps the same setup margin, here and on global routes: without
it, hold cells spent the link inputs' setup slack down to the flow's zero, and sign-off found 23
link inputs short by up to 0.016 ns at 160 MHz (``runs/027-step-record.rst``). The SRAMs
ask up to 0.33 ns of hold at the fast corner at the slews they see, and their hold checks are
derated by 1.4 (``SRAM_CHECK_DERATE``), which keeps them about 0.09 ns clear at sign-off. Release 1.2 repaired
hold with 0.15 ns on every path, which padded the link inputs with 0.4 to 0.8 ns of delay that
the 160 MHz window cannot take.

Routing
-------

Signals and clocks route on Metal2 to Metal5. Global routing keeps 25% of the tracks on Metal2
and Metal3 and 10% above in reserve for the detailed router, repairs timing on its routes, and
cures antenna violations before detailed routing. Repair gives every tied SRAM pin a tie cell of its
own, so after routing's last repair_design ``flow/ties.tcl`` joins the ties of neighbouring pins of
one SRAM, up to ``TIE_SHARE`` (8) pins a tie cell, and marks the joined nets so that later repairs
leave them. Fill cells without decap fill the rows before
detailed routing.

ECO
---

``make eco ECO_EDITS=fix.tcl`` loads ``6_final.odb`` with ``ECO_SPEF`` (by default the flow's
own extraction), takes the fill out, sources the edits inside an incremental routing session,
legalizes, routes what changed, fills again and writes ``7_eco.*``. Without ``ECO_EDITS`` it runs
one round of setup and hold repair. It moves cells, so it suits a change before the base layers
are frozen.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change to a released layout keeps every cell where it is and uses the spare cells that placement
puts in the base (see Converter bank specification, Spare cells). Release 1.2 (commit
``45733b7``) carried one such change, ``sram_scan_hold``, which held every SRAM disabled while
``scan_mode`` was 1. It is the worked example, and its files can be read in that commit:

.. list-table::
   :header-rows: 1

   * - File in commit ``45733b7``
     - Role
   * - ``eco/sram_scan_hold/*.patch``
     - RTL, testbench and interface patches, applied to a copy of ``rtl/``, ``tb/``,
       ``doc/interface.rst`` and ``design.json`` under ``build/eco/sram_scan_hold/src/``
   * - ``eco/sram_scan_hold/eco.tcl``
     - the change script, run on a copy of the base's ``6_final.odb``
   * - ``eco/eco.mk``
     - make rules that built the copy, synthesized it, ran the script, and ran the main flow's
       GDS, views and checks on the result in the change's own build folder
   * - ``signoff/dpb_sram_scan_hold.toml``
     - the change's sign-off configuration, with the base's limits and a ``[frozen]`` table

The patches went to a copy, so that ``rtl/``, ``tb/`` and the flow's scripts kept building the
frozen base. The script found each SRAM's ``A_MEN`` and ``A_BIST_MEN`` pins by query, took the
nearest free spare inverter and AND gates, and put ``enable AND NOT scan_mode`` between each
enable's driver and its pin. ``scan_mode`` reached the 21 inverters through a spare ``buf_8``
beside its pin and one spare buffer for each group of inverters at about the same height. A
spare diode was to go on a gate of these nets only where the antenna check of the routed change
reported the net. It reported none, so none was placed. The script then dropped the wires of
every net that it touched, routed them again in an incremental session and wrote the database,
the netlist and the extraction. It ran no placement, fill or antenna repair, so the base layers
stayed exactly as they were. The ``[frozen]`` table held the cells, their places, the clock
tree, the pins and the outline to the base's routed DEF, and goals held the router's work to at
most 300 rerouted nets.

The new layouts are built from RTL that holds the SRAMs itself, because the patches were applied
to ``rtl/``, ``tb/`` and the interface before the 160 MHz layout was started. The change's
folder, rules and configuration were then removed, and its checks now run on the main build
(see Verification, SRAM hold in test mode).

To make a change of this kind on a released layout, work on a checkout of the release and
follow the files of commit ``45733b7``: the patches and the script in a folder of the change's
own, make rules that apply them to a copy and run the script on the released database, and a
sign-off configuration with a ``[frozen]`` table. When the next layout is built from the
sources, apply the patches to the sources and remove the change's folder.

Hand-off views
--------------

``make views`` writes what the chip needs of the block into ``build/dpb/views/``, all of it from
``6_final.odb`` and its extraction, and then checks it. It takes about a minute on four threads.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``dpb.gds``
     - the block with the cells and SRAMs merged, the same file that sign-off's DRC and LVS read
   * - ``dpb.lef``
     - outline, signal pins, obstructions on Metal1 to Metal5, and VDD and VSS as the five
       TopMetal1 taps of each rail
   * - ``dpb_slow.lib``, ``dpb_typ.lib``, ``dpb_fast.lib``
     - timing models with the setup, hold and clock-to-output arcs of every port
   * - ``dpb.v``, ``dpb_pg.v``
     - routed netlist, without and with supply pins
   * - ``dpb_slow.spef``, ``dpb_fast.spef``
     - parasitics of the slow and fast corners
   * - ``dpb_func.sdc``, ``dpb_shift.sdc``
     - constraints of each mode that read without the sign-off command's helper

The flow extracts one nominal set of parasitics. The slow corner takes it with 12% more
capacitance and the fast corner with 12% less, which is the spread between sign-off's parasitic
corners, and resistance is kept as extracted. The typical model is timed on the nominal set.

Each model is written in a session of its own, from the functional constraints without
``set_driving_cell``, so that the chip's drivers are counted only at the top. The setup and hold
arcs include the block's 5% derates. The clock-to-output arcs are nominal, and your own cell
derates at the top scale them as they would scale the flat path. Clock uncertainty is left to the
top.

The router's abstract blocks every layer up to TopMetal1 over the whole block.
``flow/view_lef.py`` takes the supply pins from the DEF and opens the TopMetal1 obstruction
around each tap by the layer's spacing of 1.64 um. Your TopVia2 cuts land on the taps, and no
wire of the chip can cross the block's straps on TopMetal1. Every signal pin is on Metal3, on the
east or the west edge.

The port budgets of the constraints count from the mean clock arrival at the registers, which
the sign-off command's helper gives as a reference pin. ``flow/view_sdc.tcl`` reads each mode's
file as sign-off does, records its commands with their patterns and comments, and writes every
port delay against its clock pin. Each delay then holds the arrival at the reference register at
the corner where its check binds:

.. list-table::
   :header-rows: 1

   * - Delay
     - Arrival added (input) or taken off (output)
   * - input ``-max``
     - late arrival at the slow corner
   * - input ``-min``
     - early arrival at the fast corner
   * - output ``-max``
     - early arrival at the slow corner
   * - output ``-min``
     - late arrival at the fast corner

On the routed block, input slacks under the stand-alone file came within 10 ps of those under
the source constraints, and output slacks were up to 55 ps smaller. The reference register
shares part of the launching register's clock path, which earns pessimism removal that a clock
pin does not.

``tests/view_check.py`` then holds the views to the database. It fails on any miss and on
anything that it cannot read:

.. list-table::
   :header-rows: 1

   * - Item
     - Held to
   * - LEF size, signal pins and supply taps
     - the DEF's die, pin shapes, layers and edges, and five TopMetal1 taps a rail with no
       obstruction over them
   * - slow and fast SPEF
     - the nominal extraction, with the capacitance factor of the corner
   * - setup, hold and clock-to-output arcs of ``link_*`` and ``apb_*`` ports at each corner
     - timing of the routed design with the corner's libraries and parasitics, within 2% or 5 ps
   * - GDS, netlists and SDC
     - the sign-off GDS byte for byte, supply pins present only in ``dpb_pg.v``, and each SDC
       read alone in a fresh mode

It also plants three faults (one changed setup arc, one moved pin, one dropped VDD tap) and fails
if any of them passes.

``make clock-report`` writes ``reports/clocks.rpt``, the insertion delay and skew of ``clk`` and
``apb_clk`` at the slow and fast corners, for all sinks and for the link and strobe edge
registers.

Area report
-----------

``make area-report`` shows where the standard-cell area of a build goes. It reads the synthesized
netlist and the DEF of every stage, and prints the utilization of ``6_final.def`` as the
specification counts it (fill excluded), the final cells by class (spare cells, ties, clock tree,
hold, port and repair buffers, rebuilt logic, scan flip-flops and the rest) with their main masters,
and the cells that each stage added, removed and resized, matched by instance name. A cell is
classed by its name only if synthesis did not make it, because some registers carry names such as
``load_word`` that the flow also uses. The tables are also written to ``reports/area.rpt``, or to
``AREA_REPORT`` if you set it. Its utilization must agree with ``make floorplan-check``.
