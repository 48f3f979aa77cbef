Processor core and local store
==============================

The core (``core`` with ``core_fetch``, ``core_decode``, ``core_regfile``,
``core_alu``, ``core_csr`` and ``core_port_queue``) is a five-stage in-order
RV32I pipeline, IF, ID, EX, MEM and WB, with Zicsr for its five CSRs and Zfinx
single precision on the tile's FPU. Registers x1 to x27 are held in flops. x28 to x31 are not stored at
all: reading one takes the head of a network FIFO and writing one pushes a
network FIFO, as the main specification describes under Processor network
registers.

One instruction issues per cycle when nothing stalls. The store is read
combinationally, so IF predecodes the word it fetches and steers the next
fetch in the same cycle. EX reads the port FIFO heads directly, and the path
from a FIFO head through the operand select and the ALU into the EX result
register is the one the clock is set by. The branch compare also ends in a
register, and pops, pushes and FPU issue depend only on whether an instruction
can leave EX, never on its data.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - IF
     - Reads ``fetch_addr`` (the pc, a word address) from ``u_istore``.
       Predecodes the word: a ``jal`` or a backward conditional branch sends
       the next fetch to its target, and the fold register can skip a
       ``jal x0`` (see below). On a miss, asks for a refill under the
       retiring-path rule.
   * - ID
     - Decodes, reads three register operands (rs1, rs2, rs3) with bypasses
       from MEM, WB and a returning FPU result, chooses each operand's source
       for EX, and stalls on the hazards listed below. Reads CSRs.
   * - EX
     - Selects each operand from its held value, the MEM result (forward from
       the instruction one ahead) or one of the four port heads. Runs the ALU,
       resolves branches and ``jalr``, issues FPU operations, writes CSRs,
       and pops and pushes ports as the instruction leaves.
   * - MEM
     - Presents loads and stores to ``net_if`` and waits for the load reply.
       A fence waits here for ``stores_pending`` to fall. A load whose rd is a
       port pushes from here.
   * - WB
     - Writes the register file, unless an FPU result takes the write port
       in the same cycle.

An instruction leaves EX only when it can finish there: its port reads have
data, its port writes have space, the FPU can take it, and MEM can take it. No
older instruction can then cancel it, because nothing in MEM or WB redirects,
so the pops and pushes made at that moment belong to an instruction that
retires. An instruction that reads the same port twice (``add x5, x28, x28``)
pops it once and sees the same word in both operands.

Operands and bypasses
~~~~~~~~~~~~~~~~~~~~~

ID gives each of the three operand paths (A, B, C) a one-hot source that EX
uses unchanged: the held value, the MEM result, x28, x29, x30 or x31. The held
value is worked out in ID from, newest first, the instruction in MEM (an ALU
result, not a load), the instruction in WB, the FPU result written in this
cycle, and the register file. The instruction in EX, one ahead, is forwarded in
EX from the MEM result register. If the consumer then stalls in EX, its
operand register takes the forwarded value at the end of its first EX cycle,
before the producer moves on.

Path A carries rs1, or the pc for ``auipc``. Path B carries rs2, or the
immediate, the link address or the old CSR value. Path C carries rs3 for the
fused operations, store data (rs2) for stores, and rs1 or the 5-bit immediate
for CSR instructions. Port reads are possible on all three.

Hazards and stalls
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Waits while
   * - ID
     - a source is the rd of a load in EX or MEM
   * - ID
     - a source or rd is the rd of an FPU operation in EX or in flight
       (scoreboard), unless that result is written in this cycle
   * - ID
     - it is a CSR instruction and EX holds a CSR or FPU instruction, or an
       FPU operation is in flight
   * - EX
     - a port it reads is empty
   * - EX
     - a port it writes has no space, or an earlier push to it is still due
       (port rules below)
   * - EX
     - it is an FPU operation and ``fpu_ready`` is low, or it is ``fdiv`` or
       ``fsqrt`` and a pipelined FPU operation is in flight
   * - EX
     - it stops the core (``ecall``, ``ebreak``, illegal): it waits there
       until the core is drained, then stops it
   * - EX
     - a faulting jump has left EX, and the core is draining to stop
   * - MEM
     - a request is not yet taken, a load reply has not arrived, a fence
       sees ``stores_pending``, or a load's port push has no space
   * - MEM
     - a load or store has a bad address: it waits there until the core is
       drained, then stops it
   * - WB
     - an FPU result is written to the register file in this cycle

A stall holds the stage and everything behind it, and sends a bubble ahead.

An FPU operation does not wait for an older integer write of its rd. That
write leaves EX at least one cycle before the FPU operation issues, and it
reaches the register file at least one cycle before the FPU result returns,
even when WB is held. WB is held only by results of FPU operations older than
the integer instruction, and those return within three cycles of it leaving
EX, or, for ``fdiv`` and ``fsqrt``, before any younger FPU operation can issue.

Write port
~~~~~~~~~~

The register file has one write port. FPU results come back at a fixed time
and cannot wait, so they take the port, and an integer result in WB is held
for that cycle and the pipeline behind it stalls. The conflict arises when an
integer instruction writing a register issues exactly two cycles after an FPU
operation writing a register, with no stall between. We chose this over a
second write port, which would put a 2:1 mux in front of each of the 864
register flops.

Branches, jal folding and jalr
------------------------------

Conditional branches are predicted in IF from the sign of their offset:
backward taken, forward not taken. ID works out the address the branch will
need if the prediction is wrong, and EX compares the operands. On a
mispredict, EX registers the redirect and its address at the end of the
branch's EX cycle. In the next cycle IF fetches from the registered address,
and the two wrong-path instructions, now in ID and EX, are dropped before they
can pop, push or issue. The compare thus drives only a flop, and the correct
instruction reaches EX three cycles after the branch did. A ``jal`` is recognized in IF and the next
fetch goes to its target at once, so it costs its own issue slot and no
bubble.

The fold register holds the last ``jal x0`` that IF fetched, as the address of
the word before it and its target. When IF later fetches that word, the next
fetch goes straight to the target and the ``jal`` is never fetched again, so a
loop closed by ``jal x0`` issues one instruction per cycle from its second
pass on. For example, a 16-word loop whose last word is ``jal x0`` issues 16
instructions in its first pass and 15 instructions in 15 cycles in every later
pass. The register is emptied by every refill request and by start and stop,
because the ``jal`` may be gone. A ``jal`` with a link register is not folded,
since its link must be written.

``jalr`` is not predicted: its target is computed in EX from the forwarded rs1
and always redirects fetch in the same way.

Refill on the retiring path
---------------------------

A fetch that misses stalls IF, which sends bubbles into ID. IF raises
``refill_req`` only when neither ID nor EX holds a branch, a ``jalr`` or an
instruction that will stop the core, and the core is not draining after a
faulting jump. At that point the missing address is certain to be executed. The
request names the block base (the pc rounded down to a multiple of
``STORE_DEPTH`` words). It rises in the cycle of the miss itself, straight
from the store's hit logic, and ``net_if`` can take it in that cycle. A
request not taken at once is held in a register until ``refill_ack``. IF then
waits for the fetch to hit. Start and stop withdraw a request that has not been
acknowledged, and no request rises in their cycle.

A fall-through fetch past the last word of a loop therefore never refills. A
loop closed by a backward branch or ``jal`` in the block's last word never
fetches past it, and a loop closed by ``jalr`` there fetches the next block's
first word, misses, and waits for the ``jalr`` to redirect.

Ports
-----

A port read happens in EX from the FIFO head, and the pop happens at the end
of the cycle in which the instruction leaves EX. A word at the head in cycle
``c`` can be used by an instruction in EX in cycle ``c``. An ALU result written
to x28 or x29 is pushed at the end of its EX cycle, so it is at the output
FIFO's head in the next cycle (the hop from EX to the output FIFO takes no
extra cycle).

Pushes to one port leave in program order. For x28 and x29 the core holds a
queue of four FPU result slots (``core_port_queue``). An FPU operation writing
x28 or x29 issues while the results ahead of it for that port, in flight or
queued, number fewer than ``p_out_free`` plus four, so its result always finds
room and the FPU never waits. A returning result is pushed in the cycle it
returns if the queue is empty and the FIFO has space, and otherwise waits in
the queue, which pushes its head whenever the FIFO has space.

The slots are what let one FMA issue every cycle into a port. The static
router takes a word in the cycle after it is pushed, so one word sits in the
FIFO while four results are in flight, which is one more than a 4-word FIFO can
promise. Reserving FIFO space alone would let only two FMAs issue in every
three cycles (``core_tb`` measures 666 in 1,000 cycles that way, and 1,000
with the slots).

.. list-table::
   :header-rows: 1

   * - Writer
     - Pushes
     - Needs
   * - ALU instruction writing x28 or x29
     - at the end of EX
     - ``p_out_free`` not zero, and no FPU result for that port in flight or
       queued
   * - FPU operation writing x28 or x29
     - when its result returns, or later from the queue
     - in flight and queued results for that port fewer than ``p_out_free``
       plus four
   * - ALU instruction writing x30 or x31
     - at the end of EX
     - ``bw_full`` or ``cmd_full`` low, and no FPU push to it in flight
   * - FPU operation writing x30 or x31
     - when its result returns
     - as for the ALU, and at most one such FPU push in flight for each
   * - load writing a port
     - from MEM, in the cycle it leaves
     - as for the ALU

A port write in EX also waits while MEM holds a load that will push the same
port. ``p_out_free`` is read as the free entries before this cycle's push, and
a pop by the static router only adds space from the next cycle.

Loads, stores and fence
-----------------------

A load or store presents ``mem_valid`` in its first MEM cycle and holds it with
its fields stable until ``mem_ready``. ``mem_addr`` is the full byte address.
A store puts its data in every byte lane it covers (a byte store repeats the
byte four times, a halfword store repeats the halfword twice) and sets
``mem_mask`` to the lanes written. The store is done when it is taken. A load
then waits in MEM for ``load_valid``, which is accepted from the cycle after
``mem_ready``, and the core extracts and extends its bytes from the reply
word.

``fence`` waits in MEM until ``stores_pending`` is low. This relies on
``net_if`` raising ``stores_pending`` in the cycle after it takes a store.
After a stop, ``net_if`` must drop the reply to a load it took before the stop,
or hold back the next load until that reply has come, because the core cannot
tell the two replies apart.
``fence.i`` is not implemented and is an illegal instruction, as in the
reference model.

FPU issue and results
---------------------

An FPU operation issues from EX with its operands after bypass, with
``fpu_tag`` set to the run's epoch bit (bit 5) and rd (bits 4:0). ``fpu_rm``
is the static rounding mode, ``frm`` for the dynamic mode, and 0 for operations
that have none. Pipelined results return exactly 4 cycles after issue.
``fdiv`` and ``fsqrt`` issue only with no pipelined operation in flight, and
nothing issues while ``fpu_ready`` is low, so results return in issue order
and never collide.

A returning result writes rd (x1 to x27), pushes its port (x28 to x31) or is
dropped (x0), and its flags are ORed into ``fflags``. A result whose epoch bit
differs from the core's, or that returns while the core is stopped, is
dropped. The epoch bit flips at every start, so operations left in flight by an
outside stop cannot write into the next run. Nor can they hold it up: the
reservation that an FPU push to x30 or x31 holds (Ports) is cleared by
start, stop, halt and reset, as is the in-flight count.
``tests/unit/core_tb.sv`` stops the core, and resets it, with an ``fdiv`` to
x30 or x31 in flight and then runs ALU writes to both ports, and
``tests/unit/array_stop_tb.sv`` does the same to tile 0 from the register
port and reads the outcome at the top's ports.

CSRs
----

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x001
     - ``fflags``
     - read, write
     - accrued flags NV DZ OF UF NX (bit 4 to bit 0)
   * - 0x002
     - ``frm``
     - read, write
     - dynamic rounding mode
   * - 0x003
     - ``fcsr``
     - read, write
     - ``frm`` in bits 7:5, ``fflags`` in bits 4:0
   * - 0xC00
     - ``cycle``
     - read only
     - low word of the cycle counter
   * - 0xC80
     - ``cycleh``
     - read only
     - high word of the cycle counter

Reset clears ``fflags`` and ``frm``. Start keeps them, as it keeps the
registers, which reset leaves undefined. The 64-bit cycle counter is cleared
by start and counts every cycle in which the core runs. A CSR is read in the
cycle its instruction leaves ID and written at the end of its EX cycle. For
example, with the block already in the store, ``csrr x5, cycle`` at the start
address reads 1. Any other CSR address, and a write to ``cycle`` or ``cycleh``
(``csrrw``, or ``csrrs`` and ``csrrc`` with a source other than x0 or zero),
is an illegal instruction.

Start, stop and faults
----------------------

A ``start`` pulse empties the pipeline, clears ``fault`` and the cycle
counter, flips the epoch bit and starts fetching at ``start_pc[11:2]``. A
``stop`` pulse stops the core at once: ``running`` and ``fault`` fall and
every stage is emptied. Instructions already past EX lose their register
writes, but their pops and pushes stand. A request waiting in MEM is
withdrawn, a load reply still to come is ignored, and FPU results still to
come are dropped. If both arrive together, stop wins.

The core also stops itself. Every instruction older than the cause completes
first, including its FPU results, their port pushes and the acknowledgement of
every store, so a program's stores are all acknowledged when ``running``
falls. No younger
instruction has any effect.

.. list-table::
   :header-rows: 1

   * - Cause
     - ``fault``
     - Stops
   * - ``ecall``, ``ebreak``
     - 0
     - from EX, without executing
   * - an encoding that is not RV32I, a listed CSR access or a Zfinx
       operation, ``flw``, ``fsw``, ``fmv.x.w``, ``fmv.w.x``, ``fence.i``
     - 1
     - from EX, without executing
   * - static rounding mode 5 or 6, or the dynamic mode with ``frm`` 5, 6 or 7
     - 1
     - from EX, without executing
   * - load or store whose address has a bit set above bit 13, or is not
       aligned to its size
     - 1
     - from MEM, after its source pops, without the access
   * - ``jal`` whose offset has bit 1 set, a taken branch whose offset has
       bit 1 set, or ``jalr`` whose target has bit 1 set
     - 1
     - after it leaves EX: its pops and link are done, fetch goes no further

Bit 0 of a ``jalr`` target is ignored, as RV32I says. The reference model folds
a ``jal x0`` whose target hits without checking its offset, so it does not
fault on a folded ``jal`` with bit 1 set, which no assembler can produce.

Cycle counts
------------

These are the counts that the reference model and the testbenches rely on,
with no other stall present. ``core_tb`` measures all of them but the ALU
result to its port.

.. list-table::
   :header-rows: 1

   * - Case
     - Cycles
   * - correctly predicted branch (backward taken, forward not taken)
     - no bubble
   * - mispredicted branch
     - 2 bubbles (the correct instruction reaches ID 3 cycles after the branch
       left ID)
   * - ``jalr``
     - 2 bubbles
   * - ``jal``, not folded
     - no bubble, one issue slot
   * - ``jal x0`` folded
     - no bubble, no issue slot
   * - ALU result to a dependent instruction
     - no bubble
   * - load to a dependent instruction
     - with the request taken in the load's first MEM cycle ``m`` and
       ``load_valid`` in cycle ``m + L``, the dependent enters EX in cycle
       ``m + L + 2``, which is ``L + 2`` bubbles for an instruction right
       behind the load
   * - FPU result to a dependent instruction
     - issue in cycle ``t`` (EX), result in ``t + 4``, dependent in EX in
       ``t + 5`` (4 bubbles)
   * - FPU result to its port
     - pushed in ``t + 4`` when the FIFO has space and no earlier result is
       queued
   * - ALU result to its port
     - pushed at the end of its EX cycle
   * - refill
     - ``refill_req`` rises in the cycle of the first miss on the retiring
       path; the fetch proceeds in the cycle the block becomes valid

Local store
-----------

``local_store`` holds one block of ``DEPTH`` words (``STORE_DEPTH`` unless
overridden) in flops, with the block's base address and a valid bit. It serves
as ``u_istore`` for the core and ``u_rstore`` for the static router.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``read_addr[9:0]``
     - in
     - code word address
   * - ``read_hit``
     - out
     - the block is valid and holds ``read_addr``, combinational
   * - ``read_data[31:0]``
     - out
     - the word at ``read_addr``, combinational from the flops, meaningful
       only with ``read_hit``
   * - ``fill_start``
     - in
     - pulse: invalidate the block and take ``fill_base`` as its base
   * - ``fill_base[9:0]``
     - in
     - block base, aligned to ``DEPTH`` words
   * - ``fill_valid``, ``fill_data[31:0]``
     - in
     - one word per pulse, in address order from the base, from the cycle
       after ``fill_start``
   * - ``fill_active``
     - out
     - high from the cycle after ``fill_start`` to the cycle of the last word

The block is valid, and reads hit, from the cycle after its last word is
written. A read of any other word of the block already hits in the cycle the
last word is written, since that word is in its flops by then. This saves a
cycle of every refill whose missing fetch is not the block's last word. A
``fill_valid`` outside a fill is ignored. With a power-of-two ``DEPTH`` the hit
is a tag compare on the upper address bits. Any other depth allowed by the
plan (8 to 24) works too, with a subtract and compare on the address, and a
block near the top of the code space then holds fewer usable words because the
code space wraps at 1,024 words.
