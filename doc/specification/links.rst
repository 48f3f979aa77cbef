Link stages
===========

Every link of a tile ends in a ``link_rx`` at its input and starts from a
``link_tx`` at its output, eight of each per tile. Both run on the tile's free
clock, so an idle tile still takes words in and returns credits while its
routers are stopped. At the top, the bank arbiters, stream engines and
boundary relays send through ``link_tx`` and receive through
``link_receiver``, which keeps the same protocol.

``link_rx`` is a 4-word FIFO (``LINK_FIFO_DEPTH``) written straight from the
input pins. Its head always sits in entry 0, and a pop shifts the occupied
entries down by one, so the head reaches the router from a flop with no read
multiplexer in front of it. A push goes to the first free entry. The FIFO
counts its words in a register and reports a head only from that register, so
a word is never passed through in the cycle it arrives. Each word popped sets
the credit output register for one cycle.

``link_tx`` registers valid and data. The data register loads only on a push,
which saves the 32 flops' clock power between words. Its credit counter
starts at ``LINK_CREDITS`` (4), falls by one for each push and rises by one
for each credit that arrives. ``ready`` is the counter's non-zero state, so
it depends on no input of the same cycle.

The processor FIFOs of the static router use the same FIFO (``word_fifo``)
with ``PORT_FIFO_DEPTH`` entries.

Ports
-----

.. list-table:: ``link_rx``
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``in_valid``, ``in_data``
     - in
     - 1, 32
     - a word from the link, written into the FIFO at the end of the cycle
   * - ``in_credit``
     - out
     - 1
     - registered, high for one cycle per word popped
   * - ``head_valid``, ``head_data``
     - out
     - 1, 32
     - the FIFO holds a word, and its oldest word
   * - ``pop``
     - in
     - 1
     - takes the head at the end of the cycle, ignored while the FIFO is empty

.. list-table:: ``link_tx``
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``out_valid``, ``out_data``
     - out
     - 1, 32
     - registered word to the link
   * - ``out_credit``
     - in
     - 1
     - a credit from the receiver, counted at the end of the cycle
   * - ``ready``
     - out
     - 1
     - at least one credit held
   * - ``push``, ``data``
     - in
     - 1, 32
     - sends a word, only while ``ready``

Timing
------

A word pushed into ``link_tx`` in cycle ``c`` is on the wires in ``c + 1`` and
at the receiver's head in ``c + 2``. If the receiver pops it at once, the
credit is on the wires in ``c + 3`` and the sender can spend it in ``c + 4``.
The loop is therefore four cycles, four credits keep it full, and a link moves
one word per cycle for as long as the receiver pops one per cycle.

.. list-table:: One word and its credit
   :header-rows: 1

   * - Cycle
     - Sender
     - Wires
     - Receiver
   * - c
     - ``push``, credit spent
     -
     -
   * - c + 1
     -
     - ``out_valid``, ``out_data``
     - FIFO written at the end of the cycle
   * - c + 2
     -
     -
     - ``head_valid``, popped
   * - c + 3
     -
     - ``in_credit``
     -
   * - c + 4
     - ``ready`` again, word sent
     -
     -

Reset
-----

Reset empties the FIFO, clears the credit output and ``out_valid``, and sets
the credit counter to 4. A word that arrives while ``rst`` is high is lost,
which is correct only because both ends of every link are reset together:
every tile, arbiter, stream engine and relay takes the array's one core reset.
A push in the first cycle after reset is accepted.

The data registers and FIFO entries have no reset. Nothing reads them before a
word has been written.

Checks in simulation
--------------------

Three assertions stop a simulation on a protocol fault. ``word_fifo`` fails on
a push into a full FIFO that does not pop in the same cycle. ``link_tx`` fails
on a push without a credit, and on a credit that would raise the counter above
4. Synthesis ignores them.

Verification
------------

``tests/unit/link_tb.sv`` joins one ``link_tx`` to one ``link_rx`` and prints
``BENCH PASS`` or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - push to head
     - two cycles, the word is not at the head in the cycle it arrives
   * - credit timing
     - four words fill a stalled receiver, and a pop in cycle ``p`` makes
       ``ready`` true in ``p + 2``
   * - rate
     - 1,000 words in 1,000 cycles with the receiver popping every cycle
   * - order
     - 3,000 cycles of random pushes and pops, every word in order
   * - reset
     - reset in mid-traffic empties both ends, and a push in the first cycle
       after reset arrives
