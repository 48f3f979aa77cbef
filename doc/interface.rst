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
     - 40
     - W
     - scan chains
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
