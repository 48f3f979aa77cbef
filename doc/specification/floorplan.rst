Floorplan and constraints
=========================

The tile is hardened once and placed eight times in the array top. Its die is
a square sized from the first synthesis, its links leave each edge in an
order that lines up with the neighbour's, and its supply pins sit where the
top's straps will cross. The top places the tiles in two rows, row 1 turned by
180 degrees, with the SRAMs along both long sides. This page derives the sizes
and margins that the flow's settings (``flow/tile.tcl`` and
``flow/array_top.tcl``) and the constraints (``constraints/``) use.

Tile size
---------

The die is square at 58% starting utilization: the core's area is the
synthesized cell area divided by 0.58, before the scan swap, taps, port
buffers and repair add their share. Rows are 0.27 um high, and one row height
is left free at the N and S edges, so that the rails and straps stay inside
the die and the pins there have room. The width is held at 0.216 um over a
multiple of 0.432 um. That is a whole number of 0.054 um sites, and it puts a
pin at x and its mirror at W - x on the M5 tracks alike (0.012 um over a
multiple of 0.048 um), which the tile turned by 180 degrees needs.

.. list-table:: Tile die from the synthesis that the flow builds on
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 25,084 (6,305 flops), with ``STORE_DEPTH`` at 16
   * - Synthesized cell area
     - 3,821.8 um\ :sup:`2`
   * - Die
     - 81.864 x 81.810 um
   * - Utilization after the scan swap, taps and port buffers
     - 66.8%

``STORE_DEPTH`` stays at 16. The planned 28,000 cells are placed cells, and at
16 the first placement held 27,533 and the routed tile 28,304 (run
``first_placement`` and the tile back end in ``runs/``). Synthesis of copies
at 20 and 24 gave 26,750 and 26,587 cells against 25,859 at 16, so 20 would
land about as near 28,000 after placement, but neither 20 nor 24 divides the
1,024-word code space into whole blocks, and the kernels align their loops to
the block.

A scan flop (``SDFHx1``, 1.35 um wide) is a quarter wider than the flop that
synthesis maps (``DFFHQNx1``, 1.08 um). Flops hold nearly half of the tile's
cell area, so the swap alone moves utilization from 58% to about 65%.

Pins
----

N and S pins are on M5 and E and W pins on M4, each 0.2 um long from the die
edge, at a pitch of 0.288 um (six tracks). Each edge carries two links of 68
signals, so the links of an edge span 39.2 um, centred on the edge where the
routers sit.

.. list-table:: Pins per edge
   :header-rows: 1

   * - Edge
     - Pins
     - Order
   * - E
     - 136: ``e_sn_*``, ``e_dn_*``
     - S to N: ``e_sn_out``, ``e_sn_in``, ``e_dn_out``, ``e_dn_in``, each as
       ``data[0]`` to ``data[31]``, ``valid``, ``credit``
   * - W
     - 136: ``w_sn_*``, ``w_dn_*``
     - the E edge's order with ``in`` and ``out`` swapped, so
       ``w_sn_in_data[5]`` lies at the height of ``e_sn_out_data[5]``
   * - S
     - 138: ``s_sn_*``, ``s_dn_*``, ``clk``, ``rst_n``
     - ``clk`` on the track nearest the centre and ``rst_n`` at its mirror.
       The outputs' groups run W from the centre and the inputs' groups E of
       it, each ``s_*_in`` signal at W - x of its ``s_*_out`` partner.
   * - N
     - 159: ``n_sn_*``, ``n_dn_*``, ``scan_*``, ``tile_x``, ``tile_y``,
       ``ctl_*``
     - The links in the middle, ``scan_in[i]`` and ``scan_out[i]`` over the
       stripe that chain ``i`` covers, and the test and control pins W of the
       links.

The E and W order makes a link meet its neighbour head on. Tile (0,0) drives
``e_sn_out_data[5]`` at some height y, and tile (1,0), one column east, takes
``w_sn_in_data[5]`` at the same y, so the top joins them with a straight M4
wire across the column gap. The same holds in row 1, where both tiles are
turned. The S edge is its own mirror: tile (x,1) is turned by 180 degrees, so
its ``s_sn_in_data[5]``, placed at W - x in its own frame, lands at x, right
under tile (x,0)'s ``s_sn_out_data[5]`` across the channel.

N and S pins keep off the tracks of the M5 straps, with a track's spacing
either side. On the S edge a slot is used only if its mirror is free too.

Array top
---------

The top's rows from S to N are the S SRAM band, the S strip, tile row 1
(turned by 180 degrees), the channel, tile row 0, the N strip and the N SRAM
band. The W strip holds the register port, BIST, the reset synchronizers and
the W relays, and the E strip the E relays.

.. list-table:: Top floorplan (um)
   :header-rows: 1

   * - Space
     - Size
     - Why
   * - Channel between the rows
     - 5.4
     - Under the 12 um limit. Holds the clock trunk's buffers in 12 rows
       (after a 1.08 um halo at each tile) and the S links, which cross it
       straight on M5. 5.4 um is also 0.024 um over a multiple of 0.048 um,
       which keeps the turned row's pins on tracks.
   * - Gap between tile columns
     - 2.184
     - Room for a via on each of the facing E and W pins. With the tile's
       width 0.216 um over a multiple of 0.432 um, every tile origin stays on
       a multiple of 0.048 um, so the pins fall on the top's tracks. No rows.
   * - N and S strips
     - 10.8
     - Arbiters, stream engines and the refill engine, between the tiles' N
       pins and the SRAM bands
   * - SRAM bands
     - 84
     - The code bank's height. The rest of each band holds the top's logic
       beside and beyond the data banks.
   * - W strip
     - 20.16
     - Register port, BIST, reset synchronizers, W relays, and the W pins
   * - E strip
     - 10.08
     - E relays and the E pins
   * - SRAM halo
     - 1.08
     - Rows stop short of each macro, and the rows W of its pins hold their
       hold buffers

Each band holds, W to E, two data banks, the code bank and two data banks,
spread evenly over the array's width with about 42 um between them. The
SRAMs stand as drawn (the N band mirrored top to bottom, so that every clock
pin is at the end nearest the tiles). Their pins all lie on the macro's W
edge as M4 squares, and the router enters each one along its M4 track from
the gap beside it, where the bank's own logic is placed. Place_macro leaves
the pins up to a track pitch off the tracks (the mirrored band by half a
pitch), so the floorplan then moves each macro up and right by under a pitch
until its clock pin, and with it every pin, lies on an M4 track. The data
banks stand against the strip, nearest the tiles that use them, and the code
bank spans the band.

We first turned the SRAMs by 90 and 270 degrees to bring the pins to the
edge facing the array, which kept the bands 16.7 um high and the die at
367.7 x 230.6 um. A turned pin can be reached only by a via from M5, whose
M4 shape overlaps the macro's obstruction, and that floorplan routed with
about 3,900 violations at the SRAM pins (back end, routing). Standing, the
code bank makes each band 84 um high and the die 364.3 x 363.4 um, the sum
of the widths and heights in the table above with the tiles' 81.864 x
81.810 um. After placement the top's own cells fill 10.4% of the core beside
the macros (run ``standing_srams`` in ``runs/``), so the die is set by the
SRAMs' shape and the array, not by the logic.

Clock
-----

The clock enters the top at its W edge at mid-height and runs along the
channel, where the eight tile clock pins face each other in pairs (``clk`` is
at the centre of each tile's S edge, and row 1 is turned). The insertion
budget is 600 ps from the top's pin to any register, with 100 ps of skew, as
defined below. We give the tile 350 ps from its ``clk`` pin, which covers its
one level of unit gates near the root, the inferred gates below them and the
leaf buffers, and leave about 250 ps for the top's trunk and its branches to
the tile pins. The top's own flops and SRAM clock pins are balanced to the
tiles' registers, that is to about 600 ps.

Insertion and skew
~~~~~~~~~~~~~~~~~~

The sinks of ``clk`` are the clock pins of its flops, latches and SRAMs.
Clock gates are nodes of the tree, not sinks. Every figure below is taken
from the arrival of the rising edge of ``clk`` at the sinks, with propagated
clocks on the routed level and its parasitics, at SS and at FF, in every mode.
The top is measured flat with its eight tiles, so its figures count from the
top's ``clk`` pin through the tiles' own trees. The tile alone counts from
its own ``clk`` pin.

.. list-table:: Clock targets
   :header-rows: 1

   * - Figure
     - Definition
     - Tile
     - Top
   * - Insertion
     - latest arrival at any sink, with the 5% late derate
     - at most 350 ps
     - at most 600 ps
   * - Global skew
     - latest less earliest arrival over all sinks of the level, without
       derates
     - at most 100 ps
     - at most 100 ps
   * - Path skew
     - for each launch and capture register pair that times a path, the
       difference of their arrivals with the 5% early and late derates and
       the common path pessimism removed, at setup checks (late launch, early
       capture) and at hold checks (early launch, late capture), largest in
       size of either sign
     - at most 100 ps
     - at most 100 ps

Global skew is the figure that the tree builder works to. Path skew is what a
timed path sees, and it can be larger, because the derates act on the part of
the two branches that the pair does not share. In the path skew case of
``make check-clock-test``, for example, two flops on branches that part at
the clock pin arrive at 203 and 285 ps at SS, 82 ps of global skew, but at the
hold check the early launch (182 ps) and the late capture (299 ps) are 118 ps
apart. A clock gate's enable is timed against the gate's own clock pin near
the root, which is no register pair, so those checks are left out of the path
skew. ``rp_clk`` is asynchronous to ``clk``, has its own tree in the W strip
and is held to none of these figures.

The skew of earlier runs, the latest late arrival less the earliest early
arrival over all sinks, is still reported, as information only. At the top
it counts the 5% derates on the roughly 220 ps of trunk ahead of every tile
pin as slow for one sink and fast for another at once. No register pair sees
that spread, so the figure is not a target.

Power targets
-------------

Idle standard-cell power must be at most 15% of full-load standard-cell
power, and two tiles running with six idle at most 35% of full load, standard
cells and SRAMs together. Full load is the bench's ``workload`` run with a
word on every dynamic link in each cycle added (as for R below), and its
SRAMs are the ``workload`` run's. The SRAMs count at their fixed figures
(4 mW for a 256x64 bank and 7 mW for a 256x128 bank accessed every cycle,
0.2 mW deselected), prorated by each bank's accesses in the run's window.

Each ratio is computed on two bases, at SS and at TT:

.. list-table::
   :header-rows: 1

   * - Basis
     - Cell power of a run
     - Tile sites
   * - estimate (``make check-power``)
     - register and port activity of the RTL simulation, carried through the
       final netlists with their parasitics by the timer's probabilities
     - each of the eight copies with its own activity
   * - simulation (``make drop-runs``)
     - the sign-off command's power check, which simulates the final netlist
       of each level through the window: the top's own cells are its
       ``power_mw`` less ``macro_power_mw``
     - the tile's run of the same bench run in each running site and the
       tile's ``idle`` run in each idle one: eight running in ``workload``
       and ``dyn_load``, none in ``idle``, and two (tiles 0 and 2) with six
       idle in ``two_tiles``

The larger ratio of each pair, at the worse corner, is the one judged, and
``check-power`` prints all eight and fails on that one. The estimate makes
deep logic toggle more than it does (the FPU by about four times), and the
simulation counts no glitches, so neither basis bounds the other. In
``two_tiles`` idle tile 1 also passes tile 0's block writes, which its idle
run does not count.

Power grid
----------

The static drop limit is 3% at 1.25 times full-load power, which is 2.4% at
full load (15.1 mV at 0.63 V). The tile takes 0.6% (3.8 mV) and the top 1.8%
(11.3 mV). The tile's share includes the drop along its own M6 straps, because
the tile is fed only at short patches under the top's M7 straps.

Sign-off measures the drop at the power of the bench's ``workload`` run, with
``u_tile_0``'s power in every tile site and every SRAM at its figure for an
access each cycle. That run keeps every FPU, static link and data bank busy,
but its dynamic links carry no word in the window, while at full load every
dynamic link also moves a word each cycle. We add that power and scale the
shares by the ratio R of full-load power to the power that sign-off measures,
since the drop scales with the current:

.. list-table:: Drop limits at the workload's power
   :header-rows: 1

   * - Level
     - Share at full load
     - R
     - Drop at the workload's power
   * - tile
     - 0.6%
     - 1.174
     - 0.51%
   * - top
     - 1.8%
     - 1.110
     - 1.62%

A dynamic link word takes 0.208 pJ in the tiles, counting the sending and the
receiving end, so a tile whose eight link ends each move a word a cycle draws
1.33 mW more at 800 MHz. The tile's R compares the busiest copy at full load
(``u_tile_6``, 14.86 + 1.33 mW) with ``u_tile_0`` (13.79 mW), since every copy
must meet the limit. At the top, each bank arbiter adds 0.304 pJ and each
dynamic relay 0.314 pJ for each of the two words a cycle that it passes, 5.9
mW in all, and the array goes from 169.0 mW to 187.6 mW. These are estimates
at the typical corner (``make check-full-load``).

The drop is signed off at SS (0.63 V, 100 C), where the targets stand
(``power.corner`` in both levels' sign-off configurations). A static drop as
a share of the supply is the current times the grid's resistance over the
supply, that is power over the square of the supply. Going from TT to SS, the
cells' switching power falls with the square of the supply and their leakage
grows about sevenfold, so their share of drop stays about level, while the
SRAMs, which draw their fixed figures at every corner, draw (0.70 / 0.63)^2 =
1.23 times the share. The tile, which has no SRAM, shows the first effect:
its drop at the workload's power is 0.421% at SS (VSS, 2.65 mV at 5.46 mW)
against 0.418% at TT (2.93 mV at 6.55 mW). At the top, the
SRAMs' fixed figures add the second, and the drop at the bumps is VDD 1.271%
and VSS 1.327% (8.36 mV at 120.9 mW) at SS, against 1.157% and 1.090% (8.10
mV at 132.2 mW) at TT, worst at a data bank's pins or beside them (runs
``drop-array_top-SS-workload`` and ``drop-array_top-TT-workload`` on the
release layout; Power and static drop gives every run).

R is lower at SS, because the links' added power falls with the supply while
the SRAMs' does not. On the final netlists it is 1.146 at the tile and 1.096
at the top at SS, which give 0.52% and 1.64%, so the limits above hold at the
corner where the drop is signed off. At TT the routed top's R is 1.111, which
gives 1.62%. Because R is higher at TT, the tile's drop at full load is
slightly higher there, 0.491% against 0.483% at SS, both within 0.6%.

.. list-table:: Tile grid (um)
   :header-rows: 1

   * - Layer
     - Shape
     - Pitch
   * - M1, M2
     - rails, 0.018 wide, along every row
     - 0.27
   * - M5
     - straps 0.12 wide, VDD and VSS 0.192 apart
     - 5.4 for each pair, 10.8 in the routers' band
   * - M6
     - straps 0.288 wide, VDD and VSS 0.384 apart
     - 5.4 for each pair, 10.8 in the routers' band
   * - M6 pins
     - patches 0.8 long on the M6 straps
     - VDD at k W/8 from the W edge (k from 1 to 7), VSS at W/16 + k W/8
       (k from 0 to 7), so each net's patches lie W/8 (about 10 um) apart
       along a strap

The routers' band is the middle 40% of the side in each direction, where the
links of all four edges meet. The wider strap pitch there leaves the links
their M5 and M6 tracks. The patch columns are symmetric about the tile's
centre line for each net, so a tile turned by 180 degrees has its VDD patches
where an upright tile has them.

.. list-table:: Top grid (um)
   :header-rows: 1

   * - Layer
     - Shape
     - Pitch
   * - M1, M2
     - rails, 0.018 wide, along every row of the channel, the strips and the
       SRAM bands
     - 0.27
   * - M7
     - straps 0.544 wide, VSS at W/16 from each tile column's W edge and
       VDD W/16 after it
     - W/8 for each net (about 10 um), over the whole height of the die in
       each tile column, and at the same pitch over the W and E strips
   * - M8, M9
     - straps 1.6 wide, each net's 10 um apart, the other net's halfway
       between
     - 10 for each net
   * - M5 over each SRAM
     - straps 0.12 wide across the macro's M4 stripes, VDD and VSS 0.192
       apart
     - 2.16
   * - M6 over each SRAM
     - straps 0.288 wide across the M5 straps, VDD and VSS 0.384 apart
     - 2.16

The rails are tied to M7 by stacked vias wherever they cross a strap. The
bumps sit every 50 um for each net, VDD where x and y are multiples of 50 um
and VSS half a pitch away in both directions, so they alternate over the die,
and each lies over a crossing of its net's M8 and M9 straps. The mesh is five
times denser than the bumps because M8 and M9 may be at most 2 um wide: at
the bump pitch alone, the drop reached 3.64% at the SRAMs, whose current
left them on one or two M7 straps each (run ``standing_srams``), and at 10
um it is 1.33% at SS and 1.16% at TT (drop runs of the release layout). The SRAMs' M4 supply stripes run E to W,
so M5 straps cross them, and M6 straps carry them across to the M7 straps.
V6 and V8 cuts stand 0.078 um and 0.114 um apart, wider than pdngen's own
pitch, which the kit's spacing rules refuse.

Timing budgets
--------------

The period is 1.25 ns with 37 ps of setup and 8 ps of hold uncertainty and 5%
derates early and late on cells and nets. Port delays count from the mean
clock arrival at the registers. Every port sees a BUFx2 driver and a 10 fF
load.

.. list-table:: Tile ports, functional mode
   :header-rows: 1

   * - Ports
     - Outside (max, min)
     - Inside
   * - ``e_*``, ``s_*``, ``w_*``
     - 440 ps, 0
     - 773 ps (1250 - 440 - 37)
   * - ``n_*``, ``ctl_*``, ``tile_x``, ``tile_y``, ``rst_n``
     - 560 ps, 0
     - 653 ps
   * - ``scan_in``, ``scan_out``
     - 560 ps, 0 (2,500 ps in shift)
     - from the first and to the last flop of a chain

Every link output leaves a register and every link input lands in one, so a
link between two tiles is two such halves. With 440 ps outside each tile, the
inside of each tile has about 770 ps for its register and its wire to the pin,
and the channel wire between the pins is counted in the neighbour's 440 ps.
``rst_n`` comes from the top's reset synchronizer through the clock trunk's
channel and enters one register at the S edge, so it takes the memory
network's budget. In shift mode the clock period is 10 ns, ``scan_en`` and
``scan_mode`` are held high, and the other ports keep their functional
budgets.

.. list-table:: Top ports and crossings
   :header-rows: 1

   * - Ports or paths
     - Constraint
   * - ``w0_*``, ``w1_*``, ``e0_*``, ``e1_*``, the edge resets included
     - 440 ps outside on ``clk``
   * - ``rp_req``, ``rp_we``, ``rp_addr``, ``rp_wdata``, ``rp_ack``,
       ``rp_rdata``, ``rp_err``
     - 4,000 ps outside on ``rp_clk`` (40% of 10 ns)
   * - ``scan_*``, ``bist_done``, ``bist_fail``
     - 560 ps outside on ``clk`` (scan 2,500 ps in shift)
   * - ``rst_n``, ``rp_rst_n`` to their synchronizers
     - at most 1,250 ps, no hold check
   * - ``rp_clk`` to ``clk`` and back
     - at most 1,250 ps, no hold check
   * - SRAM cell delays
     - 10% derate early and late, for the typical-only view (218 ps
       clock-to-output becomes 240 ps)

The register port's crossings carry words that are held stable while the
four-phase handshake that guards them passes its synchronizers, so they need
a bound, not a period, and no hold check. ``bist_mode`` is held low in
functional and shift modes and high in BIST mode, where both clocks keep
their functional periods.

Placement
---------

Global placement holds three groups of units in boxes, given as shares of the
core, and the boxes go before legalization, so that repair can put its
buffers anywhere. The routers and the routing store sit in the middle, where
the links of the four edges meet. The core with its instruction store lies
to the NW and the FPU to the NE, both along the N edge. The link FIFOs, the
network interface and the rest fill the space around them.

.. list-table:: Placement regions (shares of the core)
   :header-rows: 1

   * - Region
     - Units
     - Box (x0, y0, x1, y1)
   * - routers
     - ``u_sw_router``, ``u_dyn_router``, ``u_rstore``
     - 0.27, 0.20, 0.73, 0.52
   * - core
     - ``u_core``, ``u_istore``
     - 0.00, 0.52, 0.55, 1.00
   * - fpu
     - ``u_fpu``
     - 0.55, 0.52, 1.00, 1.00

A region's cells may fill at most 85% of its box, or the flow stops.

.. figure:: ../images/tile_units.png
   :alt: the routed tile with its cells coloured by unit

   The routed tile of run ``release_2``, whose layout release 1.0 repeats
   (``make pictures`` draws the same picture from it), N edge at the top,
   with its cells coloured by unit. The routers and the routing store sit in
   the middle, the core and its instruction store to the NW and the FPU to
   the NE. The link input FIFOs are pink and the link output registers dark
   pink. Grey cells belong to no unit: the tile's own glue logic, the
   buffers that repair and hold fixing added, and the clock tree.

Scan
----

Every flop becomes ``SDFHx1_ASAP7_75t_R`` after the floorplan. After the first
global placement the flops are cut into eight upright stripes of equal count,
and chain ``i`` runs down the W half of stripe ``i`` and back up its E half,
from ``scan_in[i]`` to ``scan_out[i]`` on the N edge. SDFH has only QN, so
each flop inverts the shifted data. A chain holds at most 1,600 flops. The
inferred clock gates take ``scan_en`` on their test pin, like the unit gates.
