Run 014: detailed route clean but for the RAM pins
==================================================

Run 014 is the flow of commit 70cd78b from global routing on, 8 threads, on run 013's clock-tree
database (the same scripts from the tree back). It added ``ram_pin_access.tcl``, which keeps
global routing off M2 to M4 in a strip along every RAM pin edge. Detailed routing ran six
iterations and was stopped by hand, because its violations, all at the RAM pins, fell by 2% an
iteration.

Global route
------------

Setup +0.207 ps and hold met after repair at global route (the flow's own estimate, SS and FF), 139
hold buffers added, no overflow, 515,743 um, no antenna violation. ``check_cells.py`` on the
global-route database::

    PASS slvt_share: 12403 of 79219 cells, 15.7% (limit 25%)
    PASS hold_buffers: 1381 buffers, 100.7 of 10638.1 um2, 0.95% (limit 10%)

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - time
   * - 0
     - 39,027
     - 28 min
   * - 1
     - 18,564
     - 35 min
   * - 2
     - 17,933
     - 19 min
   * - 3
     - 15,308
     - 12 min
   * - 4
     - 14,900
     - 7 min
   * - 5
     - 14,604
     - 7 min

After iteration 5 the violations were these::

    Viol/Layer          M2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      4      0   1454      0    452      0      1
    Metal Spacing        1      6      0    565      0    502      0      9      0
    Rect Only            0      0      0    424      0      0      0      0      0
    Short                0      0      0    622    331   1489     80     99      0
    eolKeepOut           3      0      0   2062      0   6189      0    246      0

In the report of iteration 5, 14,597 of the 14,604 lie within 1.5 um of a RAM pin edge. The rest
of the block routes clean.

Cause
-----

Every RAM pin is an M4 stub 24 nm tall, and the pins stand at a 48 nm pitch, one on each M4 track
pitch. Their centres lay 6 to 24 nm off the M4 tracks, depending on each RAM's row, and the router
warned for each::

    [WARNING DRT-0419] No routing tracks pass through the center of Term u_snapshot.u_buffer_pong.u_macro/rd_out[9]

Pin access then found no planar access on any RAM pin (0 of 13,581 access points generated, 1,444
valid vias to M5, on run 012's database). A column of V4 vias at 48 nm pitch cannot meet the V4
cut spacing or the M5 end-of-line rules, which is what the router kept failing on.

``macro_place.tcl`` now moves each RAM by less than half a pitch up or down so that its pin
centres lie on M4 tracks, as well as sideways as before. Pin access alone on run 014's placement,
with the RAMs moved so, gave::

    #macroGenAp            = 664
    #macroValidPlanarAp    = 664
    #macroValidViaAp       = 0

The strip of ``ram_pin_access.tcl`` would bar the planar exits from the pins, so it was removed.
The track rule of run 013 made the vias reachable at all (no ``DRT-0255``), and planar access
should make them unnecessary. Neither a route of the new placement nor a GDS exists yet.

Not run
-------

Fill, GDS, the final report, ``signoff`` on a routed layout, the own checks on a final database
and the hand-off views.
