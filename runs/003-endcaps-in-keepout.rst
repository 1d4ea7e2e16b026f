Endcaps inside the pin-edge keep-out
====================================

The first detailed placement of the development netlist stopped in the legality
check::

    [WARNING DPL-0004] Placed in rows check failed (1064).
     PHY_EDGE_ROW_100_2_Left_1635
     PHY_EDGE_ROW_100_2_Right_2583
    [ERROR DPL-0033] detailed placement checks failed.

Cause
-----

The tapcell step cuts rows at one halo for every macro (0.54 um). Our keep-out
is wider on each macro's pin edge (1.62 um for the tables, 6.48 um for the
snapshot RAMs) and is a hard placement blockage. The rows ran on under the
blockages, so their endcaps and taps lay inside them. In row 100 the snapshot
channel row ran from 27.756 to 43.956 um while the two blockages covered 9.936
to 33.676 and 38.016 to 61.756 um.

A first guess was the instance halo. odb keeps a halo as a normalized box, so
a left side wider than the right cannot be stored, and the R0 tables read back
with their wide side on the wrong edge. The halo now holds only the narrow side
value, but that change alone did not remove the failure.

Fix
---

``flow/scripts/macro_place.tcl`` cuts every row back to the edges of each
keep-out as it places the macro, so the tapcell step puts the endcaps outside
it. Row 100 is now 3.456 to 9.936, 33.696 to 38.016 and 61.776 to 182.304 um.
