Release 1.2 run
===============

Release 1.2 was laid out and signed off from synthesis in one clean clone with an empty build folder, with ``make -j 3 signoff RECORD=1``, started at commit 96ce094 at 14:13 UTC on 2026-12-26. That commit carries the receive FIFO's core-reset mend (runs/release_1_2_progress.rst, Receive FIFO after a power-up with the core reset alone). The databases of the first release run (runs/release_1_2_first_run.rst) were not on this machine, so both levels were laid out again rather than patched. The installed sign-off command was version 1.6d.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - restart
     - clone at
     - cause
   * - 16:22
     - dcd810a
     - The top's tree stage stopped because three partitions' ``rx_clk`` pins stood 24.4 to 25.3 ps ahead of their ``core_clk`` pins at FF, outside the 20 ps shift window, while the nearest delay step at SS had left them 0.9 to 1.8 ps behind (u_blanker0, one step further, stood at -14.9 and 16.9 ps). On this partition layout the gap moves 26 to 32 ps from SS to FF. A pin whose FF gap lies outside the window now takes one more BUFx2 step, and the stage then found every gap between -16.4 and 16.9 ps. The partition's sign-off went on in the first ``make`` until it ended, and the clone was brought to commit dcd810a and ``make sunny_rib-final`` started beside it. The top's sign-off, the own checks and the hand-off then ran by hand with the make recipes' commands, because a new ``make signoff`` would first have run the partition's sign-off again.

Partition
---------

``signoff run signoff/rib_blanker.toml -j 4 --record`` in ``make signoff`` gave SIGNOFF PASS with 28 checks passed. Frozen, antenna, rebuilt, levels and faults do not apply, and record does not apply because the run wrote the figures (commit a393d18). ``signoff run signoff/rib_blanker.toml -j 4 --release`` then ran by hand in the clone at that commit, beside the top's routing, and gave SIGNOFF PASS with 29 checks, ``record`` included (21 of 21 figures as recorded).

Setup is 7.8 ps at SS and hold 2.5 ps at FF, both in func mode, and slack passes all 36 items. Shift hold is also 2.5 ps at FF. The cell area is 7,249.9 um2 and the wire 277,474 um. Power is 63.49 mW, of which 43.8 mW is in the macros. The IR drop is 0.39% on VDD and 0.27% on VSS, and clock slew is 44.7 ps at TT. ``gatesim`` passed all 24 items on the synthesis and final netlists. Mutants: 27 of 30 and 19 of 20, with survivors 7, 17, 19 and 103 of runs/bench_mutants.rst, as in the first release run. Placement put two pin buffers back and kept 183. The threshold stage swapped five cells to SLVT, four hold buffers and one pin buffer, on paths to and from the ports.

::

   stage                  SS setup WNS   SS hold WNS   FF hold WNS (ps)
   tree (placement RC)         21.1          -76.0          -70.3   (before the tree's hold repair)
   global route                11.1            5.5            5.0
   detailed route               7.6            9.7            3.2   (shift: -1.9 and -1.0)
   post-route ECO               7.3            9.5            2.5   (shift the same)
   threshold swap               7.8            9.5            2.5
   sign-off                     7.8            9.5            2.5

Setup after routing is 20 ps better than in the first release run (-12.5 ps), so the threshold stage had only port paths to mend. Sign-off read the flow's own figures to the tenth of a picosecond.

Top
---

The top was laid out on the release run's partition views. At its tree stage every partition's ``rx_clk`` pin took one BUFx2 step more than before, u_blanker0 from the first placement of steps and the others from the stage's new FF rule, and the gaps then stood at -16.4 to -14.9 ps at SS and 15.6 to 16.9 ps at FF, with every partition's rx flops at 444.5 ps at SS (window 20 ps, and 25 ps around 420 ps).

::

   stage                  SS setup WNS   SS hold WNS   FF hold WNS (ps)
   tree (placement RC)          7.1            9.1            4.2
   global route                 6.0           11.6            5.1
   detailed route               9.1           12.7            1.3   (shift: -23.3 and -22.6)
   post-route ECO               4.6           19.1            3.8   (shift: 12.7 and 3.8)
   threshold stage              9.6           19.1            3.8

The post-route ECO added or resized 412 cells and routed 804 nets again with no DRC. The threshold stage's three-corner session read -11.4 ps of setup at SS on the ECO database and swapped four hold buffers and an input buffer to SLVT (9.6 ps). Its hold session swapped nothing. The partitions' ``core_clk`` pins take 72 to 97 ps of slew at TT with the flow's extraction, on two BUFx12f branches that each feed two partitions over about 60 um of wire, and the ECO's leaf split, which moved both pins of each branch to one copy of its buffer, did not change that.

The top's sign-off in the run (``signoff run signoff/sunny_rib.toml -j 4 --record``, started at 18:29 beside the own checks) failed ``crossings``, 6 of 8 items. The configuration's entry for the chains' last registers named ``u_reg_block.port_state[0]_reg``, which ended the top's last chain in the first release run's layout. In this layout the chain ends on ``u_reg_block.hold_wdata[22]_reg``, so the old name matched nothing and the qualified entry for ``u_reg_block.hold_*`` found an unqualified path to ``scan_out[18]``. Commit e6bdb0f names u_reg_block with the scan outputs as the entry's ends, so the entry holds wherever the stitching ends the chain in that block, and ``signoff run --only crossings`` then passed 8 of 8 on the same databases, with the entry taking only the five crossings into ``scan_out``. Every other check that had ended by then passed: slack 36 of 36 (setup 34.5 ps at SS, hold 3.8 ps at FF in both modes), clocks, gatesim 24 of 24, lvs, equiv, grid, power, macros, corners, electrical, sdc, constrained, exceptions, ir and mutants (two survivors, 21 and 102 of runs/bench_mutants.rst). That run was stopped at 19:52 with drc, routing, levels, goals and record not ended, and a whole new top sign-off on the same databases was started at 19:53. It gave SIGNOFF PASS with 29 checks at 21:41 (frozen, antenna, rebuilt and faults do not apply, and record does not apply because the run wrote the figures): crossings 8 of 8, slack 36 of 36 (setup 34.5 ps at SS, hold 3.8 ps at FF), clock slew 54.2 ps at TT, IR drop 1.93% on VDD and 1.78% on VSS, 275.8 mW, 43,314 synthesis cells and mutants 29 of 30 and 19 of 20 (survivors 21 and 102). Its ``--release`` run has not been made.

Own checks
----------

``make -k check-own OWN_SIGNOFF_sunny_rib=build/sunny_rib/no_signoff_extraction`` ran on both levels' release databases beside the top's sign-off.

::

   flat timing            setup WNS (ps)   hold WNS (ps)
   SS func / shift           7.8 / 4468.0     8.3 / 8.3
   TT func / shift         132.6 / 4664.7     4.8 / 4.8
   FF func / shift         186.2 / 4767.9    -1.8 / -1.8   FAIL (TNS -6.3 ps in each mode)

The hold miss at FF is on nine endpoints, ``u_align.hold_data`` into ``u_align.pair_data`` inside ``u_blanker1`` (six, worst -1.82 ps on ``pair_data[51]``) and ``u_blanker0`` (three, worst -1.16 ps). The partition alone holds every path with at least 2.5 ps. In flat timing the launch and capture branches of the partition's tree part at its ``core_clk`` pin, after which the launch branch passes the ``u_align`` clock gate and the capture branch the register tree's delay buffers, and clock reconvergence pessimism of 14.2 ps is credited up to the pin. Both partitions hang on the top's west clock branch, whose ``core_clk`` pins see 86 and 97 ps of slew at TT in the flow's extraction (72 and 75 ps on the east branch), against about 10 ps in the partition's own analysis. The miss stands in signoff/pending. The first release run's flat shift-mode miss on ``u_blanker0``'s receive FIFO crossing is not in this layout, where the partition holds that crossing with 49 ps at FF in shift mode (flow extraction).

The boundary section found no slew or load violation on 2,927 nets across the partition pins, and the worst slew is 303.3 ps at SS against the kit's 320 ps. The clock trees pass at SS and FF (core_clk insertion at most 562.4 ps with 83.8 ps of skew, rx_clk at most 451.2 ps with 27.1 ps, at SS). Hold buffers take 2.47% of the partition's cell area (1,754 buffers) and 2.84% of the top's (1,884). The SLVT share is 17.40% and 22.71%. The macro paths pass at SS and FF at both levels, the partition's 4 chains and the top's 19 shift, and ``check-reset-x`` passes: of 5,414 samples none is unknown in reset or after release (37 before the resets act).

Hand-off
--------

``make handoff`` ran in the clone once the top's second sign-off had written its extraction, beside the rest of that run, as its inputs were then complete. It failed one part, ``RESULT view_flat_compare.compare.handoff FAIL (8 figures out of bounds)``, while the view check, the views' read-back and the plain SDC slacks passed. The views read more than 2 ps better than flat timing on eight rows of pin group, check and corner, in ps (positive where the views read better):

::

   corner  group          dir  check   most better   worst pin
   SS      statistics     out  hold        3.8       u_blanker1/stat_data[45]
   SS      control bus    in   setup       3.5       u_blanker1/ctl_rise[2]
   TT      control bus    in   setup       2.9       u_blanker1/ctl_threshold[6]
   SS      fft words      out  hold        2.5       u_blanker1/fft_data[66]
   TT      statistics     out  hold        2.5       u_blanker1/stat_data[45]
   FF      control bus    in   setup       2.5       u_blanker1/ctl_prefix[8]
   SS      reset          in   setup       2.4       u_blanker1/core_rst_n
   SS      statistics     in   setup       2.1       u_blanker0/stat_ready

Every worst pin is on ``u_blanker1`` or ``u_blanker0``, the two partitions on the top's west clock branch, whose ``core_clk`` pins see 95 to 105 ps of slew at SS (``scripts/top_pin_timing.tcl``), against about 10 ps in the partition's own analysis, from which the views are written. The rx link reads at most 0.3 ps better. The miss stands in signoff/pending beside the flat hold miss, whose worst paths lie in the same two partitions. A buffer at each partition's ``core_clk`` pin, by a clock ECO of the top, is the mend we expect for both. It has not been tried.
