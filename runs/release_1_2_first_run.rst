Release 1.2, first release run
==============================

Release 1.2 was laid out and signed off in one clean clone with an empty build folder, with ``make -j 3 signoff``. The run started at commit 18c754a at 02:16 UTC on 2026-12-26 and was stopped and started again in the same clone three times, each time after a commit that the run needed. Every stage that had finished was kept, because its inputs' content was unchanged, and only what followed the change ran again:

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - restart
     - clone at
     - cause
   * - 04:11
     - 18c754a
     - The run was first started with ``RELEASE=1 RECORD=1``. Sign-off refused the partition's run with "CI and releases compare figures with the record; write it in a run of your own", so the run went on with ``RECORD=1`` alone. The Makefile now refuses the pair (commit f74013e).
   * - 04:28
     - 79b62ef
     - The partition's record run failed ``slack`` by 0.08 ps at SS on ``fft_data[4]``, where the threshold-flavour stage had read 15.7 ps. That stage now holds port paths to 20 ps (runs/release_1_2_progress.rst, Fourth partition layout).
   * - 04:41
     - 65ea51c
     - The threshold-flavour stage's shift session stopped on a clock with two source pins (STA-2204).

At 07:15 the top's threshold-flavour stage stopped: the post-route ECO had left one scan link at -6.3 ps of hold at FF, and the stage undid every setup swap because hold was already below zero, so setup stayed at -1.2 ps at SS. The stage now judges hold against where it found it and leaves such a miss to the top's hold session (commit 1815db0). The clone was brought to that commit and the rest was run by hand with the make recipes' own commands, since a new ``make signoff`` would first have run the partition's sign-off again: ``make sunny_rib-final`` (the partition's threshold stage ran again and gave the same database, so its fill, GDS and views stayed up to date), then the top's ``signoff run signoff/sunny_rib.toml -j 4 --record`` and ``make -k check-own OWN_SIGNOFF_sunny_rib=build/sunny_rib/no_signoff_extraction`` side by side, and ``make handoff``.

The clone was brought forward to commit 5bbda78 at 05:42 for the partition's ``--release`` run, which needs the recorded figures in runs/signoff.csv. That commit adds only the record, so no stage ran again. The installed sign-off command was version 1.6d.

Partition
---------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - checks
   * - ``signoff run signoff/rib_blanker.toml -j 4 --record`` (in ``make signoff``)
     - SIGNOFF PASS
     - 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, and record, since the run wrote the figures
   * - ``signoff run signoff/rib_blanker.toml -j 4 --release`` (by hand in the clone, at commit 5bbda78, beside the top's routing)
     - SIGNOFF PASS
     - 29 passed, ``record`` included (21 of 21 figures within 2% of the recorded ones); not applicable: frozen, antenna, rebuilt, levels, faults

Setup is 14.6 ps at SS (``fft_data[2]``) and hold 1.1 ps at FF (``u_ctl.prefix[8]_reg`` from ``ctl_prefix[8]``), in func mode, and slack passes all 36 items. Shift hold is 3.6 ps at FF. The cell area is 7,144.7 um2, the wire 272,737 um, the power 63.4 mW (43.8 mW in the macros), the IR drop 0.28% on VDD and 0.27% on VSS, and clock slew 50.6 ps at TT. ``gatesim`` passed all 24 items on the synthesis and final netlists, ``lead_reset_aligned`` included. Mutants: 27 of 30 and 19 of 20, with the survivors 7, 17, 19 and 103 of runs/bench_mutants.rst. Placement restored one pin buffer (``ctl_threshold[1]``), and the threshold stage swapped five cells to SLVT.

::

   stage                  SS setup WNS   SS hold WNS   FF hold WNS (ps)
   tree (placement RC)          2.6          -42.9          -46.6   (before the tree's hold repair)
   global route                 9.1            5.7            5.1
   detailed route             -12.5           12.3           -1.2   (shift)
   post-route ECO             -12.0           12.8            3.5   (shift FF 3.6)
   threshold swap              28.4           12.8            3.5   (flow's three-corner session)
   sign-off                    14.6            2.0            1.1

Top
---

The top was laid out on the fourth partition's views.

::

   stage                  SS setup WNS   SS hold WNS   FF hold WNS (ps)
   tree (placement RC)          6.4           10.5            4.9
   global route                 0.4           17.4           -0.6
   detailed route               4.2            9.8           -8.9
   post-route ECO              -1.2           14.0           -6.3   (shift FF -6.3)
   threshold stage             21.0           15.2            0.8   (shift FF 0.8)

The post-route ECO added 46 hold buffers in shift mode, and after their routing one scan link missed hold at FF in both modes (``u_factor_unit.g_divider[3].u_divider.partial[0][33]_reg/SI``, -6.3 ps) and ``llr_out_tready`` into ``u_llr_scaler.out_skid_valid_reg`` missed setup at SS by 1.2 ps. The threshold stage's setup pass swapped four hold buffers and an inverter to SLVT (21.0 ps), and its hold pass swapped the scan link's launching register, ``u_reg_block.core_rdata[15]_reg``, from LVT to RVT (0.8 ps at FF in both modes).

The top's sign-off in the run (``signoff run signoff/sunny_rib.toml -j 4 --record``) failed ``crossings``, 6 of 8 items. The configuration's entry for the chains' last registers named ``u_cfg_reset.u_sync.q_reg``, which ended the top's last chain in the earlier layout. In this layout the chain ends on ``u_reg_block.port_state[0]_reg``, so the synchroniser entry for ``port_state`` found a path to ``scan_out[18]`` and the old name matched nothing. Commit a0cb603 names the new chain end and puts the entry ahead of the synchroniser entries, and ``signoff run --only crossings`` then passed 8 of 8 on the same databases. In the failed run every check that had ended by this record passed: slack 36 of 36 (setup 39.2 ps at SS, hold 0.8 ps at FF in both modes), gatesim 24 of 24 on the synthesis and final netlists, lvs, equiv, grid, power, macros, corners and ir (1.93% on VDD). By 08:54 the failed run had also passed clocks, constrained, exceptions, sdc, electrical, placement, routing and mutants (two survivors, 21 and 102 of runs/bench_mutants.rst), and drc, levels, goals and record had not ended. A whole new top sign-off run with the corrected entry (``--out build/signoff/sunny_rib_rerun``) was started at 08:10 beside it. By 08:54 it had passed lock, size, design, structure, equiv, crossings (8 of 8), coverage, bench, placement, gatesim, rtl, lvs, grid, parasitics, electrical, slack (36 of 36), corners, constrained, clocks, exceptions and sdc, and power, ir, macros, mutants, routing, drc, levels, goals and record had not ended. Its verdict, and the top's figures in runs/signoff.csv, are not recorded here.

Own checks
----------

``make -k check-own OWN_SIGNOFF_sunny_rib=build/sunny_rib/no_signoff_extraction`` ran on both levels' release databases.

::

   flat timing            setup WNS (ps)   hold WNS (ps)
   SS func / shift          31.7 / 4549.8    15.2 / 15.2
   TT func / shift         143.0 / 4724.5     8.1 / 8.1
   FF func / shift         202.6 / 4808.5     0.8 / -1.3   FAIL (TNS -1.9 ps)

The shift-mode miss is the receive FIFO's drop toggle into its core_clk synchroniser inside ``u_blanker0`` (``u_fifo.drop_toggle_reg`` through two hold buffers, an inverter and a buffer into ``u_fifo.u_drop_sync.meta_reg/D``). The partition alone times it at 3.6 ps in sign-off. In shift mode the synchroniser takes SI, not D, but the check times the D pin as the kit's cell does, so the miss stands in signoff/pending. Its mend would be a partition change, and so a new layout of both levels.

The boundary section found no slew or load violation on 2,927 nets across the partition pins; the worst slew is 254.8 ps at SS against the kit's 320 ps. The clock trees pass at SS and FF (core_clk insertion at most 567.5 ps with 87.1 ps of skew, rx_clk at most 416.6 ps with 24.2 ps, at SS). Hold buffers take 1.18% of the partition's cell area (827 buffers) and 2.13% of the top's (1,399). The SLVT share is 20.12% and 22.74%. The macro paths pass at SS and FF at both levels, the partition's 4 chains and the top's 19 shift, and ``check-reset-x`` passes: of 5,414 samples none is unknown in reset or after release (37 before the resets act).

Hand-off
--------

``make handoff`` ran in the clone once the top's sign-off extraction was written, beside the rest of that run, and every part passed (``build/signoff/status.handoff``): ``RESULT view_check.compare PASS``, ``RESULT view_flat_compare.compare.handoff PASS`` and ``RESULT sdc_slacks.compare PASS``. The views' comparison with flat timing, worst over the four copies and SS, TT and FF, in ps (positive where the views read better):

::

   group          dir  check   pins   most better   most worse
   rx link        in   setup    520       0.3          0.1
   rx link        in   hold     520      -0.1         -0.9
   control bus    in   setup    208       1.3         -0.9
   control bus    in   hold     208       1.1         -8.7
   statistics     in   setup      4       0.0         -0.2
   statistics     in   hold       4       0.1        -51.7
   reset          in   setup      8       0.7       -329.7
   reset          in   hold       4      -1.3         -5.3
   scan           in   setup     16       0.4          0.0
   fft words      out  setup    288       0.8         -5.2
   fft words      out  hold     288       0.2         -4.8
   statistics     out  setup    328      -0.2         -4.6
   statistics     out  hold     328       1.1         -2.3

The control bus hold, which read 3.2 to 7.1 ps better on the earlier layout's views, now reads at most 1.1 ps better, within the 2 ps allowed.
