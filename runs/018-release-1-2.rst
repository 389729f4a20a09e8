018: clean build R4 and release 1.2
===================================

Run R4 cloned the repository at commit ``45733b7``, pointed ``build/`` at an
empty folder and ran ``make signoff THREADS=8``. It built the base from the
RTL, made the change ``sram_scan_hold`` on the base's routed database, built
the hand-off views of both layouts, ran the project's own checks on both
(``make checks`` and ``make eco-checks``) and both proofs of the change, and
then ran the two sign-off configurations side by side, in 106 minutes in all.
Both ended in SIGNOFF PASS. The release runs (``--release``, each with its own
output folder) then ran on R4's build.

The routed DEFs have the checksums of the first clean build of run record
017: ``fc67034fffb3`` for the base and ``9403560c0b6f`` for the change.
``runs/signoff.csv`` holds both configurations' main figures, written by
``--record`` runs of their own on a build with the same two DEFs, and R4's
``record`` checks passed against them (23 of 23 items each).

=====================================  ===========  ===========  ===========
Figure                                 R3 (1.1)     R4 base      R4 release
=====================================  ===========  ===========  ===========
setup slack, slow corner (ns)          0.796        0.959        0.960
hold slack, fast corner (ns)           0.111        0.072        0.072
power, full window, sign-off (mW)      129.1        129.7        129.7
IR drop at full load (%)               0.55         0.56         0.56
placed cells                           94,855       95,849       95,849
cell area (um2)                        1,367,750    1,389,861    1,389,861
utilization (%)                        62.5         62.9         62.9
scan shift power, P4/P6/P7 (mW)        57.9         58.0         40.3
DRC markers (main and extra rules)     0            0            0
mutants, all                           26/30        26/30        26/30
mutants, control                       17/20        17/20        16/20
line, branch coverage (%)              99.3, 98.5   99.3, 98.5   99.3, 98.5
checks passed                          31           31           32
verdict                                PASS         PASS         PASS
=====================================  ===========  ===========  ===========

The spare cells cost 1.6% of cell area and 0.4 points of utilization. Setup
slack rose by 0.16 ns and hold slack fell by 0.04 ns, within the spread
between placements. Sign-off power rose by 0.5%. The change moved no figure
of the base beyond 0.1%, because it adds no cell and its gates are transparent
with ``scan_mode`` at 0. The change's control draw caught 16 of 20 mutants,
one fewer than the base's, because the proof that mutant 97 changes no output
did not end in that run (see Verification, Mutants).

Lines from R4's report of the change (``[dpb_sram_scan_hold]``)::

    PASS  frozen       7 of 7 items passed, 716 s
            base_layers: 0 changes; placement: 0 changes; clock_tree: 0 changes;
            pins: 0 changes; pin_order: 0 changes; outline: 0 changes; ports: 0 changes
    PASS  goals        7 of 7 items passed, 0 s
            cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0);
            nets_rerouted 151 (at most 300)
    PASS  equiv        6 of 6 items passed, 288 s
    PASS  mutants      2 of 2 items passed, 962 s
            all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
            control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
    PASS  gatesim      24 of 24 items passed, 961 s
    PASS  drc          3 of 3 items passed, 3467 s
    PASS  lvs          11 of 11 items passed, 1322 s
    PASS  faults       3 of 3 items passed, 159 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS dpb_sram_scan_hold: 32 passed; not applicable: rebuilt, levels

and of the base (``[dpb]``)::

    PASS  mutants      2 of 2 items passed, 1115 s
            all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
            control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
    PASS  drc          3 of 3 items passed, 3267 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS dpb: 31 passed; not applicable: frozen, rebuilt, levels

The frozen and goals lines are shortened from the report's items; the rest
are as printed.

Release runs on R4's build:

.. code-block:: text

   signoff run signoff/dpb.toml --release
   PASS  drc          3 of 3 items passed, 1359 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dpb: 31 passed; not applicable: frozen, rebuilt, levels

   signoff run signoff/dpb_sram_scan_hold.toml --release
   PASS  frozen       7 of 7 items passed, 706 s
   PASS  drc          3 of 3 items passed, 1361 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dpb_sram_scan_hold: 32 passed; not applicable: rebuilt, levels

Release 1.1 still builds from its tag: a fresh clone of ``v1.1`` with an empty
build folder gave release 1.1's routed DEF (checksum ``81d2312bf8c8``).

The release runs leave the kit's extra DRC rules out at this size, as the
command does for every release of over 10,000 cells; R4's sign-off runs ran
them on the same GDS files, 862 rules with no marker.

The project's own checks in R4 passed on both layouts: the layout gate, the
floorplan and scan check (spares: 1,740 cells, 1.82%, farthest free point
226 um), the scan shift through all eight chains, the four-state check, the
gating count (91.0%), the power windows (runs P6 and P7), the clock report,
the view check and the proof of each routed netlist against its RTL. The SRAM
wrappers' rule check ran on the release wrappers only. The base's routed
netlist was proved to differ from the patched RTL (``make eco-equiv-base``).
