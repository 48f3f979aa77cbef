Trumpeter-TILE specification
============================

Trumpeter-TILE is the compute array of an eight-tile embedded streaming
processor. Eight identical tiles sit in two rows of four. Each tile runs a
small RV32I processor with a Zfinx single-precision FPU, and passes operands
to its neighbors over a static network whose routes a second processor, the
static router, executes from its own store. A dynamic wormhole network carries
loads, stores, block transfers and instruction refills between the tiles, the
array top's memories and the chip's DMA blocks. The array top holds eight data
banks used as stream buffers, two code banks, their arbiters, the refill
engines, memory BIST and a register port for the host.

The design follows the register-mapped scalar operand network of the Raw
processor ("Evaluation of the Raw Microprocessor", section 2, and "Multicore
Processors and Systems", chapter 1, section 1.2.1). Reading or writing one of
four reserved registers pops or pushes a network FIFO, so an operand moves
from one tile's ALU to a neighbor's ALU in four cycles.

The ports and registers seen from outside, and the outcome wherever requests
meet on one resource, are in :doc:`interface`. This document gives the
structure, encodings and timing that the RTL implements.

.. contents::
   :local:
   :depth: 1

Levels, clocks and resets
-------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Contents
     - Planned cells
   * - tile
     - ``tile``
     - processor, FPU, static router, dynamic router, network interface,
       both local stores
     - 28,000
   * - array top
     - ``array_top``
     - eight hardened ``tile`` blocks, ten SRAMs, bank arbiters with stream
       engines, refill engines, BIST, register port, boundary relays
     - 36,000 of its own (14,000 before the first synthesis)

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.25 ns (modes ``func`` and ``bist``), 10 ns (``shift``)
     - every tile and all of the top's logic but the register port
   * - ``rp_clk``
     - 10 ns, asynchronous to ``clk``
     - register port

``rst_n`` and ``rp_rst_n`` are active low and asynchronous at the top's pins.
Each is synchronized into its own domain by a two-flop reset synchronizer, and
each synchronized reset is also synchronized into the other domain for the
register port. Every flop behind them has a synchronous reset, because ASAP7
has no scan flop with an asynchronous reset. The tile receives the
synchronized core reset as a timed input and registers it once on its free
clock. ``rst_n`` must stay low for at least 8 ``clk`` cycles, so that the
reset reaches every flop behind a clock gate (each gate opens while its unit is
in reset).

Array coordinates
-----------------

Tiles are numbered by column ``x`` (0 to 3, west to east) and row ``y`` (0 is
the north row, 1 the south row), and tile number ``t = x + 4y``. Data bank
``t`` belongs to tile ``t`` and sits at its N port. Row 0 tiles are placed as
drawn, with their N edge facing the north memory row. Row 1 tiles are turned
by 180 degrees, so their N edge faces the south memory row, their S edge faces
row 0 across the channel, their W edge faces east and their E edge faces west.

.. list-table:: Link connections in ``array_top``
   :header-rows: 1

   * - Tile edge
     - Row 0 tile (x, 0)
     - Row 1 tile (x, 1)
   * - N
     - bank arbiter and stream engine ``x``
     - bank arbiter and stream engine ``4 + x``
   * - S
     - S edge of tile (x, 1)
     - S edge of tile (x, 0)
   * - E
     - W edge of tile (x + 1, 0), or the ``e0`` relay at x = 3
     - W edge of tile (x - 1, 1), or the ``w1`` relay at x = 0
   * - W
     - E edge of tile (x - 1, 0), or the ``w0`` relay at x = 0
     - E edge of tile (x + 1, 1), or the ``e1`` relay at x = 3

Links
-----

Every link is one word wide in each direction with a valid and a credit. A
link is named by edge and network (``e_sn`` is the east static link, ``n_dn``
the north dynamic link), and carries ``<link>_in_data[31:0]``,
``<link>_in_valid``, ``<link>_in_credit`` (an output), ``<link>_out_data[31:0]``,
``<link>_out_valid`` and ``<link>_out_credit`` (an input).

The sender holds a credit counter that reset sets to 4, the depth of every
link input FIFO. It sends a word by asserting valid for one cycle, and spends
a credit. The receiver captures every word with valid into its input FIFO, and
asserts its credit output for one cycle for each word it pops. The sender can
spend a credit in the cycle after the credit arrives.

Every link output, credit included, is driven from a register, and every link
input goes straight into a FIFO or register. The credit loop is therefore four
cycles long, which four words of buffering cover, so every link sustains one
word per cycle. Input FIFOs never pass a word through in the cycle it arrives.

.. code-block:: text

   cycle   sender                 wire            receiver
   0       word into out reg
   1                              valid, data     FIFO captures
   2                                              word popped, credit reg set
   3                              credit          
   4       credit counted, spent  

Link input FIFOs, link output registers and credit counters are clocked by the
tile's free clock, so a tile whose units are stopped still takes words in and
returns credits correctly.

Tile
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Purpose
   * - ``core``
     - ``u_core``
     - RV32I with Zicsr in five stages (IF, ID, EX, MEM, WB). x28 to x31 are
       network ports.
   * - ``fpu``
     - ``u_fpu``
     - Zfinx single precision, four-stage pipeline, iterative fdiv and fsqrt
   * - ``local_store``
     - ``u_istore``, ``u_rstore``
     - ``STORE_DEPTH`` x 32 flops with one tag, refilled on a miss
   * - ``sw_router``
     - ``u_sw_router``
     - static router, 6x6 crossbar, one routing instruction per cycle
   * - ``dyn_router``
     - ``u_dyn_router``
     - dynamic wormhole router, five ports, X then Y
   * - ``net_if``
     - ``u_net_if``
     - loads, stores, block transfers, refills and control messages
   * - ``link_rx``, ``link_tx``
     - one of each per link
     - input FIFO with credit return, output register with credit counter

Clock gating
~~~~~~~~~~~~

The tile has one explicit gate for each unit, placed near the clock root:
core pipeline with both stores' read side, FPU, static router with its store,
and dynamic router with ``net_if``. Synthesis infers gates for register banks
below them. Every gate is the wrapper ``clock_gate``, whose enable is ORed with
its unit's reset and with ``scan_mode``, and whose test pin takes
``scan_en``.

.. list-table::
   :header-rows: 1

   * - Gate
     - Open while
   * - core
     - the core runs, or a refill of ``u_istore`` is being written
   * - FPU
     - an operation issues, one is in the pipeline, or fdiv or fsqrt runs
   * - static router
     - the router runs, or a refill of ``u_rstore`` is being written
   * - dynamic router
     - a dynamic input FIFO or the local injection buffer holds a word, a
       message is in progress through the router, or ``net_if`` has work

An idle tile (no kernel) therefore stops everything but its link input FIFOs,
link output registers, credit counters and the reset register, and the
dynamic router wakes for traffic that passes through.

Processor network registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Read
     - Write
   * - x28
     - pops the static router's processor input FIFO 0
     - pushes processor output FIFO 0
   * - x29
     - pops processor input FIFO 1
     - pushes processor output FIFO 1
   * - x30
     - pops the block-read FIFO (8 words)
     - pushes the block-write buffer (8 words)
   * - x31
     - pops the completion FIFO (2 entries)
     - queues a block command (2 entries)

A port is popped or pushed exactly once, by an instruction that will retire.
An instruction that reads an empty port FIFO, or writes a full one, stalls in
EX. Pushes leave in program order, FPU results included: a write to a port by
a later instruction waits until every earlier FPU operation that writes the
same port has pushed. The port read path, from the FIFO head through the
bypass mux and the ALU into the EX result register, is the design's critical
path. The processor FIFOs are 4 words deep. The core holds up to four FPU
results for each of x28 and x29 beyond the output FIFO's free space, since a
result pushes four cycles after its operation issues.

A block command written to x31 has this form:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - 0 for a block read, 1 for a block write
   * - 30:28
     - word count less one (1 to 8 words)
   * - 13:2
     - first word's byte address in the data space (bits 13:11 the bank)

A completion read from x31 repeats its command word. A block write sends the
first ``count`` words of the block-write buffer as one message, and waits
until the buffer holds them. A block read delivers its words to the block-read
FIFO in address order and then pushes its completion.

Tile control registers
~~~~~~~~~~~~~~~~~~~~~~

Control messages from the register port (through the bank arbiter) write
these registers. Their writes take effect in the order received.

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Effect of a write
   * - 0
     - ``CORE_RUN``
     - bit 0 set: clear the pipeline and start fetching at ``CORE_PC``.
       Clear: stop the core at once and clear its pipeline.
   * - 1
     - ``CORE_PC``
     - start address for the next start, a byte address in the code space
   * - 2
     - ``ROUTER_RUN``
     - bit 0 set: start the static router at ``ROUTER_PC``. Clear: stop it.
   * - 3
     - ``ROUTER_PC``
     - start address, a word address in the code space

``ecall`` and ``ebreak`` stop the core, and an illegal instruction stops it
with ``ctl_fault`` set. The tile's outputs ``ctl_running`` and ``ctl_fault``
give this state to the top. The core implements the CSRs ``fflags``, ``frm``,
``fcsr``, ``cycle`` and ``cycleh``.

Code space and local stores
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tile fetches instructions and routing instructions from the code bank on
its own side, which holds 1,024 words (byte addresses 0 to 0xFFF, wrapping).
Each local store holds one block of ``STORE_DEPTH`` words aligned to a
multiple of ``STORE_DEPTH`` words, with a tag and a valid bit. A fetch outside
the block is a miss. Only a fetch on the retiring path starts a refill: the
core waits until no older instruction can redirect it, and the static router
refills only for the instruction that it is about to execute. The refill
replaces the whole block and then the fetch proceeds. IF folds a ``jal`` whose
target lies in the store and predicts backward branches taken, so a loop
closed by ``jal`` issues one instruction per cycle.

Static router
~~~~~~~~~~~~~

The static router executes one 32-bit routing instruction at a time from
``u_rstore``. Its sources are the four link input FIFOs and the processor
output FIFOs, and its destinations are the four link outputs and the
processor input FIFOs.

.. list-table:: Routing instruction
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0, 5:3, 8:6, 11:9, 14:12, 17:15
     - source for destination N, E, S, W, P0, P1 (0 none, 1 N, 2 E, 3 S, 4 W,
       5 P0, 6 P1, 7 reserved)
   * - 27:18
     - next instruction's word address in the code space
   * - 28
     - stop: the router stops once this instruction retires
   * - 31:29
     - reserved, zero

Each route of an instruction fires on its own once its source holds a word and
its destination can take one (a credit for a link, space for a processor
FIFO). Destinations that name one source form a multicast, which fires to all
of them together and pops the source once. The instruction retires in the
cycle its last route fires, and the next instruction, read from the store at
its next address, starts in the following cycle. Because routes fire
independently, two neighbors that exchange words over one link in one
instruction each cannot deadlock.

Dynamic network
---------------

Messages are a header word followed by up to 24 payload words. A message
holds a path through each router from its header to its last word (wormhole).

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - destination kind: 0 tile (local port), 1 bank (the tile's N port), 2
       west array edge, 3 east array edge
   * - 29:28
     - destination column
   * - 27
     - destination row
   * - 26:23
     - source: 0 to 7 a tile, 8 ``w0``, 9 ``w1``, 10 ``e0``, 11 ``e1``, 12 the
       register port
   * - 22:19
     - operation
   * - 18:14
     - payload length in words
   * - 13:0
     - parameter, by operation

Routing is in array coordinates. A router first moves a message east or west
until it reaches the destination column (column 0 for the west edge, column 3
for the east edge), then across to the destination row, and then ejects it to
its local port, its N port, or the array edge. The array's east and west map
to a tile's E and W edges in row 0 and to its W and E edges in row 1, and a
move between the rows always leaves by the S edge.

.. list-table:: Operations
   :header-rows: 1

   * - Code
     - Operation
     - Payload
     - Parameter
   * - 0
     - ``LOAD``
     - byte address
     - 0
   * - 1
     - ``STORE``
     - byte address, data
     - 3:0 byte mask
   * - 2
     - ``BLOCK_READ``
     - byte address
     - 2:0 word count less one
   * - 3
     - ``BLOCK_WRITE``
     - byte address, then the words
     - 2:0 word count less one
   * - 4
     - ``REFILL``
     - code word address of the block
     - 0 target (0 ``istore``, 1 ``rstore``), 12:8 word count
   * - 5
     - ``CONTROL``
     - data
     - 3:0 tile control register
   * - 8
     - ``LOAD_REPLY``
     - data
     - 0
   * - 9
     - ``STORE_ACK``
     - none
     - 0
   * - 10
     - ``BLOCK_DATA``
     - the words
     - 2:0 word count less one
   * - 11
     - ``BLOCK_DONE``
     - none
     - 2:0 word count less one
   * - 12
     - ``REFILL_DATA``
     - the block's words in address order
     - 0 target, 12:8 word count

The network carries only memory, refill and control traffic, and avoids
deadlock by one rule: every endpoint accepts every message that can reach it
without waiting for another message. A tile has at most one load or block
transfer outstanding and one refill, and reserves the space for the reply
before it sends. Each store is acknowledged, a tile has at most four stores
outstanding, and ``fence`` waits until all are acknowledged. Loads and stores
pass block commands still queued in ``net_if``. Refill requests leave through
the tile's own N port and never cross the mesh.

Two program rules follow from this, and DMA blocks at the array edges keep
them too. A bank arbiter holds only a descriptor for a block read and reads
the bank as the reply leaves, so a program must receive the last word of a
block read before it stores to any word of that block. Because loads and
stores pass queued block commands, a program must pop a block write's
completion from x31 before it loads or stores any of the words written. A load
after the same tile's store to the same word always sees the store, since
requests from one tile to one bank arrive in order.

Data space and banks
--------------------

Data byte addresses select bank ``addr[13:11]`` and word ``addr[10:2]``
within it. Bits above 13 must be zero. A bank is one 256x64 SRAM, whose row
``word[8:1]`` holds the even word in bits 31:0 and the odd word in bits 63:32.
The bank makes one access a cycle. A load or a block-transfer pair takes one
access, and a store narrower than 64 bits takes a read and a write, because
the SRAM has no write mask.

Each bank has a stream engine on its tile's N static link. A read stream sends
one word per cycle to the tile from a region of the bank, reading 64 bits
every second cycle, and a write stream takes one word per cycle from the tile.
A stream runs as a ring over an aligned region of even length, wrapping with
no gap. A read stream that follows a write stream over one region sees it as a
FIFO: it waits while the region is empty, and the writer waits while it is
full. Dynamic requests and the register port take the bank ahead of the
streams, which lose at most the cycles they take, so a dynamic request waits
at most two cycles.

Refill
------

Each long side has a refill engine beside its code bank, with a request slot
for each of its four columns. A tile's refill request reaches its bank
arbiter through the N port, which passes it to the engine. The engine reads
half a 128-bit code row, two words, per access straight into the arbiter's
reply buffer, and the arbiter sends them to the tile as one ``REFILL_DATA``
message ahead of its other replies. One refill therefore runs at a word per
cycle, and two columns' refills share the bank at full rate.

Array top
---------

The top places row 0 as drawn and row 1 turned by 180 degrees. Each long side
holds, from west to east, data banks 0 and 1 (4 and 5 on the south side), the
code bank, and data banks 2 and 3 (6 and 7), standing as drawn with their
pins on the W edge. The arbiters, stream engines and refill engine are placed
in the strip between the tiles and the SRAM band and in the band beside each
macro's pins. The west strip holds the register port, the BIST sequencer,
the reset synchronizers and the W boundary relays, and the east strip the E
relays.

Each bank arbiter stops the clock of its core while it has nothing to do,
through one unit gate, and keeps its link stages on the free clock
(Array top, Clock gating).

Each boundary relay is a full link stage with a 4-word FIFO and a credit
counter of its own in each direction. The relays and the outside link logic
are reset together by the array's synchronized core reset, which the top
drives out on ``w0_rst_n``, ``w1_rst_n``, ``e0_rst_n`` and ``e1_rst_n``.

The SRAMs are ``fakeram_256x64`` behind ``sram_256x64`` and ``fakeram_256x128``
behind ``sram_256x128``. Each wrapper gates its macro's clock with the access
enable, because the macro's Liberty charges clock energy on every edge.

RTL freeze
----------

The RTL of both levels is frozen as of commit ``3ad5a19``, whose change (the
register port's read data gathered over two ``clk`` cycles) came from a setup
miss of 2.2 ps in the top's sign-off run. From then on an RTL change needs a
reason from a report, a review case or a failing test, named in its commit
message, and CI judges coverage on every landing. Two changes have been made
since. For release 1.1, the bank arbiters' core clock gates (Array top, Clock
gating), whose reason is the idle power measured by simulation on release
1.0, 14.3% of full load at SS against the 15% limit (run record Power ratios
by simulation on the release 1.0 layouts). After it, the units' wait for the
collars to hand the SRAMs back after BIST (``bist_hold``, Array top, SRAM
wrappers and BIST), whose reason is the array bench run ``bist``, which
failed with a store that waited for BIST acknowledged but not written. The
tile's RTL is unchanged.

Units
-----

The sections below give each unit's operation in detail.

.. toctree::
   :maxdepth: 1

   specification/links
   specification/core
   specification/fpu
   specification/sw_router
   specification/dyn_router
   specification/net_if
   specification/protocol
   specification/array_top
   specification/model
   specification/floorplan
   specification/backend
