Network interface and tile assembly
===================================

``net_if`` is the tile's endpoint on the dynamic network. It turns the core's
loads and stores, the x30 and x31 block traffic and both stores' refill
requests into messages on the router's local input, and it takes every
message that the router ejects: replies, completions, refill words and the
register port's control writes. It runs on the dynamic router's gated clock,
which is open whenever the core runs.

Sending
-------

One message is sent at a time through the output register (``inj_valid``,
``inj_data``). A message starts only when all its words are in ``net_if``, and
its words then follow the header one per cycle as the router takes them, so
no message ever holds a path through the mesh while its sender waits for the
program (R16). When the output is free, the next message is chosen in this
order:

#. a refill request,
#. the request slot, which holds one load or store taken from the core,
#. the block command at the head of the x31 queue.

Loads and stores therefore pass block commands still queued. A command never
passes a load or store that the core presented before writing it, because
``net_if`` holds the command while the slot is full, and the core writes x31
only when the instruction leaves EX, which needs MEM to take it.

.. list-table:: Requests, all to a bank (``DEST_BANK``) with the tile's number as source
   :header-rows: 1

   * - Request
     - Column, row
     - Length, parameter
     - Payload
   * - ``LOAD``
     - ``addr[12:11]``, ``addr[13]``
     - 1, 0
     - ``mem_addr``
   * - ``STORE``
     - as for a load
     - 2, ``mem_mask``
     - ``mem_addr``, ``mem_wdata``
   * - ``BLOCK_READ``
     - bank of the command's address
     - 1, count less one
     - the command's byte address (bits 13:2, low bits zero)
   * - ``BLOCK_WRITE``
     - as for a block read
     - count plus one, count less one
     - the byte address, then ``count`` words of the x30 write buffer
   * - ``REFILL``
     - the tile's own column and row
     - 1, ``STORE_DEPTH`` in 12:8 and the target in 0
     - the block's code word address

Limits
~~~~~~

These limits keep the network's endpoint rule: every reply finds its space
before its request leaves, and the bank's reply slot for the tile is never
asked to hold two replies.

.. list-table::
   :header-rows: 1

   * - Work
     - Taken or sent only while
   * - load (``mem_ready``)
     - the slot is empty and no load or block transfer is outstanding
   * - store (``mem_ready``)
     - the slot is empty and fewer than four stores are unacknowledged
   * - block read
     - the slot is empty, no load is taken in this cycle, no load or block
       transfer is outstanding, a completion entry is free and the x30 read
       FIFO has room for every word of the block
   * - block write
     - as for a block read, with the write buffer holding every word of the
       block in place of the read FIFO's room
   * - refill request (``core_refill_ack``, ``router_refill_ack``)
     - no refill is waiting to leave or outstanding. The core's request is
       taken first when both ask.

Only the outstanding transfer can write the read FIFO or the completion FIFO,
and the program only empties them, so the room seen when a command leaves is
still there when its reply comes. A command waits in the cycle a load is
taken because that load is outstanding only from the next cycle. Without the
wait, both left together (found by the testbench, see below).

A store counts as unacknowledged from the cycle after ``mem_ready`` to the
cycle its ``STORE_ACK`` is taken, and ``stores_pending`` is high while any
is, so ``fence`` in MEM waits for all of them (R17). A load after a stop
waits until the reply to the load taken before the stop has come, because
the core cannot tell two replies apart.

Receiving
---------

``ej_ready`` is high outside reset, and every word is taken in the cycle it is
offered. The header's length field counts the words that follow.

.. list-table::
   :header-rows: 1

   * - Message
     - Action
   * - ``LOAD_REPLY``
     - ``load_valid`` for one cycle, with ``load_data``, in the cycle after
       the data word is taken
   * - ``STORE_ACK``
     - one store fewer unacknowledged
   * - ``BLOCK_DATA``
     - each word into the x30 read FIFO as it comes, then the completion
       (the command word) with the last word
   * - ``BLOCK_DONE``
     - the completion into the x31 FIFO
   * - ``REFILL_DATA``
     - ``ifill_start`` or ``rfill_start`` by the target bit, with
       ``fill_base`` the requested block base, then ``ifill_valid`` or
       ``rfill_valid`` with each word in address order
   * - ``CONTROL``
     - a write of the tile control register in parameter bits 3:0, by the
       table below
   * - anything else
     - dropped whole, by its length

.. list-table:: Control register writes
   :header-rows: 1

   * - Register
     - Effect
   * - ``CORE_RUN`` (0)
     - a ``core_start`` pulse if data bit 0 is set, else a ``core_stop``
       pulse
   * - ``CORE_PC`` (1)
     - ``core_start_pc`` takes data bits 11:0
   * - ``ROUTER_RUN`` (2)
     - a ``router_start`` or ``router_stop`` pulse, as for the core
   * - ``ROUTER_PC`` (3)
     - ``router_start_pc`` takes data bits 9:0

The pulses and the PC registers come from flops, one cycle after the data
word is taken, and writes act in the order they arrive. The PC registers
reset to zero. Other register numbers are ignored.

Refill timing
-------------

A refill is the one message whose timing the program sees, since the core
waits for it. We count from cycle ``m``, in which IF fetches an address outside
its block and no older instruction can redirect fetch. The core raises
``refill_req`` in that cycle, straight from the store's hit logic, and
``net_if`` takes it at once and loads the ``REFILL`` header into its output
register when the output is free. A request that finds a message leaving waits
in ``refill_pending`` and goes first when the output frees. With a quiet
network a 16-word refill of ``u_istore`` runs as follows.

.. list-table:: 16-word refill, tile's part
   :header-rows: 1

   * - Cycle
     - Step
   * - ``m``
     - miss, ``refill_req`` and ``core_refill_ack``, header into the output
       register
   * - ``m + 1``
     - the router moves the header into the N link's output register, and the
       block address enters the output register
   * - ``m + 2``
     - header on ``n_dn_out`` (cycle ``c`` of :doc:`array_top`, Refill engine)
   * - ``m + 3``
     - address on ``n_dn_out``
   * - ``m + 6``
     - ``REFILL_DATA`` header on ``n_dn_in``
   * - ``m + 7``
     - header taken, word 0 on ``n_dn_in``
   * - ``m + 8``
     - ``ifill_start``, word 0 taken
   * - ``m + 9`` to ``m + 24``
     - ``ifill_valid`` with words 0 to 15, each written at the end of its
       cycle
   * - ``m + 24``
     - the fetch hits, as the last word is written

A fetch that hits is in ID one cycle later, so the miss adds 24 cycles, which
is ``STORE_DEPTH + 8``. Of these the array top takes 20 (16 words and 4 cycles
of its own), and the tile takes 2 on the way out (this output register and
the N link's output register) and 2 on the way back (the N link's input FIFO
and the fill register here). The bench's ``refill_overhead_cycles`` measures
the 8. The fetch hits while the last word is written because the store lets a
read of any other word of the block hit in that cycle (:doc:`core`, Local
store). A jump to the last word of a block waits one cycle more. A refill of
``u_rstore`` runs the same way one cycle later, because the static router
registers its request.

The request path is combinational from the store's tag compare and the core's
redirect check into the choice of the next message. ``net_if`` is clocked in
that cycle because the dynamic gate is open whenever the core runs, so the
request reaches no gate enable. Synthesis at the slow corner, before layout,
gives this path about 120 ps of slack.

Queues and busy
---------------

.. list-table::
   :header-rows: 1

   * - Queue
     - Depth
     - Core signals
   * - x30 write buffer
     - 8 words
     - ``bw_push``, ``bw_data``, ``bw_full``
   * - x31 command queue
     - 2 commands
     - ``cmd_push``, ``cmd_data``, ``cmd_full``
   * - x30 read FIFO
     - 8 words
     - ``br_valid``, ``br_data``, ``br_pop``
   * - x31 completion FIFO
     - 2 entries
     - ``done_valid``, ``done_data``, ``done_pop``

All four are ``word_fifo`` instances, whose head leaves a flop. A program can
write two block commands beyond the one outstanding without popping
anything, and the x31 write after that waits for the queue. With two
completions unpopped and two commands queued, the fifth x31 write waits for
the program's own pop, which is the program's fault and holds nothing in the
network.

``busy`` keeps the dynamic gate open. It is high while a refill request waits
or is outstanding, the slot or the command queue holds work, a load or block
transfer or a store is outstanding, a message is being sent or received, or a
one-cycle output (``load_valid``, a fill start, a control pulse) is due.
Words that only sit in the x30 buffers or completions that wait to be popped
are no work, since nothing happens to them until the core, which keeps the
gate open itself, runs again.

Reset
-----

Reset empties the four queues and the slot, clears every count and
outstanding flag, and drops any message half sent or half received. In reset
``mem_ready``, both refill acknowledgements and ``ej_ready`` are low, so no
transfer is taken while ``net_if`` is in reset. The tile's units share one
reset, so a reset of ``net_if`` alone does not occur.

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
     - the tile's position, for the source field and refills
   * - ``inj_valid``, ``inj_data``, ``inj_ready``
     - out, out, in
     - 1, 32, 1
     - local injection, driven from registers
   * - ``ej_valid``, ``ej_data``, ``ej_ready``
     - in, in, out
     - 1, 32, 1
     - local ejection
   * - ``mem_*``, ``load_*``, ``stores_pending``
     -
     -
     - loads and stores, as in :doc:`core`
   * - ``bw_*``, ``cmd_*``, ``br_*``, ``done_*``
     -
     -
     - x30 and x31, as in the table above
   * - ``core_refill_req``, ``core_refill_addr``, ``core_refill_ack``
     - in, in, out
     - 1, 10, 1
     - the core's refill request, held until the acknowledgement
   * - ``router_refill_*``
     - in, in, out
     - 1, 10, 1
     - the static router's refill request
   * - ``ifill_start``, ``rfill_start``, ``fill_base``
     - out
     - 1, 1, 10
     - start of a fill of ``u_istore`` or ``u_rstore``
   * - ``ifill_valid``, ``rfill_valid``, ``fill_data``
     - out
     - 1, 1, 32
     - a fill word
   * - ``core_start``, ``core_stop``, ``core_start_pc``
     - out
     - 1, 1, 12
     - control of the core
   * - ``router_start``, ``router_stop``, ``router_start_pc``
     - out
     - 1, 1, 10
     - control of the static router
   * - ``busy``
     - out
     - 1
     - work queued or outstanding

Tile assembly
-------------

``tile`` holds the units of :doc:`../specification` (Tile) with the ports of
:doc:`../interface` (Tile ports). Each link has a ``link_rx`` and a ``link_tx``
on the free clock (``u_rx_n_sn``, ``u_tx_n_sn`` and so on, index 0 to 3 for N,
E, S and W in the routers' packed ports). The static links go to
``u_sw_router`` and the dynamic links to ``u_dyn_router``, whose local port is
``u_net_if``. ``u_istore`` sits beside the core on the core clock and
``u_rstore`` beside the static router on its clock, and both are filled from
``net_if``'s one fill bus.

The reset register takes ``~rst_n`` on the free clock and drives ``rst`` of
every unit. ``ctl_running`` and ``ctl_fault`` are the core's ``running`` and
``fault`` registered once on the free clock. ``scan_out`` is tied low until
the chains are stitched after placement.

.. list-table:: Clock gates, each ``clock_gate`` with ``test_enable`` = ``scan_en``
   :header-rows: 1

   * - Gate
     - Clock of
     - Open while
   * - ``u_gate_core``
     - ``u_core``, ``u_istore``
     - ``rst`` or ``scan_mode``, the core runs, a start arrives, or
       ``u_istore`` is being filled
   * - ``u_gate_fpu``
     - ``u_fpu``
     - ``rst`` or ``scan_mode``, an operation is issued or in flight
   * - ``u_gate_sw``
     - ``u_sw_router``, ``u_rstore``
     - ``rst`` or ``scan_mode``, the router or the core runs, either starts,
       the router asks for a refill, or ``u_rstore`` is being filled
   * - ``u_gate_dyn``
     - ``u_dyn_router``, ``u_net_if``
     - ``rst`` or ``scan_mode``, the core runs, the router is busy, a dynamic
       link FIFO holds a word, ``net_if`` is busy, or the static router asks
       for a refill

The static router's processor FIFOs see the core's pushes and pops because
its gate is open whenever the core runs. A refill request of the static
router opens both its own gate, so that it sees the acknowledgement, and the
dynamic gate, so that ``net_if`` takes it.

Verification
------------

``tests/unit/net_if_tb.sv`` drives the core's side with tasks that hold each
request as the core does, and the router's side with a model of the network
and the banks. The model takes requests at a random rate, checks each against
the limits above (one transfer, four stores, one refill, the refill to the
tile's own bank, the header fields, and no pause inside a message), applies
it to a bank image, and answers on the ejection port, reading the bank as the
reply leaves. Replies of each kind can be held back, and several come back in
random order. Its cases include the counterexamples of :doc:`protocol`.

.. list-table::
   :header-rows: 1

   * - Case
     - Shows
   * - reset, and a store in the first cycle after it
     - nothing is taken in reset, outputs are idle, and the first access after
       reset works
   * - loads and stores to every bank
     - one message per access, bank columns and rows, byte masks
   * - ``stores_pending``
     - high from the cycle after a store is taken until its acknowledgement
   * - at most four stores outstanding
     - the fifth store waits (model fault 5)
   * - one load at a time, across a withdrawn load
     - a load presented after a stop waits for the earlier load's reply
   * - block write, block read
     - the completion repeats the command, words in address order
   * - a block write waits whole for its words
     - R16, model fault 1, with a refill and a load passing it
   * - two block reads queued before the first is popped
     - R16, model fault 9, and issuing never waits
   * - four block writes before any completion is popped
     - R4, model fault 3, and a load passes the queued writes
   * - a load and a queued block command never both leave
     - model fault 4, the race that the first ``net_if`` had
   * - a block read after a store
     - model fault 8
   * - a store passes a queued block read, a load passes a queued block write
     - model faults 6 and 7, the outcomes that the program rules forbid
   * - store, fence, token, load
     - R17, model fault 2
   * - refills
     - one at a time, the core's first on a tie, the fill words in order into
       the store that asked, a load beside a refill
   * - control messages, unexpected messages
     - start and stop pulses with the PCs, and messages dropped whole
   * - random traffic with slow ports
     - loads, stores, block round trips and router refills at once, with the
       limits kept
   * - reset in mid-traffic, busy
     - nothing survives a reset, and ``busy`` follows the work

The bench prints ``BENCH PASS`` or ``BENCH FAIL`` and runs under ``make
unit``. Its first run, against the first ``net_if``, failed the fault 4 case
and four times in random traffic, and failed the reset cases because
``mem_ready`` was high in reset. The tile itself is checked by Verilator's
lint with every unit in place, and in operation by the tile and array
benches.
