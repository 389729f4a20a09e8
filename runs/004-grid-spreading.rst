004: Metal5 straps to spread the taps' current
==============================================

The block's supplies enter at five TopMetal1 taps a net. With only vertical TopMetal1 straps above
the rails, each tap's current reaches its neighbouring straps only through the rails and their
stacks of 20-ohm cuts, so the drop grows with the distance across the die. This run compared the
placed block with and without horizontal Metal5 straps, 2 um wide, one pair every 8 rows, midway
between rails, joined to TopMetal1.

Both used the same taps and a vectorless activity of 0.2 on every net at the typical corner
(191 mW), before the clock tree, so the worst figures include clock gates that drive whole
clock nets alone::

  without:  Average IR drop 1.62e-02 V   Worstcase IR drop 2.45e-02 V   Percentage drop 2.04 %
  with:     Average IR drop 8.15e-03 V   Worstcase IR drop 1.83e-02 V   Percentage drop 1.52 %

.. list-table::
   :header-rows: 1

   * - Net
     - Without Metal5 straps
     - With them
   * - VDD, worst and mean drop
     - 2.04%, 1.35%
     - 1.52%, 0.68%
   * - VSS, worst and mean drop
     - 2.03%, 1.34%
     - 1.23%, 0.66%

The straps take 13% of Metal5's tracks. On the final routed block, with the clock tree built,
the worst drop at an activity of 0.2 (228 mW) was 1.08% on VDD and 1.12% on VSS. These figures
are vectorless estimates; the sign-off limit of 1.6% applies to the power of the workload's
full-load window, which was not yet run.
