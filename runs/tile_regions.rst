Tile placement regions
======================

Run on the landed units (core, FPU, both routers, both stores, the link
stages), wired as the tile will be, with a stand-in for the network
interface, which had not landed. 21,938 cells, 5,113 flops, die 75.8 um
square at 58%.

The first placement gave each unit a region of its own, with the two routers
sharing the middle box and the core's box overlapping those of the
instruction store and the FPU. Global placement ran, and legalization
stopped 44,079 sites short, naming the regions as the cause (the log lines are
in ``tools/log_excerpts.rst``).

A second try with the regions marked as suggestions stopped the same way.
A trial that fenced the FPU alone in the NE quarter showed why: after global
placement only 28 of 15,410 other cells (the fixed taps) lay inside the FPU's
box. The placer treats every region as a fence that keeps other cells out,
in global placement as in legalization, and repair buffers join no region.
Overlapping boxes, each holding most of its unit, left the free cells too few
sites.

The fix is three disjoint boxes, each holding whole units at a known fill,
used for global placement only and dropped before legalization and repair:
the routers with the routing store in the middle, the core with its
instruction store to the NW, and the FPU to the NE. The link FIFOs and the
rest share the remaining 37% of the core at about half fill.

.. list-table::
   :header-rows: 1

   * - Try
     - Regions
     - Result
   * - 1
     - seven, overlapping, kept to the end
     - legalization failed, 44,079 sites short
   * - 2
     - the same, marked as suggestions
     - the same
   * - 3
     - three disjoint, 73%, 75% and 70% full, dropped after global placement
     - placed, WNS 0 ps with ideal clocks, 66.7% utilization

The stand-in network interface is far smaller than the real one will be, so
the fills move once it lands; the flow prints them and stops above 85%.
