First placement of the array top
================================

The top's RTL synthesized with the tile as a black box: 38,778 cells, 10,897
of them flops, and 14,175.8 um\ :sup:`2` with the ten SRAMs. The top's own logic
is 2.8 times the planned 14,000 cells, and over the specification's ceiling of
28,000. Nearly all of it is in the eight bank arbiters with their stream
engines (949 flops each, 7,592 in all) and the eight boundary relays (342
flops each).

The first floorplan had strips of 14.04 um (N and S), 30.24 um (W) and 15.12
um (E), which left the top's logic at 28% of the free core. Strips of 10.8,
20.16 and 10.08 um bring that to about a third, and with the placed tile
(82.728 x 82.890 um) the die is 367.7 x 230.6 um.

::

    place: 44601 cells, 7144.3 um2, utilization 33.2% of the core beside macros, SLVT 3.9%

check-floorplan-top passes the macro rules: two rows of four tiles, row 0 as
drawn over row 1 turned by 180 degrees, aligned columns, a 5.4 um channel,
every SRAM's pins toward the array, nothing overlapping. Every pair of facing
link pins was checked by hand on the placed database: ``e_sn_out_data[5]`` of
tile 0 lies at the height of ``w_sn_in_data[5]`` of tile 1, in both rows, and
``s_sn_out_data[0]`` of tile 0 above ``s_sn_in_data[0]`` of tile 4.

Setup meets with ideal clocks, but only for the top's own paths: the tile
has no timing view yet, so every path into or out of a tile is untimed, and
the flow reports those ends without stopping.

Scan
----

The check fails on the chains, which are not stitched at the top yet, and the
counts show that they cannot all be stitched within the limits as they stand.
40 chains of at most 1,600 flops hold 64,000 flops. The tiles bring 8 x 6,422
and the top 10,897, 62,273 in all, which is 97% of that. Each tile's eight
chains hold 803 flops, and two of them already make 1,606, so a top chain can
take one tile chain at most, and the 64 tile chains do not fit in 40. With
``STORE_DEPTH`` at 24 the tiles alone hold 55,360 flops and the total, 66,257,
is over the capacity whatever the order. Either the chain count at one level,
the tile's chain lengths (uneven chains per tile would pack at depth 16), or
the top's flop count has to change.
