008: sign-off run S2 and power run P2
=====================================

The layout was built from commit ``186e5c0``, which adds a unit clock gate on
the solver link's input queue, and the sign-off command ran every check on it
in a snapshot of that commit, with ``--record`` (``runs/signoff.csv``). Power
run P2 measured the project's own power targets on the same layout.

================================  ===========  ===========
Figure                            S1           S2
================================  ===========  ===========
setup slack, slow corner (ns)     0.422        0.682
hold slack, fast corner (ns)      0.072        0.050
IR drop (%)                       0.57         0.59
power, full window (mW)           133.4        127.5
placed cells                      92,194       91,847
utilization (%)                   61.9         62.1
mutants, all                      23/30        25/30
mutants, control                  13/20        16/20
================================  ===========  ===========

Lines from the S2 report::

    PASS  slack        42 of 42 items passed, 175 s
    PASS  gatesim      24 of 24 items passed, 330 s
    PASS  ir           2 of 2 items passed, 552 s
    PASS  lvs          11 of 11 items passed, 724 s
    PASS  drc          3 of 3 items passed, 738 s
    FAIL  mutants      1 of 2 items passed, 208 s
            fail all: 83.333 % (at least 85), 25 of 30 caught
    FAIL  rtl          5 of 6 items passed, 870 s
            fail registers: 2240 of 8402 registers' next states differ from the RTL
    SIGNOFF FAIL dpb (not signed off): 27 passed; failed: mutants, rtl

The five mutants left in the draw over all modules change only a BIST
collar's write enable (which turns each March read into a write of the
expected value), the collars' clear while idle, the reset of a root clock-gate
enable register, a clock gate's test pin and the scan output gate in
functional mode. None of them reaches a port in functional mode.

The ``rtl`` failure names only lane pipeline registers without reset
(command, fetch and operand registers, the products and the write-back
address). The sequential proof of the same routed netlist against the RTL
(``make equiv``, run E2, exit 0) passes, and all twelve bench runs pass on the
synthesized and routed netlists (``gatesim``). The cause of the
register-by-register difference was not isolated. A trial run of the ``rtl`` check alone with these registers listed under
``[[retimed]]`` failed as well, on 816 registers and 160 SRAM inputs that they
feed (the buffers' addresses and write enables), which its random runs found
different::

    FAIL  rtl          4 of 6 items passed, 223 s
            fail registers: 816 of 6282 registers' next states differ from the RTL
            fail macros: 160 of 4268 macro inputs differ from the RTL

The listing was taken out again, and the check stays open in
``signoff/pending``. The next step is to compare one such register's next
state by hand in the synthesized netlist, starting from the lane's unit clock
gates.

Power run P2 (typical corner)::

    power: window     total mW   cells mW   clock mW   SRAMs mW   SRAMs on  annotated
    power: full        126.054    103.370     23.787     22.686      44.5%     100.0%
    power: fund         21.345     21.118      7.260      0.227       3.6%     100.0%
    power: idle          7.455      7.451      2.787      0.003       0.0%     100.0%
    power: PASS: idle/full standard-cell power 7.2%, limit 15%
    power: PASS: fund/full standard-cell power 20.4%, limit 25%
    power: PASS: fund/full SRAM power 8.0% (power 1.0%, time enabled 8.0%), limit 25%
    gating: PASS: 7614 of 8290 registers (91.8%) are behind a clock gate, target at least 90%

Against P1 (26.2%) the fundamental-only standard-cell power fell below its
limit, because the queue's 180 inferred leaf gates, whose enables followed the
link data, gave way to one gate that is closed while the queue is empty.

The project's own checks on this layout: the floorplan and scan check (8 of 8,
all seven planted faults caught), the scan shift through all eight chains of
1,035 and 1,036 flip-flops, the four-state check, and equivalence (E2) passed.

Static IR drop of S2 at the full window's power (typical corner, five
TopMetal1 pins a rail), from the sign-off command's ``ir`` logs::

    VDD  Worstcase IR drop: 6.45e-03 V   Percentage drop  : 0.54 %
    VSS  Worstcase IR drop: 7.10e-03 V   Percentage drop  : 0.59 %

The limit is 1.6% at the full-load power. IR drop in the fundamental-only and
idle windows was not run; at their lower power it can only be smaller.
