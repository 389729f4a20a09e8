025: Clean build R7 and release 1.4, with the renewed lock
==========================================================

The locked testbench now equals the project's, with the APB reset sweep inside
``dpb_tb`` (``tb/dpb_tests.sv`` as of commit ``22cbac5``). Commit ``0060977``
puts the ``lock`` check back into ``make bench`` and ``make bench-160`` and the
early run back into ``make ci``. No RTL, constraint or layout script changed
after R6, so R6's layout was expected again.

Clean build R7
--------------

R7 cloned the repository at commit ``0060977``, pointed ``build/`` at an empty
folder and ran ``make signoff THREADS=8``, from 06:12 to 07:56 (104 minutes).
The flow, the hand-off views, the project's checks and then both sign-off
configurations side by side ran in it. Both configurations ended in SIGNOFF
PASS with every check run (excerpt of the make log)::

    [dpb_160] PASS  lock         2 of 2 items passed, 0 s
    [dpb] PASS  lock         2 of 2 items passed, 0 s
    [dpb] PASS  bench        16 of 16 items passed, 144 s
    [dpb_160] PASS  bench        16 of 16 items passed, 155 s
    [dpb] PASS  mutants      2 of 2 items passed, 1093 s
    [dpb]         note: all: set aside by rule, without proof, and redrawn: 5. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    [dpb_160] PASS  mutants      2 of 2 items passed, 1213 s
    [dpb_160]         note: all: set aside by rule, without proof, and redrawn: 5, 13. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    [dpb] PASS  record       23 of 23 items passed, 0 s
    [dpb] SIGNOFF PASS dpb: 31 passed; not applicable: frozen, rebuilt, levels
    [dpb_160] PASS  record       23 of 23 items passed, 0 s
    [dpb_160] SIGNOFF PASS dpb_160: 31 passed; not applicable: frozen, rebuilt, levels

The 31 checks are the same in both configurations; ``frozen``, ``rebuilt`` and
``levels`` have nothing to judge (nothing frozen, no rebuilt view, no hardened
block among the macros).

Layout and hand-off views
-------------------------

The routed DEF is R6's, ``510552141183``, so five builds from empty folders
gave the same layout. All hand-off views but the GDS have R6's checksums
(sha256, first 12 hex digits):

==========================  ================
View                        R7 (and R6)
==========================  ================
``6_final.def``             ``510552141183``
``dpb.lef``                 ``cd0baa86e0e7``
``dpb.v``                   ``56b38033b12e``
``dpb_pg.v``                ``681d8cd8ae57``
``dpb_slow.lib``            ``dfdda1850d9c``
``dpb_typ.lib``             ``35d144538234``
``dpb_fast.lib``            ``c8ca9c93303f``
``dpb_slow.spef``           ``7389d62b65d8``
``dpb_fast.spef``           ``55bde198d834``
``dpb_func.sdc``            ``5be9d16a1cd9``
``dpb_shift.sdc``           ``3df228021972``
``dpb.gds``                 ``02051a3ac08d`` (R6: ``a2953e2314d6``)
==========================  ================

The GDS files differ only in the dates of their library and structure
records: with those records left out, both give the digest ``ba14895678ad``.
The views' read-back check (``make views``) passed, 76 items with its planted
faults, and ``make lef-compare`` passed against release 1.2's outline table.

Figures
-------

Both configurations gave R6's figures, and the ``record`` check passed with
23 of 23 items in each, so the figures stayed within the record's bounds and
no ``--record`` run was made; ``runs/signoff.csv`` is unchanged.

=====================================  ============  ============
Figure (R7 sign-off runs)              130 MHz       160 MHz
=====================================  ============  ============
setup slack, slow corner (ns)          0.700         0.116
hold slack, fast corner (ns)           0.033         0.033
power, full window, sign-off (mW)      131.4         161.2
synthesized cells                      82,252        82,252
mutants, all                           26/30         27/30
mutants, control                       16/20         16/20
bench                                  16/16         16/16
checks passed                          31            31
verdict                                PASS          PASS
=====================================  ============  ============

The project's checks in R7 passed: flow gate, floorplan check (9 items and its
planted faults), scan shift with the SRAM hold, and the hold's planted fault
failing as it must, the APB reset sweep (16 runs on 2 netlists, the planted
bypass failing at both periods), the SRAM rule bench, the four-state check,
gating (91.0%), the power modes at both clocks (full load 129.85 mW at
130 MHz), the clock report, equivalence and the grade check.

Release runs
------------

Both release runs were made on R7's build side by side, each with its own
``--out`` (``signoff run signoff/dpb[_160].toml --release --out
build/release-dpb[_160]``, 25 and 29 minutes; the command left the kit's
extra DRC rules out at this size). Both ended in SIGNOFF PASS::

    [dpb]     PASS  mutants      2 of 2 items passed, 1088 s
    [dpb]             note: all: set aside by rule, without proof, and redrawn: 5, 13. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    [dpb]     SIGNOFF PASS dpb: 31 passed; not applicable: frozen, rebuilt, levels
    [dpb_160] PASS  mutants      2 of 2 items passed, 1113 s
    [dpb_160]         note: all: set aside by rule, without proof, and redrawn: 5, 13. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    [dpb_160] SIGNOFF PASS dpb_160: 31 passed; not applicable: frozen, rebuilt, levels

At a release only ``dpb_tb`` counts, and there is no other bench any more. The
two release draws are the same at both clocks:

* over all modules, 27 of 30 caught (90%): mutants 5 and 13 set aside and
  redrawn (their replacements, 30 and 31, caught by the link run, seed 7), and
  survivors 3, 12 and 17;
* in control logic, 16 of 20 caught (80%): survivors 97, 98, 99 and 103, and
  mutant 104 proved equivalent and redrawn.

The release bar is the command's verdict, and both runs give SIGNOFF PASS,
so **release 1.4 is made from R7** (commit ``0060977``). The command sets a
mutant aside, without proof, only when it changes nothing but a RAM's pins
while the RAM is idle, unused reads, the order of words or scan mode, and
``dpb_tb`` may not reach inside the design, so no run of it can see such a
mutant. Mutant 5 changes coefficient SRAM 1's address pins only while the
SRAM is disabled (simulated below), and mutant 13 shows only when its clock
gate's test pin rises, which is held at 0 outside scan shift. R7's 130 MHz
sign-off run caught 26 of 30 with mutant 13 a survivor, so release 1.4's
verdict does not rest on the set-aside of mutant 13, and release 1.3's
caveat, whose 160 MHz release verdict did, is closed.

The survivors over all modules, read from the RTL:

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - The test that would catch it
   * - 3: ``if (start)`` inverted for ``bist_clear`` (``dpb_bist.sv`` line 101)
     - ``bist_clear`` is 1 in every idle cycle of the BIST controller instead
       of only from the start to the end of PREPARE. It clears the collars'
       failure flags, which the controller copies into its result only at the
       end of a run, and opens the collars' clock gates.
     - None at the ports was found: the result register is not cleared, and
       only the collars' idle clock activity changes. A check of the collars'
       clock enable in idle cycles inside the testbench would catch it.
   * - 5: ``g_sram[1].addr[5]`` stuck at 1 in the hold of the address register
       (``dpb_coef_store.sv`` line 111)
     - By the command's note, only coefficient SRAM 1's address pins in cycles
       in which its enable is 0. Every access loads the whole address.
     - None at the ports: the SRAM ignores its address while disabled. A check
       that an SRAM's address pins hold while it is disabled would catch it.
   * - 12: ``u_clock_root.coef_enable`` never reset (``dpb_clock_root.sv``
       line 21)
     - The coefficient store's root gate enable keeps its value after
       ``rst_n`` falls until the next ``clk`` edge, at which it takes the
       request, which is 0 in reset. The store's registers are in reset then.
     - None at the ports was found. A four-state check of the gate enable at
       the fall of ``rst_n`` would catch it.
   * - 13: lane 2's MAC clock gate test pin inverted (``dpb_clock_gate.sv``
       line 10)
     - In functional mode the gate is always open, which no run of
       ``dpb_tb`` sees. In scan shift it closes with the MAC enable.
     - The scan shift check on a stitched netlist with the mutant; the RTL has
       no chains.
   * - 17: ``scan_mode`` stuck at 1 at the ``scan_out`` gate of chain 7
       (``dpb_scan_out.sv`` line 14)
     - The RTL ties every chain end to 0, so the gate's output is 0 either way.
     - ``dpb_tb``'s check that ``scan_out`` is 0 in functional mode, run on a
       stitched netlist with the mutant.

So no test of ``dpb_tb`` at the RTL's ports is known that would catch any of
the five. Survivors 3, 12 and 17 stay as weaknesses of the testbench, as do
97, 98, 99 and 103 in control logic. These are readings of the RTL; only
mutant 5 was also simulated, as follows.

Mutant 5, simulated
-------------------

Run from the 130 MHz sign-off's compiled mutant bench with
``+signoff_mutant=5``, all 12 ``dpb_tb`` runs passed at both 7.692 and
6.25 ns (24 runs). Two hand-made copies of the RTL, built with ``tb/bench.f``
and run with the same arguments, give the two readings of the mutant:

* SRAM 1's address bit 5 set to 1 in the address register's hold, in cycles
  without a read or write: all 24 runs pass, as with the mutant;
* the same bit forced to 1 in the read address: 22 of 24 runs fail (only the
  registers run passes at both clocks), for example "BENCH FAIL: cycle 4533:
  current 008 is re 10506 im 28084, expected re -28960 im -33911" (link run,
  7.692 ns).

So ``dpb_tb`` catches the fault in the read address, and the mutant behaves
as the change in the hold does. The copies were run in a scratch folder and
are not in the repository.

Utilization against the narrowed floorplan check
------------------------------------------------

The floorplan check held utilization within 5 points of the specification's
62%, which let R7's 64.0% pass. Its default tolerance is now 0.5 points, its
self-test plants 62.6% and 61.4%, which must fail, and 62.4%, which must pass,
and it reads ``signoff/pending``, where a row keyed by one of its checks' names
lets that check fail without failing the run, and a listed check that passes
fails. Run on R7's routed DEF without the row, it fails (``python3
tests/floorplan_check.py build/dpb/6_final.def --self-test``, exit 1)::

    floorplan check: utilization
      utilization 64.0% (2.972 of 4.642 mm2), target 62% within 0.5 points
      FAIL utilization 64.0% is not within 0.5 points of 62%
    floorplan check: self-test: cells placed to 62.6% of the core (utilization 62.60%): caught by utilization, utilization 62.6% is not within 0.5 points of 62%
    floorplan check: self-test: cells placed to 61.4% of the core (utilization 61.40%): caught by utilization, utilization 61.4% is not within 0.5 points of 62%
    floorplan check: self-test: cells placed to 62.4% of the core (utilization 62.40%): passed by utilization as it should
    floorplan check: 8 passed, 0 open, 1 failed

Utilization is therefore not met, 2 points over, because the 160 MHz grade's
repair and clock tree grew the cells inside release 1.2's outline (run 021).
It stands in ``signoff/pending`` under the key ``utilization``, which the
sign-off command leaves to the project, and with that row the check passes
with the item open (exit 0)::

    floorplan check: utilization is open in signoff/pending: 64.0% of the core against the specification's 62%: ...
    floorplan check: 8 passed, 1 open, 0 failed

Not run or not checked
----------------------

No proof was made that mutants 3, 5, 12, 13 and 17 change no output; the
command's own proof did not decide them. The readings above were not
simulated except for mutant 5. The kit's extra DRC rules were not run by the
release runs (left out by the command above 10,000 cells); R7's sign-off runs
ran them (``drc`` 3 of 3).
