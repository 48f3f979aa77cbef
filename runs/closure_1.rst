Closure: whole sign-off of both levels
======================================

Run ``closure_1``: ``make signoff SIGNOFF_JOBS=10`` on a clean checkout of
commit ``cb239b2``, started at 20:04 and finished at 23:44. It rebuilt
both levels from the RTL to GDS with their ECOs and views (the tile at four
threads, the top at six), ran the sign-off command on the tile and then on
the top with ``--record``, and the project's checks on the final netlists
beside it. This commit holds the limits set at RTL freeze (drop limits of
0.51% and 1.62% at the workload's power, the tile's outline as a goal, the
top's cell limit at 72,000), the clock check with global and path skew, the
power checks at SS and TT on the final netlists, the drop signed off at SS,
the top's SRAM clock balance and the pin match check.

The make summary::

    tile-backend         PASS     3 min
    array_top-backend    PASS    11 min
    check-scan           PASS     1 min
    check-bist           PASS     0 min
    check-xprop          PASS     0 min
    check-slvt           PASS     0 min
    check-clock          PASS     0 min
    check-power          PASS     8 min
    check-pin-match      PASS     0 min
    check-full-load      PASS     7 min
    signoff-tile         PASS    29 min
    check-scan-top       PASS    35 min
    check-slvt-top       PASS     0 min
    check-clock-top      PASS     3 min
    flat-timing          PASS     3 min
    xcheck               PASS     0 min

A first run of commit ``527ae20``, which still padded the lockup latches,
was stopped after its project checks: ``check-clock-top`` failed path skew
at SS (108.6 ps), and the lockups were taken out of the balance
(``runs/array_top_clock_balance.rst``). Its tile sign-off had passed.

Both levels give SIGNOFF PASS, every project check passes, and
``signoff/pending`` is empty::

    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS array_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off of the tile
--------------------

::

    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        3 of 3 items passed
            total 5.458 mW on the run test=workload, mode func, corner SS
    PASS  ir           2 of 2 items passed
            drop/VDD 0.39063 % (at most 0.51), 2.46 mV at clkbuf_leaf_18__02705_ (35.694, 46.44)
            drop/VSS 0.42143 % (at most 0.51), 2.65 mV at clockgate$_11 (35.667, 5.67)
    PASS  goals        1 of 1 items passed
            die_area_um2 6697.3 (at most 6700)
    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup slack is +61.2 ps at SS and hold slack +12.2 ps at FF, coverage 97.6%
of lines and 96.9% of branches, mutants 93.3% caught, 25,075 cells against
56,000 planned.

Sign-off of the top
-------------------

::

    PASS  slack        54 of 54 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 274 of the die's 1369 windows; --seed draws others
    PASS  lvs          7 of 7 items passed
    PASS  routing      0 of 53724 signal nets open, 0 violations, 0 shorts
    PASS  gatesim      24 of 24 items passed
    PASS  power        120.9 mW on the run test=workload, mode func, corner SS
    PASS  ir
            drop/VDD 1.2708 % (at most 1.62), 8.01 mV at g_bank[4].u_data_bank.u_ram (70.568, 64.272)
            drop/VSS 1.3267 % (at most 1.62), 8.36 mV at g_bank[2].u_data_bank.u_ram (245.96, 299.352)
    PASS  size         39395 cells (at most 1.08e+05), buffers and ties aside; 72000 planned
    PASS  levels       tile: build/signoff/tile/report.json says PASS
    PASS  goals        hop latency 4, link words 1000 a kcycle, refill overhead 8
    SIGNOFF PASS array_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup slack is +153.7 ps at SS and hold slack +12.3 ps at FF (func and bist;
shift +567.6 ps and +12.3 ps), with the tiles by their timing views;
coverage 96.8% of lines and 95.2% of branches, mutants 93.3% caught. The
run took 185 minutes, most of it in the routing check.

Project checks
--------------

The project's checks ran on the final netlists of both levels, beside the
top's sign-off run, each printing one verdict::

    scan-shift: PASS 8 chains of 789,789,789,789,789,789,789,782 flops (6305 stitched), 1834 shift cycles
    scan-shift: PASS 65 chains (61657 stitched), 2184 shift cycles                  [the top with its tiles]
    bist-netlist: PASS on build/array_top/final.v, build/tile/final.v: every SRAM passes on good models, and a stuck bit in g_bank[5].u_data_bank fails that SRAM alone
    xprop: PASS 18 control outputs of tile known in all 400 clk cycles after reset
    xprop: PASS 24 control outputs of array_top known in all 400 clk cycles after reset (2 judged only while their qualifier is high)
    slvt-share: PASS 4.38% SLVT (1241 of 28304 cells; LVT 2075, RVT 24988; 75552 fill, tap and macro cells aside), limit 28%
    slvt-share: PASS 4.60% SLVT (12706 of 276345 cells; LVT 19247, RVT 244392; 2598999 fill, tap and macro cells aside), limit 28%
    power-ratios: PASS idle cells 10.1% of full load at SS (limit 15%), two_tiles cells and SRAM 18.7% at SS (limit 35%); estimate
    check-pin-match: PASS 1360 pin pairs meet on one track and layer across 10 channels
    XCHECK PASS

The clock check, every mode alike (func, shift and bist at the top; func and
shift in the tile)::

    check-clock: PASS tile func slow: global skew 29.1 ps, path skew 54.1 ps setup and 53.1 ps hold (limit 100), insertion 190.4 to 254.7 ps (limit 350), information 64.3 ps
    check-clock: PASS tile func fast: global skew 22.9 ps, path skew 35.0 ps setup and 36.1 ps hold (limit 100), insertion 101.0 to 141.5 ps (limit 350), information 40.4 ps
    check-clock: PASS array_top func slow: global skew 58.9 ps, path skew 95.2 ps setup and 86.5 ps hold (limit 100), insertion 390.2 to 507.4 ps (limit 600), information 117.1 ps
    check-clock: PASS array_top func fast: global skew 41.5 ps, path skew 59.7 ps setup and 46.4 ps hold (limit 100), insertion 213.3 to 286.6 ps (limit 600), information 73.3 ps

The information figure is the former measure of skew, the latest late
arrival less the earliest early one over every sink with the derates, which
counts the top's tree ahead of the tile pins as slow and fast at once
(design review, case C1).

Power ratios at both corners, and the full-load ratio R::

    power-ratios: SS: idle cells 10.1%, two_tiles cells and SRAM 18.7% of full load from workload
    power-ratios: TT: idle cells 7.9%, two_tiles cells and SRAM 16.8% of full load from workload
    SS: full-load: PASS tile R 1.146, drop at the workload's power at most 0.6 / 1.146 = 0.52%; top R 1.096, at most 1.8 / 1.096 = 1.64%
    TT: full-load: PASS tile R 1.174, drop at the workload's power at most 0.6 / 1.174 = 0.51%; top R 1.111, at most 1.8 / 1.111 = 1.62%

R at SS is below the figures behind the limits (1.174 and 1.110), so the
limits of 0.51% and 1.62% hold at the corner where the drop is signed off.
At TT the top's R is 1.111, whose bar (1.620%) equals the locked 1.62% to
the rounding.

Flat timing of the top with its eight tiles, each mode at SS and FF::

    flat-timing: PASS func slow, 8 tiles flat: setup 44.1 ps (TNS 0.0), hold 33.0 ps (TNS 0.0), 0 unconstrained endpoints
    flat-timing: PASS func fast, 8 tiles flat: setup 379.8 ps (TNS 0.0), hold 13.0 ps (TNS 0.0), 0 unconstrained endpoints
    flat-timing: PASS shift slow, 8 tiles flat: setup 550.7 ps (TNS 0.0), hold 33.0 ps (TNS 0.0), 0 unconstrained endpoints
    flat-timing: PASS shift fast, 8 tiles flat: setup 849.1 ps (TNS 0.0), hold 13.0 ps (TNS 0.0), 0 unconstrained endpoints
    flat-timing: PASS bist slow, 8 tiles flat: setup 44.1 ps (TNS 0.0), hold 33.0 ps (TNS 0.0), 0 unconstrained endpoints
    flat-timing: PASS bist fast, 8 tiles flat: setup 379.8 ps (TNS 0.0), hold 13.0 ps (TNS 0.0), 0 unconstrained endpoints

Not run, and notes
------------------

The hand-off views, the pin order document and the power report's drop runs
are not part of ``make signoff`` and were not made from this layout; the pin
order and the power report name run ``release_2``, whose tile is the same and
whose top differs in the clock tree's SRAM branches. The power ratios are
estimates from RTL activity on the final netlists (the SRAMs at the
specification's figures), and about twice the sign-off command's power for
the FPU, as the power report says.
