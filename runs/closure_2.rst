Closure 2: whole sign-off of the gated and balanced top
========================================================

Run ``closure_2``: ``make signoff SIGNOFF_JOBS=10`` in the working checkout
at commit ``80e2fc6``, started at 17:07 and finished at 20:47 on
2026-12-21. It is a working run with ``--record``, which wrote the main
figures of both levels to ``runs/signoff.csv`` for the release run to be
compared with. Unlike ``closure_1`` it was not made on a clean checkout: the
build folder already held both levels' layouts, so its two back-end steps
found every stage up to date and took no time. Those layouts are:

* the tile of release 1.0, whose RTL and flow have not changed since (its
  final DEF is byte for byte that of run ``closure_1``);
* the top built by ``make array_top-backend`` at commit ``eba0157`` from the
  placement of run ``gating_1``, with the clock balance stage between
  routing and the ECO (run record Clock gates for the bank arbiters, Clock
  balance on the routed wires). Commit ``80e2fc6`` differs from ``eba0157``
  only in records, the power report's script and make target, and
  ``signoff/pending``.

During the run, commits changed only documents and records. The release run
on a clean checkout has not been made yet.

The make summary::

    tile-backend         PASS     0 min
    array_top-backend    PASS     0 min
    signoff-tile         PASS    29 min
    signoff-array_top    PASS   151 min
    drop-runs            PASS   180 min
    check-scan           PASS     1 min
    check-bist           PASS     0 min
    check-xprop          PASS     0 min
    check-slvt           PASS     0 min
    check-clock          PASS     0 min
    check-power          PASS    10 min
    check-pin-match      PASS     0 min
    check-full-load      PASS     0 min
    check-scan-top       PASS    22 min
    check-slvt-top       PASS     0 min
    check-clock-top      PASS     2 min
    flat-timing          PASS     2 min
    xcheck               PASS     0 min

The drop runs (16, three at a time) now lie on the path of the top's own
lane, which waits for them before its checks: they took longer than the
sign-off of the top. ``check-full-load`` took no time because
``check-power`` had already written its figures.

Both levels give SIGNOFF PASS, every project check passes, and
``signoff/pending`` is empty::

    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS array_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off of the tile
--------------------

The tile's figures equal those of release 1.0 (setup +61.2 ps at SS, hold
+12.2 ps at FF, 25,075 cells by the sign-off command's count, 6,697.3 um2
die, drop 0.391% and 0.421% at the workload's power, coverage 96.7% of lines
and 95.7% of branches by its own bench, mutants 93.3% and 90.0%).

Sign-off of the top
-------------------

::

    PASS  size         39796 cells (at most 1.08e+05), buffers and ties aside; 72000 planned
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  coverage     3 of 3 items passed
            lines: 96.6% by the design's own bench alone, which is what binds at a release
            branches: 95.0% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed
            all: 90.0% by the design's own bench alone, which is what binds at a release
            control: 85.0% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed
            the deck ran on 274 of the die's 1369 windows; --seed draws others
    PASS  lvs          7 of 7 items passed
    PASS  slack        54 of 54 items passed
            setup/func/SS 0.10568 ns, g_side[0].u_refill.active[2] to g_side[0].u_refill.next_addr[29]
            hold/func/FF 0.012797 ns, rp_addr[14] to u_reg_port.u_handshake.request_addr[14]
    PASS  power        4 of 4 items passed
            power_mw=121.12 on the run test=workload, corner SS
    PASS  ir           2 of 2 items passed
            drop/VDD 1.2743 % (at most 1.62), 8.03 mV at g_bank[4].u_data_bank.u_ram (70.568, 64.272)
            drop/VSS 1.3241 % (at most 1.62), 8.34 mV at g_bank[2].u_data_bank.u_ram (245.96, 299.352)

The surviving mutants that the top's run lists (five, the first two of the
``all`` class and three of ``control``)::

    survivor 11 (all): rtl/tile/dyn_route_compute.sv:46: u_tile_4.u_dyn_router.g_input[4].u_route.kind[1] stuck at 1 in 'kind == DEST_TILE'
    survivor 26 (all): rtl/common/clock_gate.sv:9: g_bank[0].u_arbiter.u_stream.u_write_rx.g_entry[0].u_gate.clk inverted at pin CLK of u_relay_e1_dn.u_inward_rx.g_entry[3].u_gate.u_icg
    survivor 96 (control): rtl/tile/tile.sv:196: '|dn_rx_valid' inverted in 'rst | scan_mode | core_running | dyn_busy | net_if_busy | (|dn_rx_valid)'
    survivor 102 (control): rtl/top/bank_arbiter.sv:782: the case match for 'if (tx_ready && refill_wanted) begin' stuck at 0
    survivor 108 (control): rtl/top/bank_arbiter.sv:560: 'address_pop && message_op == OP_REFILL' stuck at 0

The tile's run lists three (release 1.0's release run, with the release
bars, listed four)::

    survivor 10 (all): rtl/tile/dyn_arbiter.sv:23: bit 4 of a constant inverted in 'first_allowed <= '1;'
    survivor 23 (all): rtl/tile/tile.sv:193: 'rst | scan_mode' stuck at 0 in 'rst | scan_mode | fpu_busy'
    survivor 98 (control): rtl/tile/net_if.sv:509: u_net_if.take_param[0] stuck at 1 in 'take_word && take_state == TAKE_REFILL && take_param[0] == REFILL_RSTORE'

The bench is locked for this release, so these stand as listed weaknesses of
the bench rather than new tests. Survivor 26 inverts the clock of a link
receiver's entry gate, which a bench without cell delays cannot tell from
the true edge.

Project checks
--------------

::

    scan-shift: PASS 65 chains of 955 to 964 flops (61657 stitched), 2184 shift cycles
    scan-shift: PASS 8 chains of 789,789,789,789,789,789,789,782 flops (6305 stitched), 1834 shift cycles
    bist-netlist: PASS on build/array_top/final.v, build/tile/final.v: every SRAM passes on good models, and a stuck bit in g_bank[5].u_data_bank fails that SRAM alone
    xprop: PASS 24 control outputs of array_top known in all 400 clk cycles after reset (2 judged only while their qualifier is high)
    slvt-share: PASS 4.25% SLVT (11820 of 278332 cells), limit 28%
    check-clock: PASS array_top func slow: global skew 49.4 ps, path skew 90.9 ps setup and 90.9 ps hold (limit 100), insertion 403.6 to 516.9 ps (limit 600)
    check-clock: PASS array_top func fast: global skew 50.5 ps, path skew 60.3 ps setup and 65.5 ps hold (limit 100), insertion 219.8 to 304.4 ps (limit 600)
    flat-timing: PASS func slow, 8 tiles flat: setup 44.1 ps (TNS 0.0), hold 25.4 ps (TNS 0.0)
    flat-timing: PASS func fast, 8 tiles flat: setup 347.0 ps (TNS 0.0), hold 5.6 ps (TNS 0.0)
    power-ratios: PASS idle cells 9.5% of full load (simulation at SS, limit 15%), two_tiles cells and SRAM 18.8% (simulation at SS, limit 35%)
    drop-bars: tile: drop 0.421% at the workload's power, bar 0.6 / 1.180 = 0.50% (R estimate 1.146, simulation 1.180; the simulation is larger)
    drop-bars: top: drop 1.324% at the workload's power, bar 1.8 / 1.112 = 1.61% (R estimate 1.095, simulation 1.112; the simulation is larger)
    check-pin-match: PASS 1360 pin pairs meet on one track and layer across 10 channels
    XCHECK PASS

Shift, bist and func give the same clock figures. The power ratios on both
bases and corners: idle 6.2% (estimate) and 9.5% (simulation) at SS, 4.3%
and 6.7% at TT; two tiles 15.5% and 18.8% at SS, 13.6% and 16.9% at TT.

After the run
-------------

On the same layouts: ``make power-tables`` (the power report's tables and
drop map) in this checkout after the run, and, during the run, in a second
checkout at commit ``6d07564`` with copies of the same layout folders,
``make pin-order`` (no change), ``make pictures``, ``make edge-clock``,
``make handoff`` and ``make handoff-check``::

    handoff-check: PASS tile 16 files, 569 pins, array_top 19 files, 771 pins, 15 SDCs read alone, LEF and Liberty as doc/pin_order.rst

A clean rebuild
---------------

``make THREADS=4 tile-backend`` and then ``make THREADS=6
array_top-backend`` in a clean clone of commit ``59ca8e6``, with an empty
build folder, took 15 minutes and gave final DEF, netlist and SPEF files of
both levels byte for byte equal to those that this run signed off, so the
layouts of ``closure_2`` repeat from the committed files alone.

What was not run
----------------

The release run: ``make signoff RELEASE=1`` on a clean checkout of the
release commit, in an empty build folder, which compares the main figures
with those this run wrote. It takes about four hours and was left to the
next session, which is also when release 1.1 is recorded.
