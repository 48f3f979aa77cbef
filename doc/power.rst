Power and static drop
=====================

The array takes its supply from a bump array at 50 um pitch, VDD and VSS
alternating, over the top's M8 and M9 mesh. Each tile is fed through the
patches on its M6 straps under the top's M7 straps (specification, Floorplan
and constraints, Power grid). This page gives the power of the tile and of
the array top with its tiles, and the static drop on each supply net, for the
three loads that integration plans for: full load, idle, and two tiles running
with six idle. Figures are at SS (0.63 V, 100 C), where the targets stand and
the drop is signed off, and at TT (0.70 V, 25 C). Every figure comes from the
final routed netlists of run ``bist_hold`` (commit ``e85310e``), whose top has
the bank arbiters' core clock gates, the clock balance on the routed wires
and the units' wait for the BIST collars (run records Clock gates for the
bank arbiters and BIST hold).

Bench runs
----------

The array bench's runs below each print a 1,000-cycle window in their steady
state, and every figure here is taken over that window.

.. list-table::
   :header-rows: 1

   * - Run
     - Load in the window
     - Used for
   * - ``workload``
     - every tile runs the matrix kernel, with every FPU, static link and data
       bank busy each cycle, and the dynamic links idle
     - full load for the power targets, and the drop
   * - ``dyn_load``
     - block transfers on every dynamic link (0.26 to 0.55 words a cycle on a
       row link) and read streams on every bank
     - the power of a dynamic link word, for R
   * - ``idle``
     - clock running, no kernel
     - idle
   * - ``two_tiles``
     - tiles 0 and 2 run, and tile 0's block writes to bank 2 cross idle tile 1
     - two tiles running, six idle

Power
-----

``make check-power CHECK_STAGE=final`` takes each run's register and port
activity from the RTL simulation, sets it on the routed netlists of both
levels with their parasitics, and lets the timer carry it through the logic
by probability. Each of the eight tile copies gets its own activity. The
SRAMs are not taken from their Liberty. They stand at the specification's
fixed figures, 4 mW for a 256x64 bank and 7 mW for a 256x128 bank accessed
every cycle and 0.2 mW deselected, prorated by each bank's accesses in the
window. All power figures are therefore estimates.

The estimate's tables split each level's power into the dynamic power of the
clock network, the registers and the other logic, the leakage of all cells,
and the SRAMs. The last two columns are the targets' ratios against full
load, which is the ``workload`` run with every dynamic link also busy
(``make check-full-load``, below), on the same basis: idle standard-cell
power at most 15% of full load, and two tiles running with six idle at most
35% of full load, cells and SRAMs together. The tile's rows are
``u_tile_0``, which runs in ``two_tiles``. The unit rows add up each unit's
cells by their names. Cells that carry no unit's name (the clock tree, the
unit clock gates, port buffers and hold buffers) are counted in a row of
their own.

.. include:: power_tables.inc

Both ratios pass at both corners and are higher at SS, where leakage is
about seven times that at TT: by the estimate, idle cells draw 6.2% of full
load at SS and 4.3% at TT, and two tiles with six idle 15.4% and 13.5%. An
idle tile draws 0.50 mW at SS, 0.23 mW of it leakage and most of the rest in
its clock tree. The FPU draws three fifths of a tile at full load. The top's
own cells draw 13.7 mW at SS in ``workload``, most of it in the bank wrappers
and arbiters (7.0 mW) and in the clock tree and buffers (4.8 mW); idle, the
arbiters' core gates hold the wrappers and arbiters to 0.81 mW.

The estimate is high for deep logic. The sign-off command's power check,
which simulates the routed netlist, gives ``u_tile_0`` 5.46 mW at SS in
``workload`` against the 10.87 mW here. Nearly all of the difference is in
the FPU (1.58 mW there against 6.52 mW), whose deep datapath the timer's
probabilities make toggle far more than the simulation does, while the core
and the static router come out 16% higher here. The drop below rests on the
sign-off command's own power.

The ratios are therefore also taken on the sign-off command's simulation
(specification, Floorplan and constraints, Power targets), and the larger
stands. The simulation tables take each level's cells from the sign-off
command's power run of each bench run (``make drop-runs``, below), with
every tile site at the tile's own run: a running tile's where that site's
tile runs, and the idle tile's where it doesn't (two running and six idle in
``two_tiles``). The SRAMs stand at the same figures as in the estimate, and
full load is ``check-full-load``'s on this basis.

By simulation the idle array draws 6.51 mW of cells at SS, 2.49 mW of them
in the top's own cells, against 66.94 mW at full load: 9.7%, and 6.7% at TT.
Two tiles with six idle come to 19.0% at SS and 17.0% at TT. Those are the
larger of the two bases at both corners, and pass. On the layouts of release
1.0, before the arbiters' core gates (run ``power_bases_1.0``), the idle
array drew 9.55 mW at SS, 5.53 mW of it in the top's own cells: 14.3%, where
the estimate gave 8.9% (and release 1.0 stated 10.1%, against the workload
alone).

Full load with every dynamic link busy
--------------------------------------

The ``workload`` run leaves the dynamic links idle, while at full load every
dynamic link also moves a word each cycle. ``make check-full-load`` fits the
dynamic network's power against the link words of ``workload`` and
``dyn_load`` and adds the power of a word a cycle on every link. R is the
ratio of that full load to the power that sign-off takes (Project checks of
the targets that sign-off does not measure, Full load for the drop limits).

.. list-table:: R on the final netlists of run ``bist_hold``
   :header-rows: 1

   * - Corner, basis
     - Tile
     - Top with its tiles
     - Array at full load
   * - SS, estimate
     - 1.146
     - 1.094
     - 160.5 mW
   * - SS, simulation
     - 1.180
     - 1.108
     - 112.9 mW
   * - TT, estimate
     - 1.174
     - 1.109
     - 191.9 mW
   * - TT, simulation
     - 1.191
     - 1.124
     - 127.3 mW

The larger R of each level and corner stands: the simulation's at both. At
SS it sets the drop limits at the workload's power to 0.6% / 1.180 = 0.51%
for the tile and 1.8% / 1.108 = 1.62% for the top, which are the locked
limits, so the sign-off command's own drop check holds the design to them
(``check-full-load`` confirms it on the drop runs).

Static drop
-----------

The drop comes from the sign-off command's power and drop checks
(``signoff run ... --only power,ir``), one run for each level, bench run and
corner (``make drop-runs``, or one of them, such as ``make
drop-tile-SS-idle``). The command simulates the level's final netlist through
the run's window, computes each cell's power with extracted parasitics, and
solves the grid with ideal supplies at the feed points: at the tile's M6 pin
patches for the tile, and at the bumps for the top. At the top, every tile
site draws the power that the tile's own run of the same bench run and
corner gives ``u_tile_0``, and every SRAM its every-cycle figure (4 or 7 mW)
on top of its Liberty's, whatever the run, so the SRAM part of the top's drop
is that of full load in every row. VSS is given as its rise above ground.

The static drop is linear in the currents that the cells draw. Full load is
therefore the ``workload`` run with every drop scaled by R of its level and
corner, which spreads the links' added current over the whole level in
proportion to the workload's. The added current lies in the routers' band and
at the link stages, so the scaled figure is an estimate. The specification's
limit is 3% at 1.25 times full-load power, of which the tile takes 0.6% and
the top 1.8% at full load, and the two add.

.. include:: drop_tables.inc

At SS, the sign-off corner, the top's drop at full load is 1.483% (VDD)
against its 1.8% share, and the tile's 0.497% (VSS) against 0.6%. The two
levels add to 1.98% against 2.4%, and 1.25 times full load gives 2.48%
against the 3% limit. At the workload's power, where the limits in force
stand, the tile's 0.421% and the top's 1.338% are within 0.51% and 1.62%.
The top's worst pins at SS lie by the data banks: on VDD at a buffer of
bank 4's SRAM clock gate beside that SRAM, and on VSS at bank 2's SRAM
supply pins, where each SRAM's current comes up through its own M5 and M6
straps. At TT the tile drops 0.418% (VSS) and the top 1.317% (VDD) and
1.299% (VSS, at a clock buffer by the W edge), so SS gives the larger drop
at the workload's power at both levels. At full load the tile's TT figure,
0.498%, is slightly above its SS figure, because R is higher at TT; the
top's, 1.480% (VDD), stays below its SS figure.

The SRAM figure of the drop analysis is each macro's Liberty power plus the
specification's figure, 6.4 mW for a data bank and 7.1 mW for a code bank
where the specification gives 4 mW and 7 mW, so the top's drop is
pessimistic at the SRAMs by about 19 mW of 121.1 mW. In its ``idle`` and
``two_tiles`` runs the top also puts ``u_tile_0``'s power of the same run in
every tile site. In ``two_tiles``, where tile 0 runs, all eight sites then
draw a running tile's power, so that row bounds the drop of two running tiles
from above.

The idle drops fall far less than the power does. At the top the SRAMs keep
their fixed figures, so the idle array still draws 53.8 mW at SS and drops
0.967% (VDD) at a code bank's pins and 1.103% (VSS) at a clock buffer by the
W edge. In the idle tile the clock tree draws 0.30 mW
of its 0.50 mW through a few buffers, and the drop there is 0.174% (VDD)
next to a leaf buffer, against 0.391% in ``workload`` at eleven times the
power.

The picture shows the top's drop at full load at SS, run
``drop-array_top-SS-workload`` scaled by R = 1.108, VDD on the left and the
VSS rise on the right, each 4 um bin coloured by its worst pin from blue (no
drop) to red (1.8%, the top's share at full load). The tiles and SRAMs are
grey, because the top's analysis sees each of them as one block at its supply
pins.

.. image:: images/array_top_drop_SS.png
   :width: 520
   :alt: static drop of the array top at full load at SS, VDD and VSS

Runs
----

All sixteen runs of ``make drop-runs`` (four bench runs at two corners for
each level) were made as a step of run ``bist_hold``, on its layouts, two
jobs each and three at a time beside the sign-off runs of both levels, in
91 minutes in all. None was left out. The runs of release 1.1 (run
``release_1.1``) are in its run record; the tile's figures here equal them,
since the tile's layout is the same.
