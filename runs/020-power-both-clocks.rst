020: power at both clocks
=========================

The 160 MHz grade has one layout, closed at the grade's constraints and judged
at 130 and 160 MHz. ``make power-modes`` still read its period from
``design.json`` (130 MHz) and its constraints from the flow's settings, which
now name the 160 MHz files, so one run mixed the two grades. It now runs once
for each grade, in a folder of its own with that grade's design description
and constraints (``make power-modes-130``, ``make power-modes-160``), and
``make checks`` judges the targets at both. The power script fails before it
simulates when the description's core period and the constraints' differ.
Paired with the 160 MHz constraints, the 130 MHz description fails as it must::

    power windows: FAIL: design.json clocks the core at 7.692 ns but constraints/dpb_160.func.sdc at 6.25 ns

Both grades ran side by side, with three threads each, in 21 minutes, on a copy
of the clean build of commit ``60d2d37`` (DEF checksum ``510552141183``) with
the scripts of commit ``b5a59d3``. These are power runs P8 and P9 (Converter
bank power, Results). Both workloads ended in ``BENCH PASS`` on the netlist and
every pin was annotated in every mode. Lines from ``modes.txt`` of P9::

    mode     corner  load    window    cells    clock   SRAMs*    total        VDD drop        VSS drop  limit verdict
    full     typ     1.00     32.50   101.58    29.95    27.92   159.44     8.51  0.709     8.31  0.693      -       -
    full     typ     1.25     32.50   126.98    37.43    34.89   199.30    10.64  0.886    10.39  0.866    2.0    PASS
    power modes: self-test: the full window fed at one tap a rail drops 6.844% at 1.25 times its power and fails the 2% limit as it must

Release 1.2's figures are from runs P7 (power) and R4, and its counts from the
floorplan check and synthesis report of its rebuild (run record 019). Power is
at the typical corner, and the SRAM part of it is an estimate.

=======================================  =================  =================  ============
Figure                                   1.2, 130 MHz       R5, 130 MHz        R5, 160 MHz 
=======================================  =================  =================  ============
cells synthesized, 21 SRAMs among them   79,901             82,273             same
registers synthesized                    8,357              8,357              same
placed cells, spares apart               94,109             99,457             same
spare cells, share of placed             1,740, 1.82%       1,740, 1.72%       same
spares' reach, farthest free point (um)  226                226                same
cell area, flow (um2)                    2,922,059          2,972,343          same
utilization of the core                  62.9%              64.0%              same
scan chains, flip-flops each             8, 1,044 or 1,045  8, 1,044 or 1,045  same
full load, cells and SRAMs (mW)          128.1              129.9              159.4
full load, SRAMs (mW)                    22.7               22.7               27.9
fundamental only (mW)                    22.5               22.2               27.3
idle (mW)                                8.3                8.0                9.7
scan shift, 25 MHz (mW)                  40.3               41.2               41.2
idle cells / full load, limit 15%        7.9%               7.5%               7.4%
fundamental cells / full load, 25%       21.1%              20.5%              20.5%
fundamental SRAMs / full load, 25%       8.0%               8.0%               8.0%
worst drop at 1.25 x full load, 2%       0.70%              0.72%              0.89%
full load at the fast corner (mW)        161.1              163.3              200.5
registers behind clock gates, 90%        91.0%              91.0%              same
=======================================  =================  =================  ============

Every target passes at both clocks. The grade cost 2,372 synthesized cells
(3.0%), 5,348 placed cells (5.7%) and 1.1 points of utilization. The layout
adds about 3,000 more cells to the synthesized netlist than release 1.2's did,
and it holds 786 more buffers and 321 more delay cells. At 130 MHz full load
draws 1.8 mW (1.4%) more than release 1.2 and scan shift 0.9 mW more. At
160 MHz every functional mode draws 1.23 times its 130 MHz power, the ratio of
the clocks, and the worst drop at 1.25 times full load rises to 0.89%. The
chains, the spares and the gating share did not change.

The README's 77,881 logic cells synthesized for release 1.2 could not be
traced to a report. The synthesis report of its rebuild gives 79,901 cells,
79,880 without the SRAMs, so the table counts both releases from that report.
``make gating`` and the floorplan check read the netlist and DEF alone, so
they ran once for both clocks. The clock report and the rest of ``make
checks`` were not run here.
