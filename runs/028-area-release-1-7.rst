028: Area recovery and release 1.7
==================================

Release 1.6 (R9) placed 1,389,237 um2 of standard cells and 1,532,198 um2 of
SRAM in release 1.2's core of 4,642,135 um2: 62.93% against the
specification's 62%, and above the 62.8% that release 1.5 had listed as its
miss. This run recovers standard-cell area at its causes, in the same outline,
pins, taps, SRAM places and spare clusters and with the RTL of release 1.6,
and makes release 1.7 from the result. 62.80% is 1,383,063 um2 of cells.

Where the area was
------------------

``make area-report`` on R9's build gives the classes (excerpt)::

    class                          cells     area um2   share
    clock tree                     1,951     47,100.0    3.4%
    hold                           2,221     30,315.0    2.2%
    repair buffers                12,316     88,936.4    6.4%
    rebuilt logic                    653      6,473.8    0.5%
    scan flip-flops                8,359    532,272.4   38.3%
    other logic                   68,693    656,444.5   47.3%
    total                         96,496  1,389,237.1  100.0%

Three sources were traced on R9's routed database with scripts run in the
router on the saved stages (not kept in the tree):

* Repair buffers traced back to the cell that drives their tree: 1,739
  behind ``scan_en``'s port buffer (12,993 um2, up to 14 deep), 1,164 behind
  the one tie cell that gives 7,760 reset pins of the registers without a
  reset their constant 1 (7,958 um2, up to 21 deep), 541 behind the core
  reset (4,512 um2, up to 24 deep). The place log shows that timing-driven
  global placement builds these trees with its own repair and keeps them.
* Hold cells traced forward to the pins they pad: 711 end at lane buffer
  ``A_DIN`` pins (10,635 um2), 298 at lane buffer ``A_BIST_ADDR`` (4,363 um2),
  173 at lane buffer ``A_ADDR``, 99 and 97 at the coefficient SRAMs'
  ``A_BIST_ADDR`` and ``A_ADDR``: about 23,000 of the 30,315 um2 pad SRAM
  inputs. On the routed layout, ``A_DIN[20]`` of lane 2's buffer A had its
  clock at 1.016 ns at the fast corner, 0.054 ns after the register that
  writes it, and a hold requirement of 0.479 ns (derated); two
  ``dlygate4sd3_1`` left 0.274 ns of slack, one would have left too little
  for the 0.08 ns margin. The SRAM inputs' worst setup slack at the slow corner
  was 0.86 ns (160 MHz), and the read paths' 0.30 ns.
* Clock-tree buffers that drive one load: 247, of them 125 into a read-skew
  buffer, 66 into a single flip-flop, 4 into a lockup latch and the rest into
  the next tree buffer.

Attempts
--------

Every run started from R9's synthesized netlist and floorplan (the RTL and
synthesis are unchanged), ran placement to the final stage in a folder of its
own with 4 threads, and was read with the area report and the flow's final
timing (setup at the slow corner, hold at the fast corner, 160 MHz). Runs with
4 and 8 threads gave the same routed DEF (x9 and x11). Area is that of the
standard cells; utilization counts them with the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from R9
     - Cells (um2)
     - Util.
     - Hold cells (um2)
     - Setup, hold (ns)
   * - R9
     - none
     - 1,389,237
     - 62.93%
     - 30,315
     - +0.114, +0.053
   * - x1
     - inverter trees of eight loads a cell for ``scan_en``, the constant and
       the core reset, built before the incremental placement
     - 1,394,561
     - 63.05%
     - 31,054
     - +0.015, +0.057
   * - x2
     - x1 with drive 4 to 16 above the leaves
     - 1,396,204
     - 63.08%
     - 33,986
     - +0.049, +0.051
   * - x3
     - the constant's tree alone
     - 1,399,102
     - 63.15%
     - 33,505
     - +0.081, +0.068
   * - x4
     - the three trees, built once the cells have settled, with cuts in the
       gaps between sinks
     - 1,399,311
     - 63.15%
     - 30,518
     - +0.142, +0.059
   * - x5
     - x4's trees for ``scan_en`` and the constant only
     - 1,390,828
     - 62.97%
     - 33,180
     - +0.025, +0.056
   * - x6
     - x4 and SRAM clock pins three buffers up
     - 1,385,625
     - 62.86%
     - 23,948
     - +0.007, +0.043
   * - x7
     - SRAM clock pins three buffers up alone (R9's placement)
     - 1,391,309
     - 62.98%
     - 23,720
     - +0.100, +0.054
   * - x8
     - x5, SRAM clock pins six buffers up, single-flip-flop leaves joined
     - 1,399,371
     - 63.15%
     - 36,542
     - +0.154, +0.056
   * - x9
     - x8 with three buffers
     - 1,378,296
     - 62.70%
     - 23,448
     - +0.098, +0.054
   * - x10
     - the constant's tree, SRAM clock pins six buffers up
     - 1,411,727
     - 63.42%
     - 37,094
     - +0.025, +0.063
   * - **x12**
     - **x9 with three faults fixed (below)**
     - **1,380,833**
     - **62.75%**
     - **23,845**
     - **+0.087, +0.034**
   * - x13
     - x12 with four buffers
     - 1,386,497
     - 62.87%
     - 20,084
     - +0.095, +0.050
   * - x14
     - x12 with two buffers
     - 1,383,553
     - 62.81%
     - 26,410
     - +0.052, +0.036

The totals move by up to 10,000 um2 between runs for reasons other than the
change: x3 changed nothing but a constant's tree, which came out 2,000 um2
smaller, yet ended 9,865 um2 above R9, with 3,190 um2 more hold cells and
5,100 um2 more repair buffers elsewhere, where setup and hold repair after the
clock tree and on global routes took another way. A change was therefore
judged by the class it acts on, traced on each run, and the totals were read
across runs.

Attempt 1, fanout trees (x1 to x5)
  ``flow/fanout_trees.tcl`` takes the buffers out of a net with over 1,000
  loads that drives no clock pin and builds it as a tree of inverters, eight
  loads a cell: the sinks are cut by place into groups of eight, each cut
  where the two halves' boxes are smallest, an inverter stands at each
  group's centre, and the inverters are grouped in turn. Built before the
  incremental placement (x1, x2), the leaves mixed sinks 350 um apart, since
  the sinks moved afterwards; built once the cells have settled (x4 on), 90%
  of the leaves span under 88 um (``scan_en``) and 107 um (the constant) in
  x12's place log. The constant's tree held in every run: 4,957
  to 5,120 um2 of cells against R9's 7,958 (a repair turns its top inverter
  into a tie cell). The ``scan_en`` tree did not hold: the 160 MHz grade
  times ``scan_en`` from 40% of the period, the scan enables ask 0.44 to
  0.59 ns of setup at the slopes that the leaves give, and setup repair after
  the clock tree rebuffered it to 12,628 to 15,261 um2 (R9: 12,993; without
  the tree, 15,226 and 16,524 in x7 and x3). The core reset's tree of 361
  inverters had 757 cells at the end of placement already (x1), from repair's rule for nets at reset
  pins that switching neighbours could upset, which also warned of five of
  its leaves in x1; with the tree it ended at 4,810 and 4,886 um2 (x4, x6),
  without it at 4,422 to 4,821 um2 (R9: 4,512), so the core reset is left to
  repair.
  Kept: the trees for the constant and ``scan_en``.

Attempt 2, SRAM clocks earlier (x6 to x14)
  After the tree is built, ``flow/cts.tcl`` moves each SRAM clock pin up its
  branch by up to ``SRAM_CLOCK_LIFT`` tree buffers, never past a clock gate
  and never over the fanout limit, and takes out buffers left without loads.
  The hold class, on R9's placement and on x5's trees:

  ===============  =========  =================
  Levels           Run        Hold cells (um2)
  ===============  =========  =================
  0                R9         30,315
  2                x14        26,410
  3                x12        23,845
  4                x13        20,084
  6                x8         36,542
  ===============  =========  =================

  Six levels brought the SRAM clocks up to the tops of their gated trees,
  0.3 ns ahead at the fast corner, and hold cells grew elsewhere. Four levels
  took most hold cells off, but the run's repair added 6,000 um2 of other
  logic; three levels were kept, the only setting whose run came under the
  line. In x12 the SRAM clock pins arrive 0.18 ns before the registers' mean
  at the fast corner and 0.43 ns at the slow corner (R9: 0.055 and 0.134),
  the SRAM inputs keep 1.38 ns of setup slack at the slow corner at 160 MHz,
  and the read paths 0.36 ns.

Attempt 3, single-flip-flop leaves (x8 onwards)
  A leaf buffer that clocks one flip-flop is taken out and the flip-flop
  joins the net above in its place, which keeps that net's load count: 67
  buffers (about 1,600 um2).

Faults found in x9
  x9 reached 62.70%, but three faults came out in its checks, and each was
  fixed before x12:

  * sign-off's ``electrical`` check found three clock nets over the fanout
    limit (13, 10 and 9 loads): a lifted SRAM pin joined a full net when the
    buffer below kept other loads. The lift now counts whether the buffers on
    the way go, and a check of every tree net on R9's tree after the fix found
    none over eight;
  * sign-off's ``parasitics`` check found 1,525 tree nets without
    parasitics: they had the names of their inverters, and the parasitics
    file maps both. Tree nets now end in ``_net``;
  * the floorplan check lost chain 0's scan-out gate: setup repair after the
    clock tree had rebuilt ``u_scan_out.g_chain[0].u_gate`` as
    ``remap22318``, the same AND under another name. The scan-out gates are
    now kept from repair (``dont_touch``) from the clock tree on.

Sign-off timing on x12's build (``--only timing``, both configurations):
setup +0.054 ns at 160 MHz and +1.029 ns at 130 MHz, hold +0.066 ns, every
item of ``parasitics``, ``electrical``, ``corners``, ``slack``, ``clocks``,
``sdc``, ``constrained`` and ``exceptions`` passed.

Chosen layout
-------------

x12's classes against R9's (``make area-report``; R10's DEF equals x12's):

============================  ==========  ==========  ==========
Class (um2)                   R9 (1.6)    x12, R10    change
============================  ==========  ==========  ==========
spare cells                   19,049      19,049      0
ties                          1,996       2,003       +7
clock tree                    47,100      44,658      -2,442
clock gates                   1,882       1,882       0
hold                          30,315      23,845      -6,470
port buffers                  1,169       1,932       +764
repair buffers                88,936      87,360      -1,577
rebuilt logic                 6,474       23,952      +17,478
scan flip-flops               532,272     531,436     -836
other flip-flops, latches     3,589       3,589       0
other logic                   656,445     641,122     -15,323
antenna                       11          5           -5
total                         1,389,237   1,380,833   -8,404
============================  ==========  ==========  ==========

Rebuilt and other logic together grew by 2,155 um2: the logic that timing
repair rebuilt holds 2,479 cells (``remap`` names) against R9's 653. Placed cells went from 96,496 to 96,523, and the spare cells'
share stays at 1.80%.

Clean build R10
---------------

A first clean build from commit ``a53cd94`` gave x12's routed DEF and stopped
in ``make reset-sweep``: its planted copy of the routed netlist is made by
tying the select of the mux that takes the core's crossing flag, and that
finder wanted the flag itself at the mux, where hold repair had put a buffer
(``hold36506``). The finder now follows buffers and delay cells; on x12's build
the sweep passed its 16 runs and the planted copy failed at both periods, and
on R9's netlist it still finds the one mux.

R10 cloned the repository at commit ``17c9038``, which holds that fix and the
``runs/signoff.csv`` rows recorded with ``--record`` (``--only`` the checks
that give the recorded figures) on x12's build, pointed ``build/`` at an
empty folder and ran ``make signoff THREADS=8`` from 08:31 to 10:29. Its
routed DEF equals x12's (``278b2ecaaae5``). The project's checks in it
passed: the view check (76 items), the LEF comparison with release 1.2's
outline, the grade check, the layout gate, the floorplan check (8 passed,
utilization open), the scan shift with the SRAM hold and its record pass,
the reset sweep (16 runs and the planted bypass), the SRAM rule, the
four-state check, gating (91.0%), both power runs (P14 and P15), the clock
report, the equivalence proof and both planted hold faults. The 130 MHz
configuration ended in SIGNOFF PASS with every check run (excerpt of the make
log)::

    [dpb] PASS  slack        42 of 42 items passed, 334 s
    [dpb] PASS  mutants      2 of 2 items passed, 1424 s
    [dpb]         note: all: set aside by rule, without proof, and redrawn: 5. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    [dpb] PASS  record       23 of 23 items passed, 0 s
    [dpb] SIGNOFF PASS dpb: 31 passed; not applicable: frozen, rebuilt, levels

The 160 MHz configuration had passed ``slack``, ``clocks`` and the other
timing checks (setup +0.054 ns, hold +0.066 ns) when the kernel's
out-of-memory killer ended its sign-off process (7.6 GB resident) at 09:41,
while both configurations' KLayout DRC decks and LVS ran side by side;
``make signoff`` then stopped. The remaining runs went one at a time on
R10's build, from the same checkout: the 160 MHz release run (``--release``,
10:30 to 10:56) and the 130 MHz release run (11:05 to 11:32). Each ended in
SIGNOFF PASS with 31 checks (excerpts of the 160 MHz run and the verdicts)::

    PASS  slack        42 of 42 items passed, 196 s
    PASS  drc          3 of 3 items passed, 1019 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS dpb_160: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS dpb: 31 passed; not applicable: frozen, rebuilt, levels

The 160 MHz sign-off run of ``make signoff`` then ran again alone on the
same build (``make signoff-dpb_160``, 11:32 to 12:37, 65 minutes) and ended
in SIGNOFF PASS with every check run::

    [dpb_160] PASS  drc          3 of 3 items passed, 3419 s
    [dpb_160] SIGNOFF PASS dpb_160: 31 passed; not applicable: frozen, rebuilt, levels

The release runs drew the same 54 mutants as R9's with the same verdicts: 26
of 30 over all modules (mutant 5 set aside and redrawn, survivors 3, 14, 15
and 19) and 17 of 20 in control logic (survivors 100, 101 and 105).

R10's files (sha256, first 12 hex digits; the GDS carries its dates):

=====================  ==================  ==================
File                   R10                 R9 (release 1.6)
=====================  ==================  ==================
``6_final.def``        ``278b2ecaaae5``    ``bdfcd67430e6``
``dpb.lef``            ``f0b4c2cda986``    ``9b5404a4320e``
``dpb_slow.lib``       ``81085c198cce``    ``4b7977f7e042``
``dpb_typ.lib``        ``a7a64dc092e8``    ``a5bd0b9642ce``
``dpb_fast.lib``       ``1cb35bf56212``    ``c06ca8e4388e``
``dpb.v``              ``e67c0c3a339e``    ``edf941f48488``
=====================  ==================  ==================

Before and after, from sign-off and the project's runs on R9 and R10:

====================================  ==============  ==============
Figure                                R9 (1.6)        R10 (1.7)
====================================  ==============  ==============
standard cells (um2)                  1,389,237       1,380,833
utilization                           62.93%          62.75%
placed cells                          96,496          96,523
setup, 130 MHz (ns)                   +0.957          +1.029
setup, 160 MHz (ns)                   +0.087          +0.054
hold (ns)                             +0.053          +0.066
full-load power, sign-off (mW)        127.7 / 156.6   125.9 / 154.5
static drop at 1.25 x full load       0.70% / 0.85%   0.69% / 0.85%
mean clock at registers, slow (ns)    2.326           2.160
mean clock at registers, fast (ns)    0.981           0.913
mean clock at SRAM pins, fast (ns)    0.926           0.734
wire length (m)                       5.087           4.957
flip-flops behind clock gates         91.0%           91.0%
mutants (all, control)                26/30, 17/20    26/30, 17/20
====================================  ==============  ==============


What limits it
--------------

x12 is 2,230 um2 under the line. Against R9 it has 6,470 um2 fewer hold cells,
2,442 um2 less clock tree (82 cells fewer) and a constant's tree 3,000 um2
smaller, while the ``scan_en`` tree grew by 2,270 um2 (to 15,261 um2, a hold
cell and 408 buffers behind it included) and rebuilt and other logic by
2,155 um2 on the way that repair took. The 62% target needs 1,345,900 um2 of
cells, 34,900 um2 fewer: the 160 MHz grade's setup repair
(repair buffers, rebuilt logic), the SRAM inputs' remaining hold cells (660
at the lane buffers' ``A_DIN`` alone, many with more delay than they need,
since the smallest delay cell that repair picks gives 0.1 to 0.27 ns) and the
``scan_en`` tree hold it, inside release 1.2's outline.
