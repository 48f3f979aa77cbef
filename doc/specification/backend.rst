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

.. list-table:: Clock targets and results on the full tile, after extraction
   :header-rows: 1

   * - Figure
     - Target
     - Result
   * - Latency at the registers, SS, latest
     - at most 350 ps
     - 283 ps (sign-off's mean: 248 ps)
   * - Skew at the registers, SS, with derates
     - at most 100 ps
     - 66 ps (sign-off: 27 ps)
   * - Skew at the registers, FF, with derates
     - at most 100 ps
     - 41 ps

The flow's latencies are the earliest and latest that the timer reports with
the 5% early and late derates, so its skew includes about 25 ps of derate at
SS. Sign-off gives the mean arrival and its own skew.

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
extracts its own. With nothing failing it writes the database unchanged.
Otherwise it repairs the failing ends, legalizes with every untouched cell
locked, removes the wires of each net whose pins changed or moved, and routes
those nets again.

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
