Release 1.0
===========

Run ``release_1.0``: ``make signoff RELEASE=1 SIGNOFF_JOBS=8`` on a clean
checkout of commit ``25528d4`` (Release 1.0), in an empty build folder, on
2026-12-21, started at 00:44 and finished at 04:44, in four hours. It
rebuilt both levels from the RTL to GDS with their ECOs and views (the tile
at four threads, the top at six), ran the sign-off command on the tile and
then on the top with the release bars, and the project's checks on the final
netlists beside them. With
``RELEASE=1`` the two sign-off steps are exactly::

    signoff run signoff/tile.toml -j 8 --release --out build/signoff/tile
    signoff run signoff/array_top.toml -j 8 --release --out build/signoff/array_top

so the release runs of both levels are part of this one ``make signoff``,
on the layouts that it had just built, and were not made a second time. The
release bars allow nothing open, leave the extra benches (the tile bench's
seven runs and the array bench's ``bist_fault`` run) out of coverage and
mutants, and compare the main figures with ``runs/signoff.csv`` (written by
run ``closure_1``) where a working run writes them. Both reports say
``"release": true``.

Commit ``25528d4`` differs from ``cb239b2``, the commit of run
``closure_1``, only in documents, records, the power report's scripts
(``flow/power_report.tcl`` among them) and make targets outside the flow.
The release rebuilt the same layouts: the final DEF, netlist and SPEF of
both levels are byte for byte those of run ``closure_1``, and the GDS files
are equal once the dates in their library and structure headers are left out
(compared record by record by a one-off script that is not part of the
repository).

The make summary::

    tile-backend         PASS     3 min
    array_top-backend    PASS    12 min
    check-scan           PASS     1 min
    check-bist           PASS     0 min
    check-xprop          PASS     0 min
    check-slvt           PASS     0 min
    check-clock          PASS     0 min
    check-power          PASS     7 min
    check-pin-match      PASS     0 min
    check-full-load      PASS     8 min
    signoff-tile         PASS    32 min
    check-scan-top       PASS    33 min
    check-slvt-top       PASS     1 min
    check-clock-top      PASS     4 min
    flat-timing          PASS     4 min
    xcheck               PASS     0 min
    signoff-array_top    PASS   204 min

Both levels give SIGNOFF PASS with the release bars, every project check
passes, and ``signoff/pending`` is empty::

    SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS array_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Sign-off of the tile
--------------------

::

    PASS  size         2 of 2 items passed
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
    PASS  goals        1 of 1 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Setup slack is +61.2 ps at SS and hold slack +12.2 ps at FF, power 5.458 mW
at SS on the workload run, 25,075 cells against 56,000 planned. Without the
tile bench, the array bench alone reaches 96.7% of the tile's lines and
95.7% of its branches (97.6% and 96.9% with it in run ``closure_1``), and
catches 93.3% of the mutants drawn over all modules and 90.0% of those in
control logic. The survivors, each a place for a better test:

* survivor 10 (all): rtl/tile/dyn_arbiter.sv:23: bit 4 of a constant inverted in 'first_allowed <= '1;', in the logic of u_dyn_router.g_output[3].u_arbiter.first_allowed (Yosys's $mux, pin B, bit 4 of 5)
* survivor 23 (all): rtl/tile/tile.sv:193: 'rst | scan_mode' stuck at 0 in 'rst | scan_mode | fpu_busy', in the logic of enable_fpu
* survivor 96 (control): rtl/tile/dyn_router.sv:110: '!held[o]' inverted, in the logic of u_dyn_router.header_move
* survivor 98 (control): rtl/tile/net_if.sv:509: u_net_if.take_param[0] stuck at 1 in 'take_word && take_state == TAKE_REFILL && take_param[0] == REFILL_RSTORE', in the logic of u_net_if.rfill_valid

Sign-off of the top
-------------------

::

    PASS  size         2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 274 of the die's 1369 windows; --seed draws others
    PASS  ir           2 of 2 items passed
            drop/VDD 1.2708 % (at most 1.62), 8.01 mV at g_bank[4].u_data_bank.u_ram (70.568, 64.272)
            drop/VSS 1.3267 % (at most 1.62), 8.36 mV at g_bank[2].u_data_bank.u_ram (245.96, 299.352)
    PASS  slack        54 of 54 items passed
    PASS  routing      6 of 6 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS array_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup slack is +153.7 ps at SS and hold slack +12.3 ps at FF, with the
tiles by their timing views; power 120.9 mW at SS on the workload run; 39,395
cells of the top's own (limit 72,000); 0 routing violations. The run took
204 minutes, most of it in the routing check and the timing of the modes.
Without the array bench's ``bist_fault`` run, coverage is 96.7% of lines and
95.1% of branches (96.8% and 95.2% in run ``closure_1``), and the mutants
caught are 90.0% over all modules and 85.0% in control logic (93.3% and
85.0% in run ``closure_1``). The survivors, each a place for a better test:

* survivor 11 (all): rtl/tile/dyn_route_compute.sv:46: u_tile_4.u_dyn_router.g_input[4].u_route.kind[1] stuck at 1 in 'kind == DEST_TILE', in the logic of u_tile_4.u_dyn_router.g_input[4].u_route.port (Yosys's $logic_not, pin A, bit 1 of 2)
* survivor 22 (all): rtl/top/mbist_collar.sv:78: g_bank[4].u_data_bank.u_collar.ce_q stuck at 0 in 'en_q && ce_q', in the logic of g_bank[4].u_data_bank.u_collar.compare
* survivor 26 (all): rtl/common/clock_gate.sv:9: g_bank[0].u_arbiter.u_stream.u_write_rx.g_entry[0].u_gate.clk inverted at pin CLK of u_relay_e1_dn.u_inward_rx.g_entry[3].u_gate.u_icg
* survivor 96 (control): rtl/tile/tile.sv:196: '|dn_rx_valid' inverted in 'rst | scan_mode | core_running | dyn_busy | net_if_busy | (|dn_rx_valid)', in the logic of u_tile_6.enable_dyn
* survivor 102 (control): rtl/top/bank_arbiter.sv:758: the case match for 'if (tx_ready && refill_wanted) begin' stuck at 0, in the logic of g_bank[3].u_arbiter.turn
* survivor 108 (control): rtl/top/bank_arbiter.sv:537: 'address_pop && message_op == OP_REFILL' stuck at 0 as the condition of 'if (address_pop && message_op == OP_REFILL) begin', in the logic of g_bank[3].u_arbiter.refill_count

Every other figure of both reports equals run ``closure_1``'s: the
release's reports differ from it only in coverage, mutants and the
simulation time.

Project checks
--------------

The project's checks ran on the final netlists of both levels, beside the
sign-off runs, each printing one verdict::

    scan-shift: PASS 8 chains of 789,789,789,789,789,789,789,782 flops (6305 stitched), 1834 shift cycles
    scan-shift: PASS 65 chains (61657 stitched), 2184 shift cycles
    bist-netlist: PASS on build/array_top/final.v, build/tile/final.v: every SRAM passes on good models, and a stuck bit in g_bank[5].u_data_bank fails that SRAM alone
    xprop: PASS 18 control outputs of tile known in all 400 clk cycles after reset
    xprop: PASS 24 control outputs of array_top known in all 400 clk cycles after reset (2 judged only while their qualifier is high)
    slvt-share: PASS 4.38% SLVT (1241 of 28304 cells; LVT 2075, RVT 24988; 75552 fill, tap and macro cells aside), limit 28%
    slvt-share: PASS 4.60% SLVT (12706 of 276345 cells; LVT 19247, RVT 244392; 2598999 fill, tap and macro cells aside), limit 28%
    check-pin-match: PASS 1360 pin pairs meet on one track and layer across 10 channels
    power-ratios: PASS idle cells 10.1% of full load at SS (limit 15%), two_tiles cells and SRAM 18.7% at SS (limit 35%); estimate: RTL activity on the tile's final netlist and the top's final netlist, SRAMs as the specification gives

The clock check, every mode alike (func, shift and bist at the top; func and
shift in the tile)::

    check-clock: tile func slow, 6305 sinks on clk
    check-clock: PASS tile func slow: global skew 29.1 ps, path skew 54.1 ps setup and 53.1 ps hold (limit 100), insertion 190.4 to 254.7 ps (limit 350), information 64.3 ps
    check-clock: tile func fast, 6305 sinks on clk
    check-clock: PASS tile func fast: global skew 22.9 ps, path skew 35.0 ps setup and 36.1 ps hold (limit 100), insertion 101.0 to 141.5 ps (limit 350), information 40.4 ps
    check-clock: array_top func slow, 61635 sinks on clk, 8 tiles flat
    check-clock: PASS array_top func slow: global skew 58.9 ps, path skew 95.2 ps setup and 86.5 ps hold (limit 100), insertion 390.2 to 507.4 ps (limit 600), information 117.1 ps
    check-clock: array_top func fast, 61635 sinks on clk, 8 tiles flat
    check-clock: PASS array_top func fast: global skew 41.5 ps, path skew 59.7 ps setup and 46.4 ps hold (limit 100), insertion 213.3 to 286.6 ps (limit 600), information 73.3 ps

Power ratios at both corners, and the full-load ratio R::

    power-ratios: SS: idle cells 10.1%, two_tiles cells and SRAM 18.7% of full load from workload
    power-ratios: TT: idle cells 7.9%, two_tiles cells and SRAM 16.8% of full load from workload
    SS: full-load: tile R = 1.146: u_tile_6 at full load 12.466 mW against 10.873 mW of u_tile_0 in workload
    SS: full-load: top R = 1.096: 160.143 mW at full load against 146.177 mW (8 x 10.873 tile, 13.190 top cells, 46.0 SRAM)
    SS: full-load: PASS tile R 1.146, drop at the workload's power at most 0.6 / 1.146 = 0.52%; top R 1.096, at most 1.8 / 1.096 = 1.64%
    TT: full-load: tile R = 1.174: u_tile_6 at full load 16.191 mW against 13.795 mW of u_tile_0 in workload
    TT: full-load: top R = 1.111: 191.535 mW at full load against 172.452 mW (8 x 13.795 tile, 16.094 top cells, 46.0 SRAM)
    TT: full-load: PASS tile R 1.174, drop at the workload's power at most 0.6 / 1.174 = 0.51%; top R 1.111, at most 1.8 / 1.111 = 1.62%

Flat timing of the top with its eight tiles, each mode at SS and FF::

    flat-timing: PASS func slow, 8 tiles flat: setup 44.1 ps (TNS 0.0), hold 33.0 ps (TNS 0.0)
    flat-timing: PASS func fast, 8 tiles flat: setup 379.8 ps (TNS 0.0), hold 13.0 ps (TNS 0.0)
    flat-timing: PASS shift slow, 8 tiles flat: setup 550.7 ps (TNS 0.0), hold 33.0 ps (TNS 0.0)
    flat-timing: PASS shift fast, 8 tiles flat: setup 849.1 ps (TNS 0.0), hold 13.0 ps (TNS 0.0)
    flat-timing: PASS bist slow, 8 tiles flat: setup 44.1 ps (TNS 0.0), hold 33.0 ps (TNS 0.0)
    flat-timing: PASS bist fast, 8 tiles flat: setup 379.8 ps (TNS 0.0), hold 13.0 ps (TNS 0.0)

Hand-off views
--------------

``make handoff`` and ``make handoff-check`` in the same checkout, once the
project checks had passed and while the top's sign-off run went on::

    handoff: build/handoff/tile, 12 files
    handoff: build/handoff/array_top, 13 files
    handoff-check: PASS tile 12 files, 569 pins, array_top 13 files, 771 pins, LEF and Liberty as doc/pin_order.rst

The manifests, which name the commit, are below. The GDS checksums change
with each stream-out, since the GDS carries its date.

::

    # tile hand-off, make handoff
    # commit 25528d46c802692e4784c3a7c4a2d42443c6afe4
    # one parasitics file for SS, FF and TT: the kit has one set of extraction rules
    2183fdc2285c75c2723ffff0bc88479bdab1638042a4d27bfa381168adce486a  tile.def
    4bff972d25a209dbbd923f43133391fbc9af49a77b74757cab0dfc293d1de7f1  tile.gds
    08c0047766712011d8d58da0259c9296a96c170e636638fb7bd2f975c4c9768c  tile.lef
    18f0db4aa94c7dbcfcfbd2cf43d4d1a4918bf9e58b5c09f70c4256071871de5a  tile.odb
    9d296b9a96cd80eb8f663466da19fdd21b13a43bebaf59c24cbd2471995d71b3  tile.spef
    9abe262f1a40e1fd79507b882e881534299f3b921e356637123a0029d893dd9d  tile.v
    8cabf468c8607eb6a990167d637f07241329fef01262f793fe88d0493ea677e2  tile_fast.lib
    cc4a2dec132c4bd42fe029cc3b6a173d65f56aee5bb63ef90c448950ae05928e  tile_func.sdc
    bf6ed5a8ed1406cafe5e310996df1fc887f18508142efb2f66c21e74a5bba20f  tile_shift.sdc
    6346c52008fd2aef82606c23667a96ef98d8a40724186652f1434188f221ae0c  tile_slow.lib
    ba68800b0b9b3f7cb8543f93f85b63c3d01ba309cd08a215c84ba2622d05287c  tile_typical.lib
    
    # array_top hand-off, make handoff
    # commit 25528d46c802692e4784c3a7c4a2d42443c6afe4
    # one parasitics file for SS, FF and TT: the kit has one set of extraction rules
    df03d10eec6b4d7f5d74cc56a2e352deb2aa6955621b89ac366f4c9416684730  array_top.def
    dd8c7488a78143c2a336b4783ecea87b8ee3687867c655dfb7106081f155644c  array_top.gds
    5d9b2b5a2efe4f301822758423b3a133f67757c6d0c6feb22f54b23497244437  array_top.lef
    a9dda04bd73ea5bac86526785f10df6707ff338bff748a09cd637376892bac27  array_top.odb
    f3d1036a8053a4db764d5f9faf69f8c3c64e9841a406f1ca85448dea4918419c  array_top.spef
    6c6408be6f87a11744b77065304a5364ebbf7124e7169846fdfe5ad9f08da441  array_top.v
    d5ed900b97d3b109bb68e51c03944dd59821109487ab3d15fd760a60edbdf35a  array_top_bist.sdc
    f9866837d6a8ebd74f74455dca98cc3aab660eb64f2131dfe1a44ff491ca3c78  array_top_fast.lib
    e90e8c4ef6c0e21e48beb2195addd01f62d795d013439ee93463e24b3a1447b5  array_top_func.sdc
    beaafed504f381573ba6547d832de748bbe45739c45fd0f4732b33de39841739  array_top_shift.sdc
    a796edd63f098754b9aee79469ebd1593cc013211c67a77d2049993513e155c3  array_top_slow.lib
    4cb19d486454c7138ae4d8b040530d559ecb92d7cddbe20378bd0a4db6f8dc46  array_top_typical.lib

Power and drop runs
-------------------

The power report's drop runs (``make drop-tile-CORNER-RUN`` and ``make drop-
array_top-CORNER-RUN`` for SS and TT and the runs ``workload``, ``idle`` and
``two_tiles``, three jobs each, two at a time) ran on the routed layouts of
run ``closure_1``, which this release rebuilt unchanged, with the make
targets of commit ``25528d4`` for the first three and of ``f119b6d``, which
gives each run of the top its own configuration folder, for the rest. Their
figures are in Power and static drop.

Not run, and notes
------------------

* The hand-off views, the pin order document, the edge clock table and the
  power report are not part of ``make signoff``. The hand-off views were
  made in this checkout while the top's sign-off run went on; the pin order, ``make edge-clock``,
  ``make pictures`` and the drop runs on the layouts of run ``closure_1``,
  which this run rebuilt unchanged (``make pin-order`` and ``make
  pictures`` gave files equal to the committed ones).
* The DRC decks ran on a sample of windows, 36 of 81 in the tile and 274 of
  1,369 at the top.
* The top's ECO log names three pin stubs that its repair rounds left
  crossed by their own net: ``net1329`` at pin A of ``_17011_``, and
  ``net6747`` and ``net6977`` at pins B and A of ``remap7130``. The
  routing and LVS checks pass; the DRC deck judges them only where its
  windows fall.
* The SRAMs have a typical view and no layout; every figure through them is
  an estimate.
* The power ratios and R are estimates from RTL activity on the final
  netlists, with the SRAMs at the specification's figures, and give the FPU
  about twice the sign-off command's power.
* The project's fault list is empty, so the release's fault check had
  nothing to plant (N/A at both levels).
