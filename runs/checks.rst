Project checks of the targets that sign-off does not measure
=============================================================

Short checks of our own cover what the sign-off command leaves out: a
scan shift through every chain, memory BIST on the top's netlist, a
four-state run of each level's netlist in which no control output may stay
unknown after reset, the SLVT share of cells, clock insertion and skew, flat
across the tiles at the top, the idle and two-tile power ratios, the
full-load power that sets the drop limits, setup and hold of the top flat
across its tiles, and the tile pins of the routed top against their partners
across each channel. Each prints one verdict line and fails on a missed target,
a missing input, a line it can't read or a tool that stops. ``make checks``
runs them on the tile (BIST and the unknown-output check on the top),
``make check-full-load`` reads the reports that ``make check-power`` left,
``make flat-timing`` times the top, and
``make checks-test`` runs each one on a bad case from ``tests/cases/``, which
it must refuse for the expected reason. The figures below were taken on 20
December 2026.

Final netlists of run ``release_2``
-----------------------------------

Each check on the routed tile and top of run ``release_2`` (the standing
SRAMs, the 10 um supply mesh, the pin stub ECO at both levels), built from
commit ``6dec81e``. The pin match, the hand-off check and the edge clock
measure came later, at commit ``fba4042``, on the same layouts.

.. list-table:: Figures on the final netlists
   :header-rows: 1

   * - Check
     - Target
     - Result
   * - ``check-scan CHECK_STAGE=final``
     - chains as stitched, at most 1,600
     - pass: tile, 8 chains of 789 (the last 782), 1,834 shift cycles
   * - ``check-scan-top CHECK_STAGE=final``
     - as above, through the eight tiles
     - pass: 64 chains of 955 to 964 flops, each carrying one tile chain of
       789 (782 for a tile's last) behind its lockup latch, and the 96
       ``rp_clk`` flops in a chain of their own, 61,657 flops in all, 2,184
       shift cycles (26 minutes)
   * - ``check-bist CHECK_STAGE=final``
     - BIST passes on good SRAM models and fails the faulty one alone
     - pass: every SRAM passes, and a stuck bit in data bank 5 fails that
       bank alone
   * - ``check-xprop CHECK_STAGE=final``
     - no control output unknown after reset
     - pass: 18 outputs of the tile and 24 of the top known for 400 cycles
   * - ``check-slvt``, ``check-slvt-top CHECK_STAGE=final``
     - at most 28%
     - pass: tile 4.38% (1,241 of 28,304 cells), top with its tiles 4.09%
       (11,358 of 277,902)
   * - ``check-clock``
     - tile: at most 350 ps, skew at most 100 ps
     - pass: SS 190.4 to 254.7 ps, skew 64.2 ps with derates (30.5 ps
       without); FF 101.0 to 141.5 ps, skew 40.4 ps
   * - ``check-clock-top``
     - top: at most 600 ps, skew at most 100 ps
     - former check, fail at SS: 391.5 to 512.0 ps, skew 120.5 ps with
       derates (65.3 ps without); FF passes, 214.7 to 288.1 ps, skew 73.4 ps;
       pass as the specification now defines skew (see below)
   * - ``flat-timing``
     - slack >= 0 in every mode at SS and FF
     - pass: setup +44.1 ps (SS), hold +10.1 ps (FF), in func, shift and
       bist; no unconstrained endpoint
   * - ``check-pin-match``
     - every tile pin on its partner's track and layer across each channel
     - pass: 1,360 pairs over 10 channels (three column gaps in each row and
       the channel under each column)
   * - ``handoff-check``
     - every hand-off file made and as its checksum, LEF and Liberty pins as
       the pin order
     - pass: tile 12 files and 569 pins, top 13 files and 771 pins
   * - ``edge-clock`` (a measure)
     - clock insertion at the registers behind the edge link and register
       port pins, SS, TT and FF
     - SS 422.0 to 474.2 ps at the edge link registers without derates
       (400.9 to 497.9 ps with them), mean over every register 456.3 ps;
       each block and corner in the integration notes
   * - ``check-power CHECK_STAGE=final``
     - idle cells at most 15%, two tiles at most 35% of full load
     - pass: idle 10.0% (SS) and 7.8% (TT), two tiles 18.6% (SS) and 16.8%
       (TT), estimate
   * - ``check-full-load CHECK_STAGE=final``
     - the ratio R of full-load power to the workload's
     - tile 1.146 (SS) and 1.174 (TT), top 1.096 (SS) and 1.112 (TT),
       estimate

At the top the skew with derates is the latest late arrival less the earliest
early one, and a single tile's registers already spread over about 90 ps of
it there: their own 64 ps inside the tile, and 5% early and late on the
roughly 220 ps of the top's tree ahead of the tile's clock pin. The earliest
arrival is a lockup latch next to a tile's scan output and the latest a data
bank's clock pin, which the tree builder balanced within 65 ps of each other
without derates, about what it reports for a tree of this size (41 ps of its
own and 32 ps that routing may add). Under the specification's definitions
of global and path skew the top passes (Clock targets as the specification
defines them, below).

.. list-table:: Figures
   :header-rows: 1

   * - Check
     - Design
     - Target
     - Result
   * - ``check-scan``
     - tile, placed (6,305 flops)
     - chains as stitched, at most 1,600
     - pass: 8 chains of 789 (the last 782), every one inverting as its
       length says, over 1,834 shift cycles
   * - ``check-scan``
     - tile, routed (6,433 flops)
     - as above
     - pass: 8 chains of 805 (the last 798)
   * - ``check-scan-top``
     - top placed (65 chains), with eight placed tiles
     - as above
     - fail: 8 chains 7 flops shorter than the stitch printed
   * - ``check-bist``
     - top synthesized (39,809 cells), with eight routed tiles
     - every SRAM passes on good models, and a stuck bit fails its own SRAM
       alone
     - pass: ``bist_done`` 2,567 cycles after ``bist_mode`` in both runs,
       fail map 0 on good models, data bank 5 alone (0x4001 reads 0x083)
       with the stuck bit
   * - ``check-bist``
     - top and tiles synthesized
     - as above
     - pass, as above
   * - ``check-xprop``
     - tile routed (28,304 cells, 6,305 flops)
     - no control output unknown after reset
     - pass: 18 outputs known for 400 cycles
   * - ``check-xprop``
     - top synthesized, with eight routed tiles
     - as above
     - pass: 24 outputs known for 400 cycles
   * - ``check-xprop``
     - tile, and top with tiles, synthesized
     - as above
     - pass, 18 and 24 outputs
   * - ``check-slvt``
     - tile, placed
     - at most 28%
     - 2.43% (654 of 26,942 cells)
   * - ``check-slvt``
     - tile, routed
     - at most 28%
     - 3.34% (978 of 29,293 cells)
   * - ``check-slvt-top``
     - top placed, with eight placed tiles
     - at most 28%
     - 2.92% (7,664 of 262,277 cells)
   * - ``check-clock``
     - tile, routed, SS
     - insertion at most 350 ps, skew at most 100 ps
     - 216.7 to 282.6 ps, skew 65.9 ps
   * - ``check-clock``
     - tile, routed, FF
     - as above
     - 112.5 to 153.2 ps, skew 40.7 ps
   * - ``check-scan-top``
     - top routed (old floorplan), eight routed tiles
     - chains as stitched, at most 1,600
     - pass: 65 chains, 954 to 963 flops and 96 on ``rp_clk`` (61,593 in
       all), over 2,182 shift cycles
   * - ``check-slvt-top``
     - top routed (old floorplan), eight routed tiles
     - at most 28%
     - 5.01% (14,137 of 282,368 cells)
   * - ``check-clock-top``
     - top routed (old floorplan), eight routed tiles, SS
     - insertion at most 600 ps, skew at most 100 ps
     - fail: 491.9 to 620.7 ps, skew 128.8 ps
   * - ``check-clock-top``
     - as above, FF
     - as above
     - 265.6 to 345.1 ps, skew 79.5 ps
   * - ``flat-timing``
     - as above, three modes at SS and FF
     - setup and hold slack at least 0, no unconstrained endpoint
     - fail: setup -6.1 ps at SS in ``func`` and ``bist``, hold +9.9 ps
   * - ``check-power`` (estimate)
     - routed tile, placed top, TT
     - idle cells at most 15%, two tiles at most 35% of full load
     - idle 5.7%, two tiles 15.5%
   * - ``check-power`` (estimate)
     - placed tile, placed top, TT
     - as above
     - idle 4.8%, two tiles 14.2%
   * - ``check-full-load`` (estimate)
     - routed tile, placed top, TT
     - the ratio R of full-load power to what sign-off measures
     - tile 1.174, top 1.110, so drop limits of 0.51% and 1.62%

The routed tile is the one that the back end built from the placement of
6,433 flops, before the RTL moved on. Its parasitics are those of its own
finishing stage. The place log of that placement has since been overwritten,
so its scan check read the stitch's line as that placement printed it
(``scan: 6433 flops in 8 chains of up to 805``) from a copy. No routed top
exists yet, so the flat clock check at the top (600 ps from the top's ``clk``
pin) was not run.

The BIST and unknown-output checks ran on netlists of the RTL and flow of
commit ``5822847``: the top's from ``make array_top-synth`` and the tile's from
its synthesis and from ``make tile-backend``
(``make check-bist check-xprop CHECK_STAGE=synth CHECK_TILE_STAGE=final``).

Clock targets as the specification defines them
-----------------------------------------------

The former clock check failed the top at SS with 120.5 ps of skew, a figure
that no register pair sees: it took the latest late arrival less the earliest
early one, and so counted 5% early and late on the roughly 220 ps of trunk
ahead of every tile pin at once. The specification now holds global skew
(every sink, without derates) and path skew (every register pair that times a
path, with derates and CRPR, at setup and hold) to 100 ps, and insertion to
350 and 600 ps with the late derate. ``flow/check_clock.tcl`` measures all
three (see Clock insertion and skew below) and prints the former figure as
information.

``make check-clock check-clock-top CHECK_STAGE=final THREADS=4`` ran on the
routed databases of run ``release_2`` (the design of commit ``6dec81e``).
Every session passed, and func, shift and bist gave the same figures to
0.1 ps at each level and corner.

.. list-table:: Clock figures of run ``release_2`` (ps)
   :header-rows: 1

   * - Level, corner
     - Modes
     - Insertion (limit)
     - Global skew
     - Path skew, setup and hold
     - Former figure (information)
   * - tile, SS
     - func, shift
     - 190.4 to 254.7 (350)
     - 29.1
     - 54.1 and 53.1
     - 64.3
   * - tile, FF
     - func, shift
     - 101.0 to 141.5 (350)
     - 22.9
     - 35.0 and 36.1
     - 40.4
   * - top with 8 tiles, SS
     - func, shift, bist
     - 391.6 to 512.0 (600)
     - 62.1
     - 96.0 and 97.1
     - 120.4
   * - top with 8 tiles, FF
     - func, shift, bist
     - 214.8 to 288.1 (600)
     - 41.4
     - 59.8 and 49.7
     - 73.4

The top at SS in func mode::

   check-clock: array_top func slow, 61635 sinks on clk, 8 tiles flat
   check-clock: global skew 62.1 ps, from 425.5 ps at scan_lockup_36/CLK to 487.6 ps at g_bank[7].u_data_bank.u_ram/clk
   check-clock: insertion with derates 391.6 ps (early) at scan_lockup_36/CLK to 512.0 ps (late) at g_bank[7].u_data_bank.u_ram/clk
   check-clock: setup path skew 96.0 ps, launch u_tile_4/u_fpu.u_divsqrt.bits[17]$_DFFE_PP_/CLK at 504.7 ps, capture scan_lockup_38/CLK at 391.9 ps, CRPR 16.8 ps
   check-clock: hold path skew -97.1 ps, launch u_reg_port.u_access.access_wdata[15]$_DFFE_PP_/CLK at 398.0 ps, capture g_bank[7].u_data_bank.u_ram/clk at 512.0 ps, CRPR 16.8 ps
   check-clock: information: latest late less earliest early arrival 120.4 ps
   check-clock: PASS array_top func slow: global skew 62.1 ps, path skew 96.0 ps setup and 97.1 ps hold (limit 100), insertion 391.6 to 512.0 ps (limit 600), information 120.4 ps

.. list-table:: The top's skew at SS, before and after
   :header-rows: 1

   * - Check
     - Figure
     - Verdict
   * - former
     - 120.5 ps, latest late less earliest early arrival (120.4 ps in the
       layout tool's timer)
     - fail
   * - global skew
     - 62.1 ps
     - pass
   * - path skew
     - 96.0 ps setup, 97.1 ps hold
     - pass, 2.9 ps inside the limit

The worst path skew is close to the limit at the top. Its setup pair runs
from a divider flop in tile 4 to the lockup latch behind that tile's scan
output, and its hold pair from the register port's write data to data bank
7's clock pin. Both paths have wide slack (371 ps at setup, 565 ps at hold),
so a later tree that moves the top's lockup latches or the SRAM gates by a
few picoseconds can break the skew limit without a timing miss. The ten
sessions took 3 minutes 26 seconds at four threads, about 34 s for each top
session and 4 s for each tile session.

``make check-clock-test THREADS=4`` refuses all three cases for the expected
reason::

   check-clock: FAIL insertion, global skew, path skew in tile func slow: global skew 972.0 ps, path skew 850.0 ps setup and 1020.6 ps hold (limit 100), insertion 0.0 to 1020.6 ps (limit 350), information 1020.6 ps
   check-clock: FAIL global skew in tile func slow: global skew 149.2 ps, path skew 0.0 ps setup and 0.0 ps hold (limit 100), insertion 0.0 to 156.6 ps (limit 350), information 156.6 ps
   check-clock: FAIL path skew in tile func slow: global skew 82.3 ps, path skew 40.4 ps setup and 117.7 ps hold (limit 100), insertion 181.7 to 299.4 ps (limit 350), information 117.7 ps

Not checked: ``rp_clk``, which the specification holds to none of these
figures; the tile's 350 ps inside the top, which is measured on the tile
alone; and any pair beyond the worst one at each check, since the timer's
report gives only that pair. The clock gates' enable checks are left out of
the path skew, and flat timing still times them.

Scan shift
----------

``scripts/scan_shift.py`` builds the netlist in Verilator with cell models
that Yosys writes from the kit's Liberty (the clock gate, whose latch
``read_liberty`` leaves out, gets a model of our own), holds ``scan_en`` and
``scan_mode`` high and shifts a different pseudo-random pattern into each
chain. Every chain must give its pattern back at ``scan_out`` after exactly
the number of flops that the stitch printed, true for an even length and
inverted for an odd one, since each SDFH flop inverts. The tile's stitch
prints equal shares (``scan: 6305 flops in 8 chains of up to 789``), the top's
stitch each chain's length. The bad case is two chains of three flops, the
second with an inverter before its output.

At the top every chain shifts and inverts as its length says, but the chains
that carry a tile's last chain (7, 15, 23 and so on to 63) are 7 flops shorter
than the top's stitch prints (955 against 962 for chain 7). The tile's last
chain holds 782 flops, not 789 (6,305 = 7 x 789 + 782), and the top's stitch
counts every tile chain as 789. The chains themselves are sound, so the fix
belongs in the lengths that the top's stitch prints, which a tester reads.
The top's run took 22 minutes, 17 of them in the simulator's build of
230,000 cells. The stitch now prints each chain's length with its own tile
chain, and on the routed top of the old floorplan (``CHECK_STAGE=final``)
every one of the 65 chains shifts as printed, in 22 minutes again.

While the test target was written, its first version counted a refusal when
the check did not run at all (the shell could not find the command), so every
test now needs exit status 1 and the expected reason in the log.

Memory BIST on the netlist
--------------------------

``scripts/bist_netlist.py`` runs two runs of the array bench, ``bist`` and
``bist_fault``, on the top's netlist. Each of the eight tiles is the tile's own
netlist, and the SRAMs are the bench's models. BIST is driven through the
top's pins alone: ``bist_mode`` rises, the bench waits for ``bist_done``, reads
``bist_fail`` and then the fail map at 0x4001 over the register port. The
``bist`` run must pass on every SRAM. In ``bist_fault`` the model of data bank
5 reads bit 43 of row 17 as 1 (``+sram_stuck=g_bank[5].u_data_bank``), and
the run passes only with ``bist_fail`` high and bank 5 alone in the map. A
run fails on a missing file, a simulator that stops with an error, a missing
``BENCH PASS`` or summary line, or after 30 minutes. The bad case gives the
fault run the models without the stuck-bit hook (``tests/cases/sram_no_fault``),
so BIST finds nothing where it must find bank 5::

   bist-netlist: bist_fault: ERROR bist_fail 0 with fail map 0000100000
   check-bist-test: refused as it should be

These runs use the four-state simulator, not Verilator. The kit's cell
models build their flops and latches from table primitives, which Verilator
does not take, and the unknown-output check below needs a start from X,
where Verilator would start from values. The kit has Verilog models for its
RVT cells only, so make writes the LVT and SLVT cells into the build folder
as copies under their own names, and the runs leave the cells' specify blocks
out. The two BIST runs take under half a minute together, build included, and
each unknown-output run a few seconds.

Before the stuck-bit hook, no array bench run could tell a collar whose fail
bit never sets from a good one, and the top's mutant check keeps such a
survivor (``g_bank[4].u_data_bank.u_collar``, ``ce_q`` stuck at 0 in
``en_q && ce_q``). With that collar's fail bit held off by hand in the RTL,
``bist`` and ``bist_fault`` with bank 5 alone still pass in Verilator, and
``bist_fault`` with every SRAM stuck, as ``make bench`` runs it
(``+sram_stuck=_bank``), fails (0x4001 reads 0xfbf, not 0xfff). The sign-off
design file already lists twelve bench runs, the most that sign-off takes, so
``bist_fault`` is not among the runs that its bench, netlist and mutant
checks repeat, and the survivor stays there. The run is part of
``make bench``, the four-state bench and ``check-bist``.

Unknown control outputs
-----------------------

``scripts/xprop.py`` writes a small bench around a level's netlist. The
clocks run (``clk`` at 1.25 ns, and at the top ``rp_clk`` at 9.974 ns), the
resets are held low for 40 ``clk`` cycles from the start and then released
together, and every other input is held at 0, so ``scan_en``, ``scan_mode``
and ``bist_mode`` are low. Every flop, latch and SRAM word starts as X. From
the release on, each control output is sampled at every falling edge of
``clk`` for 400 cycles, and any X or Z fails the check. The control outputs
are taken from the netlist's ports by name, after the port tables of the
interface:

.. list-table:: Control outputs
   :header-rows: 1

   * - Pattern
     - Tile
     - Top
     - Judged
   * - ``*_valid``, ``*_credit``
     - 16
     - 16
     - always
   * - ``*_rst_n``
     - 0
     - 4
     - always
   * - ``ctl_running``, ``ctl_fault``
     - 2
     - 0
     - always
   * - ``rp_ack``, ``bist_done``
     - 0
     - 2
     - always
   * - ``rp_err``, ``bist_fail``
     - 0
     - 2
     - while ``rp_ack`` or ``bist_done`` is high

Data outputs and ``scan_out`` are not judged. On these netlists ``rp_err`` and
``bist_fail`` are also known outside their qualifier, which the check does not
ask for. The top's run holds its eight tiles as netlists too, so an unknown
tile output that reaches the top's ports shows there as well. The bad case is
a netlist of two flops whose valid flop toggles with no reset, so
``link_out_valid`` stays X while its credit output, registered from the reset,
is known::

   xprop: FAIL 1 of 2 control outputs of xprop_case unknown after reset, in 400 of 400 clk cycles: link_out_valid

``make xcheck`` keeps the RTL's own four-state check (``tb/array_xcheck_tb.sv``),
which adds register port accesses after reset. The netlist check does not
reuse that bench, because the tile needs the same check alone, and the list by
pattern follows each netlist's ports.

SLVT share
----------

``scripts/slvt_share.py`` counts the cells of a DEF or netlist by their
threshold suffix (``_R``, ``_L``, ``_SL``), with fill, taps and SRAMs aside.
At the top each tile copy counts with the tile's own cells. The bad case is a
DEF of ten cells, three of them SLVT.

Clock insertion and skew
------------------------

``flow/check_clock.tcl`` reads a level's final netlist and parasitics in the
layout tool's timer, one mode and corner a session, with the mode's SDC and
propagated clocks. At the top it links the top's netlist with the tile's and
reads each copy's parasitics with ``read_spef -path``. The sinks are every
flop, latch and SRAM clock pin on ``clk``. It first sets every derate to 1 and
takes the rising edge's arrival at each sink for the global skew. It then
sets the specification's 5% derates and zero uncertainty, takes the early and
late arrivals for insertion and for the former figure, cuts the enable checks
of the clock gates, and reads the timer's clock skew report, with CRPR, at
setup and at hold. Each line of that report must parse, and its terms must
add up to its total. The bad cases are a flop behind twelve delay cells
beside one on the clock pin (every figure fails), a flop two delay cells late
with no path to the others (global skew alone), and a pair on branches that
part at the pin (path skew alone).

Until the targets were defined as in the specification (Floorplan and
constraints, Clock), the check took the earliest early and the latest late
arrival over all registers, and held their difference to the skew limit. The
record below is of that former check.

On the routed top of the old floorplan (the build of the flat timing below),
``make check-clock-top`` fails at SS, as the flow's figures through the tile's
timing view had said (495 to 621 ps, skew 126 ps)::

   check-clock: array_top at slow, 61571 registers on clk, 8 tiles flat
   check-clock: earliest 491.9 ps at u_tile_6/u_sw_router.instruction[2]$_DFFE_PP_/CLK
   check-clock: latest 620.7 ps at g_bank[7].u_arbiter.u_reply_buffer.row[42]$_DFFE_PP_/CLK
   check-clock: late arrivals alone spread over 59.3 ps
   check-clock: FAIL latency 491.9 to 620.7 ps (limit 600), skew 128.8 ps with derates (limit 100), slow

At FF it passes, 265.6 to 345.1 ps with 79.5 ps of skew. Flat timing thus
confirms the view's figures within 4 ps. The earliest register is in tile 6
and the latest in a bank arbiter's reply buffer behind its unit gate. The two
corners took 7.5 minutes in the plain timer.

Power ratios
------------

The array bench's runs ``workload``, ``dyn_load``, ``idle`` and ``two_tiles``
are built once more with SAIF output (``scripts/power_window.sv``). The
simulator counts a dump from time 0 whenever it starts, so each run is dumped
twice, to the start and to the end of the window that it prints, and
``scripts/power_activity.py`` takes the difference. It gives every register
output and input port of each tile copy and of the top its toggle rate and
duty, and counts each SRAM's accesses from its gated clock. A register that
the dump lacks takes the mean rate, because the timer otherwise iterates its
activity passes without end. ``flow/power_report.tcl`` then runs
``report_power`` once for each copy, and ``scripts/power_ratios.py`` adds the
copies' standard-cell power (the total less macros) and the SRAMs at the
specification's figures, and takes the higher of ``workload`` and
``dyn_load`` as full load.

.. list-table:: Power at TT (mW), estimate
   :header-rows: 1

   * - Run
     - Eight tiles
     - Top's own cells
     - SRAMs
     - Total
   * - workload
     - 113.7
     - 13.4
     - 32.4
     - 159.5
   * - dyn_load
     - 23.1
     - 5.6
     - 8.1
     - 36.8
   * - idle
     - 2.7
     - 4.5
     - 2.0
     - 9.2
   * - two_tiles
     - 13.3
     - 5.4
     - 6.1
     - 24.7

Idle cells draw 7.2 mW against 127.1 mW at full load (5.7%), and two tiles
with their SRAMs 24.7 mW against 159.5 mW (15.5%). These are estimates. They
rest on RTL activity carried to the netlist through the registers alone (the
timer spreads it through the logic by probability), on the routed tile and
the top's placement, which has no clock tree yet, on the typical corner, and
on the specification's SRAM figures rather than the macro's Liberty. All of the
top's registers and 97.7% of the routed tile's were found in the dumps. The
tile's others are the 128 flops of two static router output FIFOs that the
RTL has since changed, and 19 registers that the simulator leaves out of its
dump. An idle tile draws 0.34 mW, three quarters of it in its
clock tree. The ``two_tiles`` run keeps its two tiles far below full load
(4.2 and 6.8 mW against about 14 mW a tile in ``workload``), so its ratio says
little about two tiles at full rate.

The first ``make check-power`` on this data failed, correctly: the top was
placed again while it ran, and the top's activity, written from the earlier
placement, no longer matched eight of its pins (``power-report: FAIL
array_top: 8 of 11266 activities match no pin``). A second full run on the
new placement passed with the figures above. It took 23 minutes on four
threads, nearly all of it in ``report_power``, which takes one to two minutes
a copy.

``make check-power`` on the placed tile, whose netlist has no clock tree,
gives lower figures, mostly because an idle tile then draws only its
registers' clock pins:

.. list-table:: Estimates on the placed and the routed tile (TT)
   :header-rows: 1

   * - Tile netlist
     - Idle tile
     - Full load, cells
     - Idle ratio
     - Two-tile ratio
   * - placed (current RTL, 99.7% of registers found)
     - 0.11 mW
     - 112.7 mW
     - 4.8%
     - 14.2%
   * - routed (97.7% found)
     - 0.34 mW
     - 127.1 mW
     - 5.7%
     - 15.5%

Flat timing
-----------

``flow/flat_timing.tcl`` times the routed top with every tile copy as the
tile's own routed netlist, one session for each mode (``func``, ``shift``,
``bist``) and corner (SS, FF), and ``make flat-timing`` runs all six. The
loading is shared with the clock check (``flow/flat_design.tcl``): the top's
parasitics, then the tile's for each copy with ``read_spef -path``. The mode's
SDC is read with ``clock_tree_built`` set, so the port budgets count from the
mean clock arrival over every register of the array, the tiles' included. The
5% derates and the 37 ps and 8 ps uncertainties are set again after the SDC,
so that a mode whose SDC lacks them can't pass. A session fails on a negative
setup or hold slack, an unconstrained endpoint, a loaded net without
parasitics (which a stale or wrong file would leave), a missing file or a line
of the endpoint or parasitics report that it can't read. The timer also lists
the first stage of both reset synchronizers as unconstrained, although the SDC
bounds the wire from the reset pin with ``set_max_delay``, so an endpoint with
a finite slack is counted apart and the report names it. The bad case is
eight small tiles behind one top flop and six delay cells, each tile with six
more before its first flop. Each half fits the period, and the whole path
misses it by 690.7 ps at SS. The same case at FF, where the path fits, is
read once more without the top's parasitics, and is refused for the seven
nets that then have none.

We ran it on the routed top of the old floorplan, built by ``make
array_top-backend`` at commit ``5822847`` on the tile of ``release_1``. That
build gave the same layout as ``first_make_backend`` in ``runs.csv`` (55,912
cells, +10.5 ps setup and +11.6 ps hold in the flow).

.. list-table:: Flat timing of the routed top, eight routed tiles (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (TNS)
     - Hold (TNS)
     - Unconstrained
   * - func
     - SS
     - -6.1 (-6.1)
     - +26.7 (0)
     - 0
   * - func
     - FF
     - +227.2 (0)
     - +9.9 (0)
     - 0
   * - shift
     - SS
     - +908.1 (0)
     - +26.7 (0)
     - 0
   * - shift
     - FF
     - +1082.4 (0)
     - +9.9 (0)
     - 0
   * - bist
     - SS
     - -6.1 (-6.1)
     - +26.7 (0)
     - 0
   * - bist
     - FF
     - +227.2 (0)
     - +9.9 (0)
     - 0

The one failing end is the same in ``func`` and ``bist`` (from
``build/checks/flat/func_slow.rpt``, columns trimmed)::

   Endpoint: scan_out[29] (output port clocked by clk)
     600.19  600.19   clock network delay (propagated)
      79.31  679.50 ^ g_bank[6].u_arbiter.u_stream.rd_count[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
     105.62  856.35 v rebuffer19752/Y (INVx8_ASAP7_75t_L)
     160.62 1016.98 ^ rebuffer11188/Y (INVx2_ASAP7_75t_SL)
       1.00 1191.73 ^ scan_out[29] (out)
     512.70 1762.70   clock network delay (propagated)
     -37.00 1725.70   clock uncertainty
      19.89 1745.59   clock reconvergence pessimism
             1745.59 ^ u_tile_5/u_rx_e_sn.u_fifo.entry[48]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    -560.00 1185.59   output external delay
              -6.14   slack (VIOLATED)

The last flop of chain 29 drives its scan output through six inverters, and
the 560 ps budget counts from the register that the SDC's ``at_mean_arrival``
picks nearest the mean arrival. Flat, that mean is 550.7 ps over the 61,571
registers on ``clk``, four fifths of them in the tiles, and the register
picked is in tile 5, whose early capture arrival is 512.7 ps. The top's
sign-off sees the tiles as timing views and takes the mean over the top's own
registers (574 ps), so the same end has more room there. A sign-off run of the
slack check alone on this layout (``--only slack``, 17 minutes on four cores)
gave +21.8 ps at ``scan_out[29]``, against a register of bank 5 at its late
arrival, and failed only at its known end, -2.2 ps at the register port's read
data (``result_data[12]``, +17.1 ps flat), with hold at +11.5 ps. The path is
the one to mend: the output needs about 10 ps, by a stronger driver or a
shorter wire to the pin. The worst hold is at FF, +9.9 ps at the W edge
relay's inward registers (``w0_sn_in_data`` to ``u_relay_w0_sn``), against
+11.5 ps with the tiles as views.

The layout tool's timer runs a session in about 19 seconds (all six in 1
minute 53 on four threads). The plain timer took 11 minutes and 5.6 GB for the
``func`` SS session, and gave +15.8 ps setup and +26.7 ps hold. Inside the
logic the two agree within 5 ps (the bank 5 SRAM address path: +10.5 ps and
+15.8 ps). The difference at ``scan_out[29]`` is the reference register: the
plain timer's ``at_mean_arrival`` picked one of the top's
(``g_bank[2].u_arbiter``), and that timer takes its late arrival (585.0 ps)
with no pessimism removed, which gives +46.1 ps there. Sign-off's timer counts
the reference register the same way. The layout tool takes the early arrival,
as for any capturing clock, and we keep its figure, the lower of the two. On
the bad case both give -690.7 ps. Paths into and out of the SRAMs rest on
their typical view with the SDC's 10% derate, so their slacks are estimates.
Full load for the drop limits
-----------------------------

Sign-off judges the drop at the power of the ``workload`` run, in which
every FPU, static link and data bank is busy but the dynamic links carry no
word in the window. Full load also has every dynamic link moving a word each
cycle, so the shares of 0.6% at the tile and 1.8% at the top had to be
divided by the ratio R of full-load power to the power that sign-off takes.

``make check-power`` now also writes each cell's power for every copy
(``report_power -instances``) and the words on every tile link in the window,
counted from the time that each link's valid is high, since a link stage
holds valid for exactly one cycle a word. On the static edge links these
counts give 1,000 words in ``workload``, as the bench's own window count
does, and ``dyn_load`` moves 0.26 to 0.55 words a cycle on a row link. Cells
whose names carry no unit (glue logic, buffers, hold cells, the clock tree)
take the unit of most of their loads, then of their drivers.
``scripts/full_load_power.py`` then adds up the dynamic network's cells in
each of the 8 copies of both runs and fits their power against the link
words, and does the same for the top's bank arbiters and relays. No run
moves a word on a dynamic edge link, so the relays' figure comes from the
static relays, the same module, which pass two words a cycle in
``workload``::

   full-load: tile: dynamic network 0.208 pJ a link word (in and out ends counted), 0.278 mW at no words, fit within 0.013 mW over 16 copies and runs
   full-load: link stages in workload: 0.157 pJ a link word, from the static stages at 8.00 words a cycle against the idle dynamic ones
   full-load: top: arbiters 0.304 pJ a word (fit within 0.008 mW), relays 0.314 pJ (within 0.015 mW)
   full-load: u_tile_6: 14.862 mW in workload at 0.00 link words a cycle, 1.333 mW more at 8
   full-load: top cells: 12.613 mW in workload, 5.898 mW more (arbiters 3.890, relays 2.007)
   full-load: tile R = 1.174: u_tile_6 at full load 16.195 mW against 13.793 mW of u_tile_0 in workload
   full-load: top R = 1.110: 187.554 mW at full load against 168.956 mW (8 x 13.793 tile, 12.613 top cells, 46.0 SRAM)

The tile's R has two parts. The copies differ by up to 16% in ``workload``
(12.82 mW in ``u_tile_5`` to 14.86 mW in ``u_tile_6``), while the tile's
sign-off takes ``u_tile_0`` at 13.79 mW, which gives 1.078. The loaded links
then add 1.33 mW to every copy, which gives 1.090 on ``u_tile_6``. The static
link stages, the same modules as the dynamic ones, take 0.157 pJ a word at a
full word a cycle, against 0.208 pJ for the whole dynamic network in the
fit, so the fit does not understate the stages at the higher rate.

.. list-table:: Drop limits
   :header-rows: 1

   * - Level
     - Before (the share at full load)
     - After (share / R)
     - Last measured drop
   * - tile
     - 0.6%
     - 0.51%
     - 0.42% (``release_1``), within both
   * - top
     - 1.8%
     - 1.62%
     - VDD 5.45%, over both, fed at the M9 pin shapes

The new limits are not in force yet. A ``[limits] ir_drop_pct`` entry in
``signoff/tile.toml`` or ``signoff/array_top.toml`` is refused
(``limits.ir_drop_pct is already set, to another value, by an included
file``), so the figures have to go into the locked limits files, where both
validate. ``signoff/pending`` keeps ``ir_full_load`` open until then. The
same ``check-power`` run, on the routed tile of this run, gave idle cells at
5.9% and two tiles at 15.4% of full load.

The figures are estimates in the way that the power ratios are, and some
parts of the method are weaker than the rest:

* The fit reaches at most 0.55 words a cycle on a link, and full load is
  taken at 1 by extrapolating it in a straight line.
* The network interface is left at its ``workload`` figure (0.53 mW a copy),
  because it draws less in ``dyn_load`` (0.44 mW), so its power does not
  follow the link words.
* Each arbiter's own level also holds the stream engine's bank access, which
  is busier in ``workload``, so the arbiters' 0.304 pJ may be low.
* R scales the whole level's drop, while the added current lies in the
  routers' band and at the link stages, under the band's wider straps.

Power on the final netlists
---------------------------

``make check-power check-full-load CHECK_STAGE=final THREADS=4`` now reads
the routed tile and the routed top of run ``release_2``, each with its own
parasitics, at SS and at TT. The activity is worked out once, and each corner
gets its own report set in ``build/checks/power/final_SS`` and
``final_TT``. The verdict takes the higher of the two corners for each ratio,
and ``check-full-load`` gives R at both. The timer sessions now run in the
layout tool's timer, which gave the same cell figures as the plain timer
(28,304 cells of one tile copy within 0.05 uW, 10.873 mW in all) in 5
seconds against 3 minutes. The two checks together took 9 minutes 39
seconds at ``THREADS=3``: 1.5 minutes for the activity, 2 for the 16 timer
sessions and 6 for R, most of it in reading the top's netlist once a corner.

.. list-table:: Power of the final netlists (mW), estimate
   :header-rows: 1

   * - Run
     - Corner
     - Eight tiles
     - Top's own cells
     - SRAMs
     - Total
   * - workload
     - SS
     - 87.5
     - 13.1
     - 32.4
     - 132.9
   * - dyn_load
     - SS
     - 19.7
     - 6.9
     - 8.2
     - 34.8
   * - idle
     - SS
     - 4.0
     - 6.0
     - 2.0
     - 12.0
   * - two_tiles
     - SS
     - 12.1
     - 6.6
     - 6.1
     - 24.8
   * - workload
     - TT
     - 112.4
     - 16.1
     - 32.4
     - 160.9
   * - dyn_load
     - TT
     - 22.3
     - 8.3
     - 8.2
     - 38.8
   * - idle
     - TT
     - 2.9
     - 7.2
     - 2.0
     - 12.1
   * - two_tiles
     - TT
     - 12.9
     - 8.0
     - 6.1
     - 27.0

.. list-table:: Ratios and R on the final netlists
   :header-rows: 1

   * - Corner
     - Idle cells / full load
     - Two tiles / full load
     - Tile R
     - Top R
   * - SS
     - 10.0%
     - 18.6%
     - 1.146
     - 1.096
   * - TT
     - 7.8%
     - 16.8%
     - 1.174
     - 1.112

Both ratios pass at both corners, and SS gives the higher ones. The idle
tiles draw 4.0 mW at SS against 2.9 mW at TT, because leakage grows about
sevenfold there while the switching power falls with the lower supply. The
routed top with its clock tree draws 16.1 mW of its own in ``workload`` at
TT, against 13.4 mW when it was placed, and 7.2 mW idle against 4.5 mW.

R is lower at SS, where the dynamic links' added switching power shrinks with
the supply while the SRAMs stay at their fixed figures. The tile's R at TT is
1.174, as before. The top's R at TT rises from 1.110 to 1.112 on the routed
top, whose own cells draw more, so 1.8 / 1.112 gives 1.61% at the
workload's power, below the 1.62% in force. At SS, 1.8 / 1.096 gives 1.64%.
The lines that decide it (``build/checks/power/full_load_final_TT.log``)::

   full-load: top cells: 16.140 mW in workload, 6.592 mW more (arbiters 4.145, relays 2.447)
   full-load: top R = 1.112: 191.736 mW at full load against 172.499 mW (8 x 13.795 tile, 16.140 top cells, 46.0 SRAM)
   full-load: PASS tile R 1.174, drop at the workload's power at most 0.6 / 1.174 = 0.51%; top R 1.112, at most 1.8 / 1.112 = 1.61%

The figures rest on RTL activity carried through the logic by probability, as
before. The sign-off command's own power check, which simulates the routed
tile's netlist, gives the tile 5.46 mW at SS in ``workload``, half of the
10.87 mW that this estimate gives ``u_tile_0``. The ratios and R are shares
of one estimate, so they carry less of that difference than the absolute
figures do.

What was not run
----------------

* BIST and the unknown-output check on the placed and the routed top, which
  need the top's netlist of that stage
  (``make check-bist check-xprop CHECK_STAGE=final``).
* The unknown-output check in scan shift and BIST modes, where it holds
  ``scan_en``, ``scan_mode`` and ``bist_mode`` low.
* Flat timing and the flat clock check on the top's new floorplan, which was
  still being built.
* ``make signoff`` as a whole. Its steps were run on their own: the build of
  the top, its views, ``flat-timing``, ``check-clock-top`` and the sign-off
  command's slack check of the top.
