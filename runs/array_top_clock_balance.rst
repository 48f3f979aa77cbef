Array top: clock balance of the SRAMs and lockup latches
========================================================

Run ``clock_balance``: the top rebuilt from its clock tree on, on the routed
tile of ``release_2``, by ``make array_top-backend THREADS=6`` at commit
``dd9e4d0``, against the layout of ``release_2``. The chip's I/O and DMA
blocks balance their clocks to the array's figure, so every picosecond of
spread between the top's sinks is margin lost on the edge links. We wanted
the SRAM clock pins and the scan lockup latches inside the window of the
tiles' own registers at SS and FF.

All arrivals below are of the rising edge of ``clk`` at every sink, flat with
the eight routed tiles. Those without derates come from ``make
clock-groups``, which reports each sink group, and those with derates from
``make check-clock-top``. The spread without derates is taken over late
arrivals alone, which is the check's "late arrivals alone" figure divided by
the 1.05 late derate.

Cause
-----

Before the change, at SS, the earliest sinks were the lockup latches beside
the tiles' scan outputs (425.4 ps for ``scan_lockup_36``) and the latest the
clock pin of data bank 7 (487.6 ps), while the tiles' registers spanned
454.3 to 485.0 ps.

The lockup latches stand three to five together in the channels, and the
tree builder gave each cluster a leaf of its own. A BUFx12 leaf driving five
latch clock pins has almost no load, and one of them hung from another leaf
buffer, so the latches came up to 29 ps ahead of the tiles' registers.

Each SRAM is clocked through its wrapper's clock gate, and the tree builder
treats the gate's CLK pin as a register. The gated net then gets a BUFx12 of
its own, so the SRAM pin comes one gate and one buffer after the registers
on the gate's leaf. For data bank 7 the branch ran as follows (SS, without
derates)::

    clkbuf_leaf_49_clk/A                         350.8
    g_bank[7].u_data_bank.u_gate.u_icg/CLK       418.2
    clkbuf_0_g_bank_7__u_data_bank__0013_/A      440.5
    g_bank[7].u_data_bank.u_ram/clk              487.6

The top's own flops spread over 432.2 to 483.0 ps, about the tree
builder's ``-max_skew`` of 50 ps, and 4,097 of the 11,121 arrive before the
tiles' earliest register. That spread is not one group's: flops on ungated
leaves average 455.7 ps, flops driven straight by a clock gate 451.6 ps and
flops behind a gated net's buffer 464.3 ps.

Fix
---

The clock tree stage now places both groups after ``clock_tree_synthesis``,
measuring at SS without derates on the placement estimate. The window of
the tiles' registers is the arrival at each tile's clk pin plus the tile's
own insertion, which its timing view gives at the pin's slew. Each SRAM's
clock gate is moved one level up the tree, to the input net of its leaf
buffer, which makes the SRAM early. Then every SRAM gate and every lockup
leaf that still arrives before the middle of the window gets a BUFx4 ahead
of it, in rounds, with the buffers kept by ``set_dont_touch``. We aim at the
middle rather than the lower edge because at this stage the top's leaves
read about 40 ps later than after routing, and the tile pins only 29 ps.

The stage printed::

    cts: tile registers at 469.3 to 511.7 ps at SS by the tile's view
    cts: 22 buffers put SRAMs and lockups at 491.8 to 521.5 ps

Ten buffers went ahead of the SRAM gates (data bank 5 got a second one) and
eleven ahead of lockup leaves. Four lockup leaves were left alone.

The second round of the ECO's pin stub repair blocked both stubs of a
NAND3x1 pin, as in run ``mesh_10um_stub_open``, and the router left net
``_10719_`` open beside it (``Violations left: 1 Open``, then ``RCX-0577``
in extraction, so no parasitics were written). Routing that net again alone
left it open too. The ECO now takes up the wires of every net with a pin
within 1.5 um of a remaining marker and routes them again without
blockages, which closed it (``eco: 1 markers left, 113 nets around them
routed again``). The net still crosses one stub of that pin, as ``net6977`` did in
``release_2``, and the DRC deck judges it.

Results
-------

.. list-table:: Clock arrival of ``clk`` by sink group, flat with the eight tiles, without derates (ps)
   :header-rows: 1

   * - Group
     - SS, ``release_2``
     - SS, ``clock_balance``
     - FF, ``release_2``
     - FF, ``clock_balance``
   * - Tile registers (50,440)
     - 454.3 to 485.0
     - 454.5 to 485.9
     - 249.5 to 274.4
     - 250.0 to 274.3
   * - Top flops (11,121)
     - 432.2 to 483.0
     - 433.6 to 480.4
     - 238.8 to 270.7
     - 239.1 to 272.1
   * - Lockup latches (64)
     - 425.4 to 468.8
     - 454.4 to 490.4
     - 233.0 to 259.1
     - 250.7 to 275.6
   * - Data banks (8)
     - 465.5 to 487.6
     - 465.0 to 482.8
     - 253.9 to 271.0
     - 254.3 to 265.5
   * - Code banks (2)
     - 479.5 to 481.4
     - 465.8 to 471.3
     - 263.2 to 272.1
     - 258.2 to 261.5
   * - All sinks
     - 425.4 to 487.6
     - 433.6 to 490.4
     - 233.0 to 274.4
     - 239.1 to 275.6
   * - Spread
     - 62.2
     - 56.8
     - 41.4
     - 36.5

.. list-table:: Checks and layout
   :header-rows: 1

   * - Figure
     - ``release_2``
     - ``clock_balance``
   * - ``check-clock-top`` at SS, with derates
     - 391.5 to 512.0 ps, skew 120.5 ps (fail)
     - 397.2 to 514.9 ps, skew 117.7 ps (fail)
   * - ``check-clock-top`` at FF, with derates
     - 214.7 to 288.1 ps, skew 73.4 ps
     - 220.5 to 289.3 ps, skew 68.8 ps
   * - ``flat-timing`` setup (SS), hold (FF), func
     - +44.1 ps, +10.1 ps
     - +44.1 ps, +11.4 ps
   * - ``flat-timing`` setup in shift mode (SS)
     - +619.6 ps
     - +487.4 ps
   * - Sign-off slack, setup (SS) and hold (FF), every mode
     - +89.5 ps, +12.5 ps
     - +149.0 ps, +11.4 ps
   * - Layout's own final setup and hold
     - +70.3 ps, +10.4 ps
     - +125.5 ps, +12.1 ps
   * - Final cells, cell area, SLVT
     - 51,446, 7,955.2 um\ :sup:`2`, 2.8%
     - 49,880, 7,895.1 um\ :sup:`2`, 4.7%
   * - Clock balance buffers
     - 0
     - 22 BUFx4
   * - Router violations, DRC markers after finishing
     - 0, 0
     - 0, 0

The SRAMs now lie inside the tiles' window at both corners. The lockups
moved up by 29 ps at the low end and now overshoot the window's top by
4.5 ps at SS and 1.3 ps at FF, since a lockup leaf read as early at this
stage can turn out on time after routing. The spread without derates fell by
5.4 ps at SS and 4.9 ps at FF. The check's skew with derates fell by only
2.8 ps at SS and still misses 100 ps, because its early end is now a top
flop (``u_relay_e0_dn.u_inward_tx.out_data[17]``) and its late end a lockup
latch (``scan_lockup_43``)::

    check-clock: earliest 397.2 ps at u_relay_e0_dn.u_inward_tx.out_data[17]$_DFFE_PP_/CLK
    check-clock: latest 514.9 ps at scan_lockup_43/CLK
    check-clock: late arrivals alone spread over 59.6 ps
    check-clock: FAIL latency 397.2 to 514.9 ps (limit 600), skew 117.7 ps with derates (limit 100), slow

Setup gained 59.5 ps in sign-off and the layout ended with 1,566 fewer
cells. We did not trace which paths gained. The worst setup path now ends
at data bank 5 and the worst hold path lies inside bank 7's arbiter, as
sign-off's reports give them::

    0.1490 slack (MET)  g_bank[5].u_arbiter.u_stream.held_written -> g_bank[5].u_data_bank.u_ram  (func, SS)
    0.0114 slack (MET)  g_bank[7].u_arbiter.block_held[14] -> g_bank[7].u_arbiter.block_held[19]  (func, FF)

Hold at FF lost 1.1 ps in sign-off. Shift-mode setup lost 132 ps at SS,
where the later lockups shorten the step into the top's chain, and keeps a
wide margin.

What is left
------------

The remaining spread is the top's own register tree, whose early flops
(433.6 ps at SS) now set the lower end. Padding their leaves the same way
would take a buffer on each of the 266 drivers of the 4,097 early flops. A
tighter ``-max_skew`` on the tree, which bounds the skew that the tree
builder spends on timing, is the cheaper next attempt and needs its own
run, because hold and setup then move. The lockup overshoot would shrink
with an aim below the window's middle, at the risk of leaving some latches
early.

Not checked in this run: DRC, LVS, antennas and IR drop by the sign-off
command, the scan shift simulation on the new netlist (``check-scan-top``),
the gate-level testbench, and equivalence. Of sign-off, only ``slack``,
``clocks`` and ``electrical`` were run (``--only``, three jobs), into a folder
of their own. ``slack`` passed 54 of 54 items and ``electrical`` 19 of 19,
with the SRAM paths marked as estimates, since the SRAMs have a typical view
only. The slack figures above are read from that run's setup and hold
reports for func, shift and bist at SS, TT and FF. ``clocks`` had not given
its verdict 70 minutes after the start, so it is not recorded here.

Path skew, and the lockups taken out again
------------------------------------------

The layout above went into a whole sign-off run of a clean checkout of
commit ``527ae20`` (``make signoff``), with the clock check that now gives
global skew and path skew as the specification defines them. The check
failed at SS, in every mode, and the run was stopped there::

    check-clock: setup path skew 108.6 ps, launch scan_lockup_6/CLK at 540.4 ps, capture u_reg_port.u_access.result_data[12]$_DFFE_PP_/CLK at 411.6 ps, CRPR 20.3 ps
    check-clock: FAIL path skew in array_top func slow: global skew 56.8 ps, path skew 108.6 ps setup and 87.5 ps hold (limit 100), insertion 397.1 to 514.9 ps (limit 600), information 117.7 ps

Each lockup latch passes a tile's last scan bit to the first flop of the
top's own chain, and those flops are among the top's earliest. Padded up to
the middle of the tiles' window, the latches now launch well after the flops
that capture from them. Before the padding the latches were early and the
worst pair was the tile's last flop into its latch (96.0 ps), so the latches
sit between two groups that a single padding target can't serve.

Two variants were built from the clock tree on with the tile unchanged, and
judged by ``make check-clock-top CHECK_STAGE=final``: the stage as in
``release_2`` (variant A) and the SRAMs balanced with the lockups left alone
(variant B). A repeats ``release_2`` to the tenth of a picosecond. B keeps
most of the gain in global skew and takes the bank out of the worst hold
pair, so the flow now keeps the SRAM balance alone (commit ``cb239b2``).

.. list-table:: The top at SS, flat with its tiles, every mode alike
   :header-rows: 1

   * - Figure
     - ``release_2``, A
     - SRAMs and lockups
     - SRAMs alone, B
   * - Global skew, SS / FF
     - 62.1 / 41.4 ps
     - 56.8 / 36.5 ps
     - 58.9 / 41.5 ps
   * - Path skew at setup, SS
     - 96.0 ps
     - 108.6 ps (fail)
     - 95.2 ps
   * - Path skew at hold, SS
     - 97.1 ps
     - 87.5 ps
     - 86.5 ps
   * - Insertion with derates, SS
     - 391.6 to 512.0 ps
     - 397.1 to 514.9 ps
     - 390.2 to 507.4 ps
   * - Flat setup (SS) and hold (FF), func
     - +44.1, +10.1 ps
     - +44.1, +11.4 ps
     - +44.1, +13.0 ps
   * - Balance buffers
     - 0
     - 22
     - 11

In B the worst setup pair is again a tile's flop into its lockup latch
(``u_tile_4/u_fpu.u_divsqrt.bits[17]`` into ``scan_lockup_38``) and the worst
hold pair a W1 relay flop into tile 4's E input FIFO. The global spread now
runs from a lockup latch (424.3 ps) to a tile's register (483.2 ps) at SS.
Aiming each latch at the middle of its own launching and capturing flops
would shrink both, and is left for a later run. The whole sign-off of B is
recorded in its own run.

