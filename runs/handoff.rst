Hand-off views and their read-back
==================================

``make handoff`` gathers the views of both levels from the final databases into build/handoff and reads them back (``flow/handoff.mk``). It ran on the partition's fourth pass and the top's third pass, first on the database of ECO run 2 (commit b07f46c) and again on the final database of ECO run 3 (commit c92cf74, runs/top_third_pass.rst); both ended with ``RESULT view_check.compare PASS``. The excerpt below is from the final database; only the top's own rows differ from the first run. No generated view is committed; ``build/handoff/files.txt`` lists each file with its SHA-256. For release 1.0, ``make handoff`` ran again in the clean checkout of commit 621ad0e after its ``make signoff`` (runs/release_1_0.rst), on the rebuilt databases and sign-off's extraction of each level: every part ended at exit 0 with ``RESULT view_check.compare PASS``, 25 files, and its views-against-flat table equal to the excerpt below, row for row, but for the top's FF setup row: the excerpt had kept its flat figure from an earlier run (190.0 ps), and now gives this run's 189.6 ps, which is also the final database's figure in runs/top_third_pass.rst.

What it holds, per level: the GDS (the top with the partitions merged), the LEF (the partition's routed abstract and the top's, both by ``write_abstract_lef`` from the final database), the partition's Liberty at SS, TT and FF (each written in a session that loaded that corner alone), the netlist, SPEF at each corner, the SDC of each mode with the helper that they source, the pin order, and the hold-buffer report by path class. The kit has one extraction corner, so the three SPEF files of a level are the same file.

Read-back
---------

Each corner's LEF and Liberty are read back in OpenROAD against the partition netlist's ports: 375 ports, no LEF or Liberty problem and no pin difference at SS, TT or FF, and 1,264 clock-to-output arcs, each present at every corner. Their FF delays are 0.519 to 0.605 of their SS delays, so no FF view carries slow-corner delays.

Views against flat timing
-------------------------

This comparison is superseded for the hand-off by runs/views_and_plain_sdc.rst, which compares every partition pin and finds the 1.0 views up to 94 ps optimistic (398 ps on the scan inputs). The 1.0 build and its sign-off still use these views.

The top timed on the partition's Liberty against the top timed flat with the partition netlists and SPEF, worst slack in ps by clock and side (``check/view_vs_flat.txt``, excerpt):

::

   corner group     ends      check   view    flat   diff  worst endpoint (view / flat)
   SS     core_clk  partition setup  249.5   176.2   73.3  u_blanker0/ctl_shift[1] / u_blanker0/u_ctl.shift[1]_reg/D
   SS     core_clk  partition hold   110.4    92.5   17.9  u_blanker3/ctl_shift[0] / u_blanker3/u_ctl.shift[0]_reg/D
   SS     core_clk  top       setup    7.9    18.9  -11.0  u_factor_unit.u_store.spare_tag[3]_reg/D
   SS     core_clk  top       hold    15.6    15.6    0.0  u_llr_scaler.entry_factor[326]_reg/D
   SS     rx_clk0   partition setup  582.4   525.7   56.7  u_blanker0/rx_valid / u_blanker0/u_fifo.side_kind[14][0]_reg/D
   SS     rx_clk0   partition hold    39.3    14.6   24.7  u_blanker0/rx_data[122] / u_blanker0/u_fifo.u_high.u_macro/wdata_in[58]
   FF     core_clk  partition setup  465.1   423.1   42.0  u_blanker0/ctl_settle[14] / u_blanker0/u_ctl.settle[14]_reg/D
   FF     core_clk  partition hold    53.1    40.3   12.8  u_blanker3/ctl_shift[0] / u_blanker3/u_ctl.shift[0]_reg/D
   FF     core_clk  top       setup  203.2   189.6   13.6  u_llr_scaler.u_out_main_gate.u_icg/ENA / fft3_data[13]
   FF     core_clk  top       hold     1.9     1.9    0.0  u_llr_scaler.entry_factor[326]_reg/D
   FF     rx_clk0   partition hold    20.5     7.8   12.7  u_blanker0/rx_data[122] / u_blanker0/u_fifo.u_high.u_macro/wdata_in[58]

The rows of rx_clk1 to rx_clk3 equal rx_clk0's within 0.6 ps. The views end a path at the partition pin and flat timing at the flop or macro pin inside, so the partition rows compare different endpoints: the views read the partition's inputs 13 to 73 ps better than flat. Flat timing still meets them (7.8 ps at FF the least, into the register file's write data, which rests on the typical-only macro model). At the top, on the database of ECO run 2, the views read ``eq_ready``'s hold 6.6 ps better than flat timing (1.9 against -4.7 ps at FF), because the input budget's reference register differs (runs/known_risks.rst); after ECO run 3 both read 1.9 ps, on another path. Flat timing reads the top's setup 11 ps better than the views at SS.

What was not checked
--------------------

The views were not read by any tool other than OpenROAD and OpenSTA. The read-back has not been repeated on the database of ECO run 3.
