Sunny-RIB specification
=======================

Sunny-RIB sits between the JESD204C receive links and the FFT of a 64-antenna base-station SoC. It finds radar pulses on each antenna, zeroes the samples that they hit, and tells the equalizer and the decoder how much of each symbol was lost. It is one top level, ``sunny_rib``, over four hardened copies of one partition, ``rib_blanker``, in ASAP7 at 1.0625 GHz. The ports and registers are in the interface note. This note gives the function exactly, then the micro-architecture, clocks, test, floorplan and power.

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

A partition handles one antenna pair per core cycle. Eight pairs make an instant, so one instant takes at least 8 core cycles against 8.65 available. The saturation test runs the links at 531.25 MHz, where input equals that capacity.

Function
--------

The function is defined per antenna on integers. The reference model computes exactly this, and the RTL must match it bit for bit.

Power and smoothing
~~~~~~~~~~~~~~~~~~~

For a sample ``(I, Q)`` the power is ``p = I*I + Q*Q``, an unsigned 32-bit value (at most 2^31).

Each antenna keeps ``L`` averages ``A[k]`` (``L`` = ``NUM_LENGTHS``, 1 to 3), a floor ``F``, all unsigned 32-bit and 0 after a core reset. For each sample that is not a fill sample, in order:

#. ``A'[k] = A[k] + ((p - A[k]) >>> s[k])`` for every k, where the difference is signed 33-bit and ``>>>`` is an arithmetic shift (a floor). ``s[k]`` is ``SMOOTH`` field k.
#. ``active = not settling and (16 * A'[k] > t[k] * F for some k)``, with ``t[k]`` the ``THRESH`` field k and ``F`` the floor before this sample.
#. The floor follows the longest average ``A'[L-1]``:

   - while settling, ``F' = A'[L-1]``;
   - else if ``A'[L-1] <= F``, ``F' = A'[L-1]``;
   - else ``F' = F + max(1, (A'[L-1] - F) >> r)``, with ``r`` the ``FLOOR`` rise shift.

A fill sample leaves ``A``, ``F`` and the settling count unchanged and is never active.

*Settling* holds for the first ``FLOOR.settle`` instants after a restart. A restart is a core reset, or the instant of the first marker after a receive link reset. A restart clears the averages, the floor and the settling count of every antenna of the partition to 0, and empties the blanking and fill queues, so a partition behaves after a link reset exactly as after a core reset.

Mask
~~~~

Instants are numbered per partition. An active sample at instant ``a`` blanks its own antenna's samples ``a - 128`` to ``a + H``, with ``H`` from ``HANGOVER``. A sample is blanked when any active sample of its antenna blanks it, or when it is a fill sample. Samples before a restart are never output, so blanking that reaches back across a restart has no effect.

Each antenna keeps its blanking as merged intervals ``[onset - 128, last active + H]``. A new active sample at ``a`` extends the newest interval when ``a - 128 <= end + 1``, and otherwise opens a new one. Intervals that open further apart than ``129 + H`` stay separate. Because a sample is checked 256 instants after it entered and every interval spans at least 129 instants, at most two intervals are pending per antenna, so a two-entry queue is exact. If a third would be needed the newest two are merged, which can only blank more.

Fill samples are tracked the same way, per word position (pairs ``2w`` and ``2w + 1``), as runs of consecutive fill instants in a two-entry queue. A fill instant extends the newest run when it follows that run's end directly, and otherwise opens a new one. A third run within 256 instants merges with the newest, so the instants between them are also reported as fill and zeroed. That needs three separate link faults within 2 us.

Delay line and output
~~~~~~~~~~~~~~~~~~~~~

Every sample leaves the delay line exactly 256 of its instants after it entered. It is then zeroed if blanked and sent in its pair's FFT word (interface note). The pair at instant ``n`` leaves when the same pair index of instant ``n + 256`` enters, so the FFT words follow the input rate.

After a core reset, and from the first marker after a link reset, the partition is *flushing*: the FFT valid flag stays low and no statistics are gathered until that marker's instant leaves the delay line. Its pair 0 is the first valid FFT word.

Symbol statistics
~~~~~~~~~~~~~~~~~

A symbol runs from an instant with a marker to the instant before the next marker, counted where the samples leave the delay line. ``i`` is the instant's index within its symbol. The FFT window is the instants with ``i >= prefix``, where ``prefix`` is the partition's ``ctl_prefix`` when that instant leaves.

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
     - 64 entries of 128 bits in two ``fakeregfile_64x64`` (through ``rib_regfile_64x64``), written on rx_clk and read on core_clk. Gray pointers and two-flop synchronisers. Marker and fill bits travel as side-band flops that share the pointers. The rx side synchronises ``rx_rst_n``, waits for the first marker, then writes one entry every rx_clk cycle: the word, or a fill entry when ``rx_valid`` is low. Either side's reset clears both pointers through a handshake.
   * - ``rib_frame_align``
     - Reads one entry every two cycles and unpacks it into two pairs. It counts word positions, fills the rest of a frame cut by a link reset or an early marker with fill pairs, and marks the first pair after a restart.
   * - ``rib_power``
     - Two squarers, pipelined.
   * - ``rib_detector``
     - Averages, floor, settling and detection. Per-antenna state sits in eight-deep register chains that advance with each valid pair, so the pair index selects nothing.
   * - ``rib_mask``
     - Per-antenna two-entry interval queues, written with each pair's active flags and read for the pair that leaves the delay line. Fill runs are kept the same way, in a two-entry queue for each word position.
   * - ``rib_delay_line``
     - Eight ``fakeram_256x64`` (through ``rib_ram_256x64``). Bank b holds pair b, word ``n mod 256`` holds instant n. The bank is read at the cycle the new pair arrives and written in the next cycle at the same word. The marker position is a register, since at most one marker is in the line.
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
     - prefix of the symbol now leaving the delay line
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - chains 0-2 on core_clk, chain 3 on rx_clk

A close loads the 16 records into the holding set and offers them in antenna order. Each ``stat_ready`` pulse takes the record on offer, and the next one is on offer within 3 cycles; the top leaves at least 4 cycles between pulses. After the last record ``stat_valid`` falls. A close that comes before every record was taken reloads the holding set and starts again at antenna 0.

The top changes ``ctl_prefix`` only within a collection window after a lead close, at least 288 instants before any partition's window opens.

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

Floorplan
---------

The die is a 1.6:1 rectangle with the four partitions in a row along the south edge, 0 to 3 from west to east, and the top's own logic and macros in a strip along the north edge. Channels between partitions and between a partition and the die edge are at most 12 um wide and hold only port buffers, clock buffers and repeaters.

Partition
~~~~~~~~~

Data flows from the rx pins on the south edge to the ``fft_``, ``stat_`` and ``ctl_`` pins on the north edge. The two register files sit at the south edge beside the rx pins, the detector fills the middle, and the eight delay-line macros fill the north half in two rows of two facing pairs. The west macro of each pair is mirrored, so both face a logic channel that holds their address and data registers. The lower row stands 0.24 um below the upper one, since a macro's M4 obstruction is wide metal and needs 0.072 um to the upper row's pins, and 0.24 um is the first step of 2.16 um that keeps the rows and pin tracks aligned. Partitions route on M1 to M6 with their supply pins on M6.

The sizes follow from the macros and the 52% standard-cell utilization of the first placement. The plan started from 25,000 cells, about 100 x 150 um. The first synthesis gave 45,736 cells with 6,866 um2 of cell area (runs/), so the partition was sized again from that area:

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - value
   * - macro area
     - 8 x 16.72 x 42 + 2 x 8.36 x 28 um2
     - 6,086 um2
   * - free area needed
     - 6,866 um2 of cells at 52%
     - 13,200 um2
   * - delay-line row width
     - 4 x 16.72 um macros, 2 channels of 19.5 um, halos and core margins
     - 110.16 um
   * - partition height
     - (macros, halos and free area) over the width, rounded to the row grid
     - 192.24 um
   * - utilization at first placement
     - cell area over the core less macros and halos
     - 51.6%

The channels between facing macros are 19.5 um wide, above the 14 um minimum, because the width is set by the free area rather than by the macros.

Top
~~~

Four partitions of 110.16 um, two 8.64 um channels to the die edges and three 10.8 um channels between partitions make the die 490.32 um wide, so at 1.6:1 it is 306.72 um tall. The partition row and its south channel take about 201 um and leave a strip of about 105 um for the 84 um factor-store macros. In the strip the two factor-store macros face the factor unit at the centre, the LLR scaler sits under the ``llr_`` pins and the register block under the ``cfg_`` pins. The FFT outputs run straight north across the strip. The top routes up to M7, also over the partitions, and M8 and M9 carry only power.

Power
-----

Each partition has M1 rails, M5 and M6 straps (also over the macros) and its supply pins on M6. The top has M7 straps that land on the partitions' M6 straps and on its own grid, and M8 and M9 straps above. The SoC's bumps for each rail sit on a 50 um pitch, and each bump feeds several points along the M9 straps under its pad.

Static IR drop is 3% of the supply in all, split as 0.75% inside a partition and 2.25% at the top, since the drops of the two levels add. The delay-line macros alone put 8 x 1.2 mW on 21,180 um2, about 0.45 W/mm2 across a partition and 1.0 W/mm2 over the macro rows (110 x 88 um), before any logic. For IR, each macro's Liberty power is raised by 1.2 mW per 256x64, 0.8 mW per 64x64 and 2.0 mW per 256x128.

Clock trees
-----------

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

core_clk enters at the middle of the north edge. The top tree drives its own registers and the four partition ``core_clk`` pins, and each partition builds its own tree below its pin. The partition's measured insertion is given to the top's tree as the delay behind each partition pin. The means equal the neighbours' trees, so a port budget measured at the neighbours' flops needs no correction for the gap between trees.

Registers on port paths sit within 35 ps of their level's mean at SS and FF, since sign-off allows 5% of the period (47 ps). Macro clock pins hang on the register tree beside the registers that drive them. The macros' 50 ps input hold is mostly met by clocking each macro a little earlier than its input registers, and any hold padding goes on macro inputs, where setup has room. Hold buffers are at most 8% of cell area in a partition and 10% at the top.
