Array top
=========

The array top (``rtl/top/array_top.sv``) joins the eight tiles and serves
their N edges. Each tile's N dynamic link ends in the bank arbiter of its own
data bank, and its N static link in that bank's stream engine. The two code
banks sit one on each long side, each with a refill engine that feeds the
four arbiters of its side. The west strip holds the register port, the BIST
sequencer and the reset synchronizers, and the boundary relays carry the
array's W and E edge links to the chip's I/O and DMA blocks.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - File
   * - tiles
     - ``u_tile_0`` to ``u_tile_7``, tile ``t = x + 4y``
     - ``rtl/tile/tile.sv``
   * - bank arbiter with its stream engine
     - ``g_bank[b].u_arbiter``, ``u_stream`` inside
     - ``bank_arbiter.sv``, ``stream_engine.sv``, ``pair_buffer.sv``
   * - data bank (256x64) with clock gate and BIST collar
     - ``g_bank[b].u_data_bank``
     - ``sram_256x64.sv``, ``mbist_collar.sv``
   * - refill engine
     - ``g_side[s].u_refill``, side ``s`` is the row it serves
     - ``refill_engine.sv``
   * - code bank (256x128)
     - ``g_side[s].u_code_bank``
     - ``sram_256x128.sv``, ``mbist_collar.sv``
   * - BIST sequencer
     - ``u_mbist``
     - ``mbist.sv``
   * - register port
     - ``u_reg_port``
     - ``reg_port.sv``, ``reg_port_handshake.sv``, ``reg_port_access.sv``
   * - boundary relays
     - ``u_relay_w0_sn`` to ``u_relay_e1_dn``
     - ``boundary_relay.sv``
   * - link input stage of the top's units
     - in the relays, arbiters and stream engines
     - ``link_receiver.sv``

The top uses the tile's ``link_tx`` for its link outputs. Its link inputs use
``link_receiver``, a 4-word FIFO like ``link_rx`` whose entries stay in place
behind a clock gate each and whose head is selected by pointer. No path at the
top needs the head straight from a flop, and the top has 32 of these FIFOs, so
the smaller form pays.

Resets and modes
----------------

``rst_n`` passes a ``reset_sync`` on ``clk``, and the synchronized reset goes
to every tile's ``rst_n``. Each tile registers it once, and the top does the
same for its own units (``rst``) and for the four edge reset outputs
``w0_rst_n``, ``w1_rst_n``, ``e0_rst_n`` and ``e1_rst_n``, so the tiles, the
top's units and the outside link logic leave reset at the same clock edge.
``rp_rst_n`` has its own synchronizer on ``rp_clk`` inside the register port.

``bist_mode`` passes a two-flop synchronizer before it reaches the sequencer,
which tells the units when to give way (``bist_hold``). ``scan_en`` goes to every clock gate's test
pin, and ``scan_en`` and ``scan_mode`` go to the tiles. The tiles' scan inputs
are tied low and ``scan_out`` is driven low until the chains are stitched
after placement.

Clock gating
------------

Each bank arbiter has one explicit gate, ``u_gate_core``, a ``clock_gate``
wrapper whose output ``clk_core`` clocks the registers of the arbiter and its
stream engine that would otherwise take every edge: the parser, the sender,
the reply slots and counts, the stream registers and flags, and the pair
buffers' occupancy, 95 registers (363 flops) an arbiter. Two groups stay on
the free ``clk``:

* the four link stages, as in the tile: ``u_request_rx`` and ``u_reply_tx``
  on the dynamic link, and the stream engine's ``u_write_rx`` and
  ``u_read_tx`` on the static link. An arbiter whose core is stopped still
  takes words into its FIFOs and counts returning credits.
* the wide registers that load only under an enable of their own, which
  synthesis gates on that enable: the message header fields, the held block
  word, the refill request fields, both pair buffers' rows, the stream
  engine's held and odd words and its read count. Under the core gate they
  would put a second gate level into the core's branch, which deepened the
  whole top's clock tree by about 70 ps in a trial layout. Each of their
  enables is low while the core gate is closed.

As in the tile, the enable is ORed with the arbiter's reset and with
``scan_mode``, and the gate's test pin takes ``scan_en``.

``enable_core`` is an OR of register outputs and decodes of them. It is high
while any of the following holds:

.. list-table::
   :header-rows: 1

   * - Term
     - Why
   * - ``rst``
     - every core flop has a synchronous reset, which needs edges
   * - ``scan_mode``
     - every gate open in scan capture, as in the tile
   * - the request FIFO holds a word
     - the parser pops a header in the cycle after it is captured
   * - ``port_request``
     - the parser takes a register port access in the cycle it is seen, and a
       stream register write lands in that cycle
   * - ``refill_load``
     - refill data loads the reply buffer in that cycle
   * - ``parse_state`` not ``PARSE_HEADER``, ``block_held_valid``,
       ``merge_pending``, ``stream_locked``, ``port_taken``,
       ``port_issued``, ``port_finished``, ``port_read_arriving``,
       ``port_merge_done``, ``control_pending``
     - a message or a register port access is in progress, or a register
       port request is waiting to fall (``port_taken``)
   * - ``send_state`` not ``SEND_IDLE``, a reply slot filled or an
       acknowledgement count not zero, ``chosen`` not 0,
       ``reply_arriving``, the reply buffer holding a word, ``refill_valid``,
       ``refill_reply``
     - replies are pending or leaving. ``chosen`` is loaded every cycle and
       settles at 0 once nothing is pending, so it is a term of its own
   * - the stream engine busy: ``rd_enable``, ``wr_enable``,
       ``held_valid``, ``odd_valid``, ``waited``, ``merge_write``,
       ``read_arriving``, the read buffer holding a word
     - a stream is enabled, or a stream word is held or arriving

With every term low, no core register changes at the next edge, so the gate
changes nothing that the arbiter does. ``make gate-proof`` proves this for
every register of the core, on ``clk_core`` or on the free clock, in every
state and for every input, not only from reset. The terms are registers, so a request captured by the free
``u_request_rx`` at the end of cycle N opens the gate for the edge at the end
of cycle N+1, the edge at which the parser pops it without a gate: no latency
changes. ``rst`` and ``bist_active`` come from the top's own free-clock
registers. BIST blocks every grant (``bist_active``), and an idle arbiter's
gate stays closed during BIST, which changes no core register.

After the tree is built, the clock tree stage moves each gate's clock pin up
the tree, level by level, until its registers arrive no later than the
middle of the tiles' window, and pads it below with the SRAMs (Clock tree,
routing and hand-off, Array top).
The boundary relays, the refill engines, the BIST sequencer and the register
port stay on the free clock. The relays are link stages, whose enable would
need the raw valids from the edge tiles and from outside the array.

Bank arbiter
------------

The arbiter receives its tile's N dynamic link in a ``link_receiver`` and
sends on the tile's N input through a ``link_tx``. Inside are three parts that
share the bank: the request parser, the reply sender and the stream engine.

Request parser
~~~~~~~~~~~~~~

The parser takes one message at a time from the FIFO head, or one register
port access between messages. It never waits on the reply side, because each
requester has a reply slot and a count of stores to acknowledge. It waits only
for the bank, for a slot that a misbehaving requester has not emptied, and for
the one refill that may be outstanding.

.. list-table::
   :header-rows: 1

   * - Request
     - Parser action
     - Bank accesses
   * - ``LOAD``
     - fills the requester's slot with the word address
     - none
   * - ``BLOCK_READ``
     - fills the slot with the first word and the count
     - none
   * - ``STORE``
     - merges the masked bytes into the word, then adds one to the
       requester's acknowledgement count
     - a read and, in the next cycle, a write
   * - ``BLOCK_WRITE``
     - writes the words as they arrive, then fills the slot with the
       completion
     - one write per even-odd pair; a read and a write for a word without
       its partner (odd first word, even last word)
   * - ``REFILL``
     - passes block address, count and target to the side's refill engine
     - none in the data bank

The parser checks that the slot is empty before it takes a load or a block
transfer, and waits otherwise. A block write checks it at its address word,
so the completion always has its slot. The first word of a pair waits in a
register for its partner.

A read-modify-write keeps its word at the FIFO head (or on the register port's
bus) until the write, one cycle after the read, and only then pops it. The
write half takes the bank ahead of everything, so no other access comes
between the read and the write.

Messages that a bank does not expect are consumed whole and dropped: replies,
``CONTROL``, unknown operations, requests from source 12 or above, and a
``REFILL`` whose source is not the bank's own tile. The length field counts
the words to drop.

Reply sender
~~~~~~~~~~~~

The sender starts a message whenever its link has a credit, in this order:

#. refill data, when a refill is outstanding,
#. a register port ``CONTROL`` message (the register port's own slot),
#. the next requester, round robin over requesters 0 to 11, that has a slot
   or a store to acknowledge. A requester's acknowledgements go before its
   slot. The choice is made a cycle ahead and registered, which keeps the
   search off the paths into the bank, so two header-only replies in a row
   are a cycle apart.

A ``LOAD_REPLY`` or ``BLOCK_DATA`` reads the bank as its words leave, a pair
at a time, so it returns the words as they are then. The first read goes with
the header. Words pass through a two-word buffer (``pair_buffer``): the first
word of a row leaves in the cycle the row arrives, and the sender reads again
only when the buffer will be empty, so a row always finds room and the link
carries a word every cycle while it has credits.

.. list-table:: Reply headers
   :header-rows: 1

   * - Field
     - Value
   * - kind, column, row
     - tile ``r``: ``DEST_TILE``, ``r % 4``, ``r / 4``; ``w0``, ``w1``:
       ``DEST_WEST``, 0, row; ``e0``, ``e1``: ``DEST_EAST``, 3, row
   * - source
     - the bank number, and 12 for a ``CONTROL`` message
   * - ``LOAD_REPLY``
     - length 1, parameter 0
   * - ``STORE_ACK``
     - length 0, parameter 0
   * - ``BLOCK_DATA``
     - length ``count``, parameter ``count - 1``
   * - ``BLOCK_DONE``
     - length 0, parameter ``count - 1``
   * - ``REFILL_DATA``
     - length ``count``, parameter as in the request (count in 12:8, target
       in 0)
   * - ``CONTROL``
     - to the bank's own tile, length 1, parameter the control register

Bank access order
~~~~~~~~~~~~~~~~~

The bank makes one access a cycle, granted in this order:

#. the write half of a read-modify-write whose read was granted in the
   previous cycle (parser or stream engine),
#. the request parser and the reply sender, taking turns when both ask,
#. the stream engine, which asks for one of its two streams at a time.

A request's access therefore waits at most two cycles: one for the write half
of a stream's read-modify-write and one for a reply read that had the turn.
A reply read waits at most three, since the parser's read-modify-write holds
the bank for two. Streams lose the cycles that the dynamic side takes and fall
back by credit. Nothing is granted while BIST holds the bank.

Register port at the arbiter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register port's bus carries a kind (bank word, ``CONTROL``, stream
register), a write flag, an index and a data word to all arbiters, with a
request line for each. The parser takes the access between messages, ahead of
the next message. A word read returns its word in the cycle it leaves the
bank, a word write is a read-modify-write of the row, a stream register access
takes one cycle, and a ``CONTROL`` write is done when its data word enters the
link. The arbiter answers each request once and waits for the request to fall
before it takes another.

Stream engine
-------------

The stream engine (``stream_engine.sv``) holds the eight stream registers of
:doc:`../interface`, a ``link_receiver`` for the words the tile sends on
``n_sn_out``, and a ``link_tx`` with a ``pair_buffer`` for the words it sends
on ``n_sn_in``. Bases and lengths are kept in pairs of words, so their bit 0
reads as zero. A region is the ring ``(base + i) mod 512`` for ``i`` below the
length, and a length of 0 stands for 512 words.

The write stream keeps the tile's even word in a register and writes it with
the odd word that follows as one 64-bit write, so at a word a cycle it writes
every second cycle. The odd word normally goes to the bank straight from the
FIFO head. If the pair write does not get the bank, the odd word is popped
into a second register all the same, and the pair is written from the two
registers in a later cycle, while the next even word is taken. If the partner
has not arrived by the cycle after the even word was taken, and nothing is at
the FIFO head, the even word is written alone by read-modify-write. When the
partner comes, the pair is written whole, and the even word is counted once. A
stream that stops after an odd count thus leaves no word outside the bank, and
disabling the write stream writes a waiting word in the same way. The write
stream takes words from the link only while it is enabled, so the tile stalls
by credit meanwhile.

The read stream reads a pair every second cycle and sends a word a cycle, with
the same buffer as the reply sender. In follow mode (``RD_CTL`` bit 1) it
reads the write stream's region from its start, and an occupancy count
(words written less words read) makes it a FIFO: the reader waits while the
count is zero and reads single words where only one is written, and the
writer waits while the region is full. The occupancy is cleared when
``WR_CTL`` enables the write stream.

Both streams together use every cycle of the bank at a word a cycle each, so
neither can make up a cycle that it loses. The read stream asks first, because
a read that waits leaves its buffer empty and costs a word on the link. A pair
write whose odd word already waits in its register asks ahead of the read, and
one that still takes the odd word from the FIFO head yields and moves that
word into the register. A write denied in cycle ``t`` is then granted in
``t + 1``, when the read that won has its row arriving and asks for nothing,
and the write link is still popped every cycle. The two streams settle in opposite
cycles from any start, and a stall of the tile that shifts one of them by a
cycle costs no further word.

The odd register is needed even though the bank has no cycle to spare. With
the write's odd word only at the FIFO head, every collision costs a word, and
in the workload the loss feeds itself: a read that waits a cycle for a credit
meets the next pair write, the write loses, the tile's N output gets its
credit a cycle late, the tile's routes stall for a cycle, and that delays the
read's next credit. This repeats every seven cycles and holds every static
link to 6 words in 7 (857 per 1,000 cycles).

A register write that sets an enable bit that was clear restarts that stream at
its region's first word and clears its count. ``RD_COUNT`` counts words sent on
the link and ``WR_COUNT`` words written to the bank, 16 bits each.

Refill engine
-------------

Each refill engine (``refill_engine.sv``) has a request slot for each of its
four columns. An arbiter that parses a ``REFILL`` raises its request with the
block's code word address and count, and sends the ``REFILL_DATA`` header as
soon as its link is free. The engine reads half a code row (two words) for a
column whenever that column's reply buffer will be empty, and hands it to the
arbiter in the next cycle, which sends the first word at once. A column needs
a read every second cycle, so one refill runs at a word a cycle and two run
together at full rate. Columns take turns, and register port accesses go
first.

A 16-word refill of a tile whose request header leaves its N output register
in cycle ``c`` runs as follows, with the network quiet and the arbiter's link
free.

.. list-table:: 16-word refill
   :header-rows: 1

   * - Cycle
     - Step
   * - ``c``
     - the ``REFILL`` header is on ``n_dn_out``
   * - ``c + 1``
     - header at the arbiter's FIFO head, decoded; the address word is on the
       link
   * - ``c + 2``
     - address at the head; the arbiter's request register is set
   * - ``c + 3``
     - the engine takes the request and reads the first half row; the
       ``REFILL_DATA`` header enters the arbiter's output register
   * - ``c + 4``
     - header on ``n_dn_in``; the half row arrives and word 0 enters the
       output register, word 1 waits in the buffer
   * - ``c + 5``
     - word 0 on ``n_dn_in``; the engine reads the second half row
   * - ``c + 5`` to ``c + 20``
     - words 0 to 15 on ``n_dn_in``, one a cycle

The last word is on the tile's input in cycle ``c + 20``, so the array top
takes 20 cycles of a 16-word refill and 4 more than the 16 cycles the words
themselves need. The tile adds 2 cycles from its miss to ``c`` and 2 from the
last word to the fetch that hits, so the whole refill takes 24 cycles
(:doc:`net_if`, Refill timing).

SRAM wrappers and BIST
----------------------

Each wrapper holds its macro, a ``clock_gate`` that clocks the macro only in
cycles with an access (``ce``), and a BIST collar. The macro's read data is
registered on the clock and holds until the next access. The collar registers
the sequencer's broadcast, because the sequencer sits in the west strip and
the SRAMs along both long sides, and while BIST runs it drives the macro's
port from those registers. One cycle after each BIST read it compares the
whole row with the expected background and sets its fail bit, which holds
until the next run or reset.

The sequencer (``mbist.sv``) starts on the rising edge of the synchronized
``bist_mode`` and runs March C- with a solid background on all ten SRAMs at
once, one operation a cycle:

.. list-table:: March C-
   :header-rows: 1

   * - Element
     - Order
     - Operations
   * - 0
     - up
     - w0
   * - 1
     - up
     - r0, w1
   * - 2
     - up
     - r1, w0
   * - 3
     - down
     - r0, w1
   * - 4
     - down
     - r1, w0
   * - 5
     - up
     - r0

That is 10 x 256 = 2,560 operations, and ``bist_done`` rises 2,565 cycles
after the synchronized ``bist_mode``, 2,567 after the pin. ``bist_fail``
is the OR of the ten fail bits while ``bist_done`` is high. Both hold until the
next run or reset, also after ``bist_mode`` falls. A run ends without a result
if ``bist_mode`` falls before ``bist_done``. Every SRAM holds zeros after a
complete run.

While ``bist_mode`` is high the collars own the SRAMs, and the units give way:
the arbiters, stream engines and refill engines make no access and their
traffic waits, the links stopping by credit, and the register port answers
accesses to the data and code banks with ``rp_err``. Its other registers,
tile control messages and stream registers work as usual. A read-modify-write
whose write half BIST takes the bank from is made again once BIST ends, read
first, because the bank's read data do not wait.

The units give way on ``bist_hold`` from the sequencer, not on the
synchronized ``bist_mode`` itself. Each collar takes its macro two cycles
after the synchronized ``bist_mode`` rises and hands it back two cycles after
it falls, because the broadcast is registered in the sequencer and again in
the collar. ``bist_hold`` is high from the rise to the cycle in which the
collars let go, after a complete run or a cut one, so the units stop two
cycles before the collars take the SRAMs and start again in the first cycle
in which every SRAM is theirs.

Register port
-------------

The register port (``reg_port.sv``) crosses from ``rp_clk`` to ``clk`` with a
four-phase handshake. The ``rp_clk`` side (``reg_port_handshake``) takes a host
request into registers and holds address, data and write flag stable while
its request level is high. The ``clk`` side (``reg_port_access``) sees the
level through a ``sync_2ff``, decodes the held address, carries out the
access and raises an acknowledge level with the result held beside it. The
``rp_clk`` side sees the acknowledge through a ``sync_2ff``, copies the
result to ``rp_rdata`` and ``rp_err`` and raises ``rp_ack``. Then both levels
fall in turn, and ``rp_ack`` falls only after the ``clk`` side has seen the
request fall. A third synchronized level, ``busy``, tells the ``rp_clk`` side
that the ``clk`` side still works on an access.

Each side's reset is synchronized into the other domain with a
``reset_sync``. The three handshake synchronizers are not reset, so each side
still sees the other's level across its own reset, and the held result is not
reset either, so a reset cannot change it under an acknowledge that is still
crossing.

.. list-table:: Resets of one side
   :header-rows: 1

   * - Case
     - Outcome
   * - core reset while an access is taken
     - the ``rp_clk`` side sees the reset and ends the access with
       ``rp_err``, while the core side is still in reset
   * - core side leaves reset with a request still high
     - it answers that request with ``rp_err`` and does nothing else
   * - host raises a request while the core side is in reset
     - held, and carried out once the reset has ended
   * - port reset while the core side carries out an access
     - the access completes inside; the next request waits until the core
       side is idle, so it gets its own answer
   * - host holds ``rp_req`` high through a whole port reset
     - answered with ``rp_err``, and may have taken effect, as the access
       that the reset cut
   * - host raises a request in the first ``rp_clk`` cycle after a reset
     - carried out

Every reset must be held for at least 8 ``clk`` cycles and three ``rp_clk``
cycles, so that the other domain sees it. A data or code bank access takes
about five ``rp_clk`` cycles from ``rp_req`` to ``rp_ack`` when the arbiter is
between messages.

Boundary relays
---------------

Each of the eight edge links has a relay (``boundary_relay.sv``) with a
``link_receiver`` and a ``link_tx`` in each direction. Either side of a relay
is a whole link with its own 4-word buffer and 4 credits, so the longer path
to the outside block keeps a word a cycle. A word takes two cycles through a
relay. The relays are reset by the top's ``rst``, at the same edge as the edge
reset outputs.

Verification
------------

Four unit testbenches print ``BENCH PASS`` or ``BENCH FAIL``. Each is built
with Verilator from the RTL, the SRAM models in ``tb/models`` and the clock
gate's model, for example::

  verilator --binary --timing --top-module bank_arbiter_tb rtl/common/*.sv \
    tb/models/*.sv rtl/tile/word_fifo.sv rtl/tile/link_tx.sv rtl/top/*.sv \
    tests/unit/bank_arbiter_tb.sv
  obj_dir/Vbank_arbiter_tb

The register port bench also needs the host model ``tb/reg_port_host.sv``.

.. list-table::
   :header-rows: 1

   * - Bench
     - Covers
   * - ``tests/unit/bank_arbiter_tb.sv``
     - one arbiter with its bank, stream engine, refill engine and code bank:
       register port words and rows, loads, masked stores, block transfers
       with odd ends and bank wrap, refills with a second column sharing the
       code bank, control messages, dropped messages, replies behind a slow
       receiver, both streams at full rate with dynamic traffic (the wait
       bound), follow mode with lone words and a full region, BIST holding
       the bank
   * - ``tests/unit/reg_port_tb.sv``
     - the address map and refusals, BIST refusals, a core reset and a port
       reset alone at many points of an access, and an access in the first
       cycle after each reset
   * - ``tests/unit/mbist_tb.sv``
     - a clean run, stuck-at faults in a data and a code bank, coupled rows,
       an aborted run, and the functional port around the runs
   * - ``tests/unit/array_stop_tb.sv``
     - the whole array: tile 0 stopped, and the array reset, while its
       ``fdiv`` to x31 is in flight, at eight moments, then a program whose
       first port write is an ALU write to x31, which must end with
       ``ecall`` and leave its marker in data bank 0 (core specification,
       FPU issue and results)

The bank arbiter bench prints ``FIGURE refill_arbiter_cycles 21`` (from the
request's first word to the tile popping the last word) and
``FIGURE dynamic_wait_max_cycles``. Each bench was seen to fail on a fault put
into the design: a missing ``busy`` check in the register port, a write
stream that never writes a lone word, a store that ignores its byte mask, a
wrong March address order, and an x31 reservation that a stop or a reset
leaves set. The array bench ``array_stop_tb`` is also an extra bench of both
levels' sign-off configurations, so their mutant and coverage checks count it
in working runs; a release counts only the design's bench.

Size
----

Synthesis of the top with the tiles as black boxes gives about 35,700 cells,
10,900 of them flops, against the 14,000 first planned. The plan was
corrected to 36,000 at RTL freeze, with the limit at twice that (72,000); the
final netlist holds about 39,500 of the top's own cells after scan, the clock
tree and repair. The storage that the link rules
and the plan call for sets most of it: 32 link input FIFOs of four words and
32 output registers, two-word read buffers for the 16 outgoing streams and
replies, 12 reply slots and acknowledgement counts per bank, and the stream
registers. Because the kit's flops give only an inverted output and synthesis
keeps each register's polarity, about 6,800 of the cells are inverters behind
flops.
