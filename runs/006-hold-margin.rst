006: hold margin for the SRAMs' inputs
======================================

Sign-off's ``slack``, ``electrical`` and ``clocks`` groups passed on run 005, but with 26 ps of
hold at the fast corner, on the write data into a lane buffer::

  g_lane[3].u_lane.write_word[15]$_DFF_P_/CLK  ->  g_lane[3].u_lane.u_buf_b.u_macro/A_DIN[15]
                              0.3301    1.3483   library hold time
                                        0.0262   slack (MET)

The SRAMs' hold times are large (0.33 ns at the fast corner, 1.08 ns at the slow one), and
sign-off extracts the fast corner with the lower RC of the rules, which shortens the wires that
hold repair had counted on. Repairing hold with 0.15 ns in hand, in place of 0.1 ns, cost about
370 more hold buffers at the clock tree and 91 at global routing and some setup slack; routing stayed clean.

.. list-table::
   :header-rows: 1

   * - Figure
     - Margin 0.1 ns (run 005)
     - Margin 0.15 ns
   * - Hold buffers at the clock tree
     - 1,525
     - 1,894
   * - Cells and SRAMs
     - 2.881 mm2
     - 2.886 mm2
   * - Flow's final slack, setup and hold
     - 0.637 and 0.067 ns
     - 0.523 and 0.105 ns
   * - Sign-off's worst setup and hold slack
     - 0.575 and 0.026 ns
     - 0.381 and 0.070 ns
   * - Overflow and router violations
     - 0 and 0
     - 0 and 0

On this layout sign-off's ``slack``, ``electrical``, ``clocks``, ``placement``, ``macros``,
``grid``, ``antenna``, ``routing`` and ``drc`` groups passed (``drc`` with the kit's main rules
in 634 s; its extra rules and the density rules were not run). ``power``, ``ir``, ``lvs`` and the
function and logic groups were not run.
