BIST hold: the top laid out again and signed off
================================================

Run ``bist_hold``: ``make signoff SIGNOFF_JOBS=10`` in the working checkout
at commit ``e85310e``, started at 22:54 on 2026-12-22 and finished at
00:57 on 2026-12-23, in two hours and three minutes. It is a working run with ``--record``, which wrote the main figures
of both levels to ``runs/signoff.csv``. The machine was new, with an empty
build folder, so both levels were first built from the RTL by ``make
tile-backend`` (four threads) and ``make array_top-backend`` (six threads);
the run's own back-end steps then found every stage up to date.

The change
----------

The array bench's locked copy gained a case in its ``bist`` run: a DMA block
on ``w0_dn`` sends a ``STORE`` to data bank 5, word 20, while BIST runs, and
reads both words after the run. On the RTL of release 1.1 the run failed::

    ERROR register port: read 0a14 gave 00000000 rp_err 0, expected 5a5ac3c3
    run bist: 1 errors, 18 register port accesses, cycle 3739
    BENCH FAIL

The arbiters, refill engines and register port gave way to BIST on the
synchronized ``bist_mode`` and used the SRAMs again in the first cycle in
which it was low, while each collar hands its macro back two cycles later
(the sequencer's ``bist_en``, then the collar's ``en_q``). The waiting
store's read half read nothing and its write half was dropped, although the
store was acknowledged. Commit ``e85310e`` has the sequencer drive
``bist_hold`` (the synchronized ``bist_mode``, ``bist_en`` and a copy of the
collars' ``en_q``), on which every unit now waits (specification, SRAM
wrappers and BIST). All thirteen array bench runs pass, and the BIST unit
bench checks in every cycle that no collar drives its SRAM while
``bist_hold`` is low. With ``bist_hold`` tied to the synchronized
``bist_mode`` it fails, in both ways::

    ERROR cycle 2589: collars 1111111111 drive their SRAMs while bist_hold is low
    ERROR functional read of row 11 gave 0000000000000000, expected 1111222233334444
    ERROR functional read of row 4 gave ffffffffffffffff, expected 6666777788889999

The tile's RTL is unchanged, and its rebuilt final DEF has the checksum that
run ``release_1.0`` gives (``2183fdc2...``), so the tile is the layout of
releases 1.0 and 1.1.

Four builds of the top
----------------------

The top was synthesized again from the new RTL (39,534 cells by the
synthesis count, 11,218 registers) and built to GDS four times, each from
the same routed database, with the clock balance stage changed between
them.

.. list-table::
   :header-rows: 1

   * - Build
     - Balance stage
     - Rounds (top sinks at SS without derates)
     - Result
   * - 1
     - as in release 1.1: window ends 8 ps after the tiles' latest register
     - 414.3-487.8, 447.3-501.7, then 367.9-487.9 (tiles' registers read
       29 ps early), 441.4-646.4, 444.1-538.2, 447.1-528.1 ps, 669 outside
     - not judged
   * - 2
     - each round's route ends clean: the nets around a few markers are
       routed again, up to four times, and a marker that remains ends the
       rounds
     - 414.3-487.8, 447.3-501.7, 447.3-491.9 ps, none outside
     - ``check-clock-top`` FAIL: path skew at SS 100.7 ps setup and
       103.9 ps hold
   * - 3
     - and the window ends at the tiles' latest register
     - 414.3-487.8, 438.3-486.6, 438.3-485.2, 437.2-482.6 ps
     - ECO stopped: 116 pin stubs crossed by their own net
   * - 4
     - and many markers (over 50) are routed again as they are
     - 414.3-487.8, 438.3-486.6, 438.3-485.2, 437.1-482.9 ps, none outside
     - kept

In build 1 the detailed route of round 2 left seven opens. Round 3 read the
extraction of those open nets, so the tiles' registers came 29 ps early and
the pads and resizes it planned put bank 4's SRAM clock at 646 ps. In build
2 the rounds closed, but the window's end, 8 ps after the tiles, left the
stream registers of banks 3 and 6 at 492 ps::

    check-clock: setup path skew 100.7 ps, launch g_bank[6].u_arbiter.u_stream.u_read_tx.out_valid$_SDFF_PP0_/CLK at 513.8 ps, capture u_tile_6/u_rx_n_sn.u_fifo.entry[10]$_DFFE_PP_/CLK at 391.2 ps, CRPR 22.0 ps
    check-clock: hold path skew -103.9 ps, launch u_tile_3/u_tx_n_sn.out_data[11]$_DFFE_PP_/CLK at 397.5 ps, capture g_bank[3].u_arbiter.u_stream.u_write_rx.g_entry[2].value[11]$_DFF_P_/CLK at 516.5 ps, CRPR 15.1 ps

In build 3 the repair after round 3 met the router's pass over the whole
die that finds M1 spacing after a small reroute (1,498 markers), and taking
up the nets around those rerouted 12,651 nets, whose new routes crossed
116 pin stubs of their own. Build 4 routes many markers again as they are,
and that second route closed them. Its ECO routed 34 crossed stubs again and
left none, with no router marker.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own count)
     - release 1.1
     - bist_hold
   * - Cells, area after the ECO
     - 51,876, 8,016.7 um2
     - 50,387, 7,896.5 um2
   * - Setup at SS, hold at FF, after the ECO (the tiles by their views)
     - +90.9 ps, +13.8 ps
     - +114.7 ps, +10.1 ps
   * - Top sinks after the balance, SS without derates
     - 446.4-492.3 ps
     - 437.1-482.9 ps

The make summary::

    tile-backend         PASS     0 min
    array_top-backend    PASS     0 min
    signoff-tile         PASS    12 min
    drop-runs            PASS    91 min
    check-scan           PASS     1 min
    check-bist           PASS     0 min
    check-xprop          PASS     0 min
    check-slvt           PASS     0 min
    check-clock          PASS     0 min
    signoff-array_top    PASS    83 min
    check-power          PASS     9 min
    check-pin-match      PASS     0 min
    check-full-load      PASS     0 min
    check-scan-top       PASS    12 min
    check-slvt-top       PASS     0 min
    check-clock-top      PASS     1 min
    flat-timing          PASS     1 min
    xcheck               PASS     0 min

This machine ran the sign-off of the top in 83 minutes and the drop runs in
91, against 156 and 177 in run ``release_1.1``. Both levels give SIGNOFF
PASS, every project check passes, and ``signoff/pending`` is empty::

    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS array_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off of the tile
--------------------

The tile's figures equal release 1.1's: setup +61.2 ps at SS, hold
+12.2 ps at FF, drop 0.391% (VDD) and 0.421% (VSS) at the workload's power,
5.458 mW, coverage 96.7% of lines and 95.7% of branches and mutants 93.3%
and 90.0% by the array bench alone. As a working run it lists the three
survivors that no bench catches (10, 23 and 98 of run ``release_1.1``).

Sign-off of the top
-------------------

::

    PASS  size         2 of 2 items passed
            39449 cells (at most 1.08e+05), buffers and ties aside; 72000 planned
    PASS  coverage     3 of 3 items passed
            lines: 96.6% by the design's own bench alone, which is what binds at a release
            branches: 95.0% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed
            all: 90.0% by the design's own bench alone, which is what binds at a release
            control: 85.0% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed
            the deck ran on 274 of the die's 1369 windows; --seed draws others
    PASS  power        4 of 4 items passed
            121.1 mW on the run test=workload, mode func, corner SS
    PASS  ir           2 of 2 items passed
            drop/VDD 1.3378 % (at most 1.62), 8.43 mV at clkbuf_0_g_bank_4__u_data_bank__0013_ (60.588, 84.51)
            drop/VSS 1.3295 % (at most 1.62), 8.38 mV at g_bank[2].u_data_bank.u_ram (245.96, 299.352)
    PASS  slack        54 of 54 items passed
            setup/func/SS 0.12619 ns (at least 0), g_bank[1].u_arbiter.u_stream.held_written$_SDFFE_PP0P_/QN to g_bank[1].u_arbiter.u_stream.fill[9]$_SDFF_PP0_/D
            hold/func/FF 0.007853 ns (at least 0), g_bank[4].u_arbiter.send_word[8]$_DFFE_PP_/QN to g_bank[4].u_data_bank.u_ram/addr_in[7]
    PASS  routing      6 of 6 items passed
    SIGNOFF PASS array_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The other checks (lock, structure, design, bench, equiv, rtl, gatesim,
placement, grid, lvs, crossings, macros, parasitics, electrical, corners,
constrained, clocks, exceptions, sdc, levels, goals) pass as well. The
mutants that no bench catches are those of release 1.1 but survivor 22,
which the array bench's ``bist_fault`` run catches and a working run does
not list: 11, 26, 96, 102 and 108.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command)
     - release_1.1
     - bist_hold
   * - Setup at SS, hold at FF
     - +105.7 ps, +12.8 ps
     - +126.2 ps, +7.9 ps
   * - Cells of the top's own (size check), cell area
     - 39,796, 8,017.7 um2
     - 39,449, 7,897.5 um2
   * - Power, workload at SS
     - 121.1 mW
     - 121.1 mW
   * - Drop at the workload's power, VDD and VSS
     - 1.274%, 1.324%
     - 1.338%, 1.330%
   * - Wire length
     - 528,305 um
     - 521,036 um

Project checks
--------------

::

    scan-shift: PASS 8 chains of 789,789,789,789,789,789,789,782 flops (6305 stitched), 1834 shift cycles
    scan-shift: PASS 65 chains of 955 to 964 flops (61658 stitched), 2184 shift cycles
    bist-netlist: PASS on build/array_top/final.v, build/tile/final.v: every SRAM passes on good models, and a stuck bit in g_bank[5].u_data_bank fails that SRAM alone
    xprop: PASS 18 control outputs of tile known in all 400 clk cycles after reset
    xprop: PASS 24 control outputs of array_top known in all 400 clk cycles after reset (2 judged only while their qualifier is high)
    slvt-share: PASS 4.38% SLVT (1241 of 28304 cells; LVT 2075, RVT 24988; 75552 fill, tap and macro cells aside), limit 28%
    slvt-share: PASS 4.58% SLVT (12692 of 276843 cells; LVT 18750, RVT 245401; 2597017 fill, tap and macro cells aside), limit 28%
    check-pin-match: PASS 1360 pin pairs meet on one track and layer across 10 channels
    XCHECK PASS

(The top's scan line lists each chain's length; the text above gives their
range.) The top's clock, every mode alike::

    check-clock: PASS array_top func slow: global skew 55.7 ps, path skew 88.4 ps setup and 96.1 ps hold (limit 100), insertion 389.2 to 507.1 ps (limit 600), information 117.8 ps
    check-clock: PASS array_top func fast: global skew 43.3 ps, path skew 58.2 ps setup and 58.3 ps hold (limit 100), insertion 213.1 to 288.5 ps (limit 600), information 75.4 ps

The tile's clock figures equal release 1.1's. Power ratios and R::

    power-ratios: estimate at SS: idle 6.2%, two_tiles 15.4%
    power-ratios: estimate at TT: idle 4.3%, two_tiles 13.5%
    power-ratios: simulation at SS: idle 9.7%, two_tiles 19.0%
    power-ratios: simulation at TT: idle 6.7%, two_tiles 17.0%
    SS simulation: full-load: PASS tile R 1.180, drop at the workload's power at most 0.6 / 1.180 = 0.50%; top R 1.108, at most 1.8 / 1.108 = 1.62%
    TT simulation: full-load: PASS tile R 1.191, drop at the workload's power at most 0.6 / 1.191 = 0.50%; top R 1.124, at most 1.8 / 1.124 = 1.60%
    drop-bars: top: drop 1.338% at the workload's power, bar 1.8 / 1.108 = 1.62% (R estimate 1.094, simulation 1.108; the simulation is larger)
    drop-bars: PASS

Flat timing of the top with its eight tiles (shift and bist alike)::

    flat-timing: PASS func slow, 8 tiles flat: setup 44.1 ps (TNS 0.0), hold 28.2 ps (TNS 0.0)
    flat-timing: PASS func fast, 8 tiles flat: setup 376.3 ps (TNS 0.0), hold 10.1 ps (TNS 0.0)

After the run
-------------

From the same build folder, outside ``make signoff``: ``make power-tables``
wrote the tables and drop map of Power and static drop, the layout picture
was drawn with the command of ``make pictures``, the edge clock table of the
integration notes was taken from the command of ``make edge-clock``, and
the pin order written from the routed tile and top equals the committed
document. ``make handoff`` and ``make handoff-check`` then passed on these
layouts (16 files of the tile and 19 of the top, 15 SDCs read alone, the
LEF and Liberty pins as the pin order gives them).

A clean clone of commit ``44ade20`` (the design of ``e85310e``), built in an
empty build folder by ``make tile-backend`` at four threads and ``make
array_top-backend`` at six, gave final DEF, netlist and SPEF of both levels
byte for byte those that this run signed off, so the four builds above
leave no trace in the result::

    2183fdc2285c75c2723ffff0bc88479bdab1638042a4d27bfa381168adce486a  build/tile/final.def
    5efd09102a7d022f60a236899a2d13ea029f6c62599a7fea03d3850d21ad1f49  build/array_top/final.def
    0723d10e3337102fb1fb6559467ea62365ab97fbf0d33e570db2f85e209b6fbb  build/array_top/final.v
    dcea55863aef2d2fe3cabf187e050b37471c46ab01dc9caafd73c216ab72178f  build/array_top/final.spef

Not run, and notes
------------------

* No release run has been made of commit ``e85310e``: the sign-off rests
  on the working bars, which count the extra benches in coverage and
  mutants and compare no figure with ``runs/signoff.csv``.
* The first three builds of the top were not signed off; build 1 was not
  judged by the project's clock check.
* The DRC decks ran on a sample of windows, 36 of 81 in the tile and 274 of
  1,369 at the top.
* The SRAMs have a typical view and no layout; every figure through them is
  an estimate.
* The top's hold path skew at SS, 96.1 ps against 100 ps, is the least
  margin among the clock targets, and the top's hold slack at FF (+7.9 ps,
  into bank 4's SRAM address) is 4.9 ps less than release 1.1's.
* The ECO's route met the whole-die M1 spacing pass again (3,342 markers)
  and closed it in the same route.
