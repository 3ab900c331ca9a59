Partition views against flat timing, and plain constraints
===========================================================

The hand-off now writes the partition's timing views with ``flow/views_1_1.tcl`` and the constraints of both levels as plain SDC with ``flow/plain_sdc.tcl``, and checks both (``flow/handoff.mk``). We ran ``make handoff HANDOFF_DIR=build/h4/handoff`` on the release 1.0 databases (``build/rib_blanker``, ``build/sunny_rib``) and the release run's extraction. Every part ended at exit 0 after 42 minutes on 4 threads: ``RESULT view_check.compare PASS``, ``RESULT view_flat_compare.compare.handoff PASS``, ``RESULT sdc_slacks.compare PASS``, 31 files in ``files.txt``. The 1.0 views (``build/views``) went through the same comparison, against the same flat sessions, and failed it (``RESULT view_flat_compare.compare.1.0 FAIL (39 figures out of bounds)``).

Cause
-----

The 1.0 views came from ``write_timing_model`` alone, which sets the SDC's derates aside while it measures (OpenSTA, ``MakeTimingModel::saveSdc``). The top derates the views' delay arcs but no check arc, so the 5% variation inside the partition was lost from every setup and hold arc. On the partition alone it is worth 13.5 ps on its worst path:

::

   u_output.fft_data[12]_reg -> fft_data[12], SS
   derates 0.95/1.05   slack  8.56 ps   arrival 695.8 ps   required 704.4 ps
   derates 1.00/1.00   slack 22.01 ps   arrival 662.7 ps   required 684.7 ps

The rx arcs were measured with rx_clk ideal, so they were referred to the clock at the pin, while flat timing counts the rx budget from the rx flop nearest the mean. At SS the 1.0 views read 39.3 ps of hold on the rx link and flat timing 14.6 ps, both on ``u_blanker0/rx_data[122]``.

The arcs were scalars taken with no slew at any pin, where the top brings core_clk at 40 to 61 ps and ``ctl_*`` at up to 410 ps. Each output had one clock-to-output value, the latest, which the top read early for hold too: the late and early arrivals differ by 14 to 23 ps at every output once the derates act on the slews as well. The reset and scan inputs are bounded from the top's ports with ``-ignore_clock_latency``, and their arcs subtracted the partition's insertion, so ``scan_in`` read up to 398 ps better than flat.

Two effects lie outside the views. The top's own budgets count from the register nearest the mean: on the views a top register (``u_factor_unit.g_divider[3].u_divider.reciprocal_sum[7]_reg`` at SS), flat a partition flop (``u_blanker2/u_detector.g_antenna[1].count3[11]_reg``, 10.9 ps earlier). The comparison counts them from the top's choice in both analyses. And the top reads each pin as a lumped capacitance: on the path into ``u_blanker1/ctl_settle[5]`` the top's last buffer ``place3155``, which drives the pin's 19.4 fF, took 85.1 ps on the views against 78.5 ps flat, and the path reached that buffer's output 16.8 ps later on the views.

Fix
---

``flow/views_1_1.tcl`` keeps the raw view's pins and clock tree arcs and measures the check and clock-to-output arcs again with the SDC's derates, on-chip variation and no uncertainty, as tables of clock slew (2 to 80 ps) and data slew (2 to 500 ps) or load (1.44 to 92.16 fF). The rx inputs arrive at the rx reference register, the other inputs at the clock pin. Clock-to-output arcs come late and early, as two values of a mode group, divided by the top's derates. Bounded inputs carry their bounded delay. Each input's hold arc adds the time a BUFx4 takes to charge the pin, each late clock-to-output arc 0.4 ps per fF of load. That last figure comes from this comparison: without it the top read up to 7.5 ps better than flat at ``u_blanker3/fft_data[13]`` (21.1 fF) and 2.8 ps at ``stat_data[65]``.

Before and after
----------------

Worst slack in ps over the pins of each group and the four copies, with the most by which a pin reads better and worse on the views than flat:

::

   corner group        dir check   pins   flat    1.0 view  better/worse    1.1 view  better/worse
   SS     control bus  in  setup   208    176.2    249.5   83.1 / 12.0       177.1    0.9 / -18.8
   SS     fft words    out setup   288     41.9     60.6   19.8 / 15.2        38.7   -1.4 / -5.2
   SS     reset        in  setup     8    242.5    336.4   94.0 / -364.0     242.5    0.3 / -362.1
   SS     rx link      in  setup   520    525.7    582.4   56.7 / 49.2       525.9    0.2 / 0.1
   SS     scan         in  setup    16    650.3    660.9  398.3 / 6.6        650.4    0.5 / -0.0
   SS     statistics   in  setup     4    463.7    492.3   30.0 / 21.4       463.7    0.1 / -0.0
   SS     statistics   out setup   328    458.1    474.4   19.4 / 14.6       455.9   -0.2 / -4.0
   SS     control bus  in  hold    208     92.5    110.4   33.7 / -25.3       90.7    0.9 / -24.0
   SS     fft words    out hold    288    115.2    116.2    6.3 / -2.0       114.7   -0.2 / -4.9
   SS     reset        in  hold      4    308.9    324.5   15.6 / -23.0      301.0   -5.7 / -7.9
   SS     rx link      in  hold    520     14.5     39.3   43.1 / 24.4        13.7   -0.2 / -0.9
   SS     statistics   in  hold      4    161.4    192.0   31.2 / 24.3       160.6    0.4 / -1.2
   SS     statistics   out hold    328     79.2     81.3    6.8 / -1.6        78.4    0.8 / -2.4
   TT     control bus  in  setup   208    337.5    392.0   76.0 / 4.7        335.4    1.2 / -14.2
   TT     fft words    out setup   288    144.4    162.5   18.1 / 11.6       143.7    0.5 / -5.1
   TT     reset        in  setup     8    418.9    490.8   71.9 / -263.5     419.5    0.6 / -254.8
   TT     rx link      in  setup   520    673.4    706.8   40.5 / 32.8       673.6    0.2 / 0.1
   TT     scan         in  setup    16    707.7    720.6  304.1 / 6.9        707.7    0.4 / -0.0
   TT     statistics   in  setup     4    610.2    628.3   20.6 / 15.1       610.2    0.0 / -0.1
   TT     statistics   out setup   328    598.5    612.8   46.7 / 11.0       596.2   -0.2 / -3.8
   TT     control bus  in  hold    208     61.5     76.0   27.5 / -23.2       60.8    0.5 / -16.8
   TT     fft words    out hold    288     75.6     75.9    3.8 / -2.6        75.2   -0.4 / -4.4
   TT     reset        in  hold      4    217.5    227.1    9.6 / -22.6      212.6   -3.3 / -4.9
   TT     rx link      in  hold    520     10.3     27.6   33.0 / 16.8         9.7   -0.2 / -0.6
   TT     statistics   in  hold      4     95.8    120.5   26.9 / 21.7        95.0    0.2 / -0.8
   TT     statistics   out hold    328     46.7     46.5    4.5 / -2.8        45.6    0.5 / -2.3
   FF     control bus  in  setup   208    423.1    465.1   62.6 / 3.5        421.1    1.1 / -9.7
   FF     fft words    out setup   288    202.5    218.2   15.7 / 9.4        202.4    0.8 / -4.1
   FF     reset        in  setup     8    519.7    576.6   56.9 / -195.5     520.3    0.6 / -193.2
   FF     rx link      in  setup   520    747.6    783.7   36.2 / 30.0       747.7    0.1 / 0.0
   FF     scan         in  setup    16    745.8    756.6  252.6 / 6.0        745.8    0.3 / -0.0
   FF     statistics   in  setup     4    687.8    701.4   15.3 / 11.7       687.8    0.0 / -0.1
   FF     statistics   out setup   328    663.6    675.7   12.4 / 8.6        662.7   -0.2 / -3.3
   FF     control bus  in  hold    208     40.3     53.1   24.6 / -15.6       39.8    0.3 / -12.9
   FF     fft words    out hold    288     47.4     47.5    2.6 / -2.8        47.1   -0.3 / -5.2
   FF     reset        in  hold      4    165.3    172.7    7.4 / -12.8      161.9   -2.8 / -3.3
   FF     rx link      in  hold    520      7.8     20.5   24.7 / 11.9         7.4   -0.1 / -0.5
   FF     statistics   in  hold      4     58.7     78.8   22.1 / 19.5        58.3    0.2 / -0.5
   FF     statistics   out hold    328     23.8     22.5    2.9 / -2.3        22.1    0.2 / -2.2

Every row of the 1.1 views is within 1.2 ps of flat timing on the optimistic side. The large pessimism of the reset group is ``rx_rst_n``: the top bounds it to the partition pin without clock latency, and flat timing, where the pin is no endpoint, times it against rx_clk with the insertion. The control bus's hold pessimism is the charge margin on the ``ctl_settle`` pins.

Plain constraints
-----------------

Each mode and corner has its own file, because the register nearest the mean changes with the corner: the partition's func SS file timed at FF read core_clk setup 3.2 ps better than the FF file (``RESULT sdc_slacks.compare FAIL``). Against the project's constraints, every worst setup and hold slack by group and every count of constrained endpoints was equal at both levels, in both modes and at SS, TT and FF, to 0.1 fs (``check/sdc_against_project.txt``). A non-plain file fails both the reader (``not a plain SDC line``) and ``make handoff-readme``.

What was not checked
--------------------

The views and plain SDC were read by OpenSTA and OpenROAD only. Shift mode has no views. The comparison ran on the 1.0 databases, not on the ECO's, and the top's sign-off still reads the 1.0 views. The 0.4 ps per fF margin and the BUFx4 charge margin rest on this one top; a top with longer nets at the partition pins can need more.
