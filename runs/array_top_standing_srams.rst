Array top: standing SRAMs
=========================

Run ``standing_srams``: the top's floorplan with the ten SRAMs standing as
drawn in 84 um bands (commit ``a9b8799``), built by ``make
array_top-backend`` on six threads on the tile of ``release_1``, 7.7 minutes
from synthesis to GDS. The same floorplan was then built from a clean
checkout of ``6dd9647`` with the frozen RTL and the pin stub ECO
(``clean_build_6dd9647``), and again with the denser supply mesh below
(``mesh_10um``), which is the layout of run ``release_2``.

Cause
-----

The turned SRAMs of the first back end left 3,895 of the top's 7,187 routing
markers along the SRAM pin edges, because a turned pin can be reached only by
a via from M5 whose M4 shape overlaps the macro's obstruction. The rest stood
where the SRAM nets crowded the 10.8 um strips and the channel, since the
top's logic (14,300 um\ :sup:`2` synthesized) had only the strips, the gaps
between the SRAMs and the W and E strips to sit in.

Fix
---

The SRAMs now stand in bands as high as the code bank (84 um), with each
macro's pins on its W edge and rows in the 42 um gaps between the macros.
Each macro is moved by under a track pitch so that its pins lie on the M4
tracks. M5 straps cross the macros' E-W M4 stripes and M6 straps carry them
to the M7 straps. The die grows from 367.7 x 230.6 um to 364.3 x 363.4 um,
and the top's own cells fill 10.4% of the core beside the macros after
placement. The change had its own review (cases F1 to F6 in
``doc/design_review.rst``).

Results
-------

.. list-table:: SS setup and hold over SS and FF, with derates, by the flow's own extraction
   :header-rows: 1

   * - Figure
     - Turned SRAMs (``first_make_backend``)
     - ``standing_srams``
     - ``release_2``
   * - Router violations after detailed routing
     - 4,219
     - 0
     - 0
   * - Setup WNS, final
     - +10.5 ps
     - +87.5 ps
     - +148.2 ps
   * - Hold WNS, final
     - +11.6 ps
     - +13.7 ps
     - +13.1 ps
   * - Placed cells, final cells
     - 46,879, 55,912
     - 45,312, 51,202
     - 44,163, 49,929
   * - Cell area, final
     - 8,282.4 um\ :sup:`2`
     - 7,929.2 um\ :sup:`2`
     - 7,880.5 um\ :sup:`2`
   * - Signal wire length
     - 795,178 um (sign-off)
     - 608,690 um
     - 520,038 um
   * - ``clk`` latency at SS by the tile's view, skew
     - 495 to 621 ps, 126 ps
     - 393 to 515 ps, 122 ps
     - 386 to 499 ps, 113 ps

With room beside every macro, repair at global routing no longer has to
detour, and the ECO's own repair had nothing left to do. In ``release_2`` the
ECO routed 29 nets again for 30 pin stubs that their own nets crossed, with
no router violation after it.

``signoff run signoff/array_top.toml --only routing,slack,electrical,ir,grid,clocks,macros,placement,antenna,power``
on ``standing_srams`` (before the frozen RTL's read path change and the pin
stub ECO; over two hours on a machine shared with four other jobs)::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    FAIL  electrical   19 of 20 items passed
            fail pending/slew/*: nothing fails under the pending row array_top:electrical:slew/*: remove the row
    FAIL  slack        54 of 55 items passed
            fail pending/setup/*/SS: nothing fails under the pending row array_top:slack:setup/*/SS: remove the row

Both failures are pending rows with nothing left under them: the slew misses
and the setup miss of the turned floorplan are gone.

Supply mesh
-----------

Fed at the bumps, the sign-off drop analysis of ``standing_srams`` read 3.64%
on VDD against the top's 1.8%, the worst at code bank 1 (25.4 mV) and data
banks 4 and 0. The grid map of the worst voltages put every hot spot on an
SRAM, and the current report showed where it went: each SRAM hands its
current to the one or two M7 VDD straps that cross it (the code bank had
one, at x = 186.07 um, with 2.7 mA on it), which carried it up to 25 um to an
M8 strap of the 50 um mesh, and 5.4 mA then ran 12 um along that 1.6 um M8
strap to the bump's M9 strap. M8 and M9 are limited to 2 um of width, so the
mesh now has a strap of each net every 10 um on both layers. A strap of each
net still runs under every bump of that net, and the bump generator feeds
every such strap under the 16 um pad.

Pin stubs at the top
--------------------

The tile's ECO repair of pin stubs that their own net crosses runs at the top
too. On ``mesh_10um`` the first repair cleared 35 of 36. ``net6977`` then
crossed the other stub of pin A of a mirrored NAND3x1 (``remap7130``) each
time one was blocked. With both stubs blocked at once the router left the net
open and extraction refused the layout (``mesh_10um_stub_open``), so the ECO
now repairs in at most three rounds, unblocking between rounds, and names a
crossing it can't clear in its log. That one crossing stays in ``release_2``;
the pin may have no contact under the stub, and the DRC deck judges it where
its windows fall.
