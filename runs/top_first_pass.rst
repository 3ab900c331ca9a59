Top, first pass to GDS
======================

The top was taken from synthesis to GDS with ``make sunny_rib-final`` (commit 9373f7e), over the routed partition of runs/partition_second_pass.rst. Floorplan, grid and placement read the placed partition's abstract, and the stages from the clock tree on read the routed partition's views, written one corner a session. ``signoff run signoff/sunny_rib.toml --record`` then ran whole on the result, in 85 minutes, drc 48 of them.

Scan and clock trees
--------------------

The top's three chains were stitched by placement: chains 16 and 17 on core_clk with 3,182 flops each, and chain 18 on cfg_clk with 80. The partitions' 16 chains pass straight through to their ports.

The core_clk tree reaches the four partition pins over a path of SLVT buffers, and its register tree is delayed at the root until its mean meets the partitions' flops. The partitions' insertion comes from their views' shortest and longest clock-tree paths. With placement parasitics the tree stage reported these flat figures at SS:

.. list-table::
   :header-rows: 1

   * - sinks
     - mean (ps)
     - least (ps)
     - most (ps)
   * - top registers (6,364)
     - 516.9
     - 506.6
     - 538.9
   * - factor-store macros
     - 512.6, 515.9
     -
     -
   * - partition pins
     - 172.5 to 173.5
     -
     -
   * - partition flops, from the views
     - 518.8 to 519.8
     - 450.7
     - 587.9
   * - core_clk, flat
     - 518.8
     - 450.7
     - 587.9
   * - rx_clk0-3, flat (pins at 40.6)
     - 420.9
     - 413.2
     - 428.7

The partition's range here is the view's, which carries the 5% derates and both edges, so the 137 ps it implies is wider than the registers' own spread. Port registers sit within 8.9 ps of their clock's mean. The views give no mean, so the midpoint of the least and most insertion stands in for it.

Timing and area
---------------

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS (ps)
     - SS hold WNS (ps)
     - FF hold WNS (ps)
     - note
   * - placement
     - 0.0
     - 30.5
     -
     - 6,230 um2 of cells, 12.6% of the strip's free rows
   * - clock tree
     - 6.2
     - 9.1
     - 6.3
     - 2,131 hold buffers in func mode, 1,433 in shift mode
   * - global route
     - -0.8
     - 5.5
     - 5.0
     - no overflow, M2 the fullest at 11%
   * - detailed route, extracted
     - 10.4
     - -12.0
     - -10.1
     - 0 DRC, 45 minutes on 8 threads

Hold buffers came to 7,215 cells, 736.3 um2 or 10.3% of the cell area, against 10%. The shift-mode repair met paths that were 324 ps short at SS before it, which are links into chains whose neighbours sit on branches of very different depth.

The hold misses after extraction are scan links inside the factor store, such as ``u_factor_unit.u_store.spare_data[73]_reg/QN`` to ``write_data[104]_reg/SI``. The launching branch arrives at 434.9 ps and the capturing one at 518.5 ps, so the extracted tree is 84 ps apart where the tree stage saw the top registers within 33 ps. Padding them after routing needs the ECO stage that is not working yet.

Sign-off
--------

.. code-block:: text

   PASS  lock, size, structure, equiv, design, bench, coverage, grid, gatesim, placement, lvs, power, rtl, macros,
         parasitics, corners, clocks, constrained, exceptions, sdc
   FAIL  crossings    4 of 5 items passed
         fail unlisted/func: 25 crossings with no [[crossing]] entry: rx_rst_n0 (asynchronous) to u_blanker0.rx_rst_n (rx_clk0) ...
   FAIL  ir           drop/VDD: 2.5224 % (at most 2.25), 17.7 mV at u_blanker0 (63.72, 103.497)
                      drop/VSS: 2.332 % (at most 2.25), 16.3 mV at u_blanker0 (63.72, 103.113)
   FAIL  electrical   slew/func/SS: 9 pins over; worst _75143_/Y 0.4853 ns (at most 0.32)
   FAIL  slack        hold/func/SS: -0.012038 ns, u_factor_unit.u_store.spare_data[59]_reg/QN to u_factor_unit.u_store.write_data[35]_reg/SI; 12 of 13958 endpoints miss
                      hold/shift/SS: -0.33501 ns, u_reg_block.hold_wdata[30]_reg/QN to u_reg_block.ctl_settle[14]_reg/D; 167 of 13965 endpoints miss
   FAIL  drc          rule/M4.W.3: 72 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (138.14, 34.70) in sunny_rib and 71 more
   FAIL  levels       rib_blanker: build/signoff/rib_blanker/report.json says FAIL
   SIGNOFF FAIL sunny_rib (not signed off): 23 passed; failed: crossings, ir, drc, slack, electrical, levels

- Setup is met in both modes at every corner. Clocks pass: the top's port registers are within their window and its clock pins under 60 ps of slew at TT.
- The crossings are the link resets, scan inputs and scan outputs that pass between the top's pins and the partitions' pins, and the cfg_clk chain's last register driving its scan port. They are now listed as scheme ``other`` with their reasons, and ``signoff run --only crossings`` passes at both levels with those entries (commit 9ff57a8).
- The DRC markers sit between partitions 0 and 1 near the south edge. They are not diagnosed yet.
- The drop peaks inside partition 0, where the top's grid feeds the partition's M6 pins, so the top's feed into the partitions needs more straps or vias.
- The shift-mode hold misses are cfg_clk registers that the core_clk registers of the register block capture in shift mode, where one clock drives both trees. The cfg_clk tree is 144 ps deep and core_clk about 480 ps. The flow's shift repair after the tree reported these paths at +36.6 ps, and why sign-off differs is not diagnosed yet.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``scripts/flat_timing.tcl``, both netlists and SPEFs
     - setup -26.8 ps at SS (func), hold -12.0 ps (SS, func) to -67.6 ps (FF, shift): fail at every corner
   * - ``scripts/clock_tree.tcl``
     - core_clk most 583.4 ps, skew 142.1 ps (fail); rx_clk most 437.9 ps, skew 18.3 ps; partition port registers 37.7 ps from the mean (fail)
   * - ``scripts/hold_buffers.tcl``
     - partition 7.85% (pass), top 10.30% (fail): 48.7% of the top's on scan links, 43.7% on port paths
   * - ``scripts/vt_share.tcl``
     - SLVT 17.7% of the partition's cells, 19.4% of the top's (pass)
   * - ``scripts/scan_shift.py``, final netlists
     - all 19 chains shift with no error (pass)
   * - ``scripts/reset_x.sh``
     - no unknown control output after reset (pass)

Flat timing finds what neither level sees alone. The worst shift-mode hold is inside the partitions, from rx_clk registers into their core_clk synchronisers, because at the top each partition's rx_clk pin is reached 133 ps before its core_clk pin while the partition's own shift analysis starts both at 0. The flat setup miss is the ``llr_out_tready`` input, padded by two hold cells while the top's registers extract 35 ps ahead of the partitions' flops. The port-path hold buffers at the top come from its rx input budgets: ``at_mean_arrival`` finds no register on rx_clk0-3 at the top and falls back to the ideal edge, about 420 ps before the partition flops that capture those inputs.

Next
----

- Measure the top's rx budgets at the partitions' flops, and give the partitions' shift analysis the top's arrival at each clock pin.
- Rebalance the top's register tree against extracted wires, and bring the flat core_clk skew under 100 ps.
- Repair shift-mode hold between cfg_clk and core_clk after routing, and get the post-route ECO stage working for the last hold and slew misses.
- Strengthen the top's grid where it feeds the partitions.
