Converter bank integration notes
================================

The converter bank (level ``dpb``) is a hard block of 2,677.44 x 1,784.16 um
with one supply, two clocks and 214 signal pins, all on Metal3 on its east and
west edges. The chip carries two banks beside its network solver. This page
tells you how to place, power, clock, reset and test a bank, and which files
describe it. The behaviour at the ports and the register map are in the
interface specification (Converter bank interface).

Figures on this page are from the layout named in the README's targets table
unless a table names its own run. That layout is signed off (release 1.1),
and the hand-off files are built from it.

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
period is the solver's share). Place a bank west of the solver as R0 or MX, and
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

Power run P4 (typical corner, 1.2 V, 25 C, activity from the testbench on the
routed netlist with its parasitics, see Converter bank power) gives:

=====================  ==========  ==========  ==========  ==========  ===========
Mode                   Cells (mW)  Clock (mW)  SRAMs (mW)  Total (mW)  Worst drop
=====================  ==========  ==========  ==========  ==========  ===========
full load              79.8        25.0        22.7        127.5       0.55%
full load x 1.25       99.7        31.3        28.4        159.3       0.68%
fundamental only       14.2        8.0         0.23        22.5        0.16%
idle                   4.9         3.4         0.003       8.3         0.12%
scan shift, 25 MHz     30.0        6.9         20.9        57.9        0.22%
=====================  ==========  ==========  ==========  ==========  ===========

SRAM figures are estimates, because the SRAM Liberty gives one fixed energy
for each access. The drop is the block's own, from its five taps a rail to the worst cell, at
that power. At 1.25 times full load the block takes 0.68% (8.2 mV) of the
specification's 2%, which leaves about 15.8 mV for the chip's TopMetal2 straps,
bumps and package above the taps.

At the fast corner (1.32 V, -40 C) full load draws 160.3 mW with a worst drop
of 0.57% of that supply, and at the slow corner (1.08 V, 125 C) 103.8 mW
(power run P5, same activity). Size each bank's share of the chip's supply for
160 mW. The sign-off command's own figure at the typical corner is 129.1 mW,
1.2% above run P4 (see Converter bank power, Against the sign-off figure).

Scan shift with random data in all eight chains draws about 58 mW, 45% of full
load, or about 48 mA from 1.2 V. About 21 mW of it is SRAM power, because
nothing holds the SRAM enables off in scan mode, so their inputs follow the
scan flip-flops. The SRAM contents are lost in scan test. Budget the tester's
supply for this figure. Patterns with constant fill toggle less and draw less.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Sinks
   * - ``clk``
     - 7.692 ns
     - east edge, beside the link
     - 8,264 registers and the 21 SRAMs
   * - ``apb_clk``
     - 20 ns
     - west edge, beside the APB pins
     - 93 registers

The clocks are asynchronous to each other. Both must run while either reset is
low. In scan shift both are driven with the same 40 ns waveform.

The insertion delay of the block's trees, at the registers, from the clock pin
(ns, without derates):

==========================  =====  =====================  =====================
Sinks                       Count  Slow: min, mean, max   Fast: min, mean, max
==========================  =====  =====================  =====================
``clk`` registers           8,264  2.305, 2.363, 2.431    0.968, 1.004, 1.050
``clk`` SRAM clock pins     21     2.287, 2.318, 2.362    0.960, 0.977, 0.995
link input registers        55     2.317, 2.335, 2.342    0.980, 0.987, 0.991
link output registers       55     2.327, 2.348, 2.393    0.983, 0.989, 0.999
strobe register             1      2.356                  0.997
``apb_clk`` registers       93     0.487, 0.489, 0.492    0.198, 0.199, 0.201
==========================  =====  =====================  =====================

These figures are from ``make clock-report`` on the layout that sign-off run
S3 judged.

The port budgets of the constraints count from the mean arrival at the
registers. The link's edge registers sit on a branch balanced to that mean, so
the solver's flops that launch into ``link_in_*`` and capture ``link_out_*``
should see ``clk`` with the same latency as the bank's registers, about
2.34 ns at the slow corner and 0.99 ns at the fast corner. The Liberty models give every port's arcs from
the clock pin, so a top that balances its clock to the models' latency closes
the link paths with the budgets of the specification.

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
               (40 ns)                      abandoned without a response; the core keeps
                                            its registers and never repeats a request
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

The SRAMs are tested by BIST, not by scan. No chain ends on a synchronizer's
first stage. Scan shift power is given in the power table above.

Hand-off files
--------------

Every file is built from the final routed database by ``make``:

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
     - timing models with every port's arcs
     - ``make views``
   * - ``views/dpb.v``, ``views/dpb_pg.v``
     - routed netlist, without and with supplies
     - ``make views``
   * - ``views/dpb_slow.spef``, ``dpb_fast.spef``
     - parasitics of the slow and fast corners
     - ``make views``
   * - ``views/dpb_func.sdc``, ``dpb_shift.sdc``
     - stand-alone constraints of each mode
     - ``make views``
   * - ``power/modes.txt``, ``power/modes.csv``
     - power and IR drop of each mode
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
