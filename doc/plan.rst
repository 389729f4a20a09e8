Converter bank specification
============================

The converter bank (level ``dpb``) advances the dynamic-phasor models of 64
power converters by one time step of the grid simulator. Eight lanes each hold
eight converters in two SRAM buffers and compute x' = Ax + Bu for one converter
every 320 cycles of the 130 MHz core clock, so a step of 2,560 operand cycles
covers all 64 converters in 19.7 us of the simulator's 20 us. A coefficient
store broadcasts one complex coefficient per cycle to every lane. The solver
link writes bus voltages into the lanes' next-step buffers and returns the
grid-current phasors. An APB3 port on its own clock loads coefficients and
initial states, sets the slot table, reads status and runs memory BIST.

What the block does at its ports and registers is given in the interface
specification (Converter bank interface). This page gives the structure,
timing, memories, clocks, floorplan and budgets from which the block is built.
The figures from runs are in the run records, each under the run that made it.

Sizing
------

The number of lanes is the parameter ``LANES`` in ``dpb_pkg`` (8). The RTL is
frozen at commit ``186e5c0``, and the outline below is sized from its measured
cell area. A later RTL change needs a reason from a report, a review or a
failing test, given in its commit and in the run records. A lane
updates one converter in 20 rows of 20 operand cycles, so the number of slots
per lane follows from the step:

====================================  ===========================
Item                                  Value
====================================  ===========================
Operand cycles per converter          16 rows x 20 operands = 320
Converters per lane and step          2,560 / 320 = 8
Step period of the simulator          20 us = 2,600 cycles
Converters of the bank                8 lanes x 8 slots = 64
====================================  ===========================

Units
-----

=====================  ===========================================  ==========================================
Unit                   Modules                                      Contents
=====================  ===========================================  ==========================================
APB interface          ``dpb_apb``                                  APB3 slave, request and response crossings
Registers and loader   ``dpb_regs``, ``dpb_loader``                 control, slot table, status, counters,
                                                                    coefficient and state loader
Memory BIST            ``dpb_bist``, ``dpb_bist_collar``            March C- controller, one collar per SRAM
Coefficient store      ``dpb_coef_store``                           five 512x32 SRAMs, read registers,
                                                                    broadcast
Step sequencer         ``dpb_sequencer``, ``dpb_step_record``       strobe, slot, row and operand walk, swap,
                                                                    lane commands, output chain control,
                                                                    step record
Lane (x 8)             ``dpb_lane``, ``dpb_lane_mac``               two 256x48 buffers, complex MAC, parity,
                                                                    round and saturate, output register
Solver link            ``dpb_link_in``, ``dpb_link_out``            edge registers, input queue, distribution
                                                                    bus, current collector
Wrappers               ``dpb_clock_gate``, ``dpb_clock_root``,      kit cells and macros
                       ``dpb_hold_flop``,
                       ``dpb_sync``, ``dpb_reset_sync``,
                       ``dpb_peer_reset``, ``dpb_scan_out``,
                       ``dpb_sram_256x48``,
                       ``dpb_sram_512x32``
=====================  ===========================================  ==========================================

Operation
---------

Each slot of the slot table holds an enable, a converter type and a
harmonic mask. The table is copied into shadow registers when a step starts.
The sequencer walks the enabled slots in order, the active rows of each slot
and the 20 operand positions of each row. An operand position of an inactive
harmonic is an idle cycle with no memory read, so every row takes a frame of
exactly 20 cycles and a fundamental-only slot takes 80 cycles in place of 320.

All lanes run in lockstep on the same slot, row and operand, because they
share the broadcast coefficient. A row starts at its first active operand and
ends at its last, and its write-back follows 6 cycles after that last read.
The row's write-back therefore always lands inside the 8-cycle bound that the
end of the step imposes. Across a frame change the gap between two
write-backs is at least 17 cycles (a frame whose last active operand is
position 19 followed by one whose last is position 16).

A row that was active in the previous step and is inactive in this one is
copied, so that its state in both buffers is the last one computed. The
sequencer keeps the enables and masks of the previous step beside the shadow
table, and walks a copied row like an active one, in row order, in a frame of
20 cycles. The frame's only read is the row's own state, at operand position
19, and the lane multiplies it by 1.0 (16384 + 0j in Q2.14) in place of the
broadcast coefficient, so the data written back is the data read, with parity
added as for any row and the parity flag of that read. A copied row reads no coefficient SRAM and returns
no current. Its write-back follows 6 cycles after position 19, like that of a
row whose last operand is an input, so the write-back bounds below hold for
copied rows too. A step walks at most the union of the rows active in it and in
the step before, at most 128 frames, so a step that copies still ends within
the full-load step.

A step record keeps, through ``rst_n`` and test mode, which buffer the last
step wrote and which rows it made active. The sequencer writes it in the cycle
after a step starts, with the buffer that the step reads and the rows of that
step and the one before, and again in the cycle after the step ends, with the
buffer that it wrote and its own rows. At the first edge out of reset the
sequencer takes the record's buffer as current and its rows as the previous
step's, so the first step after a reset reads and copies as it would have
without the reset, and a step cut by the reset counts as not run. The record
holds 33 bits and their complement in registers without reset
(``dpb_hold_flop``). Their gate opens only for a write, and the check bits are
the complement only when the gate opens for one, so a record left by power-up
or by a stray clock edge fails the check and leaves the reset defaults. The
record's rows never exceed all rows, so the first step after a reset still ends
within the full-load step.

An input whose received flag is clear is read as zero, and its parity is not
checked. Words that the solver never sent, which hold any bits after power-up,
then mark the step's currents invalid but never poison a state.

The link's input queue drains one voltage a cycle except in the cycles
reserved for the lanes' write-backs. Any n write-backs span at least
20(n - 1) - 3 cycles, so a back-to-back burst of 32 x ``LANES`` voltages (one
for every input of every converter) meets at most (32 x ``LANES`` + 2) / 20 + 1
write-back cycles, 13 at eight lanes, and the queue peaks at 14 entries. Its
depth is that bound plus two, 16 at eight lanes (10 at four, 18 at nine).

Coefficient (type t, row i, operand n) is stored in SRAM n mod 5 at word
64t + 4i + n div 5, so each coefficient SRAM is read at most once in any five
cycles. The read data of a coefficient SRAM is taken two cycles after the read,
which is what its 6.45 ns access time at the slow corner needs.

Pipeline of a row
-----------------

Cycle t is the one in which a lane's buffer is clocked for the state read.

=======  ============================================  =======================================
Cycle    Lane                                          Coefficient path
=======  ============================================  =======================================
t-4                                                    coefficient SRAM read
t-3                                                    read data settling
t-2                                                    read data registered beside the SRAM
t-1      command registered at the lane input          select, broadcast root register
t        state read from the current buffer            channel register in the strip gap
t+1      read data registered beside the SRAM          lane input register
t+2      four real products, parity check registered
t+3      accumulate (one 44-bit add), flags merged
t+4      round, saturate, parity
t+5      write register
t+6      write into the next buffer
=======  ============================================  =======================================

The four 16 x 22 real products are registered apart and added into the
accumulator as four terms with one carry-propagate add. This left about 1 ns
more slack in synthesis than a merged complex product, for about 1% more
cells.

A full-load step takes the strobe's input register, at most 16 cycles of
queue drain, about 5 cycles to fill the command pipeline, 2,560 operand
cycles, 6 cycles of write-back and 8 cycles of output chain, about 2,596
cycles of the 2,600 that the step allows.

Memories
--------

===================  =======================================  =====  ======================================
Memory               Macro                                    Count  Enables
===================  =======================================  =====  ======================================
Lane buffers A, B    ``RM_IHPSG13_1P_256x48_c2_bm_bist``      16     ``A_MEN`` only in a cycle that reads
                     (596.48 x 118.78 um)                            or writes
Coefficient store    ``RM_IHPSG13_1P_512x32_c2_bm_bist``      5      ``A_MEN`` on the one SRAM read in a
                     (416.64 x 191.34 um)                            cycle
===================  =======================================  =====  ======================================

The 21 macros cover 1.53 mm2. ``A_DLY`` is tied to 1 and ``A_BIST_CLK``
takes the macro's own clock. No access is made at the edge before, at or after
a change of ``A_BIST_EN``, as the datasheet requires, and the SRAM wrappers
assert it. Read data goes into a register beside the macro with no logic in
front of it.

The read paths at the slow corner, with 5% derate and the setup uncertainty
of 0.231 ns:

========================  ===========  ================================
Path                      Access (ns)  Left for wire, skew and setup
========================  ===========  ================================
256x48 read, one cycle    5.32         7.692 - 1.05 x 5.32 - 0.231 = 1.88
512x32 read, one cycle    6.45         7.692 - 1.05 x 6.45 - 0.231 = 0.69
512x32 read, two cycles   6.45         15.384 - 1.05 x 6.45 - 0.231 = 8.38
========================  ===========  ================================

The coefficient SRAMs' read data is therefore constrained as a multicycle path
of two. The interleave makes it true in operation, BIST never reads one SRAM at
two consecutive edges. Assertions in the coefficient store check that no
functional read of an SRAM comes within two edges of its last read, and no read
of either port at the edge after one. Their history is the read pipeline, which
the core reset clears, so a read that a reset cut short is not counted.
No SRAM clock has a gate of its own, because with ``A_MEN`` low the macros take
no clock energy.

Clocks and resets
-----------------

=========  ===========  ========  ======================================
Clock      Port         Period    Domain
=========  ===========  ========  ======================================
core       ``clk``      7.692 ns  everything but the APB slave
APB        ``apb_clk``  20 ns     APB slave, asynchronous to ``clk``
=========  ===========  ========  ======================================

APB requests cross into the core as a toggle with held address and data,
taken through a two-flop synchronizer, and responses come back the same way.
The resets are the only other asynchronous inputs. Each domain has its own
reset synchronizer, cleared at once by its own pin, and a peer reset
synchronizer that samples the other domain's pin on its own clock. A domain
that keeps running while the other resets first blocks requests and answers,
and one edge later clears its end of every toggle pair. Each reset's minimum
length is derived from that sequence. The crossings and the derivation are in
the clocking notes (Converter bank clocking).

Clock gating is hierarchical. Three root gates beside the clock root cut the
lanes, the coefficient store, and the sequencer datapath with the loader and
BIST. Their enables are registered on a short ungated branch beside the gates,
because a root gate sees its clock ahead of the tree. Unit gates inside each
lane cut the MAC pipeline, the write-back stage, the output register and the
collars, and synthesis infers leaf gates on enabled registers. Only the link
and strobe edge registers, the sequencer's state, the crossing receivers, the
reset and peer reset synchronizers and the root enable registers run on the
free clock. Every gate is
``sg13g2_slgcp_1`` behind ``dpb_clock_gate``, with its test enable on
``scan_en``, except the step record's, whose test enable is tied low (Scan).

The trees of the layout judged by sign-off run S3 (commit ``ad6f9e3``) give the
insertion delays below (``make clock-report``, nominal arrivals in ns, without
the 5% derates). Skew is the spread between the earliest and the latest sink.
The link and strobe edge registers arrive within 30 ps of the mean of all
registers, from which the port budgets count.

=======  ===========  =============================  =====  =====  =====  =====  =====
Corner   Clock        Sinks                          Count  Min    Mean   Max    Skew
=======  ===========  =============================  =====  =====  =====  =====  =====
slow     ``clk``      registers                      8,264  2.305  2.363  2.431  0.126
slow     ``clk``      SRAM clock pins                21     2.287  2.318  2.362  0.074
slow     ``clk``      registers and SRAMs            8,285  2.287  2.363  2.431  0.144
slow     ``apb_clk``  registers                      93     0.487  0.489  0.492  0.005
slow     ``clk``      link input edge registers      55     2.317  2.335  2.342  0.025
slow     ``clk``      link output edge registers     55     2.327  2.348  2.393  0.066
slow     ``clk``      strobe edge register           1      2.356  2.356  2.356
fast     ``clk``      registers                      8,264  0.968  1.004  1.050  0.082
fast     ``clk``      SRAM clock pins                21     0.960  0.977  0.995  0.035
fast     ``clk``      registers and SRAMs            8,285  0.960  1.004  1.050  0.090
fast     ``apb_clk``  registers                      93     0.198  0.199  0.201  0.003
fast     ``clk``      link input edge registers      55     0.980  0.987  0.991  0.011
fast     ``clk``      link output edge registers     55     0.983  0.989  0.999  0.016
fast     ``clk``      strobe edge register           1      0.997  0.997  0.997
=======  ===========  =============================  =====  =====  =====  =====  =====

Modes
-----

=========  =============  ===========  ==========  ======================
Mode       ``scan_mode``  ``scan_en``  ``clk``     ``apb_clk``
=========  =============  ===========  ==========  ======================
``func``   0              0            7.692 ns    20 ns, asynchronous
``shift``  1              timed input  40 ns       40 ns, same waveform
=========  =============  ===========  ==========  ======================

In ``shift`` only ``scan_mode`` is held by case analysis. ``scan_en`` is timed
as a scan input with its own buffer tree, so that shift paths get hold repair.

Port budgets
------------

Every port is driven by ``sg13g2_buf_4`` and every output is loaded with
15 fF. Budgets count from the mean clock arrival at the registers.

================  ====  ===========  =======================================
Ports             Edge  Budget       Left inside the block
================  ====  ===========  =======================================
``link_*``        east  5.0 ns       7.692 - 5.0 - 0.231 = 2.46 ns
``step_strobe``   east  3.1 ns       7.692 - 3.1 - 0.231 = 4.36 ns
``apb_*``         west  9.0 ns       20 - 9.0 - 0.6 = 10.4 ns
``scan_*``        west  40% of 40    40 - 16 - 1.2 = 22.8 ns
================  ====  ===========  =======================================

The link leaves room for only an edge register between pin and logic, so
every link port has one, placed by its pin. The edge registers sit on a clock
branch balanced to the tree's mean arrival.

160 MHz speed grade
-------------------

The grade runs the same block at 160 MHz (6.25 ns, setup uncertainty
0.1875 ns), so that 2,600 cycles take 16.25 us. Every other target stays as
above, and one layout meets both clocks. It is a drop-in for
release 1.2: die, core, pins with their layers and shapes, the ten supply taps
and the SRAM places are read from release 1.2's routed layout
(``flow/release_1_2_outline.tsv``), and the LEF view is compared with release
1.2's in every build (``make lef-compare``). The cell growth of the faster
clock is taken inside that core, at a utilization of 62.75%, over the 62%
target (``runs/028-area-release-1-7.rst``).

=======================  ===========  ===========================================
Port or path             Budget       Left inside the block at 160 MHz
=======================  ===========  ===========================================
``link_*``               5.0 ns       6.25 - 5.0 - 0.1875 = 1.06 ns
``step_strobe``          3.1 ns       6.25 - 3.1 - 0.1875 = 2.96 ns
256x48 read, one cycle   5.32 ns      6.25 - 1.05 x 5.32 - 0.1875 = 0.48 ns
512x32 read, two cycles  6.45 ns      12.5 - 1.05 x 6.45 - 0.1875 = 5.54 ns
=======================  ===========  ===========================================

The APB and scan budgets do not depend on the core clock.

The solver link's budget leaves a window rather than a margin, because the
same path must meet setup at the slow corner and hold at the fast one. With
the link registers beside their pins and clocked near the mean arrival, the
window for the delay between an input pin and its register is:

====================  ==========================================================  =========
Check                 Terms at sign-off (ns)                                      Delay
====================  ==========================================================  =========
setup, slow corner    6.25 - 0.1875 - 5.0 - 0.347 setup - 0.258 OCV of latency    <= 0.457
hold, fast corner     0.05 - 0.094 hold + 0.091 OCV of latency                    >= 0.047
====================  ==========================================================  =========

The OCV terms are the 5% derates on the 2.1 ns (slow) and 0.9 ns (fast) of
clock latency, which the port's reference register and the link register do
not share. A delay cell of about 0.34 ns at the slow corner (0.08 ns fast) fits
the window. Hold repair with a 0.15 ns margin on every path would overshoot it
by about 0.2 ns, so repair keeps a 0.08 ns margin and the SRAMs' hold checks
get their room from a derate of their checks (1.4 since release 1.5). A scan flip-flop without the scan
multiplexer would not widen the window, because it trades setup for hold
almost one for one. Outputs leave 6.25 - 0.1875 - 5.0 = 1.06 ns for
clock-to-output (0.36 ns) and the path to the pin.

The 256x48 SRAM's clock-to-output (5.58 ns with its load and derate) leaves
too little for the setup of its read register (about 0.33 ns) at zero skew.
The 768 read registers are therefore clocked late, behind one ``sg13g2_buf_2``
on each of their clock leaves, and the products that follow them give up that
time.

=======  ===================  =====  =====  =====  =====
Corner   Sinks of ``clk``     Count  Min    Mean   Max
=======  ===================  =====  =====  =====  =====
slow     registers            8,264  2.019  2.130  2.310
slow     lane buffer SRAMs    16     1.982  2.082  2.114
slow     lane read registers  768    2.211  2.257  2.310
slow     link inputs          55     2.022  2.072  2.080
slow     link outputs         55     2.019  2.056  2.086
fast     registers            8,264  0.849  0.899  0.961
fast     lane buffer SRAMs    16     0.832  0.859  0.875
fast     lane read registers  768    0.928  0.946  0.961
fast     link inputs          55     0.865  0.892  0.894
fast     link outputs         55     0.865  0.884  0.897
=======  ===================  =====  =====  =====  =====

The arrivals are nominal, in ns, from ``make clock-report`` on the layout of
commit ``60d2d37`` (run 021). The read registers arrive 0.175 ns after their
SRAMs at the slow corner. Sign-off at 160 MHz then reads +0.149 ns on the
SRAM read and +0.308 ns on the products after it, +0.116 ns setup and
+0.033 ns hold on the link inputs, and +0.195 ns on the link outputs.

Floorplan
---------

The die is a landscape rectangle, 1.5 times as wide as high, sized for 62%
utilization of the core by standard cells and macros. The core is 15 um
inside the die. The first estimate was about 1.7 mm2 of placed cells. Synthesis
gave 1.09 mm2 of standard cells and 1.53 mm2 of SRAM, and placement, scan, the
clock tree and repair add about 24% to the standard cells, so the core is
sized from the synthesized area with that growth (see Implementation flow). The result is a die of 2,677.44 x 1,784.16 um
(4.78 mm2) and a core of 4.64 mm2.

=========================  ==============================================
Band, north to south       Contents
=========================  ==============================================
north edge                 A buffers of lanes 0 to 3, R0, pins facing south
north lane row             logic of lanes 0 to 3
north inner strip          B buffers of lanes 0 to 3, MX, pins facing north
centre band                APB, registers, loader and BIST (west),
                           coefficient store, sequencer and root clock
                           gates (middle), link registers, queue and
                           collector (east)
south inner strip          B buffers of lanes 4 to 7, pins facing south
south lane row             logic of lanes 4 to 7
south edge                 A buffers of lanes 4 to 7, pins facing north
=========================  ==============================================

Four buffers of 596.48 um across the core leave three channels of about
87 um in each strip. The SRAMs block Metal1 to Metal4, so
every connection between the centre band and a lane row (coefficient
broadcast, distribution bus, output chain, lane commands, BIST and clock)
passes through these channels. A lane's MAC sits midway between its buffers,
because they swap roles every step. East and west pins lie within the centre
band's span.

Power grid
----------

One supply, VDD and VSS at 1.2 V, with the SRAMs' VDD and VDDARRAY on VDD.
Cell rails are on Metal1, horizontal straps on Metal5 cross the SRAMs' Metal4
supply pins, and vertical TopMetal1 straps join them. TopMetal2 belongs to the
chip. Each rail enters at five TopMetal1 pins spread over the die under the
chip's TopMetal2 straps.

The static drop limit is 2% at 1.25 times the full-load power. Static drop
scales with current, so this is a limit of 2 / 1.25 = 1.6% at the full-load
power measured in the workload's full window. The block is one level, so it
takes the whole budget.

Scan
----

Eight chains, balanced to within one flip-flop, are stitched by placement
after global placement, with ``sg13g2_sdfrbpq_1`` as the scan flip-flop. A
chain passes between ``apb_clk`` and ``clk`` flip-flops only through a lockup
latch (``sg13g2_dllrq_1``) and never ends on a synchronizer's first stage.
The SRAMs are tested by BIST, not scan.

The 66 registers of the step record are the only flip-flops left off the
chains (``SCAN_KEEP_OFF`` in the flow settings), because the record must
outlast test mode. Their gate's enable is cut by ``scan_mode`` and its test
enable is tied low, so neither shift nor capture clocks them. Scan test
therefore neither sets nor observes the record and the logic that writes it.
The bench and the SRAM hold test through scan (Verification) cover that logic
instead.

Spare cells
-----------

The base layers carry spare cells, so that a change after release can be made
in metal only. They are placed after scan stitching, with every input tied low
through a tie cell (eight inputs to a tie cell, the library's fanout limit) and
every output open. Gates and ties are kept out of timing repair. The spare
flip-flops are left free, because the clock tree builder stops at a
don't-touch flip-flop, and their clock is tied low instead, so they are neither
clock sinks nor on a scan chain.

=========================  =========================================================
Cluster                    Cells
=========================  =========================================================
grid                       ``nand2``, ``nor2``, ``and2``, ``or2`` (drive 2), two
                           ``inv_2``, ``mux2_2``, ``buf_8`` and two ``antennanp``
                           diodes, with a ``dfrbpq_1`` flip-flop in every fourth
                           cluster
SRAM                       ``inv_2``, two ``and2_2``, ``nand2_2``, ``nor2_2``,
                           ``or2_2``, ``buf_4`` and three ``antennanp`` diodes
=========================  =========================================================

The two-input gates of both polarities, the inverters and the mux cover most
logic fixes, the ``buf_8`` can drive a net across the block, and the diodes
protect the gates at the end of a long new wire. An SRAM cluster stands in the
rows facing each SRAM's enable pins, one row beyond the halo, so that a change
to one SRAM's control pins needs no long wire. It holds one gate for each of
the SRAM's two ports and no flip-flop.

Grid clusters stand on a grid over the core whose pitch is the largest that
splits the core into equal cells of at most 200 um (``SPARE_REACH``). On the
2,647 x 1,754 um core this gives 14 x 9 points at 189 x 195 um, so a point of
the rows lies at most 192 um from its grid point, measured along x plus along
y. A grid point that falls on an SRAM or its halo moves to the nearest clear
row within its grid cell, and one that finds none is left out. A point beside
such an SRAM can then lie somewhat further from a cluster. The floorplan check
measures the farthest free point of the rows after placement and fails above
1.2 times the reach (240 um).

A flip-flop in every fourth grid cluster gives 30 spare flip-flops. They count
as registers without a clock gate. With 7,632 of 8,361 registers gated, the
share stays at 90% or above with at most 119 more ungated registers, so the 30
spare flip-flops leave room for 89 more. In all, about 1,740 spare cells are
1.8% of the placed cells. The outline does not change, because the core is
sized from the synthesized area.

Power targets
-------------

=================================================  ==========================
Target                                             Limit
=================================================  ==========================
idle standard-cell power                           15% of full load
fundamental only, standard-cell power              25% of full load
fundamental only, SRAM power                       25% of full load
flip-flops behind clock gates                      at least 90%
=================================================  ==========================

With only the fundamental active, a slot takes 20 of its 320 operand cycles,
so memory and MAC activity fall to about 6% of full load.
