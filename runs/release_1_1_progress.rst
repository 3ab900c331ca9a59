Release 1.1: threshold ECO, runs before the release run
=======================================================

Release 1.1 changes the ``THRESH`` encoding to an exponent and a mantissa, so that a threshold reaches 15,872 times the floor (specification, Detection threshold). The released RTL and the scripts that build 1.0 are unchanged. The RTL and test changes are patches under eco/ that ``make eco-src`` applies to a copy in build/eco/src. These runs were made in the working checkout on the 1.0 databases of the release run (runs/release_1_0.rst, hashes equal). None of them is a release run. The release run that signed off 1.1 is in runs/release_1_1.rst.

Function
--------

``make eco-bench`` builds the released bench with its patches around the 1.1 RTL and runs the twelve runs that the ECO's design.json lists. All twelve pass, in 13 to 16 s together. Two runs now take two cases each, with a full reset between them, because the released cases already fill the twelve runs that sign-off allows: ``reset_cfg,thresholds`` and ``reset_marker,uplink``. ``signoff run signoff/rib_blanker_eco.toml --only lock,design,bench`` passes (design 14 of 14, bench 16 of 16).

The two new cases fail on the released RTL and bench (``make eco-bench-1.0``). ``uplink`` is run there with 0xFF, the highest 1.0 threshold, in place of each 1.1 code:

::

   MISMATCH uplink: fft0 word 6976: expected 800018fff8fff5fff8 got 880018fff800000000
   BENCH FAIL uplink: 11 errors, first: fft0 word 6976: expected 800018fff8fff5fff8 got 880018fff800000000
   BENCH FAIL thresholds: 10 errors, first: fft0 word 2402: expected 920000000015563b29 got 9a0000000000000000

Word 6976 is instant 872, 128 instants before the 20 dB burst starts, so 1.0 flags the burst from its first sample and blanks back from it.

The re-encoded cases differ from 1.0's only in the ``THRESH`` write and its read-back: ``cfg`` writes 0x00404038 for 0x00404030 and ``workload`` 0x00004858 for 0x000060C0. Every other file is identical, so their outputs equal 1.0's. ``make eco-cases-check`` regenerates the 28 case patches and compares them with the committed ones.

Mutants of the changed lines (``scripts/eco_mutants.sh``, five runs each, 17 mutants on the corrected RTL, ``eco-mutants: PASS``):

.. list-table::
   :header-rows: 1

   * - mutant
     - result
   * - ``>`` for ``>=``, tie bit dropped, tie mask with exponent bit 0 stuck at 1, product bit 35 dropped, average bit 31 dropped
     - caught by ``thresholds``
   * - shift by e - 1 or e + 1, 16F term missing, 8F for 16F
     - caught by all five runs
   * - exponent bit 3 stuck at 0, mantissa bit 0 or 3 dropped, mantissa from field 1
     - caught by ``thresholds`` and ``uplink`` or ``cfg``
   * - exponent bit 1 stuck at 0 in the stage-5 register
     - caught by ``thresholds``, ``uplink`` and ``cfg``
   * - exponent taken at stage 5, all bits or bit 2 alone
     - caught by ``rewrites`` alone (see below), and both fail the compare proof in ``make eco-formal-negative``
   * - product bit 36 dropped
     - survives, and is equivalent: a floor reached from the ports is at most 2^31, so the product stays below 31 x 2^31 < 2^36

The tie-mask mutant survived the first round, because a tie needs an odd product at an even exponent, which the boundary codes never give. Four codes with odd mantissas were added to ``thresholds``, which now catches it.

``make eco-formal`` runs two proofs (sby prove with yices, k-induction, 5 minutes 26 s on three solver processes in a later run on the same sources). The first sets the 1.1 detector against the released one at NUM_LENGTHS 1. The 1.1 copy gets the code {e, m}, and the 1.0 copy gets T = (16 + m) 2^(e - 2) for e from 0 to 5 (the 76 exactly mapped codes). Every output is equal in every cycle from any pair of matching states, all-zero included. It runs once per exponent, 54 to 175 s each. The second proves, for all 256 codes and every floor and average, that the active flag equals 64 A' > (16 + m) 2^e F, at NUM_LENGTHS 1 and 3. ``make eco-formal-negative`` passes only when four wrong versions fail: 48 paired with the code of 50, ``>=`` for ``>``, no tie bit, and a 36-bit product. Not proved in that run: equality with 1.0 at NUM_LENGTHS 3 (three of six exponent rotations did not finish within an hour, proved later in groups, see below), scan, and the clock gate cell.

The proofs found a fault of the first 1.1 RTL. The detector read the mantissa at stage 4 and the exponent at stage 6, so a sample between those stages during a ``THRESH`` write used the old mantissa with the new exponent. Writing 0x50 (8 times) over 0x4F (7.75 times) gave 15.5 times for up to two pairs, a threshold that is neither setting and that the model cannot give. The RTL now registers the exponent at stage 5 beside ``F * m`` and carries it to stage 6 (commit 4b7cc93). The compare proof no longer leaves out samples that meet a write: ``THRESH`` may change on any cycle, and the active flag must follow the whole code that the sample read at stage 4. Both proofs pass on the corrected RTL (equality 59 to 163 s per exponent, compare 2 s at NUM_LENGTHS 1 and 173 s at 3). ``make eco-formal-negative`` now has seven wrong versions, and every one fails: the four above, the first draft (exponent read at stage 6), and two mutants that take all or one bit of the exponent at stage 5. At first the bench could not see those two, because no case wrote ``THRESH`` while a sample was in flight, so ``scripts/eco_mutants.sh`` listed them as left to the proof. Its other 15 mutants, with a stuck exponent bit at stage 5 added, give the verdicts in the table above. ``make eco-bench`` passes 12 of 12 on the corrected RTL.

A new case, ``rewrites`` (tests/cases/README.rst), now catches both. It writes ``THRESH`` 41 times during traffic on all four partitions, alternately 0x3F3F3F and 0x404040, over tones whose average stays between 2.29 and 3.39 times the floor. Neither code flags any sample, so the expected outputs hold whichever cycle a write lands on. A sample that takes mantissa 0 from 0x40 and the exponent from 0x3F compares at 2 times the floor instead (0.25 times when only bit 2 comes late), so it is flagged and blanked. The generator checks those bounds on every sample from 24 instants after the step up, and fails when the tones are moved outside them (a sample blanked, or a sample below twice the floor). A print at stage 5 in a scratch copy of the detector, run on ``rewrites`` alone, counted 153 pairs at stage 5 that met a write (of 164 write and partition pairs), 80 of them in a write from 0x40 to 0x3F, spread over all eight pair positions.

The case follows ``cfg`` in the run ``cfg,rewrites``. That run takes 2.1 to 2.5 s against 1.3 to 1.9 s for ``cfg`` alone, and ``make eco-bench`` takes 18 s against 16 s before, on a shared machine. ``scripts/eco_mutants.sh`` now expects both mutants caught and passes, with 16 of 17 caught and the other 15 verdicts unchanged. Each of the two fails ``cfg,rewrites`` alone, after ``cfg`` has passed:

::

   CASE PASS cfg
   MISMATCH rewrites: fft1 word 3170: expected 820018062df40fee99 got 9a0000000000000000
   BENCH FAIL rewrites: 12 errors, first: fft1 word 3170: expected 820018062df40fee99 got 9a0000000000000000

Word 3170 is pair 2 of instant 396, 128 instants before the first sample that met a write from 0x40 to 0x3F. ``rewrites`` passes on the released RTL, which reads 0x3F and 0x40 as 3.94 and 4 times, so ``make eco-bench-1.0`` leaves it out. With the new run lists, ``signoff run --only lock,design,bench`` passes design and bench for both ECO configurations (bench 16 of 16 at ``rib_blanker_eco``, 20 of 20 at ``sunny_rib_eco``). ``lock`` read not applicable there, because that checkout had no lock beside it, and the released RTL is unchanged.

Hold-buffer count
-----------------

``scripts/hold_buffers.tcl`` counted only cells named ``hold<n>``, the names that ``repair_timing`` gives. The delay cells of the top's 1.0 post-route ECO are named ``eco_func_hold_<n>``, and the 1.1 stage renames the hold cells that it adds to ``eco11_hold<n>``, so neither was counted. The script now counts all three forms. Run by hand on the release 1.0 top database it gives 1,572 cells and 2.40% of cell area (the 1.0 record has 1,563 and 2.39%, without the 9 delay cells), and on the working checkout's 1.1 partition database 1,581 cells and 2.25% (1,577 and 2.24% without the 4 new cells). Both stay far inside the 10% and 8% limits.

Equality at NUM_LENGTHS 3
-------------------------

At NUM_LENGTHS 3 the equality proof did not finish as one induction per exponent. A run of the six exponent rotations on the corrected RTL (six solver processes, 75 minutes allowed) proved exponents 0, 1, 4 and 5 after 13, 48, 23 and 11 minutes and left 2 and 3 undecided. A two-cycle check of all relations at once from ``started = 0`` (sby bmc, depth 2) was still running after 30 minutes for exponents 2 and 3 as well.

The harness now takes a ``GROUP`` parameter. Every relation between the two copies is assumed in the first cycle, as before, but only one group is asserted in the second: group 0 holds the shared registers and the outputs, groups 1 and 2 one antenna's registers each, and groups 3 to 8 the products and exponents of one field of one antenna. Each run proves that every state in which all relations hold leads to one in which its own group holds, so the nine runs of an exponent together prove the same induction step as the single run. ``make eco-formal`` now runs these 54 checks after the NUM_LENGTHS 1 proofs, and ``make eco-formal-lengths3`` runs them alone. In the run of ``make eco-formal`` on the sources of this record, all 62 proofs passed in 9 minutes 18 s on three solver processes, each grouped check within 31 s. Two wrong versions in the grouped form were added to ``make eco-formal-negative`` and fail there: 48 paired with the code of 50 (group 3) and ``>=`` for ``>`` (group 1), so that set now has nine.

Layout
------

The partition's ECO stage (``flow/eco_partition.mk``) starts from the 1.0 final database. Synthesis of the corrected RTL gives 45,272 cells against 45,728 (sign-off's count), the detector (with its power unit) 15,315 against 15,779 (10,857 against 11,321 in the detector's own logic). The patch compares the two netlists by register: 78 registers go (``product_high5`` and three bits of ``product6`` per antenna) and 24 come in. Of those, 16 are ``product6`` and ``product_low5`` bits that 1.0's synthesis had merged, and 8 are the exponent registers of stages 5 and 6, which synthesis shares between the two antennas and the stage places beside ``product_low5`` and ``product6``. 92 register inputs change and 1,293 gates are copied in. Placement moved no 1.0 cell. Before repair the new paths held setup with at least 297 ps at SS and missed hold by 5.1 ps at FF; after hold repair on the ECO's cells alone func hold read 2.0 ps at FF and setup stayed at 22.9 ps on the flow's extraction.

Routing rerouted 1,817 nets in 53 minutes (3,201 s for the stage). Detailed routing started from 3,055 violations and ended at 0 after five iterations, because the router works over the whole die however few nets changed. The finish stage took 179 s and the views, one session a corner with ``flow/views_1_1.tcl``, 545 s.

Sign-off of the partition's ECO configuration, in the working checkout at commit 5ca6fe5 with the power workload corrected in the next commit (``make -j 3 signoff RECORD=1``, build/signoff/rib_blanker_eco):

::

   PASS  frozen       5 of 5 items passed, 152 s
           note: placement: frozen.except allows 1754 changes
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed, 1521 s
   PASS  gatesim      24 of 24 items passed, 1272 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rib_blanker_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - 1.0
     - 1.1
   * - cells added, removed, resized, moved
     - 
     - 1,321, 1,754, 0, 0
   * - nets rerouted
     - 
     - 3,948
   * - cell area
     - 7,253.2 um2
     - 7,170.3 um2
   * - worst setup, func, SS
     - 8.6 ps
     - 10.7 ps
   * - worst hold, func, SS / FF
     - 1.4 / 3.1 ps
     - 2.1 / 3.0 ps
   * - worst hold, shift, FF
     - 3.1 ps
     - 3.0 ps
   * - wire length
     - 280,890 um
     - 287,984 um
   * - power (workload)
     - 63.54 mW
     - 63.61 mW
   * - static IR drop
     - 0.33%
     - 0.34%
   * - DRC, LVS
     - 0, pass
     - 0, pass

Sign-off counts 3,948 nets whose wires differ, against the 1,817 that the stage routed again, because detailed routing moved wires of untouched nets to clear its violations. That is also why wire length grows by 2.5% (M4 to M6 by 2,100 to 3,200 um each) while the logic shrinks, and wire capacitance by 3.9%. The worst setup path is an unchanged 1.0 path, and its 2.1 ps gain and the hold changes of under 1 ps come from the rerouted neighbours.

The top's ECO stage times the 1.0 top on the new views, one session a mode, and writes nothing new but the GDS:

::

   func SS setup 7.1 hold 13.7 ps
   func FF setup 199.4 hold 1.9 ps
   shift SS setup 4242.4 hold 15.6 ps
   shift FF setup 4611.9 hold 1.9 ps

Given the 1.0 partition's GDS in place of the new one, the same stage writes the 1.0 top GDS byte for byte once its dates are cleared (c860d1b8fa77fdcf), so the merge is the 1.0 finish stage's.

The top's ECO configuration (``signoff run signoff/sunny_rib_eco.toml --record``, build/signoff/sunny_rib_eco, commit 5fed53f) compares the top with the DEF that the 1.0 finish stage wrote, since sign-off refuses a start that is the final file itself, and the ECO copies the 1.0 database unchanged:

::

   PASS  frozen       8 of 8 items passed, 268 s
   PASS  slack        36 of 36 items passed, 1394 s
   PASS  drc          3 of 3 items passed, 5215 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS sunny_rib_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its worst slacks are those of 1.0, setup 7.9 ps at SS and hold 1.95 ps at FF, on paths inside the top. The flow stage's own timing in one session with two corners read 7.1 ps for setup.

Every own check passed on the ECO databases (``make check-own`` with the ECO's inputs, 19 results, build/own_checks_eco). ``make handoff`` on the ECO databases passed: the 1.1 views read no pin more than 1.2 ps better than flat timing, and the plain SDC gives the project's slacks at every corner and mode.

Before and after
----------------

runs/before_after_1_1.rst holds the whole table (``make before-after``, written by ``scripts/before_after.py``), now from the 1.1 release run against the 1.0 release run. The figures below were read from the runs above, which gave the same values, except the flow times and the recounted hold buffers. The figures that move by more than 2% or 5 ps:

- Synthesis cells of the detector, -2.9%: the second 36-bit partial product is gone.
- Partition shift setup at SS, -10.2 ps: the same path as in 1.0 (``rx_valid`` to ``u_fifo.side_kind[14][0]_reg``), with 4.6 ns to spare. The router moved wires of untouched nets, 3,948 in all.
- Partition wire length, +2.5%, and static IR drop, +2.5% (0.06 mV): the same rerouting.
- The top's shift setup at SS, -64.0 ps: the worst path enters ``u_blanker2`` at ``rx_valid``, whose arc the 1.0 views read about 57 ps better than flat timing. The 1.1 views measure it from the rx reference register with the derates.
- Flat shift setup at SS, -7.0 ps, with 4.56 ns to spare.
- Stage times: 1.1 synthesis 100 s against 68 s and the partition's finish 179 s against 120 s, both run while the proofs and the bench were busy, the views 545 s against 76 s, because ``flow/views_1_1.tcl`` measures every arc again. The top's only 1.1 stage, which writes the GDS, took 170 s. The summed check times of sign-off grew by 16%, with ``make handoff`` running beside the top's run.

Flat hold in shift mode at FF fell from 1.9 to 0.4 ps (not marked, since it moved by 1.5 ps). The worst path is the receive FIFO's Gray pointer into its core_clk synchroniser in ``u_blanker3`` (``u_fifo.write_gray[2]_reg`` to ``u_fifo.u_write_gray_sync.meta[2]_reg``), which shift mode times on one clock. Each partition's own sign-off holds it with 3.0 ps at FF. The margin is thin, and it is listed as a weakness. Hold buffers stay at 2.24% of the partition's cell area and 2.39% of the top's, against 8% and 10%.

Open
----

- None for the release itself. The runs above were made in the working checkout on the 1.0 databases of the 1.0 release run. The release run from a clean checkout of commit 7e0807a gave the same figures and is recorded in runs/release_1_1.rst, with the before-and-after table in runs/before_after_1_1.rst now made from it.
- Flat shift hold of 0.4 ps at FF on the receive FIFO's Gray pointer (above).
