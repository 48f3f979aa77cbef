Dynamic router
==============

The dynamic router (``dyn_router``) is a wormhole router with five inputs and
five outputs: the N, E, S and W edges and the local port of ``net_if``. The
edge inputs are the heads of the dynamic ``link_rx`` stages and the edge
outputs push the dynamic ``link_tx`` stages, so every buffer of the router is
a link FIFO. The local input is ``net_if``'s injection port and the local
output its ejection port, both valid and ready.

While an input is between messages, its head is a header. The router computes
the header's output from its destination and the tile's position, and the
input asks that output for a grant. Each free output grants one of the inputs
that ask for it, in round-robin order, and the header moves in the cycle of
its grant. The input then owns the output until the last word of the message
has passed, counted from the header's length field, and its payload words
follow one per cycle as they arrive and as the output takes them. The output
is free again in the cycle after its last word, and the next header can take
it in that cycle, so an output carries one word per cycle across message
boundaries.

Route
-----

Routing is in array coordinates, X first. The target column is the header's
column for a tile or bank, column 0 for the west edge and column 3 for the
east edge. The target row is the header's row for every kind, which selects
``w0`` or ``w1`` (``e0`` or ``e1``) for an edge.

.. list-table:: Route at tile (x, y)
   :header-rows: 1

   * - Condition, in order
     - Array direction
     - Output
   * - target column east of x
     - east
     - E in row 0, W in row 1
   * - target column west of x
     - west
     - W in row 0, E in row 1
   * - target row is not y
     - the other row
     - S
   * - kind 0 (tile)
     - here
     - local
   * - kind 1 (bank)
     - here
     - N
   * - kind 2 (west edge)
     - west
     - W in row 0, E in row 1
   * - kind 3 (east edge)
     - east
     - E in row 0, W in row 1

For example, tile 5 at (1, 1) sends a load to bank 2 at (2, 0). At tile 5 the
target column lies east, which row 1 reaches through its W edge. Tile 6 at
(2, 1) takes it on its E edge, finds the column reached and the row different,
and sends it out of S. Tile 2 takes it on its S edge and sends it out of N to
its bank arbiter.

The route never depends on the input, so a message can leave by the edge it
came in on. No correct message does this within the array, but a DMA block at
``w0`` that sends to the west edge of row 0 gets its message back, and a tile
can send a message to its own local port.

Deadlock
--------

A message moves along its row, then crosses between the rows once through the
S edges, then leaves the network at a local port, an N port or the array
edge. A message on a row link waits only for row links further in the same
direction, for S links or for an exit. A message on an S link waits only for
an exit. No chain of waits can return to where it started, and every exit
takes every message by the network's protocol, so the network cannot
deadlock.

Arbitration
-----------

Each output has its own round-robin arbiter over the five inputs in the order
N, E, S, W, local. After a grant to input ``i``, the inputs after ``i`` come
first, then those up to ``i``. The arbiter moves only when a header moves
through a free output, so an input that waits for an output sees at most four
other messages take it first.

Local port
----------

.. list-table::
   :header-rows: 1

   * - Signal
     - Rule
   * - ``inj_valid``, ``inj_data``
     - ``net_if`` holds both until the word is taken, and should drive them
       from registers, because the route and the arbitration follow them in
       the same cycle
   * - ``inj_ready``
     - high in a cycle in which the offered word moves. It depends on
       ``inj_valid`` and ``inj_data`` in that cycle.
   * - ``ej_valid``, ``ej_data``
     - a word is offered. Neither depends on ``ej_ready``.
   * - ``ej_ready``
     - ``net_if`` takes the offered word. It should come from registered state
       in ``net_if``, because the router's pops follow it in the same cycle.

``busy`` is high while an input owns an output, an edge FIFO holds a word or
``inj_valid`` is high. It keeps the dynamic router's clock gate open.

Tile position
-------------

``tile_x`` and ``tile_y`` are registered inside the router before they reach
the route logic, because they come from pins with the memory network's input
budget. They are constant in operation. The register loads while the reset
holds the router's clock gate open, so it holds the position from the end of
reset.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``tile_x``, ``tile_y``
     - in
     - 2, 1
     - the tile's column and row
   * - ``rx_valid``, ``rx_data``, ``rx_pop``
     -
     - 4, 4x32, 4
     - dynamic link FIFO heads, N E S W
   * - ``tx_ready``, ``tx_push``, ``tx_data``
     -
     - 4, 4, 4x32
     - dynamic link outputs, N E S W
   * - ``inj_valid``, ``inj_data``, ``inj_ready``
     -
     - 1, 32, 1
     - local injection
   * - ``ej_valid``, ``ej_data``, ``ej_ready``
     -
     - 1, 32, 1
     - local ejection
   * - ``busy``
     - out
     - 1
     - see above

Verification
------------

``tests/unit/dyn_router_tb.sv`` joins eight routers with their link stages as
the array top joins the tiles, row 1 turned. Bench endpoints sit at every
local port, every N port and the four array edge links, 20 in all, each able
to send and to receive. A checker on every router output follows each message
and fails on a word of another message inside it, and each endpoint checks
that every message arrives once, at the endpoint its header names, in order
from each source. The bench prints ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1

   * - Test
     - Shows
   * - every route
     - 400 messages, from each of the 20 endpoints to each of the 20
       destinations (tiles, banks, ``w0``, ``w1``, ``e0``, ``e1``), all
       arrive
   * - random traffic
     - 3,000 messages of 0 to 31 payload words with random send and take
       rates, no loss, no deadlock, order kept
   * - rate
     - 1,000 words in 1,000 cycles over four routers to ``e0``, across
       message boundaries
   * - fairness
     - three inputs that share tile 1's E output get 300 of 900 header-only
       messages each
   * - busy and reset
     - ``busy`` on a held path, and reset in mid-traffic followed by an
       injection in the first cycle after it
