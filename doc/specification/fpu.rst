FPU
===

The FPU (``rtl/tile/fpu.sv``) executes every Zfinx single-precision
operation of the core. It is a four-stage pipeline with one register rank per
stage: the operands are registered as they arrive, because they come straight
from the core's EX critical path, and three stages of logic follow. Every
operation but ``fdiv`` and ``fsqrt`` issues at up to one per cycle and gives
its result exactly ``FPU_LATENCY`` (4) cycles later, so results leave in issue
order. ``fdiv`` and ``fsqrt`` run on an iterative unit that holds off further
issue until its result is out.

The arithmetic follows the F extension of the RISC-V unprivileged ISA: all
five rounding modes, the five flags with tininess detected after rounding,
subnormal inputs and outputs in full, and the canonical NaN ``0x7fc00000`` for
every NaN that an arithmetic operation produces.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst``
     - in
     - FPU gated clock, synchronous reset
   * - ``in_valid``
     - in
     - an operation is offered, and it issues at the end of a cycle in
       which ``in_ready`` is high too
   * - ``in_op``
     - in
     - ``fpu_op_e`` from ``trumpeter_pkg``
   * - ``in_rm``
     - in
     - rounding mode, already resolved: RNE 0, RTZ 1, RDN 2, RUP 3, RMM 4
   * - ``in_a``, ``in_b``, ``in_c``
     - in
     - rs1, rs2 and rs3
   * - ``in_tag``
     - in
     - the core's own bits, returned with the result
   * - ``in_ready``
     - out
     - low from the cycle after an ``fdiv`` or ``fsqrt`` issues until the
       cycle its result is on the outputs, and low during ``rst``
   * - ``busy``
     - out
     - an operation is anywhere in the FPU, the output register included
   * - ``out_valid``
     - out
     - a result is on ``out_result``, ``out_flags`` and ``out_tag`` for this
       one cycle
   * - ``out_result``
     - out
     - the result: a float, an integer, 0 or 1 for a compare, or the class
       mask
   * - ``out_flags``
     - out
     - NV, DZ, OF, UF, NX in ``fflags`` order (bit 4 is NV)
   * - ``out_tag``
     - out
     - ``in_tag`` of the operation

``out_valid``, ``out_result``, ``out_flags`` and ``out_tag`` come from
registers. ``in_ready`` and ``busy`` are small functions of registers and of
``rst``. ``out_result``, ``out_flags`` and ``out_tag`` have no reset and are
only meaningful with ``out_valid``.

Pipeline
--------

An operation issued in cycle ``t`` sits in the input register during cycle
``t + 1``. Stage 1 runs in ``t + 1``, stage 2 in ``t + 2`` and stage 3 in
``t + 3``, which writes the output register, so the result is valid in cycle
``t + 4``.

.. list-table::
   :header-rows: 1

   * - Stage
     - FMA path
     - Other pipelined operations
   * - 1
     - multiply the significands into carry-save form (a Wallace tree of 3:2
       rows), align the addend in a 77-bit window, work out the window's
       exponent limit, decide special operands
     - compute the whole result (``fpu_misc``)
   * - 2
     - add the two product rows and the addend (3:2 rows, then a compound
       adder giving sum and sum + 1), take the magnitude, count its leading
       zeros
     - carry the result
   * - 3
     - normalize, round, pack, set the flags
     - carry the result into the output register

.. list-table:: Which operation takes which path
   :header-rows: 1

   * - Operation
     - Path
     - Latency
   * - ``fadd``, ``fsub``
     - FMA with b = 1.0 (fsub negates the addend), one rounding
     - 4
   * - ``fmul``
     - FMA with no addend
     - 4
   * - ``fmadd``, ``fmsub``, ``fnmsub``, ``fnmadd``
     - FMA, fused, one rounding
     - 4
   * - ``fcvt.s.w``, ``fcvt.s.wu``
     - FMA: the integer's magnitude takes the addend's place and the product
       is zero, so the shared rounder rounds it
     - 4
   * - ``fsgnj``, ``fsgnjn``, ``fsgnjx``, ``fmin``, ``fmax``, ``feq``,
       ``flt``, ``fle``, ``fclass``, ``fcvt.w.s``, ``fcvt.wu.s``
     - single-cycle logic in stage 1, then carried
     - 4
   * - ``fdiv``, ``fsqrt``
     - iterative unit, then the stage-3 rounder
     - 17

Issue rules
-----------

A pipelined operation can issue in every cycle. No two results ever meet in
the output register, because each pipelined operation leaves exactly four
cycles after it issued and nothing issues while the iterative unit runs.

An ``fdiv`` or ``fsqrt`` issued in cycle ``t`` runs as follows.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Iterative unit
     - ``in_ready``
   * - ``t``
     - issue
     - high
   * - ``t + 1``
     - unpack, normalize subnormal operands, decide special cases
     - low
   * - ``t + 2`` to ``t + 14``
     - 13 cycles of two restoring radix-2 steps, 26 quotient or root bits
     - low
   * - ``t + 15``
     - bits, sticky bit and exponent limit enter the stage-2 register
     - low
   * - ``t + 16``
     - stage 3 rounds
     - low
   * - ``t + 17``
     - ``out_valid`` with the result
     - high

The core can issue again in cycle ``t + 17``. A request offered while
``in_ready`` is low is not taken. Operations issued before the ``fdiv``
finish normally, in cycles up to ``t + 3``.

``busy`` is high in every cycle from ``t + 1`` to ``t + 4`` for a pipelined
operation issued in ``t``, and from ``t + 1`` to ``t + 17`` for ``fdiv`` and
``fsqrt``. The tile opens the FPU's clock gate on ``busy`` or ``in_valid``, so
the output register also gets the edge that ends its valid cycle.

The FPU has no flush. When the core stops, operations already issued still
complete and appear on the outputs, up to 17 cycles later, and the core must
ignore them. A reset clears every valid bit and the iterative unit, so no
result of earlier work appears after it, and an operation can issue in the
first cycle after ``rst`` falls.

FMA datapath
------------

The significands are 24-bit integers with the hidden bit. The product
(48 bits) sits at bits 49:2 of a 77-bit window, and the addend starts at bits
75:52 and shifts right from there. Bit ``i`` of the window weighs
``2^(i + L - 202)``, where ``L``, the exponent limit, is the biased exponent
that puts the window's top bit at ``2^-126``. With ``e' = max(e, 1)`` for each
operand's exponent field,

.. code-block:: text

   shift = ea' + eb' - ec' - 100
   L     = max(ea' + eb' - 100, ec')

A negative shift means the addend is larger than the product by more than the
window holds. The shift is then 0 and the window is referred to the addend
(``L = ec'``), which leaves the product entirely below the round bit, where
it only counts as sticky. A shift of 76 or more leaves the whole addend below
the window, and it counts as sticky. Two guard bits below the product keep
the round bit inside the window in that case, even when one operand is
subnormal.

For an effective subtraction the addend row is inverted, and the compound
adder gives ``sum0`` (the one's complement sum) and ``sum1 = sum0 + 1`` (the
true sum). The magnitude is ``~sum0`` when ``sum1`` is negative, which flips
the sign, ``sum1`` when it is positive, and ``sum0`` when addend bits were
lost below the window, since the true difference then lies between ``sum0``
and ``sum1``. The leading-zero count runs on ``sum0`` against its neighbour
bit, so it does not wait for the sign. It is exact except where the
magnitude is ``sum1`` and an exact power of two, where it is one too large.

The rounder shifts the magnitude left by the leading-zero count, or by ``L``
where that is smaller, which leaves a subnormal result aligned so that
``2^-149`` is its last place. A count that was one too large shows as a bit
above the window, and the rounder then backs off by one. For ``fmul`` the
window is never referred to the addend, and ``L`` can be negative for a
product below ``2^-151``, which then rounds as a sticky bit alone. For
``fcvt.s.w`` the integer's magnitude sits at window bits 75:44 with
``L = 158``.

The iterative unit gives 26 bits of the quotient ``floor(ma * 2^25 / mb)``
or of the root ``floor(sqrt(m * 2^27))``, with the radicand's exponent made
even, and a sticky bit from the remainder. It hands them to the rounder as
the magnitude's bits 25:0 with ``L = ea' - za - eb' + zb + 177`` for a
quotient (``za`` and ``zb`` are the normalizing shifts of subnormal operands)
and ``L = E/2 + 177`` for a root, where ``E`` is the radicand's even unbiased
exponent.

Timing
------

Each stage holds about 1.0 ns of logic at the SS corner, which leaves a
quarter of the 1.25 ns period for the clock gate's insertion delay, scan
flops and on-chip variation. In stage 1 the longest paths are the multiplier
tree, seven levels of 3:2 rows, and the addend's alignment. The hidden-bit
rows join the tree at its second level, so the exponent-is-zero decode stays
off the tree's path, and no mode select sits in front of the multiplier. In
stage 2 the longest path runs through the 3:2 row, the adder and the
leading-zero count, and in stage 3 through the shift, the rounding increment
and the exponent select. The iterative unit's two chained restoring steps and
the float to integer conversion each fill about one stage as well.

A synthesis of the FPU alone with RVT cells, 37 ps of clock uncertainty and a
5% derate comes within 5 ps of a 1.0 ns clock by the synthesis estimate of
the layout, with about 7,600 cells. At the real period of 1.25 ns it takes
about 6,900 cells, 641 of them flops.

Special values and flags
------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Result
     - Flags
   * - any NaN operand of an arithmetic operation or conversion to float
     - ``0x7fc00000``
     - NV if any operand is a signaling NaN
   * - ``inf * 0`` in ``fmul`` and the FMA family, also with a quiet NaN addend
     - ``0x7fc00000``
     - NV
   * - ``inf - inf`` in the FMA family, ``fadd`` and ``fsub``
     - ``0x7fc00000``
     - NV
   * - ``0 / 0``, ``inf / inf``, ``fsqrt`` of a number below zero
     - ``0x7fc00000``
     - NV
   * - finite non-zero ``x / 0``
     - infinity, sign of the quotient
     - DZ
   * - ``fsqrt(-0)``
     - ``-0``
     - none
   * - exact zero sum of non-zero values
     - ``+0``, or ``-0`` in RDN
     - none
   * - zero product plus zero addend
     - the common sign, or as above where the signs differ
     - none
   * - overflow
     - infinity in RNE and RMM, in RUP for a positive and in RDN for a
       negative result, and the largest finite number otherwise
     - OF, NX
   * - tiny and inexact result
     - the rounded subnormal or zero
     - UF, NX

A result is tiny when, rounded to 24 bits with an unbounded exponent, it lies
below ``2^-126`` in magnitude. For example ``0x3f7ffffe * 0x00800001`` is
``2^-126 * (1 - 2^-46)``. In RNE it gives ``0x00800000`` with only NX, because
the unbounded rounding reaches ``2^-126``, while in RTZ it gives
``0x007fffff`` with UF and NX.

``fmin`` and ``fmax`` order ``-0`` below ``+0``, return the other operand when
one is a NaN and the canonical NaN when both are, and raise NV for a
signaling NaN. ``feq`` raises NV only for a signaling NaN, ``flt`` and ``fle``
for any NaN, and all three return 0 when an operand is a NaN. The sign
injections pass a NaN through unchanged.

.. list-table:: Conversions to integer
   :header-rows: 1

   * - Input
     - ``fcvt.w.s``
     - ``fcvt.wu.s``
   * - NaN, or ``+inf``, or rounds above the range
     - ``0x7fffffff``, NV
     - ``0xffffffff``, NV
   * - ``-inf``, or rounds below the range
     - ``0x80000000``, NV
     - ``0x00000000``, NV
   * - rounds into the range
     - the rounded integer, NX if inexact
     - the rounded integer, NX if inexact

The range is checked after rounding, so ``-0.4`` in RNE converts to 0 with
only NX for ``fcvt.wu.s``, and ``-0.6`` gives 0 with NV. For ``fcvt.w.s``,
``0x4effffff`` converts exactly to ``0x7fffff80`` and ``0x4f000000``
(``2^31``) gives ``0x7fffffff`` with NV.

``fclass`` sets one bit of ``out_result[9:0]``: 0 ``-inf``, 1 negative
normal, 2 negative subnormal, 3 ``-0``, 4 ``+0``, 5 positive subnormal, 6
positive normal, 7 ``+inf``, 8 signaling NaN, 9 quiet NaN.

Verification
------------

The unit testbench ``tests/unit/fpu_tb.sv`` runs the vectors in
``tests/cases/fpu/fpu_vectors.hex``, which ``gen_vectors.py`` beside them
writes from an exact reference built on Python's ``fractions``. They hold the
cross products of 24 special operands for the two-operand operations and the
FMA family in every rounding mode, conversion edges, results around
``2^-126``, and 2,000 to 4,000 random cases per operation, drawn towards
subnormals, cancellation, addends a few binades off the product, and
products and quotients near the ends of the range. The bench issues them with
random gaps, each held until taken, behind a model of the FPU's clock gate
opened by ``busy`` and ``in_valid``. It checks every result, flag and tag in
the cycle that the latency gives, ``busy`` and ``in_ready`` in every cycle,
and three resets in mid-traffic: with pipelined results in flight, during an
``fdiv`` and during an ``fsqrt``, each followed by an issue in the first cycle
after reset.
