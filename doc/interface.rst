Sunny-RIB interface
===================

Sunny-RIB is seen from outside through its ports and its register file. This note gives what a user sees there, exactly enough to verify the block from its ports. Every figure that a test needs is stated once, here or in the arithmetic section of the specification.

Conventions
-----------

- All signals are active high unless their name ends in ``_n``.
- A sample is 32 bits, ``{Q[15:0], I[15:0]}``, both two's complement, with I in the low half.
- An *instant* is one sample period of one antenna (8.138 ns). Antenna ``a`` of partition ``p`` is antenna ``16p + a`` of the block.
- Times in core cycles are counted on ``core_clk`` (941.18 ps).

Ports of ``sunny_rib``
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - use
   * - ``core_clk``
     - in
     -
     - main clock, 1.0625 GHz, shared with the FFT, equalizer and decoder
   * - ``rx_clk0`` .. ``rx_clk3``
     - in
     -
     - receive link clock of partition p, 491.52 MHz, asynchronous
   * - ``cfg_clk``
     - in
     -
     - register port clock, 100 MHz, asynchronous
   * - ``core_rst_n``, ``rx_rst_n0`` .. ``rx_rst_n3``, ``cfg_rst_n``
     - in
     - own
     - resets, active low, see `Resets`_
   * - ``rxP_data[127:0]``
     - in
     - rx_clkP
     - four samples of one instant, antenna ``4w + k`` of the frame's word ``w`` at bits ``[32k+31:32k]``
   * - ``rxP_valid``
     - in
     - rx_clkP
     - the word is present
   * - ``rxP_marker``
     - in
     - rx_clkP
     - the word is word 0 of a frame that starts a symbol
   * - ``fftP_data[71:0]``
     - out
     - core_clk
     - blanked samples of partition P, one antenna pair a word, see `FFT words`_
   * - ``eq_valid``, ``eq_ready``
     - out, in
     - core_clk
     - factor stream handshake (transfer when both are high)
   * - ``eq_data[127:0]``
     - out
     - core_clk
     - gain and noise scale of four antennas, see `Equalizer words`_
   * - ``eq_symbol[4:0]``, ``eq_group[3:0]``
     - out
     - core_clk
     - symbol tag and antenna group of ``eq_data``
   * - ``llr_in_tdata[127:0]``
     - in
     - core_clk
     - sixteen signed 8-bit LLRs, lane ``k`` at bits ``[8k+7:8k]``
   * - ``llr_in_tvalid``, ``llr_in_tready``
     - in, out
     - core_clk
     - AXI4-Stream handshake
   * - ``llr_in_tlast``
     - in
     - core_clk
     - last beat of a symbol's LLRs
   * - ``llr_in_tuser[4:0]``
     - in
     - core_clk
     - symbol tag of the beat
   * - ``llr_out_tdata[127:0]``, ``llr_out_tvalid``, ``llr_out_tready``, ``llr_out_tlast``, ``llr_out_tuser[4:0]``
     - out, out, in, out, out
     - core_clk
     - scaled LLRs, same fields
   * - ``cfg_req``, ``cfg_ack``
     - in, out
     - cfg_clk
     - four-phase request and acknowledge
   * - ``cfg_write``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``
     - in
     - cfg_clk
     - access kind, register index and write data, stable while ``cfg_req`` is high
   * - ``cfg_rdata[31:0]``
     - out
     - cfg_clk
     - read data, valid while ``cfg_ack`` is high
   * - ``scan_en``, ``scan_in[18:0]``, ``scan_out[18:0]``
     - in, in, out
     - shift clock
     - scan enable and chains, see the specification's test section

Receive links
-------------

Each link delivers one word per ``rx_clk`` cycle while ``rxP_valid`` is high. A frame is four words (antennas 0-3, 4-7, 8-11, 12-15). ``rxP_marker`` is high on word 0 of the frame that starts a symbol.

- After any reset of the partition (its ``rx_rst_n``, or ``core_rst_n``), words are dropped until the first word with ``rxP_marker`` high. Dropped words are counted in ``RXDROP``. Words that arrive while the link reset is in effect are counted. Words that arrive during a core reset are not, because ``RXDROP`` is held at 0, and those of the first three rx_clk cycles after it ends may not be.
- From that marker on, every ``rx_clk`` cycle is one word position. A cycle with ``rxP_valid`` low is taken as a lost word: its samples reach the FFT as zero, with the fill flag set. The frame position and the delay therefore hold across a gap.
- A marker on a word other than word 0 ends the current frame early. The rest of that frame is filled, and the marker word starts a new frame.
- The link must not run faster than the partition reads: at most one word every two core cycles on average, counting the filled positions of a frame cut by a marker as words. If the receive FIFO is full, the word is dropped and counted, and the partition drops words until the next marker. The frame cut there is filled, and the detector keeps its state, since an overflow is not a restart. A marker still in the delay line may be lost, and the symbols on either side of it then leave as one.

A symbol is at least 320 and at most 8,191 + prefix instants long.

FFT words
---------

For every antenna pair of every instant, each partition emits one FFT word, 256 instants after the instant entered, plus a pipeline of at most 16 core cycles. Words of one partition come in order of instant and pair. ``fftP_data[71]`` is the valid flag. When it is 0 the other bits are 0.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - contents
   * - ``[31:0]``
     - sample of antenna ``2b``, zero when blanked
   * - ``[63:32]``
     - sample of antenna ``2b + 1``, zero when blanked
   * - ``[66:64]``
     - pair index ``b``
   * - ``[67]``
     - antenna ``2b`` is blanked
   * - ``[68]``
     - antenna ``2b + 1`` is blanked
   * - ``[69]``
     - marker: pair 0 of the first instant of a symbol
   * - ``[70]``
     - fill: the samples were lost on the link; both blank flags are then set
   * - ``[71]``
     - valid

After a reset of either kind, the partition emits no valid word until the first marker received after the reset has passed through the delay line. The first valid word is then that marker's pair 0.

Equalizer words
---------------

Once every partition's part of a symbol is stored, the block offers that symbol's 16 words on ``eq_``, groups 0 to 15 in order. Symbols come in the order in which their tags were given.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - bits of ``eq_data``
     - contents
   * - ``[32k+15:32k]``
     - gain of antenna ``4g + k``, unsigned, 12 fraction bits
   * - ``[32k+31:32k+16]``
     - noise scale of antenna ``4g + k``, unsigned, 8 fraction bits

``eq_symbol`` carries the tag and ``eq_group`` the group ``g``. ``eq_valid`` stays high and the fields stay stable until ``eq_ready`` takes the word. The last word of a symbol is offered within 1,024 core cycles of that symbol's last FFT word on any partition, with ``eq_ready`` high and a collection window of at most 256 cycles.

Symbol tags
-----------

The tag of a symbol is its count modulo 28, counted on the lead partition (register ``COLLECT``). The symbol begun by the first marker after ``core_rst_n`` has tag 0. Tags 0-13 and 14-27 are the two slots, and a tag's position in its slot is the tag modulo 14.

- Users must number symbols by the lead partition's FFT markers: the first FFT word with the marker flag after a core reset starts tag 0.
- A partition closes a symbol when the next marker leaves its delay line. The first close of the lead partition in a collection window gives the next tag. Closes of the other partitions within the window (``COLLECT.window`` core cycles from the first close of the window) join that symbol. A symbol abandoned by a link reset of the lead partition makes no close, so it takes no tag.
- A partition that does not join has its 16 antennas marked missing for that symbol. A window without a lead close gives no tag and stores nothing. Its closes are counted in ``MISSING``.
- A missing antenna gets gain 0xFFFF and noise scale 0xFFFF.

The factor store holds 28 symbols. A symbol whose tag still holds words that ``eq_`` has not delivered is dropped. Its words are not stored or offered, ``STATUS.overflow`` is set and ``DROPPED`` counts it. The tag is used all the same, so later tags stay aligned with the markers.

LLR scaling
-----------

Each beat is scaled by the combined factor ``c`` of its tag. For each lane, with ``x`` the signed LLR, the output is ``y = sat8((x * c + 16384) >>> 15)``, where ``>>>`` is an arithmetic shift (a floor) and ``sat8`` clips to -128..127. ``tlast`` and ``tuser`` pass unchanged. With no backpressure a beat leaves at most 6 core cycles after it was accepted, and the scaler takes one beat every cycle.

A tag's factor is valid from the moment its last ``eq_`` word is first offered. A beat whose tag has no valid factor passes unscaled (``c`` = 32768) and is counted in ``UNSCALED``. Tags 28 to 31 are never valid.

A tag's factor stays valid until a newer symbol under the tag is stored or dropped. The older factor then serves the older symbol's LLRs until the first accepted beat with ``tlast`` high under that tag, or ends at once if such a beat was accepted after the older symbol was stored. Later beats under the tag pass unscaled until the newer symbol's factor is valid.

The order between a tag's factor becoming valid and a beat of that tag arriving is free: a beat accepted before the factor is valid passes unscaled. The demapper is expected to send a symbol's LLRs after its ``eq_`` words.

Register port
-------------

An access is a four-phase handshake on ``cfg_clk``. The requester sets ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and raises ``cfg_req``. The block performs the access on ``core_clk`` and raises ``cfg_ack``, with the read data on ``cfg_rdata`` for a read and 0 for a write. The requester then lowers ``cfg_req``, and the block lowers ``cfg_ack``. A new request may start once ``cfg_ack`` is low. ``cfg_rdata`` is 0 whenever ``cfg_ack`` is low.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 50 18

   * - index
     - name
     - access
     - fields
     - reset value
   * - 0x00
     - ``ID``
     - RO
     - block identifier
     - 0x5249_4201
   * - 0x01
     - ``SMOOTH``
     - RW
     - ``[3:0]`` shift of average 0, ``[7:4]`` of average 1, ``[11:8]`` of average 2
     - 0x0000_0A64
   * - 0x02
     - ``THRESH``
     - RW
     - ``[7:0]`` threshold code of average 0, ``[15:8]`` of average 1, ``[23:16]`` of average 2, see `Detection threshold`_
     - 0x0040_4040
   * - 0x03
     - ``FLOOR``
     - RW
     - ``[3:0]`` rise shift, ``[31:16]`` settling span in instants
     - 0x0200_000C
   * - 0x04
     - ``HANGOVER``
     - RW
     - ``[6:0]`` hangover H in instants
     - 0x0000_0020
   * - 0x05
     - ``PREFIX``
     - RW
     - ``[12:0]`` normal prefix, ``[28:16]`` long prefix, in instants
     - 0x0160_0120
   * - 0x06
     - ``LONGPOS``
     - RW
     - ``[13:0]`` slot positions whose symbols have the long prefix
     - 0x0000_0000
   * - 0x07
     - ``COLLECT``
     - RW
     - ``[9:0]`` collection window in core cycles, ``[17:16]`` lead partition
     - 0x0000_0080
   * - 0x08
     - ``STATUS``
     - RO, W1C
     - ``[0]`` overflow: a symbol was dropped; writing 1 clears it
     - 0
   * - 0x09
     - ``DROPPED``
     - RO
     - ``[15:0]`` symbols dropped by the factor store, saturating
     - 0
   * - 0x0A
     - ``MISSING``
     - RO
     - ``[15:0]`` partition closes in collection windows without a lead close, saturating
     - 0
   * - 0x0B
     - ``UNSCALED``
     - RO
     - ``[15:0]`` LLR beats passed unscaled, saturating
     - 0
   * - 0x0C-0x0F
     - ``RXDROP0-3``
     - RO
     - ``[15:0]`` receive words dropped by partition p, saturating
     - 0

Other indices read 0 and ignore writes. Bits not listed read 0. Fields of a register with fewer averages than three are stored but unused.

A write to a detector register takes effect on every antenna within 8 core cycles of ``cfg_ack`` rising. Which sample is the first to see it is free. A write to ``PREFIX`` or ``LONGPOS`` takes effect from the second symbol that starts on the lead partition after it. Whether the first one takes it is free. The symbol of tag 0 uses the prefix that the reset values select for slot position 0. ``COLLECT`` takes effect at the next window.

Detection threshold
-------------------

Each ``THRESH`` field is a code with an exponent ``e`` in bits [7:4] and a mantissa ``m`` in bits [3:0]. It sets the threshold at ``(16 + m) * 2^(e - 2) / 16`` times the floor, and the specification gives the exact compare (Function, Power and smoothing). The codes run from 0.25 to 15,872 times, each step at most 1/16 of the threshold.

.. list-table::
   :header-rows: 1

   * - code
     - e
     - m
     - threshold (times the floor)
     - use
   * - 0x00
     - 0
     - 0
     - 1/4 (-6.0 dB)
     - the smallest
   * - 0xA0
     - 10
     - 0
     - 16 x 2^8 / 16 = 256 (24.1 dB)
     - 2 dB above a burst 20 dB over the noise, see below
   * - 0x40
     - 4
     - 0
     - 4 (6.0 dB)
     - reset value
   * - 0xC0
     - 12
     - 0
     - 1,024 (30.1 dB)
     - the smallest code of at least 1,000 times (30 dB); 0xBF gives 992 times
   * - 0xFF
     - 15
     - 15
     - 31 x 2^13 / 16 = 15,872 (42.0 dB)
     - the largest

The threshold is taken against the floor before each sample. A continuous burst that starts on a settled floor is not flagged when the code lies above the burst's level over that floor. The settled floor follows every dip of the average, so it sits about 2 dB below the mean noise power (about 12,400 against 20,000 in the cases). Set 2 dB above the burst over that floor, the codes are 0xA0 (256 times) for a burst 20 dB over the noise and 0xC9 (1,600 times) for one 28 dB over it, which the case ``uplink`` uses. Codes set against the mean noise power instead, 0x94 (160 times) and 0xC0 (1,024 times), blank burst samples at the bursts' onsets in that case. The floor then follows the burst whether or not its samples are active, and the threshold rises with it. A pulse on the burst is detected only while the threshold times the floor is below the largest power of 2^31, so on a burst 28 dB over the noise only pulses in the burst's first instants are detected (specification, Dynamic range).

Release 1.0 read each field as a threshold of ``THRESH / 16`` times the floor, and 0x40 is the only value that means the same in both releases. A 1.0 register image does not keep its meaning and must be converted. The 1.0 values 4 to 31, the even values to 62, the multiples of 4 to 124 and the multiples of 8 to 248 (76 values) have a 1.1 code with exactly the same threshold. Every other value takes the nearest code, and a tie takes the higher threshold.

.. list-table::
   :header-rows: 1

   * - 1.0 value
     - 1.0 threshold
     - 1.1 code
     - 1.1 threshold
     - conversion
   * - 0x00
     - 0
     - 0x00
     - 1/4
     - nearest, no 1.1 code detects every nonzero average
   * - 0x10
     - 1
     - 0x20
     - 1
     - exact
   * - 0x20
     - 2
     - 0x30
     - 2
     - exact
   * - 0x30
     - 3
     - 0x38
     - 3
     - exact (case ``cfg``)
   * - 0x40
     - 4
     - 0x40
     - 4
     - exact (reset value)
   * - 0x60
     - 6
     - 0x48
     - 6
     - exact (case ``workload``, average 1)
   * - 0x80
     - 8
     - 0x50
     - 8
     - exact
   * - 0xC0
     - 12
     - 0x58
     - 12
     - exact (case ``workload``, average 0)
   * - 0xFF
     - 255/16 = 15.94
     - 0x60
     - 16
     - nearest, 0.4% higher (case ``cfg``, register sweep with the links idle)

The reference model gives the same conversion (``exact_code`` and ``nearest_code`` in model/rib_model.py).

Resets
------

Each reset is active low and is synchronised in its own domain by two flops and one more register, so it takes effect three cycles of its clock after it is asserted and ends three cycles after it is released. The top synchronises ``core_rst_n`` and ``cfg_rst_n``. The partitions take the core reset from the top's synchroniser one cycle early and register it at their edge, so every core_clk register leaves reset in the same cycle. Each partition synchronises its own ``rx_rst_n``. Each must be held low for at least 100 ns, which covers both synchronisers and the receive FIFO's clear handshake with the slowest clock it involves (four rx_clk cycles and four core_clk cycles).

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - reset
     - effect
   * - ``core_rst_n``
     - Every core_clk register of the top and the partitions returns to its reset value: registers, counters, tags, factor table and store state, detector state. The core side of each receive FIFO discards the words that it holds or that arrive during the reset, and then drops words until the next marker. A marker that arrives while the core reset is in effect may be taken or dropped. From the first rx_clk cycle after the reset ends, the next marker is taken. ``llr_in_tready`` falls one cycle before the reset reaches the LLR pipeline, so no accepted beat is lost inside it; beats inside the pipeline are discarded. ``eq_valid``, ``llr_out_tvalid`` and every FFT valid are low during the reset. ``cfg_ack`` and ``cfg_rdata`` keep their value until ``cfg_req`` falls, and a request waits until the reset has ended. An access in flight when the reset takes effect is performed either before it, and a written register is then cleared, or after it.
   * - ``rx_rst_nP``
     - Partition P's rx side is reset and its FIFO clears both pointers, so words in flight are lost. The core side fills the rest of the current frame, abandons the open symbol (no close), and restarts its noise-floor settling at the first marker after the reset. The fill pairs of the cut frame still push out the pairs that entered 256 instants before them, with their own samples. From the first marker after the reset the FFT output stays invalid until that marker leaves the delay line, so the samples that waited in the delay line across the reset never reach the FFT. Other partitions and the top are not affected; the partition's closes are missing from the top until it closes again.
   * - ``cfg_rst_n``
     - The cfg_clk side of the register port returns to idle with ``cfg_ack`` low. An access that the core side has already taken completes there, so a write may or may not take effect; software must rewrite after a cfg reset. Core registers keep their values.

Resets may be asserted in any order and in any combination. The first access after a reset ends is accepted normally.
