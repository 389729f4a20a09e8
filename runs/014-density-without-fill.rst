014: the kit's density rules on the unfilled block
===================================================

The block carries no metal or active fill, since the chip fills the whole die.
To tell the chip team how much fill the block needs, a snapshot of commit
``8abe410`` with ``[decks] density = true`` (and the extra rules left out) ran
``drc`` alone on the GDS of run R1, which R2 repeats. It took 21 minutes. The
main rules passed again, and every density minimum failed, as expected without
fill::

    pass deck: ran 590 KLayout rules, density; markers in .../drc
    fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
    fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
    fail rule/M2Fil.h: 24 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
    figures: drc_violations=99

==========  ==============  =============  =============
Layer       Block density   Minimum        Maximum
==========  ==============  =============  =============
Activ       33.0%           35%            55%
GatPoly     21.9%           15%
Metal1      28.0%           35%            60%
Metal2      16.3%           35%            60%
Metal3      19.9%           35%            60%
Metal4      20.1%           35%            60%
Metal5      20.2%           35%            60%
TopMetal1   31.2%           25%            70%
TopMetal2   0.0%            25%            70%
==========  ==============  =============  =============

No layer is over its maximum, so fill alone can bring the block within the
rules. The 99 markers are the global minimums of Activ, Metal1 to Metal5 and
TopMetal2, and the 800 x 800 um windows of Metal1 to Metal5 (M1Fil.h to
M5Fil.h, 3 to 24 windows each). The sign-off configuration keeps density off,
because the fill belongs to the chip, and this run does not change that.
