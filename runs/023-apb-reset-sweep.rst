023: APB reset sweep and clean build R6
=======================================

The 160 MHz configuration of R5 failed one check, the mutant draw over all
modules (25 of 30 against 26). Its survivor, mutant 18, makes ``apb_rst_n``
clear the core's crossing flops at once instead of one ``clk`` edge after
``peer_up`` falls, so a request is carried out only from six ``clk`` edges
between its setup edge and the fall instead of three. At 6.25 ns every request
that the mutant loses lies within the last two ``apb_clk`` edges before the
fall, which the interface left open, so no resets run of the locked testbench
could catch it.

Cause and fix
-------------

The interface now gives the outcome in ``clk`` edges: exactly once from four
edges between the setup edge and the fall (three at zero delay, plus one for
the synchronizer), once or not at all below four, never with the fall before
the setup phase (Converter bank interface, Resets). A second testbench,
``tb/dpb_reset_sweep_tb.sv``, written from the interface alone, sweeps the fall
over 13 ``clk`` periods after the setup edge at several phases and checks each
write against that table. Both configurations run it as an extra bench
(``+seed=1``, ``+seed=2``). ``make reset-sweep`` runs it on both netlists at
both clocks and on a routed netlist with mutant 18 planted. No RTL, constraint
or layout script changed.

Draws on R5's build
-------------------

``signoff run signoff/dpb[_160].toml --only mutants,coverage,bench,gatesim``
on R5's build with commit ``e4cabcf``:

===============  ==========  ===========  ===========  ============
Configuration    All         All,         Control      Control,
                             ``dpb_tb``                ``dpb_tb``
                             alone                     alone
===============  ==========  ===========  ===========  ============
130 MHz          26/30       26/30        16/20        16/20
160 MHz          26/30       25/30        16/20        16/20
===============  ==========  ===========  ===========  ============

::

    18,all,caught,dpb_reset_sweep_tb.seed=2,"rtl/dpb_peer_reset.sv:35: ... u_core_peer_reset.crossing_rst_n"

Run alone from the sign-off's compiled benches with ``+signoff_mutant=18``,
the sweep failed with both seeds at both clocks, with loads lost at 0 to 5
edges and carried out from 6::

    6.25 ns, seed 1:  load with the fall at 29229.243 ns, 4 clk edges after the setup edge at 29208.913 ns: not carried out
    7.692 ns, seed 1: load with the fall at 32836.819 ns, 4 clk edges after the setup edge at 32808.913 ns: not carried out

The resets run of ``dpb_tb`` (seed 12) still passes with the mutant at
6.25 ns. The other survivors are the same in both configurations: 3, 12, 13
and 17 over all modules, 97, 98, 99 and 103 in control logic.

Clean build R6
--------------

R6 cloned the repository at commit ``7b622d3``, pointed ``build/`` at an empty
folder and ran ``make signoff THREADS=8``, in 122 minutes. Both configurations
ended in SIGNOFF PASS::

    [dpb_160] PASS  mutants      2 of 2 items passed, 1239 s
    [dpb_160]         note: all: 83.3% by the design's own bench alone, which is what binds at a release
    [dpb] SIGNOFF PASS dpb: 31 passed; not applicable: frozen, rebuilt, levels
    [dpb_160] SIGNOFF PASS dpb_160: 31 passed; not applicable: frozen, rebuilt, levels

The routed DEF is R5's, ``510552141183``, so four builds from empty folders
gave the same layout. The netlist, LEF view and Liberty views have R5's
checksums. The GDS (``a2953e2314d6``) differs from R5's only in the dates of
its library and structure records. With those left out, both GDS files give
the same digest.

=====================================  ============  ============  ============
Figure                                 R5, 160 MHz   R6, 130 MHz   R6, 160 MHz
=====================================  ============  ============  ============
setup slack, slow corner (ns)          0.116         0.700         0.116
hold slack, fast corner (ns)           0.033         0.033         0.033
power, full window, sign-off (mW)      161.2         131.4         161.2
mutants, all                           25/30         26/30         26/30
mutants, all, ``dpb_tb`` alone         25/30         26/30         25/30
mutants, control                       16/20         16/20         16/20
lines, branches (%)                    99.3, 98.5    99.3, 98.5    99.3, 98.5
checks passed                          30            31            31
verdict                                FAIL          PASS          PASS
=====================================  ============  ============  ============

The project's checks in R6 include ``make reset-sweep``: 16 runs on the
synthesized and routed netlists pass, and the planted bypass fails at both
clocks::

    reset sweep: planted-6.25-seed1-x: fails as it must, loads lost at edge counts 0,1,2,3,4,5
    reset sweep: PASS, 16 runs on 2 netlists, and the planted bypass fails at 2 periods

Release runs
------------

Both release runs were made on R6's build side by side
(``signoff run signoff/dpb[_160].toml --release``, 32 and 33 minutes, the
kit's extra DRC rules left out by the command at this size). At a release the
extra bench does not count, so the draw is judged by ``dpb_tb`` alone. Both
ended in SIGNOFF PASS::

    [dpb]     PASS  mutants      2 of 2 items passed, 1220 s
    [dpb]     SIGNOFF PASS dpb: 31 passed; not applicable: frozen, rebuilt, levels
    [dpb_160] PASS  mutants      2 of 2 items passed, 1214 s
    [dpb_160]         note: all: set aside by rule, without proof, and redrawn: 5, 13. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    [dpb_160]         note: survivor 18 (all): rtl/dpb_peer_reset.sv:35: ... u_core_peer_reset.crossing_rst_n
    [dpb_160] SIGNOFF PASS dpb_160: 31 passed; not applicable: frozen, rebuilt, levels

In the 160 MHz release run the command set mutant 13 aside by its rule for a
clock gate's test pin, which ``[[inserted]]`` holds at 0, and drew another in
its place, which ``dpb_tb`` caught. The draw over all modules by ``dpb_tb``
alone was then 26 of 30 (survivors 3, 12, 17 and 18, two set aside), and the
control draw 16 of 20. In every other run of this record, the 130 MHz release
run among them, mutant 13 stayed a survivor, as the command does when its
analysis does not finish. The 160 MHz release verdict therefore rests on that
analysis finishing, while mutant 18 still survives ``dpb_tb`` and is caught
only by the sweep.

Not run or not checked
----------------------

The sweep runs at zero delay, so a late synchronizer, for which the interface
allows its fourth edge, is not simulated. The sign-off gatesim check runs only
``dpb_tb``, so the sweep's netlist runs are the project's own, from X and from
one random start. CI passed on commit ``c722795`` in 908 s with the sweep in
its coverage, mutant and netlist runs.
