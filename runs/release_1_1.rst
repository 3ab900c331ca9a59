Release 1.1
===========

Release 1.1 is the tag ``v1.1`` on commit 7e0807a. From a fresh clone of that commit with an empty build folder, ``make -j 3 signoff RELEASE=1`` rebuilt release 1.0 to GDS at both levels, ran the partition's ECO stage on the rebuilt 1.0 database and wrote its GDS and views, ran the top's ECO stage, and then ran ``signoff run --release`` once for each ECO configuration, with the own checks on the ECO databases beside the top's run. It started at 23:22 UTC on 2026-12-24 and ended at 04:01 UTC on 2026-12-25 with every part at exit 0 (``build/signoff/status.*``). ``make handoff`` ran in the same clone once the top's extraction was written, beside the rest of the top's run. The installed sign-off command was version 1.6d. Nothing was run by hand between the stages.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - level
     - verdict
     - checks
   * - ``signoff run signoff/rib_blanker_eco.toml --release -j 4``
     - rib_blanker
     - SIGNOFF PASS
     - 30 passed; not applicable: antenna, rebuilt, levels, faults
   * - ``signoff run signoff/sunny_rib_eco.toml --release -j 4``
     - sunny_rib
     - SIGNOFF PASS
     - 31 passed; not applicable: antenna, rebuilt, faults
   * - ``make check-own`` on the ECO databases (within ``make signoff``)
     - both
     - 19 results, all PASS
     - flat timing SS, TT and FF in func and shift; clock tree SS and FF; hold buffers and SLVT share per level; macro paths per level at SS and FF; scan shift (4 chains in the partition, 19 at the top); four-state reset check
   * - ``make handoff``
     - both
     - every part at exit 0
     - ``RESULT view_flat_compare.compare.handoff PASS``, ``RESULT view_check.compare PASS``, ``RESULT sdc_slacks.compare PASS``; 31 files in ``build/handoff/files.txt``

Both runs passed ``frozen`` against the 1.0 layout. The partition's run counts 1,321 cells added, 1,754 removed (every one listed under ``except`` with its reason), none moved or resized, and 3,948 nets with changed wires. The top's run counts no change of any kind. Both passed ``lock`` and ``record``, the latter against the rows of runs/signoff.csv (21 figures a level).

The release 1.0 configurations were not signed off again in this run. Their verdicts stand in runs/release_1_0.rst, and ``make signoff-1.0`` runs them.

Figures
-------

Every figure in both sign-off reports equals the figure of the working-checkout runs recorded in runs/release_1_1_progress.rst, to every digit that the reports hold. The only exception is the bench's simulation time. Every figure of the own checks is equal too. The main ones:

.. list-table::
   :header-rows: 1

   * - figure
     - rib_blanker (1.0)
     - sunny_rib (1.0)
   * - setup slack, SS (sign-off)
     - 10.7 ps (8.6 ps)
     - 7.9 ps (7.9 ps)
   * - worst hold slack (sign-off)
     - 2.1 ps, SS func; 3.0 ps at FF (1.4 ps; 3.1 ps)
     - 1.95 ps, FF (1.95 ps)
   * - cell area
     - 7,170.3 um2 (7,253.2)
     - 6,662.2 um2 (6,662.2)
   * - wire length
     - 287,984 um (280,890)
     - 329,480 um (329,480)
   * - power (sign-off workload)
     - 63.6 mW (63.5)
     - 276.0 mW (275.7)
   * - static IR drop (sign-off)
     - 0.34% (0.33%)
     - 1.93% (1.93%)
   * - hold buffers (own script, recounted)
     - 1,581 cells, 2.25% (1,577, 2.22%)
     - 1,572 cells, 2.40% (1,572, 2.40%)
   * - SLVT share of cells (own script)
     - 19.47% (19.13%)
     - 22.63% (22.63%)

Flat timing of the whole design (``scripts/flat_timing.tcl``) gave setup 18.6 ps at SS in func mode (1.0: 18.9 ps), hold 1.9 ps at FF in func mode (1.9 ps) and hold 0.4 ps at FF in shift mode (1.9 ps). The shift-mode hold path is the receive FIFO's Gray pointer into its core_clk synchroniser in ``u_blanker3``, as in the working-checkout run. The flat clock tree at SS gave a core_clk insertion of at most 567.6 ps and a skew of 74.6 ps (1.0: 567.8 and 74.8 ps), and rx_clk skew 20.4 ps.

The sustained workload gives the same figures on the RTL (sign-off ``bench``) and on the synthesised and final netlists of each level (sign-off ``gatesim``, workload from seed 1): 16.000 LLRs per core cycle, an LLR latency of 5 cycles, a factor latency of 568 cycles and a delay of 257.059 to 257.291 samples from rx word to FFT word.

The before-and-after table against release 1.0 is runs/before_after_1_1.rst. It was made in the clone after the run with ``make before-after``, whose 1.0 inputs were the release 1.0 run's sign-off reports and own checks, copied to ``build/release_1_0``. The 1.0 flow times in it are those of this run's 1.0 rebuild.

The hand-off note's clock figures were read from this run's databases with two scripts committed after the release commit. ``scripts/final_clocks.tcl`` on the partition's 1.1 database with its own extraction gave the finish stage's clock report, which the ECO stage does not write, with core_clk means of 389.8 ps at SS and 230.9 ps at FF (1.0: 387.6 and 229.6 ps). ``scripts/top_pin_timing.tcl`` on the 1.1 top, timed on the 1.1 views with sign-off's SS extraction, gave late arrivals of 138.3 to 148.7 ps at the partitions' core_clk pins and 161.5 to 162.5 ps at their rx_clk pins, and a slowest control input slew of 407.1 ps (``u_blanker0/ctl_settle[14]``). Both outputs equal those of the same scripts on the working-checkout databases.

Hold-buffer recount
-------------------

The run's own checks used ``scripts/hold_buffers.tcl`` as of commit 7e0807a, which counted only cells named ``hold<n>``. They gave 1,577 cells (2.24%) in the partition and 1,563 (2.39%) at the top, without the 4 hold cells of the 1.1 stage (``eco11_hold<n>``) and the 9 delay cells of the top's 1.0 post-route ECO (``eco_func_hold_<n>``). The script was corrected at commit bd52af9 and run by hand on this run's ECO databases and on the release 1.0 databases. The table above and runs/before_after_1_1.rst give the recounted figures, which were placed in copies of the own-check folders (``build/own_checks_eco_recount`` and ``build/release_1_0/own_checks``). Every result stays far inside the 8% and 10% limits.

Reproduction
------------

The 1.0 rebuild gave the release 1.0 partition database, DEF and views byte for byte, and the release 1.0 top DEF byte for byte. The top's database differs from release 1.0's in its bytes, as runs/reproduction_1_0.rst explains, and the GDS of both levels differ from release 1.0's by the time stamps that the flow now clears. Every 1.1 file below equals the file of the working-checkout runs byte for byte, except the top's database, which is a copy of this run's 1.0 top. The start of each SHA-256:

::

   rib_blanker 1.1 final.odb   4863fc7c2b52c1a0
   rib_blanker 1.1 final.gds   5f11e1846e6260e2
   rib_blanker_SS.lib (1.1)    d8aea086bd6eda13
   rib_blanker_TT.lib (1.1)    dcb57e070f62d0a7
   rib_blanker_FF.lib (1.1)    6c0e6e4a3d1e4586
   rib_blanker.lef (1.1)       c4c2c98ed035e405
   sunny_rib 1.1 final.odb     58153635e10737ec
   sunny_rib 1.1 final.gds     1e57936a97266b18

In ``make handoff`` every file equals that of the working-checkout hand-off except the six SPEF files, which differ only in the date line that sign-off's extraction writes.

Run time on the 15 cores, with the thread counts that the flow pins:

- the 1.0 partition to its views in 62 minutes, and the partition's ECO stages in 71 minutes (incremental routing 55, views 10)
- the partition's ECO sign-off in 29 minutes
- the 1.0 top from its tree stage to GDS in 115 minutes (tree 16, routing 47, post-route ECO 44, fill and GDS 8), and the top's ECO stage in 3.5 minutes
- the top's ECO sign-off in 103 minutes, the own checks in 45 and ``make handoff`` in 45, side by side
- the whole ``make -j 3 signoff RELEASE=1`` in 4 hours 38 minutes

Left out of this run
--------------------

The formal proofs (``make eco-formal``, ``make eco-formal-negative``), the mutation check of the changed lines (``scripts/eco_mutants.sh``) and the 1.1 cases check are not part of ``make signoff``. Two test changes came after the release commit and are not in its sign-off bench: the case ``rewrites``, which writes ``THRESH`` while samples are in flight (commit a363875), and the grouped equality proof at NUM_LENGTHS 3 (commit 3db3b27). Neither changes the RTL, the flow or a database. CI at commit a363875 ran the ECO configurations' ``lock``, ``design`` and ``bench`` with ``rewrites`` in the bench and passed.
