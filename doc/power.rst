Converter bank power
====================

The bank saves power in two ways. Clock gates cut the clock of every unit that has nothing to
do, in a hierarchy that starts at three root gates beside the clock root, and the SRAMs are
enabled only in the cycles that read or write them. Four targets measure how well this works:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - Standard-cell power while idle
     - 15% of full load
   * - Standard-cell power with only the fundamental enabled
     - 25% of full load
   * - SRAM power with only the fundamental enabled
     - 25% of full load
   * - Flip-flops and latches behind at least one clock gate
     - 90%

Full-load power itself, and the static IR drop at that power, are measured by the sign-off
command. This page describes the scripts in ``power/`` that measure the four targets above on
the routed design, how to run them and what they gave. The same scripts give the power of each
mode, scan shift included, and the static IR drop at that power.

Running the checks
------------------

Both checks work on the final layout of a build folder (``build/dpb`` unless you give
``BUILD_DIR``), and make builds that layout first where it is out of date. The one layout is
signed off at both speed grades, so the power is measured at each grade's clock, with that
grade's design description and constraints, in a folder of its own:

.. list-table::
   :header-rows: 1

   * - Target
     - Design description and constraints
     - Writes under ``build/dpb/``
   * - ``make gating``
     - none (netlist only)
     - ``power/gating.rpt``, the fan-out of every gate at the top of a clock
   * - ``make power-modes-130``
     - ``design.json``, ``constraints/dpb.func.sdc``, ``constraints/dpb.shift.sdc``
     - ``power-130/``
   * - ``make power-modes-160``
     - ``design_160.json``, ``constraints/dpb_160.func.sdc``, ``constraints/dpb_160.shift.sdc``
     - ``power-160/``

``make power-modes`` (or ``make power-windows``) runs both grades, and ``make checks`` judges
the targets at both. Each grade takes about 21 minutes on three threads, and the two can run
side by side. A grade's folder holds ``power_MODE.rpt``, ``power_MODE_srams.rpt``,
``power_MODE_instances.rpt``, ``MODE.annotation`` and ``ir/MODE_VDD.rpt``, ``ir/MODE_VSS.rpt``
for each mode, and ``ir/taps.csv``, ``summary.txt``, ``modes.csv``, ``modes.txt`` and
``run.txt``. Pass a grade's files to ``power/run_windows.sh`` in its environment, as these
targets do, and never as make variables, because the flow's stage keys read ``FUNC_SDC`` and
``SHIFT_SDC`` and make would then build the layout again.

Each prints a PASS or FAIL line for every target, and exits with an error on a miss or on any
step that could not run. A missing file, a report that cannot be read, a workload that does not
pass on the netlist, or activity for fewer than 95% of the pins is a failure and never a pass.
The power script also fails before it simulates when the core period of the design description
(its first clock) differs from ``core_period`` in the functional constraints, which it does with
the 130 MHz description and the 160 MHz constraints::

    power windows: FAIL: design.json clocks the core at 7.692 ns but constraints/dpb_160.func.sdc at 6.25 ns

``run.txt`` names the commit, the design description, its core period and the constraints, and
the checksums of the netlist and DEF, that a run measured.

Workload windows
----------------

The testbench's workload run (``+test=workload``) loads two converter types, runs full-load steps
with every harmonic enabled, then steps with only the fundamental enabled, and then leaves the
bank idle for half a step. It prints the bounds of three windows as figures:

.. list-table::
   :header-rows: 1

   * - Window
     - Figures
     - Covers
   * - ``full``
     - ``full_start_ns``, ``full_end_ns``
     - full-load steps after the first
   * - ``fund``
     - ``fund_start_ns``, ``fund_end_ns``
     - fundamental-only steps after the first
   * - ``idle``
     - ``idle_start_ns``, ``idle_end_ns``
     - half a step with no strobe after the last step

The first step of each kind is left out. The full window is the one that the sign-off command
uses.

Activity
--------

``power/run_windows.sh`` simulates the testbench of the grade's design description around the
routed netlist ``6_final.v``, with the fill cells taken out, at the period of the description's
first clock. The standard cells are modelled from the typical
Liberty, except the clock gate ``sg13g2_slgcp_1``, whose Liberty is a state table and which
``power/clock_gate.v`` models. The SRAMs use the kit's behavioural models. Every register
starts at zero, and the reset then acts as in the testbench. The simulator is the one that
``VERILATE_CMD`` names, and ``tools/README.rst`` says which it is.

The workload runs twice. The first run gives the window bounds and must end in ``BENCH PASS``.
The second run, in ``power/power_main.cpp``, traces every net and cell pin under ``dut`` in
each window and must print the same figures as the first. A SAIF trace opened in mid-run counts
the time before it as low and one toggle for every bit that is high when it opens. The harness
therefore opens a second trace, a probe, at the same step and closes it at once, and
``power/saif_window.py`` subtracts the probe's toggles and the time before the window from the
trace. The result is one SAIF file for each window.

Power
-----

``power/windows.tcl`` reads the snapshot of ``6_final.def`` in OpenROAD with the typical
Liberty of the cells and SRAMs (1.2 V, 25 C), reads the functional constraints with propagated
clocks, extracts the wires with the kit's ``IHP_rcx_patterns.rules``, and then, for each window,
reads its SAIF file and writes ``report_power`` for the whole block, for the SRAMs and for every
instance. Clock pins take their activity from the trace like every other pin, so a gated clock
that stops draws no clock power.

``power/check_power.py`` takes standard-cell power as the sum of the sequential, combinational
and clock groups, and SRAM power as the sum of the 21 SRAM instances, which must equal the
macro group to within 1%. It also refuses a window in which the trace gives the activity of
fewer than 95% of the pins.

Power from a SAIF file treats the SRAM enables ``A_MEN``, ``A_REN`` and ``A_WEN`` as
independent signals, which understates an SRAM that is enabled in few cycles. The SRAM target is
therefore judged on the larger of two ratios: the ratio of SRAM power, and the ratio of the mean
share of time for which ``A_MEN`` is high.

Clock gating
------------

``power/gating.py`` reads the final netlist and the typical Liberty, and walks back from the
clock pin of every flip-flop and latch through buffers, inverters and clock gates to ``clk`` or
``apb_clk``. A register counts as gated when at least one clock gate lies on that path. The check
also fails when a gate named by ``ROOT_GATES`` does not take its clock straight from a clock
port, or when a register is clocked from anything but ``clk`` and ``apb_clk``.

How the checks were seen to fail
--------------------------------

Every run of the checks also feeds them a bad input, which must fail:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Outcome
   * - Gating
     - the final netlist with every ``sg13g2_slgcp_1`` replaced by a buffer from ``CLK`` to
       ``GCLK`` (``bypassed.v``)
     - FAIL, 0 of 8,288 registers behind a gate, and no root gate found
   * - Annotation
     - the full window's SAIF file read under the scope ``dpb_tb/absent``
     - 0% of the pins annotated, refused
   * - Power targets
     - the full window's reports given as every window's (``planted/``)
     - FAIL, idle/full standard-cell power 100.0%
   * - IR drop limit
     - the full window's grid fed at one tap a rail (``planted_ir/``)
     - FAIL, 5.49% at 1.25 times full-load power

Results
-------

Release 1.7
~~~~~~~~~~~

Release 1.7 keeps release 1.6's RTL and lays the block out again in the same
outline with fewer cells (``runs/028-area-release-1-7.rst``). Run P14
(130 MHz) and run P15 (160 MHz) are ``make power-modes-130`` and ``make
power-modes-160`` within the clean build R10 (commit ``17c9038``, DEF checksum
``278b2ecaaae5``). Against P12 and P13 on release 1.6's layout, in mW at the
typical corner:

=====================  =======  =======  ======  =======  =======  ======
Mode                   P12      P14      change  P13      P15      change
=====================  =======  =======  ======  =======  =======  ======
full load              126.1    124.4    -1.7    154.9    152.8    -2.1
  of it clock          22.4     21.1     -1.3    27.6     25.9     -1.7
fundamental only       21.8     21.2     -0.6    26.7     26.0     -0.7
idle                   7.9      7.7      -0.2    9.7      9.4      -0.3
scan shift, 25 MHz     40.0     39.5     -0.5    40.0     39.5     -0.5
full load, slow        102.9    101.4    -1.5    126.3    124.5    -1.8
full load, fast        158.6    156.4    -2.2    194.7    192.0    -2.7
=====================  =======  =======  ======  =======  =======  ======

Most of the change is the clock tree, which has 82 cells fewer and drives the
SRAM clock pins from higher in the tree. Power was not split by class. The
targets hold: idle 7.6% and 7.5% of full load (limit 15%), fundamental only
20.6% and 20.6% (25%), the SRAMs' fundamental share 8.0% (25%), and the
static drop at 1.25 times full load 0.69% and 0.85% (2%).

Release 1.6
~~~~~~~~~~~

Release 1.6 adds the step record and lays the block out again in the same
outline (``runs/027-step-record.rst``). Run P12 (130 MHz) and run P13
(160 MHz) are ``make power-modes-130`` and ``make power-modes-160`` within
the clean build R9 (commit ``411f429``, DEF checksum ``bdfcd67430e6``).
Against P10 and P11 on release 1.5's layout, in mW at the typical corner:

=====================  =======  =======  ======  =======  =======  ======
Mode                   P10      P12      change  P11      P13      change
=====================  =======  =======  ======  =======  =======  ======
full load              125.9    126.1    +0.2    154.6    154.9    +0.3
  of it clock          22.1     22.4     +0.3    27.2     27.6     +0.4
fundamental only       21.6     21.8     +0.2    26.6     26.7     +0.1
idle                   7.8      7.9      +0.1    9.6      9.7      +0.1
scan shift, 25 MHz     40.0     40.0     0.0     40.0     40.0     0.0
full load, slow        102.7    102.9    +0.2    126.1    126.3    +0.2
full load, fast        158.3    158.6    +0.3    194.4    194.7    +0.3
=====================  =======  =======  ======  =======  =======  ======

The record's registers are clocked only in the cycle after a step starts and
the cycle after it ends, so most of the change is the clock tree, whose
leaves and levels the new placement moved (run 027). Power was not split by
class. The targets hold: idle 7.7% and 7.6% of full load (limit 15%),
fundamental only 20.9% and 20.8% (25%), the SRAMs' fundamental share 8.0%
(25%), and the static drop at 1.25 times full load 0.70% and 0.85% (2%).

Release 1.5
~~~~~~~~~~~

Release 1.5 keeps the layout's outline and netlist function and recovers
standard-cell area (``runs/026-area-recovery.rst``). Run P10 (130 MHz) and run
P11 (160 MHz) are ``make power-modes-130`` and ``make power-modes-160`` within
the clean build R8 (commit ``a71ed5d``, DEF checksum ``fcaaabda6846``). Against
P8 and P9 on release 1.4's layout, in mW at the typical corner:

=====================  =======  =======  ======  =======  =======  ======
Mode                   P8       P10      change  P9       P11      change
=====================  =======  =======  ======  =======  =======  ======
full load              129.9    125.9    -3.9    159.4    154.6    -4.8
  of it clock          24.4     22.1     -2.2    30.0     27.2     -2.7
fundamental only       22.2     21.6     -0.6    27.3     26.6     -0.7
idle                   8.0      7.8      -0.2    9.7      9.6      -0.2
scan shift, 25 MHz     41.2     40.0     -1.2    41.2     40.0     -1.2
full load, slow        105.7    102.7    -3.0    129.8    126.1    -3.7
full load, fast        163.3    158.3    -4.9    200.5    194.4    -6.1
=====================  =======  =======  ======  =======  =======  ======

The clock network gave 2.2 of the 3.9 mW at full load at 130 MHz, because the
tree has 1,827 buffers instead of 2,146, and the other standard cells 1.7 mW,
among which the flow now adds about 47,000 um2 fewer repair buffers, ties, hold
cells and rebuilt cells (power was not split by class). SRAM power is unchanged. The targets hold:
idle 7.6% and 7.5% of full load (limit 15%), fundamental only 20.7% and
20.7% (25%), the SRAMs' fundamental share 8.0% (25%), and the static drop
at 1.25 times full load 0.69% and 0.85% (2%).

160 MHz grade
~~~~~~~~~~~~~

The layout of the 160 MHz grade is closed at 160 MHz and judged at 130 and 160 MHz. Run P8
(130 MHz) and run P9 (160 MHz) are ``make power-modes-130`` and ``make power-modes-160`` of
commit ``b5a59d3``, run side by side on a copy of the clean build of commit ``60d2d37`` (DEF
checksum ``510552141183``, netlist checksum ``56b38033b12e``). That commit's layout and flow are
those of the release, and the two commits after it change only the power scripts' make targets
and checks. Both workloads passed on the netlist, and every pin was annotated in every mode.
Power is at the typical corner, and SRAM power is an estimate.

=====================  =========  =========  =========  =========  =========  =========
Mode                   P8 cells   P8 SRAMs   P8 total   P9 cells   P9 SRAMs   P9 total
                       (mW)       (mW)       (mW)       (mW)       (mW)       (mW)
=====================  =========  =========  =========  =========  =========  =========
full load              107.2      22.7       129.9      131.5      27.9       159.4
fundamental only       22.0       0.23       22.2       27.0       0.28       27.3
idle                   8.0        0.003      8.0        9.7        0.003      9.7
scan shift, 25 MHz     37.9       3.2        41.2       37.9       3.2        41.2
=====================  =========  =========  =========  =========  =========  =========

The standard-cell figures here include the clock network (24.4 mW at full load in P8, 29.9 mW
in P9). Power in the functional modes scales with the clock, since the workload takes the same
number of cycles at both, and P9 draws 1.23 times P8 in each of them. Scan shift runs at 25 MHz
in both, so its figures are the same.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - P8, 130 MHz
     - P9, 160 MHz
   * - Idle standard-cell power
     - 15%
     - 7.5%, PASS
     - 7.4%, PASS
   * - Fundamental-only standard-cell power
     - 25%
     - 20.5%, PASS
     - 20.5%, PASS
   * - Fundamental-only SRAM power
     - 25%
     - 8.0% (1.0% by power), PASS
     - 8.0% (1.0% by power), PASS
   * - Static drop at 1.25 times full-load power, VDD and VSS
     - 2% of 1.2 V
     - 0.72%, 0.70%, PASS
     - 0.89%, 0.87%, PASS
   * - Registers behind a clock gate
     - 90%
     - 91.0% (7,632 of 8,391), PASS
     - same netlist

At 1.25 times full load, 160 MHz draws 199.3 mW. At the fast corner full load draws 163.3 mW
with a worst drop of 0.60% at 130 MHz, and 200.5 mW with 0.74% at 160 MHz, so size the chip's
supply for 200 mW a bank when it runs the 160 MHz grade. At 130 MHz the layout draws 1.8 mW
(1.4%) more at full load than release 1.2's (run P7), and it carries 5,348 more placed cells
for the faster clock. The shares and drops are within 0.6 points of P7's.

The figures of release 1.2 come from two runs of ``make power-modes`` within
the clean build R4 (commit ``45733b7``): run P6 on the base layout with its
spare cells (DEF checksum ``fc67034fffb3``), as part of ``make checks``, and
run P7 on the released layout with the change ``sram_scan_hold``
(``9403560c0b6f``), as part of ``make eco-checks``. Both workloads passed on
their netlists, and every pin was annotated in every window.

=====================  ==========  ==========  ==========  ==========
Mode, typical corner   P4 (mW)     P6 (mW)     P7 (mW)     P7 SRAMs
=====================  ==========  ==========  ==========  ==========
full load              127.5       128.1       128.1       22.7
fundamental only       22.5        22.5        22.5        0.23
idle                   8.3         8.3         8.3         0.003
scan shift, 25 MHz     57.9        58.0        40.3        3.2
=====================  ==========  ==========  ==========  ==========

The spare cells add 0.6 mW at full load, through the placement's slightly
longer wires and their leakage, and nothing in scan shift, since their inputs
are tied. The change takes 17.7 mW off scan shift, all of it in the SRAMs,
whose enables no longer follow the scan flip-flops. What the SRAMs still draw
in scan shift is the power of their clock and of the inputs that still toggle
at the typical corner. It leaves the functional modes unchanged, because
``scan_mode`` is 0 there. Both runs pass the power targets with the same
shares: idle 7.9%, fundamental only 21.1% of the standard-cell power and 8.0%
of the SRAM power, against 15%, 25% and 25%. The clock-gating share is 91.0%
(7,632 of 8,391 registers, the 30 spare flip-flops counted as ungated). At
1.25 times full load the worst static drop is 0.70% in both runs, and at the
fast corner full load draws 161.1 mW with 0.58%.

Release 1.1
~~~~~~~~~~~

The current figures come from run P4: the scripts of commit ``dd7c96d``, run by
the clean ``make signoff`` of that commit (run R1), on the layout that
sign-off run S3 judged (netlist checksum ``df61456bc716``, DEF checksum
``81d2312bf8c8``). The workload passed on the netlist, and every pin was
annotated in every window. Run P2, on the layout of commit ``186e5c0``
before the second review's RTL changes, gave 7.2%, 20.4%, 8.0% and 91.8%.

.. list-table::
   :header-rows: 1

   * - Window
     - Total (mW)
     - Standard cells (mW)
     - Of which clock (mW)
     - SRAMs (mW)
     - SRAMs enabled
   * - ``full``
     - 127.5
     - 104.8
     - 25.0
     - 22.7
     - 44.5%
   * - ``fund``
     - 22.5
     - 22.2
     - 8.0
     - 0.23
     - 3.6%
   * - ``idle``
     - 8.3
     - 8.3
     - 3.4
     - 0.003
     - 0.0%

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - P4
     - Verdict
   * - Idle standard-cell power
     - 15%
     - 7.9%
     - PASS
   * - Fundamental-only standard-cell power
     - 25%
     - 21.2%
     - PASS
   * - Fundamental-only SRAM power
     - 25%
     - 8.0% (1.0% by power, 8.0% by time enabled)
     - PASS
   * - Registers behind a clock gate
     - 90%
     - 91.3% (7,632 of 8,361)
     - PASS

Power and IR by mode
--------------------

``make power-modes`` gives, for each mode of the bank, the power from its own activity and the
static IR drop of VDD and VSS at that power. It runs the same script as ``make power-windows``,
so one run also judges the targets above.

.. list-table::
   :header-rows: 1

   * - Mode
     - Activity
     - Clocks
     - Length
   * - ``full``
     - workload, full window (SAIF)
     - ``clk`` 7.692 ns (6.25 ns at 160 MHz), ``apb_clk`` 20 ns
     - 40 us (32.5 us)
   * - ``fund``
     - workload, fundamental-only window (SAIF)
     - as ``full``
     - 40 us (32.5 us)
   * - ``idle``
     - workload, idle window (SAIF)
     - as ``full``
     - 10 us (8.1 us)
   * - ``shift``
     - scan shift test, all eight chains (VCD)
     - both 40 ns, one waveform
     - 256 cycles, 10.24 us

Scan shift activity comes from the scan shift test (``tests/scan_shift``) on the routed netlist,
with ``scan_mode`` and ``scan_en`` high and both resets inactive. A new random bit enters every
chain on each cycle. The test starts to dump the nets and cell pins of the block at the edge
that fills the longest chain (1,036 flip-flops), so the file holds only steady shifting, in
which every flip-flop takes a random bit each cycle and toggles in about half of them. The test
enable holds every clock gate open. Nothing holds the SRAMs in scan mode, so their enables,
addresses and data follow the scan flip-flops that drive them and toggle in about half of the
cycles. Power of this mode is read with the scan shift constraints.

The standard-cell figure below is the sequential and combinational groups of ``report_power``.
The clock network (its buffers, inverters and clock gates) is given on its own, and the clock
pins of the registers count with the registers.

``power/windows.tcl`` takes each rail's five TopMetal1 taps from the block pins of the routed
database (``ir/taps.csv``), and feeds ``analyze_power_grid`` at those points alone through
``-vsrc``, with one source a tap: a square as wide as the pin is long, at its centre. Note that
the grid analysis moves a source to the nearest node of the net without a warning, so a source
in the wrong place still gives a figure. The taps are therefore read from the database and
counted, and a rail fed at any number other than five fails. An empty source file crashes
OpenROAD.

Static drop is proportional to the current drawn, so the drop at 1.25 times full-load power is
the full-load drop times 1.25, and that is judged against the specification's limit of 2% of
the supply. Scan shift has no limit and is compared with full load. The power that
``set_pdnsim_inst_power`` sets for an instance is added to the power from the activity instead
of replacing it, so it is not used to scale the load.

``power/report_modes.py`` writes ``modes.csv`` and ``modes.txt``. It fails when an activity file
is missing, when the activity covers fewer than 95% of the pins, when a report lacks a figure,
when the power that the grid carried differs by more than 1% from the mode's power, or when the
limit is missed. The scan shift test and the workload must pass on the netlist. Every run also
feeds the full window's grid at one tap a rail (the westmost), which must fail the limit::

    power modes: self-test: the full window fed at one tap a rail drops 5.406% at 1.25 times its power and fails the 2% limit as it must

Every figure below comes from run P4: ``make power-modes`` within the clean
``make signoff`` of commit ``dd7c96d`` (run R1, the layout that sign-off run S3
judged), at the typical corner (1.2 V, 25 C) with extracted wires. The workload
and the scan shift passed on the netlist, and the activity of every pin was
annotated in every mode. Run P3, on the layout of commit ``186e5c0``, gave
figures within 2% of these for every mode.

.. list-table::
   :header-rows: 1

   * - Mode (run P4)
     - Standard cells (mW)
     - Clock network (mW)
     - SRAMs, estimate (mW)
     - Total (mW)
     - VDD drop (mV, % of 1.2 V)
     - VSS drop (mV, % of 1.2 V)
   * - ``full``
     - 79.8
     - 25.0
     - 22.7
     - 127.5
     - 6.54, 0.55%
     - 6.55, 0.55%
   * - ``full`` at 1.25 times
     - 99.7
     - 31.3
     - 28.4
     - 159.3
     - 8.18, 0.68%
     - 8.19, 0.68%
   * - ``fund``
     - 14.2
     - 8.0
     - 0.23
     - 22.5
     - 1.71, 0.14%
     - 1.90, 0.16%
   * - ``idle``
     - 4.9
     - 3.4
     - 0.003
     - 8.3
     - 1.21, 0.10%
     - 1.40, 0.12%
   * - ``shift``
     - 30.0
     - 6.9
     - 20.9
     - 57.9
     - 2.66, 0.22%
     - 2.66, 0.22%

.. list-table::
   :header-rows: 1

   * - Check (run P4)
     - Limit
     - Measured
     - Verdict
   * - Static drop at 1.25 times full-load power, worst rail
     - 2% of the supply
     - 0.68% (VSS)
     - PASS
   * - Scan shift against full load
     - none
     - 45.4% of the power, 40.7% of the VDD drop, 40.6% of the VSS drop
     - reported

The full-load drop agrees with that of sign-off run S3 (``ir``, which feeds the
grid at the same pins). The SRAM figures are estimates, because the SRAM Liberty
gives one fixed energy for each access, with no dependence on data, load or
slew, and no leakage. In scan shift the SRAMs
draw 20.9 mW, nearly as much as at full load, because every SRAM input toggles
in about half of the shift cycles, where the workload enables them only in the
cycles that use them.

Full load at the slow and fast corners
--------------------------------------

``make power-modes`` also reports the full window at the slow corner (1.08 V, 125 C) and the
fast corner (1.32 V, -40 C, SRAMs at -55 C), with the same activity and the typical extraction,
because the kit gives one set of extraction rules. Each corner's grid is fed at its own supply,
and its drop is given as a share of that supply. These rows are reported and not judged, since
the specification's limit is set at the typical corner. The figures come from run P5: ``make
power-modes`` of commit ``f8dd2e7`` on the layout of run R1, in a clone of that commit.

.. list-table::
   :header-rows: 1

   * - Corner (run P5)
     - Standard cells (mW)
     - Clock network (mW)
     - SRAMs, estimate (mW)
     - Total (mW)
     - Worst drop (mV, % of the supply)
   * - slow, 1.08 V
     - 65.1
     - 19.5
     - 19.2
     - 103.8
     - 5.93, 0.55%
   * - typical, 1.2 V
     - 79.8
     - 25.0
     - 22.7
     - 127.5
     - 6.55, 0.55%
   * - fast, 1.32 V
     - 98.5
     - 31.8
     - 29.9
     - 160.3
     - 7.47, 0.57%

The fast corner draws 1.26 times the typical power, close to the 1.25 times at which the
specification judges the drop, and its drop is 0.57% of its supply. Leakage stays below
0.11 mW at every corner. Size the chip's supply for 160 mW a bank.

Against the sign-off figure
---------------------------

Sign-off run S3 gave 129.1 mW for the same full window and layout, 1.6 mW (1.2%) more than run
P4. Comparing the instance reports of the two runs puts 1.06 mW of the difference in the
flip-flops, mostly in the lane buffers' read registers, whose inputs are the SRAM outputs.
Their clocks toggle the same in both runs (the clock group is 25.00 mW in each, and the same
clock net has 5,120 toggles in both traces), the link's input data toggle the same, but one bit
of the lane 3 buffer A read data toggles 1,377 times in the sign-off's trace and 1,155 times in
run P4. The sign-off's simulation starts from random register and memory contents, as its build
command line shows, where this script starts every register and SRAM word at zero, so the words
that the workload reads before any step writes them differ. A rerun of this script from a random
start was tried and did not complete. The generated flip-flop models take their asynchronous
reset only at its edge or at a clock edge, so a flip-flop whose reset net starts low never sees
the edge, and one behind a clock gate that closes during the reset keeps its random value. The
workload then failed from cycle 34 with unexpected currents. A second trial, with a copy of the
testbench that drove both resets high at time zero and low half a nanosecond later, failed in
the same way, because the outputs of the reset synchronizers that start low give their reset
nets no edge either. Neither trial was kept. After the testbench itself began to assert both
resets at 1 ns with ``scan_mode`` high until 2 ns, which gives every reset net an edge, run P6
(``make power-modes`` of commit ``1095580``, with a random start option, on the layout of run
R2) passed its workload from a random start. It gave the figures of run P4 to the last digit,
and the lane 3 read data bit toggled 1,155 times again, so the option was not shown to change
the start state in this simulator, and it was taken out again. The cause of the difference is
therefore not shown. The sign-off figure is the one that the
README gives.

Earlier run P1
--------------

The figures below come from one run, named here P1: the scripts of commit ``4971cdf`` on the
layout built from that commit's flow inputs (``finish.key`` ``abab54195b6c3723``, netlist
checksum ``e544792ef489``, DEF checksum ``ace2f12977d3``). ``design.json`` still named the
testbench's earlier files at that commit, so P1 took the file list of ``tb/bench.json`` in its
place. The workload passed on the netlist in both runs, and every pin was annotated in every
window. Power is at the typical corner.

.. list-table::
   :header-rows: 1

   * - Window
     - Length (us)
     - Total (mW)
     - Standard cells (mW)
     - Of which clock (mW)
     - SRAMs (mW)
     - SRAMs enabled
   * - ``full``
     - 40.0
     - 134.2
     - 111.5
     - 30.3
     - 22.7
     - 44.5%
   * - ``fund``
     - 40.0
     - 29.5
     - 29.3
     - 13.5
     - 0.22
     - 3.6%
   * - ``idle``
     - 10.0
     - 16.0
     - 16.0
     - 8.8
     - 0.003
     - 0.0%

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - P1
     - Verdict
   * - Idle standard-cell power
     - 15%
     - 14.3%
     - PASS
   * - Fundamental-only standard-cell power
     - 25%
     - 26.2%
     - FAIL
   * - Fundamental-only SRAM power
     - 25%
     - 8.0% (1.0% by power, 8.0% by time enabled)
     - PASS
   * - Registers behind a clock gate
     - 90%
     - 91.9% (7,616 of 8,288)
     - PASS

The 8,288 registers are 8,284 flip-flops and the 4 scan lockup latches; 92 run on ``apb_clk``.
The gates at the top of the core clock fan out as follows:

.. list-table::
   :header-rows: 1

   * - Gate
     - Gates below it
     - Registers below it
   * - ``u_clock_root.u_gate_lanes``
     - 56
     - 5,824
   * - ``u_clock_root.u_gate_coef``
     - 0
     - 544
   * - ``u_clock_root.u_gate_ctrl``
     - 0
     - 348
   * - 180 gates that synthesis inferred in ``u_link_in``
     - 0
     - 900
   * - none (free clock)
     -
     - 672

Where the idle and fundamental-only power goes, from the instance reports of P1:

.. list-table::
   :header-rows: 1

   * - Part
     - Full (mW)
     - Fund (mW)
     - Idle (mW)
   * - Free clock tree (262 buffers)
     - 4.3
     - 4.3
     - 4.3
   * - Gated clock trees
     - 24.4
     - 7.8
     - 3.2
   * - ``u_link_in`` and its 180 inferred gates
     - 4.7
     - 4.6
     - 4.8
   * - Lanes and their MACs
     - 33.9
     - 4.7
     - 0.0
   * - ``u_regs``, ``u_apb``, ``u_sequencer``, ``u_link_out``
     - 3.8
     - 3.0
     - 2.7

In idle, the gated trees that still toggle are those below the 180 gates in ``u_link_in``. Their
enables toggle about as often as ``link_in_data``, which the testbench changes while
``link_in_valid`` is low, and the link's input queue and its trees draw about 8 mW, half of the
idle power. The fundamental-only figure misses its limit by 1.4 mW, less than this part draws.

What was not run
----------------

Power was measured at the typical corner for every mode, and at the slow and fast corners for
full load only, on the typical extraction. The simulation has zero delay, so glitches are not
counted. The SRAM figures rest on the SRAM Liberty's fixed energy per access and are
estimates. The simulation starts every register and SRAM word at zero. The scan shift activity covers random data only, and a
tester's own patterns, which usually fill unspecified bits with constants, toggle fewer
flip-flops. Only static IR drop was computed. Dynamic drop, current density and the capture
cycles of scan test were not run.
