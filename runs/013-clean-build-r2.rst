013: clean build R2 with the extra DRC rules and the new reset checks
=====================================================================

Run R2 cloned the repository at commit ``d5bec68``, pointed ``build/`` at an
empty folder and ran ``make signoff THREADS=8``: the flow, the hand-off views
and their check, the project's own checks and the whole sign-off, in 79
minutes. Since R1 the commits changed the testbench and its model (the resets
run no longer rewrites coefficients after a core reset, and the model loses
only what the interface lets a core reset lose), the power scripts (full load
at the slow and fast corners) and the sign-off configuration (the kit's extra
DRC rules), and none of the flow's inputs. The routed DEF has the same checksum
as R1's (``81d2312bf8c8``), so the layout repeats exactly at eight threads.

=====================================  ===========  ===========
Figure                                 R1           R2
=====================================  ===========  ===========
setup slack, slow corner (ns)          0.796        0.796
hold slack, fast corner (ns)           0.111        0.111
IR drop at full load (%)               0.55         0.55
power, full window (mW)                129.1        129.1
placed cells                           94,855       94,855
die (mm2)                              4.777        4.777
DRC rules                              main         main and extra
DRC markers                            0            0
mutants, all                           25/30        25/30
mutants, control                       16/20        16/20
checks passed                          30           30
=====================================  ===========  ===========

Lines from R2's report::

    PASS  bench        16 of 16 items passed, 120 s
    PASS  coverage     3 of 3 items passed, 218 s
    OPEN  mutants      1 of 2 items passed, 449 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  gatesim      24 of 24 items passed, 646 s
    PASS  lvs          11 of 11 items passed, 942 s
    PASS  rtl          7 of 7 items passed, 1025 s
    PASS  drc          3 of 3 items passed, 3057 s
    PASS  faults       3 of 3 items passed, 264 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF OPEN dpb (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, levels

R2 ran without ``--record``, and the ``record`` check found its figures equal
to those that run S3 recorded in ``runs/signoff.csv``.
The project's own checks all passed: the view check (76 items and its planted
faults), the routed layout gate (no router marker, no unrouted net), the
floorplan and scan check, scan shift through all eight chains, the four-state
check, 91.3% of registers behind clock gates, the power targets and the power
and drop of every mode and corner (the same figures as run P5), the clock tree
figures and the sequential equivalence of the routed netlist with the RTL.

The release run was not repeated on R2's build. The layout is R1's, and the
release bars would fail on the same open item, the mutant draw. CI
(``.ci/run``) passed on commit ``d5bec68`` in a fresh clone with an empty
HOME, in 8 minutes 41 seconds.

After R2
--------

Two testbench changes followed R2: every asynchronous reset now gets a falling
edge at 1 ns, with ``scan_mode`` high until 2 ns so that the reset
synchronizers pass the edge on, and the releases come 1 ns later, so that
``rst_n`` stays low for at least 80 ns. Neither touches the RTL, the flow or
the layout. The checks that read the testbench were run again on commit
``1095580`` (whose testbench is the final one) with R2's netlists, in 12
minutes::

    PASS  bench        16 of 16 items passed, 71 s
    PASS  coverage     3 of 3 items passed, 77 s
            lines 99.112 % (893 of 901), branches 98.246 % (336 of 342)
    OPEN  mutants      1 of 2 items passed, 293 s
            fail all: 83.333 % (at least 85), 25 of 30 caught
    PASS  gatesim      24 of 24 items passed, 387 s
    PASS  faults       3 of 3 items passed, 314 s

Branch coverage rose from 97.661% to 98.246%, because the ``scan_mode`` arms
of the two reset bypasses are now reached. The workload's windows and step
length printed by the RTL runs are unchanged. The other checks of R2 do not
read the testbench and were not run again.
