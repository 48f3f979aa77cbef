Static router
=============

The static router (``sw_router``) executes routing instructions from
``u_rstore``, one at a time, and moves words through a 6x6 crossbar. Its
sources are the four link input FIFOs (the heads of the static ``link_rx``
stages) and the two processor output FIFOs, and its destinations are the four
link outputs (``link_tx``) and the two processor input FIFOs. The routing
instruction's format is in the main specification. All four processor FIFOs
live inside the router, 4 words each.

The router holds the instruction it executes in a register, so the crossbar's
selects come from flops. Beside it a register holds the address of the next
instruction, which the store reads in the same cycle. When the instruction
retires, the next one is loaded from the store's output at that clock edge,
and it can fire in the following cycle. A loop of routing instructions
therefore runs at one instruction per cycle, across its back edge too.

Routes
------

The destinations that name one source form a route. A route fires when its
source holds a word and every destination of the route can take one: a link
output with a credit, or a processor input FIFO with a free entry. When it
fires, the source is popped once and the word is pushed into all its
destinations in the same cycle, so a multicast is never split. Each route
fires at most once per instruction, and routes of one instruction fire
independently of each other. The router keeps one bit per source for the
routes already fired.

The instruction retires in the cycle its last route fires. An instruction
with no route retires in its first cycle, which makes it a one-cycle wait or a
jump. Source code 7 is reserved and is treated as no source.

For example, tile A runs ``{E from P0, P0 from E}`` and its east neighbor B
runs ``{W from P0, P0 from W}``. Each router sends its own word as soon as it
has one, and takes the other's when it arrives, so the exchange completes
from an empty network. All-or-nothing firing would leave both waiting.

Readiness is taken from registered state only: the link credit counters, the
link FIFO occupancy and the processor FIFO occupancy before this cycle's
pushes and pops. A word the core pops in cycle ``c`` frees its entry for the
router in ``c + 1``.

Processor FIFOs
---------------

.. list-table::
   :header-rows: 1

   * - FIFO
     - Written by
     - Read by
     - Seen by the core as
   * - P0 in, P1 in
     - routes to destination P0 or P1
     - the core (``p_in_pop``)
     - ``p_in_valid``, ``p_in_data``, the head
   * - P0 out, P1 out
     - the core (``p_out_push``)
     - routes from source P0 or P1
     - ``p_out_free``, free entries before this cycle's push (0 to 4)

No FIFO shows a word in the cycle it is written. The core must push only when
it has counted a free entry, and ``p_out_free`` does not include a pop by the
router in the same cycle.

Operand hop
-----------

An operand crosses from the producer's EX to the consumer's EX in the
neighbor tile in four cycles.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Producer tile
     - Consumer tile
   * - 0
     - EX pushes P0 out at the end of the cycle
     -
   * - 1
     - the route fires and the word enters the link output register
     -
   * - 2
     -
     - the link FIFO captures the word
   * - 3
     -
     - the route fires and the word enters P0 in
   * - 4
     -
     - EX uses the head of P0 in

Start, stop and the stop bit
----------------------------

A ``start`` pulse clears the instruction and the fired bits and sets the next
address to ``start_pc``. The first instruction is fetched in the following
cycle and can fire in the one after. A ``start`` while the router runs
restarts it at the new address. A ``stop`` pulse clears the instruction at
once, and any route of it that has not fired is dropped. If both arrive in
one cycle, ``stop`` wins. An instruction with the stop bit stops the router
in the cycle it retires, and the instruction at its next address is neither
fetched nor refilled. Neither pulse touches the FIFOs, whose words stay for the
next program.

Refill
------

``u_rstore`` holds one aligned block of ``STORE_DEPTH`` words. The router asks
for a refill only for the address it is certain to execute next: the start
address, or the next address of an instruction without the stop bit. The
request is raised while the current instruction is still waiting for its
routes, so a refill across a block boundary overlaps the wait.

.. list-table:: Refill states
   :header-rows: 1

   * - State
     - ``refill_req``
     - Leaves when
   * - idle
     - low
     - the router runs, the next address misses and no pulse arrives; the
       block base of the address is latched into ``refill_addr``
   * - request
     - high
     - ``refill_ack`` (the request stays up across a ``stop`` or ``start``)
   * - wait
     - low
     - ``fetch_hit``, or the next address has moved to another block after a
       ``start``

The block base is the next address rounded down to a multiple of
``STORE_DEPTH``, which also holds for a depth that is not a power of two.
``refill_addr`` holds it while ``refill_req`` is high, and ``net_if`` must
take it with the acknowledgement, because a later request can change it while
the first block is still being filled.

Because the request stays up across a ``stop``, the static router's clock
gate must stay open while ``refill_req`` is high. Otherwise a router stopped
with its request pending, in a tile whose core is stopped too, would miss the
acknowledgement and ask again after every refill.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``start``, ``stop``
     - in
     - 1
     - pulses from ``net_if``
   * - ``start_pc``
     - in
     - 10
     - first instruction's word address, taken with ``start``
   * - ``running``
     - out
     - 1
     - registered
   * - ``fetch_addr``
     - out
     - 10
     - next instruction's address, from a register
   * - ``fetch_hit``, ``fetch_data``
     - in
     - 1, 32
     - the store's combinational read
   * - ``refill_req``, ``refill_addr``, ``refill_ack``
     -
     - 1, 10, 1
     - as in the refill states above
   * - ``rx_valid``, ``rx_data``, ``rx_pop``
     -
     - 4, 4x32, 4
     - static link FIFO heads, N E S W
   * - ``tx_ready``, ``tx_push``, ``tx_data``
     -
     - 4, 4, 4x32
     - static link outputs, N E S W
   * - ``p_in_valid``, ``p_in_data``, ``p_in_pop``
     -
     - 2, 2x32, 2
     - processor input FIFOs
   * - ``p_out_push``, ``p_out_data``, ``p_out_free``
     -
     - 2, 2x32, 2x3
     - processor output FIFOs

Verification
------------

``tests/unit/sw_router_tb.sv`` joins two routers by one link (A's E edge to B's
W edge, through ``link_tx`` and ``link_rx``), with bench sources and sinks
behind link stages on the other edges, a routing store model with refill, and
a model of each core's port accesses. It prints ``BENCH PASS`` or
``BENCH FAIL``.

.. list-table::
   :header-rows: 1

   * - Test
     - Shows
   * - independent routes
     - a route fires while another waits, and the next instruction waits for
       both
   * - multicast
     - a route to E, S and P0 waits for E's credit and then pushes all three
       in one cycle with one pop
   * - exchange
     - 200 words each way across one link, from an empty network
   * - hop and rate
     - four cycles from the producer's push to the consumer's use, and 1,000
       words in 1,000 cycles across the link
   * - loop
     - a 16-instruction loop run 1,000 times at one instruction per cycle,
       with no refill
   * - refill
     - refill of the start block, early refill of the next block, none past a
       stop instruction, a request held across a ``stop``, and a ``start``
       into another block while a refill is pending
   * - start and stop
     - nothing moves after ``stop``, and ``start`` switches programs
   * - processor FIFOs
     - ``p_out_free`` counts down to 0, a full FIFO takes no push, order kept
   * - reset
     - reset in mid-traffic, then a push and a start in the first cycle after
       it
