024: APB reset sweep inside the testbench
=========================================

Release 1.3 is signed off at 160 MHz only because the command set mutant 13
aside in that one release run (run 023). At a release only ``dpb_tb`` counts,
and mutant 18 of the peer reset survived it at 6.25 ns. The APB reset sweep
that catches it ran as an extra bench, which a release does not count.

Change
------

The sweep moved into ``tb/dpb_tests.sv`` as the task ``apb_reset_sweep``, with
its trials and checks unchanged, and both resets runs (seeds 10 and 12) call it
with the bank stopped, after the exact release latencies and before the BIST
trials (commit ``22cbac5``). The change to the testbench is 515 added lines in
``tb/dpb_tests.sv`` and no removed line. No other testbench file changed. The
test name ``reset_sweep`` runs the sweep alone, for the netlist runs of ``make
reset-sweep``. ``tb/dpb_reset_sweep_tb.sv`` and the extra bench entries are
gone (commit ``64f4da1``). RTL, constraints and layout are R6's.

Draws on R6's build
-------------------

``signoff run signoff/dpb[_160].toml --only mutants,coverage,bench,gatesim``,
each with its own ``--out``, on R6's build with commit ``1f9abb6``, 11 minutes
each, side by side:

.. code-block:: text

   [dpb]     PASS  mutants      2 of 2 items passed, 455 s
             all pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
             control pass 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
   [dpb_160] PASS  mutants      2 of 2 items passed, 452 s
             all pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
             control pass 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
   18,all,caught,"test=resets,seed=10",...   (130 MHz)
   18,all,caught,"test=resets,seed=12",...   (160 MHz)
   13,all,survived,,rtl/dpb_clock_gate.sv:10: ... test_enable inverted at pin SCE of g_lane[2].u_lane.u_gate_mac.u_cell

Bench (12 runs), coverage (99.34% lines, 98.54% branches) and gatesim (24 of
24 items, every run on both netlists from three random starts and all ones)
passed in both.

=============  ========  ===========  ==========  ===========
Configuration  All,      All,         Control,    Control,
               run 023   this run     run 023     this run
=============  ========  ===========  ==========  ===========
130 MHz        26/30     26/30        16/20       16/20
160 MHz        25/30     26/30        16/20       16/20
=============  ========  ===========  ==========  ===========

Run 023's figures are those of ``dpb_tb`` alone. Mutant 13 is a survivor in
both of this run's draws, so 26 of 30 does not depend on the command setting
it aside. The survivors are 3, 12, 13 and 17 over all modules and 97, 98, 99
and 103 in control logic. Mutant 5 was set aside and redrawn in both.

Mutant 18 alone
---------------

From the compiled mutant bench with ``+signoff_mutant=18``, both resets runs
fail at both clocks in the sweep::

   6.25 ns, seed 10:  sweep: load with the fall at 565153.949 ns, 4 clk edges after the setup edge at 565133.519 ns: not carried out  (22 errors)
   6.25 ns, seed 12:  sweep: load with the fall at 563084.455 ns, 4 clk edges after the setup edge at 563064.260 ns: not carried out  (23 errors)
   7.692 ns, seed 10: sweep: load with the fall at 580958.144 ns, 4 clk edges after the setup edge at 580933.519 ns: not carried out  (25 errors)
   7.692 ns, seed 12: sweep: load with the fall at 584891.190 ns, 4 clk edges after the setup edge at 584864.260 ns: not carried out  (24 errors)

Planted bench errors and netlist runs
-------------------------------------

Six planted errors in copies of ``tb/dpb_tests.sv`` (a table of exactly once
from 2 edges, before-setup writes expected, ready edge 5, a second load after
a taken one, a 3,000-cycle watchdog, 3 offsets) each failed the
``reset_sweep`` run at both clocks (Verification, APB reset sweep).

``make reset-sweep`` on R6's netlists, now with ``dpb_tb``: 16 runs passed,
loads carried out from 3 edges, and the planted crossing-clear bypass failed
at both clocks with loads lost at 0 to 5 edges, in 76 s.

Three checks
------------

From CI's log on commit ``a92a119``:

.. code-block:: text

   PASS design sdc: flow.sdc ['constraints/dpb_160.func.sdc'], base ['constraints/dpb.func.sdc']
     1740 spare cells (1.72% of 101197 placed cells) in 119 grid and 21 SRAM clusters, 30 flip-flops, farthest free point 225.7 um from a grid cluster, limit 240 um (1.2 times the 200 um reach)
   sram rule: 256x48_scan_fault_port_men exited 1 as expected: ERROR: .../sram_rule_tb.sv:70: SRAM enabled in scan mode at 23.076 ns: A_MEN 1, A_BIST_MEN 0
   sram rule: 512x32_scan_fault_port_bist_men exited 1 as expected: ERROR: .../sram_rule_tb.sv:70: SRAM enabled in scan mode at 15.384 ns: A_MEN 0, A_BIST_MEN 1

The grade check's self-test now plants 18 differences, six of them in the
grade's constraint files, and each fails. The floorplan check's self-test
fails a farthest free point of 241 um and passes one of 237 um. The SRAM rule
bench runs five cases on each wrapper, the scan case with ``scan_mode`` at 1
for 400 cycles of random functional and BIST inputs, and the two planted
copies fail.

What stays open
---------------

The ``lock`` check fails in both configurations until the locked testbench is
renewed from the project's::

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 1 of 9 locked files are missing or changed: tb/dpb_tests.sv

The command takes no pending row for it ("SIGNOFF ERROR: signoff/pending:
dpb:lock: the lock can't be left open"), so there is no ``signoff/pending``,
``make bench`` and ``make bench-160`` leave the lock out until the renewal,
and ``make lock`` runs it. The early run (``make early``) always includes the
lock and takes no ``--only``, so CI failed there on commit ``1f9abb6``
("FAIL lock ... tb/dpb_tests.sv", while ``constrained``, ``sdc`` and
``exceptions`` passed). Until the renewal ``make ci`` runs ``make sdc-check``
in its place: the same three checks as a whole run on the routed layout, in
both grades (293 s each on R6's build, all three passing at 130 MHz). Release 1.4 (a clean build and release runs of
both configurations) follows the renewed lock.

CI passed on commit ``a92a119`` in a fresh clone with an empty HOME, in 1,299
s, with ``make sdc-check`` in place of the early run.
