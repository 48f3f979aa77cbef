Array top: register port crossings and read path
================================================

The top's first whole sign-off run (see the record "Array top back end:
first routes") failed four checks on the register port and on the logic
comparisons::

    fail unlisted/func: 87 crossings with no [[crossing]] entry: rst (clk) to
         u_reg_port.u_core_reset_to_rp.stage1 (rp_clk), u_reg_port.u_access.ack (clk)
         to u_reg_port.u_ack_sync.stage1 (rp_clk) ... and 7 more
    fail setup/func/SS: -0.002175 ns ... 1 of 25853 endpoints miss

The rtl and equiv checks also failed on the 64 tile scan inputs, with 88
registers left undecided, and every gate-level run failed on an edge link
credit. We synthesized the top again and took it through the back end with
``make array_top-finish`` on four threads (12 minutes, on the routed tile's
views), then ran the sign-off command's crossings, rtl, equiv, gatesim and
slack checks on that layout.

Crossings
---------

All 87 crossings are in the register port, and we read each group in the RTL
against the specification's register port section. They come down to four
entries in the sign-off configuration.

.. list-table:: Register port crossings
   :header-rows: 1

   * - From
     - To
     - Bits
     - Scheme
   * - ``u_handshake.request`` (rp_clk), ``u_access.ack`` and ``u_access.busy``
       (clk)
     - ``u_request_sync``, ``u_ack_sync``, ``u_busy_sync``
     - 3
     - synchroniser
   * - ``rst`` (clk), ``u_rp_reset.stage2`` (rp_clk)
     - ``u_core_reset_to_rp``, ``u_rp_reset_to_core``
     - 2
     - reset
   * - ``request_we``, ``request_addr``, ``request_wdata`` (rp_clk)
     - ``u_access.write``, ``addr``, ``access_wdata``
     - 49
     - qualified by the synchronized request
   * - ``result_data``, ``result_err`` (clk)
     - ``rp_rdata``, ``rp_err``
     - 33
     - qualified by the synchronized acknowledge

None of them needed a change to the RTL. The handshake loads new request
fields only at the rp_clk edge that raises the request, and only while the
synchronized busy and acknowledge are low, so the fields never move while
the clk side can take them. The clk side writes its result at the edge that
raises the acknowledge and never resets it, so a core reset cannot change it
while the acknowledge is still crossing. The check verifies structure only.
Data stability is covered by the register port unit bench and the array
bench's ``reg_port``, ``reset_core`` and ``reset_rp`` runs, which put resets
of each side at many points of an access.

With the entries, no crossing is unlisted in the func or bist mode, and the
entries take 3, 2, 49 and 33 crossings.

RTL and equivalence checks
--------------------------

With ``scan_in*`` held low during the comparison, both checks prove
everything: 11,227 of 11,227 register next states, 312 outputs and 3,174
macro inputs. The 88 registers that were undecided are now proved, and
the check's list of unproved points holds only the 64 scan lockup latches,
which the RTL does not have. No ``[[retimed]]`` entry is needed.

Gate-level simulation
---------------------

Every bench run passes on the synthesized and the final netlist, from three
random starts and from all ones. The earlier credit error came from the edge
link models, which checked credits before their link reset had acted. Now
that they wait for that reset, the bench and the netlists need no other
change.

Read path
---------

The one setup miss ended at ``u_reg_port.u_access.result_data[12]``. The
result took its word from any of the ten banks in the cycle the bank
answered. For a stream register read, that word is itself a multiplexer of
the stream engine's counters in the bank arbiter, so a counter in bank 7
near the E end reached the register port in the W strip through two
multiplexers in one cycle.

``reg_port_access`` now gathers the word over two clk cycles. Two side
registers (``side_data``), one for each row of four data banks and its
code bank, follow their banks while the access waits for its unit. The new
``COLLECT`` state then takes the word from one side into ``result_data``
and raises the acknowledge. An access takes one clk cycle more, which the
host sees only as an occasional extra rp_clk cycle. In the array bench's
``reg_port`` run, counting rp_clk edges from the request to ``rp_ack``:

.. list-table:: Host wait for ``rp_ack``, 441 accesses
   :header-rows: 1

   * - rp_clk edges
     - One-cycle gather
     - Two-cycle gather
   * - 4
     - 439
     - 328
   * - 5
     - 2
     - 113

The specification's figure of about five rp_clk cycles per bank access
still holds. The unit bench's stand-in units now drive read data only in
their done cycle, as the arbiters drive a bank word, and any other cycle
reads 0xbad0bad0. With the side registers loaded in ``COLLECT`` instead of
while waiting, the unit bench failed with 30 errors, reading that marker.
The bench as it was also fails on that fault (27 errors), because its units
held their word until the next access and the port then read the previous
access's word.

Results
-------

.. list-table:: Before and after
   :header-rows: 1

   * - Check
     - First whole run
     - This layout
   * - crossings
     - 87 unlisted
     - none unlisted
   * - rtl
     - 64 macro inputs differ, 88 registers undecided
     - all proved
   * - equiv
     - 64 macro inputs differ
     - all proved
   * - gatesim
     - every run fails
     - 12 runs pass on both netlists from four starts
   * - setup, SS
     - -2.2 ps at ``result_data[12]``
     - +54.2 ps (a bank 4 stream length register to its SRAM address),
       register port read path +240.6 ps at ``side_data``, +302.0 ps at
       ``result_data``
   * - hold, FF
     - +11.5 ps
     - +7.8 ps
   * - flow's own timing after ECO
     - setup +10.5 ps, hold +11.6 ps
     - setup +33.9 ps, hold +8.4 ps
   * - cells, router violations
     - 55,912, 4,219
     - 53,079, 4,247

The array bench and every unit bench pass in Verilator, the array bench's
twelve runs also pass in the four-state simulator, and no control output is
unknown after reset. The sign-off command's bench, coverage and mutant checks
pass (96.7% of lines and 95.1% of branches, 27 of 30 and 17 of 20 mutants
caught, none of the survivors in the register port). The figures of the SRAM paths rest on the SRAMs' typical-only
timing views and are estimates.

Not run on this layout: a whole sign-off run and the routing, DRC, LVS,
electrical, power and drop checks. The router's violations along the turned
SRAMs are unchanged.
