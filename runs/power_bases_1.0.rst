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

The idle ratio by simulation is 14.3% at SS, within the limit but within a
tenth of it (13.5%). The simulation counts no glitches, so the design gets a change that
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

.. list-table:: Cell power by simulation at TT (mW)
   :header-rows: 1

   * - Bench run
     - Tile (``u_tile_0``)
     - Top's own cells
     - Array, as the ratios count it
   * - ``workload``
     - 6.545
     - 14.500
     - 66.864
   * - ``dyn_load``
     - 2.554
     - 7.861
     - 28.293
   * - ``idle``
     - 0.355
     - 6.494
     - 9.333
   * - ``two_tiles``
     - 3.426
     - 7.149
     - 16.130

Full load is 81.06 mW of cells by simulation (145.54 mW by the estimate).
The idle ratio is 11.5% by simulation and 6.9% by the estimate, two tiles
19.6% and 15.2%, and R is 1.191 at the tile and 1.126 at the top (1.174 and
1.111 by the estimate). At TT the top's idle cells draw more than at SS
(6.49 against 5.53 mW), since their clock power grows with the square of the
supply and their leakage is small, while the tiles' idle power falls with
their leakage. SS gives the larger ratios, so SS is the corner judged.

The bars from R by simulation at TT would be 0.50% and 1.59%. The drop is
signed off at SS, where the larger R gives 0.50% and 1.62%, and release
1.0's drop at TT (0.418% at the tile, 1.157% at the top) is within both TT
bars too.

What was not run
----------------

The drop (``ir``) was not part of these runs: the drop figures of release
1.0 stand in its own record. These runs count no glitch power.
