011: sign-off run S3, the clean build R1 and the release run
=============================================================

Sign-off run S3 judged the layout of commit ``ad6f9e3`` in a snapshot of that
commit, with ``--record`` (``runs/signoff.csv``). Run R1 then cloned the
repository at commit ``dd7c96d``, which adds only the recorded figures and
documents, pointed ``build/`` at an empty folder and ran ``make signoff
THREADS=8``: the flow, the hand-off views and their check, the project's own
checks and the whole sign-off, in 42 minutes. The release run then ran
``signoff run signoff/dpb.toml --release`` on R1's build.

=====================================  ===========  ===========  ===========
Figure                                 S2           S3           R1
=====================================  ===========  ===========  ===========
setup slack, slow corner (ns)          0.682        0.796        0.796
hold slack, fast corner (ns)           0.050        0.111        0.111
IR drop at full load (%)               0.59         0.55         0.55
power, full window (mW)                127.5        129.1        129.1
placed cells                           91,847       94,855       94,855
utilization (%)                        62.1         62.5         62.5
die (mm2)                              4.757        4.777        4.777
mutants, all                           25/30        25/30        25/30
mutants, control                       16/20        16/20        16/20
checks passed                          27           29           30
=====================================  ===========  ===========  ===========

S3 left ``record`` out, since it wrote the figures, and R1 compared with them
and passed, so the build repeats exactly at eight threads. ``rtl``, which
failed in S2, passes since run 009, and the three planted review faults are
caught (``faults``). Lines from R1's report::

    PASS  slack        42 of 42 items passed, 149 s
    OPEN  mutants      1 of 2 items passed, 500 s
    PASS  gatesim      24 of 24 items passed, 558 s
    PASS  ir           2 of 2 items passed, 622 s
    PASS  lvs          11 of 11 items passed, 778 s
    PASS  drc          3 of 3 items passed, 819 s
    PASS  rtl          7 of 7 items passed, 937 s
    PASS  faults       3 of 3 items passed, 249 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF OPEN dpb (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, levels

The release run, on the same build, failed on the one open item, as it must
while ``signoff/pending`` holds a row::

    FAIL  mutants      1 of 2 items passed, 590 s
            fail all: 83.333 % (at least 85), 25 of 30 caught
    SIGNOFF FAIL dpb (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels

The project's own checks in R1 all passed: the view check (76 items and three
planted faults), the routed layout gate, the floorplan and scan check, scan
shift through all eight chains (1,044 and 1,045 flip-flops), the four-state
check, 91.3% of registers behind clock gates, the power targets and the
per-mode power and drop of run P4, the clock tree figures and the sequential
equivalence of the routed netlist with the RTL.

The mutant draw over all modules stays one short of its bar, with the same
five survivors as in S2. Three attempts were made on it:

1. A monitor in the testbench checks in every cycle of every run that
   ``scan_out`` reads 0 while ``scan_mode`` is 0. It cannot catch the scan
   output gate's mutant on the RTL, whose chain ends are tied to 0 before scan
   insertion, so that mutant changes no output at all.
2. The ``bist`` run fills every SRAM with nonzero words through the loader,
   and checks ``STATUS`` during and after BIST, ``BIST_RESULT``, and that
   every word and received flag reads as cleared after BIST. The collar
   write-enable mutant still leaves every word at 0 after a complete BIST, and
   shows only after a core reset in mid-BIST, whose result the specification
   leaves undefined.
3. A mutant run alone with ``patience = 12`` (in place of 3), to let the
   check's proofs of the survivors that change no output finish. The result
   was the same 25 of 30, so the proofs' time is not scaled by that setting.

The row in ``signoff/pending`` gives each survivor's class and starts with
'tool:', because three of them are in classes that the check's own rules
replace or set aside but its analysis did not finish at this size.
