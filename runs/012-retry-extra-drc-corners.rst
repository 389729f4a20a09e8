012: mutant draw again, the kit's extra DRC rules and power at the corners
==========================================================================

Three runs on the layout of the clean build R1 (commit ``dd7c96d``), with no
change to the design.

Mutant draw
-----------

The ``mutants`` check was run again alone (``--only mutants``, own output
folder) from commit ``8abe410``, to see whether the command's analysis now
settles any of the five survivors that it leaves open at this size. It took
189 s and gave the same draw and the same verdicts as S2, S3 and R1::

    OPEN  mutants      1 of 2 items passed, 189 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
            pass control: 80 % (at least 70), 16 of 20 caught (2 others proved equivalent)

The survivors are still numbers 2, 3, 12, 13 and 17 of the draw over all
modules, for the reasons that ``signoff/pending`` gives, so that row stays.

Extra DRC rules
---------------

``make signoff`` left the kit's extra rules out until now, to save time. A
snapshot of commit ``8abe410`` with ``[decks] extra_rules = true`` ran ``drc``
alone on R1's GDS::

    PASS  drc          3 of 3 items passed, 2816 s
            pass deck: ran 862 KLayout rules; markers in .../drc
            note: density was not checked

=========================  =============  =============
Figure                     R1 (main)      012 (extra)
=========================  =============  =============
KLayout rules run          main set       862
markers                    0              0
time (s)                   819            2,816
=========================  =============  =============

The sign-off configuration now runs the extra rules in every run. A
``--release`` still leaves them out at this size. Density was not checked,
because the block carries no metal fill (see the integration notes).

Power at the slow and fast corners
----------------------------------

Run P5 is ``make power-modes`` of commit ``f8dd2e7``, which adds the full
window at the slow and fast corners, in a clone of that commit on a copy of
R1's build. Every figure of run P4 repeated exactly, and the new rows are:

=====================  ===========  ===========  ===========
Full load              slow         typical      fast
=====================  ===========  ===========  ===========
supply (V)             1.08         1.20         1.32
power (mW)             103.8        127.5        160.3
worst drop (mV)        5.93         6.55         7.47
worst drop (%)         0.55         0.55         0.57
=====================  ===========  ===========  ===========

Two trials of the same script from a random start state, to test the cause of
the 1.2% between the sign-off power and P4, failed in their workload
(unexpected currents from cycle 34), because the generated flip-flop models
take an asynchronous reset only at an edge, and a reset net that starts low
has none, also when the testbench drives the resets high at time zero and low
just after it. Converter bank power, Against the sign-off
figure, gives the details. Neither trial was committed.
