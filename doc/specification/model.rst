Reference model
===============

The reference model in ``model/`` is a Python description of the whole array:
eight tiles with their cores, FPUs, static routers, local stores and network
interfaces, the eight data banks with their stream engines, the two code banks
and the register port's map. It runs the bench's programs and gives their
architectural results, which ``make vectors`` writes into ``tb/data/NAME/``
for the top-level testbench. It uses the standard library only.

The model advances one ``clk`` cycle at a time. The static network follows the
link timing of the specification word by word: a word pushed into a link in
cycle ``c`` can be taken by the receiver in ``c + 2``, and the credit for it
can be spent two cycles after the receiver takes it. Processor FIFOs make a
word visible one cycle after the push. So rates and latencies on the static
network come out as the specification states them, and we use that to check
the kernels' timing arguments. Everything else is timed only roughly, and no
vector depends on it.

What the model covers
---------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - How the model treats it
   * - Core
     - RV32I, Zicsr for ``fflags``, ``frm``, ``fcsr``, ``cycle`` and
       ``cycleh``, and Zfinx. One instruction per cycle at most, stalling on
       an empty or full port, a load, a fence or a refill. A taken ``jal``
       to x0 whose target is in the store costs no cycle, backward branches
       are predicted taken, and other redirects cost two cycles.
   * - FPU
     - Every Zfinx operation, exactly rounded from the exact value
       (``fractions.Fraction``) in all five rounding modes, with the flags
       and the canonical NaN of the RISC-V F extension and tininess after
       rounding. Results arrive ``FPU_LATENCY`` cycles after issue, fdiv and
       fsqrt after 12 cycles with issue held.
   * - Local stores
     - One aligned block of ``STORE_DEPTH`` words with its tag. A miss on the
       path being executed loads the block and costs ``STORE_DEPTH + 8``
       cycles. Nothing is fetched ahead, so a loop that fits never refills.
   * - Static router
     - One routing instruction at a time. Each multicast group fires once
       its source holds a word and all its destinations can take one, the
       instruction retires when every group has fired, and the next one
       starts in the following cycle.
   * - Network interface
     - Loads, stores, block reads and writes, completions and ``fence``,
       with the limits of the specification: one load or block transfer
       outstanding, four stores, two queued commands, the 8-word buffers and
       two completions, reply space reserved before a request leaves. Loads
       and stores pass queued block commands.
   * - Dynamic network
     - Whole messages with a latency of ``2 + 2 * hops + words`` cycles.
       Requests from one tile to one bank keep their order, and so do the
       replies. The model counts the words each message puts on every link
       of its X-then-Y path.
   * - Banks and streams
     - Each bank as 512 words. A write stream writes every word it takes, a
       lone word included, which the hardware does by read-modify-write.
       A read stream sends a word whenever it has a credit, and one that
       follows a write stream sends only written words.
   * - Edges
     - Each boundary relay is a full link stage. The bench's side sends every
       ``edge_in`` word as soon as it has a credit and takes every word at
       once.
   * - Register port
     - The address map of the interface. Each ``start.hex`` write takes 48
       cycles, about one four-phase access.

The model leaves out cycle accuracy of the core pipeline, the bank's access
schedule (streams and dynamic requests never delay each other), the refill
engine's sharing between the four columns, the dynamic routers' arbitration,
memory BIST, resets, scan and the register port's handshake.

Decisions made by the model
---------------------------

These points are open in the specification. No vector depends on them, but
the RTL should follow them unless the specification decides otherwise. The
vectors do assume that every register, ``frm`` and ``fflags`` are zero after
reset.

* A start through ``CORE_RUN`` keeps the registers and CSRs, and starts with
  ``frm`` and ``fflags`` as they were (zero after reset).
* An instruction that names one port in two source fields pops it once and
  uses the word for both.
* A load or store that is not aligned to its size, or whose address has a
  bit above 13 set, stops the core with its fault bit.
* Illegal, and so a stop with the fault bit: any encoding outside RV32I,
  Zicsr and Zfinx, ``fence.i``, ``flw``, ``fsw``, ``fmv.x.w``, ``fmv.w.x``,
  CSRs other than the five named, a write to ``cycle`` or ``cycleh``, a
  rounding mode of 5 or 6, and a dynamic rounding mode while ``frm`` holds
  5 to 7.
* A block transfer stays within its bank, wrapping at word 511.
* The count registers of a stream engine restart from zero when the enable
  bit rises. ``RD_COUNT`` counts words sent, so a final count includes the
  words waiting in the tile's N link FIFO and its P0 input FIFO.

Making the vectors
------------------

``make vectors`` runs ``model/gen_vectors.py``, which builds each run from
its kernel in ``model/kernels/`` (one Python file a run), simulates it until
nothing has moved for 200 cycles, and writes the seven files of the vector
contract. Every file starts with a line saying that it is generated. ``make
vectors-check`` compares the committed files with a fresh set, and ``make
model-test`` runs the model's own tests.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``load.hex``
     - code words, then data words, then stream engine registers, with each
       enable written last
   * - ``start.hex``
     - ``ROUTER_PC`` and ``ROUTER_RUN`` of every tile that routes, then
       ``CORE_PC`` and ``CORE_RUN``
   * - ``check.hex``
     - the words the kernel names, with the model's final values. Where the
       kernel states a value of its own as well, the two must agree or no
       file is written.
   * - ``figures.hex``
     - the words where the programs store their figures
   * - ``edge_in.hex``, ``edge_out.hex``
     - the bench's words and the words that come out, per link in order
   * - ``params.hex``
     - watchdog (four times the model's cycle count, at least 20,000),
       the model's final status, the window's start and length

Run start is the end of the last ``start.hex`` write, as the bench counts it,
and the window is counted from there. The workload's window opens 2,500 cycles
after the start, those of ``two_tiles`` and ``dyn_load`` after 500 and the
idle run's after 200.

Every run is simulated a second time with 8-word processor FIFOs and a core
that holds more FPU results, and generation stops if any checked word
differs, so no check rests on those depths. The read counts of ``streams``
rest on the 4-word link FIFO, which the model does not vary. The workload is
simulated a third time with a core that holds only two FPU results beyond a
full port FIFO. Its checks are ring positions that every write stream wrote at
least 128 words before its end, about a hundred cycles before the last listed
edge word leaves the array. Its ``edge_out.hex`` lists the words all three give,
less the last 32 of each link. The bench accepts extra words on a run with a
window, so those last words are taken but not compared.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 48 10 10 10

   * - Run
     - What it does
     - Model cycles
     - Checks
     - Status
   * - ``workload``
     - every FPU, static link and bank busy each cycle, ended by the
       bench's 4,000 words per edge link
     - 4,095
     - 128
     - 0x00FF
   * - ``dyn_load``
     - block transfers on every dynamic link, read streams on every bank
     - 4,179
     - 90
     - 0x0000
   * - ``idle``
     - nothing loaded, a 1,000-cycle window from cycle 200
     - 0
     - 0
     - 0x0000
   * - ``two_tiles``
     - tiles 0 and 2 run, tile 0's block writes to bank 2 cross idle tile 1
     - 3,606
     - 59
     - 0x0000
   * - ``streams``
     - streams at the ends of regions, wrapping, odd counts, single words,
       each case on two banks, one in each row
     - 267
     - 84
     - 0x0000
   * - ``ordering``
     - store, fence and token (R17), own stores, back-to-back block writes
       (R4), both R16 sequences, S2 and S3
     - 493
     - 62
     - 0x0000
   * - ``refill``
     - loops that fit (R15), a measured refill, the hop latency (R9)
     - 18,713
     - 21
     - 0x0000
   * - ``exchange``
     - exchange across one link in one instruction (R14), then every RV32I
       and Zfinx instruction class, then the checks that every tile repeats;
       tile 7 ends on an illegal instruction
     - 13,984
     - 224
     - 0x8000

The reset, register port and BIST runs use the bench's own stimulus and have
no folder. In the ``bist_fault`` run, bit 43 of row 17 of an SRAM reads as 1
whatever was written, in every SRAM whose wrapper name contains the text of
the ``+sram_stuck`` plusarg, and the bench expects ``bist_fail`` and exactly
those SRAMs in the fail map at 0x4001. ``make bench`` gives it ``_bank``, which
every SRAM's name contains.

Results that depend on timing
-----------------------------

No check depends on the network's timing, and the kernels are written so that
none can:

* Two tiles never access one word unless a token over the static network,
  after a ``fence``, orders them. Each of the four R17 rounds waits for the
  reader's reply before the next store.
* A tile loads a block's words only after popping the block write's
  completion, and stores into a block only after popping its block read's
  last word.
* In the workload, the final counts of the streams and the last words of
  each write stream depend on buffer depths, not on timing. The checks keep to
  ring positions written at least 128 words before the end, and to edge words
  before the last 32.
* Figures come from cycle differences read within one core. They are printed,
  never compared with the model's values. The bench holds the hop latency and
  the refill overhead to their bounds in the specification, 4 and 8 cycles.
* Two checked words of each tile in the ``exchange`` run rest on cycle counts
  inside one core, which the core's one instruction per cycle fixes (see
  below).

Figures
-------

The programs in the ``refill`` run compute their figures and store them. A
cycle count here is the difference of two ``rdcycle`` results in one core.

**hop_latency_cycles** (figure 01, bank 0 word 400). Tiles 0, 1, 5 and 4 form
a ring of four hops: E from tile 0 to tile 1, S to tile 5, west to tile 4 and
S back to tile 0. Each router runs one instruction for each lap, which receives
and sends, and the last one sends from P1.
Tile 0 sends a token round once, so that every other core waits in EX on its
next pass. Then it reads ``cycle``, sends a word from an ALU instruction,
waits for it with the next instruction, reads ``cycle`` again (difference
``d_alu``), and does the same with ``fmadd.s`` in every tile, once writing
x28 (``d_fma``) and once x29 (``d_fma29``), since each port has its own
result queue. The production cycle is EX for the ALU and the cycle the
FPU's result is offered to the port, issue plus ``FPU_LATENCY``, for the FPU.
Then::

   hop_alu = ceil((d_alu - 2) / 4)
   hop_fma = ceil((d_fma - 2 - 4 * FPU_LATENCY) / 4)
   hop_fma29 = ceil((d_fma29 - 2 - 4 * FPU_LATENCY) / 4)
   hop_latency_cycles = max(hop_alu, hop_fma, hop_fma29)

where the 2 counts the producer after the first ``rdcycle`` and the second
``rdcycle`` after the consumer. The specification's four-cycle path gives
``d_alu = 18``, ``d_fma = d_fma29 = 34`` and a figure of 4, which the model
reproduces. A result held one cycle on its way to the port adds 4 to a lap
and makes the figure 5.

**refill_overhead_cycles** (figure 03, bank 2 word 400). Tile 2 times two
jumps by ``jalr``, each between two ``rdcycle`` instructions: one to a target
in the store (``c_res``) and one to the first word of a block that is not in
the store (``c_miss``). Then::

   refill_overhead_cycles = c_miss - c_res - STORE_DEPTH

so it is every cycle the miss adds beyond one per entry, with the jump's own
cost taken out. The model's 24-cycle refill gives 8.

**link_words_per_kcycle** (figure 02) is measured by the bench at the edge
links of the workload, as the fewest words any driven link moved in the
window.

The fitting loops of the ``refill`` run store flags, which ``check.hex``
expects to be 1:

* Tile 2 runs 15 instructions 1,000 times, its closing ``bne`` in the last
  entry of the block, and leaves through a refill into the next block. The
  flag is ``loop - 15,000 <= c_miss + 8``. One refill inside the loop would
  add at least ``STORE_DEPTH`` cycles more.
* Tile 3 sends four words round a loop through its own router (P1 from P0),
  in 1,333 iterations of 14 instructions with 12 passes each. That is 16,000
  routing instructions, or 1,000 times through a 16-entry block that loops
  on itself. The flag is ``loop - 1,333 * 14 <= 16``.

Checks that every tile repeats
------------------------------

A fault can sit in any one of the eight tiles, so after its share of the
instruction sweep every tile of the ``exchange`` run jumps to one copy per
row of the same checks. Each section folds its results into a signature
(``s = 33 s ^ r``), and the tile stores the signatures to its own bank from
word 140 on. The FMA section's signature and flags are also worked out from
the reference arithmetic alone, and must agree with the model.

* 16 products of dense operands, each rounded and then its exact error
  taken with ``fmsub.s``, so every partial-product column reaches a result,
  and one ``fmadd.s`` for each leading-one position of the FMA window from
  bit 2 to bit 75, which takes every normalization shift but those of the
  window's three end bits. The operands come from bank 1.
* ``fdiv.s`` and ``fsqrt.s`` of subnormal operands at every normalizing
  shift and of quotients across the exponent range, from bank 6.
* ``flt.s``, ``fle.s``, ``feq.s``, ``fmin.s`` and ``fmax.s`` of a value
  against the 32 values that differ from it in one bit.
* Reads of ``frm``, ``fflags`` and ``fcsr`` after writes of each.
* Ten FPU results on each of x28 and x29 before the first is read. The
  router loops each output FIFO back to its input FIFO after the exchange, so
  both FIFOs and the core's result queue fill. Then three FPU results and an
  ALU write to each port, which must leave last.
* An FPU result into each of x1 to x27, each used by the next instruction.
* Seven issue slots between two ``rdcycle`` with a store in flight, which
  must read 7, and a 40-pass loop closed by a folded ``jal``, whose flag is
  1 when it takes fewer than 128 cycles. An unfolded ``jal`` costs 40 more.

The register port run also starts every core twice in one block, first on a
``jal`` to itself and then at the block's first word, which reads ``cycle``
as 1 because a start clears the counter.

Workload rates
--------------

Every route of a routing instruction fires once per instance, so a tile's
routes move in step. A link carries a word per cycle only when its receiver
takes each word in the first cycle it can, two cycles after it was sent. The
workload's router programs therefore start each receiving route two instances
after the route that feeds it: P0 from N and P1 from S from instance 2,
eastbound pass-through from instance ``2x`` and westbound from ``2(3 - x)``
in column ``x``. Between the rows, a result sent in instance ``k`` reaches
the other core's EX three cycles later and its own result is pushed four
cycles after that, so each core primes 9 words where 8 are needed. The
kernel's comments give the argument in full. The model gives 1,000 words per
1,000 cycles on every edge link in the window.

The core must hold FPU results bound for a port beyond the free entries of
the 4-word output FIFO, because the result comes four cycles after issue. In
the model, a core that can hold two more results than the FIFO's free entries
keeps the workload at 1,000 words per 1,000 cycles, one that holds one
reaches 833, and one that holds none, reserving FIFO space at issue, reaches
667. The core's port queue holds four (``RESULT_SLOTS``), as the model does.

``dyn_load`` activity
---------------------

Each tile works with the bank two columns away in the other row and alternates
12 block writes with 12 block reads. All tiles of a row share one copy of the
loops and start at their own entry, which sets the tile's constants. In the
model the words per 1,000 cycles come out as below. They are estimates, since the model times the dynamic
network only roughly, and one transfer outstanding per tile keeps every link
well below a word per cycle.

.. list-table::
   :header-rows: 1

   * - Links
     - Words per 1,000 cycles (model)
   * - row links between columns 1 and 2, each direction
     - 505
   * - other row links, each direction
     - 253
   * - S links, each direction
     - 253
   * - tile to arbiter (N, out)
     - 139, and refills
   * - arbiter to tile (N, in)
     - 115, and refills

Self-tests
----------

``make model-test`` runs ``model/tests`` with ``unittest``. It checks the FPU
against hand-worked results for every operation and every rounding mode,
including overflow, tininess after rounding, the fused rounding and NaN
rules, and against the host's binary64 arithmetic for 4,000 random RNE cases.
One test shows the check failing on the answer of a non-fused multiply-add.
Further tests cover the encodings, small programs on the core, exchanges over
each kind of link, the hop latency, a followed stream and block transfers,
and show ``gen_vectors`` refusing a run whose kernel states another value
than the model gives.
