Tile clock tree: where the unit gates go
=========================================

Run on the placed tile with a stand-in network interface (24,050 cells,
5,080 flops), before the tile top landed. The tree has three gate levels
at most: a unit gate, an inferred gate for a register bank, and the leaf
buffers. The four unit gates (``u_gate_core``, ``u_gate_fpu``, ``u_gate_sw``
and ``u_gate_dyn``) all hang on the root net, and placement had left them at
the centres of their units' loads, the core's gate at the W edge.

We built the same tree (BUFx12, BUFx8 and BUFx4 in RVT, clock wires
estimated as M5, skew bounded at 50 ps) three times, with the unit gates
where placement left them, in a row at the centre of the die, and in a row in
the first cell row above the ``clk`` pin at the centre of the S edge. Latency
and skew are the timer's at the registers at SS, derates included, after
setup and hold repair on placement estimates.

.. list-table::
   :header-rows: 1

   * - Unit gates
     - Latency (ps)
     - Skew (ps)
     - Hold TNS before repair (ps)
     - Cells after repair
     - Setup slack after repair (ps)
   * - where placement left them
     - 202 to 266
     - 64
     - -3,075
     - 25,342
     - 20
   * - at the die centre
     - 181 to 260
     - 79
     - -3,321
     - 25,387
     - 48
   * - at the clock pin
     - 191 to 257
     - 66
     - -468
     - 25,123
     - 54

At the clock pin the tree is as short as the others and its skew as small,
but hold needs far fewer buffers: the free branch (link FIFOs and credit
counters along the edges) and the gated branches start together, so the
registers that talk across a gate see nearly the same latency. The stage
therefore puts the unit gates side by side above the pin before it builds
the tree.

A second trial tightened the skew bound from 50 to 25 ps with the gates at
the pin::

    [INFO CTS-0901]  Latency 301.0 - 318.3 ps, skew 17.3 ps, largest slew at a register 38.2 ps, wire 9244 um
    [WARNING CTS-0928] By the timer the registers of clk lie 63.0 ps apart, over all ways and edges, derates included.

The tree's own skew fell from 31 to 17 ps, but the timer's skew, which
carries about 25 ps of derate, fell only from 66 to 63 ps, while the latency
rose to 334 ps, 16 ps under the 350 ps budget, and 480 more hold buffers were
needed. The bound stays at 50 ps.

On the full tile (29,281 cells after routing) the tree from the pin gave 217
to 282 ps and 65 ps of skew after extraction, and sign-off measured a mean
arrival of 246 ps and 23 ps of skew on the first full run (see
``tile_backend.rst``).
