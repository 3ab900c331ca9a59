Sunny-RIB specification
=======================

Sunny-RIB sits between the JESD204C receive links and the FFT of a 64-antenna base-station SoC. It finds radar pulses on each antenna, zeroes the samples that they hit, and tells the equalizer and the decoder how much of each symbol was lost. It is one top level, ``sunny_rib``, over four hardened copies of one partition, ``rib_blanker``, in ASAP7 at 1.0625 GHz. The ports and registers are in the interface note.

Rates
-----

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - core_clk
     - 1.0625 GHz, 941.18 ps
   * - rx_clk0-3
     - 491.52 MHz, 2034.5 ps
   * - cfg_clk and the shift clock
     - 100 MHz, 10 ns
   * - instant
     - 8.138 ns, 8.65 core cycles
   * - partition input
     - 16 x 122.88 Msps = 1.8505 samples a core cycle, 92.5% of the two-sample datapath
   * - symbol
     - set by the markers, 4,384 instants in the workload (288 prefix and 4,096 window)
   * - slot
     - 14 symbols

A partition handles one antenna pair per core cycle. Eight pairs make an instant, so one instant takes at least 8 core cycles against 8.65 available. The saturation test runs the links at 531.25 MHz with uncut frames, where input equals that capacity.

Function
--------

The function is defined per antenna on integers. The reference model computes exactly this, and the RTL must match it bit for bit.

Power and smoothing
~~~~~~~~~~~~~~~~~~~

For a sample ``(I, Q)`` the power is ``p = I*I + Q*Q``, an unsigned 32-bit value (at most 2^31).

Each antenna keeps ``L`` averages ``A[k]`` (``L`` = ``NUM_LENGTHS``, 1 to 3), a floor ``F``, all unsigned 32-bit and 0 after a core reset. For each sample that is not a fill sample, in order:

#. ``A'[k] = A[k] + ((p - A[k]) >>> s[k])`` for every k, where the difference is signed 33-bit and ``>>>`` is an arithmetic shift (a floor). ``s[k]`` is ``SMOOTH`` field k.
#. ``active = not settling and (64 * A'[k] > (16 + m[k]) * 2^e[k] * F for some k)``, where ``e[k]`` is bits [7:4] and ``m[k]`` bits [3:0] of ``THRESH`` field k, and ``F`` is the floor before this sample.
#. The floor follows the longest average ``A'[L-1]``:

   - while settling, ``F' = A'[L-1]``;
   - else if ``A'[L-1] <= F``, ``F' = A'[L-1]``;
   - else ``F' = F + max(1, (A'[L-1] - F) >> r)``, with ``r`` the ``FLOOR`` rise shift.

A fill sample leaves ``A``, ``F`` and the settling count unchanged and is never active.

*Settling* holds for the first ``FLOOR.settle`` instants after a restart. A restart is a core reset, or the instant of the first marker after a receive link reset. A restart clears the averages, the floor and the settling count of every antenna of the partition to 0, and empties the blanking and fill queues, so a partition behaves after a link reset exactly as after a core reset.

Detection threshold
~~~~~~~~~~~~~~~~~~~

Both sides of the compare are integers, ``64 * A'`` below 2^38 and the right side below 2^52. Neither is truncated, saturated or rounded, for any code and any 32-bit floor. The compare places the threshold at ``(16 + m) * 2^(e - 2) / 16`` times the floor, from 0.25 (code 0x00) to 15,872 (0xFF) in steps of at most 1/16 of the threshold, and the reset value 0x40 is 4 times. The interface note lists the codes.

Release 1.0 read the field ``T`` as a multiple of 1/16 of the floor and compared ``16 * A' > T * F``. Only the 1.0 values 4 to 31, the even values to 62, the multiples of 4 to 124 and the multiples of 8 to 248 have a 1.1 code with the same threshold (76 codes), so a 1.0 register image does not keep its meaning.

Dynamic range
~~~~~~~~~~~~~

The floor follows a continuous burst whether or not its samples are active, and an average never exceeds the largest power, 2^31. A setting of ``t`` times therefore detects nothing once the floor reaches ``2^31 / t``, however strong the pulse. With the noise of the test cases (100 per component, a power of about 2 x 100^2 = 20,000) the limits are:

.. list-table::
   :header-rows: 1

   * - setting
     - code
     - threshold
     - floor that ends detection
     - above the noise
   * - reset value
     - 0x40
     - 4
     - 2^29 = 536,870,912
     - 44.3 dB
   * - smallest code of at least 30 dB
     - 0xC0
     - 1,024 (30.1 dB)
     - 2^21 = 2,097,152
     - 20.2 dB
   * - largest
     - 0xFF
     - 15,872 (42.0 dB)
     - about 135,300
     - 8.3 dB

A burst below the level in the last column still lets a full-scale pulse through, and a weaker pulse needs a lower floor. The cases' radar pulses (amplitude 20,000, a power of 4 x 10^8) are detected at 4 times on a floor up to about 10^8, 37.0 dB above the noise. A continuous burst that rises from a settled floor is not flagged when the threshold lies above the burst's level over that floor, for example 0xC9 (1,600 times) for a burst 28 dB over the noise, since the settled floor sits about 2 dB below the mean noise power. The floor then follows the burst, and a pulse on it is detected only while the threshold times the floor is below 2^31, so at 0xC9 only in the burst's first instants. At the default rise shift the floor also rises faster than the average of a pulse 6 dB over 1,600 times, so the case ``uplink`` writes a rise shift of 15 for that burst and uses pulses of 40 instants.

Mask
~~~~

Instants are numbered per partition. An active sample at instant ``a`` blanks its own antenna's samples ``a - 128`` to ``a + H``, with ``H`` from ``HANGOVER``. A sample is blanked when any active sample of its antenna blanks it, or when it is a fill sample. Samples before a restart are never output, so blanking that reaches back across a restart has no effect.

Each antenna keeps its blanking as merged intervals ``[onset - 128, last active + H]``. A new active sample at ``a`` extends the newest interval when ``a - 128 <= end + 1``, and otherwise opens a new one. Intervals that open further apart than ``129 + H`` stay separate. Because a sample is checked 256 instants after it entered and every interval spans at least 129 instants, at most two intervals are pending per antenna, so a two-entry queue is exact. If a third would be needed the newest two are merged, which can only blank more.

Fill samples are tracked the same way, per word position (pairs ``2w`` and ``2w + 1``), as runs of consecutive fill instants in a two-entry queue. A fill instant extends the newest run when it follows that run's end directly, and otherwise opens a new one. A third run that starts less than 256 instants after the oldest run's last instant merges with the newest, so the instants between them are also reported as fill and zeroed. That needs three separate link faults within 2 us.

Delay line and output
~~~~~~~~~~~~~~~~~~~~~

Every sample leaves the delay line exactly 256 of its instants after it entered. It is then zeroed if blanked and sent in its pair's FFT word (interface note). The pair at instant ``n`` leaves when the same pair index of instant ``n + 256`` enters, so the FFT words follow the input rate.

After a core reset, and from the first marker after a link reset, the partition is *flushing*: the FFT valid flag stays low and no statistics are gathered until that marker's instant leaves the delay line. Its pair 0 is the first valid FFT word.

Symbol statistics
~~~~~~~~~~~~~~~~~

A symbol runs from an instant with a marker to the instant before the next marker, counted where the samples leave the delay line. ``i`` is the instant's index within its symbol. The FFT window is the instants with ``i >= prefix``, where ``prefix`` is the symbol's own prefix. A symbol's own prefix is that of the slot position of the tag whose window its records join (see Partition edge).

For each antenna and symbol:

- ``N`` counts window samples, fill samples included, saturating at 8,191;
- ``B`` counts window samples that are blanked (fill samples included), saturating at 8,191;
- ``P`` sums ``p`` over window samples that are not blanked;
- ``F`` is the antenna's floor after its sample of instant ``m + 256``, where ``m`` is the instant of the next symbol's marker. That is the floor carried with the pair that pushes the marker out of the delay line.

``P`` and ``F`` are reported in an 18-bit floating form ``{e[5:0], m[11:0]}`` whose value is ``m * 2^e``. A value ``v`` below 4096 has ``e = 0`` and ``m = v``. Otherwise ``e = bitlength(v) - 12`` and ``m = v >> e`` (truncated).

A symbol closes when the next marker leaves the delay line. A partition sends no close for the marker that ends a flush, since no symbol precedes it, and a symbol open at a link reset is abandoned.

Factors
~~~~~~~

For each antenna of a stored symbol, from its record ``(N, B, P, F)`` with ``P`` and ``F`` taken at their exact values:

- if the antenna is missing, or ``N = 0``, or ``N = B``: ``gain = ns = 0xFFFF``;
- otherwise:

  - ``gain = min(0xFFFF, floor(4096 * N / (N - B)))`` (12 fraction bits);
  - ``s = 0xFFFF`` if ``F = 0``, else ``min(0xFFFF, floor(256 * P / ((N - B) * F)))``;
  - ``snr = max(0, s - 256)`` (8 fraction bits);
  - ``ns = min(0xFFFF, floor((256 * gain + (gain - 4096) * snr) / 4096))`` (8 fraction bits).

- ``r = min(32768, floor(2^23 / ns))`` (15 fraction bits; ``ns`` is never below 256).

This is ``gain = 1/(1-f)`` and ``ns = (1 + f*SNR)/(1-f) = gain + (gain - 1) * SNR`` with ``f = B/N`` and ``SNR = max(0, P/((N-B)*F) - 1)``. The combined factor of the symbol is ``c = floor(sum of r over the 64 antennas / 64)``, at most 32768.

LLR scaling is in the interface note.

Micro-architecture
------------------

Partition ``rib_blanker``
~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline runs south to north.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - function
   * - ``rib_rx_fifo``
     - 64 entries of 128 bits in two ``fakeregfile_64x64`` (through ``rib_regfile_64x64``), written on rx_clk and read on core_clk. Gray pointers and two-flop synchronisers. Marker and fill bits travel as side-band flops that share the pointers. The rx side synchronises ``rx_rst_n``, waits for the first marker, then writes one entry every rx_clk cycle: the word, or a fill entry when ``rx_valid`` is low. A link reset clears both pointers through a handshake that completes while the reset is held. During a core reset the core side reads nothing and takes the write pointer that it sees as its read pointer, so every entry held or written before is discarded, and after the reset it discards entries up to the next marker.
   * - ``rib_frame_align``
     - Reads one entry every two cycles and unpacks it into two pairs. It counts word positions, fills the rest of a frame cut by a link reset or an early marker with fill pairs, and marks the first pair after a restart.
   * - ``rib_power``
     - Two squarers, pipelined.
   * - ``rib_detector``
     - Averages, floor, settling and detection. Per-antenna state sits in eight-deep register chains that advance with each valid pair, so the pair index selects nothing. The threshold compare takes three stages, counted from the pair input: stage 5 forms ``F * m``, stage 6 the 37-bit ``P = 16 * F + F * m``, and stage 7 compares ``{64 * A' >> e, s}`` with ``{P, 0}``, where ``s`` is set when any bit is shifted out. Shifting the average instead of the product keeps the product at 37 bits, and ``s`` decides a tie, so the compare is exact. The exponent is registered at stage 5 together with ``F * m`` and carried to stage 6, so a sample always uses the mantissa and exponent of one ``THRESH`` value, even while the field is written.
   * - ``rib_mask``
     - Per-antenna two-entry interval queues, written with each pair's active flags and read for the pair that leaves the delay line. Fill runs are kept the same way, in a two-entry queue for each word position.
   * - ``rib_delay_line``
     - Eight ``fakeram_256x64`` (through ``rib_ram_256x64``). Bank b holds pair b, word ``n mod 256`` holds instant n. The bank is read at the cycle the new pair arrives and written in the next cycle at the same word. The marker position is a register, since at most one marker is in the line when there has been no overflow.
   * - ``rib_output``
     - Zeroing, the FFT word, the per-antenna accumulators for ``N``, ``B`` and ``P``, the holding set of 16 records and the ``stat_`` port.
   * - ``rib_ctl_capture``
     - Registers the ``ctl_`` bus at the partition edge.

Between units the pair stream is ``{valid, index[2:0], data[63:0], marker, fill, first}``, in order, at most one pair a cycle.

Top ``sunny_rib``
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - function
   * - ``rib_collector``
     - Collection windows, the single tag counter, missing partitions, drop decision and the combined factor sum.
   * - ``rib_divider``
     - One for each partition. Fetches the 16 records over ``stat_``, computes gain, noise scale and its reciprocal with one radix-4 divider, and writes four words to the store.
   * - ``rib_factor_store``
     - Two ``fakeram_256x128`` (through ``rib_ram_256x128``), one for each slot. Word ``16 * (tag mod 14) + g`` of RAM ``tag / 14``. Write arbitration, unread flags and the ``eq_`` stream.
   * - ``rib_llr_scaler``
     - The 28-entry combined-factor table and six pipeline stages.
   * - ``rib_reg_block``
     - cfg_clk capture, the request/acknowledge handshake into core_clk, the registers and the registered ``ctl_`` broadcast.
   * - ``rib_reset_sync``
     - One for each reset.

Partition edge
~~~~~~~~~~~~~~

Every ``stat_`` and ``ctl_`` bit is registered on both sides of the edge.

.. list-table::
   :header-rows: 1
   :widths: 25 8 67

   * - port
     - dir
     - use
   * - ``core_clk``, ``rx_clk``
     - in
     - clocks
   * - ``core_rst_n``
     - in
     - core reset, synchronised at the top and registered at the partition edge
   * - ``rx_rst_n``
     - in
     - link reset, synchronised inside the partition
   * - ``rx_data[127:0]``, ``rx_valid``, ``rx_marker``
     - in
     - receive link
   * - ``fft_data[71:0]``
     - out
     - FFT words
   * - ``stat_valid``, ``stat_data[65:0]``
     - out
     - the record on offer: ``{antenna[3:0], N[12:0], B[12:0], P[17:0], F[17:0]}``, antenna in the top bits
   * - ``stat_ready``
     - in
     - one-cycle pulse that takes the record on offer
   * - ``stat_dropped[15:0]``
     - out
     - receive words dropped, saturating, on core_clk
   * - ``ctl_shift[11:0]``, ``ctl_threshold[23:0]``
     - in
     - ``SMOOTH[11:0]`` and ``THRESH[23:0]``
   * - ``ctl_rise[3:0]``, ``ctl_settle[15:0]``
     - in
     - ``FLOOR`` fields
   * - ``ctl_hangover[6:0]``
     - in
     - ``HANGOVER``
   * - ``ctl_prefix[12:0]``
     - in
     - prefix of the next symbol to start
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - chains 0-2 on core_clk, chain 3 on rx_clk

A close loads the 16 records into the holding set and offers them in antenna order. Each ``stat_ready`` pulse takes the record on offer, and the next one is on offer within 3 cycles; the top leaves at least 4 cycles between pulses. After the last record ``stat_valid`` falls. A close that comes before every record was taken reloads the holding set and starts again at antenna 0. ``stat_valid`` is low from each close until antenna 0 of the new set is on offer.

The top changes ``ctl_prefix`` only while no collection window is open and no partition has started a symbol (a valid FFT word with the marker flag) for 256 core cycles, about 29 instants. It then shows the prefix of the tag that the next symbol will get: the tag after that of the lead's open symbol, or the lead's next tag while the lead has sent no valid FFT word for 32 core cycles, since a symbol that the lead abandons closes in a window that gives no tag. After a core reset it holds the reset selection for slot position 0 until the lead has started its first symbol. A partition judges each of the first 16 instants of a symbol that leave its delay line by ``ctl_prefix`` as it stands, and holds that value from there until the next marker leaves. The prefix is therefore in place before any partition starts the symbol, however far it runs ahead of the lead within the window, and stays until every partition has taken it.

Wrappers
~~~~~~~~

Macros, clock gates and synchronisers sit behind wrappers, so the rest of the RTL names no kit cell.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - wrapper
     - contents
   * - ``rib_ram_256x64``, ``rib_ram_256x128``
     - ``fakeram_256x64`` and ``fakeram_256x128``; ``clk, ce, we, addr, wdata, rdata``, read data one cycle after the access, old contents on a write
   * - ``rib_regfile_64x64``
     - ``fakeregfile_64x64``; write port on ``wclk``, read port on ``rclk``, read data one cycle after ``re``
   * - ``rib_clock_gate``
     - ``ICGx1_ASAP7_75t_R`` with its SE pin on ``scan_en``
   * - ``rib_sync2``
     - two flops, no reset
   * - ``rib_reset_sync``
     - ``rib_sync2`` on the reset input, then one register; the ``rib_sync2`` output is offered as ``rst_n_early``, one cycle ahead

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
     - reaches
   * - core_clk
     - 0.941 ns
     - 30 ps
     - 10 ps
     - top and every partition
   * - rx_clk0-3
     - 2.0345 ns
     - 60 ps
     - 10 ps
     - partition p as its ``rx_clk``
   * - cfg_clk
     - 10 ns
     - 300 ps
     - 10 ps
     - top register block
   * - shift clock
     - 10 ns
     - 300 ps
     - 10 ps
     - all six clock ports, mode ``shift``

The modes are ``func`` and ``shift``. In ``shift`` one clock is created on all six clock ports and ``scan_en`` is held at 1. Flops reset synchronously, since no ASAP7 scan flop has an asynchronous reset. Reset behaviour and lengths are in the interface note.

Test
----

Every flop is a scan flop and every clock gate is an ``ICG`` cell whose SE pin takes ``scan_en``. A chain never crosses a clock domain or the partition edge, and none ends on the first stage of a synchroniser. Each partition has four chains, three on core_clk and one on rx_clk. The top has three, two on core_clk and one on cfg_clk.

.. list-table::
   :header-rows: 1

   * - top port
     - chain
   * - ``scan_in[4p + k]``, ``scan_out[4p + k]``
     - partition p, chain k (k = 3 on rx_clk)
   * - ``scan_in[16]``, ``scan_in[17]``
     - top, core_clk
   * - ``scan_in[18]``
     - top, cfg_clk

Size
----

The plan sized the partition at about 25,000 cells and the top at about 17,000. With ``NUM_LENGTHS`` at 1 the synthesis gives 45,728 cells for the partition (sign-off of commit fce5439) and 42,645 for the top (the flow's synthesis report of commit 9373f7e), which finding R18 of the design review raised. The function stays as specified, and the sizes below replace the plan's. The floorplan, the grid and the clock trees are built for them.

The plan gave its two totals only. We derived its split by unit from the state that this note names for each unit, and shared each total out in proportion to those bits. That comes to 5.2 cells a bit in the partition and 5.6 at the top, close to the 4 cells a bit at which finding R18 sized a collector of records. The bit counts are in the second column.

Cells and flops come from ``flow/synth.tcl``'s mapping with the hierarchy kept, at commit 6bd0c51, whose RTL is that of the RTL freeze (89e9aed). The cells of each unit agree with runs/synth_num_lengths.rst, which counts each ``rib_power`` inside its parent. Area is the mapped standard-cell area before the scan swap, which adds 647 um2 in the partition and 470 um2 at the top. Flattening and tie cells move the totals by less than 0.2%, to the 45,728 and 42,645 cells that sign-off and the flow report. Release 1.2 adds flops that the tables leave out: a counted flag for each entry of ``rib_rx_fifo`` (64, while the core reset's clear request and its synchroniser go), the symbol's prefix in ``rib_output`` (13), a store notice for each tag in ``rib_factor_store`` (28), and the prefix hold of ``rib_collector`` with its FFT flags, hold count and lead idle count (24).

.. list-table:: Partition ``rib_blanker``
   :header-rows: 1
   :widths: 14 16 7 7 6 7 43

   * - unit
     - state named here (bits)
     - plan
     - cells
     - flops
     - area (um2)
     - main reason for the difference
   * - ``rib_rx_fifo``
     - 64 x 2 + 2 x 3 x 7 = 170
     - 876
     - 1,204
     - 223
     - 158.0
     - Near the plan. The clear handshake and the drop notice between the clock domains add 53 flops.
   * - ``rib_frame_align``
     - 128 + 2 = 130
     - 670
     - 596
     - 207
     - 94.5
     - Near the plan.
   * - ``rib_power`` (two)
     - 2 x 32 = 64
     - 330
     - 8,914
     - 736
     - 1,117.6
     - The text names only the outputs. Each unit squares four components with three 8 x 8 byte products each. ``rib_output`` has a second unit that takes ``P`` from the zeroed samples, which avoids carrying 64 bits of power a pair through the delay line.
   * - ``rib_detector``
     - 16 x (32 + 32 + 16) = 1,280
     - 6,598
     - 11,322
     - 2,777
     - 1,652.2
     - The state chains hold the 1,280 bits as planned, but each pair's state also travels through six pipeline stages (about 1,500 more flops). The 33-bit arithmetic shift and the threshold product are split over stages for the 941 ps clock. The figures are of the 1.0 RTL. The 1.1 threshold drops the second 36-bit partial product of each antenna and three bits of the sum (78 flops of the RTL) and adds a 4-bit exponent register at stages 5 and 6, which synthesis shares between the two antennas. Its synthesis is not in this table.
   * - ``rib_mask``
     - 20 x 2 x 2 x 10 = 800
     - 4,124
     - 9,222
     - 899
     - 1,130.1
     - The state is as planned. Each of the 20 queues compares the new and the leaving instants with its 10-bit ends, with wrap-around, and merges or retires entries, about 450 cells a queue.
   * - ``rib_delay_line``
     - 8 + 64 + 8 = 80
     - 412
     - 2,003
     - 624
     - 300.0
     - Each bank's read word lands in a 64-bit register of its own (512 flops), because a macro output takes no logic before its first flop. The count includes the 8 macros and 9 clock gates.
   * - ``rib_output``
     - 72 + 16 x 70 + 16 x 62 + 66 = 2,250
     - 11,598
     - 12,370
     - 3,332
     - 1,730.2
     - Near the plan. The holding set keeps ``P`` and ``F`` at full width (45 and 32 bits) and converts them to the record form as each record is fetched.
   * - ``rib_ctl_capture``
     - 76
     - 392
     - 152
     - 76
     - 27.7
     - Plain registers take 2 cells a bit.
   * - core reset register
     -
     -
     - 2
     - 1
     - 0.4
     - Added at the partition edge at commit 89e9aed.
   * - partition
     - 4,850
     - 25,000
     - 45,785
     - 8,875
     - 6,210.6
     -

The bits assume 10-bit instant numbers in the mask, since an interval reaches at most 511 instants, and 44-bit power sums, since 8,191 powers of at most 2^31 need them. The 62-bit record is ``N``, ``B`` and the floating ``P`` and ``F``.

.. list-table:: Top ``sunny_rib``, partitions as black boxes
   :header-rows: 1
   :widths: 14 16 7 7 6 7 43

   * - unit
     - state named here (bits)
     - plan
     - cells
     - flops
     - area (um2)
     - main reason for the difference
   * - ``rib_collector``
     - 10 + 5 + 4 + 1 + 22 = 42
     - 237
     - 1,449
     - 139
     - 168.9
     - It also selects each symbol's prefix for ``ctl_prefix``, adds the four dividers' 20-bit reciprocal sums and hands the combined factor to the store.
   * - ``rib_divider`` (four)
     - 4 x (66 + 72 + 128) = 1,064
     - 6,003
     - 22,324
     - 3,236
     - 2,916.5
     - Each divider also holds a 16 x 16 multiplier for the noise scale, a 53-bit shifter that turns the floating ``P`` and ``F`` back into an exact ratio, and three 28-bit trial subtractions for each radix-4 step. That is 5,581 cells and 809 flops each.
   * - ``rib_factor_store``
     - 28 + 136 + 138 = 302
     - 1,704
     - 4,497
     - 1,052
     - 607.9
     - Each macro output lands in a 128-bit register, a spare register holds a word under ``eq_`` backpressure, and a 28-entry queue of tags keeps the symbol order across drops. The count includes the 2 macros.
   * - ``rib_llr_scaler``
     - 28 x 17 + 6 x 135 = 1,286
     - 7,256
     - 13,151
     - 1,671
     - 1,767.6
     - The text names no multiplier. The scaler has sixteen 8 x 16 products, one a lane, as radix-4 Booth rows with rounding and saturation.
   * - ``rib_reg_block``
     - 115 + 1 + 48 + 73 + 76 = 313
     - 1,766
     - 1,207
     - 340
     - 176.4
     - Plain registers, under the plan.
   * - ``rib_reset_sync`` (two)
     - 2 x 3 = 6
     - 34
     - 12
     - 6
     - 2.2
     -
   * - top
     - 3,013
     - 17,000
     - 42,644
     - 6,444
     - 5,639.6
     - The cells include the four partition instances.

At the top the bits are the window count, tag, join flags, drop flag and factor sum in the collector, a record, a 24-bit remainder, divisor and quotient and the 128-bit store word in each divider, the unread flags, write word and ``eq_`` word in the store, the table with its valid flags and six stages of a beat in the LLR scaler, and the registers, counters, cfg capture and ``ctl_`` broadcast in the register block.

In both levels the plan counted state and left too little for arithmetic. The partition grew most in the squarers, the mask's compares and the detector's pipeline, and the top in the dividers and the LLR products. The plan's 0.15 um2 a cell held, since the partition's 45,785 cells take 6,858 um2 with scan flops and placement found 6,864 um2. Each further smoothing length would add about 6,300 cells (runs/synth_num_lengths.rst). Both levels are within sign-off's size check, which allows 1.5 times the locked 50,000 and 34,000 cells.

Floorplan
---------

The die is 490.32 x 306.72 um, near 1.6:1. The four partitions stand in a row along the south edge, 0 to 3 from west to east, and the top's own logic and the two factor-store macros sit in a strip along the north edge. The die sizes, the core margins and the partition positions are multiples of 2.16 um (eight rows), so rows and the M4 and M5 pin tracks line up at macro edges and across the partition boundary.

The figures are from the routed partition of commit fce5439 (runs/partition_second_pass.rst) and the routed top of commit 9373f7e (runs/top_first_pass.rst). Timing, power and drop figures rest on the kit's typical-only SRAM models and are marked as estimates.

Partition
~~~~~~~~~

Data flows from the rx pins on the south edge to the ``fft_``, ``stat_`` and ``ctl_`` pins on the north edge. The two register files sit in the south corners with the rx pins between them, the detector and the mask fill the middle, and the eight delay-line macros fill the north part in two rows of two facing pairs. The west macro of each pair is mirrored, so both face a channel that holds their address and data registers. Cell density in those channels is capped at 50%, because they also carry every macro pin.

.. list-table::
   :header-rows: 1

   * - macros
     - master
     - lower-left x (um)
     - y (um)
     - orientation
   * - delay line, banks 0-3
     - ``fakeram_256x64``
     - 2.16, 38.36, 55.08, 91.28
     - 148.08
     - MY, R0, MY, R0
   * - delay line, banks 4-7
     - ``fakeram_256x64``
     - 2.16, 38.36, 55.08, 91.28
     - 105.84
     - MY, R0, MY, R0
   * - FIFO, ``u_high`` and ``u_low``
     - ``fakeregfile_64x64``
     - 2.16, 99.64
     - 2.16
     - MY, R0

The upper row stands on the north edge of the core. The lower row stands 0.24 um below it, because a macro's M4 obstruction is wide metal and needs 0.072 um to the upper row's pins, and 0.24 um is the first step that keeps the rows and pin tracks on the grid. Signals route on M2 to M6 and clocks on M4 to M6, and the supply pins are on M6.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - value
   * - macro area
     - 8 x 16.72 x 42 + 2 x 8.36 x 28 um2
     - 6,086 um2
   * - cells at placement
     - synthesis with scan flops, port buffers and repair
     - 6,864 um2
   * - free core needed
     - 6,864 um2 at 52%
     - 13,200 um2
   * - width
     - set by the top, see below
     - 110.16 um
   * - height
     - area over width, on the grid
     - 192.24 um
   * - area
     - free core, macros, 1 um halos, dropped short rows and the 2.16 um core margin
     - 21,177 um2, goal at most 21,180 um2
   * - delay-line channel
     - (105.84 um of core width - 4 x 16.72 um) / 2
     - 19.48 um
   * - free core as built
     - rows left beside the macros and halos
     - 13,278 um2
   * - utilization
     - 6,864 um2 placed and 7,678 um2 routed, over the free core
     - 51.7% and 57.8%

- We place at 52% so that the cells can grow by the clock trees, timing repair and hold buffers (whose budget alone is 8%) and still stay under the placer's 60% density once routed. In the second pass the cells grew by 12%, from 51.7% to 57.8% of the free core.
- The width comes from the top. With the partition's area fixed, a row of four partitions with its channels and the 105.84 um strip fills a 1.6:1 die only at a width of about 110.2 um (the height is then 2.5 w - 83.4 um), which the grid makes 110.16 um.
- The delay-line channels take what the four macros leave in that width, 19.48 um each. That is above the 14 um that finding R14 set as the least for two facing pairs, which the floorplan script and the floorplan check both hold.

Top
~~~

.. list-table::
   :header-rows: 1

   * - block
     - lower-left x (um)
     - y (um)
     - orientation
   * - ``u_blanker0`` to ``u_blanker3``
     - 8.64, 129.60, 250.56, 371.52 (a step of 120.96)
     - 8.64
     - R0
   * - factor store, ``g_bank[0]``
     - 206.84
     - 220.56
     - MY
   * - factor store, ``g_bank[1]``
     - 266.76
     - 220.56
     - R0

The two factor-store macros (16.72 x 84 um) stand against the north edge, 43.2 um apart about the die's centre line, and face the factor unit between them. The placer put the registers of the four dividers between the centre and their partitions (mean x of 134, 198, 293 and 357 um), the LLR scaler's in the west half under the ``llr_`` pins (168 um), and the register block's just east of the store (276 um) rather than under the ``cfg_`` pins. The FFT outputs run straight north across the strip, each partition's within its own width. Signals route on M2 to M7 and clocks on M4 to M7, also over the partitions, and M8 and M9 carry only power.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - value
   * - die width
     - 4 x 110.16 + 2 x 8.64 + 3 x 10.8 um
     - 490.32 um
   * - die height
     - width over 1.6, on the grid
     - 306.72 um
   * - strip
     - height less the partitions and the south channel
     - 105.84 um
   * - free rows
     - 2,624 um2 in the south channel and 46,667 um2 in the strip
     - 49,291 um2
   * - utilization
     - 6,230 um2 placed and 7,151 um2 routed, over the free rows
     - 12.6% and 14.5%

- The strip is what the 1.6:1 shape leaves above the partitions. It clears the 84 um macros with 19.68 um of rows beneath them, and the logic fills less than a sixth of its rows, which leaves the top room to grow.
- The south channel is 8.64 um high and holds 20 full-width rows, where the rx port buffers and the rx_clk buffers stand under their partitions.
- The channels at the west and east edges (8.64 um) and between the partitions (10.8 um) hold no rows, because rows shorter than the 14 um channel minimum are dropped at tap insertion. They carry only wires.
- Every channel stays under 12 um, because the partition's rx budget allows about 35 ps at SS for the top's port buffer and a 12 um channel.

Pins
~~~~

Every pin sits on M5 at the point that ``constraints/<level>.pins.csv`` lists for it. ``scripts/pin_order.py`` writes both files from the RTL port lists, and the floorplan stops on a port that the list leaves out, a listed port that does not exist or a port listed twice. The floorplan check holds the placed pins to the list within 1 nm (runs/pin_order.rst).

- Partition, north edge, from west to east, 0.288 um apart: ``scan_``, the ``ctl_`` bus, ``core_rst_n``, ``core_clk`` at x = 55.07 um (the middle of the edge), ``fft_data`` and the ``stat_`` port.
- Partition, south edge, 0.576 um apart between the register files (x = 17.05 to 92.51 um): ``rx_data[127:64]`` for the west register file, ``rx_marker``, ``rx_valid``, ``rx_clk`` at x = 55.07 um, ``rx_rst_n`` and ``rx_data[63:0]`` for the east one.
- Top, north edge, from west to east, 0.192 um apart within a group: ``fft0_data``, ``llr_in_`` and ``llr_out_`` (x = 108.68 to 160.72 um), ``fft1_data``, ``eq_`` (218.27 to 244.76 um), ``core_rst_n``, ``core_clk`` at x = 245.15 um (the middle of the edge, where the register tree and the partition path start), ``scan_``, ``fft2_data``, the ``cfg_`` port with ``cfg_clk`` at x = 377.58 um, and ``fft3_data``. Each ``fftP_data`` bus lies over partition P's ``fft_data`` pins.
- Top, south edge: each rx port straight under the partition pin that it feeds, so ``rx_clkP`` stands under the middle of partition P.

Power
-----

Static IR drop is 3% of the supply in all, split as 0.75% inside a partition and 2.25% at the top, since the drops of the two levels add. The delay-line macros alone put 8 x 1.2 mW on 21,180 um2, about 0.45 W/mm2 across a partition and 1.0 W/mm2 over the macro rows (110 x 88 um), before any logic. For IR, each macro's Liberty power is raised by 1.2 mW per 256x64, 0.8 mW per 64x64 and 2.0 mW per 256x128.

Each partition has M1 and M2 rails, M5 and M6 straps that also run over the macros, and its supply pins on M6. The top has the same grid outside the partitions, M7 straps that cross the partitions and land on their M6 straps, and M8 and M9 straps above. Each macro connects from its M4 pins to M5.

.. list-table::
   :header-rows: 1

   * - layer
     - level
     - use
     - width (um)
     - spacing (um)
     - pitch (um)
   * - M1, M2
     - both
     - rails on the rows
     - 0.018
     -
     - 0.54
   * - M5
     - both
     - straps, offset 0.3 um
     - 0.12
     - 0.072
     - 5.4
   * - M5
     - partition
     - one pair 0.3 um inside each row end that faces a macro
     - 0.12
     - 0.072
     -
   * - M5
     - partition
     - three pairs over each register file, with bar vias to its M4 rails
     - 0.216
     - 0.072
     - 2.16
   * - M6
     - both
     - straps, offset 0.513 um, and the partition's supply pins
     - 0.288
     - 0.096
     - 5.4
   * - M7
     - top
     - straps over the partitions, V6 cuts at 0.078 um pitch
     - 0.544
     - 0.544
     - 10.8
   * - M8
     - top
     - straps, twice as dense as M9's
     - 1.6
     - 1.6
     - 10.8
   * - M9
     - top
     - straps and the top's supply pins, V8 cuts at 0.114 um pitch
     - 1.6
     - 1.6
     - 21.6

- The row-end pairs are there because rows stop at the macro halos, where a rail is fed from one side only. Clock buffers at the macro pins sat up to 5 um from the nearest via stack and lost 4.7 mV.
- The register-file pairs are there because the drop analysis feeds a macro's current in at the middle of each M4 rail. The core straps crossed a register file's rails through two cuts and lost up to 7.8 mV, and the bar vias give 16 cuts onto each rail.

The SoC's bumps for each rail sit on a 50 um pitch, and each bump is to feed several points along the M9 straps under its pad. Sign-off's drop analysis feeds each net at every supply pin on the level's top supply layer, which is every M6 strap of the partition and every M9 strap of the top. The bump pattern is not modelled yet, so the top's drop is optimistic.

.. list-table::
   :header-rows: 1

   * - level
     - VDD drop
     - VSS drop
     - limit
     - power at TT
     - run
   * - partition
     - 0.33%
     - 0.29%
     - 0.75%
     - 63.5 mW
     - release 1.0 sign-off, runs/release_1_0.rst
   * - top with partitions
     - 1.93% (13.5 mV inside ``u_blanker0`` at 63.72, 103.50 um)
     - 1.78%
     - 2.25%
     - 275.7 mW
     - release 1.0 sign-off, runs/release_1_0.rst

All of these are estimates. The partition leaves 0.42% of its share unused and the top 0.32%. The top's worst node is still where its M7 straps feed partition 0's M6 pins. M8 carries no signal, so its straps stand at half the M9 pitch, which halves the M7 runs between M8 crossings (runs/closure_grid_drc_slew.rst). The top's first pass, with M8 at the M9 pitch, read 2.52%.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - mean insertion at SS
     - largest insertion
     - skew
   * - core_clk
     - 500 ps
     - 595 ps
     - 100 ps over top and partition sinks, macros included
   * - rx_clk0-3
     - 420 ps
     - 595 ps
     - 80 ps

The means equal the neighbours' trees, so a port budget measured at the neighbours' flops needs no correction for the gap between trees (R16). Registers on port paths sit within 35 ps of their level's mean at SS and FF. Sign-off allows 5% of the period (47 ps), and the 12 ps between is kept for the change from estimated to extracted wires. Hold buffers are at most 8% of cell area in a partition and 10% at the top.

Trees
~~~~~

core_clk enters on the north edge of the top. The top's tree drives its own registers and the factor-store macros. A separate path of SLVT buffers drives the four partition ``core_clk`` pins, with one buffer at the port, a hub midway between the pins and a branch buffer midway between each pair, so every pin sees the same buffers and wire. Each ``rx_clkP`` gets one SLVT buffer by its port. Each partition builds its own trees below its pins, and the top reads the shortest and longest insertion behind each pin from the partition's timing views. The midpoint of the two stands in for the partition's mean.

The partition aims its trees at 400 ps (core_clk) and 310 ps (rx_clk) at SS with placement parasitics. The two differ by the flat means' difference (500 and 420 ps), so that in shift mode, where the top reaches both pins of a partition together, the rx flops still land on the senders' 420 ps in func mode. The top then delays its path to the partition pins until the partitions' flops reach 500 ps, or its own registers if they are later, delays its register tree until its registers meet the partitions' flops (34 ps above them with placement parasitics, by which the extracted register tree came out faster), delays the cfg_clk root until its registers meet the top's core_clk registers, and delays each rx_clkP path until its pin stands 8 ps after its partition's core_clk pin at SS. Each mean is brought to its target by a chain of delay buffers at the root of its tree, BUFx4 on core_clk and cfg_clk and BUFx2 on rx_clk. The two pins of a partition must stand within 20 ps at SS and FF: the core_clk path is mostly wire and the rx path delay cells, so their gap moves by about 22 ps from SS to FF, and the partition's crossings hold with at least 30.9 ps at FF (runs/closure_top_trees.rst).

- The partition's trees use LVT BUFx4, BUFx8 and BUFx12, with a BUFx12 root and leaf clusters of at most 30 um, because a 16-sink cluster stretched 80 um along a macro channel broke the 60 ps slew limit at TT. Every clock buffer at the top is SLVT, with BUFx12f on the partition path and BUFx4f on each rx_clk. SLVT takes about 40 ps off the partition path and keeps the levels together at FF, because an LVT tree speeds up more from SS to FF than those paths, whose delay is largely wire.
- Every clock gate is ``ICGx1_ASAP7_75t_R`` through ``rib_clock_gate``, with SE on ``scan_en``. There are 51 in the partition and 69 at the top (synthesis of commit 6bd0c51). The tree builder balances gated branches against free ones only to about 80 ps, so early branches are delayed towards the 95th percentile of their clock's register arrivals, first whole gated branches ahead of their gate and then single leaf buffers. The steps are one BUFx4, 24 ps in the partition and 20 ps at the top.
- Each macro clock pin loads 25 fF and gets a BUFx8 of its own. It is fed from the free tree net that brings the pin ahead of the registers that drive the macro's inputs, by 20 ps in the partition and 25 ps at the top. That covers part of the macros' 50 ps input hold, and any hold padding goes on macro inputs, where setup has room.
- In shift mode one clock drives every clock port, so a shift-mode hold repair follows the tree at both levels.

.. list-table::
   :header-rows: 1
   :widths: 28 18 34 20

   * - figure at SS
     - target or limit
     - result
     - run
   * - partition core_clk mean, extracted
     - 400 ps estimated
     - 387.6 ps (229.6 ps at FF)
     - partition fourth pass, sign-off ``clocks``
   * - partition rx_clk mean, extracted
     - 310 ps estimated
     - 291.2 ps (170.9 ps at FF)
     - partition fourth pass, sign-off ``clocks``
   * - partition pins from the top's ports, tree stage
     - core_clk and rx_clk within 20 ps at SS and FF
     - core_clk 146 ps; rx_clk 5.5 to 6.6 ps later at SS, 15.2 to 16.2 ps earlier at FF
     - runs/closure_top_trees.rst
   * - core_clk flat, routed
     - mean 500 ps, most 595 ps, skew 100 ps
     - partitions' flops 521.3 to 530.2 ps, top registers 540.4 ps, most 567.8 ps, skew 74.8 ps
     - ``scripts/clock_tree.tcl``, runs/top_third_pass.rst
   * - rx_clk0-3 flat, routed
     - mean 420 ps, most 595 ps, skew 80 ps
     - mean 438.7 to 439.7 ps, most 450.8 ps, skew 20.4 ps
     - ``scripts/clock_tree.tcl``, runs/top_third_pass.rst
   * - cfg_clk, top registers, routed
     - at the top's core_clk registers
     - mean 556.4 ps against 540.4 ps
     - ``scripts/clock_tree.tcl``, runs/top_third_pass.rst
   * - port registers from their mean
     - 35 ps (47 ps at sign-off)
     - partitions 19.4 ps, top 25.4 ps (19.2 and 15.0 ps at FF); sign-off 19.4 ps and 25.4 ps
     - runs/top_third_pass.rst
   * - clock slew at TT
     - 60 ps
     - partition 46.8 ps, top 47.1 ps
     - sign-off ``clocks`` at both levels
   * - hold buffers, share of cell area
     - 8% and 10%
     - partition 2.25%, top 2.40% (release 1.1)
     - ``scripts/hold_buffers.tcl``, runs/release_1_1.rst
