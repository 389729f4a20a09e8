010: RTL changes for the second review, and the margins they cost
=================================================================

The second review's cases S1, S2 and S4 changed the RTL after its freeze at
``186e5c0``. The specification was changed first (rows copied in their first
inactive step, missing inputs read as zero, the other domain's reset
synchronized before the running domain clears its crossing flops), and its
changed sections were reviewed before the RTL (the review of the fixes in the
design review table). The bench checks were written from the specification and
seen to fail on the frozen RTL::

    +test=masks +seed=8    BENCH FAIL: cycle 23922: counter 020 reads 4, expected 8 to 8
                           BENCH FAIL: cycle 24448: current 044 is re -2097152 im -1329919,
                                       expected re -2097152 im -469380
    +test=parity +seed=4   BENCH FAIL: cycle 15582: flagged current 208 never driven with its tag and data
                           BENCH FAIL: cycle 15655: counter 020 reads 72, expected 40 to 40

The ``resets`` runs, which assert each pin alone in every cycle of a load, a
BIST start, a counter clear and a read, passed on the frozen RTL too, because
the race that S2 removes is one of wire delays that a zero-delay simulation
does not have.

The first layout of the changed RTL showed two losses of margin, each traced
to its cause before it was fixed:

* The new bound of 2 ns from ``rst_n`` to the APB side's peer synchronizer
  became the worst setup path (+0.65 ns in the flow). ``rst_n`` enters on the
  east edge and crosses the die through seven buffers to the APB side, whose
  clock has a 20 ns period. The bound for that pin became 4 ns, which the
  derivation in the clocking notes allows.
* A timing-only sign-off run on that layout read +0.020 ns of hold at a lane
  buffer's data pin (``write_word[20]`` to ``u_buf_b`` ``A_DIN[20]``) where the
  flow read about 0.09 ns. The flow now inflates the SRAMs' hold checks by 30%
  (``SRAM_CHECK_DERATE``), so that hold repair leaves the room that sign-off
  reads.
* The next timing-only run read +0.583 ns of setup on a multiplier path
  (``operand_coef[17]`` to ``product_im_re[36]``) where the flow read +0.680.
  Setup repair now aims at 0.8 ns (``SETUP_MARGIN``), for 0.24% more cell area.

Timing-only sign-off runs (slack group), worst over modes:

=====================================  ===========  ===========  ===========
Figure                                 S2           first fix    settled
=====================================  ===========  ===========  ===========
setup slack, slow corner (ns)          0.682        0.583        0.796
hold slack, fast corner (ns)           0.050        0.020        0.111
flow's setup / hold (ns)               0.715/0.102  0.680/0.097  0.883/0.080
synthesized cells                      79,088       79,901       79,901
die (um)                               2,672.16 x   2,677.44 x   2,677.44 x
                                       1,780.38     1,784.16     1,784.16
=====================================  ===========  ===========  ===========

The 0.020 ns figure is from a layout between the two, with the 2 ns bound. The
die grew by 0.4% with the synthesized area and stays under the specification's
4.8 mm2. The flow's hold figures include the inflated SRAM checks.

The same work replaced the coefficient store's read-spacing assertions, which
kept their history with ``$past`` on the store's gated clock. A read that a
core reset cut short still counted at the next step, and a four-state run
started from unknown history, so the ``registers`` run failed in the
simulator (not in Verilator) on the assertion alone. The checks now take their
history from the read pipeline's own registers, which the reset clears.
