027: Step record and release 1.6
================================

After test mode, or after ``rst_n`` alone, release 1.5 resumed from states one
step old whenever the last step before the reset had written buffer A. The
integration notes (Scan) promise that the bank starts after test mode with
the SRAM words of before it, and the interface specification (Step
computation) that an inactive row holds its last computed state in both
buffers. This run repairs the RTL, lays the block out again in release 1.2's
outline at both speed grades, and makes release 1.6 from the clean build R9.

Cause
-----

``dpb_sequencer`` cleared ``cur_buf`` and ``lane_cur_buf`` to 0 on ``rst_n``,
so A was current and the first step read B, whichever buffer the last step
had written. It also cleared the previous step's enables and masks, so the
first step copied nothing. After an odd number of steps since the last reset
the newest states were in A: the first step after the reset read B, one step
old, and overwrote A with its results. A row that was active before the reset
and inactive in the first step after it was not copied, and a later step that
activated it read the older buffer. Scan shift overwrites every flip-flop on
the chains, so any fix had to keep its state where neither shift nor reset
reaches it.

Fix
---

A step record (``rtl/dpb_step_record.sv``) holds the buffer that the last step
wrote and the rows that it made active, 33 bits with their complement, in 66
register cells without reset (``rtl/dpb_hold_flop.sv``). The sequencer
writes it in the cycle after a step starts, with the buffer that the step
reads and the rows of that step and the one before, and in the cycle after
the step ends, with the buffer that it wrote and its own rows, and restores
the buffers' roles and the previous rows from it at the first edge out of
reset. A step cut by ``rst_n`` therefore counts as not run. The record's gate
is cut by ``scan_mode`` and has its test enable tied low, and scan insertion
leaves the 66 registers and the gate off the chains (``SCAN_KEEP_OFF``). The
check bits are the complement only when the gate opens for a write, so a
power-up value, or the simulation models' power-on sample, fails the check
and leaves A current. Keeping the record in the SRAMs instead was weighed and
not taken: it needs a word written after each step's last write-back and a
read of both buffers after every reset, through the lanes' data paths, where
the registers need no new SRAM access. Review rows K1 to K6
(``doc/design_review.rst``) give the cases worked through.

The interface specification (Buffers, Resets, Step computation, Test mode, the
``STATUS`` reset value) and the integration notes (Scan) now state the
record's behaviour, and the plan describes it.

Checks
------

The record trials at the start of both ``+test=resets`` runs run the two
cases of the fault: after BIST, type 0 counts steps in every current, and each
step gets a burst of 256 voltages of 1.0. On release 1.5's RTL they fail in
both runs at both clocks (seed 12 at 130 MHz)::

    BENCH FAIL: cycle 14445: register 008 reads 00000000, expected 00000010 (mask 0000001f)
    BENCH FAIL: cycle 14445: STATUS.CURRENT 0 after test mode, after 1 steps
    BENCH FAIL: cycle 15141: first step after test mode: current of lane 0 slot 0 harmonic 0 is re 1 im 0, expected re 2 im 0

Run alone first in a build that was not kept, the other three trials failed
on that RTL too: after three steps and ``rst_n`` the current read 3 where 4
was due, and the second step after test mode or after ``rst_n`` with slot 0
enabled again read 2 where 3 was due. The model keeps the record, so every
other run checks the new reset rule. The sign-off configurations plant the
restore tied off (``tests/cases/faults/k1_no_record_restore.patch``), which
the bench must catch.

On the routed netlist, the SRAM hold run's third pass (``make scan-shift``)
runs one step, four trips through test mode with random shifting, and the
second step, which must equal the same steps without test mode. A copy of the
netlist whose record gate takes its test enable from ``scan_en`` must fail it
(``make scan-hold-fault``). With one trip that copy passed on a working build,
because the overwritten record came out right by chance, so the pass makes
four. With four::

    scan hold: record: CURRENT 1 before test mode and 0 after, 0 currents of pass 2 differ from pass 1
    scan shift: hold FAILS as it must on the step record: CURRENT 1 before test mode and 0 after, 0 currents of the step after test mode differ, the SRAMs still held

The netlist runs that start from X give the record's cells a random start,
since no reset clears them. Doing so showed that the reset sweep's random
start named the testbench's instance ``dut``, which matched no module, so its
"random" runs had started from X. It now names the block's module, and the 16
runs pass.

Timing at 160 MHz
-----------------

The first layout of the new RTL missed setup at 160 MHz in sign-off, on 23
link inputs::

    fail setup/func/slow_1p08V_125C: -0.015525 ns (at least 0), link_in_tag[8] to u_link_in.in_tag[8]$_DFF_P_/D; 23 of 27564 endpoints miss, by 0.1377 ns in all

Each path is the port, its input buffer, a hold cell (``dlygate4sd2_1``,
0.33 ns at the slow corner) and the edge register, and the flow's own timing
gave +0.038 ns. Hold repair had been free to spend setup slack down to the
flow's zero, which sign-off reads about 0.05 ns lower on these paths. Hold
repair after the clock tree and on global routes now keeps the setup margin
(``-setup_margin`` of 0.15 ns, as setup repair), and the link inputs keep
their hold at the fast corner above 0.12 ns:

=================================  ==========  ==========
Sign-off figure (working build)    first       margin kept
=================================  ==========  ==========
160 MHz setup, slow corner (ns)    -0.016      +0.087
130 MHz setup, slow corner (ns)    +0.986      +0.957
hold, fast corner (ns)             +0.053      +0.053
standard cells (um2)               1,388,774   1,389,237
=================================  ==========  ==========

Clock tree
----------

The tree built for the new placement is later than R8's at every sink
(``make clock-report``, nominal):

====================================  ======  ======
Mean arrival (ns)                     R8      R9
====================================  ======  ======
registers, slow                       2.099   2.326
registers, fast                       0.888   0.981
link input registers, slow            2.057   2.295
link input registers, fast            0.900   0.972
====================================  ======  ======

The tree builder's log gives a latency of 2,135 to 2,328 ps with path depths
of 11 to 16 buffers, where the same flow on release 1.5's RTL gives 1,977 to
2,168 ps and depths of 10 to 16. Clocking the record from the sequencer's
gated clock instead, tried on a working build and not kept, took 55 ps off,
and forbidding skew on purpose changed nothing. No other change of the tree
was tried. The later tree is past the bar that release 1.5 held to (0.02 ns
fast, 0.05 ns slow) for a chip that keeps release 1.5's balance, so a chip
must take the new latency from the Liberty models, as the integration notes
(Clocks) now say.

Clean build R9
--------------

R9 cloned the repository at commit ``411f429``, which holds the flow above and
the ``runs/signoff.csv`` rows recorded from its working build with ``--record``
(``--only`` the checks that give the recorded figures), pointed ``build/`` at
an empty folder and ran ``make signoff THREADS=8``, from 03:02 to 05:20 (137
minutes). Both configurations ended in SIGNOFF PASS with every check run
(excerpt of the make log)::

    [dpb] PASS  slack        42 of 42 items passed, 384 s
    [dpb_160] PASS  slack        42 of 42 items passed, 379 s
    [dpb] PASS  mutants      2 of 2 items passed, 1456 s
    [dpb]         note: all: set aside by rule, without proof, and redrawn: 5. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    [dpb] PASS  drc          3 of 3 items passed, 3978 s
    [dpb_160] PASS  drc          3 of 3 items passed, 4074 s
    [dpb] PASS  faults       7 of 7 items passed, 690 s
    [dpb] PASS  record       23 of 23 items passed, 0 s
    [dpb] SIGNOFF PASS dpb: 31 passed; not applicable: frozen, rebuilt, levels
    [dpb_160] PASS  faults       7 of 7 items passed, 671 s
    [dpb_160] PASS  record       23 of 23 items passed, 0 s
    [dpb_160] SIGNOFF PASS dpb_160: 31 passed; not applicable: frozen, rebuilt, levels

The ``faults`` check includes the step record's planted fault in both
configurations. The project's checks in the same make run passed: the layout
gate, the floorplan check (8 passed, utilization open), the scan shift with
the SRAM hold and its record pass, both planted hold faults, the reset sweep
(16 runs and the planted bypass), the SRAM rule, the four-state check,
gating (91.0%), both power runs, the equivalence proof, the view check (76
items), the LEF comparison with release 1.2's outline and the grade check.

R9's routed DEF and views equal those of the working build (sha256, first 12
hex digits; the GDS carries its dates):

=====================  ==================  ==================
File                   R9                  R8 (release 1.5)
=====================  ==================  ==================
``6_final.def``        ``bdfcd67430e6``    ``fcaaabda6846``
``dpb.lef``            ``9b5404a4320e``    ``2531d8310b10``
``dpb_slow.lib``       ``4b7977f7e042``
``dpb_typ.lib``        ``a5bd0b9642ce``
``dpb_fast.lib``       ``c06ca8e4388e``
``dpb.v``              ``edf941f48488``
=====================  ==================  ==================

Before and after, from sign-off and the project's runs on R8 and R9:

====================================  ==============  ==============
Figure                                R8 (1.5)        R9 (1.6)
====================================  ==============  ==============
standard cells (um2)                  1,385,313       1,389,237
utilization                           62.8%           62.9%
placed cells                          96,337          96,496
setup, 130 MHz (ns)                   +0.775          +0.957
setup, 160 MHz (ns)                   +0.011          +0.087
hold (ns)                             +0.062          +0.053
SRAM pins' hold, fast corner (ns)     0.120           0.093
full-load power, sign-off (mW)        127.5 / 156.4   127.7 / 156.6
mean clock at registers, slow (ns)    2.099           2.326
mutants (all, control)                26/30, 16/20    26/30, 17/20
====================================  ==============  ==============

Release runs
------------

The release runs ``signoff run signoff/dpb.toml --release --out
build/release-dpb`` and the same for ``signoff/dpb_160.toml``, side by side on
R9's build from 05:26, took 44 minutes each and ended::

    PASS  faults       7 of 7 items passed, 765 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS dpb: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  faults       7 of 7 items passed, 746 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS dpb_160: 31 passed; not applicable: frozen, rebuilt, levels

In both, the mutant check caught 26 of 30 (mutant 5 set aside, one proved)
and 17 of 20 in control logic (two proved), with the survivors of the
sign-off runs. Release 1.6 is made from R9 on these four verdicts. CI passed
on ``411f429`` in a fresh clone with an empty HOME (18 minutes 8 seconds).

Not checked: a row that only a cut step made active (review row K3), and a
reset that falls in the cycle before a record write (K6). The cause of the
deeper clock tree was not found.
