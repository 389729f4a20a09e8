Design review
=============

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it. Each row gives the failing case, its severity, the
fix taken into the plan, and the test or run that covers it. The coverage
column names bench runs (``+test=NAME``) and sign-off checks; its state is kept
in the README's table of open items.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Slot 3 runs with mask 0001 and is set to 0101 for the next step. Voltages
       of inactive harmonics were dropped, so every row of the next step read
       an input with no voltage, was written with inverted parity and stayed
       poisoned until a reload.
     - serious
     - Voltages for disabled slots and inactive harmonics are written like any
       other. A missing voltage marks that step's currents invalid and is
       counted, with correct parity written. Only parity errors poison a state.
     - bench run ``+test=missing`` (a harmonic and a slot enabled while
       running, with and without their voltages, one invalid step, then
       recovery)
   * - R2
     - The 512x32 read takes 6.45 ns at the slow corner and left about 0.4 ns,
       which a clock gate on each coefficient SRAM used up.
     - serious
     - Coefficients are interleaved over the five SRAMs by operand position, so
       each is read at most once in five cycles, and the read data is taken two
       cycles later (multicycle of two). No SRAM has a clock gate of its own.
     - the assertion in ``dpb_coef_store`` in every bench run, and slow-corner
       setup on those paths in sign-off
   * - R3
     - After an odd number of accesses both toggles rest at 1. A core reset
       alone cleared the core's receiver, so the core replayed the last request
       after release. An APB reset let the core take a half-cleared address.
     - serious
     - A crossing reset in each domain, cleared by either reset pin, clears both
       ends of every toggle pair and the APB side's core-ready flag. Requests go
       only while core-ready is set, otherwise the access fails.
     - bench run ``+test=resets`` (each reset alone in every cycle of a
       handshake, at minimum length, and an access in the first cycle after
       each reset)
   * - R4
     - A voltage arriving two cycles before a BIST start was written into a lane
       buffer next to the change of ``A_BIST_EN``, which the datasheet forbids.
       Voltages drained during BIST were lost without a count.
     - serious
     - Link inputs are dropped and counted while BIST runs. The BIST controller
       holds the queue drain and the loader off around each change of
       ``A_BIST_EN``.
     - bench run ``+test=bist`` with link traffic around its start and end, and
       the datasheet-rule assertion in each SRAM wrapper; the run passes on
       the RTL and on both netlists (sign-off ``gatesim``)
   * - R5
     - A strobe 2,575 cycles after the last, or one held high for two cycles,
       swapped the buffers while slot 7 still read operands.
     - moderate
     - Only a rising edge of ``step_strobe`` while the sequencer is idle starts
       a step. Every other rising edge is ignored and counted as an overrun.
     - bench run ``+test=overrun`` (early, double and held strobe)
   * - R6
     - ``scan_en`` was held by case analysis in both modes, so its net of about
       10,500 pins was timed in no mode.
     - moderate
     - In ``shift`` only ``scan_mode`` is held. ``scan_en`` is a timed scan
       input with its own buffer tree.
     - sign-off ``--early`` in both modes, and the timing group of the whole
       sign-off run
   * - R7
     - With mask 0001 a write-back at the end of a fixed 20-cycle frame came 9
       cycles after the row's last read, past the 8-cycle bound.
     - moderate
     - A row ends at its last active operand and its write-back follows 6
       cycles later. Write-backs are at least 17 cycles apart and the queue
       depth is derived from that.
     - the write-back assertion in ``dpb_sequencer`` in runs with every mask
       and the 256-voltage bursts at the queue's bound, both in ``+test=masks``
   * - R8
     - In a fundamental-only step the walk ends near cycle 660 while voltages
       keep arriving. A lane root gate that followed only the walk dropped
       those writes without a count.
     - moderate
     - The lanes' root gate is also open while the queue or the distribution
       bus holds a phasor or the output chain shifts, from a registered
       queue-not-empty one cycle ahead of the bus.
     - the fundamental-only phase of ``+test=workload`` with late voltages,
       checked against the model on RTL and on the netlists (sign-off
       ``gatesim``)
   * - R9
     - 10,500 scan flip-flops at 63.5 to 69 um2 already took 0.7 mm2 of the
       planned 1.4 mm2 of cells, so the die would sit at about 70%.
     - moderate
     - The area was derived from the kit's cell sizes with tree and repair:
       about 1.7 mm2 of cells, a core of about 5.2 mm2.
     - cell and area counts of synthesis and placement in the run records. The
       synthesized cells came to 1.09 mm2, so the core was sized from the
       measured area (4.64 mm2) rather than the 5.2 mm2 estimate

Second review
-------------

A second reading of the plan found four more cases. S1, S2 and S4 changed the
RTL after its freeze, with the specification changed and reviewed first (see
below).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - State
   * - S1
     - A slot or harmonic that is off for an odd number of steps resumes from
       the state of two steps back, because its words in the other buffer
       were not written. The reference model keeps two buffers the same way,
       so the bench agrees with the design.
     - serious
     - Copy the states of a slot or harmonic that is switched off from the
       current to the next buffer in its first idle step, in the frames that
       it frees.
     - fixed: the specification, the reference model and the RTL copy a row in
       its first inactive step. The ``masks`` run masks harmonics and slots
       for one and two steps and compares the currents after they return. On
       the frozen RTL it failed (``+test=masks +seed=8``: "counter 020 reads 4,
       expected 8 to 8", "current 044 is re -2097152 im -1329919, expected re
       -2097152 im -469380"), and it passes on the fixed RTL. A planted fault
       without the copy is caught by the bench (sign-off ``faults``)
   * - S2
     - A reset of one domain clears the crossing logic in the running domain
       asynchronously, so two flops of a toggle pair can clear on either side
       of an edge and repeat a held request, or an APB write can complete
       while the core resets.
     - serious
     - Synchronize the assertion of the other domain's reset as well, and
       block requests and responses before the toggles clear.
     - fixed in structure: each domain synchronizes the other pin, blocks,
       then clears its crossing flops one edge later, and each toggle has two
       more receiving registers (clocking notes, Resets). The race itself is a
       matter of about 0.2 ns of wire and is shown by the structure, which the
       sign-off ``crossings`` check reads, not by the bench. The ``resets``
       runs assert each pin alone, at its minimum length, in every cycle of a
       load, a BIST start, a counter clear and a read, and check that each
       access completes once or ends with ``apb_slverr`` and that nothing
       repeats. They passed on the frozen RTL as well, because zero-delay
       simulation cannot show the race. A planted fault that lets the other
       pin clear the crossing flops again is caught by ``crossings``
   * - S3
     - The two-cycle path from the coefficient SRAMs is not valid if BIST
       reads one SRAM at consecutive edges.
     - serious
     - BIST issues one operation every second cycle, and compares two edges
       after each read. The coefficient store asserts the spacing for both
       ports.
     - handled: the assertion holds in every bench run, ``+test=bist`` passes
       on RTL and netlists
   * - S4
     - After power-up without BIST, input words hold random bits, so the
       first step after loading only the states poisons most converters with
       parity errors.
     - moderate
     - The loader also writes input words 16 to 19 (index 16 to 19 of
       ``STATE_ADDR``), with parity, and sets their received flags. A user
       who loads the states alone still meets the case.
     - fixed: an input whose received flag is clear is read as zero without a
       parity check, and ``rst_n`` clears every flag. The ``parity`` run
       plants never-received inputs with bad parity through ``PARITY_INJECT``
       and a step with the slot disabled, and expects one invalid step and
       valid currents after it with no reload. On the frozen RTL it failed
       (``+test=parity +seed=4``: "flagged current 208 never driven with its
       tag and data", "counter 020 reads 72, expected 40 to 40"), and it
       passes on the fixed RTL. A port can plant the word, so the bench shows
       it on the RTL and both netlists. A planted fault that checks the
       parity of a missing input is caught by the bench

Review of the fixes for S1, S2 and S4
-------------------------------------

The specification's changes for S1, S2 and S4 were read against the
requirements, before the RTL was changed, with concrete cases for the reset
lengths against both clocks, the copy frames against the write-back bound and
the step's 2,600 cycles, and BIST and the loader around a copy. The
specification was then fixed for each finding below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 48

   * - Id
     - Failing case
     - Severity
     - Fix in the specification
   * - F1
     - With the block acting on ``take`` and only one register after the
       toggle synchronizer, a cleared toggle resolved early and a peer
       synchronizer resolved late let ``accept`` load at the same edge as the
       block, so a held request ran again.
     - serious
     - Two registers after each toggle synchronizer, ``peer_up`` gating
       ``take`` and ``response_match``, and the decision registers named.
   * - F2
     - The margin depended on the reset pin reaching the peer synchronizer no
       later than the cleared toggle reached its receiver.
     - moderate
     - The extra register gives a full period, and the functional
       constraints bound each pin's path to the peer synchronizers (4 ns for
       ``rst_n``, 2 ns for ``apb_rst_n``).
   * - F3
     - With ``apb_clk`` stopped during ``rst_n``, the APB side never blocks or
       clears, and a held request runs after the reset.
     - moderate
     - Both clocks must run during either reset, and the synchronizers sit on
       the free clock.
   * - F4
     - The core-ready figures of the APB section were one edge short for the
       new release sequence.
     - moderate
     - Figures taken from the RTL's release sequence.
   * - F5
     - The received flags after ``rst_n`` were not specified, and S4's rule
       depends on them.
     - moderate
     - ``rst_n`` clears every received flag, and loaded inputs then read as
       missing.
   * - F6
     - A load cut by ``rst_n`` may be stored while the access ends with
       ``apb_slverr``, against "an access that fails has no effect".
     - moderate
     - The exception is stated, with the latest edge of a normal completion.
   * - F7
     - Under ``apb_rst_n`` "had already reached the core" could not be
       checked at the ports.
     - moderate
     - The outcome is given in ``clk`` edges between the setup edge and the
       fall, with one edge for the synchronizer, and in ``apb_clk`` edges for
       the APB side. The APB reset sweep of the resets runs of ``dpb_tb``
       checks it at both clocks.
   * - F8
     - ``rst_n`` clears the SRAM controls asynchronously, so the word in
       access, or BIST's contents, are not kept.
     - moderate
     - The claim that SRAM contents are kept is limited to those cases.
   * - F9
     - "Writes it unchanged" contradicted the parity rule for a copied word
       with one bad parity bit.
     - minor
     - The copied word's parity is given.
   * - F10
     - "The last one computed, in both buffers" did not hold across ``rst_n``.
     - minor
     - Stated from the first step after ``rst_n`` or a load.

Found to hold, by working the cases: the reset-length bounds (64.6 ns for
``rst_n``, 15.4 ns for ``apb_rst_n``) and overlapping resets in either order;
an access launched in the cycles before the APB side sees ``rst_n`` ends with
``apb_slverr`` and is never taken after the reset; the copy arithmetic
((16384 x + 8192) >> 14 = x for every 22-bit x); the write-back of a copied
row 6 cycles after position 19, within the 8-cycle bound; write-backs at
least 17 cycles apart with copied rows, so the queue depth of 16 stands; a
step of at most 128 frames; masks changing every step, a slot disabled and
enabled again, ``CTRL.ENABLE`` cleared between steps, a strobe overrun, and
BIST or a load before a copy. The tests that cover each case are given in the
second review's table.

Review of memory BIST and resets in mid-BIST
--------------------------------------------

A reading of the verification notes against the mutant check's survivors
found that the testbench never saw BIST fail and never cut a BIST with a reset
while it accessed the SRAMs. Both are gaps in the testbench, not in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - No run makes BIST fail, so ``STATUS.BIST_FAIL``, the fail bits of
       ``BIST_RESULT`` and the collars' compare path are only seen at 0. A
       collar that compares nothing, or whose write enable is inverted so
       that each March read writes the expected value through, passes
       every run.
     - serious
     - The SRAM macros get the project's own simulation model: the kit's
       behavioural core with defects that the run's plusargs select
       (``+sram_defects=1`` and the seed). The testbench stays at the ports
       and computes the expected result from the same plan.
     - bench run ``+test=bist`` (a flipped bit in every SRAM sets all 21
       result bits, a stuck bit in one lane buffer and a flip in one
       coefficient SRAM set exactly their two bits, and a BIST after them
       passes), on the RTL and both netlists (``gatesim``); the mutant
       check's draw (``mutants``)
   * - M2
     - No run resets the core while BIST accesses the SRAMs, because the
       SRAM wrappers' assertion on ``A_BIST_EN`` fired when a reset cut an
       access, although the interface allows the words to be lost then.
     - moderate
     - The wrappers' assertion skips a change of ``bist_en`` between clock
       edges (assertion code only). ``make sram-rule`` shows that it still
       fires at an edge.
     - bench run ``+test=resets`` (``rst_n`` alone at a seeded cycle of the
       March: status and result cleared, a start in the first cycle after
       the core leaves reset fails, a new BIST passes, and a load and two
       steps are predicted); ``make sram-rule``
   * - M3
     - No run resets the APB side alone while BIST runs.
     - minor
     - The interface states that BIST runs to its end and its result reads
       once the core-ready flag is set again.
     - bench run ``+test=resets`` (``apb_rst_n`` alone in the March under a
       voltage in every cycle: 10,296 voltages dropped, result read after
       the APB side is back)

Review of the spare cells and the change sram_scan_hold
-------------------------------------------------------

The spare cells of the base layers (Converter bank specification, Spare
cells) and the metal-only change ``sram_scan_hold``, which holds both enables
of every SRAM at 0 while ``scan_mode`` is 1, were reviewed against the
requirements and the plan before release 1.2 (commit ``45733b7``) was built.
Row E0 is the change itself, the others are the review's findings. The hold
has since been folded into the RTL, so the last column names where each check
runs now, with the release's own checks where they ended with the change.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E0
     - In scan shift each SRAM's ``A_MEN``, ``A_BIST_MEN`` and ``A_BIST_EN``
       follow scan flip-flops. The SRAMs draw 20.9 mW of the 57.9 mW of scan
       shift (power run P4), lose their contents in scan test, and see
       ``A_BIST_EN`` change at edges where a port is enabled, against the
       datasheet's rule.
     - moderate
     - Change ``sram_scan_hold``: ``A_MEN`` and ``A_BIST_MEN`` are the
       enables AND NOT ``scan_mode``, made on spare cells in metal only in
       release 1.2 and now in the SRAM wrappers of the RTL.
     - the loader run's test-mode trial (``bench`` of both configurations);
       three faults that drop a hold (``faults`` of both configurations);
       ``make scan-shift`` (the SRAM hold through scan test on the routed
       netlist) and ``make scan-hold-fault`` (the same on a copy with one
       ``A_MEN`` not held, which must fail); ``equiv`` of the routed netlist
       with the RTL
   * - E1
     - The rule for entering test mode named steps, loads and BIST, but not
       the link. A voltage queued before ``scan_mode`` rises is written to a
       lane buffer at the next edges, and ``scan_mode`` rising just before
       such an edge cuts ``A_MEN`` inside the SRAM's setup window, so the
       interface's promise that every word is kept did not hold for it.
     - moderate
     - The interface lets test mode start under reset, or else only with no
       step, load or BIST running and ``link_in_valid`` at 0 for 64 ``clk``
       cycles, and raises ``scan_en`` no earlier than the next ``clk`` edge.
     - the loader run enters test mode by this rule (``bench`` of both
       configurations), and so does ``make scan-shift``
   * - E2
     - The change's script put a spare diode on every load of its long
       ``scan_mode`` nets, so a group net of five inverters and the root
       net of five buffers each had ten loads, over the library's fanout
       limit of 8.
     - moderate
     - Diodes go only on a net that the antenna check finds, and a group
       has at most eight inverters. The check found no net, so no diode is
       used.
     - release 1.2's sign-off of the change (``electrical``, ``antenna``)
       and the script's log. The script went with the change, and a layout
       built from the current RTL uses no spare cell for the hold.
   * - E3
     - The plan said that the gating share stays at 90% with 119 more
       ungated registers, but the 30 spare flip-flops take 30 of those.
     - minor
     - The plan gives 119 in all and 89 after the spare flip-flops.
     - ``make gating`` on every build (release 1.2: 7,632 of 8,391
       registers, 91.0%)
   * - E4
     - The plan and flow notes gave a die 0.48 um narrower than the layout,
       and the spare cells' clearance from an SRAM took a cluster as 40 um
       wide, while a cluster with a flip-flop is 48.5 um.
     - minor
     - The figures follow the layout, and the clearance is taken from the
       cells of the widest cluster.
     - ``make floorplan-check`` on every build (outline, keep-outs, spares)

Review of the 160 MHz speed grade
---------------------------------

The job of the 160 MHz grade, a faster grade of the block in release 1.2's outline
with the SRAM hold in the RTL, was reviewed against the requirements and the
project as it stood at release 1.2, before the job was started.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The floorplan sized the core from the synthesized cell area, set the
       centre band from the lanes' share, let the pin placer choose positions
       and put the taps at the band's middle. Synthesis at 6.25 ns grows the
       cells, so die, pins and taps would move, the chip's abstract would
       change, and about 1% more cell area breaks the die goal of 4.8 mm2.
     - serious
     - The floorplan reads die, core, every pin's layer, shape and place, the
       ten taps and the SRAM places from release 1.2's routed layout. The
       growth is taken inside that core (utilization 64.0%, which misses
       the specification's 62% and stays open in ``signoff/pending``), and
       the clock insertion delay is reported beside release 1.2's (Converter bank
       integration notes, Clocks).
     - ``make lef-compare`` on every build (size, pins, layers, shapes,
       taps, with planted moves that must fail), and ``size`` in both
       configurations
   * - G2
     - The locked testbench checks BIST length and port timing exactly, so an
       extra read register for the 256x48 SRAM's access would fail the bench,
       and a survivor that new MAC logic brings cannot get a better test.
     - serious
     - Closure by synthesis, floorplan, clock scheduling and repair. The lane
       buffer read closes by clocking its registers late, not by a new
       stage. No RTL was changed for speed.
     - ``bench`` and ``mutants`` in both configurations. At 160 MHz mutant
       18 of the peer reset survived the locked testbench, because the faster
       core takes a request before the resets run's older rule applies, and
       the 160 MHz release run of R6 passed with 26 of 30 only because the
       command set mutant 13 aside in that run. The APB reset sweep now runs
       inside both resets runs of ``dpb_tb`` and catches mutant 18 at both
       clocks, so ``dpb_tb`` alone catches 26 of 30 in both configurations
       with mutant 13 counted as a survivor (run 024). The locked testbench
       now carries the sweep. The sign-off and release runs on the clean
       build R7 (run 025) passed at both clocks, the release runs with 27 of
       30 and 16 of 20 by ``dpb_tb`` alone, mutants 5 and 13 set aside by the
       command's rule (idle SRAM pins, a clock gate's test pin). The 130 MHz
       sign-off run caught 26 of 30 with mutant 13 a survivor, so release
       1.4, made from R7 on the command's verdict, does not rest on mutant
       13, and release 1.3's caveat is closed (Verification, Mutants).
   * - G3
     - The change's three faults patched files of the copy that its make
       rules made under ``build/``, which the fold removes, and the SRAM hold
       run's failing case ran on a base that no longer exists.
     - serious
     - The faults patch the SRAM wrappers in ``rtl/`` and each fails the
       loader run. The hold run's failing case is a planted fault on a copy of
       the routed netlist.
     - ``faults`` in both configurations, ``make scan-hold-fault``
   * - G4
     - Release 1.2 was named by a tag, which the project's main does not
       carry, and once the grade's limits and the testbench are locked, a
       checkout of release 1.2 fails the lock check.
     - serious
     - Releases are named by commit in the README, with their layouts'
       checksums. Release 1.2 was rebuilt from its commit at the start of the
       job and its checksums recorded. The README says that its sign-off was
       that of its time.
     - run 019 (rebuild of release 1.2, DEF and view checksums equal to
       R4's)
   * - G5
     - The solver link's input budget did not add up at 6.25 ns: 5.0 ns
       outside, a 0.835 ns hold delay cell and 0.42 ns of setup against
       6.06 ns, because hold repair padded every input with a 0.15 ns margin.
     - serious
     - The input window was worked out at sign-off's figures (Converter bank
       specification, 160 MHz speed grade). Hold repair keeps 0.08 ns, the
       SRAMs' hold room comes from their check derate, and the link registers
       stand beside their pins, near the mean arrival, with no offset listed.
     - ``slack``, ``clocks`` and ``sdc`` of ``signoff/dpb_160.toml``
       (setup +0.116 ns, hold +0.033 ns on the link inputs)

Review of the area recovery
---------------------------

Three cases were worked through before the area recovery of release 1.5
(``runs/026-area-recovery.rst``), which cuts repair, clock and hold cells in
release 1.4's outline.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - A hold margin of 0 fails the flow's gate (about -0.026 ns after
       routing) and sign-off (about -0.047 ns) for about 5,000 um2 of cells.
     - serious
     - Hold repair keeps 0.08 ns in hand after each repair at the clock tree
       and global route stages, and the SRAM checks' derate falls only to
       1.4, which left the SRAM pins 0.120 ns of hold at sign-off.
     - ``make flow-gate`` on the final slack, and ``slack`` in both
       configurations (hold +0.062 ns at the fast corner, run 026)
   * - A2
     - A rebuilt tree moves the insertion delay. With the fast mean 0.04 ns
       later, the link input hold at the chip falls to about -0.007 ns.
     - serious
     - Leaves grow from 60 to 80 um only. Wider leaves (100 and 120 um) and
       smaller tree buffers moved the registers' or the link registers'
       clock beyond 0.02 ns fast or 0.05 ns slow and were dropped.
     - ``make clock-report`` against R7's table (registers 0.888 and 2.099 ns,
       link inputs 0.900 and 2.057 ns, fast and slow), and ``slack`` and
       ``clocks`` in both configurations
   * - A3
     - Ties shared before routing's repair_design are split again, and the
       spare cells' ties are at the fanout limit already.
     - minor
     - Ties are shared after the last repair_design, eight pins a tie cell,
       and their nets are marked so that later repairs leave them. The spare
       cells' ties stay as ``flow/spares.tcl`` makes them.
     - ``electrical`` in sign-off (fanout 8 of 8), ``make floorplan-check``
       and the equivalence proof (``make equiv``)

Review of the step record
-------------------------

The step record (Converter bank interface, Buffers) changes the behaviour of
``rst_n`` and test mode, so the cases below were worked through with the
specification's new text before the RTL was changed, and again against the
RTL and the flow afterwards. Rows K1 to K3 shaped the record itself, K4 to K6
its implementation and checks, and K7 and K8 came from the layout of the new
RTL (``runs/027-step-record.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - After test mode, or after ``rst_n`` alone, A was current, so the first
       step read B. When the last step before the reset had written A (any odd
       number of steps since the previous reset), every state went back one
       step, and a row that was inactive across the reset was not copied.
     - serious
     - The record keeps the buffer that the last step wrote and the rows
       that it made active, and the sequencer restores both at the first edge
       out of reset.
     - the record trials of both ``+test=resets`` runs (both cases, with
       test mode and with ``rst_n`` alone), which fail on release 1.5's RTL,
       the planted fault ``k1_no_record_restore`` in sign-off, and the third
       pass of the SRAM hold run on the routed netlist (``make scan-shift``)
   * - K2
     - Scan shift opens every clock gate whose test enable is on ``scan_en``
       and capture clocks every enabled register, so a record on the chains,
       or behind a gate that synthesis inserts, is overwritten in test mode.
     - serious
     - An instantiated gate whose enable is cut by ``scan_mode`` and whose
       test enable is tied low clocks the record, and scan insertion leaves
       its 66 registers and the gate off the chains (``SCAN_KEEP_OFF``).
     - ``make scan-shift`` (four trips through test mode between two steps),
       and ``make scan-hold-fault``, which must fail with the gate's test
       enable on ``scan_en``
   * - K3
     - A step cut by ``rst_n`` after it wrote a row that it had made active,
       which the next step leaves inactive, would leave that row with the cut
       step's result in one buffer and the state before it in the other.
     - moderate
     - The record written in a step's second cycle still names the buffer
       that the step reads and holds the rows of both steps, so the first
       step after the reset reads the states before the cut step and copies
       such a row back into the other buffer.
     - worked through only. No run checks a row that only a cut step made
       active
   * - K4
     - Registers without reset start at random values, and the simulation
       models load each register's input at time zero, which made a valid
       record naming B as current and left the first step after power-up
       reading A.
     - moderate
     - The record is kept with its complement, and the check bits are the
       complement only when the gate opens for a write, so a power-up value or
       a stray edge fails the check (all but about 2\ :sup:`-33` of random
       values) and leaves the reset defaults.
     - every bench run after its power-up reset (``STATUS.CURRENT`` 0 and
       the first step reading B), and the sign-off gatesim's random starts
   * - K5
     - Netlist runs that start from X keep an unknown record, so
       ``STATUS.CURRENT`` and every buffer select stay unknown after reset.
       The reset sweep's random start named the testbench's instance, which
       matched no module, so its random runs had started from X as well.
     - moderate
     - Runs from X give the record's cells (``sg13g2_dfrbp_1``, used nowhere
       else) a random start, and the random start names the block's module.
     - ``make reset-sweep`` (16 runs, half of them from a real random
       start) and ``make scan-shift``
   * - K6
     - ``rst_n`` that falls in the cycle before a record write can leave the
       old record or a failed check, with the step's states kept.
     - minor
     - Stated in the interface specification (Buffers), like the SRAM word
       that such a fall can cost.
     - not tested: the case needs a fall within the setup window of the
       record's gate, which a zero-delay simulation does not model
   * - K7
     - Hold repair spent the link inputs' setup slack down to the flow's own
       zero, which sign-off reads about 0.05 ns lower, so 23 link inputs
       missed setup at 160 MHz by up to 0.016 ns.
     - serious
     - Hold repair after the clock tree and on global routes keeps the setup
       margin of 0.15 ns, as setup repair does.
     - ``slack`` in both configurations (+0.087 ns at 160 MHz, hold
       +0.053 ns)
   * - K8
     - The tree rebuilt for the new placement arrives 0.23 ns (slow) and
       0.09 ns (fast) later than release 1.5's, past the bar that release
       1.5 kept for a chip that does not rebalance.
     - moderate
     - None in the layout. The integration notes (Clocks) give the new
       latency, which the Liberty models carry, and a chip must balance to
       it.
     - ``make clock-report`` and ``clocks`` in sign-off
