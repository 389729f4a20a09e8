Converter bank integration notes
================================

The converter bank (level ``dpb``) is a hard block of 2,677.44 x 1,784.16 um
with one supply, two clocks and 214 signal pins, all on Metal3 on its east and
west edges. The chip carries two banks beside its network solver. This page
tells you how to place, power, clock, reset and test a bank, and which files
describe it. The behaviour at the ports and the register map are in the
interface specification (Converter bank interface).

Figures on this page are from the layout of release 1.7, the clean build R10
(commit ``17c9038``, routed DEF checksum ``278b2ecaaae5``), which is signed off
and released at 130 MHz and at 160 MHz, unless a table names its own run. It
keeps the abstract of release 1.2 (commit ``45733b7``) and of releases 1.3 to
1.6: size, pins, layers, shapes and supply taps are the same, and the clock
insertion delay, the power and the pins' antenna figures moved (see Clocks and
Power). The clock insertion delay at the registers is 0.17 ns earlier at the
slow corner and 0.07 ns earlier at the fast corner than in release 1.6, so a
chip must balance its clock to the Liberty models of this release. The SRAM
hold in test mode, which release 1.2 made in metal only, is part of the RTL.

Outline and orientation
-----------------------

The block is a rectangle with its origin at the lower left corner. Every
signal pin lies on the east or the west edge, in the middle third of the
height, on Metal3.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - east
     - ``clk``, ``rst_n``, ``step_strobe``, ``link_in_*``, ``link_out_*``
     - 113
   * - west
     - ``apb_*`` (clock, reset, address, data, handshake), ``scan_mode``,
       ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 101

The link, strobe and clock pins must face the solver, because the link leaves
room for only an edge register between pin and logic (5.0 ns of the 7.692 ns
period, or of the 6.25 ns period of the 160 MHz grade, is the solver's share). Place a bank west of the solver as R0 or MX, and
a bank east of it as MY or R180. Each orientation keeps the pin order along
the edge, mirrored where the orientation mirrors, and the LEF gives every pin
in the block's own frame.

The block uses Metal1 to Metal5 and TopMetal1. TopMetal2 is free for the chip.
The LEF blocks Metal1 to TopMetal1 over the whole block, except the supply taps.

Power
-----

The block has one supply, VDD and VSS at 1.2 V. The SRAMs' array supply is on
VDD inside the block. Each rail enters at five TopMetal1 taps of 6 x 20 um,
one row of each rail across the middle of the centre band:

=====  ==========  ==============================================
Rail   y (um)      x of the tap centres (um)
=====  ==========  ==============================================
VDD    907.08      289.36, 821.36, 1,353.36, 1,885.36, 2,379.36
VSS    877.08      270.36, 802.36, 1,334.36, 1,866.36, 2,398.36
=====  ==========  ==============================================

Run the chip's TopMetal2 straps for each rail over its five taps and join them
with TopVia2 on the tap. The block's grid spreads the current from there over
Metal5 and TopMetal1. The specification gives the block the whole static
drop budget of 2% at 1.25 times full-load power, so the chip's straps and bumps
must add their own drop on top of the block's; see the power and IR table
below for the block's share.

Power and IR drop by mode
~~~~~~~~~~~~~~~~~~~~~~~~~

Power runs P14 (130 MHz) and P15 (160 MHz), at the typical corner, 1.2 V and
25 C, with activity from the testbench on the routed netlist of R10's layout
and its parasitics (see Converter bank power), give:

=====================  ===========================  ===========================
Mode                   130 MHz: cells, clock,       160 MHz: cells, clock,
                       SRAMs, total (mW), drop      SRAMs, total (mW), drop
=====================  ===========================  ===========================
full load              80.6, 21.1, 22.7, 124.4      98.9, 25.9, 27.9, 152.8
                       0.56%                        0.68%
full load x 1.25       155.5, 0.69%                 190.9, 0.85%
fundamental only       14.4, 6.6, 0.23, 21.2        17.6, 8.1, 0.28, 26.0
idle                   5.0, 2.7, 0.003, 7.7         6.1, 3.3, 0.003, 9.4
scan shift, 25 MHz     30.3, 6.0, 3.2, 39.5         30.3, 6.0, 3.2, 39.5
=====================  ===========================  ===========================

SRAM figures are estimates, because the SRAM Liberty gives one fixed energy
for each access. The drop is the block's own, from its five taps a rail to the
worst cell, at that power, on the worse rail. At 1.25 times full load at
160 MHz the block takes 0.85% (10.2 mV) of the specification's 2%, which
leaves about 13.8 mV for the chip's TopMetal2 straps, bumps and package above
the taps.

At the fast corner (1.32 V, -40 C) full load draws 156.4 mW at 130 MHz and
192.0 mW at 160 MHz, with a worst drop of 0.58% and 0.71% of that supply, and
at the slow corner (1.08 V, 125 C) 101.4 and 124.5 mW (same runs and
activity). Size each bank's share of the chip's supply for 157 mW at 130 MHz
or 193 mW at 160 MHz.

Scan shift with random data in all eight chains draws about 40 mW, 32% of full
load at 130 MHz, or about 33 mA from 1.2 V. Before the change ``sram_scan_hold`` it drew
57.9 mW, 20.9 mW of it in the SRAMs, whose enables then followed the scan
flip-flops (power run P4). The SRAMs now draw 3.2 mW in scan shift, for their
clock and the pins that still toggle. Budget the tester's supply for this
figure. Patterns with constant fill toggle less and draw less.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Sinks
   * - ``clk``
     - 7.692 ns, or 6.25 ns in the 160 MHz grade
     - east edge, beside the link
     - 8,332 registers and the 21 SRAMs
   * - ``apb_clk``
     - 20 ns
     - west edge, beside the APB pins
     - 93 registers

The clocks are asynchronous to each other. Both must run while either reset is
low. With both resets high, ``apb_clk`` may stop between accesses. In scan
shift both are driven with the same 40 ns waveform.

The insertion delay of the block's trees, from the clock pin, in ns without
derates, of R10's layout (``make clock-report``) beside release 1.6's (R9):

==========================  =====  =====================  =====================  ======================
Sinks                       Count  Slow: min, mean, max   Fast: min, mean, max   Release 1.6, slow/fast
==========================  =====  =====================  =====================  ======================
``clk`` registers           8,332  1.917, 2.160, 2.407    0.798, 0.913, 1.014    2.326 / 0.981
``clk`` SRAM clock pins     21     1.494, 1.728, 1.947    0.639, 0.734, 0.822    2.192 / 0.926
lane read registers         768    2.219, 2.299, 2.407    0.929, 0.969, 1.014    2.470 / 1.046
link input registers        55     2.138, 2.149, 2.220    0.901, 0.906, 0.928    2.295 / 0.972
link output registers       55     2.138, 2.149, 2.220    0.901, 0.906, 0.928    2.285 / 0.968
strobe register             1      2.131                  0.910                  2.301 / 0.966
``apb_clk`` registers       93     0.493, 0.499, 0.503    0.201, 0.204, 0.206    0.504 / 0.205
==========================  =====  =====================  =====================  ======================

The last column gives release 1.6's means. The SRAMs are clocked before the
registers on purpose (0.43 ns at the slow corner and 0.18 ns at the fast
corner on the mean), which spares delay cells on their inputs, and the lane
read registers after their SRAMs (0.57 ns and 0.24 ns), which gives the SRAM
read its time at 160 MHz (Converter bank specification, 160 MHz speed grade).

The port budgets of the constraints count from the mean arrival at the
registers. The link's edge registers stand beside their pins and arrive within
20 ps of that mean, so the solver's flops that launch into ``link_in_*`` and
capture ``link_out_*`` should see ``clk`` with the same latency as the bank's
registers, about 2.16 ns at the slow corner and 0.91 ns at the fast corner in
R10's layout, 0.17 ns (slow) and 0.07 ns (fast) less than in release 1.6. A
chip that balanced its clock to an earlier release must therefore take the new
latency from the Liberty models, which carry each clock pin's insertion as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. The models give
every port's arcs from the clock pin, so a top that balances its clock to the
models' latency closes the link paths with the specification's budgets, at
130 MHz and at 160 MHz. A top that keeps release 1.6's balance instead sees
the link inputs' setup fall by 0.17 ns at the slow corner, more than the
160 MHz grade leaves, and the link outputs' hold by 0.07 ns at the fast corner.
Nothing else in the abstract changed but the pins' antenna figures: size,
pins, layers, shapes and taps equal release 1.2's (``make lef-compare``).

Resets
------

Each reset is asynchronous in assertion and synchronized in release in its own
domain, and seen through a synchronizer by the other domain.

=============  ===========================  ===============================================
Reset          Minimum low time             What a reset of this domain alone does
=============  ===========================  ===============================================
``rst_n``      4 ``apb_clk`` cycles         clears the core (registers, counters, slot table,
               (80 ns)                      queue, sequencer, BIST, received flags); SRAM
                                            contents are kept; APB accesses fail with
                                            ``apb_slverr`` until the core-ready flag rises
``apb_rst_n``  2 ``apb_clk`` cycles         clears the APB side; an access in flight is
               (40 ns)                      abandoned without a response; its request is
                                            carried out exactly once from 4 ``clk`` edges
                                            between its setup edge and the fall; the core
                                            keeps its registers and never repeats a request
=============  ===========================  ===============================================

The lengths are derived in the clocking notes (Converter bank clocking,
Resets). Release ``rst_n`` only with ``clk`` running, and do not start an
access until the first one after a reset has answered without ``apb_slverr``.

Register access and memory BIST
-------------------------------

The APB3 port and the register map are given in the interface specification
(Converter bank interface, APB and Registers). To test the memories, stop the
bank (``CTRL.ENABLE`` at 0 and no step running), write ``BIST_CTRL.START``, poll
``STATUS`` until ``BIST_BUSY`` falls, and read ``BIST_RESULT``, which has one
fail bit for each of the 21 SRAMs. BIST takes 10,296 ``clk`` cycles (79 us),
drops link inputs while it runs, and leaves every SRAM word at 0 with correct
parity, so load coefficients and states after it.

Scan
----

``scan_mode`` at 1 bypasses the reset synchronizers, so the tester holds
``rst_n`` and ``apb_rst_n`` directly, and opens ``scan_out``. ``scan_en`` at 1
shifts the eight chains on ``clk`` and ``apb_clk``, driven with the same
waveform at 25 MHz (40 ns). In functional operation hold ``scan_mode`` and
``scan_en`` at 0; ``scan_out`` then reads 0.

=======  ===================  ========================================================
Chain    Length (flip-flops)  Notes
=======  ===================  ========================================================
0 to 7   1,044 or 1,045       ``scan_in[k]`` to ``scan_out[k]``, balanced to within one;
                              a lockup latch (``sg13g2_dllrq_1``) wherever a chain passes
                              between ``apb_clk`` and ``clk`` flip-flops (two in chains
                              3 and 4)
=======  ===================  ========================================================

The SRAMs are tested by BIST, not by scan. The 66 registers of the step record
are on no chain, so that the record outlasts test mode (Converter bank
interface, Buffers). Scan test neither sets nor observes them. No chain ends
on a synchronizer's first stage. Scan shift power is given in the power table above.

While ``scan_mode`` is 1 both enables of every SRAM are held at 0, so no SRAM
is read or written and every SRAM keeps its contents through scan test. Enter
test mode with both resets low, or else with no step, load or BIST running and
``link_in_valid`` at 0 for at least 64 ``clk`` cycles, and raise ``scan_en`` no
earlier than the next ``clk`` edge. Leave it in this order:

#. Stop shifting, with ``scan_en`` at 0 and ``scan_mode`` still 1.
#. Assert ``rst_n`` and ``apb_rst_n``.
#. Lower ``scan_mode`` while both resets are low.
#. Release both resets, each after its minimum length (80 ns and 40 ns).

The bank then starts as after any reset, with the SRAM words and the step
record of before test mode, so coefficients and states need not be loaded
again, and the first step goes on from the states that the last step before
test mode wrote. Input words read
as missing until the link or a load writes them again, as after any core
reset (Converter bank interface, SRAMs in test mode). The project's scan shift
simulation runs this sequence on the routed netlist of every build, with random
data through all eight chains, and compares two steps after it with the same steps
after a fresh load; it also holds every SRAM enable to 0 at every clock edge in
test mode (Verification, Scan test on the netlists).

Spare cells and metal-only changes
----------------------------------

The base layers carry 1,740 spare cells (1.8% of the placed cells) for changes
in metal only. Grid clusters stand about every 190 um in x and 195 um in y over
the rows, so any point of the rows has one within about 225 um, and one SRAM
cluster stands in the rows facing each SRAM's enable pins. A grid cluster holds
``nand2``, ``nor2``, ``and2`` and ``or2`` gates, two inverters, a ``mux2``, a
``buf_8`` and two antenna diodes, and every fourth one a ``dfrbpq_1``
flip-flop (30 in all). Every spare input is tied low through a ``tielo`` cell
and every output is open. The cells are named ``spare_gCC_RR_N`` for grid
column CC and row RR, and ``spare_sNN_N`` for SRAM cluster NN, numbered in the
order of the SRAMs' instance names. A free cell is one whose output is open.

If the chip needs a change after the base layers are frozen, ask the block's
owner for a metal-only change. It is made as a script on the released database
(see Implementation flow, Metal-only changes): the script connects free spares
by query, drops the wires of the nets that it touched, routes them again in an
incremental session, and protects any net that then breaks an antenna rule
with spare diodes. Sign-off holds the result to the base's cells, places,
clock tree, pins and outline (``[frozen]``). A change made this way needs new
masks from Metal1 up only. The chip can take it as a new GDS, netlist, SPEF
and LEF of the same outline and pins.

Release 1.2 (commit ``45733b7``) is the worked example. Its change
``sram_scan_hold`` took one inverter and two AND gates beside each SRAM and
six buffers, which left about 1,670 spare cells free, and the release's
hand-off files were built from the changed layout. The hold has since been
folded into the RTL, so a layout built from the current sources needs no spare
cell for it.

Hand-off files
--------------

Every file is built from the build's routed database into ``build/dpb/``.
Release 1.2's files were built the same way from its changed layout, in the
change's own build folder.

.. list-table::
   :header-rows: 1

   * - File (in ``build/dpb/``)
     - Contents
     - Target
   * - ``views/dpb.gds``
     - layout with cells and SRAMs merged
     - ``make views``
   * - ``views/dpb.lef``
     - abstract: outline, pins, obstructions, supply taps
     - ``make views``
   * - ``views/dpb_slow.lib``, ``dpb_typ.lib``, ``dpb_fast.lib``
     - timing models with every port's arcs, built with the 160 MHz grade's
       constraints
     - ``make views``
   * - ``views/dpb.v``, ``views/dpb_pg.v``
     - routed netlist, without and with supplies
     - ``make views``
   * - ``views/dpb_slow.spef``, ``dpb_fast.spef``
     - parasitics of the slow and fast corners
     - ``make views``
   * - ``views/dpb_func.sdc``, ``dpb_shift.sdc``
     - stand-alone constraints of each mode of the 160 MHz grade (6.25 ns
       clock, with its uncertainty and its port and crossing bounds). A chip
       that runs the block at 130 MHz times it with ``constraints/dpb.func.sdc``
       and ``constraints/dpb.shift.sdc`` instead, which read
       ``constraints/dpb_func_body.sdc`` and ``constraints/dpb_shift_body.sdc``
       from the project's root
     - ``make views``
   * - ``power-130/modes.txt``, ``power-160/modes.txt`` and their ``modes.csv``
     - power and IR drop of each mode at 130 and 160 MHz
     - ``make power-modes``
   * - ``reports/clock_slow.rpt``, ``clock_fast.rpt``
     - insertion delay and skew of both clocks
     - ``make clock-report``

``make views`` also runs the view check, which holds the LEF and a few arcs of
each model to the database (see Implementation flow, Hand-off views).

The GDS holds filler cells in every free site but no metal or active fill. It
passes the kit's main and extra DRC rules. Without fill it misses the density
minimums of Activ, Metal1 to Metal5 and TopMetal2, and no layer is over its
maximum:

==========  ==============  ==================
Layer       Block density   Kit's range
==========  ==============  ==================
Activ       33.0%           35% to 55%
GatPoly     21.9%           at least 15%
Metal1      28.0%           35% to 60%
Metal2      16.3%           35% to 60%
Metal3      19.9%           35% to 60%
Metal4      20.1%           35% to 60%
Metal5      20.2%           35% to 60%
TopMetal1   31.2%           25% to 70%
TopMetal2   0.0%            25% to 70%
==========  ==============  ==================

Insert fill over the block at the chip level, as for the rest of the die, and
check density there (run 014 gives the markers).
