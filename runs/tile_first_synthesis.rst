First synthesis and placement of the whole tile
===============================================

The first run on the complete tile RTL (all units, with ``STORE_DEPTH`` at
16) set the tile's size and gave the count from which ``STORE_DEPTH`` is
chosen.

Synthesis
---------

Synthesis gave 25,859 cells, 6,422 of them flops, and 3,914.9 um\ :sup:`2`,
and estimated the clock met with 5 ps to spare after layout
(``tools/log_excerpts.rst`` has the lines). The same RTL with the package's ``STORE_DEPTH`` changed in a copy:

.. list-table::
   :header-rows: 1

   * - STORE_DEPTH
     - Cells
     - Registers
     - Area (um\ :sup:`2`)
   * - 16
     - 25,859
     - 6,422
     - 3,914.9
   * - 20
     - 26,750
     - 6,676
     - 4,055.8
   * - 24
     - 26,587
     - 6,920
     - 4,098.4

Every depth in the accepted range stays under 28,000 cells. Depth 20 comes
nearest (1,250 short), 24 is 1,413 short and 16 is 2,141 short. At 24 the
stores' read multiplexers are built as trees of 24 inputs, which comes out
smaller than at 20 despite the extra flops. The choice is the RTL's; note
that 20 and 24 words do not divide the 1,024-word code space, so the last
block of each space is short.

Placement
---------

58% of 3,914.9 um\ :sup:`2` gives a die of 82.728 x 82.620 um, the plan's
estimate of 82 um. The scan swap, taps and port buffers bring the placed
utilization to 66.6%.

::

    place: region routers holds 3594 cells of u_sw_router u_dyn_router u_rstore at 71% fill
    place: region core holds 6023 cells of u_core u_istore at 71% fill
    place: region fpu holds 6661 cells of u_fpu at 60% fill
    scan: 6422 flops in 8 chains of up to 803
    place: 27533 cells, 4525.7 um2, utilization 66.6% of the core beside macros, SLVT 2.6%

With ideal clocks, 37 ps of uncertainty and 5% derates at the slow corner,
every end meets setup. The closest ends by unit:

.. list-table::
   :header-rows: 1

   * - Units
     - Slack (ps)
     - Worst path
   * - FPU to FPU
     - 78.1
     - ``u_fma.sum_row`` to ``leading_zeros_2`` (normalization count)
   * - core to core
     - 110.3
     - ``u_fetch.decode_instr`` to ``execute_c`` (operand select)
   * - network interface
     - 116.6
     - ``inj_data`` to ``take_state``
   * - static router to core
     - 118.4
     - processor FIFO count to ``execute_a`` (the port read path)

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-floorplan
     - pass: die 82.728 x 82.620 um, starting utilization 0.577, 6,422 flops
       in 8 chains, the longest 803
   * - check-floorplan-test (E and W pins set to M5)
     - refused, as it should be
   * - equivalence of the placed netlist with the RTL
     - equivalent (scan_en held low, scan outputs removed)
   * - ``signoff run --early`` on the placed DEF
     - lock, placement (taps), exceptions and constrained pass; sdc fails
       only where the tile's sign-off configuration gives no port entry (see
       below)

The early sign-off run's sdc items fail for ``rst_n``, ``scan_in``,
``scan_out`` and the driver on ``clk`` in functional mode, and for every port
in shift mode, because ``signoff/tile.toml`` has no ``[[timing.port]]`` entry
for them. The SDC's values there are the ones in the floorplan
specification. Hold, clock tree and routing were not run at this stage.
