Array top: whole sign-off run of a clean checkout
=================================================

Run ``release_2``: a clean checkout of commit ``6dec81e``, the tile of the
tile's ``release_2`` (``make THREADS=4 tile-backend``, SIGNOFF PASS), the top
built by ``make THREADS=6 array_top-backend`` (the standing SRAM bands, the
10 um supply mesh and the pin stub ECO; ``runs/array_top_standing_srams.rst``),
then ``signoff run signoff/array_top.toml -j 8 --record``, which added the
top's figures to ``runs/signoff.csv``. The run took 150 minutes, 90 of them in
the routing check.

Twenty-seven checks pass, among them drc, lvs and routing with no marker,
slack in every mode, electrical, clocks, crossings (89 listed), equiv, rtl,
bench, coverage, mutants, power, grid and levels. Two fail::

    FAIL  gatesim      12 of 24 items passed, 722 s
            fail final/test=workload: fails from seed2: BENCH FAIL, after:
              ERROR e1_dn: credit returned with 4 credits already held
            (and so for each of the twelve runs on the routed netlist)
    FAIL  ir           2 of 3 items passed, 8286 s
            fail pending/drop/*: nothing fails under the pending row
              array_top:ir:drop/*: remove the row
    SIGNOFF FAIL array_top (not signed off): 27 passed; failed: gatesim, ir

The drop passes at the bumps (VDD 1.04%, VSS 1.09% against 1.8%), and the ir
check failed only on the pending row that the 3.64% of the sparser mesh had
left. The gatesim failure came from the testbench's edge link model: from
random start 2 it took a one-edge low on ``e1_rst_n`` before the array's
reset had acted as the link's reset, and judged the relay from then on. The
model now counts a reset only after two low edges (commit ``57f8ad9``), and
the pending row went (commit ``5d81025``). Both checks were then run again on
the same layout at commit ``62a7970``
(``signoff run signoff/array_top.toml --only gatesim,power,ir --record``)::

    PASS  gatesim      24 of 24 items passed, 462 s
    PASS  power        4 of 4 items passed, 743 s
    PASS  ir           2 of 2 items passed, 2101 s
            note: static, with ideal supplies: VDD at the 245 points of
              power.sources; VSS at the 245 points of power.sources

No whole run has yet been made with both fixes in, so the top has no
SIGNOFF PASS of a single run.

.. list-table:: Figures (``build/signoff/array_top/report.json``)
   :header-rows: 1

   * - Figure
     - Turned SRAMs (``first_signoff``)
     - ``release_2``
   * - Setup slack, SS, every mode
     - -2.2 ps
     - +89.5 ps
   * - Hold slack, FF
     - +11.5 ps
     - +12.5 ps
   * - Clock latency (mean), skew, port skew
     - 574 ps, 61 ps, 27 ps
     - 453 ps, 53 ps, 23 ps
   * - Router violations, DRC markers judged
     - 7,187, 171 windows failing
     - 0, 0
   * - Static drop at the bumps
     - (fed at the M9 pins: VDD 5.45%)
     - VDD 1.04% (7.3 mV), VSS 1.09% (7.6 mV)
   * - Power, workload window, TT, SRAMs at the specification's figures
     -
     - 132.3 mW, 117.7 mW of it in the tiles and SRAMs
   * - Coverage, lines and branches, own bench
     -
     - 96.8%, 95.2%
   * - Mutants, all and control
     -
     - 93.3%, 85%
   * - Placed cells, cell area, wire length
     - 55,936, 8,283.5 um\ :sup:`2`, 795,178 um
     - 51,470, 7,956.2 um\ :sup:`2`, 521,836 um
   * - Die
     - 367.7 x 230.6 um
     - 364.3 x 363.4 um, 132,388 um\ :sup:`2`

The sign-off command counts the top's own registers with the tiles by their
timing views, so its clock skew (53 ps) is not the target's figure: the
project's flat clock check gives 391.5 to 512.0 ps with 120.5 ps of skew
with derates at SS (``runs/checks.rst``), which stays open.
