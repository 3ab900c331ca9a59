Design review
=============

The plan was reviewed before design work by reading it against the requirements and working concrete cases through it. A second reading of the plan added the cases S1 to S6. Each finding below was fixed in the plan, and the specification and interface note carry the fix.

The last two columns name the run that covers each finding and its state. A bench case is a run of ``sunny_rib_tb`` (``+case=NAME``, inputs in tests/cases), and every one named here passes in sign-off's ``bench`` check at both levels (runs/bench_mutants.rst). A figure that a run prints is judged against its goal by sign-off's ``goals`` check. The own scripts are the ``check-own`` targets in scripts/checks.mk. A row whose run still misses is open, and the miss is listed in signoff/pending.

For R15 to R18 the runs of the final databases are in runs/top_third_pass.rst. Sign-off's ``ir`` check (R15) passes at both levels: 0.30% in the partition and 1.93% on VDD and 1.78% on VSS at the top, against 0.75% and 2.25%, after the top's M8 straps were doubled. The hold-buffer report (R16) puts 2.22% of the partition's and 2.39% of the top's cell area in hold buffers, and flat timing meets hold at SS and TT in both modes and at FF in shift mode; at FF in func mode it missed by 4.7 ps on one input budget (``eq_ready``) on the database of the top's ECO run 2, and passes with 1.9 ps on the final database of ECO run 3. Sign-off's ``clocks`` check (R17) holds the top's core_clk port registers within 25.4 ps of the mean against 47.05, and the insertion and skew script finds every level's port registers within 25.4 ps (SS) and 19.2 ps (FF) of their mean against the plan's 35. The first synthesis (R18, runs/synth_num_lengths.rst) put the top at 42,645 cells against the planned 17,000, mostly in the dividers and the LLR scaler; the planned sizes are corrected unit by unit in the specification (Size), which closes R18.

Function
--------

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 23 20 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R1
     - A floor that moves only on unmasked samples settles on signal plus noise. At 20 dB SNR and f = 0.1 the SNR then reads 0 and the noise scale equals the gain (1.11 instead of 12.2).
     - serious
     - The floor follows the longest average down at once and up at a slow programmable rate.
     - ``workload`` (loaded uplink with noise-only gaps, factors against the model)
     - passes
   * - R2
     - Scaling every LLR by 64 over the sum of noise scales assumes equal antenna weights. One antenna at f = 0.5 and 20 dB cuts all LLRs to 0.39 where 0.98 is right.
     - serious
     - The combined factor is the mean of 1/ns over the 64 antennas, and the divider also computes 1/ns.
     - ``workload`` (one antenna heavily blanked, scaled LLRs against the model)
     - passes
   * - R3
     - With a symbol counter in each partition, a link that starts 20 us late stays a symbol behind, and its closes time out or join the wrong symbol.
     - serious
     - One tag counter at the top. Closes within a window join the open symbol.
     - ``links`` (links started at different times)
     - passes
   * - R4
     - A delay measured inside the delay line is invisible at the ports, and the port-to-port delay is never exactly 256.
     - serious
     - The delay is 256 instants plus at most 16 core cycles, port to port. The guard is checked by content: a pulse first active at ``a`` zeroes the output from exactly ``a - 128``.
     - ``pulses``, and every run's ``delay_min_samples`` and ``delay_max_samples`` against the goals of at least 256 and at most 258 samples
     - passes (256.56 and 257.56 over all runs)
   * - R5
     - Statistics over the whole symbol count the cyclic prefix. A pulse inside the prefix gives f = 0.057 and a factor of 0.91 where 1 is right.
     - serious
     - Statistics cover the FFT window only, from the prefix register on, and each record carries N.
     - ``pulses`` (pulse inside the prefix, pulse across the prefix boundary), ``prefix_lag`` (partitions 15 to 45 instants behind the lead)
     - passes
   * - R6
     - The marker has no bit in the FIFO or RAM word, and a fixed N breaks a long-prefix symbol.
     - minor
     - Marker as a side-band FIFO entry sharing the pointers, one marker register in the delay line, N in the record, shortest symbol 320 instants.
     - ``saturation``, ``pulses`` (short symbols)
     - passes
   * - S1
     - A stray marker on one link makes that partition close alone. The top opens a symbol for it, and every later tag is one symbol late until core reset.
     - serious
     - Only the lead partition's close (``COLLECT.lead``) gives a tag. Other closes join within the window or are counted missing. Users count the lead partition's FFT markers.
     - ``links`` (stray marker on a partition that is not the lead), ``workload``
     - passes
   * - S5
     - One prefix register gives a 64-sample error in N on every long-prefix symbol, or on every normal one.
     - serious
     - ``PREFIX`` holds the normal and the long prefix, and ``LONGPOS`` marks the long positions in the slot. The top selects each symbol's prefix over ``ctl_prefix`` before the symbol starts, and each partition holds it for that symbol (specification, Partition edge).
     - ``links`` (long-prefix symbol), ``backpressure`` (slot position wraps to a long prefix), ``prefix_lag`` (long and normal prefixes on lagging partitions), ``first_instants`` (a prefix of 2 on a partition that closes first), ``prefix_zero`` (a prefix of 0 after one of 288), ``no_lead_close`` and ``lead_reset`` (windows without a lead close), ``lead_reset_aligned`` (the lead's restart marker leaves with the others' markers)
     - passes
   * - S6
     - The first marker after reset makes a close with no symbol before it. The collector stores it as tag 0, and the first real symbol gets tag 1.
     - serious
     - The symbol begun by the first marker after core reset has tag 0. A partition sends no close for the marker that ends its flush.
     - ``reset_core``, and tag 0 in every run
     - passes

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 23 20 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R7
     - An rx reset alone, with both pointers at 43, changes five Gray bits at once. The core side then reads 85 or 20 stale words, old markers among them.
     - serious
     - A link reset clears both pointers through a handshake that runs from any state and completes while the reset is held. A core reset leaves the rx side running. During it the core side takes the write pointer that it sees as its read pointer, and after it discards entries up to the next marker.
     - ``reset_rx``, ``reset_core``, ``reset_all``, and ``restart_rx``, ``restart_core`` and ``restart_both`` (a marker at each rx_clk edge from the first after the reset ends); ``powerup`` and ``powerup_core`` under ``make bench-powerup`` (FIFOs that start from set and random pointer states, the second with the core and cfg resets alone), on the RTL only, and ``make check-reset-x`` (every register unknown at start)
     - passes
   * - R8
     - A frame cut after two words shifts the eight-deep state chains, so antenna 0 uses antenna 8's state and bank until core reset.
     - serious
     - A cut frame is completed with fill pairs.
     - ``reset_rx`` (a reset in each word of a frame), ``links`` (early marker)
     - passes
   * - R9
     - An rx reset held across markers leaves that partition's count behind for good.
     - serious
     - One tag counter at the top. The first marker after an rx reset ends a flush and makes no close.
     - ``reset_rx`` (reset held across two markers), ``reset_marker`` (reset just before a marker leaves)
     - passes
   * - R10
     - A floor cleared at reset, or a gain step from 100 to 500 against a 6 dB threshold, leaves the antenna active with a frozen floor and f = 1 in every symbol.
     - serious
     - The floor starts from the first longest average, detection waits for a settling span, and the floor always rises at its slow rate.
     - ``floor`` (gain step), ``reset_core``, ``settle_raise`` (settling span raised after settling)
     - passes
   * - R11
     - With ``eq_ready`` low for 28 symbols, symbol 28 is dropped from the store but its factor overwrites the table, so LLRs of tag 0 get the wrong factor.
     - serious
     - The table is written only for a stored symbol. Beats without a valid factor pass unscaled and are counted.
     - ``backpressure``
     - passes
   * - S4
     - Marking the table entry invalid when symbol 28 is dropped also drops symbol 0's factor, whose words are still intact in the store.
     - serious
     - A drop or a store of a newer symbol keeps the older factor and records a pending end. The entry becomes invalid at the first accepted ``tlast`` beat of that tag.
     - ``backpressure``, ``tag_reuse`` (beats of a reused tag between the newer symbol's store and its offer), ``early_tlast`` (an older symbol's tlast accepted before its factor is valid)
     - passes
   * - S2
     - After a gap on ``rx_valid``, the next word is taken as word 0 of a new frame, so antennas rotate until the next marker, and the delay line stalls.
     - serious
     - After the first marker, the rx side writes a fill word in every rx cycle without ``rx_valid``. Frame position and the 256-instant delay hold across a gap.
     - ``links`` (five-cycle gap after word 1)
     - passes
   * - S3
     - After a reset, old samples and a second marker stay in the delay line and come out as valid, and a 100-sample symbol closes with N = 0.
     - serious
     - After a core reset, and from the first marker after a link reset, the FFT output stays invalid and no statistics are gathered until that marker leaves the delay line.
     - ``reset_rx`` (reset 100 samples after a marker), ``reset_core``, ``reset_marker``
     - passes
   * - R12
     - A core reset between ``cfg_ack`` rising and the cfg side sampling it returns 0 or a mix of bits.
     - minor
     - ``cfg_ack`` and ``cfg_rdata`` hold through a core reset until ``cfg_req`` falls.
     - ``reset_core`` (core reset in each phase of a cfg access)
     - passes
   * - R13
     - Skid buffers beside the six LLR stages make 8 cycles, and a beat offered as reset takes effect is lost.
     - minor
     - The skid registers are the end stages, and ``llr_in_tready`` falls one cycle before the reset reaches the pipeline.
     - ``reset_core`` (reset in mid-stream), and every run's ``llr_latency_cycles`` against the goal of at most 6
     - passes (5 cycles)

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 23 20 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R14
     - Two facing pairs of 256x64 macros with 14 um channels need 94.9 um, more than a 90 um partition.
     - serious
     - Partition about 100 x 150 um, die about 450 x 281 um.
     - ``make check-floorplan`` in CI, the first placement (runs/placement.rst)
     - passes
   * - R15
     - The delay-line macros alone put 1.27 W/mm2 under the top grid, about 2.1% of drop with one feed per bump, against a 2% share.
     - serious
     - Each bump feeds several points along the M9 straps under its pad. The drop is split 0.75% in a partition and 2.25% at the top.
     - sign-off's ``ir`` check at both levels (partition fourth pass; top third pass, runs/top_third_pass.rst)
     - passes
   * - R16
     - A fixed 500 ps neighbour tree against our 290 ps at FF widens the output hold budget by 210 ps, about 12 hold buffers an output bit.
     - serious
     - Neighbour trees scale with the corner as ours do, and our means are centred on 500 ps (core) and 420 ps (rx).
     - the flat timing script at FF (``check-flat-timing``), the hold-buffer report by path class (``check-hold-buffers``), top third pass (runs/top_third_pass.rst)
     - passes: hold buffers 2.25% and 2.40% in release 1.1 (2.22% and 2.40% in 1.0, recounted as runs/release_1_1.rst explains); flat timing meets hold at SS, TT and FF in both modes on the top's final database (ECO run 3)
   * - R17
     - A port register at 595 ps is 55 ps from a 540 ps mean, beyond the 47 ps that sign-off allows.
     - serious
     - Port registers within 35 ps of their level's mean at SS and FF.
     - sign-off's ``clocks`` check, the insertion and skew script (``check-clocks``), top third pass (runs/top_third_pass.rst)
     - passes
   * - R18
     - A collector holding 64 records of B, P and F is 5,760 flops, about 23,000 cells at the top against 17,000.
     - serious
     - Records stay in the partition's holding set and are fetched over ``stat_``. Each divider starts at its partition's close. P and F are floating point.
     - the first synthesis's cell counts (runs/synth_num_lengths.rst), the unit-by-unit sizes in the specification (Size), sign-off's ``size`` check
     - closed: sizes corrected in the specification

Release 1.1
-----------

The 1.1 threshold encoding was read against the requirements in the same way, which gave R19 to R24. The specification, the interface note, the reference model and the ECO's patches carry the fixes. The bench cases named here run on the ECO's sources (``make eco-src``), and a row stays open until its run has passed on them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 23 20 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R19
     - An exponent and mantissa code without a bias reads the reset value 0x40 as 16 times. The reset value sits in the locked top RTL, so every case at the reset value would run 6 dB less sensitive than in 1.0.
     - serious
     - The threshold is ``(16 + m) * 2^(e - 2) / 16`` times the floor, so 0x40 stays at 4 times. It is the only code that means the same in both releases.
     - the cases that run at the reset value (``pulses``, ``floor`` and others) passing unchanged on 1.1, and the conversion table in the interface note
     - passes: the released cases at the reset value pass unchanged on 1.1 (``make eco-bench``, 12 of 12 runs)
   * - R20
     - A proof that the 1.1 detector equals the 1.0 detector fails for every code but 0x40, since the same field value means another threshold. A proof at the reset value alone leaves the other 75 codes with a 1.0 equivalent unproven.
     - serious
     - Equality with 1.0 is claimed only for the 76 exactly mapped codes, each 1.0 value ``T`` against its 1.1 code. Every other code is held to the exact compare.
     - the formal equivalence proof over the 76 exactly mapped codes (``make eco-formal``, one induction per exponent at NUM_LENGTHS 1 and one check per exponent and relation group at NUM_LENGTHS 3)
     - passes at NUM_LENGTHS 1 and 3 on the corrected RTL (exponent taken at stage 4 and carried to stage 6)
   * - R21
     - Pulses added to a continuous uplink burst at a level chosen against the noise are judged against a floor that has already followed the burst. A pulse meant to sit above the threshold can then fall below it, and the case checks a different margin than intended.
     - serious
     - Each pulse on a followed burst is placed against the model's floor at its own instant.
     - the new uplink-burst case with pulses
     - passes: ``uplink`` (132 pulses, each 6 dB over the threshold times its antenna's floor at onset) passes on 1.1 and fails on 1.0
   * - R22
     - A floor above 2^31 cannot be reached from the ports, because an average never exceeds the largest power. A bench sweep of the compare therefore stops at 2^31 and leaves the floors above it, where a truncated or saturated product would first show, unchecked.
     - minor
     - The bench sweeps the floor up to 2^31 from the ports. The whole 32-bit range is covered by the formal property of the compare and by the model's own test.
     - the bench's threshold-range case up to 2^31, the formal property, and tests/model/test_model.py (all 256 codes, floors over the whole 32-bit range, against an exact expression)
     - passes: model test, ``thresholds`` on the bench, and the compare property (``make eco-formal``, NUM_LENGTHS 1 and 3)
   * - R23
     - A second whole sign-off run of the top, besides the one in ``make signoff``, repeats a run that took 79 minutes of the 1.0 release run's 4 hours 15 minutes (runs/release_1_0.rst). With the ECO's own stages added, it pushes the 1.1 release run past six hours.
     - serious
     - ``make signoff`` runs each ECO configuration once, and no level is signed off twice as a whole run.
     - the release run's ``make signoff``
     - passes: the 1.1 release run ran ``rib_blanker_eco`` and ``sunny_rib_eco`` once each with ``--release`` and ended in 4 hours 38 minutes (runs/release_1_1.rst); ``make signoff-1.0`` runs the 1.0 configurations
   * - R24
     - In 1.0 the largest threshold is 15.9 times the floor, so a wideband signal more than 12 dB above the noise is always flagged. At any setting ``t`` the floor follows a continuous burst, and nothing is detected once it reaches ``2^31 / t``.
     - minor
     - The 1.1 codes reach 15,872 times. The specification gives the limit with the cases' noise as the example (Dynamic range), and the interface note shows a code for a margin over a followed burst.
     - the specification's dynamic-range table, and the bench's threshold-range case up to 2^31
     - passes: ``thresholds`` (codes 0x00, 0xFF and both codes at every exponent boundary, floors 0 to 2^31) passes on 1.1 and fails on 1.0
