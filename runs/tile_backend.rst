Tile back end: first runs on the full tile
==========================================

Run on the full tile after the network interface and the tile top landed
(27,533 placed cells, 6,422 to 6,433 flops, die 82.7 um square), from
``place.odb`` through ``make tile-backend``, in a copy of the build folder.
Sign-off ran with ``--only`` on the groups that a layout decides. Each stage
took under a minute on four threads:

.. list-table:: Stage times, full tile
   :header-rows: 1

   * - Stage
     - Wall time
   * - clock tree and repair
     - 48 s
   * - global and detailed routing with repair
     - 30 s
   * - ECO (nothing to repair)
     - 13 s
   * - fill, checks and hand-off files
     - 9 s
   * - GDS
     - 8 s
   * - three timing views and the abstract
     - 20 s

Slew on the scan enable tree
----------------------------

The first sign-off run passed placement, grid, routing, DRC, LVS, parasitics,
slack and clocks, and failed electrical::

    FAIL  electrical   11 of 13 items passed, 478 s
            fail slew/func/SS: 9 pins over; worst rebuffer667/A 0.372 ns (at most 0.32), rebuffer707/A 0.3718 ns (at most 0.32)
            fail slew/shift/SS: 9 pins over; worst rebuffer667/A 0.372 ns (at most 0.32), rebuffer707/A 0.3718 ns (at most 0.32)

All nine pins hang on one net of the ``scan_en`` tree that placement had
built, an INVx1 driving eight buffers over 45 um. Case analysis holds
``scan_en`` at 0 in the functional mode and at 1 in shift, and the flow's
timer computes no real slew on a constant net: it gave 36 ps at
``rebuffer667/A``, where OpenSTA, reading the same SPEF, gives 385 ps. So no
repair in placement or in the back end ever saw the net.

The clock tree stage now repairs the ``scan_en`` and ``scan_mode`` trees with
the case analysis lifted, at a 20% slew margin, before it reads the SDC
again. That alone was not enough: the second run still failed, on 18 pins at
327 ps, because the later repairs, which again saw the trees as constant,
took buffers out of them (one INVx1 ended up with 17 loads). The stage now
also marks the 316 buffers and inverters of both trees as not to be touched,
and the third run passed electrical with the slew at the same INVx1's loads
at 120 ps.

Figures
-------

.. list-table:: Flow against sign-off, full tile
   :header-rows: 1

   * - Figure
     - First run, flow
     - First run, sign-off
     - Third run, flow
     - Third run, sign-off
   * - Setup slack, SS
     - 89.5 ps
     - 98.1 ps
     - 57.9 ps
     - 69.3 ps
   * - Hold slack, worst corner
     - 13.3 ps
     - 10.1 ps (FF)
     - 14.0 ps
     - 10.3 ps (FF)
   * - Clock latency
     - 218 to 281 ps
     - 246 ps mean
     - 217 to 283 ps
     - 248 ps mean
   * - Clock skew
     - 63 ps with derates
     - 23 ps
     - 66 ps with derates
     - 27 ps
   * - Slew misses
     - not seen
     - 9
     - not seen
     - 0
   * - Cells, cell area
     - 29,241
     - 4,684.8 um2
     - 29,293, 4,705.2 um2
     - 4,701.4 um2 (second run)

The flow's setup slack is 9 to 11 ps below sign-off's and its hold slack 3 to
4 ps above, so the 15 ps hold margin of the repairs leaves about 10 ps at
sign-off. SLVT stayed at 3.3% of cells. The flow's clock figures are the
timer's earliest and latest register latency with derates, while sign-off
gives the mean arrival and its own skew, which is why the skew differs.

Router markers at the N and S pins
----------------------------------

Every run left two markers of the router's checker, each between an N or S
pin on M5 and the end of an M5 strap::

    violation type: Metal Spacing
        srcs: net:tile_x[0] net:VSS
        bbox = (19.1520, 82.3730) - (19.2000, 82.4200) on Layer M5

An M5 strap is 0.12 um wide, and the technology LEF asks 0.072 um from a wire
over 0.025 um wide to anything, while the pin script keeps pins 0.036 um
clear of a strap. Sign-off's routing and DRC checks passed with these shapes,
since both are fixed shapes that the router does not judge. A trial with the
pins kept 0.084 um clear (the 0.072 um spacing plus half a pin) routed with no
marker at all, and kept every pin on a free track. The change belongs to the
pin script.

ECO stage
---------

The routed tile had nothing to repair, so the ECO stage was tested on the
earlier routed tile with the stand-in network interface (25,300 cells), with
the SDC's setup uncertainty raised from 37 to 100 ps and its hold uncertainty
from 8 to 30 ps. It took the tile from -16.3 ps of setup and -8.8 ps of hold to
+6.0 and +4.8 ps, with 3,697 hold buffers, routed 7,911 nets again and left the
same two pin markers, in 93 s.

Not checked
-----------

The third run's layout went through electrical, slack and clocks only. Its
placement, grid, routing and LVS were checked on the second run's layout,
which differs from it only in the scan trees, and DRC on the first run's,
where the deck ran on 36 of the die's 81 windows. Power and IR were not run, and neither was any
check of the views against the top.
