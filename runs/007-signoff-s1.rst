007: first whole sign-off run (S1)
==================================

The sign-off command ran every check on the layout built from commit
``b4fe249`` (the run 006 flow on the RTL with every bench run passing).

Result: 27 checks passed. Timing passed in both modes at every corner (setup
0.422 ns at the slow corner, hold 0.072 ns at the fast corner), and so did
gate-level simulation of every bench run, the BIST run included, on the
synthesized and the routed netlist, power (133.4 mW), IR drop (0.57%), routing,
antennas, DRC with the main rules and LVS. Three checks failed:

* ``mutants``: 23 of 30 caught in the draw over all modules and 13 of 20 in
  control logic. Of the survivors, the BIST controller's wait counts, the
  buffer A received-flag clear, and the core reset and core-ready
  synchronizer depths were reachable by better tests. The others change only
  clock-gate enables, test pins and BIST write enables during March reads.
* ``rtl``: 2,240 of 8,402 registers differed. The RTL was changed during the
  run (the input queue's unit clock gate landed while the check ran), so the
  layout was older than the RTL that the check read. This is not a fault of
  the layout.
* ``record``: no ``runs/signoff.csv`` yet.

Fix: the testbench now checks the BIST length to the cycle (from the number of
link inputs it drops), a missing voltage in steps that read each buffer, BIST
clearing of loaded words, and the exact reset release latencies. Run 008 takes
the layout again from one commit, in a snapshot of it.

================  ======  ======
Check             S1      S2
================  ======  ======
mutants, all      23/30   25/30
mutants, control  13/20   16/20
================  ======  ======
