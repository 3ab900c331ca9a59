Runs
====

Each run that decided something has a record in this folder. The table gives the stage reached and the main figures, with the commit that the run was made from. Slack is at SS with 5% OCV and the limits' uncertainties unless a record says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first synthesis
     - 5e77bce
     - both
     - synthesis
     -
     -
     -
     -
     -
     - 6,866 / 6,235
     - synth_num_lengths.rst
   * - bench and mutants
     - 87152e6
     - both
     - RTL
     -
     -
     -
     -
     -
     -
     - bench_mutants.rst
   * - first placement
     - 4288f95
     - rib_blanker
     - placement
     - -0.3
     - -0.0003
     - 32.5
     -
     -
     - 6,866
     - placement.rst
   * - first placement
     - 4288f95
     - sunny_rib
     - placement
     - 0.0
     - 0
     - 31.1
     -
     -
     - 6,235
     - placement.rst
   * - partition tree and routing (cut off)
     - 43c63a7
     - rib_blanker
     - global route
     - -62.5
     - -4.4158
     - 24.5
     - 0
     - 4 (detailed route, unfinished)
     - 7,659
     - partition_cts_route.rst
   * - first routed partition, whole sign-off
     - see record
     - rib_blanker
     - GDS, signoff
     - -53.3
     -
     - -57.8 (shift)
     - 0
     - 4
     - 7,659
     - signoff_partition_first.rst
   * - partition with registered reset (trial)
     - 89e9aed
     - rib_blanker
     - GDS, sign-off timing checks
     - 14.3
     - 0
     - -1.3 (shift, FF)
     - 0
     - 4
     - 7,681
     - partition_second_pass.rst
   * - partition second pass, whole sign-off
     - fce5439
     - rib_blanker
     - GDS, signoff
     - 12.4
     - 0
     - -1.0 (FF)
     - 0
     - 0
     - 7,678
     - partition_second_pass.rst
   * - top first pass, whole sign-off
     - 9373f7e
     - sunny_rib
     - GDS, signoff
     - 10.4 (flow)
     - 0
     - -12.0 (func), -335 (shift)
     - 0
     - 0
     - 7,151
     - top_first_pass.rst
   * - partition third pass (source latency in shift), whole sign-off
     - 7e16e4f
     - rib_blanker
     - GDS, signoff
     - 16.2 (flow)
     - 0
     - -0.2 (func SS), -24.7 (shift FF)
     - 0
     - 0
     - 7,265
     - closure_constraints.rst
   * - partition fourth pass, whole sign-off
     - 8105c6a
     - rib_blanker
     - GDS, ECO, signoff
     - 22.9 (flow)
     - 0
     - 3.1 (FF, flow); sign-off slack passes
     - 0
     - 0
     - 7,253
     - closure_trees_hold.rst
   * - top second pass, tree stage
     - 623e798
     - sunny_rib
     - stopped at the tree stage's pin check
     -
     -
     -
     -
     -
     -
     - closure_constraints.rst
   * - partition fourth pass, whole sign-off after recording
     - 580402f
     - rib_blanker
     - SIGNOFF PASS
     - 8.6
     - 0
     - 1.4
     - 0
     - 0
     - 7,253
     - closure_second_pass.rst
   * - top tree stage, run 10 (20 ps pin window)
     - d16727c
     - sunny_rib
     - tree stage passed
     - 8.0
     - 0
     - 19.6 (SS), 6.9 (FF)
     -
     -
     -
     - closure_top_trees.rst
   * - top third pass, routed
     - d16727c
     - sunny_rib
     - detailed route, flow extraction
     - 13.6
     - 0
     - -9.7 (FF)
     - 0
     - 0
     -
     - top_third_pass.rst
   * - top third pass, ECO run 1, sign-off in two parts
     - d16727c
     - sunny_rib
     - SIGNOFF FAIL (macros, slack, electrical; the rest pending rows)
     - 12.3
     - 0
     - -1.6 (FF)
     - 0
     - 0
     - 6,661
     - top_third_pass.rst
   * - top third pass, ECO run 2, sign-off whole with --record
     - b07f46c
     - sunny_rib
     - 28 pass; drc failed only on a pending row removed since
     - 12.3
     - 0
     - 1.9 (FF)
     - 0
     -
     - 6,662
     - top_third_pass.rst
   * - clean-checkout make signoff, stopped after the top's routing
     - d16727c
     - both
     - databases equal to the above byte for byte
     -
     -
     -
     -
     -
     -
     - top_third_pass.rst
   * - top third pass, ECO run 3, sign-off whole with --record
     - 5f5892d (database of c92cf74)
     - sunny_rib
     - SIGNOFF PASS
     - 7.9
     - 0
     - 1.95 (FF)
     - 0
     - 0
     - 6,662
     - top_third_pass.rst
   * - partition fourth pass, whole sign-off again on the same databases
     - 8fc8efd
     - rib_blanker
     - SIGNOFF PASS
     - 8.6
     - 0
     - 1.4
     - 0
     - 0
     - 7,253
     - closure_second_pass.rst
   * - top final database, sign-off with --release
     - 8fc8efd (database of c92cf74)
     - sunny_rib
     - SIGNOFF PASS (30 checks)
     - 7.9
     - 0
     - 1.95 (FF)
     - 0
     - 0
     - 6,662
     - top_third_pass.rst
   * - release 1.0, ``make -j 3 signoff`` from a clean checkout, and ``--release``
     - 621ad0e (tag v1.0)
     - rib_blanker
     - SIGNOFF PASS (28 checks; 29 with --release)
     - 8.6
     - 0
     - 1.4
     - 0
     - 0
     - 7,253
     - release_1_0.rst
   * - release 1.0, ``make -j 3 signoff`` from a clean checkout, and ``--release``
     - 621ad0e (tag v1.0)
     - sunny_rib
     - SIGNOFF PASS (30 checks; 30 with --release)
     - 7.9
     - 0
     - 1.95 (FF)
     - 0
     - 0
     - 6,662
     - release_1_0.rst
   * - release 1.2, first partition layout, working checkout
     - b66ebfd
     - rib_blanker
     - SIGNOFF PASS (28 checks)
     - 7.8
     - 0
     - 3.5 (FF)
     - 0
     - 0
     - 7,166
     - release_1_2_progress.rst
   * - release 1.2, second partition layout, working checkout
     - bdc08b8
     - rib_blanker
     - SIGNOFF PASS (28 checks)
     - 7.1
     - 0
     - 3.0 (FF)
     - 0
     - 0
     - 7,168
     - release_1_2_progress.rst
   * - release 1.2, top tree stage on the second partition's views
     - bdc08b8
     - sunny_rib
     - clock tree (rx flops 433.7 ps at SS)
     -
     -
     -
     -
     -
     -
     - release_1_2_progress.rst
   * - release 1.2, third partition layout (mended ``rib_output``), working checkout
     - bffce78
     - rib_blanker
     - SIGNOFF PASS (28 checks)
     - 8.7
     - 0
     - 3.0 (FF)
     - 0
     - 0
     - 7,257
     - release_1_2_progress.rst
   * - release 1.2, top layout on the third partition's views, working checkout
     - bffce78 (RTL), 020f50e (flow)
     - sunny_rib
     - SIGNOFF PASS (29 checks)
     - 16.0
     - 0
     - 3.2 (FF)
     - 0
     - 0
     - 6,651
     - release_1_2_progress.rst
   * - release 1.2, first release run
     - 18c754a to 1815db0
     - rib_blanker
     - SIGNOFF PASS (28 checks, 29 with ``--release``)
     - 14.6
     - 0
     - 1.1 (FF)
     - 0
     - 0
     - 7,145
     - release_1_2_first_run.rst
   * - release 1.2, first release run
     - 18c754a to 1815db0
     - sunny_rib
     - failed ``crossings`` on a stale chain-end name; no whole verdict with the corrected entry
     - 39.2
     - 0
     - 0.8 (FF)
     - 0
     - sign-off ``drc`` not ended
     - 6,697
     - release_1_2_first_run.rst
   * - release 1.2, release run
     - 96ce094 (RTL), dcd810a (top tree stage)
     - rib_blanker
     - SIGNOFF PASS (28 checks, 29 with ``--release``)
     - 7.8
     - 0
     - 2.5 (FF)
     - 0
     - 0
     - 7,250
     - release_1_2.rst
   * - release 1.2, release run
     - 96ce094 (RTL), dcd810a (top tree stage), e6bdb0f (crossing entry)
     - sunny_rib
     - SIGNOFF PASS (29 checks)
     - 34.5
     - 0
     - 3.8 (FF)
     - 0
     - 0
     - 6,756
     - release_1_2.rst
