Static drop at SS
=================

Runs ``drop-tile-SS-workload`` and ``drop-array_top-SS-workload``: the
sign-off command's power and drop checks on the routed tile and top of run
``release_2`` at SS (0.63 V, 100 C), with the configurations and make
targets of commit ``bdea0d8``, four jobs each (``make drop-tile-SS-workload
drop-array_top-SS-workload SIGNOFF_JOBS=4``; the tile's was run before the
target existed, with the configuration's defaults, which are the same
settings). The tile's run took 22 minutes
and the top's 51, of which 35 in the drop of its two nets.

Cause
-----

The sign-off configurations left the power corner at the command's default,
TT, while the targets stand at SS. A static drop as a share of the supply goes
with power over the square of the supply. The cells' power falls at SS about
as the square of the supply, but the SRAMs draw their fixed figures at every
corner, so the top's share of drop had to grow there.

Fix
---

Both configurations now set ``power.corner`` from a setting ``power_corner``
(default SS), and the bench run from ``workload`` (default
``test=workload``), so that ``-D power_corner=TT -D workload=test=idle``
gives another run without an edit. The specification gives the reason
(Floorplan and constraints, Power grid).

The first run of the top at SS drew no power in the tiles. The command takes
a hardened block's power from a whole run of the block that judged its GDS,
and the tile's run here was of power and drop alone, so the top's power check
noted that the tile had only what Liberty and ``power.macro_mw`` state, and
the drop analysis got 0 W for each tile site. ``make drop-array_top-SS-RUN``
now writes a run-time copy of the top's configuration with ``macro_mw.tile``
set to the tile's own figure from its run of the same bench run and corner,
5.458 mW here. ``make signoff`` runs the tile whole first, at the same
corner, so the top takes the tile's figure there without it.

Results
-------

.. list-table:: Static drop of the workload run, fed at the tile's M6 pins and the top's bumps
   :header-rows: 1

   * - Level
     - Corner
     - Power
     - VDD
     - VSS
     - Limit
   * - tile
     - TT (``drop-tile-TT-workload``)
     - 6.55 mW
     - 0.392% (2.74 mV)
     - 0.418% (2.93 mV)
     - 0.51%
   * - tile
     - SS
     - 5.46 mW
     - 0.391% (2.46 mV)
     - 0.421% (2.65 mV)
     - 0.51%
   * - top
     - TT (``release_2``)
     - 132.3 mW
     - 1.04% (7.3 mV)
     - 1.09% (7.6 mV)
     - 1.62%
   * - top
     - SS
     - 120.8 mW
     - 1.270% (8.00 mV)
     - 1.326% (8.35 mV)
     - 1.62%

From ``build/signoff/drop-array_top-SS-workload/report.json``::

   120.8 mW on the run test=workload, mode func, corner SS
   1.2703 % (at most 1.62), 8 mV at g_bank[4].u_data_bank.u_ram (70.568, 64.272)
   1.3256 % (at most 1.62), 8.35 mV at g_bank[2].u_data_bank.u_ram (245.96, 299.352)

SS gives the larger drop at the workload's power at both levels, by 0.7% at
the tile (VSS) and by 22% at the top, where the ten SRAMs draw 65.3 mW of the
120.8 mW. The tile's VDD is 0.392% at TT against 0.391% at SS. Scaled by R at SS
(1.146 and 1.096, ``make check-full-load CHECK_STAGE=final``), full load gives
0.483% at the tile and 1.453% at the top, within their shares of 0.6% and
1.8%, and 1.94% for both levels together against 2.4%. At TT, where R is
higher, the tile's full load gives 0.491%, slightly above its SS figure.

The SRAM power of the drop analysis is each macro's Liberty power plus the
``power.macro_mw`` figure, 6.4 mW for a data bank and 7.1 mW for a code bank,
where the specification gives 4 mW and 7 mW for an access every cycle. The
drop is therefore pessimistic at the SRAMs by about 19 mW in all. The top's TT
figures are those of the whole run of ``release_2``, whose reports were not at
hand, so their worst places are not given. The tile's TT run was made
afterwards with ``make drop-tile-TT-workload``.

Not run
-------

The other bench runs and the TT runs of ``make drop-runs`` are listed with
their state in Power and static drop.
