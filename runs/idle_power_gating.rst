Clock gates for the bank arbiters (idle power)
===============================================

The RTL is frozen, and this change to it has a measured reason. By the
sign-off command's simulation of release 1.0's layouts (run
``power_bases_1.0``), the idle array draws 14.3% of full-load cell power at
SS, within the 15% limit but within a tenth of it, and the simulation counts
no glitches. The top's own cells drew 5.53 mW of the idle array's 9.55 mW,
more than the eight idle tiles together. In the top's ``idle`` run
(``power/instances.tsv``) the bank arbiters' flops drew 2.41 mW and the
clock tree's buffers 2.09 mW: about a third of the arbiters' 7,848 flops took
every clock edge, while the rest sat behind gates that synthesis had
inferred from their load enables.

The change gives each bank arbiter a core clock gate (specification, Array
top, Clock gating). It was reviewed before any RTL was written, with the
cases and fixes in the design review (G1 to G9).

Trials
------

Three layouts of the top were built from the same placement settings, each
through the clock tree stage or further, in a scratch clone.

.. list-table::
   :header-rows: 1

   * - Trial
     - Behind the core gate
     - Tree (builder's report)
     - Latency with derates at SS
   * - release 1.0
     - no core gate
     - depth 4 to 9, 595 leaf buffers
     - 433.6 to 546.2 ps after the tree, 390.2 to 502.8 ps after the ECO
   * - A
     - every arbiter register but the link stages, with the inferred gates
       below the core gate (639 flops an arbiter)
     - depth 5 to 13, 987 leaf buffers
     - 479.4 to 622.5 ps after the tree, 449.5 to 592.8 ps after routing
   * - E
     - the registers without a gate of their own (346 flops an arbiter); the
       wide load-enabled ones on the free clock
     - depth 4 to 10
     - 431.2 to 569.8 ps after the tree, 399.7 to 515.4 ps after the ECO

In trial A the tree builder, which balances branches behind gates against
the rest of the tree, met the arbiters' two gate levels by making every
branch deeper, and every latency came about 70 ps later. The arbiter's
registers with wide load enables were moved to the free clock in trial E,
where synthesis gates them on those enables as before, and the tree came out
close to release 1.0's. ``make check-clock-top`` on trial E's routed top gave
insertion 515.4 ps at SS (limit 600), global skew 63.2 ps and path skew 93.2
ps setup and 92.3 ps hold (limit 100), in every mode.

Trial E also stopped the ECO stage: a reroute around a router marker in the
last repair round crossed a NAND3x1 stub anew. The ECO now keeps every pin
crossed in an earlier round guarded and allows a third extra round, and on
the same routed database it then ends with no crossing and no marker.

The top's ``idle`` run at SS on trial E's layout gave 2.62 mW of top cells
against 5.53 mW on release 1.0, and ``workload`` 12.32 mW against 11.91 mW.

A fourth trial moved, after the tree, every other gate of the top (the link
receivers' entry gates and the inferred gates) whose registers arrived after
the tiles' latest register one level up the tree. It moved 362 gates by 685
levels in all, the buffers above them took the extra loads, and the tree's
latency went to 386.8 to 778.9 ps with derates. It was dropped.

Run gating_1: the top with gated arbiters
-----------------------------------------

``make tile-backend array_top-backend`` on commit ``8c915b6`` (the change,
with the BIST write-half fix of design review case G2), at four threads for
the tile and six for the top. The tile's final DEF is byte for byte release
1.0's, since neither its RTL nor its flow changed. The top:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0
     - gating_1
   * - Cells, area (flow's count)
     - 49,889, 7,847.2 um2
     - 51,292, 7,969.4 um2
   * - Setup at SS, hold (flow, the tiles by their views)
     - +133.7 ps, +13.0 ps
     - +89.5 ps, +12.6 ps
   * - Flat timing, setup at SS and hold at FF, every mode
     - +44.1 ps, +13.0 ps
     - +44.1 ps, +0.04 ps
   * - Clock insertion at SS, latest
     - 507.4 ps
     - 547.0 ps
   * - Global skew at SS
     - 58.9 ps
     - 83.1 ps
   * - Path skew at SS, setup and hold
     - 95.2 ps, 86.5 ps
     - 118.8 ps, 121.3 ps (fails)
   * - Pin stubs crossed after the ECO
     - 3
     - 0

The ECO's first detailed route reported 6,522 router markers over the whole
die, also in a trial with no stub blocked, while the routed database's own
route had ended with none. The repair took the wires around them up (34,005
nets) and needed seven rounds to end with no crossing and no marker, so the
ECO now allows nine. Why a small reroute makes the router's final check
report the whole die is not found.

``make check-clock-top`` fails path skew at SS in every mode:

::

    check-clock: setup path skew 118.8 ps, launch u_reg_port.u_access.addr[1]$_DFFE_PP_/CLK at 538.1 ps, capture g_side[0].u_code_bank.u_ram/clk at 403.9 ps, CRPR 15.4 ps
    check-clock: hold path skew -121.3 ps, launch u_tile_5/u_tx_n_sn.out_data[0]$_DFFE_PP_/CLK at 405.2 ps, capture g_bank[5].u_arbiter.u_stream.u_write_rx.g_entry[3].value[0]$_DFF_P_/CLK at 541.9 ps, CRPR 15.4 ps
    check-clock: FAIL path skew in array_top func slow: global skew 83.1 ps, path skew 118.8 ps setup and 121.3 ps hold (limit 100), insertion 402.6 to 547.0 ps (limit 600), information 144.4 ps

Code bank 0's clock pin comes early and the link receiver entries of bank 5
late, against trial E's 93.2 and 92.3 ps with the same RTL but for the BIST
fix. The tree that the builder makes around the gated branches varies from
one placement to the next by more than the margin, so the balancing of the
SRAM gates, the arbiters' core gates and the entry gates needs to be done
against the routed tree, not the estimate after the tree. This miss stands
in ``signoff/pending`` (``clock_skew_top``).

Flat timing passes in every mode, and ``check-scan-top`` (31 minutes),
``check-slvt-top``, ``check-pin-match``, ``check-bist`` and ``check-xprop``
pass on this layout. Hold on the west
relay's credit input at FF is met by 0.04 ps, from the port's 0 ps minimum
delay against the mean arrival, since the relay's flops take the clock 55 ps
after that mean.

Power on run gating_1
---------------------

The sign-off command's power check of the top, one run for each bench run
and corner (``--only power``, two jobs each, four side by side, 16 to 19
minutes each), with the tile's runs of ``power_bases_1.0``, whose layout the
tile still has, and ``make check-power`` on both bases:

.. list-table:: Top's own cells by simulation (mW)
   :header-rows: 1

   * - Bench run
     - SS, release 1.0
     - SS, gating_1
     - TT, release 1.0
     - TT, gating_1
   * - ``workload``
     - 11.908
     - 12.082
     - 14.500
     - 14.821
   * - ``dyn_load``
     - 6.607
     - 6.660
     - 7.861
     - 8.014
   * - ``idle``
     - 5.525
     - 2.381
     - 6.494
     - 2.582
   * - ``two_tiles``
     - 6.048
     - 3.691
     - 7.149
     - 4.239

::

    power-ratios: estimate at SS: idle 6.2%, two_tiles 15.5%
    power-ratios: estimate at TT: idle 4.3%, two_tiles 13.6%
    power-ratios: simulation at SS: idle 9.5%, two_tiles 18.8%
    power-ratios: simulation at TT: idle 6.6%, two_tiles 16.9%
    power-ratios: PASS idle cells 9.5% of full load (simulation at SS, limit 15%), two_tiles cells and SRAM 18.8% (simulation at SS, limit 35%)

.. list-table:: Ratios before and after
   :header-rows: 1

   * - Figure (larger basis, SS)
     - release 1.0
     - gating_1
     - Limit
   * - Idle cells / full-load cells
     - 14.3%
     - 9.5%
     - 15%
   * - Two tiles, cells and SRAMs / full load
     - 21.3%
     - 18.8%
     - 35%
   * - R by simulation, tile and top
     - 1.180, 1.110
     - 1.180, 1.112
     - bars 0.50% and 1.61%

The gates take 3.14 mW off the idle top at SS and 3.91 mW at TT, and add
0.17 mW to its ``workload`` (the gates' own clock pins, their enables and the
padding buffers). The idle ratio is now a third below its limit on both
bases at both corners. The top's drop was not run on this layout.

The sign-off command's ``slack``, ``clocks`` and ``electrical`` checks on this layout
(``signoff run signoff/array_top.toml --only slack,clocks,electrical -j
4``), which time every mode at SS, FF and TT with its own extraction and the
tiles by their views, pass::

    PASS  electrical   19 of 19 items passed, 3052 s
    PASS  slack        54 of 54 items passed, 3053 s
    PASS  clocks       24 of 24 items passed, 5044 s
    figures: period_ns=1.25 setup_slack_ns=0.10458 hold_slack_ns=0.009047

Setup slack is +104.6 ps at SS and hold slack +9.0 ps at FF (release 1.0:
+153.7 and +12.3 ps). The command's ``clocks`` check, which looks at the
port registers against the mean arrival, passes; the project's path skew
check does not (above).

Clock balance on the routed wires (layout of run closure_2)
------------------------------------------------------------

On the routed database of run ``gating_1`` the top's sinks (its flops,
latches and SRAM clock pins) arrive at 437.9 to 521.0 ps at SS without
derates, and the tiles' registers at 441.6 to 483.0 ps (flat, by a one-off
timing script that is not part of the repository). The top's registers lay
mostly at 470 to 500 ps. The early end was the SRAMs, padded at the tree
stage against estimated wires that read them about 48 ps later than routed;
the late end was the branches behind the link receivers' entry gates and
other inferred gates of banks 4 and 5 and the register port, which hang on
leaf buffers with 20 to 45 ps more behind the gate. Tiles 1 and 5 take the
clock 12 ps before tiles 0, 3, 4 and 7, and the worst hold pair ran from tile
5's N link transmitter to bank 5's write receiver.

A stage between routing and the ECO (``flow/array_top/balance.tcl``,
specification, Clock tree, routing and hand-off) now balances the top's
branches on the routed wires. Its trials, each from the same routed
database:

.. list-table::
   :header-rows: 1

   * - Trial
     - Moves
     - Top sinks at SS without derates, by round
   * - raise, resize, pad
     - also single registers, window 42 ps wide ending 4 ps after the
       tiles' latest register, one raise onto a net a round
     - 437.9-519.9, 446.8-530.8, ... 445.3-548.4 ps after six rounds
   * - raise, resize, pad
     - branches only, window 46 ps ending 8 ps after the tiles, four
       raises onto a net
     - 437.9-519.9, 446.9-509.5, 447.2-527.6, ... 447.2-538.1 ps
   * - raise only
     - two raises onto a net, one round
     - 437.9-519.9, 446.4-537.5 ps
   * - resize and pad (kept)
     - window 46 ps ending 8 ps after the tiles
     - 437.9-519.9, 447.0-512.1, 446.4-494.8, 446.4-492.3 ps, none outside
   * - resize and pad
     - window 40 ps ending 6 ps after the tiles
     - 437.9-519.9, 448.3-529.2, 450.8-523.1, 451.7-507.7 ps, then no move
       left with 368 sinks outside

A raise takes a branch's clock from the input of the buffer above it. The
nets there are long, with slews of 55 to 80 ps at SS, and every load added
to them made their other branches later: raising bank 5's leaf buffer and two
of its gates made the stream engine's held data of that bank 20 ps later,
and the rounds drifted apart. A resize is tried in the timer on the
extracted wires, size by size, and the kept trial made 67 of them, 9 and 2
in its three rounds, with three BUFx4 pads ahead of SRAM gates.

``make array_top-backend`` at commit ``eba0157`` rebuilt the top from its
placement (the tree, routing and everything before the balance are those of
``gating_1``), and this layout is the one that run ``closure_2`` signs off.
The ECO's detailed route met 3,025 markers in the pass that follows its
incremental iterations, 3,014 of them M1 spacing, and closed them in the
same route, so no repair round followed; 35 stubs were crossed before the
ECO and none after. On ``gating_1`` that pass had ended with 6,522 markers
left and needed seven repair rounds. Why that pass finds M1 spacing over
the whole die after a small reroute is still not known.

.. list-table::
   :header-rows: 1

   * - Figure
     - gating_1
     - closure_2
   * - Cells, area (flow's count)
     - 51,292, 7,969.4 um2
     - 51,876, 8,016.7 um2
   * - Setup at SS, hold (flow, the tiles by their views)
     - +89.5 ps, +12.6 ps
     - +90.9 ps, +13.8 ps
   * - Flat timing, setup at SS and hold at FF, every mode
     - +44.1 ps, +0.04 ps
     - +44.1 ps, +5.6 ps
   * - Clock insertion at SS, latest
     - 547.0 ps
     - 516.9 ps
   * - Global skew at SS, FF
     - 83.1 ps
     - 49.4 ps, 50.5 ps
   * - Path skew at SS, setup and hold
     - 118.8 ps, 121.3 ps (fails)
     - 90.9 ps, 90.9 ps
   * - Path skew at FF, setup and hold
     -
     - 60.3 ps, 65.5 ps

``make check-clock-top`` passes in every mode at SS and FF::

    check-clock: setup path skew 90.9 ps, launch g_bank[1].u_arbiter.u_request_rx.g_entry[1].value[5]$_DFF_P_/CLK at 516.0 ps, capture g_bank[1].u_data_bank.u_ram/clk at 409.7 ps, CRPR 15.4 ps
    check-clock: hold path skew -90.9 ps, launch g_bank[1].u_data_bank.u_ram/clk at 409.7 ps, capture u_reg_port.u_access.side_data[25]$_DFFE_PP_/CLK at 516.0 ps, CRPR 15.4 ps
    check-clock: PASS array_top func slow: global skew 49.4 ps, path skew 90.9 ps setup and 90.9 ps hold (limit 100), insertion 403.6 to 516.9 ps (limit 600), information 113.3 ps

The pairs that bind now run between bank 1's data SRAM, at the window's early
end, and registers at its late end, with 9.1 ps to spare. ``make
flat-timing`` and ``make check-pin-match`` pass as well. The whole sign-off
of this layout is run ``closure_2`` (``runs/closure_2.rst``).

What was not run
----------------

On ``gating_1``: the whole sign-off run of either level, the drop (``ir``)
of the new top, and the hand-off views' regeneration; its clock path skew
missed (above), so that layout is not the release. Those runs are made on
the balanced layout in run ``closure_2``.
