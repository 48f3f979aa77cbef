Protocol models
===============

The dynamic network's rules and the core's port pipeline are checked by two
Murphi models in ``model/murphi``, written before the RTL of ``net_if`` and
kept beside it. ``make model`` runs both with Rumur (its C compiled with
``-O2 -mcx16``, two threads), and ``make model-faults`` switches on each known
fault that a model carries and requires the checker to report it. Neither
runs in CI.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Run (two threads)
     - Faults reported
   * - ``messages.m``
     - 779,271
     - 19 s, after 2.5 minutes of compiling
     - 9 of 9
   * - ``ports.m``
     - 1,552,980
     - 130 s
     - 7 of 7

Both models pass with the rules as this specification states them. Neither
found a fault in those rules. The one design fault found while this work was
done was in ``net_if``'s RTL and was found by its testbench, written from the
model's rules (see below).

Message model
-------------

``messages.m`` holds two tiles side by side, each with its router, ``net_if``
and bank arbiter, the register port's control messages at the arbiters, and
one requester on the west array edge that stands for a DMA block. Tile 0's
bank holds words 0 and 1 and tile 1's bank words 2 and 3, so a request to the
other tile's bank crosses both routers and shares their outputs with replies,
refills and the edge requester's traffic.

Each requester runs a short program from a table of scenarios. A program
step is a load, a store, ``fence``, an x30 push or pop, an x31 command or
completion pop, a core refill, or a token sent to or awaited from the other
tile over the static network. The static router's refill is a separate
request that some scenarios raise once.

A message is a first flit and, when it has a payload, a last flit, and it
holds its path through each router from the first to the last. Router inputs
hold one flit, which makes contention more likely than the real 4-word FIFOs
do. Endpoints take every message as it arrives, and each endpoint asserts that
it expected the message and has room for it, so the endpoint rule is checked
and not assumed.

The arbiter has a reply slot and an acknowledgement count for each
requester and one refill slot. Replies read the bank when they leave, refill
data goes ahead of other replies, and the order among requesters, and
between a requester's acknowledgements and its slot, is free.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - How
   * - reply slots are owned
     - a load or block request finds its requester's slot empty, and a
       refill comes from the bank's own tile with the refill slot empty
   * - every message is expected
     - a reply arrives only while its request is outstanding, for the store
       that asked (refills), with its space free (x30 read FIFO, completion
       FIFO), and a bank never receives a reply
   * - own writes are seen exactly
     - each write carries its program-order number, and a load or block
       read, when it reads the bank, finds its requester's last earlier write
       applied and no later one
   * - fenced writes are seen after a token
     - a read after a token sees every write that the sender made before
       its ``fence`` and token
   * - order
     - one requester's writes to a word apply in program order, and
       completions pop in command order
   * - values
     - loads and x30 pops return the values that each scenario expects,
       where the order is not free
   * - limits
     - at most four stores outstanding at the tile and at the arbiter
   * - deadlock
     - every state has a move until the scenario's work is done and the
       network is empty

No rule loops back to an earlier state, since programs only advance and
messages only move forward, so a state with no move other than the finished
one is the only way a scenario can fail to finish.

Scenarios
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Scenario
     - Case
   * - 0
     - both tiles store to and reload word 0 of bank 0, while the edge
       requester stores and reloads a word of bank 1 across both routers
   * - 1
     - store, store, ``fence``, token, and a load of each word by the other
       tile after the token, while the edge requester loads one of the words
       and a control message reaches tile 0 (R17)
   * - 2
     - five stores against the limit of four, ``fence``, and a reload, with
       the other tile loading the same word
   * - 3
     - four block writes before any completion is popped, then the pops and
       a reload, while the other tile loads from the same bank (R4)
   * - 4
     - a block write whose word is pushed only after a token from the other
       tile, which first waits for a refill through the same bank port (R16)
   * - 5
     - two block reads queued before the first is popped (R16), and a block
       read of a word that the same tile stored just before
   * - 6
     - both refills of tile 0 together, a core refill of tile 1, a control
       message, and loads and stores across the mesh meanwhile
   * - 7
     - a block read out, a block write queued behind it, and a store and load
       that pass both

Cover statements show that the scenarios reach the collisions they were
written for: two headers contending for one router output, a header waiting
behind a held output, a store waiting at the limit, a load passing a queued
block command, block commands waiting for completion space and for read
space, a refill and a load outstanding together, and both stores of a tile
asking for a refill at once. Each is reached at least 140 times.

Decisions
~~~~~~~~~

These rules were open and are now part of the specification.

* Loads and stores pass block commands still queued in ``net_if``. A block
  command never leaves ahead of a load or store that the core presented
  before the command was written. ``net_if`` holds a command while its request
  slot is full, and the core writes x31 only when the instruction leaves EX,
  which needs MEM to take it, so no x31 write overtakes a request that still
  waits in MEM.
* A program must receive the last word of a block read (pop it from x30)
  before it stores to any word of that block. A store issued earlier can pass
  the queued read, or reach the bank before the read's reply reads it.
* A program must pop a block write's completion from x31 before it loads or
  stores any word of that block.
* A program with four block commands written and no completion popped stalls
  on the fifth x31 write: two completions wait to be popped and two commands
  wait in the queue. This stall holds no resource of the network.

What each fault shows
~~~~~~~~~~~~~~~~~~~~~

Each fault switch gives a counterexample, and each counterexample is a case of
``tests/unit/net_if_tb.sv``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Counterexample
     - Bench case
   * - 1, a block write enters the mesh before its words
     - scenario 4 deadlocks: the partial message holds tile 0's N output, so
       tile 0's refill never reaches its bank and the token never comes
     - a block write waits whole for its words
   * - 2, ``fence`` does not wait for acknowledgements
     - scenario 1: the other tile's load after the token returns the old word
     - store, fence, token, load
   * - 3, no completion entry reserved
     - scenario 3: a completion arrives with both entries full
     - four block writes before any completion is popped
   * - 4, a load leaves while a block transfer is out
     - scenario 7: the bank finds the tile's reply slot owned
     - a load and a queued block command never both leave
   * - 5, no store limit
     - scenario 2: a fifth store is outstanding
     - at most four stores outstanding
   * - 6, a store into a block still being read
     - the queued block read returns the tile's own later store
     - a store passes a queued block read (shows the outcome that the program
       rule forbids)
   * - 7, a load of a block-written word before its completion
     - the load passes the queued block write and returns the old word
     - a load passes a queued block write (same)
   * - 8, a block command overtakes a waiting store
     - scenario 5: the block read misses the store before it
     - a block read issued after a store sees it
   * - 9, no read space reserved
     - scenario 5: block data arrives at a full x30 read FIFO
     - two block reads queued before the first is popped

What it leaves out
~~~~~~~~~~~~~~~~~~

Word counts and widths: x30 buffers hold two words for eight, and a block
moves one or two words. The mesh is one row of two tiles, so the S links and
the second row are not modeled, and their routes follow the same rules as
the row links. Register port accesses to the banks, the stream engines and
BIST take bank cycles but send no messages, and are left out. The edge
requester sends loads and stores only. Sub-word stores and the bank's
read-modify-write are one write here. Steps are atomic, so same-cycle races
inside ``net_if`` are the testbench's job.

The testbench found one such race in the first ``net_if``. With a block read
out, a block write queued and a load waiting, the read's completion freed the
load and the command in the same cycle, and both left, so two transfers were
outstanding (the model's fault 4). ``net_if`` now holds a command in the cycle
a load is taken.

Port pipeline model
-------------------

``ports.m`` steps the core one clock cycle per rule, with IF, ID, EX, MEM and
WB, the FPU's four-cycle pipeline and its iterative divider, the x28 result
slots, and the FIFOs behind x28 (input and output), x30 (block-read FIFO and
block-write buffer) and x31 (command queue). In each cycle IF may fetch any of
the 14 instruction forms below, and after a mispredicted branch it fetches
wrong-path instructions until the redirect. Every program of three retiring
instructions is covered, with at most one instruction-store miss each. The
FIFOs' other sides, the memory, the divider and the refill may act or wait in
any cycle.

.. list-table::
   :header-rows: 1

   * - Forms
     - Instructions
   * - 0 to 4
     - ALU: x28 to another register, register to x28, x28 to x28, x30 read
       to x31 write, register to x30
   * - 5 to 8
     - FPU: x28 to x28, register to register, register to x30, and ``fdiv``
       from a register to x28
   * - 9 to 11
     - load from an x28 address into x28, load into a register, store of
       x28's word
   * - 12, 13
     - branch on x28, branch on a register, each predicted right or wrong

One register stands for x1 to x27, so every register source depends on the
latest register write, and form 0 writes another register, which nothing
reads, so the write port's conflict with an FPU result occurs. The model has
the stalls of the core's hazard table and the port write rules, and no other:
the load-use and FPU scoreboard stalls in ID, the port, FPU and MEM waits in
EX, the request, reply and push waits in MEM, and WB's wait for an FPU
register write. The x28 output FIFO and the slots have one entry each and the
input FIFO one word, which keeps every full and empty case reachable.

Checks
~~~~~~

Every pop and push is made by a retiring-path instruction, in program order
for each port, and at most one push reaches the x28 FIFO in a cycle, never
into a full FIFO. An FPU result to x28 always finds room, and one to x30 always
finds space. The redirect drops only wrong-path instructions, and a refill is
asked for only on the retiring path. When a program retires, each of its
instructions has popped each port it reads and pushed each port it writes
exactly once. Rumur's default deadlock check and a liveness property (from
every state the program can retire) cover deadlock.

Cover statements show a wrong-path instruction dropped in EX, an FPU result
waiting in a slot, a load to x28 waiting for an FPU result to x28, a refill
waiting for a branch to leave EX, and an integer write held in WB by an FPU
register write.

Decisions
~~~~~~~~~

* "A port write in EX waits while MEM holds a load that pushes the same
  port" applies to FPU operations as well as ALU instructions.
* A load's push to x28 is checked against FPU results in flight or in the
  slots when the load leaves MEM, not when it leaves EX.
* ``fpu_ready`` is taken as low for the whole time the divider is busy.

What each fault shows
~~~~~~~~~~~~~~~~~~~~~

These counterexamples are cases for the core's bench, ``tests/unit/core_tb.sv``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Counterexample
     - Core bench case
   * - 1, the redirect spares EX
     - the wrong-path instruction after a mispredicted branch pushes x28
     - ``test_port_shadow``
   * - 7, the redirect spares ID
     - the second wrong-path instruction reaches EX and pushes x28
     - ``test_port_shadow``
   * - 2, an ALU write to x28 does not wait for FPU results to x28
     - ``fdiv x28`` then ``add x28``: the ALU push meets the divider's result
     - ``test_reservation`` (pipelined FPU), ``test_divide_push_order``
       (``fdiv``)
   * - 3, FPU issue does not count the slots
     - three FPU writes to x28 with the port not draining: the third result
       finds no slot
     - ``test_reservation``, ``test_fma_burst``
   * - 4, a load's push does not wait for FPU results
     - ``fmul x28`` then ``lw x28``: the load's push meets the FPU result
     - ``test_load_after_fpu``
   * - 5, refill while a branch is in ID or EX
     - a mispredicted branch in EX and a miss on its wrong path: the refill
       is asked for
     - ``test_jalr_refill`` (``jalr``), ``test_wrong_path_miss``
       (mispredicted conditional branch, in EX and in ID at the miss)
   * - 6, a port write in EX does not wait for a load in MEM
     - ``lw x28`` then ``add x28``: both push in the cycle the load leaves
     - ``test_load_wait``

The cases for faults 2 and 4 check the exact order of the words pushed to
x28, once with the FPU result still to come and once with it waiting in a slot
behind a full port. In the case for fault 5 the bench requires the refills to
be exactly the blocks of the retiring path, in order. A slow load holds the
branch in EX there, because with the branch leaving EX at once the redirect
fetches the block's last word again before any refill could replace the block,
and an early request would go unseen.

What it leaves out
~~~~~~~~~~~~~~~~~~

x29 works as x28 and is left out, as are x31 reads, which work as x30 reads.
Values, CSRs, ``fence``, ``jal`` folding, start, stop and the epoch bit are
not modeled, and a correctly predicted branch has no effect on the pipeline.
Programs are three instructions long, which is the smallest size at which an
FPU result, a load and an ALU write can meet on one port.
