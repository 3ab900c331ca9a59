Release 1.0
===========

Release 1.0 is the tag ``v1.0`` on commit 621ad0e. From a fresh clone of that commit, with an empty build folder on a new machine, ``make -j 3 signoff`` built both levels from synthesis to GDS, ran ``signoff run`` at each level and then the own checks (``make check-own``). It started at 23:22 UTC on 2026-12-23 and ended at 03:37 UTC on 2026-12-24 with every part at exit 0 (``build/signoff/status.*``). ``signoff run --release`` then ran at both levels on the same databases, beside the make, each with its own output folder, and ``make handoff`` ran on them too. The installed sign-off command was version 1.6d. Nothing was run by hand between the stages; the commands and their logs are in the clone's build folder, which is not committed.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - level
     - verdict
     - checks
   * - ``make signoff`` (``signoff run signoff/rib_blanker.toml -j 4``)
     - rib_blanker
     - SIGNOFF PASS
     - 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   * - ``signoff run signoff/rib_blanker.toml --release -j 4``
     - rib_blanker
     - SIGNOFF PASS
     - 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``make signoff`` (``signoff run signoff/sunny_rib.toml -j 4``)
     - sunny_rib
     - SIGNOFF PASS
     - 30 passed; not applicable: frozen, antenna, rebuilt, faults
   * - ``signoff run signoff/sunny_rib.toml --release -j 4``
     - sunny_rib
     - SIGNOFF PASS
     - 30 passed; not applicable: frozen, antenna, rebuilt, faults
   * - ``make check-own`` (within ``make signoff``)
     - both
     - 19 results, all PASS
     - flat timing SS, TT and FF in func and shift; clock tree SS and FF; hold buffers and SLVT share per level; macro paths per level at SS and FF; scan shift (4 chains in the partition, 19 at the top); four-state reset check
   * - ``make handoff``
     - both
     - every part at exit 0
     - ``RESULT view_check.compare PASS``; 25 files in ``build/handoff/files.txt``

The partition's ``lock`` check read not applicable in the make's run: the clone lay outside the project's usual folder, where the locked limits were not found beside it. The locked limits were then made visible to the clone, and its release run compared them (``lock`` PASS, 2 of 2 files) before the top's runs, which both passed ``lock``. The partition's release run is a whole run, so it repeats every check of the ordinary run with the release bars.

Figures
-------

Every figure that runs/signoff.csv records (19 a level) came out equal in all four sign-off runs, to the digits that the file holds, so the figures of the README and of runs/top_third_pass.rst are those of this release. The main ones:

.. list-table::
   :header-rows: 1

   * - figure
     - rib_blanker
     - sunny_rib
   * - setup slack, SS (sign-off)
     - 8.6 ps
     - 7.9 ps
   * - worst hold slack (sign-off)
     - 1.4 ps (SS, func; 3.1 ps at FF)
     - 1.95 ps (FF)
   * - cell area
     - 7,253.2 um2
     - 6,662.2 um2
   * - wire length
     - 280,890 um
     - 329,480 um
   * - power (sign-off workload)
     - 63.5 mW
     - 275.7 mW
   * - hold buffers (own script)
     - 1,577 cells, 2.22% of cell area
     - 1,563 cells, 2.39% of cell area
   * - SLVT share of cells (own script)
     - 19.13%
     - 22.63%

Flat timing of the whole design (``scripts/flat_timing.tcl``), worst slack in ps:

::

   corner  func setup  func hold  shift setup  shift hold
   SS          18.9       10.4       4570.4       10.4
   TT         131.4        8.5       4730.6        8.5
   FF         189.6        1.9       4809.3        1.9

Flat clock tree at SS (``scripts/clock_tree.tcl``): core_clk most insertion 567.8 ps (limit 595), skew 74.8 ps (limit 100), mean insertion 521.3 to 530.2 ps in the partitions and 540.4 ps at the top's registers; rx_clk0 to rx_clk3 skew 20.4 ps (limit 80).

Reproduction
------------

The databases are the same as the earlier build's as far as their recorded figures show; no hash of that build was kept, so a byte comparison with it was not possible. The start of each SHA-256 of this build, for later runs to compare with:

::

   rib_blanker final.odb   8c3511e4f72cecce
   rib_blanker final.gds   2582b054c6eb4d96
   rib_blanker_SS.lib      4f0fc24fe50dcc17
   rib_blanker_TT.lib      63a61a71984cb84c
   rib_blanker_FF.lib      308e789441db1cd6
   sunny_rib final.odb     8e9f57c5cc58a83c
   sunny_rib final.gds     409a9af1a0308787

Run time on the 15 cores, with the thread counts that the flow pins: the partition to its views in 53 minutes, its sign-off in 21; the top from its tree stage to GDS in 94 minutes (tree 14, routing 38, ECO stage 36, fill and GDS 6), its sign-off in 79; the own checks in 29. The whole ``make -j 3 signoff`` took 4 hours 15 minutes.
