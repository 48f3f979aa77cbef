Tile: sign-off pass
===================

Run ``release_2``: a clean checkout of commit ``6dd9647`` (the frozen RTL, the
pin stub ECO), ``make THREADS=4 tile-backend``, then ``signoff run
signoff/tile.toml -j 6 --record``, which wrote ``runs/signoff.csv``. The run
took 34 minutes on a machine shared with the top's builds.

Every check that applies passes::

    PASS  lock, size, structure, design, lvs, routing, electrical, parasitics,
          equiv, slack, corners, placement, rtl, grid, crossings, exceptions,
          constrained, clocks, sdc, bench, coverage, drc, power, ir, gatesim,
          mutants
    N/A   frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS tile: 26 passed

The DRC deck ran on 36 of the die's 81 windows, which is the command's own
draw; the pin stub ECO's search covers the whole die for the rule that broke
in ``release_1`` (``runs/tile_drc.rst``).

.. list-table:: Figures (``build/signoff/tile/report.json``)
   :header-rows: 1

   * - Figure
     - ``release_1``
     - ``release_2``
   * - Setup slack, SS
     - +61.1 ps
     - +61.2 ps
   * - Hold slack, FF
     - +12.2 ps
     - +12.2 ps
   * - Clock latency (mean), skew, port skew
     - 216 ps, 28 ps, 16 ps
     - 216 ps, 28 ps, 16 ps
   * - Static drop
     - 0.42%
     - 0.42% (2.9 mV)
   * - Power, workload window, TT
     - 6.55 mW
     - 6.55 mW
   * - Coverage, lines and branches
     - 97.6%, 96.9%
     - 97.6%, 96.9%
   * - Mutants, all and control
     - 93.3%, 95%
     - 93.3%, 95%
   * - DRC markers judged
     - 1 (V0.M1.AUX.3)
     - 0
   * - Placed cells, cell area, die
     - 28,304, 4,564.8 um\ :sup:`2`, 6,697.3 um\ :sup:`2`
     - 28,304, 4,564.8 um\ :sup:`2`, 6,697.3 um\ :sup:`2`

``die_area_um2`` of the tile at 58% starting utilization is 6,697.29
um\ :sup:`2` (81.864 x 81.810 um).
