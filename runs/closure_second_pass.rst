Closure: partition fourth pass and the top's second pass
========================================================

Partition
---------

The partition was rebuilt from synthesis at commit 8105c6a: pin order from constraints/rib_blanker.pins.csv, narrow register-file straps, trees aimed at 400 ps (core_clk) and 310 ps (rx_clk) at SS, leaf splitting, chains reordered after the tree and a 5 ps shift repair margin. The ECO stage (commit b60ba48) found nothing to fix and copied the routed database.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (fce5439)
     - fourth pass (8105c6a)
   * - setup slack, sign-off
     - 12.4 ps
     - 8.6 ps
   * - hold slack, sign-off
     - -1.0 ps at FF
     - 1.4 ps (ctl_shift[0] into u_ctl.shift[0]_reg at SS)
   * - clock slew at TT, sign-off
     - 113.1 ps on 11 pins
     - within 60 ps
   * - hold buffers
     - 5,905, 7.85% of cell area
     - 1,577, 2.22%
   * - cell area, wire length
     - 7,678 um2, 270,511 um
     - 7,253 um2, 280,890 um
   * - mean insertion at SS, core_clk / rx_clk (flow's extraction)
     - 382.8 / 386.7 ps
     - 387.6 / 291.2 ps
   * - power
     - 63.6 mW
     - 63.5 mW
   * - whole sign-off
     - 21 passed, 4 pending misses
     - 28 passed; failed only ``record`` on the previous pass's figures

The own checks on the fourth pass: scan shift through the 4 chains passes, SLVT share 19.13% passes, hold buffers 2.22% pass against 8%. The whole run after recording the figures, at commit 580402f, ends in SIGNOFF PASS (29 passed, 5 not applicable).

Top
---

The top was taken through placement and scan stitching on the new pin order and the new partition abstract (4_place: setup met, 12.6% of the free core). Its tree stage has run three times on the new partition's routed views and stopped each time on its own check of the partitions' two clock pins:

.. list-table::
   :header-rows: 1

   * - tree stage run
     - rx pins set at SS
     - pin gap at SS
     - pin gap at FF
   * - commit 8105c6a
     - level with core_clk, BUFx4 steps
     - 1.6 to 2.6 ps
     - 15.7 to 16.6 ps
   * - commit 623e798
     - 8 ps after core_clk, BUFx4 steps
     - -17.9 ps (partition 0), 1.6 to 2.2 ps
     - 3.4 (partition 0), 15.7 to 16.2 ps
   * - commit 79572c5
     - 8 ps after core_clk, BUFx2 steps
     - -6.6 to -5.5 ps
     - 15.2 to 16.2 ps

In the same runs the top's registers were raised to 566.1 ps at SS against the partitions' flops at 528.2 ps (estimate, with the 34 ps extraction offset), cfg_clk to 565.4 ps, and the rx flops stood at 432.0 to 440.2 ps at SS. The cause of the FF gap and the window that the fourth tree-stage run passed are in runs/closure_top_trees.rst.
