Clock tree, routing and hand-off
================================

The tile's back end takes the placed database through the clock tree,
routing, a scripted ECO and finishing to the DEF and GDS that sign-off reads,
and writes the views that the array top uses. Each stage is one script under
``flow/tile/`` that reads the previous stage's database from ``build/tile/``
and writes its own, and ``mk/backend.mk`` runs them in order.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Script
     - Reads
     - Writes
   * - clock tree
     - ``cts.tcl``
     - ``place.odb``
     - ``cts.odb``
   * - routing
     - ``route.tcl``
     - ``cts.odb``
     - ``route.odb``
   * - ECO
     - ``eco.tcl``
     - ``route.odb``
     - ``eco.odb``
   * - finishing
     - ``finish.tcl``
     - ``eco.odb``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``,
       ``final.sdc``
   * - GDS
     - ``flow/gds.py``
     - ``final.def``
     - ``final.gds``
   * - views
     - ``views.tcl``, once a corner
     - ``final.odb``, ``final.spef``
     - ``views/tile_slow.lib``, ``tile_fast.lib``, ``tile_typical.lib``,
       ``tile_final.lef``

``make tile-backend`` builds everything from ``place.odb``, and each stage has
its own target (``tile-cts``, ``tile-route``, ``tile-eco``, ``tile-finish``,
``tile-gds``, ``tile-views``). Every stage prints its setup slack at SS, its
hold slack over both corners, the clock latency and skew, and the share of
SLVT cells, and leaves its worst paths in ``build/tile/reports/``.

Corners
-------

Every stage that repairs timing loads the SS libraries for setup and the FF
libraries for hold in one session, so that a hold buffer added at FF is timed
for setup at SS at once. The SDC is read before the tree with port budgets on
the ideal clock. Once the tree is built we set ``clock_tree_built`` and read
the SDC again, so that every later repair works against port budgets counted
from the tree's mean arrival, as sign-off counts them.

.. list-table:: Repair margins
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
   * - clock tree, global routes
     - 10 ps
     - 15 ps
   * - ECO
     - 5 ps, only if setup fails
     - 5 ps, only if hold fails

The hold margin covers the gap between the flow's timing and sign-off's (on
the full tile the flow's final hold slack was 3 to 4 ps above sign-off's) and
the 4 to 6 ps by which a block's hold is worse in flat timing at the top than
alone. It left 10 ps at sign-off. The ECO repairs only ends that fail,
because a margin there pads hundreds of ends that already meet hold and every
padded net has to be routed again.

Clock tree
----------

The tree starts at ``clk`` in the middle of the S edge. The four unit gates
(the ``clock_gate`` wrappers of the core, FPU, static router and dynamic
router) are placed side by side in the first row above the pin before the
tree is built, so the gated branches and the free branch all start at the
root and pay for one gate level only once. The gates are found as the
``*.u_icg`` instances on the root net, and the stage stops if there are not
four. The inferred gates below them stay where placement put them, next to
their register banks.

The tree uses ``BUFx12``, ``BUFx8`` and ``BUFx4`` in RVT, with a ``BUFx12``
at the root. Clock wires are estimated as M5 (19 ohm/um, against the 51
ohm/um of the kit's default clock estimate), which is the layer that carries
the trunk, and the tree's skew is bounded at 50 ps. The bound matters because
the tree builder otherwise trades skew for slack. A bound of 25 ps gave only
2 ps less skew at the registers but 334 ps of latency, too close to the
budget.

.. list-table:: Clock figures of the routed tile of run ``release_1.0``, func and shift alike
   :header-rows: 1

   * - Figure
     - Target
     - SS
     - FF
   * - Insertion, latest
     - at most 350 ps
     - 254.7 ps
     - 141.5 ps
   * - Global skew
     - at most 100 ps
     - 29.1 ps
     - 22.9 ps
   * - Path skew, setup and hold
     - at most 100 ps
     - 54.1 and 53.1 ps
     - 35.0 and 36.1 ps
   * - Latest late less earliest early arrival (information)
     -
     - 64.3 ps
     - 40.4 ps

The targets are those of the specification (Floorplan and constraints,
Clock), and ``make check-clock`` measured the figures. The flow's stage
reports still print the earliest early and the latest late arrival, whose
difference is the last row and includes about 35 ps of derate at SS.

``scan_en`` and ``scan_mode`` are held by case analysis in both modes, so the
timer sees no edge on their buffer trees, and repair would leave them as
placement built them. Sign-off still holds those trees to the slew limit, so
the clock tree stage repairs them once with the case analysis lifted, with a
20% slew margin, before it reads the SDC again. It then marks their buffers
and inverters as not to be touched, because later repairs, which see the
trees as constant again, would otherwise take buffers out of them.

Routing
-------

Signals route on M2 to M6 and clock trunks on M4 to M6, as the tile's
settings give, and the detailed router may use M1 to reach pins. Nothing
routes above M6, which the top keeps for its own straps. Global routing
keeps 25% of every layer's tracks in reserve. After global routing we repair
setup and hold on the routes' parasitics and route again only the nets that
repair changed.

ASAP7's technology LEF has no antenna rules, so the antenna step finds
nothing. It is kept, with a repair at a 10% margin, so that a kit with rules
is covered.

ECO
---

The ECO stage always runs on the routed database. It reads sign-off's SS and
FF parasitics if a sign-off run on this routing has left them, and otherwise
extracts its own. With nothing failing and no pin stub crossed it writes the
database unchanged. Otherwise it repairs the failing ends, legalizes with
every untouched cell locked, removes the wires of each net whose pins changed
or moved, and routes those nets again.

Many ASAP7 input pins end in a stub one M1 width across (0.018 um) with the
gate contact (V0) under it, and the cell LEFs do not show V0. Where the
detailed router runs M1 of the pin's own net over such a stub and past both
of its sides, the contact ends up enclosed on all four sides, which breaks
the kit's rule V0.M1.AUX.3 (V0 exactly as wide as its M1). For example, the
OAI21x1 ``u_dyn_router._283_``, placed MY, had an M1 jog of its A2 net on
the track 7 nm beside the A2 pin, and the router filled that gap with patches
over the contact. The ECO stage therefore finds every stub whose free part
(outside the pin's other rectangles) has the net's M1 on both sides along at
least 0.018 um, removes those nets' wires, and routes them again with an M1
blockage one width deep on both sides of the stub. The blockages are removed
before the database is saved, and the stage stops if any stub is still
crossed. ``make check-pin-stubs`` runs the same search on a routed DEF.

Finishing
---------

Every gap in the rows is filled with ``FILLER`` and ``FILLERxp5`` cells of
each threshold voltage, since a row's fill must match its neighbours'
implant. Decap cells are left out because, placed after routing, their metal
can come too close to the wires. The stage then checks the placement, runs
the router's rule check over the whole layout (``reports/finish_drc.rpt``),
checks antennas and both supply nets, and writes the hand-off files. The DEF
is written before extraction, because extraction drops the router's patches.

GDS
---

``flow/gds.py`` reads ``final.def`` with the kit's KLayout technology for its
layer map, takes every cell from the kit's GDS libraries (R, L and SL) as an
instance, and writes ``final.gds`` with ``tile`` as its top cell. The LEF
paths of the technology file count from the DEF's folder, so the script
passes the kit's LEFs by their full paths. It stops if any placed cell has
no layout in the kit's GDS, because the reader would otherwise draw that
cell from its LEF outline.

Views
-----

The top reads the tile as a block with a LEF abstract and Liberty timing
models at SS, FF and TT. Each model is written in a session that loads only
its corner's libraries, because with several corners loaded every model gets
the slow corner's clock-to-output, which hides hold misses at the top. The
SDC for the models is the functional SDC without its ``set_driving_cell``
lines (``views/tile_CORNER.sdc``), since a driving cell on ``clk`` would be
counted into every arc and the top times its own drivers. The abstract is
written from the final database, with every layer up to M6 closed over the
die.

Array top
---------

The top is built on the routed tile. Its floorplan, grid and placement read
the tile's abstract ``views/tile_final.lef`` and its SS timing view, and the
back-end stages read the SS and FF views into their own corners. Every top
stage depends on the four view files, so make rebuilds the top from its
floorplan whenever the tile's views change. The stages follow the tile's,
under ``flow/array_top/``, and ``mk/backend_top.mk`` runs them
(``make array_top-backend``, or ``array_top-cts``, ``-route``, ``-eco``,
``-finish``, ``-gds`` and ``-views`` one at a time).

.. list-table:: Top stages after placement
   :header-rows: 1

   * - Stage
     - Script
     - Writes
   * - scan chains, inside placement
     - ``scan.tcl``
     - ``place.odb``
   * - clock trees
     - ``cts.tcl``
     - ``cts.odb``
   * - routing
     - ``route.tcl``
     - ``route.odb``
   * - clock balance
     - ``balance.tcl``
     - ``balance.odb``
   * - ECO
     - ``eco.tcl``
     - ``eco.odb``
   * - finishing
     - ``finish.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``,
       ``final.sdc``
   * - GDS
     - ``flow/gds.py``
     - ``final.gds``
   * - views
     - ``views.tcl``, once a corner
     - ``views/array_top_slow.lib``, ``array_top_fast.lib``,
       ``array_top_typical.lib``, ``array_top_final.lef``

The repair margins, the scan enable tree repair and the ECO rules are the
tile's. The layout tool would also buffer every net that enters or crosses a
tile to an edge rate of its own for crosstalk, which no sign-off limit asks
for. That repair is switched off for the top through the tool layer
(``tools/``), because on the first global routes it added 26,778 buffers and
the strips overflowed.

Scan chains
~~~~~~~~~~~

The stitch runs after the first global placement, as in the tile. Chain
``k`` of 0 to 63 enters tile ``t = k / 8`` at its ``scan_in[k % 8]``, leaves
it at ``scan_out[k % 8]`` and then runs through a share of the top's own
``clk`` flops to ``scan_out[k]``. Chain 64 holds the ``rp_clk`` flops alone.
A lockup latch (``DLLx1_ASAP7_75t_R``, open while the clock is low) sits
beside each tile scan output, clocked by the top's tree. The bit that the
tile shifts out then stays put for half a cycle after the edge, so the top's
first flop takes the right bit whichever tree clocks first.

The top's ``clk`` flops are shared out by place. Flops and latches are sorted
by their angle around the die's centre, and each chain takes the next equal
share of flops, so that it runs through the flops that lie toward its own
tile. Inside a share the chain walks to the nearest flop next. A
synchronizer's first stage is always followed by its own second stage, so
that it feeds no other flop and no chain ends on it.

.. list-table:: Chains on the placed top
   :header-rows: 1

   * - Chains
     - Flops
   * - 0 to 63
     - 789 in the tile, then 172 to 174 of the top's, 961 to 963 in all
   * - 64
     - 96 ``rp_clk`` flops

The scan ports had no loads when the ports were buffered, so the stitch puts
a ``BUFx2`` at each of them. ``scan_in[64]`` and ``scan_out[64]`` are timed
on ``rp_clk`` in every mode, and the other scan ports on ``clk``.

Clock trees
~~~~~~~~~~~

``clk`` enters at the W edge at mid-height, and its trunk runs along the
channel between the rows, where the eight tile clock pins face each other.
The tile's timing view gives the delay of the tile's own tree
(``min_clock_tree_path`` and ``max_clock_tree_path``, 205 to 320 ps at SS by
slew), and the tree builder takes it into account, so a tile pin is clocked
earlier than the top's flops by about that much and the tile's registers meet
the top's. The SRAM clock pins sit behind their wrappers' clock gates, which
are sinks of the register tree. ``rp_clk`` gets a tree of its own in the W
strip.

Each bank arbiter's core gate (Array top, Clock gating) is also a sink of
the tree, with a branch of 363 flops behind it. The tree builder balances
gated branches against the rest of the tree. After it, the stage takes each
gate's clock pin one level up the tree at a time, while its registers still
arrive after the middle of the window of the tiles' registers, removing a
buffer left with no load, and then pads the gates and the SRAM gates below
that middle with BUFx4 cells. The stage stops unless it finds eight core
gates. With all of the arbiter's registers behind the core gate, the gates
that synthesis infers for its wide registers formed a second gate level in
that branch, and the tree builder deepened the whole tree to match it (path
depth 13 against 9, every latency about 70 ps later). Those registers
therefore stay on the free clock. The latest latency after the ECO then
came 13 to 44 ps after release 1.0's in the two layouts built so far, and
the second missed the path skew target (run record Clock gates for the
bank arbiters), which the clock balance stage below then met.

The clock balance stage then balances the routed tree. The tree builder
balances on estimated wires and takes a clock gate's pin for a register, and
on the routed wires of run ``gating_1`` the top's sinks came at 437.9 to
521.0 ps at SS without derates, the SRAMs earliest and the link receivers of
bank 5 latest, and path skew missed its limit. Each round of the stage reads
the routed arrivals at SS without derates, and sets a window for the top's
sinks that ends at the tiles' latest register by their views and is 46 ps
wide. From the root down, a branch (the tree behind one buffer or gate,
or an SRAM's clock pin) that lies wholly outside the window and is no wider
than it either has its buffer or gate resized, to the size of the same kind
and threshold voltage that the timer finds puts its registers most inside
the window, or, if early, gets a BUFx4 ahead of it. The changed nets are then
routed again and extracted, for at most five rounds. A round's reading is
only as good as its route: a route that left seven opens once made the
next round read the tiles' registers 29 ps early, and its moves put an
SRAM's clock 155 ps late. So the nets around a few markers left by a
round's route are routed again, up to four times, and a marker that remains
ends the rounds. Many markers are the M1 spacing that the router can meet
over the whole die after a small reroute, and those are routed again as they
are, since taking up the nets around 1,498 of them rerouted 12,651 nets and
left 116 pin stubs crossed. Taking a branch's
clock from the input of the buffer above it was tried as well, and dropped:
the nets up the tree are long and near their slew limit, every added load
made their other branches later, and the rounds drifted apart. A window
40 ps wide left bank 5's request receivers beyond reach of any size. One
that ended 8 ps after the tiles' latest register put the stream registers
of banks 3 and 6 at 492 ps, and their pairs with the N link registers of
tiles 3 and 6, some 70 ps earlier, missed the path skew limit by up to
3.9 ps.

Clock wires are estimated as M6 along the channel and strips and M7 across
them, and route on M5 to M7. The tree's skew is bounded at 50 ps as in the
tile. A limit of 60 um between the tree's buffers made the tree deeper (16 to
23 levels) and its latency 200 ps longer, so the tree builder keeps its own
spacing.

.. list-table:: Clock figures of the routed top of run ``bist_hold``, flat with its eight tiles, func, shift and bist alike
   :header-rows: 1

   * - Figure
     - Target
     - SS
     - FF
   * - Insertion, latest
     - at most 600 ps
     - 507.1 ps
     - 288.5 ps
   * - Global skew
     - at most 100 ps
     - 55.7 ps
     - 43.3 ps
   * - Path skew, setup and hold
     - at most 100 ps
     - 88.4 and 96.1 ps
     - 58.2 and 58.3 ps
   * - Latest late less earliest early arrival (information)
     -
     - 117.8 ps
     - 75.4 ps

``make check-clock-top`` measured these figures against the specification's
targets (Floorplan and constraints, Clock). The hold path skew at SS is
within 4 ps of the limit. It runs from tile 2's N link transmitter, whose
clock comes first (391.8 ps with the early derate), to bank 2's write
stream receiver (503.1 ps late), with 15.1 ps of CRPR. The setup pair runs
from bank 5's data SRAM (late launch at 507.1 ps) to that bank's reply
buffer (403.6 ps). At FF the pairs run between bank 5's SRAM, its write
stream receiver and the register port. Release 1.1's top gave 516.9 ps,
49.4 ps and 90.9 and 90.9 ps at SS, and release 1.0's 507.4 ps, 58.9 ps and
95.2 and 86.5 ps. The limit holds for every pair, and flat timing of the
same layout passes setup and hold in every mode.

The flow's own figures at each stage rest on the tile's timing view for the
tile's registers and print the earliest early and latest late arrival, so
they are estimates. On an earlier floorplan they gave 495 to 621 ps with a
difference of 126 ps, and 179 to 221 ps for ``rp_clk``. The same flow on an
earlier tile gave 413 to 539 ps, so the latest arrival moves by some 80 ps
with the tile's views and the placement.

Routing and the SRAM pins
~~~~~~~~~~~~~~~~~~~~~~~~~

Signals route on M2 to M7 and clocks on M5 to M7, and the detailed router may
use M1 to reach pins. The tiles close M1 to M6 over themselves, so wires
cross a tile only on M7.

The SRAMs stand as drawn, with their pins on the W edge as M4 squares of
0.024 um on the M4 tracks, so the router enters each pin along its track from
outside the macro. When the SRAMs were turned by 90 and 270 degrees, a pin
could be reached only by a via from M5, whose M4 enclosure (0.046 um along the
edge) overlapped the M4 obstruction that covers the whole macro and came
within 0.024 um of the ends of the macro's M4 supply stripes. That floorplan
kept about 4,100 router violations along the SRAM pin edges. The standing
floorplan's first route ended with none (run ``standing_srams``).

Finishing and GDS
~~~~~~~~~~~~~~~~~

Finishing is the tile's. Extraction refuses a layout with shorts, and the
stage then stops. ``flow/gds.py`` takes the tile's ``final.gds`` as
a block: its top cell ``tile`` replaces the abstract, and the kit cells that
it brings along are joined to the kit's own, so that each kit cell stands
once in the GDS. The SRAMs have no layout in the kit and stay empty cells.

The top's views are written as the tile's are, one corner a session from the
functional SDC without its driving cells, with each tile read by its own view
of the same corner. The SRAMs have a typical view only, which every corner
reads with the SDC's 10% derate. The timing model leaves out the SDC's
exceptions given with ``-to`` or ``-through``, such as the core period that
bounds the register port's crossings, so its arcs there can be tighter than
the SDC.

Hand-off
--------

``make handoff`` builds both levels where they are out of date and gathers
what chip integration takes into ``build/handoff/tile/`` and
``build/handoff/array_top/``. Every file is named after its level.
:doc:`../integration` tells the chip team how to use them.

.. list-table:: Hand-off files of a level
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout, the top's with the tile's own layout as a cell and the SRAMs
       as empty cells
   * - ``LEVEL.lef``
     - abstract, with every layer that the level uses closed over it (M1 to
       M6 for the tile, M1 to M9 for the top)
   * - ``LEVEL.def``, ``LEVEL.odb``
     - routed layout, as DEF and as the layout tool's database
   * - ``LEVEL.v``
     - final netlist, in which the top instantiates ``tile`` and the SRAMs as
       cells
   * - ``LEVEL_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - timing models at SS, FF and TT
   * - ``LEVEL.spef``
     - parasitics of the finishing stage, for every corner
   * - ``LEVEL_MODE_CORNER.sdc``
     - constraints of each mode (``func`` and ``shift`` for the tile, and
       ``bist`` as well for the top) at each corner, standing alone
   * - ``LEVEL.sha256``
     - checksums of the other files, headed by the commit they were made
       from and whether tracked files differed from it

ASAP7 has one set of extraction rules, so one parasitics file serves SS, FF
and TT. The top's parasitics cover its own nets only: a tile copy takes the
tile's file by its instance path. The constraints in ``constraints/`` count
their port budgets from the mean clock arrival at the registers through a
procedure of the sign-off command. ``make handoff-sdc`` resolves that
reference on the final layout, one corner at a time, and writes each mode's
constraints with the reference pin written out, so that the hand-off SDCs
source nothing (:doc:`../integration`, Constraints).

``make handoff-check`` checks that every file is there, is not empty and
matches its checksum, that the pins of each level's LEF and of its three
Liberty models agree with :doc:`../pin_order` in name and direction, and in
the LEF also in layer, edge and offset, and that every SDC reads alone in a
plain timer session. ``make handoff-check-test`` moves one pin of the top's
LEF by a track, and puts an SDC that sources a file and one with a missing
reference pin in place, in copies of the folder, and expects the check to
refuse each. Neither runs in CI, which builds no layout. After a
change to either level's pins, ``make pin-order`` writes the document again
from the routed layouts, and ``make check-pin-match`` confirms that every
tile pin of the top meets its partner across the channel.
