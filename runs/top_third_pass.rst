Top, third pass to GDS
======================

The top was rebuilt from its second placement (pin order and grid fixes of runs/closure_second_pass.rst) through the tree, routing, the post-route ECO stage and fill, over the partition of record (fourth pass, SIGNOFF PASS at commit 580402f). The tree stage ran at commit d16727c (runs/closure_top_trees.rst), routing at the same commit; the ECO stage ran three times, at d16727c, b07f46c and c92cf74, each on the same routed database. Figures marked "flow" use the flow's extraction; "sign-off" ones come from ``signoff run signoff/sunny_rib.toml``.

Tree stage (commit d16727c)
---------------------------

Placement parasitics, SS unless marked.

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - partition flops on core_clk, from the views
     - 528.2 ps (level target 500 ps; the partitions' path alone reaches 528.2)
   * - top registers on core_clk, raised to
     - 566.1 ps, with the 34 ps extraction offset
   * - cfg_clk registers, raised to
     - 565.4 ps
   * - partition pin gap, core_clk less rx_clk
     - -5.5 to -6.6 ps at SS, 15.2 to 16.2 ps at FF (window 20 ps)
   * - rx flops, flat from the views
     - 440.2 ps (target 420, window 25)
   * - port registers, farthest from the mean
     - 27.7 ps at SS, 14.7 ps at FF (window 35 ps)
   * - chains 16 and 17 reordered by clock leaf
     - leaf changes 2,049 to 375 and 1,801 to 349; 2,041 link buffers removed
   * - shift hold repair
     - SS -25.5 to +18.2 ps, FF -29.6 to +3.1 ps, 390 hold buffers
   * - tree stage timing (flow)
     - setup 8.0 ps at SS, hold 19.6 ps at SS and 6.9 ps at FF

Routing (commit d16727c)
------------------------

Global routing ended with no overflow (5.98% of resources used) and 412,593 um of wire; repair on the global routes left setup at 6.9 ps at SS. Detailed routing ended with 0 violations and 0 antenna violations in 41 minutes. The flow's extraction then read setup 13.6 ps at SS and hold -9.7 ps at FF (func), which the ECO stage takes up.

ECO stage, three runs on the same routed database
-------------------------------------------------

The flow's table (``build/sunny_rib/reports/eco_table.txt``), func mode:

.. list-table::
   :header-rows: 1

   * - ECO run (commit)
     - cells added or resized
     - hold at FF, before / after (ps)
     - setup at SS after (ps)
     - data slew pins over 320 ps, before / after
     - register clock pins over 60 ps at TT, before / after
   * - 1 (d16727c)
     - 29
     - 2.6 / -1.6
     - 13.3
     - 11 / 27
     - 2 / 0
   * - 2 (b07f46c)
     - 31
     - 2.6 / 1.9
     - 13.3
     - 11 / 1
     - 2 / 0
   * - 3 (c92cf74)
     - see the closing table
     -
     -
     -
     -

What each run changed:

- Run 1 split the one slow clock leaf by a buffer behind its driver. Its registers gained a stage that the hold repair in the same session could not see, since the new net had no parasitics, and sign-off read -1.6 ps of hold at FF on ``noise_scale[15]`` into ``word_data[127]`` of ``g_divider[3]``. Its ``repair_design`` fell back to wire load models (EST-0027) and found nothing, while sign-off read 14 to 27 scan-enable pins of ``g_divider[2]`` over the 320 ps limit (worst 350.5 ps at FF).
- Run 2 splits a slow leaf by a copy of its driver fed from the driver's input, so its registers keep their depth, and moves data pins within 10% of the limit, by the routed parasitics at any corner, behind a BUFx8 placed between their driver and their centre (2 nets). The partition's ECO stage, run again on the same code, still found nothing and kept its database, so the partition's final database and views did not change.
- Run 3 adds a delay cell at register inputs that an input port reaches with less than 15 ps of hold at a level with partition views, after flat timing at FF found ``eq_ready`` into ``u_factor_unit.u_store.spare_tag[4]`` at -4.7 ps (see below).

Sign-off on the database of ECO run 1
-------------------------------------

``signoff run`` in two parts on the same final database: every check but drc (``--only``, 51 minutes) and drc alone (118 minutes, 2 cores, beside the routing of a clean-checkout run).

::

   PASS  lock design bench coverage mutants gatesim size equiv rtl structure crossings
         placement grid routing power lvs corners parasitics clocks sdc constrained
         exceptions goals
   FAIL  macros       lef/rib_blanker: 12 differences from the LEF that the layout was made with
   FAIL  ir           only the pending rows: drop/VDD 1.93%, drop/VSS 1.78% (at most 2.25)
   FAIL  slack        hold/func/FF and hold/shift/FF -1.6 ps, 1 of 13,958 endpoints; the other
                      rows only on pending rows that now pass
   FAIL  electrical   slew 14 to 27 pins over 320 ps, worst 350.5 ps at FF (g_divider[2] SE pins)
   FAIL  levels, record   a pending row that now passes; cell area and hold slack not yet recorded
   FAIL  drc          only the pending row M4.W.3: the deck finds no M4.W.3 marker now

``macros`` compared the routed partition's abstract with the placement abstract that the top's floorplan read: the routed one blocks M1 to M6 and the threshold layers to x = 108.023 um against 108. The sign-off configuration now names the abstract that the top was laid out on (``--only macros``: 11 of 11 passed); drc on the merged GDS judges that edge.

Sign-off on the database of ECO run 2
-------------------------------------

``signoff run signoff/sunny_rib.toml --record`` whole (96 minutes, drc 86 of them, beside ECO run 3):

::

   PASS  lock size structure design equiv bench coverage crossings gatesim grid placement
         lvs macros rtl power electrical parasitics slack corners ir clocks constrained
         exceptions sdc routing mutants goals levels
   FAIL  drc          only the pending row M4.W.3, read at the run's start and removed since:
                      the deck found no M4.W.3 marker
   SIGNOFF FAIL sunny_rib: 28 passed; failed: drc

with setup 14.1 ps at SS, hold 1.95 ps at FF, IR drop 1.93% on VDD and 1.78% on VSS, power 275.7 mW at TT on the workload, 329,474 um of wire and 6,661.7 um2 of cells (recorded in runs/signoff.csv), and core_clk port skew 25.4 ps at SS against 47.05 ps.

Own checks on the database of ECO run 2
---------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, SS func / shift
     - setup 25.0 / 4,570.4 ps, hold 10.4 / 10.4 ps: pass
   * - flat timing, TT func / shift
     - setup 132.0 / 4,730.6 ps, hold 8.6 / 8.6 ps: pass
   * - flat timing, FF func
     - hold -4.7 ps, TNS -8.6 ps (``eq_ready`` into ``u_factor_unit.u_store.spare_tag[4]``): fail
   * - flat timing, FF shift
     - hold 1.9 ps: pass
   * - core_clk insertion and skew, flat, SS
     - most 567.8 ps (at most 595), skew 74.8 ps (at most 100): pass
   * - core_clk means, SS / FF
     - top registers 540.4 / 348.7 ps, partitions 521.3 to 530.2 / 328.7 to 336.5 ps
   * - rx_clk insertion and skew, flat, SS
     - most 450.8 ps, skew 20.4 ps (at most 80), means 438.7 to 439.7 ps: pass
   * - port registers from their mean, SS / FF
     - partitions 19.4 / 19.2 ps, top 25.4 / 15.0 ps (at most 35): pass
   * - hold buffers
     - partition 2.22%, top 2.39% of cell area (at most 8% and 10%): pass
   * - SLVT share of cells
     - partition 19.13%, top 22.63% (at most 35%): pass
   * - scan shift, all 19 chains of the final netlists
     - pass
   * - four-state reset
     - pass
   * - macro output paths
     - no SRAM output path carries a hold cell at either level; SS setup on them at least 626.5 ps in the partition: pass

The flat FF miss is an input budget. Its reference is the register nearest the clock's mean: through the views that is a top register (348.7 ps mean at FF), flat it is a partition flop (``u_blanker2/u_detector.g_antenna[0].chain_average[224]`` at 313.3 ps), because the partitions' trees shrink more from SS to FF than the top's. The same path holds with 6.5 ps through the views. ECO run 3 gives such endpoints a margin.

Database of ECO run 3 (commit c92cf74), the final top
------------------------------------------------------

ECO run 3 gave 9 register inputs that an input port reaches with less than 15 ps of hold a delay cell each. It cost setup on one of them: ``eq_ready`` into ``u_factor_unit.u_store.spare_tag[3]`` at 7.1 ps at SS by the flow's extraction (the delay cell takes 29 ps there). The own checks on this database, with sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, SS func / shift
     - setup 18.9 / 4,570.4 ps, hold 10.4 / 10.4 ps: pass
   * - flat timing, TT func / shift
     - setup 131.4 / 4,730.6 ps, hold 8.5 / 8.5 ps: pass
   * - flat timing, FF func / shift
     - setup 189.6 / 4,809.3 ps, hold 1.9 / 1.9 ps: pass
   * - hold buffers, SLVT share
     - top 2.39% and 22.63%: pass
   * - scan shift through all 19 chains, four-state reset
     - pass

``signoff run signoff/sunny_rib.toml --record`` whole on this database, started at commit 5f5892d (73 minutes, -j 6); signoff/pending then held only the own flat-timing row, which the run does not read:

::

   SIGNOFF PASS sunny_rib: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup 7.9 ps at SS (``eq_ready`` into ``u_factor_unit.u_store.spare_tag[3]``), hold 1.95 ps at FF, IR drop 1.93% on VDD and 1.78% on VSS, no drc marker in the 310 of the die's 1,550 windows that the deck ran on outside the 17 rules that stock blocks break too (188,255 markers there, not judged), 6,662.2 um2 of cells, 329,480 um of wire and 275.7 mW at TT on the workload (recorded in runs/signoff.csv).

What was not run
----------------

The partition was not signed off again; its databases are unchanged since its SIGNOFF PASS. A clean-checkout ``make signoff`` at commit d16727c reproduced every database up to the top's routing byte for byte (partition ``6_route.odb``, ``final.v``, views; top ``1_synth.v``, ``4_place.odb``, ``5_cts.odb``, ``6_route.odb``) and was stopped there, since the ECO changes that followed would have made its sign-off stale.
