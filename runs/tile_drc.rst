Tile: the V0 marker at a crossed pin stub
=========================================

The whole sign-off run ``release_1`` left one DRC marker in the tile. The
same layout, which ``make tile-backend`` left unchanged, was checked again by
the DRC check alone, and the marker was still there::

    OPEN  drc          3 of 4 items passed, 834 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1
              along the direction perpendicular to the M1 length' at (59.81, 17.15) in tile
            note: the deck ran on 36 of the die's 81 windows; --seed draws others

The rule is V0.M1.AUX.3 of the ASAP7 PDK Design Rule Manual (section 3.11,
V0 Design Rules), an auxiliary rule that may not be waived.

Cause
-----

The marker is the gate contact of pin A2 of the OAI21x1
``u_dyn_router._283_``, placed MY at (59.616, 17.010). In the cell, A2 is a
block of M1 with a stub to its left, 0.018 um high, and the contact (V0,
59.799 to 59.817 by 17.137 to 17.155) sits in that stub, exactly as high as
its M1. The router had run the A2 net through the pin as an M1 jog on the
track at x = 59.805, between two M1-M2 vias above and below the stub, and had
filled the 7 nm gap between that jog and the block with two patches. The
shapes of the rule's layers around the contact were:

.. list-table::
   :header-rows: 1

   * - Shape
     - Layer
     - Box (um)
   * - the cell's contact
     - V0
     - 59.799, 17.137 to 59.817, 17.155
   * - the cell's A2 stub and block
     - M1
     - 59.792, 17.137 to 59.821, 17.155 and 59.821, 17.109 to 59.858, 17.181
   * - the router's jog with its via enclosures
     - M1
     - 59.796, 17.116 to 59.814, 17.174
   * - the router's patches
     - M1
     - 59.814, 17.116 to 59.821, 17.137 and 59.814, 17.155 to 59.821, 17.174

Together they enclose the contact on all four sides. The cell alone is clean
in that place (the deck's rule run on a clip without the router's M1 finds
nothing), and no neighbour's shape reaches it, so the marker comes from the
router's wiring. The router can't see it coming, because the cell LEFs have
no V0. It happens wherever the M1 of a pin's own net covers a contact in a
stub of that pin and runs past both of the stub's edges, which depends on
where the tracks fall against the mirrored cell.

Searching the ECO database for every stub (a pin rectangle one M1 width
across) whose free part has the net's M1 on both sides along at least one
width found 14 of them, on 14 nets: the A pins of 7 INVx1, and one pin each
of OR2x2, OAI21x1, OA211x2, AOI211x1, AND2x2, AO21x1 and NAND2x1. Only the
OAI21x1 stub was covered by more than one wire width (25 nm). A scan of the
GDS found two of the INVx1 contacts with a jog only 1 nm beside them, which
is all that kept them clean.

Fix
---

The ECO stage now runs that search on the routed database, removes the
wires of those nets, places an M1 blockage one width deep on both sides of
each stub's free part, and routes again. The blockages are removed before the
database is saved, and the stage stops if a stub is still crossed. The
search is in ``flow/pin_stubs.tcl``, and ``make check-pin-stubs`` runs it on
``final.def``. ``make check-pin-stubs-test`` runs it on
``tests/cases/pin_stub_crossed.def`` (the OAI21x1 placed MY with its A2 net's
jog and patches), which it refuses::

    check-pin-stubs: FAIL gate_a2 crosses pin A2 of gate (OAI21x1_ASAP7_75t_R MY) at 608 397 674 415
    check-pin-stubs-test: refused as it should be

From the ECO log::

    eco: _00157_ crosses pin A2 of u_dyn_router._283_ (OAI21x1_ASAP7_75t_R MY) at 59792 17137 59858 17155
    eco: 14 pin stubs crossed by their own net, 14 nets to route again

A2 is now reached by a via on the block at (59.849, 17.127). The router ran
over the whole layout and ended with no violation, in about a minute. It also
routed 1,426 neighbouring nets again and took a short M1 piece (9 nm) off the
pin vias of 4,154 others, so the M1 wire length fell from 146 to 102 um.
The stages after the ECO (fill, GDS and views) were rebuilt from it, and the
search finds no crossed stub in the new ``final.def``. The pending row of the
marker is removed.

Results
-------

.. list-table:: Before and after, sign-off figures
   :header-rows: 1

   * - Figure
     - Before (``release_1`` layout)
     - After (ECO with the stub repair)
   * - V0.M1.AUX.3 markers (36 of 81 windows)
     - 1
     - 0
   * - Markers in the rules that stock blocks break too
     - 14,270
     - 14,254
   * - Crossed pin stubs (whole die, by the flow's search)
     - 14
     - 0
   * - Setup slack, SS
     - +61.1 ps
     - +61.2 ps
   * - Hold slack, FF
     - +12.2 ps
     - +12.2 ps
   * - Wire length, vias
     - 188,638 um, 301,814
     - 188,595 um, 301,984
   * - Router violations
     - 0
     - 0

After the change, the DRC check passed (814 s), and slack, electrical,
routing and LVS passed with their figures as above. A second DRC run with
``--seed 2`` drew another 36 windows and passed as well (707 s, 14,755 markers
in the stock rules).

Not checked
-----------

The deck covered 36 of the die's 81 windows of 10 um in each DRC run. This is
the sign-off command's own sampling for a die of more than 36 windows (36 of
them or a fifth, whichever is more), not a setting of ours. The two draws
share about 16 windows (judged from their extents), so some 25 of the 81
windows have not been checked for any rule on the new layout. The flow's
search covers the whole die, but only for crossed pin stubs, and it takes
every stub one M1 width across as holding a contact, since the LEFs do not say
where the contacts are. The search needs the router's patches, whose offsets
openroad's own Tcl binding does not return, so under it the search stops with
an error. No whole sign-off run has been made on the new layout, and
placement, grid, power, IR, clocks and the other checks were not run on it.
