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
