Power ratios by simulation on the release 1.0 layouts
=====================================================

Run ``power_bases_1.0`` took the power of the four bench runs
(``workload``, ``dyn_load``, ``idle`` and ``two_tiles``) from the sign-off
command's own power check, on the layouts of release 1.0 rebuilt from commit
``e5ca9a9``, whose RTL, constraints and flow are those of ``25528d4``, on
2026-12-21. The rebuilt levels have release 1.0's cell counts and areas
(tile 28,304 cells and 4,564.8 um2, top 49,889 cells and 7,847.2 um2). Each level, run and corner had a run
of its own with its own output folder, as ``make drop-runs`` makes them but
with ``--only power``, two jobs each and up to six side by side. A tile's run
took 17 to 33 minutes and a top's 17 to 19. The first two runs of the top
were lost to a configuration that gave the tile's power as zero, which the
command refuses. The estimate came from ``make check-power`` on the same
netlists.

Release 1.0 stated the idle ratio as 10.1% of full load at SS. That figure is
the estimate's, whose timer probabilities put the FPU at about four times its
simulated power, and its full load was the ``workload`` run alone, without
the dynamic links' power.

Figures at SS
-------------

The tile's run simulates ``u_tile_0`` in the array bench, and the top's run
gives its own cells as ``power_mw`` less ``macro_power_mw`` (the tile sites
and the SRAMs).

.. list-table:: Cell power by simulation at SS (mW)
   :header-rows: 1

   * - Bench run
     - Tile (``u_tile_0``)
     - Top's own cells
     - Array, as the ratios count it
   * - ``workload``
     - 5.458
     - 11.908
     - 55.573 (8 running)
   * - ``dyn_load``
     - 2.278
     - 6.607
     - 24.835 (8 running)
   * - ``idle``
     - 0.502
     - 5.525
     - 9.545 (8 idle)
   * - ``two_tiles``
     - 2.973
     - 6.048
     - 15.009 (2 running, 6 idle)

The link word's energy, fitted from ``workload`` and ``dyn_load`` on the
same basis, is 0.153 pJ in the tile (both ends counted), 0.131 pJ in a bank
arbiter and 0.254 pJ in a dynamic relay, against 0.164, 0.255 and 0.280 pJ in
the estimate. Full load adds 0.981 mW to each tile and 3.302 mW to the top's
cells, so the array's cells draw 66.72 mW at full load by simulation, against
114.14 mW by the estimate.

.. list-table:: Ratios at SS on both bases
   :header-rows: 1

   * - Figure
     - Estimate
     - Simulation
     - Limit
   * - Idle cells / full-load cells
     - 8.9%
     - 14.3%
     - 15%
   * - Two tiles, cells and SRAMs / full load
     - 17.0%
     - 21.3%
     - 35%
   * - R, tile
     - 1.146
     - 1.180
     - sets the bar
   * - R, top
     - 1.096
     - 1.110
     - sets the bar

The idle ratio by simulation is 14.3%, within the limit but within a tenth of
it. The simulation counts no glitches, so the design gets a change that
lowers idle power (record ``idle_power_gating``). The idle array's 9.55 mW is
5.53 mW of the top's own cells and 8 x 0.50 mW of tiles: the top draws more
than all eight idle tiles.

R is larger by simulation at both levels, so the drop at the workload's
power must stay within 0.6 / 1.180 = 0.50% at the tile and 1.8 / 1.110 =
1.62% at the top (the locked limits are 0.51% and 1.62%). Release 1.0's
drops, 0.421% and 1.327% at SS, are within both. ``make check-full-load``
now holds the design to these bars.

Figures at TT
-------------

The TT runs were still going when this record was first written; their
figures follow below when they are in.

What was not run
----------------

The drop (``ir``) was not part of these runs: the drop figures of release
1.0 stand in its own record. These runs count no glitch power.
