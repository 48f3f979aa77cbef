Trumpeter-TILE interface
========================

This document gives what is seen at the ports and registers of the tile and of
the array top. The encodings of messages and instructions are in
:doc:`specification`.

Tile ports
----------

Every link has the six signals given in :doc:`specification` (Links). The tile
has eight links: ``n_sn``, ``n_dn``, ``e_sn``, ``e_dn``, ``s_sn``, ``s_dn``,
``w_sn`` and ``w_dn``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - S
     - core clock
   * - ``rst_n``
     - in
     - 1
     - S
     - synchronized core reset, active low, registered once inside
   * - ``n_sn_*``, ``n_dn_*``
     - 
     - 
     - N
     - static link to the stream engine, dynamic link to the bank arbiter
   * - ``e_*``, ``s_*``, ``w_*``
     - 
     - 
     - E, S, W
     - links to the neighbor tiles or boundary relays
   * - ``tile_x``
     - in
     - 2
     - N
     - the tile's column, held constant
   * - ``tile_y``
     - in
     - 1
     - N
     - the tile's row, held constant
   * - ``ctl_running``
     - out
     - 1
     - N
     - the core runs
   * - ``ctl_fault``
     - out
     - 1
     - N
     - the core stopped on an illegal instruction
   * - ``scan_en``
     - in
     - 1
     - N
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - N
     - test mode: opens every unit clock gate
   * - ``scan_in``
     - in
     - 8
     - N
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - N
     - scan chain outputs

Array top ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Side
     - Description
   * - ``clk``
     - in
     - 1
     - W
     - core clock
   * - ``rst_n``
     - in
     - 1
     - W
     - core reset, active low, asynchronous
   * - ``rp_clk``
     - in
     - 1
     - W
     - register port clock
   * - ``rp_rst_n``
     - in
     - 1
     - W
     - register port reset, active low, asynchronous
   * - ``rp_req``
     - in
     - 1
     - W
     - request, four-phase handshake
   * - ``rp_we``
     - in
     - 1
     - W
     - write
   * - ``rp_addr``
     - in
     - 16
     - W
     - word address
   * - ``rp_wdata``
     - in
     - 32
     - W
     - write data
   * - ``rp_ack``
     - out
     - 1
     - W
     - acknowledge
   * - ``rp_rdata``
     - out
     - 32
     - W
     - read data, valid while ``rp_ack`` is high
   * - ``rp_err``
     - out
     - 1
     - W
     - the access failed, valid while ``rp_ack`` is high
   * - ``w0_*``, ``w1_*``
     - 
     - 
     - W
     - array west edge links of row 0 and row 1: ``w0_sn_*`` and ``w0_dn_*``
       with the six link signals each
   * - ``e0_*``, ``e1_*``
     - 
     - 
     - E
     - array east edge links of row 0 and row 1
   * - ``w0_rst_n``, ``w1_rst_n``, ``e0_rst_n``, ``e1_rst_n``
     - out
     - 1
     - W, E
     - the array's synchronized core reset, for the outside link logic
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - W
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 65
     - W
     - scan chains: 64 that each carry one tile chain and part of the top's
       ``clk`` flops, and one for the ``rp_clk`` flops
   * - ``bist_mode``
     - in
     - 1
     - W
     - runs memory BIST while high
   * - ``bist_done``
     - out
     - 1
     - W
     - BIST finished
   * - ``bist_fail``
     - out
     - 1
     - W
     - BIST found a fault, valid with ``bist_done``

Register port
-------------

A host access raises ``rp_req`` with ``rp_we``, ``rp_addr`` and ``rp_wdata``
stable, waits for ``rp_ack``, then lowers ``rp_req`` and waits for ``rp_ack``
to fall. All signals are synchronous to ``rp_clk``.

.. list-table:: Register port address map (word addresses)
   :header-rows: 1

   * - Address
     - Access
     - Contents
   * - 0x0000 to 0x0FFF
     - read, write
     - data bank ``addr[11:9]``, word ``addr[8:0]``
   * - 0x1000 to 0x17FF
     - read, write
     - code bank of row ``addr[10]``, word ``addr[9:0]``
   * - 0x2000 + 16t + r
     - write
     - tile ``t`` control register ``r`` (sent as a ``CONTROL`` message)
   * - 0x3000 + 16b + r
     - read, write
     - stream engine of bank ``b``, register ``r``
   * - 0x4000
     - read
     - tile status: bits 7:0 ``ctl_running``, bits 15:8 ``ctl_fault``
   * - 0x4001
     - read
     - BIST status: bit 0 done, bit 1 fail, bits 11:2 failing SRAMs

.. list-table:: Stream engine registers
   :header-rows: 1

   * - r
     - Name
     - Contents
   * - 0
     - ``RD_BASE``
     - read region's first word in the bank, even
   * - 1
     - ``RD_LEN``
     - read region's length in words, even, at least 2
   * - 2
     - ``RD_CTL``
     - bit 0 enable, bit 1 follow the write stream as a FIFO
   * - 3
     - ``WR_BASE``
     - write region's first word, even
   * - 4
     - ``WR_LEN``
     - write region's length in words, even, at least 2
   * - 5
     - ``WR_CTL``
     - bit 0 enable
   * - 6
     - ``RD_COUNT``
     - words sent by the read stream since enabled, read only
   * - 7
     - ``WR_COUNT``
     - words taken by the write stream since enabled, read only

Register port outcomes
~~~~~~~~~~~~~~~~~~~~~~

Every access ends with ``rp_ack``. ``rp_rdata`` is zero for a write and for
an access that ends with ``rp_err``. An access that ends with ``rp_err`` has
no effect, except where the table below says that a reset cut it short.

.. list-table:: Accesses that end with ``rp_err``
   :header-rows: 1

   * - Access
     - Reason
   * - any address outside the map above
     - unmapped
   * - a read of a tile control register, or a control register ``r`` of 4
       to 15
     - unmapped
   * - a write of ``RD_COUNT``, ``WR_COUNT``, 0x4000 or 0x4001, or a stream
       register ``r`` of 8 to 15
     - unmapped
   * - a data or code bank access while ``bist_mode`` is high
     - the SRAMs belong to BIST
   * - an access taken before a reset of the core side, or held high through
       a whole reset of the port side
     - see the reset rules below

The bit map of 0x4001 is: bit 0 ``bist_done``, bit 1 ``bist_fail``, bit
``2 + b`` data bank ``b``, bits 10 and 11 the code banks of rows 0 and 1.

A bank word write changes only its word. A tile control write sends one
``CONTROL`` message from the tile's bank arbiter, and control writes reach a
tile in the order they were made. A stream register write takes effect at
once.

Resets of either side alone follow these rules. Both ``rst_n`` and
``rp_rst_n`` must be held low for at least 8 ``clk`` cycles and at least three
``rp_clk`` cycles.

* The port takes no request while either side is in reset. A request raised
  while the core side is in reset waits and is carried out after it.
* An access that the port has taken when ``rst_n`` falls ends with
  ``rp_err`` while the core side is still in reset. Whether a write took
  effect is then unknown.
* ``rp_ack`` is low from the third ``rp_clk`` edge after ``rp_rst_n`` falls
  until the reset ends. An access cut by ``rp_rst_n`` may take effect inside
  the array, and the next access waits until it has, so every access gets its
  own answer.
* A request held high through a whole ``rp_rst_n`` reset is answered with
  ``rp_err``, and may have taken effect, as the access that the reset cut.
  A request raised while ``rp_rst_n`` is low and held past the reset is
  carried out, or answered with ``rp_err``, and then it may have taken
  effect. A request raised in the first ``rp_clk`` cycle after either reset
  ends is carried out.

Stream engines
~~~~~~~~~~~~~~

Each data bank's stream engine moves words between the bank and its tile's N
static link: the read stream to ``n_sn_in``, the write stream from
``n_sn_out``. Each stream runs over a region of its bank: the words
``(base + i) mod 512`` for ``i`` from 0 to length - 1, as a ring that wraps
with no gap.

* Reset clears every stream register and both counts, so both streams are
  stopped.
* Bases and lengths are even. Bit 0 of a write is ignored and reads as zero.
  A length of 0 means 512 words.
* Writing a control register with bit 0 set, when it was clear, starts that
  stream at its region's first word and clears its count. Clearing bit 0 stops
  it. Change bases and lengths only while the stream is stopped.
* ``RD_COUNT`` counts words sent to the tile and ``WR_COUNT`` words written
  to the bank, 16 bits each, wrapping.
* The write stream takes words from the tile only while enabled. Every word
  it takes is written to the bank, a lone last word too, within a few cycles.
* In follow mode (``RD_CTL`` bit 1) the read stream reads the write region
  from its first word, ignores ``RD_BASE`` and ``RD_LEN``, and sends each word
  once, after it is written and in the order written. The write stream waits
  while the region holds ``WR_LEN`` words not yet read. To start such a FIFO,
  write ``WR_CTL`` and then ``RD_CTL`` before the tile sends words.
* Without follow mode, the read stream sends its region round and round from
  whatever the bank holds.

Both streams together keep one word a cycle each way while no dynamic request
or register port access uses the bank. Those go first, and the streams fall
back by credit for the cycles they lose.

Data bank outcomes
~~~~~~~~~~~~~~~~~~

A bank serves requests one at a time in the order they reach its arbiter:
dynamic messages in link order, with register port accesses between them.

* Requests from one requester to one bank arrive in order, so a load sees
  that requester's earlier stores and block writes to the bank.
* A load or block read returns the words as they are when its reply leaves.
  Against another requester's store or block write to the same words, and
  against a register port write or a write stream, the order is free.
* Two writes to one word from different requesters leave the one that reached
  the arbiter last. Which that is, is free.
* A requester must have received a load's reply, or a block read's last
  word, before it writes to those words, and must have received a block
  write's ``BLOCK_DONE`` before it reads the words written. For a tile
  program that means popping the read's last word from x30 before a store to
  the block, and popping the write's completion from x31 before a load or
  store of its words, because a tile's loads and stores pass its block
  commands still queued.
* A register port write to a code bank and a refill of the same block meet
  in free order: the refill returns each word old or new.
* A code bank write does not reach a block that a tile's store holds. Start
  and stop keep the stores, so changed code in such a block runs only after
  a core reset or after the tile has refilled another block.

Replies carry the bank number (0 to 7) in their source field, and ``CONTROL``
messages carry 12. A reply goes to the requester named in the request's source
field: tiles 0 to 7 as ``DEST_TILE``, ``w0`` and ``w1`` as ``DEST_WEST`` with
column 0 and row 0 or 1, ``e0`` and ``e1`` as ``DEST_EAST`` with column 3.
A bank drops whole any message that is not ``LOAD``, ``STORE``,
``BLOCK_READ``, ``BLOCK_WRITE`` or a ``REFILL`` from its own tile.

Array edge links
~~~~~~~~~~~~~~~~

The ``w0``, ``w1``, ``e0`` and ``e1`` links follow the link rules of
:doc:`specification`, seen from outside: ``<link>_in_*`` carries words into
the array and ``<link>_out_*`` words out. Each passes a boundary relay with its
own buffer and credits, so a word takes two more cycles than between tiles.
The outside block must have:

* a credit counter for ``<link>_in`` that starts at 4, spends one credit per
  word sent and counts one per ``<link>_in_credit`` cycle,
* a buffer of 4 words for ``<link>_out``, returning one ``<link>_out_credit``
  cycle per word it takes, from a register,
* valid and credit outputs driven from registers, and inputs that go into
  registers.

The array drives its synchronized core reset, registered, on ``w0_rst_n``,
``w1_rst_n``, ``e0_rst_n`` and ``e1_rst_n``, and the outside link logic of each
side must be reset by it. Let ``E`` be the rising edge of ``clk`` after which
the reset output is high. The relay leaves reset at ``E``, and the outside
block, sampling the reset output as a synchronous reset, at ``E + 1``. Either
side may first assert valid in the cycle that begins at ``E + 1``, and the
relay takes a word whose valid is high in that cycle. Words and credits that
were in flight when the reset began are lost on both sides together.

A DMA block that reaches the banks through a dynamic edge link is a requester
like a tile (sources 8 to 11) and follows the same rules: at most one load or
block transfer outstanding, at most four stores not yet acknowledged, room
reserved for every reply before its request is sent, and every message sent
whole once begun. Cycles without valid inside a message are allowed, but the
sender must not wait there for anything that the network delivers.

Memory BIST
~~~~~~~~~~~

Raising ``bist_mode`` runs March C- on all ten SRAMs. ``bist_done`` rises
2,567 ``clk`` cycles after ``bist_mode`` rises, with ``bist_fail`` valid
beside it, and both hold until the next run or reset, also after
``bist_mode`` falls. ``bist_mode`` must stay high until ``bist_done``. If it
falls earlier, the run stops and ``bist_done`` stays low. While ``bist_mode``
is high, dynamic requests, refills and streams wait without losing words, and
the register port refuses bank accesses. Every SRAM holds zeros after a
complete run.
