Integration notes
=================

Sunny-RIB is delivered as one top level, ``sunny_rib``, over four copies of the hardened partition ``rib_blanker`` (``u_blanker0`` to ``u_blanker3``). These notes are for the chip team that places it. They describe the design as built and give each figure with the run or report that it comes from. Release 1.2 lays both levels out anew with the same pins, floorplans and flow. Its release run (runs/release_1_2.rst) gives the port slacks, power, drop and hold buffers of the partition, and the top's port slacks, hold buffers and flat clocks, and the partition's clocks. Both runs give the comparison of views with flat timing, which the release run fails (Hand-off views). The top's power and drop come from the release run's top sign-off.

Hand-off views
--------------

We deliver the views with ``make handoff`` (``flow/handoff.mk``). It takes or writes every file from the final routed databases into ``build/handoff/<level>``, reads the partition's views back, times the top on them and flat, and checks the constraints against the project's. It runs no stage, so it must follow the last stage runs, and it fails if a file is missing or a check fails. By default it reads the flow's final databases (``build/rib_blanker`` and ``build/sunny_rib``) and takes the extraction of the sign-off runs of ``make signoff`` (``build/signoff/<level>``). ``HANDOFF_FINAL_<level>`` and ``HANDOFF_SIGNOFF_<level>`` point it at other databases and runs. ``files.txt`` lists every file with its SHA-256 sum, and ``README.txt`` repeats the rules below.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - file
     - levels
     - source
   * - ``<level>.gds``
     - both
     - ``final.gds`` of the level. The top's GDS contains the partitions. The SRAM macros have no layout in the kit and stay empty cells.
   * - ``<level>.lef``
     - both
     - written by ``write_abstract_lef`` from the final database, the partition's by ``flow/views.tcl``
   * - ``rib_blanker_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - partition
     - func-mode timing views, written by ``flow/views.tcl`` from the final database, each corner in a session that loads that corner alone
   * - ``<level>.v``
     - both
     - final netlist, without fillers and tap cells
   * - ``<level>_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - both
     - sign-off's extraction when sign-off ran on the same final database, otherwise the flow's ``<level>.spef``. The three files are identical, because the kit's RC rules hold one corner.
   * - ``<level>.<mode>.<corner>.sdc``
     - both
     - the constraints of func and shift mode at SS, TT and FF in plain SDC, written by ``flow/plain_sdc.tcl``
   * - ``<level>.pins.csv``
     - both
     - the pin order
   * - ``<level>_hold_buffers.txt``
     - both
     - hold buffers by path class, with the check against the area limit

Partition timing views
~~~~~~~~~~~~~~~~~~~~~~

The views are the top's model of the partition at sign-off, so they must read each pin no better than flat timing does. Release 1.0's views came from ``write_timing_model`` alone and, on the 1.0 databases, read the partition's pins up to 94 ps better than flat timing for setup (398 ps on the scan inputs) and 43 ps for hold (table below), for these reasons:

- ``write_timing_model`` sets every derate aside while it measures, and the top does not derate check arcs, so the 5% on-chip variation inside the partition (late data, early capture clock, or the reverse for hold) was missing from every setup and hold arc.
- The rx arcs were measured with rx_clk ideal, so they were referred to the clock at the pin. The top counts its rx budgets from that pin on the views, but flat from the rx flop nearest the rx_clk mean, whose late arrival the views left out.
- The arcs were single numbers measured with no slew at any pin, while the top brings core_clk to the pins at 40 to 61 ps and some control inputs at up to 407 ps (``scripts/top_pin_timing.tcl`` at SS on the release 1.1 top).
- A clock-to-output arc is one value, which the top takes late for setup and early for hold, so hold through the outputs read the slowest path.
- The reset and scan inputs are bounded from the top's ports with ``-ignore_clock_latency``, while their arcs subtracted the partition's clock insertion.

``flow/views.tcl`` keeps ``write_timing_model`` for the pins, capacitances, limits and clock tree arcs, and measures every check and clock-to-output arc again in the same session. It gives each input pin the kit's transition limit of 320 ps (``flow/pin_limits.tcl``), which ``write_timing_model`` leaves out, so that the top's repair and sign-off hold the slew at the partition pins. The arcs are measured with the partition's func SDC but its port budgets, drivers and loads held back, sign-off's 5% derates and on-chip variation, and no clock uncertainty.

- A setup arc is the capture clock's period less the slack from the pin, a hold arc the negative hold slack, with each input arriving at the edge of its budget's clock. The rx inputs arrive at the rx reference register, which the partition's own rx budget names, and the control inputs at the clock pin, since the top drives them from its own registers.
- The arcs are tables of the clock slew at the pin (2 to 80 ps) and of the data slew (2 to 500 ps) or the output load (1.44 to 92.16 fF).
- Each clock-to-output arc is given as the values ``late`` and ``early`` of the mode group ``delay_bound``. No mode is set in timing, so the timer keeps both and takes the late one for setup and the early one for hold. OpenSTA merges two plain timing groups between the same pins. Both values are divided by the top's 5% cell derates, which the top applies to them again.
- The reset and scan inputs, on the virtual clock ``async_in``, carry their bounded delay and setup time without clock latency.
- The top reads each pin as a lumped capacitance. Flat timing sees the port wire's resistance shield part of it, so on the views the top reaches an input later, which is optimistic for hold, and reads the wire behind an output faster. Each input's hold arc therefore carries the delay that the budget's BUFx4 takes to charge the pin's capacitance, and each late clock-to-output arc a margin of 0.4 ps per fF of load for the wire behind the output.

``scripts/view_flat_compare.tcl`` checks the views. It times the top on them at SS, TT and FF with the top's func SDC, and flat with both netlists and their parasitics as ``scripts/flat_load.tcl`` loads them. For every partition pin it compares the slack at the pin on the views with the worst flat slack of the paths through it, and it fails if any pin group, check and corner reads more than 2 ps better on the views. The top's own port budgets count from the register nearest the clock's mean, which flat is a partition flop 8 to 19 ps before the top's registers (see Clocks and runs/known_risks.rst). Both analyses therefore count them from the register that the top chose on the views, so that the comparison measures the views alone.

The comparison of ``make handoff`` on the release 1.1 databases with the 1.1 views (``check/views_against_flat.txt``), and the same comparison of the 1.0 views (``build/views``) with flat timing on the 1.0 databases (runs/views_and_plain_sdc.rst), give the most by which a pin of each group reads better (positive) or worse (negative) on the views than flat, over the four copies and SS, TT and FF, in ps. Pins count copies, and the reset group holds ``core_rst_n`` and ``rx_rst_n``.

.. list-table::
   :header-rows: 1

   * - pins
     - direction
     - check
     - pins timed
     - 1.0 views, most better
     - 1.1 views, most better
     - 1.1 views, most worse
   * - rx link
     - input
     - setup
     - 520
     - 56.7
     - 0.3
     - 0.0
   * - rx link
     - input
     - hold
     - 520
     - 43.1
     - -0.2
     - -0.9
   * - control bus
     - input
     - setup
     - 208
     - 83.1
     - 1.2
     - -18.8
   * - control bus
     - input
     - hold
     - 208
     - 33.7
     - 1.0
     - -24.0
   * - statistics
     - input
     - setup
     - 4
     - 30.0
     - 0.1
     - -0.1
   * - statistics
     - input
     - hold
     - 4
     - 31.2
     - 0.4
     - -1.2
   * - reset
     - input
     - setup
     - 8
     - 94.0
     - 0.6
     - -362.7
   * - reset
     - input
     - hold
     - 4
     - 15.6
     - -2.8
     - -7.9
   * - scan
     - input
     - setup
     - 16
     - 398.3
     - 0.5
     - 0.0
   * - fft words
     - output
     - setup
     - 288
     - 19.8
     - 0.8
     - -5.2
   * - fft words
     - output
     - hold
     - 288
     - 6.3
     - -0.2
     - -5.2
   * - statistics
     - output
     - setup
     - 328
     - 46.7
     - -0.2
     - -4.0
   * - statistics
     - output
     - hold
     - 328
     - 6.8
     - 0.8
     - -2.4

On the release run's databases (``make handoff`` in its clone, ``check/views_against_flat.txt``) the views fail the comparison at 8 rows: they read up to 3.8 ps better than flat for the statistics outputs' hold at SS and 3.5 ps for the control bus's setup, every worst pin on ``u_blanker1`` or ``u_blanker0``, whose ``core_clk`` pins the top's west clock branch drives with 95 to 105 ps of slew at SS (runs/release_1_2.rst, Hand-off). The rx link reads at most 0.3 ps better. On the first release 1.2 run's databases the views passed the comparison at every row of group, check and corner. The control bus reads at most 1.1 ps better on the views than flat for hold and 1.3 ps for setup, the statistics outputs 1.1 ps for hold, and no other row more than 0.8 ps. On the earlier 1.2 top layout two control pins had read up to 7.1 ps better for hold, because each carried 21 fF of wire and a far repeater at the pin, which the views hold as one lumped capacitance. The partition's placement now keeps a buffer beside every data input pin (runs/release_1_2_progress.rst, Partition pin buffers).

On the 1.0 databases the 1.0 views failed the comparison at all 39 rows of group, check and corner. The 1.1 views pass at every row. The largest pessimism, 363 ps on ``rx_rst_n``, comes from the constraints rather than the views. The top bounds that path to the partition pin without clock latency, while flat timing, where the pin is no endpoint, times it to the synchroniser against rx_clk with its insertion. The control bus's hold pessimism is the BUFx4 charge on the long ``ctl_settle`` pins, which hold with at least 71 ps flat. Through the 1.1 views the top's rx link holds with 7.35 ps at FF, against 7.73 ps flat (sign-off on the 1.0 views and databases read 20.5 ps).

Timing the top
~~~~~~~~~~~~~~

The constraints are plain SDC and source nothing, so any SDC timer reads them. The port budgets count from the mean clock arrival at a level's own registers, which differs by corner, and so does the register nearest to it. Each mode therefore has one file for each corner, written from a session on the final database at that corner, and each budget names its reference register with ``-reference_pin``. The files set the routed clocks propagated, carry the comments of the project's constraints, exceptions' reasons included, and name nets, cells and pins of the delivered netlists, so they must be read with those linked.

- The top's files are written with the partition's views loaded, as the top is signed off. The rx link budgets (915/60 ps) count from the clock at ``u_blanker<p>/rx_clk``, which the views refer their rx arcs to. Timed flat, with the partition netlists, the budgets count from the rx flops, and the partition's crossing exceptions must be applied to each copy, as ``scripts/flat_load.tcl`` does.
- The top's own budgets count from a top register, the one nearest the mean of the top's registers. With the project's constraints, flat timing picks a partition flop instead (runs/known_risks.rst). The plain files hold the register fixed in both.

``scripts/sdc_slacks.tcl`` times each plain file in a session of its own and compares it with the project's constraints, as read in the session that wrote the file. In ``make handoff`` on the release 1.1 databases (``check/sdc_against_project.txt``) the worst setup and hold slack of every clock group and of the bounded paths, and the number of constrained setup and hold endpoints, are equal at both levels, in both modes and at SS, TT and FF, to 0.1 fs, the resolution of the tables. The plain files hold the same commands and reference registers, so no tolerance is needed. On the 1.0 databases the partition's SS file timed at FF read core_clk setup 3.2 ps better than the FF file (runs/views_and_plain_sdc.rst), which is why each corner has its own.

Clocks
------

core_clk enters on the north edge of the top and is shared with the FFT, the equalizer and the decoder. The port budgets are measured at the neighbours' flops, so our flat means are built to the neighbours' trees: 500 ps for core_clk and 420 ps for each rx_clk at SS. Each partition aims its own trees at 400 ps (core_clk) and 285 ps (rx_clk) at SS with placement parasitics. The top reaches both clock pins of a partition together, about 100 to 120 ps after its ports by plan, which brings the flat means to the 500 and 420 ps that the senders expect. At SS on the release run's final database, timed on the views, the late arrival is 166.3 to 178.9 ps at the core_clk pins and 193.7 to 194.0 ps at the rx_clk pins (``scripts/top_pin_timing.tcl``). The core_clk pins see 84 to 105 ps of slew there, because two branch buffers each drive two partitions' pins over about 60 um, and the rx_clk pins 9 ps.

Partition
~~~~~~~~~

Least and most are the rise latencies of ``report_clock_latency`` over every sink, macros included. The means are over registers only. At TT we have no mean, and the extremes come from the clock tree arcs of the routed view, which count registers only.

.. list-table::
   :header-rows: 1
   :widths: 14 8 13 13 13 39

   * - pin
     - corner
     - least (ps)
     - mean (ps)
     - most (ps)
     - source
   * - ``core_clk``
     - SS
     - 320.8
     - 375.9
     - 442.3
     - release run's partition, ``build/rib_blanker/reports/final_clocks.txt``
   * - ``core_clk``
     - TT
     - 227.0
     - not measured
     - 298.1
     - ``build/views/rib_blanker/rib_blanker_TT.lib``
   * - ``core_clk``
     - FF
     - not reported
     - 221.3
     - not reported
     - ``final_clocks.txt``
   * - ``rx_clk``
     - SS
     - 250.2
     - 270.0
     - 291.0
     - ``final_clocks.txt``
   * - ``rx_clk``
     - TT
     - 188.7
     - not measured
     - 199.4
     - ``rib_blanker_TT.lib``
   * - ``rx_clk``
     - FF
     - not reported
     - 156.3
     - not reported
     - ``final_clocks.txt``

At the partition's tree stage (``build/rib_blanker/reports/cts_clocks.txt``, placement parasitics) the means were 414.5 ps and 283.7 ps at SS against the targets of 400 and 285 ps, and 240.3 and 162.5 ps at FF. The routed core_clk tree came out 39 ps below its estimate and the rx_clk tree 14 ps below. The least core_clk latency is a delay-line macro pin (``u_delay.g_bank[7]``), which is clocked ahead of its input registers on purpose.

Top
~~~

The top has six clock ports: ``core_clk`` and ``cfg_clk`` on the north edge, and ``rx_clk0`` to ``rx_clk3`` on the south edge, each straight under its partition's pin. Figures are flat, with both levels' final netlists and parasitics (``make check-clocks`` on the release run's databases); least is most less skew. ``cfg_clk`` has no flat target; its registers follow the top's core_clk registers.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - least (ps)
     - mean (ps)
     - most (ps)
     - source
   * - ``core_clk``
     - SS
     - 478.6
     - top 512.9, partitions 512.2 to 527.0
     - 562.4
     - ``check-clocks``
   * - ``core_clk``
     - TT
     - not measured flat
     - top 422.3 (port registers)
     - not measured flat
     - sign-off ``clocks``, earlier top layout
   * - ``core_clk``
     - FF
     - 310.5
     - top 331.7, partitions 334.3 to 349.9
     - 384.6
     - ``check-clocks``
   * - ``rx_clk0-3``
     - SS
     - 423.8 to 424.1
     - 447.7 to 448.0
     - 450.9 to 451.2
     - ``check-clocks``
   * - ``rx_clk0-3``
     - FF
     - 248.8 to 248.9
     - 264.0 to 264.2
     - 267.1 to 267.2
     - ``check-clocks``
   * - ``cfg_clk``
     - SS
     - 530.8
     - 538.5
     - 546.3
     - ``check-clocks``
   * - ``cfg_clk``
     - FF
     - 337.2
     - 342.5
     - 350.5
     - ``check-clocks``

Flat core_clk skew is 83.8 ps at SS and 74.1 ps at FF (at most 100 ps), and rx_clk skew 27.1 ps at SS (at most 80 ps). The port registers lie within 23.3 ps of their level's mean at SS and 34.6 ps at FF (plan 35 ps). At SS the partitions' flops stand from 0.7 ps before to 14.1 ps after the top's registers, and at FF from 2.6 to 18.2 ps after them. The partitions' rx flops sit 28 ps after the senders' 420 ps at SS, because every ``rx_clk`` pin took one more delay step at the tree stage to hold the shift window at FF (runs/release_1_2.rst, Top). The rx input budgets count from those flops' mean, so the margin that the senders see follows them.

Shift mode
----------

In shift mode the tester drives one clock into all six clock ports, and ``scan_en`` is held at 1. The top delays each ``rx_clk`` pin to the insertion of its partition's ``core_clk`` pin, so that both pins of a partition are reached within 20 ps at SS and FF (checked at the top's tree stage; -5.5 to -6.6 ps at SS and 15.2 to 16.2 ps at FF, core_clk later, runs/closure_top_trees.rst). The partition's rx_clk tree is shorter than its core_clk tree by the difference of the flat means, so the rx flops still land on the senders' 420 ps in func mode. The cfg_clk tree is delayed until its registers meet the top's core_clk registers, because they launch into the ``ctl_`` registers in shift mode.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - period
     - 10 ns, setup uncertainty 300 ps, hold 10 ps
   * - input delay, max and min
     - 4.5 ns and 0.5 ns on every input
   * - output delay, max and min
     - 4.5 ns and 0.5 ns on every output
   * - ``scan_en``
     - held at 1

The 19 chains each have their own ports. ``scan_in[4p + k]`` and ``scan_out[4p + k]`` are partition p's chain k, and ports 16 to 18 are the top's.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - source
   * - partition chain 0
     - core_clk
     - 2,872
     - ``build/eco/rib_blanker/reports/stitch_chains.txt``
   * - partition chain 1
     - core_clk
     - 2,864
     - same
   * - partition chain 2
     - core_clk
     - 2,893
     - same
   * - partition chain 3
     - rx_clk
     - 168
     - same
   * - top chain 16
     - core_clk
     - 3,182
     - ``build/sunny_rib/reports/stitch_chains.txt``
   * - top chain 17
     - core_clk
     - 3,182
     - same
   * - top chain 18
     - cfg_clk
     - 80
     - same

Port budgets
------------

Budgets count from the mean clock arrival of the level's own registers, so a neighbour tree that differs from 500 ps (core_clk) or 420 ps (rx_clk) at SS moves every budget by the difference. The top's budgets are those of ``signoff/sunny_rib.limits.toml``. The partition's come from ``signoff/rib_blanker.toml`` and cover the top's wire and buffers between the two pins.

.. list-table:: Top
   :header-rows: 1
   :widths: 30 14 14 18 24

   * - ports
     - input max/min (ps)
     - output max/min (ps)
     - clock
     - worst slack, setup / hold (ps)
   * - ``rxP_data``, ``rxP_valid``, ``rxP_marker``
     - 915 / 60
     -
     - rx_clkP at ``u_blanker<p>/rx_clk``
     - 402.1 / 6.7
   * - ``fftP_data``
     -
     - 470 / -25
     - core_clk
     - 44.4 / 66.7
   * - ``eq_*``
     - 420 / -25
     - 420 / -25
     - core_clk
     - 46.3 / 19.7
   * - ``llr_in_*``
     - 380 / 40
     - 380 / 40
     - core_clk
     - 68.6 / 14.6
   * - ``llr_out_*``
     - 515 / -25
     - 515 / -25
     - core_clk
     - 34.5 / 11.5
   * - ``cfg_*``
     - 4,500 / 500
     - 4,500 / 500
     - cfg_clk
     - 4,824.0 / 440.6

The top's slacks come from the top's sign-off in the release 1.2 run (``build/signoff/sunny_rib/timing/func/<corner>/sta.tsv``), worst over SS, TT and FF, timed through that run's partition views. The ``llr_out_*`` loads are 20 fF, all other outputs 10 fF, and every input is driven by a BUFx4.

.. list-table:: Partition
   :header-rows: 1
   :widths: 30 14 14 18 24

   * - ports
     - input max/min (ps)
     - output max/min (ps)
     - clock
     - worst slack, setup / hold (ps)
   * - ``rx_data``, ``rx_valid``, ``rx_marker``
     - 950 / 60
     -
     - rx_clk
     - 412.1 / 8.9
   * - ``fft_data``
     -
     - 620 / -25
     - core_clk
     - 19.1 / 30.7
   * - ``stat_ready``, ``ctl_*``, ``core_rst_n``
     - 555 / 20
     -
     - core_clk
     - 28.1 / 10.3
   * - ``stat_valid``, ``stat_data``, ``stat_dropped``
     -
     - 555 / -25
     - core_clk
     - 90.9 / 30.1

The partition's slacks come from its sign-off in the release 1.2 run (``build/signoff/rib_blanker/timing/func/<corner>/sta.tsv``), worst over the three corners. The tightest control input hold is ``ctl_threshold[0]`` into ``u_ctl.threshold[0]_reg`` at FF, and the tightest rx setup ends on a side-band register of the receive FIFO. The tightest hold on the rx inputs ends on a register-file data pin (``u_fifo.u_high``). The resets and the scan ports have no budget in func mode. Each reset is bounded to one period of its clock with no hold check, and the scan inputs get one core period.

Pin order
---------

The pin order of each level is in ``constraints/<level>.pins.csv``, written by ``scripts/pin_order.py`` from the RTL port lists. The file is generated, so a change is made in the script. Its columns are ``port``, ``interface``, ``bit``, ``side``, ``layer``, ``x_um`` and ``y_um``. Every pin is on M5.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - level
     - south edge
     - north edge
   * - partition
     - ``rx_clk`` (x = 55.07 um), ``rx_rst_n`` and the 130 rx link pins
     - ``core_clk`` (x = 55.07 um), ``core_rst_n``, FFT words, statistics, control bus and scan
   * - top
     - ``rx_clk0-3``, ``rx_rst_n0-3`` and the 520 rx link pins, each under the partition pin that it feeds
     - ``core_clk`` (x = 245.15 um), ``cfg_clk`` (x = 377.58 um), the other resets, FFT words, equalizer, LLR streams, register port and scan

The floorplan scripts place each pin at the point that the file gives. The floorplan check holds every signal port to its layer, edge and point within 1 nm, and at the top it also reads the partition's file.

Power and IR drop
-----------------

The drop budget is 3% of the supply, 0.75% inside a partition and 2.25% at the top, since the two add. For IR the macros' Liberty power is raised by 1.2 mW per ``fakeram_256x64``, 0.8 mW per ``fakeregfile_64x64`` and 2.0 mW per ``fakeram_256x128``.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 12 30

   * - level
     - power (mW)
     - VDD drop
     - VSS drop
     - limit
     - run
   * - partition
     - 63.5 (43.8 in macros)
     - 0.39% (2.7 mV)
     - 0.27%
     - 0.75%
     - release 1.2 run, ``build/signoff/rib_blanker/report.json``
   * - top with partitions
     - 275.8
     - 1.93%
     - 1.78%
     - 2.25%
     - release 1.2 run, ``build/signoff/sunny_rib/report.json``

Sign-off feeds each net at every supply pin on the level's top supply layer (M6 in the partition, M9 at the top). The bump pattern is not modelled, so the top's drop is optimistic.

Resets
------

Each reset is active low, asynchronous at its port and synchronised in its own domain by two flops and one more register. It takes effect three cycles of its clock after it is asserted and ends three cycles after release. Every reset must be held low for at least 100 ns, which covers both synchronisers and the receive FIFO's clear handshake. The resets may be asserted in any order and combination.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - reset
     - clock
     - synchroniser
   * - ``core_rst_n``
     - core_clk
     - ``u_core_reset`` (``rib_reset_sync``) at the top. The partitions take its early output and register it at their edge (``core_reset_n``), so every core_clk register leaves reset in the same cycle.
   * - ``rx_rst_nP``
     - rx_clkP
     - passes straight to partition P, where ``u_fifo.u_rx_reset`` (``rib_reset_sync``) synchronises it. The port-to-pin path is bounded to one rx_clk period.
   * - ``cfg_rst_n``
     - cfg_clk
     - ``u_cfg_reset`` (``rib_reset_sync``) at the top

After any reset of a partition its link must send a marker before data is used. After ``core_rst_n`` the first symbol whose marker leaves the lead partition's delay line has tag 0. Software must rewrite the registers after ``cfg_rst_n`` if an access was in flight.

Hold buffers
------------

The limits are 8% of the cell area in the partition and 10% at the top. ``make check-hold-buffers`` (``scripts/hold_buffers.tcl``) counts the hold cells that ``repair_timing`` and the post-route ECO add. On the release 1.2 run's partition (``build/rib_blanker/final.odb``) it found 1,754 buffers, 2.47% of 7,249.9 um2, and passed.

.. list-table:: Partition, final database
   :header-rows: 1

   * - path class
     - buffers
     - area (um2)
     - share of cell area
     - share of hold area
   * - scan links
     - 427
     - 43.6
     - 0.60%
     - 24.3%
   * - macro outputs
     - 0
     - 0.0
     - 0.00%
     - 0.0%
   * - macro inputs
     - 9
     - 0.9
     - 0.01%
     - 0.5%
   * - ports
     - 84
     - 8.6
     - 0.12%
     - 4.8%
   * - resets
     - 0
     - 0.0
     - 0.00%
     - 0.0%
   * - crossings
     - 23
     - 2.3
     - 0.03%
     - 1.3%
   * - register to register
     - 1,211
     - 123.6
     - 1.70%
     - 69.0%
   * - other
     - 0
     - 0.0
     - 0.00%
     - 0.0%
   * - all
     - 1,754
     - 179.0
     - 2.47%
     - 100.0%

The top's table comes from ``make check-hold-buffers`` on the release run's top (``build/sunny_rib/final.odb``): 1,884 buffers, 2.84% of 6,756.5 um2. The partitions' pins, seen from the top, are a class of their own.

.. list-table:: Top
   :header-rows: 1

   * - class
     - buffers
     - area (um2)
     - share of cell area
     - share of hold area
   * - scan links
     - 344
     - 35.1
     - 0.52%
     - 18.3%
   * - macro outputs
     - 0
     - 0.0
     - 0.00%
     - 0.0%
   * - macro inputs
     - 154
     - 15.7
     - 0.23%
     - 8.2%
   * - partition pins
     - 582
     - 59.4
     - 0.88%
     - 31.0%
   * - ports
     - 157
     - 15.4
     - 0.23%
     - 8.0%
   * - resets
     - 1
     - 0.1
     - 0.00%
     - 0.1%
   * - crossings
     - 72
     - 7.3
     - 0.11%
     - 3.8%
   * - register to register
     - 574
     - 58.6
     - 0.87%
     - 30.6%
   * - other
     - 0
     - 0.0
     - 0.00%
     - 0.0%
   * - all
     - 1,884
     - 191.7
     - 2.84%
     - 100.0%

The first routed top (commit 9373f7e) had 7,215 hold buffers, 10.30% of its cell area: 3,104 of them on the rx inputs, whose budgets then counted from the ideal edge.

Estimates
---------

The kit's SRAM macros have a typical view only. The constraints derate the macros' cell delays by 10% both ways (0.90 early, 1.10 late) at every corner, and the power and drop analyses use their typical power with the additions above. The following figures rest on those models and are estimates:

- every slack on a path that starts or ends at a macro, among them the partition's rx hold into the register file (8.4 ps at FF)
- the macro clock pin insertions, which set the least core_clk latency of the partition
- the power and drop figures of both levels, of which the macros are most of the power
- the top's timing through the partition views, which contain the partition's macro paths
