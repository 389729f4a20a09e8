026: Area recovery and release 1.5
==================================

Release 1.4 (R7) placed 1,440,145 um2 of standard cells and 1,532,198 um2 of
SRAM in release 1.2's core of 4,642,135 um2, a utilization of 64.0% against
the specification's 62%. The synthesized netlist holds 1,111,734 um2, so the
flow added 328,000 um2. This run finds where that area came from, recovers
what the timing does not need, in the same outline, pins, taps, SRAM places
and spare clusters and with the clock arrival that the chip balances to, and
makes release 1.5 from the result.

Where the area went
-------------------

``make area-report`` (``flow/area_report.py``) classes every cell of the
routed DEF and matches cells by name from stage to stage. On R7's build
(excerpt)::

    class                           cells     area um2   share
    spare                           1,740     19,049.4    1.3%
    tie                             1,914     13,891.0    1.0%
    clock tree                      2,305     54,891.0    3.8%
    hold                            2,328     34,072.6    2.4%
    repair buffers                 15,391    114,232.8    7.9%
    rebuilt logic                   2,354     23,536.4    1.6%
    scan flip-flops                 8,357    531,757.1   36.9%
    other logic                    66,536    644,378.7   44.7%
    total                         101,197  1,440,145.5  100.0%
    Ties outside the spare cells: 1,914, of which 1,909 drive an SRAM pin

    stage                            file           cells     area um2  change um2
    synthesis                        1_synth.v     82,252  1,111,733.7
    placement                        3_place.def   93,553  1,318,069.1  +206,335.4
    clock tree and repair            4_cts.def    100,852  1,454,954.7  +136,885.6
    global-route repair and routing  5_route.def  101,197  1,440,145.5   -14,809.1

Scan takes 121,304 um2 over plain flip-flops and stays. Of the rest, the
causes read from the logs and the DEF were:

* Setup repair at the clock tree stage aimed at ``SETUP_MARGIN`` of 0.8 ns at
  6.25 ns. It resized 43,908 cells (30,726 up) and inserted 8,300 buffers,
  and 1,583 ends still missed the margin. Sign-off read the 160 MHz grade
  0.041 ns better than the flow's final timing (+0.116 against +0.075 ns), so
  the margin bought nothing that sign-off needed.
* Placement's repair_design split every tie at an SRAM pin into one tie cell
  a pin (1,909 ties at the lane buffers' and coefficient SRAMs' masks, delay
  selects and pad bits), 1.4 to 11 um apart.
* The clock tree's 1,669 leaves served 5.0 sinks on average, because a leaf
  could span only 60 um, and 159 of them drive nothing but a read-skew
  buffer.
* Hold cells at the SRAM pins (1,666 ``dlygate4sd3_1``). The SRAMs' Liberty
  asks 0.1 to 0.64 ns of hold at the fast corner, the more the sharper the
  data edge, and the flow derated their checks by 1.55. Sign-off left the
  SRAM pins 0.119 ns of hold at worst (hold paths to every SRAM input, read
  by a query of R7's sign-off timing database at the fast corner that is not
  kept).

Attempts
--------

Each attempt ran the flow from the floorplan or placement (e3 from synthesis) in a folder of its
own, with 4 threads, and was read at the final stage by the area report, the
flow's slack at both corners and, where the tree changed, ``make
clock-report``. Runs with 4 and 8 threads gave the same routed DEF (R7's
settings, and the chosen settings below). Utilization counts the placed
standard cells and SRAMs over the core; the flow's slack is the 160 MHz
grade's at the final stage (setup at the slow corner, hold at the fast
corner with the SRAM checks derated).

.. list-table::
   :header-rows: 1

   * - Run
     - Change from R7
     - Cells (um2)
     - Util.
     - Setup, hold (ns)
     - Outcome
   * - base
     - none (R7's settings)
     - 1,440,146
     - 64.0%
     - +0.075, +0.054
     - R7's DEF again
   * - m030, m015, m000
     - ``SETUP_MARGIN`` 0.3, 0.15, 0 ns
     - 1,417,097, 1,409,526, 1,410,181
     - 63.5, 63.4, 63.4%
     - +0.028, +0.078, +0.049
     - 0.15 ns kept: as much area as 0, more slack
   * - k0m015
     - 0.15 ns, placement keeps no repair (``-keep_resize_below_overflow 0``)
     - 1,417,173
     - 63.5%
     - -0.033, +0.069
     - dropped: later repair added more
   * - rp100
     - 0.15 ns, power recovery after setup repair
     - 1,407,784
     - 63.3%
     - +0.070, +0.067
     - dropped: 1,973 cells smaller, 1,700 um2
   * - ties
     - R7's margin, SRAM ties shared eight pins a cell
     - 1,451,489
     - 64.3%
     - +0.074, +0.055
     - kept: ties fell by 11,900 um2, the 0.8 ns repair added more elsewhere
   * - cd100, cd120
     - 0.15 ns, ties, leaves up to 100 or 120 um
     - 1,391,719, 1,391,106
     - 63.0%
     - -0.003, -0.066
     - dropped: link input registers' clock 0.024 and 0.059 ns late
   * - buf4
     - 0.15 ns, ties, ``sg13g2_buf_4`` in the tree
     - 1,386,231
     - 62.9%
     - +0.014, +0.071
     - dropped: registers' clock 0.064 ns later (fast), 0.144 ns (slow)
   * - pd80
     - 0.15 ns, ties, placement density 0.80
     - 1,389,747
     - 62.9%
     - -0.008, +0.054
     - dropped: registers' clock 0.064 ns later (fast)
   * - ss, app
     - 0.15 ns, ties, 100 um, the router's own slack spending or a lower
       price of period in area
     - 1,390,335, 1,389,890
     - 63.0, 62.9%
     - -0.011, -0.046
     - dropped: no gain, less slack
   * - d140
     - 0.15 ns, ties, SRAM check derate 1.4
     - 1,400,002
     - 63.2%
     - +0.082, +0.048
     - kept: hold cells 2,400 um2 fewer
   * - A, C
     - 0.15 ns, ties, 100 um, derate 1.4 or 1.3
     - 1,385,712, 1,387,142
     - 62.9%
     - +0.013, -0.005
     - dropped: link input registers' clock 0.020 and 0.022 ns late
   * - e3
     - B's settings, synthesis at high effort instead of medium
     - 1,384,973
     - 62.8%
     - -0.002, +0.045
     - dropped: synthesis 3,755 um2 smaller, the layout 340 um2, and setup
       missed
   * - **B**
     - **0.15 ns, ties, 80 um, derate 1.4**
     - **1,385,313**
     - **62.8%**
     - **+0.019, +0.071**
     - **chosen**

The runs differ by a few thousand um2 from one another for reasons other than
their settings, since a small change of the netlist leads repair on another
way (run "ties" shows it at R7's margin). The three attempts that each rest on
a cause, and that the chosen layout combines, are the repair margin, the
shared ties and the clock leaves with the SRAM derate:

================================================  ===============  ======
Attempt                                           Cells (um2)      Util.
================================================  ===============  ======
R7                                                1,440,146        64.0%
repair margin 0.15 ns (m015)                      1,409,526        63.4%
and SRAM ties shared (m015 less 11,902, no run)   about 1,397,600  63.1%
and 80 um leaves, derate 1.4 (B)                  1,385,313        62.8%
================================================  ===============  ======

None reaches 62.5% (1,369,000 um2 of cells). What limits the chosen layout:
the 160 MHz repair at placement and the clock tree stage (87,839 um2 of
repair buffers, 20,788 um2 of rebuilt logic), the SRAMs' hold (32,685 um2 of
hold cells, which a derate of 1.3 reduced by only 1,400 um2 more), and the
clock arrival bar, which held the leaves to 80 um and the tree to buffers of
drive 8 and 16. Three trees that gave more (buf4, cd100, cd120) moved the
registers' or the link registers' clock beyond the bar.

Three buffer trees hold 24,362 um2 of run B's repair buffers, read by tracing
each repair buffer back to the cell that drives its tree:

* ``scan_en`` to 8,417 scan enables, 1,555 buffers (12,571 um2), timed in
  functional mode from 40% of the period;
* the constant 1 at the reset pins of the 5,815 flip-flops without a reset,
  since the library has no flip-flop without one, 1,123 buffers behind one
  tie cell (7,577 um2);
* the core reset, 487 buffers (4,214 um2).

They run 16 to 27 buffers deep. Trees built with eight loads a buffer, and tie
cells of eight pins for the constant, would take about 5,000, 2,300 and
1,500 um2 less (estimates from the load counts, not run).

The same trace on R8's netlist puts the 13,535 buffers and inverters that
the flow added outside the clock tree (100,452 um2, port and hold buffers
included) behind 3,447 drivers: the three trees above, then trees of under
60 buffers each. The synthesized netlist has more than eight loads on 79
nets only (62 clock nets, three resets, ``scan_en``, the constant and 12
others), and the trees behind the lane command and coefficient store
registers (``operand_buf``, ``product_valid``, ``product_first``,
``result_valid``, ``u_coef_store``) hold 1,026 buffers and 7,475 um2 in all,
so fanout trees built on purpose for them could give a part of that at most;
they were not built. Synthesis at high effort (run e3) gave 3,755 um2 less
at synthesis and 340 um2 less after layout; synthesis for area of single
units was not tried. The estimates for the three trees (8,800 um2) and a part
of the lane trees fall short of the 16,176 um2 between run B and 62.5%
(1,369,137 um2 of cells).

Chosen layout
-------------

Run B's classes against R7's:

=====================  ==========  ==========  ==========
Class (um2)            R7          B           change
=====================  ==========  ==========  ==========
repair buffers         114,233     87,839      -26,394
clock tree             54,891      47,017      -7,874
ties                   13,891      1,989       -11,902
hold                   34,073      32,685      -1,388
rebuilt logic          23,536      20,788      -2,748
other logic            644,379     640,852     -3,527
port buffers           2,364       1,247       -1,117
scan flip-flops        531,757     531,877     +120
spare cells            19,049      19,049      0
total                  1,440,146   1,385,313   -54,833
=====================  ==========  ==========  ==========

R8's tree (``make area-report`` on R8's build, which gives run B's table
above) has 1,827 tree buffers and 118 read-skew buffers, and 289 tree buffers
drive a single load, against 332 in R7 (read from R8's routed netlist):

* 118 drive a read-skew buffer: each leaf of the lane read registers feeds
  them through it, which is the late clock that ``flow/cts.tcl`` inserts;
* 35 drive an SRAM clock pin, which the tree builder gives a branch of its
  own;
* 62 drive one buffer of the next level of the tree;
* 66 drive one flip-flop, 4 a lockup latch and 4 a clock gate. These 74 are
  leaves of scattered sinks (BIST collars, read-pending and address
  registers among them); why the tree builder left them alone was not traced,
  and no change of the tree was tried for them.

Its clock arrivals (``make clock-report``, nominal, in ns) against R7's, and
the bar of 0.02 ns at the fast corner and 0.05 ns at the slow corner:

====================================  ==============  ==============  ====
Mean arrival                          R7              B               bar
====================================  ==============  ==============  ====
registers, fast                       0.899           0.888           met
registers, slow                       2.130           2.099           met
link input registers, fast            0.892           0.900           met
link input registers, slow            2.072           2.057           met
====================================  ==============  ==============  ====

Sign-off's ``slack``, ``electrical`` and ``clocks`` checks passed on run B's
layout in both configurations (``--only``, 6 minutes each):

====================================  ============  ============
Sign-off figure (run B)               130 MHz       160 MHz
====================================  ============  ============
setup slack, slow corner (ns)         +0.775        +0.011
hold slack, fast corner (ns)          +0.062        +0.062
worst fanout                          8 of 8        8 of 8
====================================  ============  ============

The 160 MHz setup slack is on a link input (``link_in_tag[7]``), where R7 had
+0.116 ns, and the smallest hold slack is no longer at the link inputs
(+0.062 ns, a scan path into ``write_word``), so the link input hold is at
least +0.062 ns, above R7's +0.033 ns. The SRAM pins keep 0.120 ns of hold at
the fast corner (R7: 0.119 ns).

Clean build R8
--------------

R8 cloned the repository at commit ``a71ed5d``, which holds run B's settings
and the ``runs/signoff.csv`` rows recorded from run B's build, pointed
``build/`` at an empty folder and ran ``make signoff THREADS=8``, from 10:59
to 13:04 (124 minutes). The layout flow and the views took 5 minutes of it,
the project's checks 49 and the two sign-off configurations side by side 70,
of which the DRC check took 61. Both configurations ended in SIGNOFF PASS with every
check run (excerpt of the make log)::

    [dpb] PASS  slack        42 of 42 items passed, 362 s
    [dpb_160] PASS  slack        42 of 42 items passed, 351 s
    [dpb] PASS  mutants      2 of 2 items passed, 1307 s
    [dpb]         note: all: set aside by rule, without proof, and redrawn: 5. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    [dpb_160] PASS  mutants      2 of 2 items passed, 1307 s
    [dpb_160]         note: all: set aside by rule, without proof, and redrawn: 5. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    [dpb] PASS  drc          3 of 3 items passed, 3614 s
    [dpb_160] PASS  drc          3 of 3 items passed, 3672 s
    [dpb] PASS  record       23 of 23 items passed, 0 s
    [dpb] SIGNOFF PASS dpb: 31 passed; not applicable: frozen, rebuilt, levels
    [dpb_160] PASS  record       23 of 23 items passed, 0 s
    [dpb_160] SIGNOFF PASS dpb_160: 31 passed; not applicable: frozen, rebuilt, levels

The routed DEF is run B's, ``fcaaabda6846``, and so are all hand-off views but
the GDS, whose records carry their dates (sha256, first 12 hex digits):

==========================  ================  ================
View                        R8 (release 1.5)  R7 (release 1.4)
==========================  ================  ================
``6_final.def``             ``fcaaabda6846``  ``510552141183``
``dpb.lef``                 ``2531d8310b10``  ``cd0baa86e0e7``
``dpb.v``                   ``84b33e2e04ec``  ``56b38033b12e``
``dpb_pg.v``                ``4f545f1a7fba``  ``681d8cd8ae57``
``dpb_slow.lib``            ``3a46816afe37``  ``dfdda1850d9c``
``dpb_typ.lib``             ``aef614eabe5a``  ``35d144538234``
``dpb_fast.lib``            ``938772d66ed4``  ``c8ca9c93303f``
``dpb_slow.spef``           ``69b04f30c2a7``  ``7389d62b65d8``
``dpb_fast.spef``           ``6eba2f6b4e77``  ``55bde198d834``
``dpb_func.sdc``            ``054f55499a8c``  ``5be9d16a1cd9``
``dpb_shift.sdc``           ``77d131d988b3``  ``3df228021972``
``dpb.gds``                 ``398f61a14f49``  ``02051a3ac08d``
==========================  ================  ================

The LEF view differs from R7's only in the pins' antenna figures; ``make
lef-compare`` passed against release 1.2's outline table (size, 214 pin names,
directions, layers and shapes, and the ten supply taps, with its planted
faults). The views' read-back check passed, 76 items with its planted faults.
The picture at the top of the README is ``make pictures`` on R8's build,
scaled to 800 pixels.

The project's checks in R8 passed: the flow gate (router DRC markers 0; setup
+0.019 ns slow and hold +0.071 ns fast, 160 MHz, SRAM checks derated), the
floorplan check with utilization open (8 passed, 1 open, 0 failed, with its
planted faults at 62.6, 61.4 and 62.4%), scan shift with the SRAM hold and its
planted fault failing, the APB reset sweep (16 runs on 2 netlists, the
planted bypass failing at both periods), the SRAM rule bench, the four-state
check, gating (91.0%), the power modes at both clocks (P10 and P11, full load
125.93 mW at 130 MHz), the clock report (the table above), equivalence of
the routed netlist with the RTL (and the planted inverter refused) and the
grade check.

Figures of the two sign-off runs, which the ``record`` check held within the
bounds of the rows recorded from run B:

=====================================  ============  ============
Figure (R8 sign-off runs)              130 MHz       160 MHz
=====================================  ============  ============
setup slack, slow corner (ns)          +0.775        +0.011
hold slack, fast corner (ns)           +0.062        +0.062
power, full window, sign-off (mW)      127.49        156.38
cell area (um2)                        1,385,300     1,385,300
wire length (um)                       5,058,200     5,058,200
synthesized cells                      82,252        82,252
mutants, all                           26/30         26/30
mutants, control                       16/20         16/20
bench                                  16/16         16/16
checks passed                          31            31
verdict                                PASS          PASS
=====================================  ============  ============

Both sign-off draws set mutant 5 aside and redrew it, and left survivors 3, 12,
13 and 17 over all modules and 97, 98, 99 and 103 in control logic (104 proved
equivalent), as R7's 130 MHz sign-off run did. The ``rtl`` check rests 1,108
of 29,361 compare points on 20,000 random cycles, not on proof, and the DRC
check notes that the kit's density rules were not checked.

Release runs
------------

Both release runs were made on R8's build side by side, each with its own
``--out`` (``signoff run signoff/dpb[_160].toml --release --out
build/release-dpb[_160]``, from 13:04 to 13:34 and 13:37). Both ended in
SIGNOFF PASS::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 139 s
    PASS  mutants      2 of 2 items passed, 1180 s
            note: all: set aside by rule, without proof, and redrawn: 5. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    PASS  drc          3 of 3 items passed, 1290 s
    SIGNOFF PASS dpb: 31 passed; not applicable: frozen, rebuilt, levels

    PASS  mutants      2 of 2 items passed, 1136 s
            note: all: set aside by rule, without proof, and redrawn: 5. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    PASS  drc          3 of 3 items passed, 1373 s
    SIGNOFF PASS dpb_160: 31 passed; not applicable: frozen, rebuilt, levels

All four runs on R8 (two sign-off, two release) drew the same mutants with
the same outcome:

* over all modules, 26 of 30 caught (86.7%, at least 85% asked): mutant 5 set
  aside by the command's rule and redrawn, survivors 3, 12, 13 and 17;
* in control logic, 16 of 20 caught (80%, at least 70% asked): survivors 97,
  98, 99 and 103, and mutant 104 proved equivalent and redrawn.

In R7's release runs the command had set mutant 13 aside as well; here it
counts as a survivor in every run, and the verdict does not rest on it.

The release bar is the command's verdict, and both configurations and both
release runs give SIGNOFF PASS, so **release 1.5 is made from R8** (commit
``a71ed5d``). Its utilization of 62.8% stays over the specification's 62% and
over the job's bar of 62.5%, and is listed as open in ``signoff/pending``.
