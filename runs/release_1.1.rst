Release 1.1
===========

Run ``release_1.1``: ``make signoff RELEASE=1 SIGNOFF_JOBS=10`` on a clean
checkout of commit ``cc88b98`` (Release 1.1), in an empty build folder, on
2026-12-22, started at 00:56 and finished at 05:00, in four hours and four minutes. It rebuilt both
levels from the RTL to GDS with their ECOs, the top's clock balance and the
views (the tile at four threads, the top at six), ran the sign-off command
on the tile and then on the top with the release bars, the sign-off
command's power and drop runs of every bench run at SS and TT (three at a
time), and the project's checks on the final netlists. With ``RELEASE=1``
the two sign-off steps are exactly::

    signoff run signoff/tile.toml -j 10 --release --out build/signoff/tile
    signoff run signoff/array_top.toml -j 10 --release --out build/signoff/array_top

The release bars allow nothing open, leave the extra benches (the tile
bench's seven runs and the array bench's ``bist_fault`` run) out of coverage
and mutants, and compare the main figures with ``runs/signoff.csv``, written
by run ``closure_2``. Both reports say ``"release": true``.

Commit ``cc88b98`` differs from ``80e2fc6``, the commit of run
``closure_2``, only in documents, records, the tools' list of steps, and the
number of drop runs that ``make signoff`` runs side by side (three, as in
``closure_2``). The release rebuilt the same layouts: the final DEF, netlist
and SPEF of both levels are byte for byte those that run ``closure_2``
signed off.

Two earlier starts
------------------

The release run was started twice before, at commit ``b0d1a0c``, and
stopped by hand; neither gave a verdict of the release:

* 22:15 on 2026-12-21, in a clean clone in a folder where the sign-off
  command finds no locked files: its ``lock`` check was not applicable at
  either level, where release 1.0's had passed. The run was stopped after
  55 minutes (the tile had given SIGNOFF PASS, the top's run had begun) and
  started again in a clone where the locked files are found.
* 23:10 on 2026-12-21, in such a clone: the tile gave SIGNOFF PASS with
  ``lock`` passed (28 passed), but the top's sign-off run was killed by the
  kernel out of memory after 62 minutes, beside four drop runs at a time
  (commit ``b0d1a0c`` had raised them from three). The run was stopped, the
  count set back to three (commit ``cc88b98``), and the release started
  anew in an empty build folder.

Both starts rebuilt layouts byte for byte equal to those of ``closure_2``.

The make summary::

    tile-backend         PASS     3 min
    array_top-backend    PASS    12 min
    signoff-tile         PASS    27 min
    signoff-array_top    PASS   156 min
    drop-runs            PASS   177 min
    check-scan           PASS     1 min
    check-bist           PASS     0 min
    check-xprop          PASS     0 min
    check-slvt           PASS     0 min
    check-clock          PASS     0 min
    check-power          PASS    18 min
    check-pin-match      PASS     0 min
    check-full-load      PASS     0 min
    check-scan-top       PASS    27 min
    check-slvt-top       PASS     0 min
    check-clock-top      PASS     2 min
    flat-timing          PASS     3 min
    xcheck               PASS     0 min

The drop runs (16, three at a time) lie on the path of the top's lane, which
waits for them before its checks. The machine had 47 GB; the run's memory
in use peaked at 40.5 GB (at 03:23, with the top's drop analysis beside
three drop runs). A swap file of 16 GB was added to the machine at 02:55 as
a guard against a second kill; the run never used it.

Both levels give SIGNOFF PASS with the release bars, every project check
passes, and ``signoff/pending`` is empty::

    SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS array_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Sign-off of the tile
--------------------

::

    PASS  lock         3 of 3 items passed
    PASS  size         2 of 2 items passed
            note: the design has 25075 of the 56000 cells planned
    PASS  slack        30 of 30 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 81 windows; --seed draws others
    PASS  gatesim      24 of 24 items passed
    PASS  power        3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD 0.39063 % (at most 0.51), 2.46 mV at clkbuf_leaf_18__02705_ (35.694, 46.44)
            drop/VSS 0.42143 % (at most 0.51), 2.65 mV at clockgate$_11 (35.667, 5.67)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  record       20 of 20 items passed
    SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Setup slack is +61.2 ps at SS and hold slack +12.2 ps at FF, power 5.458 mW
at SS on the workload run, 25,075 cells against 56,000 planned, die 6,697.3
um2. Without the tile bench, the array bench alone reaches 96.7% of the
tile's lines and 95.7% of its branches, and catches 93.3% of the mutants
drawn over all modules and 90.0% of those in control logic. Every figure
equals release 1.0's, since the tile has not changed. The survivors, each a
place for a better test::

    survivor 10 (all): rtl/tile/dyn_arbiter.sv:23: bit 4 of a constant inverted in 'first_allowed <= '1;'
    survivor 23 (all): rtl/tile/tile.sv:193: 'rst | scan_mode' stuck at 0 in 'rst | scan_mode | fpu_busy'
    survivor 96 (control): rtl/tile/dyn_router.sv:110: '!held[o]' inverted, in the logic of u_dyn_router.header_move
    survivor 98 (control): rtl/tile/net_if.sv:509: u_net_if.take_param[0] stuck at 1 in 'take_word && take_state == TAKE_REFILL && take_param[0] == REFILL_RSTORE'

Sign-off of the top
-------------------

::

    PASS  lock         3 of 3 items passed
    PASS  size         2 of 2 items passed
            39796 cells (at most 1.08e+05), buffers and ties aside; 72000 planned
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 274 of the die's 1369 windows; --seed draws others
    PASS  power        4 of 4 items passed
            121.1 mW on the run test=workload, mode func, corner SS
            note: each tile counts with the 5.458 mW of its own run
    PASS  slack        54 of 54 items passed
            0.10568 ns (at least 0), g_side[0].u_refill.active[2]$_SDFFE_PP0P_/QN to g_side[0].u_refill.next_addr[29]$_DFFE_PP_/D
    PASS  ir           2 of 2 items passed
            drop/VDD 1.2743 % (at most 1.62), 8.03 mV at g_bank[4].u_data_bank.u_ram (70.568, 64.272)
            drop/VSS 1.3241 % (at most 1.62), 8.34 mV at g_bank[2].u_data_bank.u_ram (245.96, 299.352)
    PASS  lvs          7 of 7 items passed
    PASS  clocks       24 of 24 items passed
    PASS  macros       15 of 15 items passed
    PASS  routing      6 of 6 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS array_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup slack is +105.7 ps at SS (func and bist) and hold slack +12.8 ps at FF,
with the tiles by their timing views; power 121.1 mW at SS on the workload
run, 109.0 mW of it in the tiles and SRAMs; 39,796 cells of the top's own
(limit 72,000), 8,017.7 um2 of cells; 0 routing violations. The run took 156
minutes. By the array bench alone, coverage is 96.6% of lines and 95.0% of
branches, and the mutants caught are 90.0% over all modules and 85.0% in
control logic. Every main figure equals run ``closure_2``'s, which the record
check compared within its bars (21 of 21). The survivors, each a place for
a better test (the bench is locked for this release, so they stand)::

    survivor 11 (all): rtl/tile/dyn_route_compute.sv:46: u_tile_4.u_dyn_router.g_input[4].u_route.kind[1] stuck at 1 in 'kind == DEST_TILE'
    survivor 22 (all): rtl/top/mbist_collar.sv:78: g_bank[4].u_data_bank.u_collar.ce_q stuck at 0 in 'en_q && ce_q'
    survivor 26 (all): rtl/common/clock_gate.sv:9: g_bank[0].u_arbiter.u_stream.u_write_rx.g_entry[0].u_gate.clk inverted at pin CLK of u_relay_e1_dn.u_inward_rx.g_entry[3].u_gate.u_icg
    survivor 96 (control): rtl/tile/tile.sv:196: '|dn_rx_valid' inverted in 'rst | scan_mode | core_running | dyn_busy | net_if_busy | (|dn_rx_valid)'
    survivor 102 (control): rtl/top/bank_arbiter.sv:782: the case match for 'if (tx_ready && refill_wanted) begin' stuck at 0
    survivor 108 (control): rtl/top/bank_arbiter.sv:560: 'address_pop && message_op == OP_REFILL' stuck at 0

The working run ``closure_2`` listed five at the top and three in the
tile, since a working run lists only the mutants that no bench catches:
survivor 22 is caught by the array bench's ``bist_fault`` run and the
tile's survivor 96 by the tile bench, which the release bars leave out, as
they do from the percentages of both runs. Release 1.0's release run listed
both as well. Survivor 26
inverts the clock of a link receiver's entry gate, which a bench without
cell delays cannot tell from the true edge.

Project checks
--------------

The project's checks ran on the final netlists of both levels, beside the
sign-off runs, each printing one verdict::

    scan-shift: PASS 8 chains of 789,789,789,789,789,789,789,782 flops (6305 stitched), 1834 shift cycles
    scan-shift: PASS 65 chains of 955 to 964 flops (61657 stitched), 2184 shift cycles
    bist-netlist: PASS on build/array_top/final.v, build/tile/final.v: every SRAM passes on good models, and a stuck bit in g_bank[5].u_data_bank fails that SRAM alone
    xprop: PASS 18 control outputs of tile known in all 400 clk cycles after reset
    xprop: PASS 24 control outputs of array_top known in all 400 clk cycles after reset (2 judged only while their qualifier is high)
    slvt-share: PASS 4.38% SLVT (1241 of 28304 cells; LVT 2075, RVT 24988; 75552 fill, tap and macro cells aside), limit 28%
    slvt-share: PASS 4.25% SLVT (11820 of 278332 cells; LVT 18924, RVT 247588; 2593299 fill, tap and macro cells aside), limit 28%
    check-pin-match: PASS 1360 pin pairs meet on one track and layer across 10 channels
    XCHECK PASS

(The top's scan line lists each of the 65 chains' lengths; they run from
955 to 964 flops.)

The clock check, every mode alike (func, shift and bist at the top; func and
shift in the tile)::

    check-clock: PASS tile func slow: global skew 29.1 ps, path skew 54.1 ps setup and 53.1 ps hold (limit 100), insertion 190.4 to 254.7 ps (limit 350), information 64.3 ps
    check-clock: PASS tile func fast: global skew 22.9 ps, path skew 35.0 ps setup and 36.1 ps hold (limit 100), insertion 101.0 to 141.5 ps (limit 350), information 40.4 ps
    check-clock: PASS array_top func slow: global skew 49.4 ps, path skew 90.9 ps setup and 90.9 ps hold (limit 100), insertion 403.6 to 516.9 ps (limit 600), information 113.3 ps
    check-clock: PASS array_top func fast: global skew 50.5 ps, path skew 60.3 ps setup and 65.5 ps hold (limit 100), insertion 219.8 to 304.4 ps (limit 600), information 84.7 ps

Power ratios on both bases and corners, and the full-load ratio R; the
larger of each pair at the worse corner stands (specification, Power and
static drop)::

    power-ratios: estimate at SS: idle 6.2%, two_tiles 15.5%
    power-ratios: estimate at TT: idle 4.3%, two_tiles 13.6%
    power-ratios: simulation at SS: idle 9.5%, two_tiles 18.8%
    power-ratios: simulation at TT: idle 6.7%, two_tiles 16.9%
    power-ratios: PASS idle cells 9.5% of full load (simulation at SS, limit 15%), two_tiles cells and SRAM 18.8% (simulation at SS, limit 35%)
    SS estimate: full-load: PASS tile R 1.146, drop at the workload's power at most 0.6 / 1.146 = 0.52%; top R 1.095, at most 1.8 / 1.095 = 1.64%
    SS simulation: full-load: PASS tile R 1.180, drop at the workload's power at most 0.6 / 1.180 = 0.50%; top R 1.112, at most 1.8 / 1.112 = 1.61%
    TT estimate: full-load: PASS tile R 1.174, drop at the workload's power at most 0.6 / 1.174 = 0.51%; top R 1.110, at most 1.8 / 1.110 = 1.62%
    TT simulation: full-load: PASS tile R 1.191, drop at the workload's power at most 0.6 / 1.191 = 0.50%; top R 1.128, at most 1.8 / 1.128 = 1.59%
    drop-bars: tile: drop 0.421% at the workload's power, bar 0.6 / 1.180 = 0.50% (R estimate 1.146, simulation 1.180; the simulation is larger)
    drop-bars: top: drop 1.324% at the workload's power, bar 1.8 / 1.112 = 1.61% (R estimate 1.095, simulation 1.112; the simulation is larger)
    drop-bars: PASS

Flat timing of the top with its eight tiles, func at SS and FF (shift and
bist pass too)::

    flat-timing: PASS func slow, 8 tiles flat: setup 44.1 ps (TNS 0.0), hold 25.4 ps (TNS 0.0)
    flat-timing: PASS func fast, 8 tiles flat: setup 347.0 ps (TNS 0.0), hold 5.6 ps (TNS 0.0)

The sixteen drop runs' figures (power and drop of each bench run at SS and
TT, both levels) equal those of run ``closure_2`` report for report, so the
tables of Power and static drop stand for this release.

The top's ECO log of this run gives the same repair as ``closure_2``'s: 35
pin stubs crossed by their own net routed again and none left, 0 router
markers left, and 3,025 M1 spacing markers met in the pass after the
incremental iterations and closed in the same route.

Not run, and notes
------------------

* The hand-off views, the pin order document, the edge clock table, the
  layout picture and the power report are not part of ``make signoff``, and
  were not made again from this run's build folder. They were made from
  the layouts of run ``closure_2`` (run record Closure 2, After the run),
  which this run rebuilt byte for byte.
* The DRC decks ran on a sample of windows, 36 of 81 in the tile and 274 of
  1,369 at the top.
* The SRAMs have a typical view and no layout; every figure through them is
  an estimate.
* The power ratios and R rest on two bases, the estimate from RTL activity
  and the simulation of the routed netlists without cell delays, and the
  simulation counts no glitches; neither bounds the other.
* The project's fault list is empty, so the release's fault check had
  nothing to plant (N/A at both levels).
* The top's path skew at SS, 90.9 ps against 100 ps, is the least margin
  among the clock targets.
