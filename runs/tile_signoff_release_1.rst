Tile: whole sign-off run of a clean checkout
===========================================

Run ``release_1``: a clean checkout of commit ``ddcdfc9``, ``make
tile-backend``, then ``signoff run signoff/tile.toml -j 5 --record``, which
wrote ``runs/signoff.csv``. The build was made again from the committed files
and gave the same layout as the run before it, cell for cell (28,304 placed
cells, 6,305 flops).

Twenty-five checks pass, among them bench, coverage (97.6% of lines, 96.9% of
branches), mutants (93.3% of all, 95% in control), gatesim, equiv, rtl,
crossings, slack, clocks, electrical, routing, lvs, power and ir. One fails::

    FAIL  drc          3 of 4 items passed, 2906 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1
              along the direction perpendicular to the M1 length' at (59.81, 17.15) in tile
            note: the deck ran on 36 of the die's 81 windows; --seed draws others

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS
     - +61.1 ps
   * - Hold slack, FF
     - +12.2 ps
   * - Clock latency (mean) and skew
     - 216 ps, 28 ps
   * - Port skew, clock slew
     - 16 ps, 36 ps
   * - Static drop
     - 0.42% (limit 0.6%)
   * - Power, workload window, TT
     - 6.55 mW
   * - Die
     - 81.864 x 81.81 um, 6,697.3 um\ :sup:`2`

The marker lies inside the OAI21x1 cell ``u_dyn_router._283_``, placed
mirrored about y, where the cell's own V0 meets M1 that the router added over
it. It is not diagnosed yet and stands in ``signoff/pending``. The earlier
whole run of the same layout failed gatesim on the link sender's credit
assertions, which fired before the reset had acted in random and all-ones
starts; with those assertions moved out of the RTL (``d4d3978``) and the bench's
edge models waiting for their link reset (``ddcdfc9``), gatesim passes here.
Only 36 of the 81 windows were checked for DRC, so other windows may hold more
markers.
