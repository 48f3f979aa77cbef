Trumpeter-TILE integration notes
================================

The array top (``array_top``) is delivered as one hard block of 364.284 x
363.420 um that holds the eight tiles, the ten SRAMs and their logic. The
chip places it, feeds it from bumps over its own M9 straps, clocks it from
one ``clk`` pin and one ``rp_clk`` pin on its W edge, and joins four I/O or
DMA blocks to its edge links and a host to its register port. The tile is
delivered as a block of its own too, for timing the top flat or for looking
inside it, but the chip instantiates only the top. Everything here is built
from this repository by ``make handoff``.

Views
-----

``make handoff`` writes both levels into ``build/handoff/tile/`` and
``build/handoff/array_top/``, and ``make handoff-check`` confirms that every
file is there and matches its checksum, and that the pins of the LEF and of
the three Liberty models agree with :doc:`pin_order`. The files of a level
are listed in :doc:`specification/backend` (Hand-off). The checksum file
names the commit that the views were made from.

.. list-table:: Corners of the timing views
   :header-rows: 1

   * - View
     - Corner
     - Cells
   * - ``LEVEL_slow.lib``
     - SS, 0.63 V, 100 C
     - the kit's SS Liberty
   * - ``LEVEL_fast.lib``
     - FF, 0.77 V, 0 C
     - the kit's FF Liberty
   * - ``LEVEL_typical.lib``
     - TT, 0.70 V, 25 C
     - the kit's TT Liberty

Each model is written in a session that loads only its own corner, from the
functional SDC without its driving cells, so the chip adds its own drivers.
The top's models read each tile by the tile's own model of the same corner.
The models leave out the SDC's exceptions given with ``-to`` or
``-through``, so the register port's crossings, which the SDC bounds at one
core period, show tighter arcs than the SDC gives.

Several parts of the delivery rest on estimates, and figures that use them
are marked so:

* The SRAMs (``fakeram_256x64`` and ``fakeram_256x128``) have a typical view
  only. Every corner reads it, with a 10% derate early and late on the
  macros' delays, so the SS and FF models are estimates at every path that
  starts or ends at an SRAM.
* The SRAMs have no layout in the kit. They stand in the top's GDS as empty
  cells, and their LEF abstracts are the only physical view.
* ASAP7 has one set of extraction rules, so ``LEVEL.spef`` is a single
  extraction that serves SS, FF and TT alike. It holds the level's own nets:
  to time the top flat, read the tile's file once for each ``u_tile_*``
  instance by its path, as ``make flat-timing`` does.
* The power figures, each with its basis, are given in :doc:`power`.

Constraints
-----------

Each level comes with one SDC for every mode and corner,
``LEVEL_MODE_CORNER.sdc`` (``tile_func_slow.sdc`` or
``array_top_bist_typical.sdc``, say), and each stands alone. It sources no
other file and uses only commands that plain OpenSTA has, so it can be read
with the level's netlist and the Liberty files of its corner alone, with
clocks propagated. The constraints that the project builds with are in
``constraints/``, one file a mode.

The port budgets count from the mean clock arrival at the registers. In
``constraints/`` that reference comes from a procedure of the sign-off
command, which returns the clock and, once the tree is built, a reference
pin on the register whose arrival lies nearest the mean. ``make
handoff-sdc`` loads each level's final netlist and parasitics one corner at a
time, the top with each tile by its timing view of that corner as sign-off
times it, reads the mode's SDC with the tree marked as built, and writes out
what the procedure returned as a fixed pin:

.. code-block:: tcl

   set core_outside [list -clock clk -reference_pin [get_pins {g_bank[6].u_arbiter.slot_kind[10]$_SDFFE_PP0P_/CLK}]]

The rest of the text is the mode's own. The first line of each file names
the constraints file and the commit of the layout it was resolved on.

The register nearest the mean is not the same at SS, FF and TT (on the
tile, a write buffer entry at SS, an instruction store word at FF and a
static router FIFO entry at TT), so each corner has its own file. The modes
of one corner have the same pins on the current layouts. The pins belong to
one routed netlist, so a new layout needs new files. ``make handoff-check``
reads every SDC in a plain OpenSTA session on the hand-off netlist and
libraries of its corner, and fails on any warning, on a pin that is not
found exactly once, on a ``source`` line and on a command that OpenSTA
lacks.

Pins
----

:doc:`pin_order` gives every pin of both levels with its layer, edge, offset
and track. All signal pins of the top are on M4 on the W and E edges, on
0.288 um steps. The register port and the test pins sit at the W edge, the
links of the W blocks at the height of their row's tiles, and those of the E
blocks likewise at the E edge.

.. list-table:: Top pins by function
   :header-rows: 1

   * - Pins
     - Edge
     - Counterpart in the chip
   * - ``w0_*``, ``w1_*`` (two links each, and ``w0_rst_n``, ``w1_rst_n``)
     - W, at row 0 and row 1
     - the W I/O or DMA blocks of rows 0 and 1
   * - ``e0_*``, ``e1_*`` (likewise)
     - E, at row 0 and row 1
     - the E I/O or DMA blocks
   * - ``rp_req``, ``rp_we``, ``rp_addr``, ``rp_wdata``, ``rp_ack``,
       ``rp_rdata``, ``rp_err``
     - W, at the N end of row 0
     - the host
   * - ``clk``, ``rst_n``, ``rp_clk``, ``rp_rst_n``
     - W
     - the chip's clock and reset sources
   * - ``scan_en``, ``scan_mode``, ``scan_in[64:0]``, ``scan_out[64:0]``,
       ``bist_mode``, ``bist_done``, ``bist_fail``
     - W, below row 1
     - the test controller

The edge links and the register port behave at the pins as
:doc:`interface` describes (Array edge links, Register port). Every link
output, valid and credit included, leaves a register, and every link input
goes straight into a FIFO or a register. A block on an edge link keeps a
credit counter that starts at 4 for the array's input and a 4-word buffer
for the array's output, and a word passes a boundary relay, so it takes two
cycles more than between tiles. The register port is a four-phase handshake
on ``rp_clk``, asynchronous to ``clk``, with its signals held stable while
the handshake passes the synchronizers.

Clocks
------

``clk`` enters at the W edge at mid-height, 181.164 um above the die's S
edge, right beside the channel between the tile rows, and the top's trunk
runs along that channel to the eight tiles' clock pins. ``rp_clk`` enters at
the W edge 262.476 um up, among the register port's pins near the N end of
row 0, and has a small tree of its own in the W strip. The specification
allows 600 ps of insertion from the top's ``clk`` pin to any register with
100 ps of skew, and the chip's I/O and DMA blocks, which trade words with the
array on ``clk``, balance to the same figure.

The table gives the insertion from each clock pin to the registers behind
each block's pins, flat across the tiles with every net extracted (``make
edge-clock`` at commit ``e85310e`` on the routed top and tiles of run
``bist_hold``). *Nominal* is the earliest and latest arrival without derates, and *Window* the spread
with the SDC's 5% early and late derates. The port budgets count from the
mean arrival over every register of the array, tiles included, given in the
last row for each corner.

.. list-table:: Clock insertion at the edge registers (ps)
   :header-rows: 1

   * - Corner
     - Registers
     - Nominal
     - Mean
     - Window with derates
   * - SS
     - ``w0_*`` (337)
     - 430.7 to 470.3
     - 453.7
     - 409.2 to 493.8
   * - SS
     - ``w1_*`` (337)
     - 431.7 to 468.7
     - 454.7
     - 410.1 to 492.1
   * - SS
     - ``e0_*`` (337)
     - 430.0 to 473.3
     - 457.0
     - 408.5 to 497.0
   * - SS
     - ``e1_*`` (337)
     - 426.0 to 478.9
     - 458.8
     - 404.7 to 502.8
   * - SS
     - ``rp_*`` on ``rp_clk`` (88)
     - 200.1 to 214.6
     - 206.9
     - 190.1 to 225.3
   * - SS
     - every ``clk`` register
     -
     - 444.7
     -
   * - TT
     - ``w0_*``
     - 309.8 to 338.2
     - 326.6
     - 294.3 to 355.1
   * - TT
     - ``w1_*``
     - 313.2 to 339.9
     - 330.1
     - 297.6 to 356.9
   * - TT
     - ``e0_*``
     - 308.4 to 338.8
     - 326.3
     - 293.0 to 355.7
   * - TT
     - ``e1_*``
     - 300.4 to 338.0
     - 324.4
     - 285.4 to 354.9
   * - TT
     - ``rp_*`` on ``rp_clk``
     - 141.2 to 153.1
     - 147.0
     - 134.2 to 160.8
   * - TT
     - every ``clk`` register
     -
     - 319.5
     -
   * - FF
     - ``w0_*``
     - 239.0 to 261.2
     - 252.6
     - 227.1 to 274.2
   * - FF
     - ``w1_*``
     - 244.1 to 266.3
     - 258.4
     - 231.9 to 279.7
   * - FF
     - ``e0_*``
     - 238.1 to 261.5
     - 251.0
     - 226.2 to 274.5
   * - FF
     - ``e1_*``
     - 228.2 to 256.3
     - 247.1
     - 216.8 to 269.1
   * - FF
     - ``rp_*`` on ``rp_clk``
     - 107.6 to 118.6
     - 112.8
     - 102.2 to 124.6
   * - FF
     - every ``clk`` register
     -
     - 247.7
     -

The registers behind a block's pins are the relay FIFO entries that its
inputs feed, the relay registers that drive its outputs, and the register of
its reset output. The SDC's 440 ps outside each edge pin count from the
array's mean arrival, so a chip whose clock reaches the array's ``clk`` pin
at time ``T`` should clock an I/O or DMA block's link registers at about
``T`` plus that mean, within the window of the block's edge registers. For
example, at SS the ``w0`` block clocked at ``T + 445`` ps has 440 ps from
that edge to launch a word and carry it to the array's ``w0_*_in`` pins, and
the array's ``w0_*_out`` pins are stable 440 ps before the block's next edge,
for its wires and its input registers. A block clocked 20 ps later gives up
20 ps of its own output time and gains 20 ps on its inputs. The register
port needs no such balance, since the handshake passes synchronizers on both
sides.

Resets
------

``rst_n`` and ``rp_rst_n`` are active low and asynchronous at the pins. Each
is synchronized by two flops on its own clock, both at assertion and at
release, because every flop behind it has a synchronous reset. Both clocks
must therefore run during reset, and each reset must be held low for at
least 8 ``clk`` cycles and at least three ``rp_clk`` cycles. Either can be
asserted alone, with the outcomes that :doc:`interface` (Register port
outcomes) gives.

The array drives its synchronized core reset out, registered, on
``w0_rst_n``, ``w1_rst_n``, ``e0_rst_n`` and ``e1_rst_n``, one flop each, so
the outside link logic of each edge block leaves reset together with the
relay it talks to. These outputs are timed like the links (440 ps outside
on ``clk``). They follow ``rst_n`` by three ``clk`` edges in both directions:
two in the synchronizer and one in the output register. The register port
has no reset output, since the host resets it through ``rp_rst_n``.

.. list-table:: First cycles after the core reset ends
   :header-rows: 1

   * - Edge of ``clk``
     - Array side
     - Outside block
   * - ``E``, after which ``w0_rst_n`` is high
     - the relay leaves reset
     - still in reset, as it samples ``w0_rst_n`` at this edge
   * - ``E + 1``
     - may assert valid in the cycle that begins here, and takes any word
       whose valid is high in it
     - leaves reset, and may assert valid in the cycle that begins here

Words and credits in flight when a reset begins are lost on both sides
together. A DMA block on a dynamic edge link follows the requester rules of
:doc:`interface` (Array edge links) from its first cycle.

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` are pins on the top's M9 straps, 36 for each net, 1.6 um
wide, which run S to N over the whole die every 10 um, ``VDD`` at 10 um and
``VSS`` at 5 um from the W edge. M8 straps cross them at the same pitch, and
M7 straps carry the supply down into each tile column. The chip's bumps sit
on a 50 um grid for each net: ``VDD`` where x and y are both multiples of
50 um, and ``VSS`` half a pitch off in both directions, so the two alternate
over the die and each lies over a crossing of its net's M8 and M9 straps.
That gives 49 bumps of each net. ``signoff/array_top.bumps.toml`` holds the
points where sign-off feeds each bump's 16 um pad into the straps under it
(five along each strap, 245 for each net). ``make bumps`` writes it from the
top's grid with ``scripts/bump_sources.py``, and it must be made again if
the chip moves a bump.

The specification allows a static drop of 3% per rail at 1.25 times
full-load power, which is 2.4% (15.1 mV at 0.63 V) at full load, and shares
it between the levels: 0.6% in the tile and 1.8% in the top at full load.
The two shares add up to the whole 2.4%, and sign-off measures both from
the bump pads, so the budget leaves no share to the chip. Any drop in the
package and the bumps comes on top of the 3%, and must be budgeted by the
chip outside it, or the split agreed again. The drop of each level at
sign-off is in the README's table, and every workload's in Power and static
drop.

Test
----

Scan shift runs at 10 ns on both clocks, in phase, with ``scan_en`` and
``scan_mode`` high, ``bist_mode`` low and both resets released. The top has
65 chains. Chain ``k`` of 0 to 63 enters tile ``k / 8`` at its
``scan_in[k % 8]``, runs through that tile's chain and then through a share
of the top's own ``clk`` flops to ``scan_out[k]``. A lockup latch sits
behind each tile's scan output. Chain 64 holds the 96 ``rp_clk`` flops alone
and is timed on ``rp_clk``. Every scan flop inverts (the kit's scan flop has
only an inverted output), so a chain gives back its pattern true for an
even length and inverted for an odd one. The stitch in the top's placement
log gives each chain's length. On the routed top of run ``bist_hold``
chains 0 to 63 hold 955 to 964 flops, and ``make check-scan-top`` shifted
through all 65 on its final netlists in 2,184 cycles.
No test patterns are delivered.

The SDC holds ``scan_en``, ``scan_mode`` and ``bist_mode`` constant in each
mode, so none of them is timed as a switching signal, and a capture cycle
with ``scan_en`` falling at speed is not constrained. The chip should change
them with the clocks stopped or with a few idle cycles around the change.

.. list-table:: Test pins
   :header-rows: 1

   * - Pin
     - Use
     - Timing
   * - ``scan_en``
     - shift enable, high in shift mode
     - constant in every mode
   * - ``scan_mode``
     - opens every clock gate, high in shift mode
     - constant in every mode
   * - ``scan_in[64:0]``, ``scan_out[64:0]``
     - chain ends
     - 560 ps outside, 2,500 ps in shift; chain 64 on ``rp_clk``
   * - ``bist_mode``
     - runs memory BIST while high
     - constant in every mode, high in BIST mode
   * - ``bist_done``, ``bist_fail``
     - BIST finished, and found a fault
     - 560 ps outside on ``clk``

Memory BIST runs March C- on all ten SRAMs with both clocks at their
functional periods. The tester raises ``bist_mode`` after reset and holds it
high. ``bist_done`` rises 2,567 ``clk`` cycles later with ``bist_fail``
beside it, and both hold until the next run or reset. If ``bist_mode`` falls
earlier, the run stops and ``bist_done`` stays low. The register port reads
the failing SRAMs at address 0x4001 (bit ``2 + b`` for data bank ``b``, bits
10 and 11 for the code banks of rows 0 and 1), and every SRAM holds zeros
after a complete run. While ``bist_mode`` is high the register port refuses
bank accesses, and dynamic requests, refills and streams wait.

What is not signed off
----------------------

The layouts of commit ``e85310e``, whose top waits for the BIST collars
to hand the SRAMs back, passed the sign-off command at both levels in the
working run ``bist_hold``, with nothing open, and every project check on
their final netlists (run record BIST hold). No release run has been made
of them. Release 1.1 (commit ``cc88b98``), with the bank arbiters' clock
gates, passed the sign-off command with the release bars at both levels,
with nothing open, and every project check on its final netlists (run
record Release 1.1); its layouts are those of the working run
``closure_2``, rebuilt byte for byte. Release 1.0 (commit ``25528d4``) passed the same way
(run record Release 1.0). What the sign-off rests on, or
leaves out, is this. The SRAM views are the kit's stand-ins, so every figure
that includes them stays an estimate until the chip's memories replace them.
The DRC decks ran on a sample of windows at both levels. The power ratios
and the full-load drop are estimates on both of their bases, as Power and
static drop says. Shift
and BIST have no timing views of their own beyond the SDC's modes, and a
capture cycle with ``scan_en`` switching at speed is not timed. Scan
patterns, a functional ECO and power domains are not part of this delivery.
