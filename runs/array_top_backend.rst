Array top back end: first routes
================================

The top was taken from placement to GDS on the routed tile's abstract and
timing views, first in a copy of the build folder and then through
``make array_top-backend`` (six threads, 10.5 minutes from placement to GDS).
The top holds 11,153 flops of its own, stitched into 65 chains with the 64
tile chains of 789 flops.

Crosstalk buffering at global routing
-------------------------------------

The first global route failed::

    [INFO RSZ-9972] Found 17050 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 26778 buffers in 22815 nets.
    [ERROR GRT-0232] Routing congestion too high.

The layout tool's repair buffers every net that enters or crosses a hardened
block to an edge rate that it derives from crosstalk. No sign-off limit asks
for that, and the buffers filled the strips. With that repair switched off in
the tool layer, the same placement routed globally with no edge short of
tracks, and placement itself dropped from 53,300 to 46,879 cells.

SRAM pins
---------

The next detailed route stopped before routing::

    [ERROR DRT-0073] No access point for g_side[0].u_code_bank.u_ram/rd_out[0] (fakeram_256x128).
    1646 pins have none ... pins of blocks lie on no track of their layer

The SRAMs are turned by 90 and 270 degrees, and place_macro snaps no pin onto
the tracks of a turned macro. Every pin sat half a pitch off its M5 track in
x, and the N row also off its M4 track in y. The floorplan now moves each SRAM
by under a pitch so that its clock pin, and with it every other pin, lies on
both tracks.

The route then ran to its end, with about 4,100 violations along the pin
edges of the ten SRAMs::

    Short | net:_09987_ inst:g_bank[4].u_data_bank.u_ram | 35.461 17.808 35.545 17.832 M4
    Metal Spacing | net:_09987_ net:VSS | 35.424 17.784 35.461 17.808 M4

A turned pin can only be reached by a via from M5, and the via's M4 shape is
0.046 um long along the edge, against a pin of 0.024 um. It overlaps the M4
obstruction that covers the whole macro, and comes within 0.024 um of the
ends of the macro's M4 supply stripes. The router has no other via between M4
and M5. These violations stay until the SRAMs are placed unturned, so that
the router enters each pin along M4 from outside the macro, which needs a new
floorplan for the 16.7 x 84 um code banks.

Clock tree
----------

The tree builder balances the tile pins against the top's flops with the
clock tree delay in the tile's timing view, so the tile pins come about 250
ps ahead of the top's flops. A limit of 60 um between the tree's buffers
made the tree 16 to 23 levels deep and 200 ps later (798 to 978 ps at SS),
and was dropped. Global routes read the tree 90 to 160 ps later than the
placement estimate, but the extracted routes came back to the estimate.

Results
-------

.. list-table:: ``make array_top-backend``, SS setup and hold over SS and FF, with derates
   :header-rows: 1

   * - Stage
     - Setup WNS (TNS), ps
     - Hold, ps
     - ``clk`` latency and skew, ps
     - Cells
   * - placement
     - 0 (0), ideal clocks
     -
     -
     - 46,685
   * - clock tree and repair
     - 16.6 (0)
     - 15.0
     - 493 to 617, skew 124 (FF 78)
     - 51,693
   * - global routes
     - -561.4 (-36,192)
     - -20.8
     - 583 to 780, skew 198
     - 51,693
   * - after repair on global routes
     - -446.0 (-8,021)
     - 11.1
     -
     - 55,905
   * - detailed routes, extracted
     - -82.5 (-260.8)
     - 11.5
     - 494 to 620, skew 126
     - 55,905
   * - ECO (59 nets routed again)
     - 10.5 (0)
     - 11.6
     - 495 to 621, skew 126 (FF 74)
     - 55,912

The worst paths on global routes all end in the register port's read data
(``u_reg_port.u_access.result_data``), which gathers a word from any of the
ten banks in one cycle, and its crossings. On extracted routes they lose
about 370 ps of that, and the ECO closes the rest.

The router left 4,219 violations, the finishing check 5,446 markers (that
check also marks its own tile edges). Latency counts the tiles' registers
through their timing view, so it is an estimate until flat timing.

Sign-off
--------

``signoff run signoff/array_top.toml --only slack,clocks,electrical,placement,grid,routing``
on this layout (47 minutes on a shared machine)::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    FAIL  electrical   10 of 19 items passed
    FAIL  slack        52 of 54 items passed
            fail setup/func/SS: -0.002175 ns ... 1 of 25853 endpoints miss
    FAIL  routing      4 of 41 items passed
    PASS  clocks       24 of 24 items passed
    figures: clock_latency_ns=0.574 clock_skew_ns=0.061 port_skew_ns=0.027 clock_slew_ps=28.1
             router_violations=7187 wire_length_um=795178 setup_slack_ns=-0.002175 hold_slack_ns=0.011535

Sign-off's mean clock arrival at the top's registers is 574 ps at SS, with
61 ps of skew, and every port register lies within 27 ps of the mean. Hold
holds by 11.5 ps at FF and 26 ps at SS. Setup misses by 2.2 ps at one end, a
bank's stream counter into the register port's read data, which the flow's
own extraction had at +10.5 ps. Of the 7,187 routing markers, 3,895 lie along
the SRAM pin edges, and most of the rest in the strips beside them and in the
channel. The slew misses are one net that the router shorted to another
(0.784 ns), one register port read net (0.606 ns) and the scan enable tree,
which routing took to 0.359 ns.

The first whole run followed (without ``--only``, 74 minutes) and ended in
``SIGNOFF FAIL``, with 18 checks passed::

    SIGNOFF FAIL array_top (not signed off): 18 passed; failed: gatesim, equiv, rtl, crossings,
    routing, ir, drc, lvs, slack, electrical, levels, record

.. list-table:: First whole sign-off run of the top
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, placement, structure, design, bench, coverage, mutants, grid, macros, parasitics,
       corners, power, clocks, sdc, constrained, exceptions, goals
     - pass (the 64 lockup latches as listed)
   * - crossings
     - 87 register port crossings have no ``[[crossing]]`` entry
   * - gatesim
     - every run failed from random starts on the synthesized netlist as well,
       on an edge link credit, before the bench's edge link models waited for
       their reset
   * - electrical, slack, routing
     - as above
   * - equiv, rtl
     - the 64 tile scan inputs differ from the synthesized netlist and the RTL,
       which tie them low. ``[[inserted]]`` now holds the top's scan inputs
       low as well. rtl left 88 registers undecided beside them
   * - lvs
     - 214 shorts, from the router's
   * - ir
     - VDD 5.45%, VSS 3.60% against 1.8%, with each net fed over the grid's
       seven M9 pin shapes and no bump sites given
   * - drc
     - 10 rules on 171 of 851 windows, spacing on M4 to M7 and V4 to V6
       where the router's violations stand
   * - levels, record
     - no whole tile run on this tile GDS, and no recorded top run yet

Every miss stands in ``signoff/pending``.
