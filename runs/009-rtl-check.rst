009: register-by-register check against the RTL
================================================

Sign-off's ``rtl`` check failed in run S2 on 2,240 lane pipeline registers, while the sequential
proof of the same routed netlist (``make equiv``) and every bench run on both netlists passed. The
check reads the RTL with its own SystemVerilog reader (slang in Yosys, flattened) and the routed
netlist from the DEF, pairs the registers of the two, and proves for each pair that the next state
is the same function of the paired current states and the inputs. A clock gate is taken as an
enable. Only ``scan_en`` is held (at 0, from ``[[inserted]]``), so ``scan_mode`` and every other
input are free. Points that the proof leaves open are run for 64 random runs of 20,000 cycles from
matching start states. The check's folder holds the reader's scripts, the proof's ABC command and
the random runs' simulator, but no command line for each random run.

Traced register
---------------

``g_lane[0].u_lane.command_buf`` loads ``cur_buf`` at every edge of ``clk_mac``, the core clock
behind the root gate ``u_clock_root.u_gate_lanes`` and the lane's ``u_gate_mac``. The routed
netlist has the same cascade of ``sg13g2_slgcp_1`` cells. The flop's D is ``lane_cur_buf``
through two inverters, its reset pin is tied high and its SCE is ``scan_en`` through four
inverters. The MAC gate's GATE pin is an OR of ``u_sequencer.channel_read[0]``, ``read_command``,
``fetch_valid``, ``operand_valid``, ``product_valid``, ``row_done`` and ``result_valid``, which is
``mac_enable``. The two designs part at ``cmd_read``. In the netlist lane 0 reads
``channel_read[0]``, element 0 of ``logic channel_read [PAIRS]``. The check's reader flattens that
unpacked array with element 0 in the top bit and names it ``channel_read[3]``. It does the same to
every unpacked array (element 0 of ``stage_read [6]`` is its ``stage_read[5]``).

Cause
-----

The sequencer keeps four copies of each channel register (``channel_read``, ``channel_addr``,
``channel_first``, ``channel_last``, ``channel_row``), one per lane pair, and the coefficient store
four copies of ``channel``. The copies have the same data and reset, so no function tells them
apart and the check pairs them by name. Under the reversed names each lane pair reads a different
copy in each design. The copies are equal from reset on, which is why the sequential proof and the
bench pass. From random start states they are not equal, so every register whose next state depends
on a lane's command inputs differed. In the check's own read of the RTL, 3,512 registers reach a
channel copy through their data or through the enable of a gate on their clock. All 2,240 that
failed are among them. Of the others, 1,152 are valid bits, accumulators and result registers whose
next state does not depend on ``mac_enable`` (the gate is open whenever they can change), and the
rest are the copies themselves. Other unpacked arrays (``stage_*``, ``shadow_*``, ``entry_*``) were
paired correctly, because each of their registers differs in function.

Ruled out:

* Scan inputs. ``scan_en`` reaches only the SCE pins of the 8,286 scan flip-flops and the 60 clock
  gates, none inverted. ``scan_mode`` reaches only the eight ``scan_out`` AND gates and the four
  reset bypass multiplexers, as in the RTL.
* The gate cascade. ``dpb_clock_gate`` instantiates the same ``sg13g2_slgcp_1`` that the netlist
  holds, so both designs have the same latch-based gate. The check proved 8,400 of 8,400 clocks and
  edges, and proved the valid bits behind the MAC gate (``fetch_valid``, ``operand_valid``,
  ``product_valid``).
* Registers without reset. ``read_command`` has a reset and failed. ``acc_re`` and ``acc_im`` have
  none, are behind the same gate, and were proved.

Fix
---

The channel copies are declared as packed arrays (five declarations in ``dpb_sequencer.sv``, one in
``dpb_coef_store.sv``). Both readers then name copy p alike (``channel_read[p]``, and
``channel_addr[8p+bit]``), and lane 0 reads ``channel_read[0]`` in both. The function is unchanged.
Synthesis was also tried with its setting that names unpacked arrays as Yosys does. That renamed
the APB request registers that the constraints name and gave 249 clock gates for 60, so it was
dropped.

.. list-table::
   :header-rows: 1

   * - Figure
     - S2 layout (commit 186e5c0)
     - Packed channel copies
   * - ``rtl`` registers
     - 2,240 of 8,402 differ
     - 7,161 of 8,270 proved, none different
   * - ``rtl`` random runs
     - differences found
     - 0 differences in 64 runs of 20,000 cycles
   * - ``make equiv``
     - pass (E2)
     - pass
   * - Cells synthesized, flip-flops
     - 79,088, 8,286
     - 79,556, 8,286
   * - Router's final slack, setup slow and hold fast (ns)
     - 0.715 and 0.102
     - 0.585 and 0.090
   * - Cells and SRAMs (mm2), router DRC
     - 2.873, 0
     - 2.873, 0

Lines from the sign-off reports, before (S2) and after::

    FAIL  rtl          5 of 6 items passed, 870 s
            fail registers: 2240 of 8402 registers' next states differ from the RTL

    PASS  rtl          7 of 7 items passed, 518 s
            note: not a full proof: 1109 of 29163 compare points rest on 20000 random cycles

The 1,109 points that rest on random runs are mostly the lanes' product registers, whose
multipliers the proof does not settle. The row ``dpb:rtl:registers`` is taken out of
``signoff/pending``.

On the changed RTL sign-off's ``design`` and ``bench`` checks passed (16 of 16 runs, 2,525 cycles
for the full-load step), and on the new layout the ``rtl`` check, ``make equiv`` and
``make flow-gate`` passed. No whole sign-off run was made, so sign-off's timing, DRC, LVS, gatesim,
coverage, mutants and crossings, the power windows, the gating share, the scan shift and
``runs/signoff.csv`` were not renewed.
