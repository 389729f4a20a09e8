017: the change sram_scan_hold in metal
=======================================

In scan shift each SRAM's ``A_MEN``, ``A_BIST_MEN`` and ``A_BIST_EN``
followed scan flip-flops, so the SRAMs drew 20.9 mW of the 57.9 mW of scan
shift (power run P4) and lost their contents in scan test. The change holds
both enables at 0 while ``scan_mode`` is 1. Its RTL, interface and testbench
are patches in ``eco/sram_scan_hold/`` that ``make eco-copy`` applies to a
copy, and ``eco/sram_scan_hold/eco.tcl`` makes it on the base's routed
database with spare cells and routing only.

The script gates each of the 42 enables with a spare AND gate beside its SRAM
and one spare inverter of ``scan_mode`` for each SRAM. It brings
``scan_mode`` to the 21 inverters through a spare ``buf_8`` beside the pin
and five spare buffers, one for each group of inverters at about the same
height:

.. code-block:: text

   eco: scan_mode through spare_g00_04_7 at 0.4 884.5
   eco: group 0 of 4 inverters from spare_g06_00_7 at 1334.8 151.2
   eco: group 2 of 5 inverters from spare_g07_04_7 at 1538.4 906.1
   eco: group 4 of 4 inverters from spare_g06_08_7 at 1320.0 1633.0
   eco: 144 nets to route again

A first version put a spare diode on every load of these nets, which gave
two nets ten loads against the library's fanout limit of 8. Diodes now go
only on a net that the antenna check finds. The check found none, with the
diodes and without them. The diode path was tried once with a planted report
that named the group net of the coefficient SRAMs: five diodes went on its
five inverters and the net was routed again with no violation (not kept).

The incremental route took 144 nets and ended with no router DRC marker and
no antenna violation. The whole stage runs in about 10 seconds on eight
threads. Two clean builds, each a fresh clone with an empty build folder at
eight threads, gave the same routed DEFs: the base's checksum
``fc67034fffb3`` and the change's ``9403560c0b6f``. The first built commit
``38d122d`` (``make gds eco-layout``), the second is run R4 of commit
``45733b7``, whose flow and change scripts are the same. The working build
folder, built stage by stage, has the same two checksums.

=====================================  ===============  ===============
Figure (flow's own timing)             base             with the change
=====================================  ===============  ===============
setup slack, slow corner (ns)          1.016            1.016
hold slack, fast corner (ns)           0.109            0.108
hold slack, shift mode, fast (ns)      0.109            0.132
router DRC markers                     0                0
=====================================  ===============  ===============

Proofs, run by ``make eco-checks`` and ``make eco-equiv-base`` with
``scan_mode`` free and only ``scan_en`` held at 0:

.. code-block:: text

   equiv: netlist: [eqcheck] Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
   equiv: netlist: PASS, equal to the RTL
   equiv: netlist: [eqcheck] Verdict: NOT-EQUIVALENT (exit 1)
   eco-equiv-base: the base netlist differs from the patched RTL, as it must

The first two lines prove the changed layout's routed netlist against the
patched RTL, the last two the base's routed netlist against the same RTL.

The change's full sign-off run on the same layout (``--record``, run before
R4) ended in SIGNOFF PASS with 31 checks, ``frozen`` among them:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 503 s
   PASS  gatesim      24 of 24 items passed, 804 s
   PASS  drc          3 of 3 items passed, 3201 s
   PASS  faults       3 of 3 items passed, 159 s
   SIGNOFF PASS dpb_sram_scan_hold: 31 passed; not applicable: rebuilt, levels, record

``frozen`` reported no change to the base layers, the placement, the clock
tree, the pins, their order, the outline or the ports, with 0 cells added,
removed, resized or moved. The release figures are in run record 018.

Scan test on the routed netlists
--------------------------------

Added after release 1.2, on the same two layouts (routed DEFs
``fc67034fffb3`` and ``9403560c0b6f`` in the working build folder): the
project's scan shift simulation with the SRAM hold (``--hold``, Verification,
Scan test on the netlists). It loads coefficients and states, enters test
mode, shifts 1,301 cycles of random data through all eight chains, leaves by
the exit order, and compares two steps from the ports with the same steps after
a fresh load without test mode, while it holds all 42 SRAM enables to 0 at
every clock edge in test mode. ``make eco-checks`` runs it on the changed
layout, ``make eco-hold-base`` on the base, which must fail:

.. code-block:: text

   changed layout (make eco-checks, scan-shift):
   scan shift: hold PASS, 64 currents equal after test mode, no SRAM enable at 1 at 57714 edges in test mode
   scan shift: PASS, 8 chains shift after exactly their lengths, and a chain one flop short fails

   base (make eco-hold-base):
   scan hold: error at 140103.632 ns: SRAM enables 01xx000100010x000x00xx0xx0x0x0000x00x10x0x at an edge of clk with scan_mode at 1
   scan shift: hold FAILS as it must: 57425 of 57714 edges in test mode with an SRAM enable at 1 (57645 not at 0), 64 of 64 currents differ after test mode
