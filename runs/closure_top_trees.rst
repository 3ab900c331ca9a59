Closure: the top's partition clock pins in shift mode
=====================================================

In shift mode one clock drives every port, and the partition's own shift analysis starts its ``core_clk`` and ``rx_clk`` pins together. The top's tree stage (``flow/cts_sunny_rib.tcl``) therefore brings each partition's ``rx_clk`` pin to the time of its ``core_clk`` pin and stops if the two stand further apart than a window at SS or FF. Three runs on the second top placement (also in runs/closure_second_pass.rst) stopped on a 15 ps window; the fourth passed it with a window of 20 ps derived from the partition's crossing slack.

What the stage reported
-----------------------

Gap is the ``core_clk`` pin's insertion less the ``rx_clk`` pin's, with placement parasitics, for u_blanker0 to u_blanker3.

.. list-table::
   :header-rows: 1

   * - run (commit)
     - rx pin set at SS
     - gap at SS (ps)
     - gap at FF (ps)
     - outcome
   * - 7 (8105c6a)
     - level with core_clk, no delay cell added
     - 1.6 to 2.6
     - 15.7 to 16.6
     - stopped, window 15 ps
   * - 8 (623e798)
     - 8 ps after core_clk, BUFx4 steps
     - -17.9 (u_blanker0, one BUFx4 added); others as run 7
     - 3.4 (u_blanker0); others as run 7
     - stopped, window 15 ps
   * - 9 (79572c5)
     - 8 ps after core_clk, BUFx2 steps
     - -5.5 to -6.6 (one BUFx2 added)
     - 15.2 to 16.2
     - stopped, window 15 ps
   * - 10 (d16727c)
     - as run 9
     - as run 9
     - as run 9
     - passed, window 20 ps

Cause
-----

The ``core_clk`` path to the partition pins is three SLVT buffers and some 300 um of wire from the port at the middle of the north edge, and the ``rx_clk`` path is a port buffer and delay cells next to the pin. Wire delay hardly changes between corners and cell delay falls by about 40% from SS to FF, so the gap moves by about 22 ps from SS to FF (run 7). One BUFx4 moved u_blanker0 by 20.5 ps at SS and 13.2 ps at FF (run 8), which overshoots at SS; one BUFx2 ahead of the port buffer added 8.1 ps at SS but only 0.4 ps at FF (run 9), since at SS its slow edge also slows the port buffer behind it. No step of delay cells puts both corners within 15 ps.

Window from the partition's crossings
-------------------------------------

The window guards the partition's paths between its two domains in shift mode. Their hold slack in the partition's own shift analysis, from its fourth pass with sign-off's parasitics at each corner (OpenSTA, ``report_checks -path_delay min`` from the registers that func mode clocks by ``rx_clk`` to those clocked by ``core_clk`` and back):

.. list-table::
   :header-rows: 1

   * - corner
     - rx_clk flops into core_clk flops (ps)
     - core_clk flops into rx_clk flops (ps)
   * - SS
     - 107.5 (``u_write_gray_sync.meta[2]``)
     - 102.0 (``u_demand_sync.meta``)
   * - TT
     - 62.0 (``u_write_gray_sync.meta[2]``)
     - 70.9 (``u_demand_sync.meta``)
   * - FF
     - 30.9 (``u_write_gray_sync.meta[2]``)
     - 52.2 (``u_demand_sync.meta``)

The same report lists the register files' ``waddr_in`` at 12.2 ps at FF. Those pins are checked against the write clock ``wclk``, which is on ``rx_clk``, so they are not crossings and the gap does not move them.

A ``core_clk`` pin 16.2 ps later than the ``rx_clk`` pin at FF leaves the worst crossing 14.7 ps, and a ``rx_clk`` pin 6.6 ps later at SS leaves 95.4 ps the other way. The window is 20 ps, which keeps at least 10.9 ps for the 4 to 6 ps by which a path inside a block times worse flat than alone. The settings' 15 ps stands as the aim, and the stage takes the larger of the two. Flat timing in shift mode judges the crossings themselves at each corner.

What was not done
-----------------

The gap was not centred between the corners (about -11 ps at SS and +11 ps at FF would need a delay element that scales like wire). The crossing slacks above come from a session of our own on the partition's routed netlist, not from sign-off's report.
