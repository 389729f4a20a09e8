015: clean build R3 and release 1.1
===================================

The mutant draw over all modules had stayed at 25 of 30 against 26 through
runs S2, S3, R1 and R2. Two of its survivors were the BIST collars' SRAM write
enables, inverted or stuck, which turn each March read into a write-through of
the expected value. A fault-free SRAM model cannot tell that apart, and no run
made BIST fail, so the compare path of the collars was never seen at work.

Since R2 the testbench plants SRAM defects in the bist run through the SRAM
macros' own simulation model (``tb/dpb_sram_models.sv``, the kit's
behavioural core with flipped and stuck bits that ``+sram_defects=1`` and the
seed select), so that a BIST fails with a known ``BIST_RESULT`` while the
testbench stays at the ports. A first version bound a defect module into the
kit's core from the testbench, and the sign-off ``design`` check refused it
("the bench reaches inside the design"), so the defects moved into the model.
The resets run now also cuts a BIST with each reset alone, for which the SRAM
wrappers' ``A_BIST_EN`` assertion skips a change between clock edges
(assertion code only, checked by ``make sram-rule``). The fault patches and
the four-state check's expected output moved to ``tests/cases``.

Run R3 cloned the repository at commit ``9bb5365``, pointed ``build/`` at an
empty folder and ran ``make signoff THREADS=8``: the flow, the hand-off views
and their check, the project's own checks and the whole sign-off, in 78
minutes. The routed DEF has R1's and R2's checksum (``81d2312bf8c8``), as the
RTL's function did not change. The release run then ran
``signoff run signoff/dpb.toml --release --record`` on R3's build.

=====================================  ===========  ===========
Figure                                 R2           R3
=====================================  ===========  ===========
setup slack, slow corner (ns)          0.796        0.796
hold slack, fast corner (ns)           0.111        0.111
IR drop at full load (%)               0.55         0.55
power, full window (mW)                129.1        129.1
placed cells                           94,855       94,855
DRC markers (main and extra rules)     0            0
mutants, all                           25/30        26/30
mutants, control                       16/20        17/20
line coverage (%)                      99.1         99.3
branch coverage (%)                    97.7         98.5
checks passed                          30           31
verdict                                OPEN         PASS
=====================================  ===========  ===========

Lines from R3's report (``make signoff``)::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 140 s
    PASS  coverage     3 of 3 items passed, 237 s
    PASS  mutants      2 of 2 items passed, 655 s
            all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
            control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
    PASS  gatesim      24 of 24 items passed, 690 s
    PASS  power        4 of 4 items passed, 746 s
    PASS  lvs          11 of 11 items passed, 1055 s
    PASS  rtl          7 of 7 items passed, 1122 s
    PASS  drc          3 of 3 items passed, 2887 s
    PASS  faults       3 of 3 items passed, 238 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS dpb: 31 passed; not applicable: frozen, rebuilt, levels

The surviving mutants (3, 12, 13 and 17 of the draw over all modules, 98, 99
and 103 of the control draw) change nothing that a port shows in functional
operation; ``doc/verification.rst`` (Mutants) gives the reason for each.

The project's own checks all passed in R3: the view check (76 items and its
planted faults), the routed layout gate (no router marker, no unrouted net),
the floorplan and scan check, scan shift through all eight chains, the SRAM
wrappers' rule, the four-state check, 91.3% of registers behind clock gates,
the power targets and the power and drop of every mode and corner (the same
figures as run P5), the clock tree figures and the sequential equivalence of
the routed netlist with the RTL.

The release run took 21 minutes on R3's build and passed every bar::

    PASS  mutants      2 of 2 items passed, 321 s
    PASS  gatesim      24 of 24 items passed, 562 s
    PASS  lvs          11 of 11 items passed, 834 s
    PASS  drc          3 of 3 items passed, 863 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  rtl          7 of 7 items passed, 979 s
    PASS  faults       3 of 3 items passed, 245 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS dpb: 31 passed; not applicable: frozen, rebuilt, levels

The sign-off command leaves the kit's extra DRC rules out of a release of this
size. R3's own sign-off run on the same GDS ran them (862 rules, no marker).

The command refuses ``--record`` together with ``--release``, so the figures
were recorded in a run of their own on R3's build first (``--only`` with the
bench, size, placement, routing, parasitics, slack, exceptions, constrained
and power checks, and ``--record``). It wrote the same values that
``runs/signoff.csv`` already held, so the file did not change, and the release
run's ``record`` check compared against it.

Not run for this release: the density rules (the chip adds fill, see
``runs/014-density-without-fill.rst``). CI (``.ci/run``) passed on commit
``dce6209``, whose tree differs from ``9bb5365`` in documents only, in a fresh
clone with an empty HOME, in 8 minutes 54 seconds.
