Verification
============

The converter bank is verified at its ports by the self-checking testbench
``dpb_tb``. The testbench and its reference model were written from the
specification, Converter bank interface, alone and without the RTL. Every current
that leaves the bank and every register that is read is compared with the
model, and a run passes only when its last line is ``BENCH PASS``.

Testbench
---------

The testbench has five parts.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/dpb_model.sv``
     - Reference model: both buffers of every lane word for word with their
       parity bits, received flags, the coefficient store, rounding and
       saturation, the expected currents of each step with their tags, and
       the registers and counters
   * - ``tb/dpb_bench.sv``
     - APB master and judge, solver link driver, strobe, reset, loading and
       BIST procedures
   * - ``tb/dpb_tests.sv``
     - The test sequences, one for each run, and the APB reset sweep of the
       resets runs
   * - ``tb/dpb_sram_plan_pkg.sv``
     - The SRAM defect plan, pure functions that give the defect of each SRAM
       in each BIST session from the seed
   * - ``tb/dpb_tb.sv``, ``tb/dpb_tb_if.sv``
     - Clocks, the design under test, and the monitor that feeds every sampled
       link input, strobe edge and current to the model

The model follows the bank cycle by cycle at the ports. A voltage is written
into the buffer that is next in the cycle it is sampled, and a step is computed
at the clock edge that samples its strobe, so the model needs no knowledge of
the pipeline. Currents may leave in any order. Each one is looked up by its
tag, and at the end of the step every expected current must have left. A
flagged current must appear once with ``link_out_valid`` low and its tag and
data on the port.

Some outcomes are not fixed by the specification, such as a voltage sampled
while a BIST start is crossing into the core, or a load cut by a reset. The
model then marks the affected words unknown, and it also notes whether their
parity is still known to be correct. Each counter is kept as a lower and an
upper bound. A current computed from an unknown word is checked for its tag
only, and the runs that must be fully predicted fail when any current was not.

The model keeps the step record: the buffers' roles and the rows of the last
step survive core resets and test mode, a step cut by ``rst_n`` counts as not
run and adds its rows to those the next step copies, and after power-up A is
current and nothing is copied. When a reset lands within a few cycles of an
edge that writes the record, or after the step may have ended, the model keeps
every possible outcome until the first ``STATUS`` read settles which buffer is
current. Until then a link input leaves its word and flag unknown in both
buffers, and a row that only some outcomes copy leaves its word unknown and
may add 0 or 1 to ``PARITY_COUNT``.

A core reset loses the word that an SRAM accesses in the cycle in which
``rst_n`` falls. The model cannot tell at the ports which word that is. For a
step cut by a core reset it therefore takes every state and input word that
the step reads, and every word that it writes, as lost with unknown parity.
Only a row 4h whose current has left in a lane is known to have finished
there, so its write-back in that lane is taken as either old or new. The
coefficients of a row are kept once every lane of every slot that reads the
row has sent the row's current, and the other coefficients of the step's
active rows become unknown. A load cut by a core reset likewise leaves its word
unknown, with unknown parity.

SRAM defects for BIST
~~~~~~~~~~~~~~~~~~~~~

The bist run makes BIST fail through defects that the SRAMs' own simulation
model plants. ``tb/dpb_sram_models.sv`` holds the models of
``RM_IHPSG13_1P_256x48_c2_bm_bist`` and ``RM_IHPSG13_1P_512x32_c2_bm_bist``,
with the kit's pins. Each instantiates the kit's behavioural core with the
parameters and connections of the kit's functional model, so without defects
it behaves exactly as the kit's. The sign-off configuration names these files
as the model of both macros, and ``tb/bench.f`` lists them in place of the
kit's two macro files. The RTL and both netlists instantiate the macros by
these names, so all three run the same model.

The defects are selected by plusargs alone. With ``+sram_defects=1`` each
model reads ``+seed``, finds its SRAM number from its own instance path
(``g_lane[3].u_lane.u_buf_a`` at RTL, the same text inside one escaped name in
a netlist) and counts BIST sessions, each a rise of ``A_BIST_EN`` seen at a
clock edge. ``plan()`` in ``tb/dpb_sram_plan_pkg.sv`` then gives the defect of
that SRAM in that session. A flip is made at the falling clock edge after the
chosen BIST write of the chosen word. A stuck bit is forced at every falling
edge while ``A_BIST_EN`` is high. The choices come from a hash of the seed and
not from ``$urandom``, because the gate-level runs reseed ``$urandom``, and
the RTL and both netlists then plant the same defects.

.. list-table::
   :header-rows: 1

   * - Session of the bist run
     - Defects
   * - 1
     - One bit flipped in one word of every SRAM, after one of March writes 1
       to 4 of that word. In the buffer B of one lane the flip follows write
       5, in a state word of states 0 to 7, so the bit is left behind.
   * - 2
     - One bit of a state word of one lane buffer stuck at 0 or 1, and a flip
       in one coefficient SRAM after one of writes 1 to 4
   * - 3 (cut by a core reset) and 4
     - None

The model checks itself. When ``A_BIST_EN`` falls it reports an error if a
planned flip was not made exactly once, or if a stuck bit never had to be
forced against a stored value, so such a run fails. The testbench reads
``+seed`` and ``+sram_defects`` with ``$value$plusargs`` and calls the same
functions to find the expected ``BIST_RESULT`` and the words that a failed
BIST leaves. It works at the ports only and neither reads nor writes any SRAM
state. The bist run fails at once when it is started without
``+sram_defects=1``, because it would otherwise expect defects that no model
plants. The other runs leave the plusarg out and so run with fault-free SRAMs.
The sign-off design check on commit 3e40a1e finds no place where the
testbench reaches inside the design (14 of 14 items).

The testbench places its procedures in classes and reaches the signals through
two virtual interfaces, one driven and one read. Verilator inlines module
tasks into their callers, which made a C++ file of 66 MB that had not compiled
after half an hour. With a single interface for both directions, Verilator's
scheduling of the interface writes did not converge.

The core clock period comes from ``+period_ns``. ``apb_clk`` runs at 20 ns from
a random phase, so the two clocks have no fixed relation. A seed is given with
``+seed=N``, and a watchdog ends a run that exceeds its cycle limit.

Both resets and ``scan_mode`` are driven high at time zero. The resets are
asserted together at 1 ns and ``scan_mode`` falls at 2 ns, before the first
edge of either clock, so every asynchronous reset input in the bank sees a
falling edge, also those behind the reset synchronizers, which ``scan_mode``
bypasses. This is needed because flip-flop models that take the reset only at
its edge (such as models generated from the kit's Liberty) otherwise keep their
random start values behind clock gates that close during reset. The releases
stay at their times from time zero, ``rst_n`` between 80 and 200 ns and
``apb_rst_n`` up to 20 ns later, and the model and the checks ignore everything
before the resets fall. The testbench stops at once when ``+period_ns`` would
place a clock edge before 2 ns.

The twelve runs were repeated from random starts (Verilator's ``--x-initial
unique`` with ``+verilator+rand+reset+2``) on the RTL and, with cell models
generated from the typical Liberty, on the routed netlist of build R2.

.. list-table::
   :header-rows: 1

   * - Power-up reset
     - RTL, starts 1 to 10, all runs
     - Routed netlist, workload, starts 1 to 10
     - Routed netlist, all runs, starts 1 to 3
   * - Both resets low at time zero
     - 4 of 10 starts pass
     - 9 of 10 pass (start 3 fails at cycle 31 with an unexpected current)
     - start 3 fails in every run
   * - Pins fall at 1 ns, ``scan_mode`` low from time zero
     - 9 of 10 starts pass
     - not run
     - not run
   * - Pins fall at 1 ns with ``scan_mode`` high until 2 ns
     - 10 of 10 starts pass
     - 10 of 10 pass
     - 36 of 36 pass

The start that still failed with the pins alone had the core's reset
synchronizer in reset from time zero, so the synchronized reset never fell. These random starts ran on commit ``2267df5``. The commit after it moves
every release 1 ns later, so that ``rst_n`` stays low for at least 80 ns, and
the random starts were not repeated after that change.

Running the testbench
---------------------

``tb/bench.f`` lists the defect plan, the kit's SRAM core and cell models, the
project's SRAM models, the RTL and the testbench. From the project's root:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal -f tb/bench.f --top dpb_tb -Mdir build/tb/obj -o dpb_tb
   build/tb/obj/dpb_tb +test=resets +seed=10 +period_ns=7.692

The bist run needs ``+test=bist +seed=9 +sram_defects=1``, as in
``design.json``.

The sign-off command builds and runs the same testbench from the bench section
of ``design.json``. The twelve runs take about 7 to 12 seconds together at
RTL, depending on the load of the machine (8.2 s in the sign-off bench check on
commit 3e40a1e). The bist run simulates 1.65 ms (214,073 ``clk`` cycles) since
it plants SRAM defects, against 1.57 ms before, and took 1.9 s in that check.
The resets runs took 2.4 s and 2.2 s, against 1.7 s each before their trials
in mid-BIST were added.

Test inputs that the project writes are kept in ``tests/cases/``: the planted
faults that the sign-off ``faults`` check applies as patches
(``tests/cases/faults``) and the expected output of the four-state check
(``tests/cases/four_state``). No test input is taken from elsewhere, so there
is no ``tests/fixtures/`` folder.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - Run
     - What it checks
     - Design review
   * - ``+test=workload``
     - BIST under a voltage in every cycle, which must drop exactly 10,296 of
       them, two types of contractive coefficients, all 8 slots with all
       harmonics in all lanes, every voltage sent during the step before. Three
       full-load steps at a strobe period of 2,600 cycles, three fundamental-only
       steps with the voltages sent after cycle 1,900 of the step, then idle
       with the bank enabled. Every current is checked, and the time from the
       strobe's sampling edge to the last current of a full-load step must be at
       most 2,600 cycles.
     - R8, R7
   * - ``+test=registers``
     - Reset values, the ID, reserved bits, ignored address bits 1 and 0,
       unmapped addresses, loads and BIST refused while enabled or while a
       step runs, counters and their clear
     -
   * - ``+test=loader``
     - Coefficient address runs across rows and into the next type, state
       address runs across slots, lanes 8 and up store nothing, loads while
       the link is busy, rounding of ties in both directions, and last the
       test-mode trial (see SRAM hold in test mode)
     -
   * - ``+test=parity``
     - Injected errors in a state and an input, each half, rows written with
       inverted parity in later steps, a missing voltage read as zero, a reload
       that clears the error, ``PARITY_COUNT`` and ``INVALID_COUNT``. Last,
       the inputs of slot 2 loaded with injected errors and never received
       (a step with the slot off clears their flags): one step of invalid
       currents with no parity count, then valid currents without a reload
     - S4
   * - ``+test=missing``
     - A harmonic and a slot enabled while running, first with their voltages,
       then without: two steps of invalid currents, one from each buffer,
       computed with the missing inputs as zero, correct parity, recovery
     - R1
   * - ``+test=overrun``
     - Early strobe, double strobe, held strobe, strobe right after the end of
       a step, strobe while disabled
     - R5
   * - ``+test=link``
     - Voltages with the wrong bank bit and with lanes 8 to 15 mixed into
       every step and sent after the valid ones, a change of the bank bit
     -
   * - ``+test=masks``
     - BIST length as in the workload, then five fixed slot tables: harmonics
       and whole slots off for one step and for two and on again, and the rows
       of one harmonic copied with an injected parity error, which must count
       in ``PARITY_COUNT``. Then all 16 masks over the slots, saturation, and
       a back-to-back burst of 256 voltages in every step with no drop
     - R7, S1
   * - ``+test=bist``
     - Every coefficient of types 1 to 7 and every buffer word nonzero before
       BIST, back-to-back voltages across the start, traffic across the end,
       strobes and loads refused during BIST, ``BIST_BUSY`` without
       ``BIST_DONE`` during it and ``BIST_DONE`` after it, with
       ``+sram_defects=1``. The first BIST runs
       with one bit flipped in one word of every SRAM, between a March write
       of that word and the read that follows, and must end with
       ``BIST_FAIL`` and all 21 bits of ``BIST_RESULT`` set. In one buffer B
       the flip follows the last March write, so the first step reads that
       word with a parity error. The second BIST runs with a bit of one lane
       buffer stuck at 0 or 1 throughout and a flip in one coefficient SRAM,
       both chosen from the seed, and must set exactly their two bits. The
       model takes the bits that these defects leave into its words. After
       the two, steps read every other state and input word of both buffers
       as zero with its flag clear, and every row of types 1 to 7 as zero.
       ``BIST_DONE`` cleared by the next start, BIST ended by a core reset,
       and last a BIST with no defect, which must pass with ``BIST_RESULT``
       at 0
     - R4
   * - ``+test=resets``
     - First the step record: after BIST, type 0 counts the steps in the
       current of every harmonic (A(4h,4h) and B(4h,h) 1.0, all else 0), and
       each step gets a burst of 256 voltages of 1.0 for all eight slots. One
       step, test mode by the exit order with random shifting, then a step
       that must return 2. Two more steps, an 80 ns ``rst_n`` alone, then a
       step that must return 4. Test mode again, a step with slot 0 disabled
       and one with it enabled, whose slot 0 currents must show the copy.
       The same with ``rst_n`` alone. ``STATUS.CURRENT`` is checked after
       every reset, and every current's value is checked apart from the
       model. Then each reset alone and both together, held for its minimum length
       (``rst_n`` 80 ns, ``apb_rst_n`` 40 ns), landing in each of 14
       ``apb_clk`` cycles of a load, a read or a register write, with link
       traffic. The in-flight access must end with an error or be abandoned,
       never complete late or twice, and the access in the first ``apb_clk``
       cycle after the release must fail. Then each pin alone in every cycle
       of a request in flight, ``rst_n`` in each of 14 ``apb_clk`` cycles and
       ``apb_rst_n`` in each of 28 ``clk`` cycles from the setup edge, for a
       load, a counter clear and a read of ``STATE_ADDR``. A load answered
       normally must be stored, which a step reads back as a current. A load
       that failed is loaded again before that step, because the reset may
       have lost its word. A load or clear must never repeat, a setup phase
       sampled three or more edges before ``apb_rst_n`` fell must be carried
       out, and an abandoned read's answer must never reach a later access.
       Then a core reset in mid-step once the currents of row 0 have left, an
       APB reset in mid-step, and both resets from a random state while row 0
       is still in flight. After each core reset the states of slot 0 are
       loaded again and two steps follow, whose currents must all be fully
       predicted. After the first reset they run on the coefficients kept in
       the store. After the second the coefficients of row 0 are loaded
       again, because the reset may have cut their reads. Then the exact
       release latencies: with a voltage for lane 8 or more in every cycle,
       the inputs sampled at the first two ``clk`` edges after ``rst_n``
       rises must go uncounted and all later ones counted, and after
       ``apb_rst_n`` alone rises, a read whose setup phase is sampled at
       ``apb_clk`` edge 1 to 5 must fail and one sampled at edge 6 must not.
       Then both pins alone in every cycle
       of a BIST start, which must never repeat after a core reset. Every
       BIST started across an APB reset runs to its end, so seed 10 takes the
       odd and seed 12 the even ``clk`` cycles. Last, each pin alone in the
       SRAM accesses of a BIST, at a cycle taken from the seed. After
       ``rst_n``, which falls between ``clk`` edges, ``STATUS`` and
       ``BIST_RESULT`` must read cleared, a BIST start in the first cycle
       after the core leaves reset must fail and start nothing, and two steps
       on reloaded coefficients, states and voltages must be fully predicted,
       with every other SRAM word taken as lost. ``apb_rst_n`` then lands in
       a new BIST under a voltage in every cycle. That BIST must drop exactly
       10,296 voltages and, once the APB side is back, read done with
       ``BIST_FAIL`` and ``BIST_RESULT`` at 0.
     - R3, S2
   * - ``+test=timing``
     - Voltages in every cycle from 48 cycles before to 8 cycles after the
       strobe's sampling edge, with a burst that fills the input queue at the
       edge and the same word written in the edge cycle and the next one
     -

The resets run is listed twice, with seeds 10 and 12, because the phases of the
resets against both clocks come from the seed.

Workload figures
----------------

The workload prints these figures for throughput and power.

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
   * - ``step_cycles``
     - Largest number of cycles from the edge that samples the strobe to the
       edge that samples the last current of a full-load step
   * - ``full_start_ns``, ``full_end_ns``
     - Steps 2 and 3, both full-load
   * - ``fund_start_ns``, ``fund_end_ns``
     - Steps 5 and 6, fundamental-only with late voltages
   * - ``idle_start_ns``, ``idle_end_ns``
     - 1,300 cycles with the bank enabled and no strobe

Four-state check
----------------

``tools/four_state.sh`` simulates the bank in four states with
``tests/four_state/four_state_tb.sv``. Both resets are held for 200 ns and
released, a few accesses, voltages and a strobe follow, and ``link_out_valid``,
``apb_ready``, ``apb_slverr`` and ``scan_out`` must never be unknown from
100 ns after the reset was asserted. The script first runs the same testbench
without any reset, which must give a result other than
``tests/cases/four_state/expected.txt``, and then the real run, which must match it
and end without error.

Decisions where the specification is silent
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - What the testbench does
   * - Read of a write-only register, write of a read-only one
     - Either an error or an accepted access is allowed. A read must return 0,
       and a write must change nothing.
   * - State address carry from slot 7, coefficient address carry from type 7,
       operand or index of 20 or more
     - Not used by any run.
   * - ``PARITY_INJECT`` and link voltages
     - The injection applies to the next word loaded through ``STATE_IM``
       only. Voltages do not consume it.
   * - ``PARITY_INJECT`` with a lane of 8 or more
     - Not used by any run.
   * - Voltages sampled while a BIST start crosses into the core
     - Each may be dropped or not, so ``DROP_COUNT`` gets a range. Either way
       the word must be zero with its flag clear after BIST, as the
       specification requires of every word.
   * - End of BIST
     - A voltage sampled before a status read that still shows BIST busy must
       be dropped. One sampled between that read and the read that shows it
       done may go either way. The length itself is taken from
       ``DROP_COUNT``: with a valid voltage in every cycle from before the
       START write to after the end, BIST drops one voltage for each cycle it
       runs, which gives the 10,296 cycles of the specification with no
       dependence on the phase of ``apb_clk``.
   * - Length of a step that is not full-load
     - Any step ends within 2,600 cycles. A strobe comes earlier only after a
       status read has shown ``BUSY`` low, or in the overrun run while
       currents of the step are still due.
   * - Cycle of the last current
     - The edge at which the solver would sample it.
   * - Status while a failed BIST ends
     - ``BIST_FAIL`` and ``BIST_RESULT`` may show the result while
       ``BIST_BUSY`` is still 1 (a read returned ``STATUS`` 0x0A). A read
       that overlaps the end may return 0 or the final result. With
       ``BIST_DONE`` at 1, ``BIST_FAIL`` must be 1 exactly when some SRAM
       failed.
   * - Access just after the core leaves reset, with ``apb_rst_n`` high
     - The exact edge is given for ``apb_rst_n`` alone only. An access
       started half a ``clk`` cycle after the core leaves reset has its setup
       phase sampled at the first or second ``apb_clk`` edge after ``rst_n``
       rises, so it must fail, because the core-ready flag takes at least four
       ``apb_clk`` cycles to rise.

Faults found and fixed
----------------------

Four faults that the testbench found in the RTL are fixed, and every run now
passes on the RTL and on both netlists.

.. list-table::
   :header-rows: 1

   * - Seen in
     - Fault
     - Fix
   * - Every run
     - The coefficient store's read-spacing assertion fired on every row,
       although the reads were correctly spaced.
     - The simulator kept ``$past`` history wrongly inside a generate loop, so
       the assertions were rewritten without it.
   * - ``+test=bist``, 8 of seeds 1 to 10
     - A voltage sampled while the BIST start was in flight survived BIST, in
       buffer B and in its received flag.
     - BIST waits 24 cycles after it becomes busy, which stops new voltages,
       so the queue drains before the words are cleared.
   * - Four-state check and ``+test=resets`` seed 12
     - The lane assertion "write-back not at its fixed latency" fired after a
       core reset in mid-row, which clears the pipeline.
     - The assertion checks from the write-back side only.
   * - ``+test=registers`` in the four-state simulator, and a step after a
       core reset in mid-step
     - The coefficient store's read-spacing assertions still kept their
       history with ``$past`` on the store's gated clock, so unknown history
       at the start, or a read that a reset cut short, made them fire.
     - The history is the read pipeline's own registers, which the reset
       clears. The resets run's rewrite of two coefficients after each core
       reset, which had kept the old history from firing, was then removed.

Mutants
-------

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic, of which it needs 26 and 14 caught. Its run on commit
717bf05 caught 25 of 30 and 16 of 20. Two of the survivors then were the BIST
collars' write enables, inverted for lane 3 buffer A and stuck at 1 for
coefficient SRAM 0. Each turns a March read into a write-through of the
expected value, which a fault-free SRAM cannot tell apart.

Since the bist run plants SRAM defects, both write-enable mutants are caught.
A run of the bench, coverage and mutant checks on commit 3e40a1e, in which the
defects come from the SRAMs' own model, caught 26 of 30 (one more set aside)
and 17 of 20 (two more proved equivalent). ``+test=bist`` catches both
write-enable mutants, because the SRAM behind the mutated collar no longer
fails in the first BIST. The whole sign-off of the clean build R3 (commit
9bb5365) drew the same mutants with the same verdicts:

.. code-block:: text

   mutant 2, lane 3 buffer A, sram_bist_wen inverted:
   BENCH FAIL: cycle 116700: BIST_RESULT 1fffbf, expected 1fffff
   mutant 101, coefficient SRAM 0, sram_bist_wen stuck at 1:
   BENCH FAIL: cycle 116700: BIST_RESULT 1effff, expected 1fffff

With the write enable of lane 3 buffer A inverted at its SRAM in a copy of
the RTL (not kept), the bist run failed with the same ``BIST_RESULT`` in a
stand-alone simulation from ``tb/bench.f``:

.. code-block:: text

   BENCH FAIL: cycle 116502: register 010 reads 001fffbf, expected 001fffff (mask ffffffff)
   BENCH FAIL: cycle 116684: BIST_RESULT 1fffbf, expected 1fffff
   BENCH FAIL: 3 errors

The survivors below are from that run, under the same numbers as in the run
on commit a7fb625 with the bound defect module. Each changes nothing that a
port shows in functional operation, so no test of this testbench can catch
it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor
     - Why no port shows it
   * - 3: ``bist_clear`` set in every idle cycle (``dpb_bist.sv`` line 101)
     - The collars' clear stays high while BIST is idle. It clears fail bits
       that ``BIST_RESULT`` has already taken, and it keeps the clock gates of
       the lane collars open, which changes power only.
   * - 12: ``coef_enable`` of the clock root not reset
       (``dpb_clock_root.sv`` line 21)
     - The register takes ``coef_request`` at every ``clk`` edge, and the core
       reset holds every term of that request at 0. The core reset lasts until
       the second ``clk`` edge after ``rst_n`` rises, so the register is 0
       before the core leaves reset, whatever its start state.
   * - 13: test pin of the MAC clock gate of lane 2 inverted
       (``dpb_clock_gate.sv`` line 10)
     - With ``scan_en`` at 0 the gate is always open. Its enable covers every
       valid bit of the MAC pipeline, and while the enable is low each register
       behind the gate either keeps its value or takes data that no valid bit
       qualifies. Only power changes.
   * - 17: ``scan_mode`` stuck at 1 at the ``scan_out`` gate of chain 7
       (``dpb_scan_out.sv`` line 14)
     - The RTL ties every chain end to 0 until scan insertion, so the gate's
       output is 0 either way. The testbench's check of ``scan_out`` can only
       fail on a netlist with stitched chains.
   * - 98: collar clock enable of lane 2 always high (``dpb_lane.sv`` line
       235)
     - The collars of lane 2 are clocked in every cycle. Outside BIST their
       inputs are idle and their registers already hold the idle values, so
       only power changes.
   * - 99: collar clock enable of lane 0 without ``bist_en || bist_clear``
       (``dpb_lane.sv`` line 235)
     - The enable follows ``bist_tail`` alone and so rises one edge after the
       clear. The clear is high for 32 cycles and falls at the edge where
       ``bist_en`` rises, so the collars still take the clear and every BIST
       operation.
   * - 103: ``tag_slot`` loaded in every cycle except the last operand of a row
       (``dpb_sequencer.sv`` line 395)
     - The register then follows the walked slot, and the write-back takes it
       14 cycles after the row's last operand. Currents come only from rows 4h,
       and three rows of the same slot, of 20 cycles each, follow such a row,
       so the walk is still in the row's slot at that moment.

In release 1.2 the change's configuration drew the same mutants from the
patched copy, with one difference in the control draw. Mutant 97
(``wait_count[3]`` of the BIST controller stuck at 0 at its adder,
``dpb_bist.sv`` line 124) was proved to change no output in the base's draw,
but in the change's draw the proof did not end within its time, so it counted
as a survivor there, and the change's control draw caught 16 of 20 (at least
14 needed) where the base's caught 17. The change touched neither the BIST
controller nor its counter, and the base's proof showed that the mutant
changes no output, so no test of the functional ports is expected to catch it
and none was added. Mutant 15 of the change's draw, ``scan_mode`` stuck at 0
in the coefficient SRAM wrapper's hold of ``A_BIST_MEN``, was caught by the
loader run (clean build R4).

The clean build R5 of the 160 MHz grade drew the mutants from the current sources,
which contain the hold, in both configurations. At 130 MHz the draw over all
modules caught 26 of 30 (survivors 3, 12, 13 and 17, as above) and the control
draw 16 of 20 (survivors 97, 98, 99 and 103, as above). At 160 MHz the same
mutants were drawn and mutant 18 survived as well, so that draw caught 25 of
30 against the 26 required.

Mutant 18 holds ``scan_mode`` at 1 in the crossing clear of
``u_core_peer_reset`` (``dpb_peer_reset.sv`` line 35), so ``apb_rst_n`` clears
the core's crossing flops at once instead of one ``clk`` edge after
``peer_up`` falls. A request is then carried out only if six ``clk`` edges,
not three, lie between its setup edge and the fall. At 7.692 ns the resets
runs of ``dpb_tb`` catch it (run 12: "APB reset in cycle 5 of a counter clear:
request sampled 41.9 ns before the reset was not carried out"). At 6.25 ns
three ``apb_clk`` edges hold six ``clk`` edges, so every request that the
mutant loses lies within the last two ``apb_clk`` edges before the fall, and
the resets run passed with the mutant for every seed from 12 to 85.

The interface now states the outcome in ``clk`` edges (Converter bank
interface, Resets), and the APB reset sweep checks it at both clocks (see
below). With the sweep as an extra bench, the draws on R5's build (commit
e4cabcf, ``signoff run ... --only mutants,coverage,bench,gatesim``) gave:

.. list-table::
   :header-rows: 1

   * - Configuration
     - All modules, with the sweep
     - All modules, ``dpb_tb`` alone
     - Control, with the sweep
     - Control, ``dpb_tb`` alone
   * - 130 MHz
     - 26 of 30
     - 26 of 30
     - 16 of 20
     - 16 of 20
   * - 160 MHz
     - 26 of 30
     - 25 of 30
     - 16 of 20
     - 16 of 20

At 160 MHz the sweep catches mutant 18 in its seed 2 run. Run alone from the
sign-off's compiled benches, both seeds fail at both clocks, the first error
of each being:

.. code-block:: text

   6.25 ns, seed 1:  load with the fall at 29229.243 ns, 4 clk edges after the setup edge at 29208.913 ns: not carried out
   6.25 ns, seed 2:  load with the fall at 28534.707 ns, 4 clk edges after the setup edge at 28514.985 ns: not carried out
   7.692 ns, seed 1: load with the fall at 32836.819 ns, 4 clk edges after the setup edge at 32808.913 ns: not carried out
   7.692 ns, seed 2: load with the fall at 28518.296 ns, 4 clk edges after the setup edge at 28494.985 ns: not carried out

With the mutant, loads at 0 to 5 edges were lost and every load from 6 edges
on was carried out, in all four runs. The survivors of both draws are the
same: 3, 12, 13 and 17 over all modules, and 97, 98, 99 and 103 in control
logic, as described above.

The sign-off command counts an extra bench for the coverage and mutant checks
but not at a release, where only ``dpb_tb`` binds, and ``dpb_tb`` was then
kept as locked. The clean build R6 (commit ``7b622d3``) gave the same draws in both
configurations' sign-off, with 25 of 30 by ``dpb_tb`` alone at 160 MHz. In
the 160 MHz release run on R6's build the command set mutant 13, the inverted
test pin of lane 2's MAC clock gate, aside by its rule for clock gate test
pins, and ``dpb_tb`` alone caught 26 of 30 with survivors 3, 12, 17 and 18.
In every other run mutant 13 stayed a survivor, as it does when the command's
analysis does not finish. So the 160 MHz release verdict of release 1.3 rests
on that analysis, and there mutant 18 is caught only by the sweep
(``runs/023-apb-reset-sweep.rst``). Release 1.4 closes that caveat, as
given below.

The sweep has since moved into ``dpb_tb`` (commit ``22cbac5``), and the extra
bench is gone. The draws on R6's build with commit ``1f9abb6``
(``runs/024-sweep-in-testbench.rst``) counted ``dpb_tb`` alone and left
mutant 13 a survivor in both configurations:

.. list-table::
   :header-rows: 1

   * - Configuration
     - All modules
     - Control
     - Mutant 18 caught by
   * - 130 MHz
     - 26 of 30
     - 16 of 20
     - resets run, seed 10
   * - 160 MHz
     - 26 of 30
     - 16 of 20
     - resets run, seed 12

Run alone from the compiled mutant bench with ``+signoff_mutant=18``, both
resets runs fail at both clocks in the sweep, the first sweep error of each
being:

.. code-block:: text

   6.25 ns, seed 10:  sweep: load with the fall at 565153.949 ns, 4 clk edges after the setup edge at 565133.519 ns: not carried out
   6.25 ns, seed 12:  sweep: load with the fall at 563084.455 ns, 4 clk edges after the setup edge at 563064.260 ns: not carried out
   7.692 ns, seed 10: sweep: load with the fall at 580958.144 ns, 4 clk edges after the setup edge at 580933.519 ns: not carried out
   7.692 ns, seed 12: sweep: load with the fall at 584891.190 ns, 4 clk edges after the setup edge at 584864.260 ns: not carried out

At 7.692 ns seed 12 fails first in the older APB reset trials ("APB reset in
cycle 5 of a counter clear: request sampled 41.9 ns before the reset was not
carried out"). The survivors are those described above: 3, 12, 13 and 17 over
all modules, and 97, 98, 99 and 103 in control logic. Mutant 5 (an address
bit of coefficient SRAM 1 stuck at 1) was set aside by the command's rule
and redrawn in both draws.

The locked testbench now carries the sweep. The clean build R7 (commit
``0060977``, ``runs/025-clean-build-r7.rst``) drew the same mutants, and its
sign-off and release runs, which count ``dpb_tb`` alone, gave:

.. list-table::
   :header-rows: 1

   * - Run on R7
     - All modules
     - Set aside and redrawn
     - Control
   * - 130 MHz sign-off
     - 26 of 30 (survivors 3, 12, 13, 17)
     - 5
     - 16 of 20 (survivors 97, 98, 99, 103; 104 equivalent)
   * - 160 MHz sign-off
     - 27 of 30 (survivors 3, 12, 17)
     - 5, 13
     - 16 of 20 (survivors 97, 98, 99, 103; 104 equivalent)
   * - 130 MHz release
     - 27 of 30 (survivors 3, 12, 17)
     - 5, 13
     - 16 of 20 (survivors 97, 98, 99, 103; 104 equivalent)
   * - 160 MHz release
     - 27 of 30 (survivors 3, 12, 17)
     - 5, 13
     - 16 of 20 (survivors 97, 98, 99, 103; 104 equivalent)

All four runs ended in SIGNOFF PASS, and release 1.4 is made from R7 on
that verdict. The command sets a mutant aside, without proof, only when it
changes nothing but a RAM's pins while the RAM is idle, unused reads, the
order of words or scan mode. Mutant 5 sets SRAM 1's address bit 5 to 1 only
in the address register's hold, in cycles without an access, where the SRAM
ignores its address. All 24 runs of ``dpb_tb`` pass with it, so it cannot be
seen at the ports, and a copy of the RTL with the same bit forced in the read
address fails 22 of them. Mutant 13 shows only when its clock gate's test pin
rises, and that pin is held at 0 outside scan shift. The 130 MHz sign-off run
caught 26 of 30 with mutant 13 a survivor, so release 1.4's verdict does not
rest on the set-aside of mutant 13, and the caveat of release 1.3 above is
closed by release 1.4.

The survivors 3, 12 and 17 over all modules and 97, 98, 99 and 103 in control
logic stay as weaknesses of the testbench. Reading the RTL found no test at
the ports that would catch mutants 3 or 12, which change idle clock enables
and a gate enable in reset, and mutant 17 changes a scan path that exists
only on a stitched netlist. Each would need a check inside the design (the
collars' idle clock enable, a four-state check of the enable at the fall of
``rst_n``) or a stitched netlist, and ``dpb_tb`` may not reach inside the
design (run 025 gives the test that would catch each). No proof was made for
any of them.

The clean build R8 of release 1.5 (commit ``a71ed5d``,
``runs/026-area-recovery.rst``) drew the same mutants. Its two sign-off runs
and two release runs all caught 26 of 30 over all modules, with mutant 5 set
aside and redrawn and survivors 3, 12, 13 and 17, and 16 of 20 in control
logic, with survivors 97, 98, 99 and 103 and mutant 104 proved equivalent.
All four ended in SIGNOFF PASS, and release 1.5 is made from R8 on that
verdict. Mutant 13, which R7's release runs set aside, is a survivor in each
of them; it shows only when its clock gate's test pin rises, which only a
scan shift through that gate on a stitched netlist would do, and it stays a
weakness of the testbench beside 3, 12 and 17.

The step record's expressions moved the draw. The clean build R9 of release
1.6 (commit ``411f429``, ``runs/027-step-record.rst``) caught 26 of 30 over all
modules in both sign-off runs, with mutant 5 set aside and redrawn, mutant 24
proved equivalent and survivors 3, 14, 15 and 19, and 17 of 20 in control
logic, with survivors 100, 101 and 105 and mutants 99 and 106 proved
equivalent. The survivors are release 1.5's 3, 12, 13, 17, 98, 99 and 103
under new numbers. Release 1.5's 97, the wait counter bit, is now 99 and was
proved. Of the five mutants drawn from the step record, four were caught by
the ``resets``, ``registers`` and ``loader`` runs (the check bit stuck at 0,
the record gate open in scan mode, the record's buffer inverted, the restore
flag inverted) and one was proved equivalent. The release runs on R9 are
given in run 027. Release 1.7 keeps the RTL, and the sign-off and release runs
on its clean build R10 (``runs/028-area-release-1-7.rst``) drew the same
mutants with the same verdicts (all 54 alike in the 130 MHz sign-off run and in both release runs).

APB reset sweep
---------------

The sweep checks the outcome of a write cut by ``apb_rst_n`` against the
table in Converter bank interface, Resets. It was written from the interface
specification alone as a testbench of its own, and it now runs inside
``dpb_tb`` (task ``apb_reset_sweep`` in ``tb/dpb_tests.sv``) with its trials
and checks unchanged. Both resets runs (seeds 10 and 12) sweep once, with the
bank stopped, after the exact release latencies and before the BIST trials,
at the run's own ``+period_ns``. Each trial writes ``COEF_DATA`` or a
``SLOT`` register, drops ``apb_rst_n`` at a chosen time after the
``apb_clk`` edge that samples the setup phase, counts the rising ``clk``
edges in between from the clock it sees, holds the reset for 40 to 80 ns,
and reads the register back once accesses succeed again. A load that is
carried out moves ``COEF_ADDR`` by exactly one, so a request carried out
twice is seen too.

The falls sweep 0 to 12 ``clk`` periods after the setup edge, with eight load
phases and three ``SLOT`` writes in each period, and 12 more trials fall up to
29.5 ns before the setup edge. Each sweep makes 167 trials and checks, after
every release, that reads fail up to the fifth ``apb_clk`` edge and pass from
the sixth. A part of the sweep that was never tried (an edge count from 1 to
10, the before-setup trials, or one of the two ready edges) is an error. The
model is told of every write that was carried out, and the slots are written
back to their earlier values at the end, so the rest of the run is judged as
before. The sweep alone takes about 0.3 s at RTL. The twelve runs took 20.9 s
together at 7.692 ns and 14.7 s at 6.25 ns with it (commit ``22cbac5``),
against 18.6 s and 16.7 s before, once each on an otherwise idle machine. The
sweep draws from the run's random sequence, so the later trials of a resets
run differ from those before it.

The test name ``reset_sweep`` runs the sweep alone after the power-up
sequence, followed by a read of every register. It is not one of the
testbench's twelve runs and serves the netlist runs below.

On the RTL every write at 3 or more edges was carried out, none at 2 or fewer,
and none with the fall before its setup phase, at both clocks. Three edges at
zero delay is one fewer than the interface promises, which allows one edge
for the synchronizer. Planted errors in copies of ``tb/dpb_tests.sv`` (not
kept) failed at both clocks in the ``reset_sweep`` run, each with:

.. code-block:: text

   table exactly once from 2 edges:  sweep: load with the fall at 12659.532 ns, 2 clk edges after the setup edge at 12648.913 ns: not carried out
   before-setup writes expected:     sweep: load with the fall at 124605.234 ns before the setup edge at 124608.913 ns: carried out although the reset fell before its setup phase
   ready edge 5:                     sweep: read 080 at apb_clk edge 5 after the release failed
   a second load after a taken one:  sweep: load ... 3 clk edges after the setup edge ...: COEF_ADDR 8d3 went to 8e1, carried out twice
   watchdog of 3,000 cycles:         watchdog expired at cycle 3001
   3 offsets instead of 13:          sweep: no SLOT write at 4 or more clk edges

``make reset-sweep`` runs the ``reset_sweep`` test of ``dpb_tb`` on the
synthesized and routed netlists in the netlist simulator, at 7.692 ns and
6.25 ns, seeds 1 and 2, from X and from a random start: 16 runs. The runs
from X give the step record's cells a random start, since no reset clears
them. The random start named the testbench's instance ``dut`` until the step
record came, which matched no module, so until then those runs had started
from X too. It now names the block's module. It then
plants mutant 18 into a copy of the routed netlist, by tying the select of
the multiplexer that takes ``u_core_peer_reset.crossing_live``, directly or
through the buffers and delay cells that hold repair may put in front of it,
to 1, and both clocks must fail with a lost request. On R6's netlists all 16 runs passed with
loads carried out from 3 edges, and the planted copy failed at both clocks
with loads lost at 0 to 5 edges, in 76 s for the whole target:

.. code-block:: text

   reset sweep: planted-6.25-seed1-x: fails as it must, loads lost at edge counts 0,1,2,3,4,5
     BENCH FAIL: cycle 4753: sweep: load with the fall at 29097.888 ns, 4 clk edges after the setup edge at 29077.311 ns: not carried out
   reset sweep: PASS, 16 runs on 2 netlists, and the planted bypass fails at 2 periods

The sign-off gatesim check runs every run of ``dpb_tb`` on both netlists, the
resets runs and their sweeps included.

The sweep runs at zero delay, so no synchronizer goes metastable, and the
count of four, which allows for one, is checked only as "exactly once from
four". A ``clk`` edge at exactly the time of the setup edge or the fall is
not steered away from, and is left out of the count. The sweep keeps the bank
stopped and ``rst_n`` high, and it does not cut reads.

SRAM hold in test mode
----------------------

Both enables of every SRAM are held at 0 while ``scan_mode`` is 1 (Converter
bank interface, SRAMs in test mode). The hold came to release 1.2 as the
metal-only change ``sram_scan_hold`` (commit ``45733b7``), with its RTL,
testbench and interface patches applied to a copy of the sources. The
patches are now applied to the RTL, the testbench and the interface, so the
SRAM wrappers hold the enables and every build checks the hold. The
testbench's part was written from the patched interface, not from the RTL,
and adds a test-mode trial to the end of the loader run, so the run count
stays at twelve. The other eleven runs were not changed.

The trial loads the coefficients of types 5 and 4 and the states of slots 4
and 3 in every lane. With the link quiet for 64 to 80 cycles it raises
``scan_mode`` between ``clk`` edges, with ``scan_en`` at 0. In test mode it
loads the same words again with every bit inverted (each APB write must end
without an error), sends voltages, sets the slot table, enables the bank and
raises the step strobe, stops the bank, starts BIST and lets it run 3,200 to
4,000 cycles, past the two March elements that write every word of all 21
SRAMs. It then stops both free clocks, shifts for 1,100 to 1,300 cycles with
``clk`` and ``apb_clk`` on one 40 ns waveform and a new random bit on every
``scan_in`` before each edge, and leaves test mode by the exit order, so that
the resets cut BIST. None of this is given to the model, because the interface
leaves it undefined. After the exit every register must read its reset value,
and only the slot table, ``CTRL`` and the voltages are set again. Two steps,
one reading buffer B and one reading buffer A, use all 20 operands of both
types, so every one of the 21 SRAMs is read, and all 72 currents must equal
the model's, which holds the words loaded before test mode. The loader run
takes 63,845 cycles with the trial, against a watchdog of 120,000.

On a netlist the shift loads a random bit into every flip-flop of the chains,
which are at most 1,045 long, so the steps after the exit also show that the
exit's resets leave nothing behind that the checks read. In release 1.2 the
trial passed on the patched RTL and, in the change's sign-off run, on the
patched synthesized netlist and the changed layout's netlist from all four
starts (``gatesim``, 24 of 24 items). On the current sources the sign-off
bench check passes at RTL in both speed grades (16 of 16 items in each).

Three faults in ``tests/cases/faults`` take a hold out of the RTL wrappers,
and both configurations list them with ``fails = "bench"``. The ``faults``
check plants each in a copy of the project, and the loader run fails on each,
as it did on release 1.2's base RTL, which had no hold:

.. list-table::
   :header-rows: 1

   * - Fault
     - First failing line of the loader run
   * - ``lane_buffers_not_held``: the lane buffers' wrapper holds nothing
     - ``BENCH FAIL: cycle 62926: current 210 is re 146290 im 30520, expected re 154052 im 32868``
   * - ``coef_srams_not_held``: the coefficient SRAMs' wrapper holds nothing
     - ``BENCH FAIL: cycle 62926: current 210 is re 0 im 0, expected re 154052 im 32868``
   * - ``bist_port_not_held``: both wrappers hold ``A_MEN`` only
     - ``BENCH FAIL: cycle 62926: current 210 is re 0 im 0, expected re 154052 im 32868``
   * - release 1.2's base RTL, without the hold
     - ``BENCH FAIL: cycle 62926: current 210 is re 0 im 0, expected re 154052 im 32868``

The three fault lines come from ``signoff run signoff/dpb.toml --only faults``
on commit ``da63cac`` (6 of 6 items passed, 510 s), and the last from the
sign-off bench check on commit ``38d122d`` with the RTL patch taken back out
of the change's copy. Step 3, the first after the exit, starts at cycle
62,888. In the 160 MHz configuration's ``faults`` check the loader run failed
on the same three faults at cycle 70,676 (step 3 starts at 70,638), with
current 210 at re 90036 im 310482 for ``lane_buffers_not_held`` and at re 0
im 0 for the other two, where re 93613 im 333412 was expected.

What the trial does not show: at RTL there are no chains, so ``scan_en`` only
opens the clock gates and BIST goes on writing during the shift. The exit's
resets cut BIST, not a step, so a reset that falls in a step's SRAM access in
test mode is not tried. Entering test mode under reset and shifting under
reset are not tried, and there is one entry point for the one seed of the run.
Nothing is compared in test mode (``scan_out``, the step's currents and the
BIST result are undefined there). A hold that failed only for words that the
two steps do not read would not show, although every SRAM is read. The
wrappers' hold is checked on its own by the unit bench of ``make sram-rule``.
It runs both wrappers with ``scan_mode`` at 1 for 400 cycles in which the
functional and BIST inputs change at random, and requires ``A_MEN`` and
``A_BIST_MEN`` at the macro to be 0 at every clock edge. A copy of the
256x48 wrapper without the hold on ``A_MEN``, and one of the 512x32 wrapper
without it on ``A_BIST_MEN``, must fail there. The same bench runs the
``A_BIST_EN`` rule's cases on both wrappers with ``scan_mode`` at 0. On the
netlists the scan hold run below checks the held enables at the SRAM pins, in
its one sequence.

Scan test on the netlists
~~~~~~~~~~~~~~~~~~~~~~~~~

The project's scan shift simulation (``tests/scan_shift``) takes the SRAM hold
to the routed netlists, where the chains exist. Given ``--hold pass``, the
default of ``make scan-shift``, it runs a second testbench,
``scan_hold_tb.sv``, after tracing the chains. It loads the
coefficients of type 5 (all 16 rows and 20 operands, so all five coefficient
SRAMs) and states 0 to 15 of slot 0 in every lane, with the link quiet for 80
``clk`` cycles raises ``scan_mode`` between edges with ``scan_en`` at 0, stops
both free clocks, and shifts 1,301 cycles (the longest chain, 1,045, and 256
more) with ``clk`` and ``apb_clk`` on one 40 ns waveform and a random bit on
every ``scan_in``. It leaves by the exit order: ``scan_en`` to 0 with
``scan_mode`` still 1, both resets low, ``scan_mode`` lowered while they are
low, then the resets released. Two steps from the ports follow, slot 0 of
every lane with every harmonic enabled and new voltages on the link, the first
reading buffer B and the second buffer A. The testbench then loads the same
words again, resets the block the same way without test mode, and runs the
same two steps. The 64 currents after test mode must equal those of the
second pass, all with ``link_out_valid`` at 1, with ``STEP_COUNT`` 2 and
``PARITY_COUNT`` and ``INVALID_COUNT`` 0 in both passes, and at least 32 of
the reference currents nonzero. The testbench needs no model: the second
pass is the reference. While ``scan_mode`` is 1, ``A_MEN`` and
``A_BIST_MEN`` of all 21 SRAMs, read through the netlist's instance names,
must be 0 at every rising edge of ``clk``, of ``apb_clk`` and of each SRAM's
``A_CLK`` and ``A_BIST_CLK``; an unknown value fails too.

A third pass checks the step record through scan test, where the chains and
the record's registers left off them exist. It loads the same words, resets
the block, runs the first step, goes through test mode four times, and runs
the second step. Both currents must equal those of the second pass, and
``STATUS.CURRENT`` must read after each trip what it read before the first.
Four trips are made because a record that shift overwrote can still come out
right, with a probability of about one in four. The record's cells start at
random values (``SIM_RECORD_START``), since no reset clears them and the
netlist simulator starts every other cell from X.

``make scan-hold-fault`` also runs the hold on a copy of the routed netlist
whose record gate takes its test enable from ``scan_en``, so that shift
clocks the record. On that copy the run must fail on the record alone, with
no SRAM enable at 1. On a working build of the step record with a single
trip, that copy passed, because the overwritten record came out right by
chance, which is why the pass makes four. With four, on the working build of
commit ``4e1fa0d``, the copy printed::

   scan hold: record: CURRENT 1 before test mode and 0 after, 0 currents of pass 2 differ from pass 1
   scan shift: hold FAILS as it must on the step record: CURRENT 1 before test mode and 0 after, 0 currents of the step after test mode differ, the SRAMs still held

and the build's own netlist passed with CURRENT 1 before and after and no
current different.

``make scan-shift`` runs it on the build's routed netlist. ``make
scan-hold-fault`` runs it on a copy of that netlist in which the gate before
``A_MEN`` of coefficient SRAM 2 takes ``scan_mode`` as 0, so the pin follows
the core in test mode. ``tests/scan_shift/plant_hold_fault.py`` makes the
copy: it follows the pin back through buffers to the gate, finds the gate's
input that comes from the ``scan_mode`` port, and ties it to the value that
the port has in operation. On that copy the run must fail both ways, with an
SRAM enable at 1 in test mode and with currents that differ. Both targets
are in ``make ci`` and ``make signoff``. On the working build of commit
``4ef00ae`` (routed DEF ``7f627fb4e4d1``), the hold run printed:

.. code-block:: text

   make scan-shift:
   scan hold: 57704 edges checked with scan_mode at 1, 0 with an SRAM enable not at 0, 0 with one at 1
   scan hold: 64 currents compared, 0 differ, 0 errors
   scan shift: hold PASS, 64 currents equal after test mode, no SRAM enable at 1 at 57704 edges in test mode

   make scan-hold-fault:
   hold fault: _075848_ (sg13g2_nor2b_2) pin A was net1449 from scan_mode, now 1'b0; u_coef_store.g_sram[2].u_sram.u_macro A_MEN follows the core in test mode
   scan hold: error at 140103.632 ns: SRAM enables 00000x000000000000000000000000000000000000 at an edge of clk with scan_mode at 1
   scan shift: hold FAILS as it must: 18877 of 57704 edges in test mode with an SRAM enable at 1 (32077 not at 0), 64 of 64 currents differ after test mode

In release 1.2 the same run passed on the changed layout's routed netlist
(57,714 edges) and failed on the base's, which had no hold, with an enable at
1 at 57,425 edges and all 64 currents differing. Two copies of the changed
netlist, each with one enable pin of one SRAM reconnected to its ungated
driver by hand (not kept), failed too:

.. list-table::
   :header-rows: 1

   * - Pin reconnected
     - Result
   * - ``A_MEN`` of coefficient SRAM 2
     - 15,455 edges with an enable at 1; 40 currents differ
   * - ``A_BIST_MEN`` of lane 5, buffer B
     - 22,583 edges with an enable at 1; the 8 currents of lane 5 missing

The run shows one seed and one entry point. No capture cycle (a clock pulse
with ``scan_en`` at 0) is given in test mode, APB, link and strobe inputs are
held at 0 in it, and only the words of slot 0 are compared.

The 160 MHz grade
-----------------

The testbench is the same for both grades, and the bench runs with each
grade's design description, so the 160 MHz configuration runs every test with
a 6.25 ns ``clk``. The full-load step takes 2,525 cycles in both. Three checks
keep the grade a drop-in and a pure change of clock:

* ``make grade-check`` compares the grade's design description, constraints
  and sign-off configuration with the 130 MHz ones. The design descriptions may
  differ only in the period and target of ``clk`` and in the constraint files
  they give the flow, where the grade must name the grade's file for each of
  the 130 MHz ones (``constraints/dpb_160.func.sdc`` for
  ``constraints/dpb.func.sdc``). The constraints may differ only in the lines
  that set ``core_period`` and ``core_setup_uncertainty`` and in their title,
  and the configurations only in their limits, design description and mode
  constraints. Its self-test plants 18 differences in copies (a renamed reset
  port, a changed seed, the grade's design description on the 130 MHz
  constraints, on a missing file or with an extra file, an extra constraint
  line, a dropped fault and others), and each must fail.
* ``make lef-compare`` compares the LEF view with release 1.2's outline table:
  size, pin names, directions, layers, shapes and positions, and the supply
  taps. Its self-test moves, renames, turns and re-layers a pin, moves and drops
  a tap, widens the size and cuts the file, and each must fail. Release 1.2's
  own LEF passes against the table (run 019).
* The port windows are judged by sign-off timing of both configurations on the
  one layout, and the specification gives them at sign-off's figures.

Not checked
-----------

A flagged current is matched by any cycle with ``link_out_valid`` low that
shows its tag and data. A stale value on the port can therefore stand in for a
flagged current whose data is zero, and its wrong write-back is then caught
only by the next step that reads it. The counters are not driven to their
saturation at 0xFFFF. The testbench checks in every cycle that ``scan_out`` is
0 while ``scan_mode`` is 0. The loader run tries test mode once (see SRAM
hold in test mode). The chains are flushed by the scan shift
check, not by the testbench.

BIST defects are planted only during BIST, as one bit flipped or held stuck in
one word of an SRAM. Coupling, address and read-path faults are not tried.
The flips of the first BIST may fall in the pad bits 46 and 47 of a buffer
word (seed 9 flips bit 46 in lane 2 buffer A and bit 47 in lane 7 buffer B),
but the bits that a BIST leaves behind are drawn from bits 0 to 45 only, so no
run leaves a pad bit at 1 for a step to read. Every defect in a coefficient SRAM
is cleared again by a later March write, because the testbench does not know
which coefficient a word of a coefficient SRAM holds, so a coefficient left
nonzero by a failed BIST is not checked.

The stuck bit of seed 9 is bit 2 of word 6 in lane 1 buffer A, stuck at 1,
and the step after the second BIST reads that word. A copy of the testbench
that did not take the bit into the model's word (not kept) failed there:

.. code-block:: text

   BENCH FAIL: cycle 199889: flagged current 020 never driven with its tag and data
   BENCH FAIL: cycle 202805: counter 020 reads 48, expected 24 to 24

A seed that puts the stuck bit in buffer B, or stuck at 0, leaves a word that
the next step writes before any step reads it, or no bit at all, so the word
that a stuck bit leaves is seen at the ports for some seeds only. The word left
by the late flip is read as a parity error with seed 9, and a copy of the
testbench that did not take it into the model failed at cycle 128787.

Each model finds its SRAM number from its instance path alone, so a netlist
that renamed the lane or store scopes would leave the models without a number.
A model without one reports an error. Two models that took the same number
would leave another SRAM without a defect in the first BIST, which then fails
its check of all 21 bits, but no check counts the models directly. A planned
defect that does not act is caught by the model's own error at the end of its
session, as a plan broken in a copy of the package showed (a flip aimed at
word 279 of a 256-word buffer, not kept):

.. code-block:: text

   ERROR: tb/dpb_sram_models.sv:137: SRAM model: SRAM 4 session 1: planned flip of word 279 bit 46 made 0 times, expected once

The bist run passes on the synthesized and the routed netlist from the four
gate-level starts, with the same defects as at RTL (the sign-off gatesim check
on commit 3e40a1e, 24 of 24 items). The model counts a session only where it
sees ``A_BIST_EN`` low and then high at two clock edges, so a start state with
``A_BIST_EN`` high before the reset is not taken for a BIST.

The power-up reset drives ``scan_mode`` high for its first 2 ns, although the
interface gives ``scan_mode`` as static. No clock edge falls in that time, so no
register takes a value from it. The releases come 1 ns later than they did
while the resets were low from time zero, so ``rst_n`` is still low for at
least the specification's 80 ns.

The reset runs are at zero delay, so they cannot show the race of a crossing
flop cleared just before an edge. Their trials of each reset pin alone pass on
the RTL of the freeze as well, and stand as a check of the outcomes at the
ports. A core reset loses at most one word of each SRAM, but the model forgets
every word of the cut step that it cannot show to be kept, so a step after the
reset checks only the words that the run loads again or that rows 4h had
finished with. The simulator's SRAM models never lose a word, so no run sees a
loss at RTL or on a netlist. The rule was tried once on the RTL with
``+test=resets`` seed 10 and words of the SRAM models flipped just after the
core reset in mid-step, in a copy of the testbench that reached into the
design and was not kept. A flipped coefficient of row 0 made the run fail, in
the steps after the reset. A flipped coefficient of row 2, or a state of slot 0
flipped to a parity error, passed, as the specification allows. Before this
rule the state with a parity error made the run fail, and a flipped coefficient
0 of row 0 passed, because the run then wrote coefficients 0 and 1 of row 0
after each core reset.

The landing points of the two resets in mid-step are set from the model's
view of the currents. On the RTL in ``+test=resets`` seeds 10 and 12, the
currents of row 0 leave 42 cycles after the strobe's sampling edge and the step
ends 93 cycles after it. The core reset alone therefore lands after row 0 and
before the end of the step, and the two resets together land before the
currents of row 0 leave. A pipeline of another length would move these points,
and the runs would not show it.

A load that a core reset cuts in the early reset trials writes state 0 of
slot 0 in lane 0, because the reset clears ``STATE_ADDR`` to 0, and the model
then leaves that word's parity unknown. On some starts (``+test=resets`` seeds
1, 3, 4, 8, 16, 18, 20 and 21 at RTL, and seed 12 under three of the four
netlist starts) one current in each of the two steps before the mid-step reset
is therefore checked for its data and tag but not for its valid bit.

The core reset and the APB reset in mid-BIST each land once in a resets run,
64 to 9,700 cycles after the BIST start is answered. BIST makes its first SRAM
access about 43 cycles after the core takes the start and its last access to
a lane buffer about 9,769 cycles after. The core takes the start about 13
cycles before it answers the write, so both resets land while every SRAM is
accessed. These landing points follow from the controller's schedule in the
RTL, and a longer schedule would move them without any run showing it. The
SRAM wrappers check that ``A_BIST_EN`` changes only between quiet edges, and
they skip a change that comes between ``clk`` edges only. A core reset that
falls in the time step of a rising ``clk`` edge is therefore not tried in
mid-BIST, and neither is one while BIST switches the SRAMs to or from their
BIST ports. The resets run fails on a controller whose core reset, falling in
the March, leaves BIST busy, or leaves the SRAMs on their BIST ports with the
functional accesses held. Before these trials were added, the second of these
passed both resets runs and the BIST run.

After the cut the model takes every SRAM word as lost, so the steps that
follow check only the words loaded again, and what an interrupted BIST leaves
in the others is not checked. ``BIST_RESULT`` holds 0 throughout the March
whether or not ``rst_n`` clears it, and no resets run makes BIST fail, so a
reset that does not clear the fail bits would not show.
