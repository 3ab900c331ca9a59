Known risks of the requirements, as built
=========================================

The requirements name three risks. This record gives the figures that show how the design handles each, from the final databases of the partition's fourth pass (SIGNOFF PASS, commit 580402f) and the top's third pass (runs/top_third_pass.rst, database of ECO run 2, commit b07f46c). Own checks read sign-off's parasitics of those databases. The SRAM models are typical only and derated by 10%, so every path that touches a macro is an estimate.

Macro outputs against short trees
---------------------------------

A macro's clock-to-output is short at FF, and a register right after it on a longer tree would need hold padding, paid for in setup at SS. ``make check-macro-paths`` lists every path from an SRAM output, with its hold cells at FF and its setup at SS.

.. list-table::
   :header-rows: 1

   * - level
     - SRAM output pins / paths
     - paths with a hold cell at FF
     - worst SS setup on these paths
   * - rib_blanker
     - 640 / 640
     - 0
     - 626.5 ps
   * - sunny_rib
     - 256 / 288
     - 0
     - 593.1 ps

No macro output path carries a hold cell at either level, so this risk costs no setup. The macro inputs carry 23 hold buffers in the partition (1.5% of its hold area) and 139 at the top (8.9%).

The gap between partition and top trees at the partition ports
---------------------------------------------------------------

The partition is balanced to its own mean, and the top balances the partitions' flops against its own registers at SS. Flat, from ``make check-clocks``:

.. list-table::
   :header-rows: 1

   * - core_clk mean insertion
     - SS (ps)
     - FF (ps)
   * - top registers
     - 540.4
     - 348.7
   * - partition flops, u_blanker0 to u_blanker3
     - 521.3 to 530.2
     - 328.7 to 336.5
   * - flat skew / most insertion
     - 74.8 / 567.8 (at most 100 / 595)
     - 63.7 / 372.0
   * - partitions' port registers from their mean, farthest
     - 19.4
     - 19.2
   * - top's port registers from their mean, farthest
     - 25.4
     - 15.0

Every port register lies within the plan's 35 ps of its level's mean at both corners, and sign-off's port skew at the top is 25.4 ps against 47.05 ps. The top's registers stand 10 to 19 ps after the partitions' flops at SS and 12 to 20 ps after them at FF, since the partitions' trees shrink more from SS to FF than the top's wire-heavy paths do.

The gap shows in the comparison of the top timed through the partition's views with the top timed flat (``make handoff``, ``check/view_vs_flat.txt``, slack in ps):

.. list-table::
   :header-rows: 1

   * - corner, group
     - check
     - views
     - flat
     - difference
   * - SS, core_clk into the partitions
     - hold
     - 110.4
     - 92.5
     - 17.9
   * - SS, rx_clk into the partitions
     - hold
     - 39.3
     - 14.6
     - 24.7
   * - FF, core_clk into the partitions
     - hold
     - 53.1
     - 40.3
     - 12.8
   * - FF, rx_clk into the partitions
     - hold
     - 20.5
     - 7.8
     - 12.7
   * - FF, core_clk at the top
     - hold
     - 1.9
     - -4.7
     - 6.6

The views read every partition input 12 to 25 ps better than flat timing. The partition's own hold margins cover that on its pins. At the top, an input budget counts from the register nearest the clock's mean, which through the views is a top register and flat a partition flop 12 to 20 ps earlier at FF: ``eq_ready`` into ``u_factor_unit.u_store.spare_tag[4]`` held with 6.5 ps through the views and missed by 4.7 ps flat. The ECO stage now gives register inputs that an input port reaches a 15 ps hold margin at a level with partition views (runs/top_third_pass.rst, ECO run 3).

The tree difference at domain boundaries in shift mode
------------------------------------------------------

In shift mode one clock drives every port, so each boundary between trees becomes a hold path.

- Between a partition's core_clk and rx_clk pins: the top brings each rx_clk pin to its partition's core_clk pin. The pins stand -5.5 to -6.6 ps apart at SS and 15.2 to 16.2 ps at FF (core_clk later), inside a 20 ps window derived from the partition's crossings, which hold with at least 30.9 ps at FF alone (runs/closure_top_trees.rst).
- Inside the partition, the rx tree (310 ps target) is shorter than the core_clk tree (400 ps): its crossings are padded by the partition's own shift repair with a 5 ps margin.
- At the top, the cfg_clk tree is delayed to meet core_clk: cfg_clk registers at 556.4 ps against core_clk's 540.4 ps at SS (354.1 against 348.7 ps at FF).

Flat shift-mode hold, all four partitions in place: 10.4 ps at SS, 8.6 ps at TT and 1.9 ps at FF, all met, against -13.8, -44.4 and -67.6 ps at the first pass. Shift hold at the top after ECO run 2, by the flow's extraction: 15.6 ps at SS, 8.6 ps at TT, 1.9 ps at FF.
