021: closure of the 160 MHz grade
=================================

The 160 MHz grade is one layout in release 1.2's outline: the floorplan reads
die, core, pins, supply taps and SRAM places from the table of run 019, and
synthesis, placement, the tree and repair run against the grade's constraints
(6.25 ns, setup uncertainty 0.1875 ns). Two layouts were made. Each was judged
by the flow's own timing and by ``signoff run signoff/dpb_160.toml --only
timing`` on its routed database, and G2 also by ``signoff/dpb.toml --only
timing``.

G1: synthesis at 6.25 ns, release 1.2's settings
-------------------------------------------------

Synthesis at 6.25 ns gave 82,273 cells (1,111,734 um2 without the SRAMs,
2.3% more than at 7.692 ns) and estimated the clock missed by 0.08 ns. After
routing every internal path met, and sign-off failed only on the solver link's
inputs::

    FAIL  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.10688 ns (at least 0), link_in_valid to u_link_in.in_valid$_DFF_PP0_/D; 22 of 27492 endpoints miss, by 0.3589 ns in all

The path shows the cause. The input buffer drove 259 fF of wire to a register
far from its pin, and hold repair had added a 0.42 ns buffer behind it, because
the flow repaired hold to 0.15 ns on every path. At the fast corner the same
inputs held hold by 0.089 ns at sign-off, so most of that delay was margin.
The lane buffer read met by only 0.040 ns, with the read register clocked
0.19 ns before its SRAM.

============================================  ========  ========
Sign-off, 160 MHz, slow corner (ns)           G1        G2
============================================  ========  ========
worst setup                                   -0.107    +0.116
link input setup                              -0.107    +0.116
link input hold, fast corner                  +0.089    +0.033
link output setup                             +0.073    +0.195
lane buffer read (SRAM to register)           +0.040    +0.149
products after the read register              +0.252    +0.308
MAC accumulate into ``acc_re``/``acc_im``     +0.532    +0.531
multiplier products                           +0.173    +0.218
root clock gate enables                       +3.313    +3.447
worst hold, fast corner                       +0.089    +0.033
============================================  ========  ========

G2: port registers, late read registers, hold room by SRAM derate
------------------------------------------------------------------

Three changes went into the next run, each from a path of G1:

* The solver link's 163 port registers are moved beside their pins after
  global placement and held there while the rest settles
  (``PORT_FLOP_PORTS``, ``PORT_FLOP_INSET``).
* The lane buffers' 768 read registers get one ``sg13g2_buf_2`` in front of
  them on each of their clock leaves after the tree (``READ_SKEW_REGS``).
* Hold repair aims at 0.08 ns in place of 0.15 ns, and the SRAMs' hold checks
  are derated by 1.55 in place of 1.3, which keeps their room (about 0.1 ns on
  a hold time of about 0.3 ns at the fast corner). SRAM pins then held hold by
  +0.119 ns at sign-off, against +0.140 ns in G1.

The worst link input now has one delay cell (0.336 ns) between pin and
register, and its window is worked out in the specification's 160 MHz grade
section. Utilization went from 62.9% in release 1.2 to 64% (cell area
1,440,145 um2), and global routing ended with an overflow of one track. The
router reported no violation and no antenna fault.

::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=6.25 setup_slack_ns=0.11584 hold_slack_ns=0.033345

On the same layout the specification's 130 MHz configuration read::

    PASS  slack        42 of 42 items passed
    figures: period_ns=7.692 setup_slack_ns=0.7003 hold_slack_ns=0.033345

G2 was committed as ``60d2d37``. A clean build of that commit in an empty
folder gave the same routed DEF (sha256 ``510552141183``) as the working
build, in 3.7 minutes. No RTL was changed. The hold of 0.033 ns at the link
inputs is the smallest slack of the grade, and only timing was judged in this
run.
