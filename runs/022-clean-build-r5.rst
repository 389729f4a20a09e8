022: clean build R5 of the 160 MHz grade
=========================================

Run R5 cloned the repository at commit ``f3f4864``, pointed ``build/`` at an
empty folder and ran ``make signoff THREADS=8``. It built the one layout from
the RTL at the 160 MHz grade's constraints, its hand-off views, the LEF
comparison with release 1.2's outline, the grade check and the project's own
checks (power at 130 and at 160 MHz among them), and then ran the two sign-off
configurations side by side, ``signoff/dpb.toml`` at 130 MHz and
``signoff/dpb_160.toml`` at 160 MHz, in 125 minutes in all.

Two earlier starts of R5 stopped in the project's own checks and were
discarded. The first stopped in the view check, because the stand-alone SDC
views came out without clocks once each grade's file sourced a shared body
(``flow/view_sdc.tcl`` now copies the body in). The second was stopped by hand
when the equivalence self-test could not plant its fault, because hold repair
now ends ``link_out_valid`` on a delay cell rather than a buffer
(``tools/equiv.sh`` now takes either).

The routed DEF has the checksum of the two builds of run 021,
``510552141183``, so three builds from empty folders (the working build,
clean1 and R5) gave the same layout. ``runs/signoff.csv`` holds both
configurations' figures, written by ``--record`` runs of their own on clean1,
and R5's ``record`` checks compared against them.

======================================  ============  ============  ============
Figure                                  R4 (1.2)      R5, 130 MHz   R5, 160 MHz
======================================  ============  ============  ============
period (ns)                             7.692         7.692         6.25
setup slack, slow corner (ns)           0.960         0.700         0.116
hold slack, fast corner (ns)            0.072         0.033         0.033
power, full window, sign-off (mW)       129.7         131.4         161.2
placed cells                            95,849        101,197       101,197
cell area (um2)                         1,389,861     1,440,145     1,440,145
utilization (%)                         62.9          64.0          64.0
mutants, all                            26/30         26/30         25/30
mutants, control                        16/20         16/20         16/20
checks passed                           32            31            30
verdict                                 PASS          PASS          FAIL, mutants
======================================  ============  ============  ============

The 130 MHz configuration ended in SIGNOFF PASS with 31 checks, the kit's
main and extra DRC rules among them (0 markers). Its release run on R5's build
(``signoff run signoff/dpb.toml --release``, 27 minutes, the extra DRC rules
left out by the command at this size) ended the same way::

    PASS  drc          3 of 3 items passed, 1182 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS dpb: 31 passed; not applicable: frozen, rebuilt, levels

No release run of the 160 MHz configuration was made, because its mutant draw
is open and the release bars allow nothing open. The 160 MHz configuration
passed every check but one and ended in SIGNOFF FAIL on the mutant draw::

    [dpb] SIGNOFF PASS dpb: 31 passed; not applicable: frozen, rebuilt, levels
    [dpb_160] FAIL  mutants      1 of 2 items passed, 1378 s
    [dpb_160]         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    [dpb_160]         note: survivor 18 (all): rtl/dpb_peer_reset.sv:35: g_lane[0].u_lane.u_buf_a.scan_mode stuck at 1 as the condition of 'scan_mode ? (own_pin_n && peer_pin_n) : crossing_live', in the logic of u_core_peer_reset.crossing_rst_n
    [dpb_160] SIGNOFF FAIL dpb_160 (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels

Both configurations drew the same 30 and 20 mutants from the same RTL. Mutant
18 is caught at 7.692 ns by the resets runs and survives at 6.25 ns, where the
core takes an APB request before the point from which the resets runs expect
it to be carried out (Verification, Mutants). It was run with seeds 12 to 85
of the resets run at 6.25 ns in the sign-off's compiled testbench, and none
caught it. The testbench is locked for the grade, so the draw is listed in
``signoff/pending`` and no release is named from R5. A run of the check alone
with that row in place (``signoff run signoff/dpb_160.toml --only mutants``,
commit ``444ef78``) drew the same mutants with the same survivors::

    OPEN  mutants      1 of 2 items passed, 282 s
    SIGNOFF PARTIAL dpb_160 (not signed off): 0 passed; open: mutants; ...

The interface promises that a request whose setup phase was sampled 3 or more
``apb_clk`` edges before ``apb_rst_n`` fell is carried out exactly once, and
leaves one sampled at the last two edges open. No seed from 12 to 85 showed the
mutant breaking that promise at 6.25 ns, so only one kind of attempt (74
landing points of the reset) was possible within the locked testbench, and
none caught it.

Other lines of the 160 MHz report::

    [dpb_160] PASS  slack        42 of 42 items passed, 366 s
    [dpb_160] PASS  clocks       16 of 16 items passed, 674 s
    [dpb_160] PASS  power        4 of 4 items passed, 1378 s
    [dpb_160] PASS  ir           2 of 2 items passed, 1529 s
    [dpb_160] PASS  gatesim      24 of 24 items passed, 1323 s
    [dpb_160] PASS  rtl          7 of 7 items passed, 1704 s
    [dpb_160] PASS  lvs          11 of 11 items passed, 1607 s
    [dpb_160] PASS  drc          3 of 3 items passed, 3904 s
    [dpb_160] PASS  faults       6 of 6 items passed, 432 s
    [dpb_160] PASS  record       23 of 23 items passed, 0 s

Checksums of R5's outputs (sha256, first 12 hex digits):

========================  ==============
File                      Checksum
========================  ==============
``6_final.def``           510552141183
``6_final.gds``           344c4ad93623
``6_final.v``             56b38033b12e
``views/dpb.lef``         cd0baa86e0e7
``views/dpb_slow.lib``    dfdda1850d9c
``views/dpb_typ.lib``     35d144538234
``views/dpb_fast.lib``    c8ca9c93303f
========================  ==============

The LEF view passed ``make lef-compare`` against the outline table, and the
same comparison against release 1.2's own LEF view (run 019) passed too. The
slow timing model gives ``clk`` a minimum period of 6.110 ns, where release
1.2's gave 6.797 ns, and its clock tree arcs give 1.969 to 2.296 ns at the
slow corner and 0.845 to 0.974 ns at the fast corner at an input transition of
0.1 ns (``flow/clock_insertion.py``).
