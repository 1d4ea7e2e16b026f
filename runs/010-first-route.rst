Run 010: chains, first scheduled tree and global route; detailed route stopped at the ping RAM
==============================================================================================

Run 010 took the RTL of run 008 (same netlist, same floorplan) through the new scan stitching,
a first version of the scheduled clock tree, global route and detailed route, on 8 threads. The
global-placement database of run 008 was stitched by ``flow/scripts/scan_stitch.tcl`` exactly as
the flow's post-placement hook does it, and the flow went on from there.

Chains and tree
---------------

The stitcher built 16 chains (13 on ``core_clk`` of 578 to 581 flops, 368 on each converter
clock, 90 on ``cfg_clk``), 8,360 scan flops in all, and ``check_floorplan.py`` traced every one of
them in the placed database.

The tree used BUFx12f on M5. The RAMs were hung on the register tree one buffer each, by a search
over the tree's taps. Arrivals at SS (placement parasitics, 5% derate) were::

    [INFO FLW-0931] Mean arrival of 4893 unscheduled core_clk flops: 317.2 ps.
    [INFO FLW-0936] g_lane\[0\].u_lane_a.u_table_frame.u_macro: target 257.2 ps, arrival 242.8 ps.
    [INFO FLW-0936] g_lane\[3\].u_lane_b.u_table_other.u_macro: target 257.2 ps, arrival 309.4 ps.
    [INFO FLW-0936] u_snapshot.u_buffer_ping.u_macro: target 317.2 ps, arrival 336.7 ps.

The core_clk flops arrived between 283 and 356 ps. 83 ps of that was the pin itself, because the
driving cell saw the wire from the north pin to the root buffer in the die centre (20.6 fF, 167 ps
slew). Three of the sixteen table RAMs came within 20 ps of their offset. Moving one RAM's buffer changed the
arrival of the trunk tap it shared with others by up to 25 ps, so the search did not settle.

Timing after the tree and after global route was met with placement and global-route
parasitics, and global route had no overflow:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold buffers added
     - note
   * - after the tree, repaired
     - +0.1
     - 1,411
     - 251 setup endpoints repaired
   * - global route, repaired
     - +0.1
     - 94
     - 0 overflow, 513,518 um, 0 antenna violations

Detailed route
--------------

Detailed routing stopped after 18 minutes (20 GB) with twelve ``DRT-0255`` errors, every one on a
pin of the mirrored snapshot RAM::

    [ERROR DRT-0255] Maze Route cannot find path of net net39 in worker of routeBox ( 23940 95760 ) ( 27930 99750 ).
    Failed to find a path between pin u_snapshot.u_buffer_ping.u_macro/addr_in[0] and source aps:
    ( 569 365 4 ) (Idx) / ( 27324 103740 ) (coords)

The RAM's pins are 24 nm wide M4 stubs on its pin edge, reached by a via up to an M5 track. M5
tracks lie at 12 + 48k nm. The mirrored RAM's pins spanned x = 27,172 to 27,196 nm, so the nearest
track (27,180) put the via's 24 nm landing 4 nm into the RAM, onto its M4 obstruction, while the
unmirrored RAM had a track whose via stays on the pin. We took that for the cause. Run 011 showed
that it was not.

Fixes for run 011
-----------------

- ``macro_place.tcl`` moves each RAM by the few nanometres that put an M5 track where the via stays
  on the pin or outside the RAM. Only the ping RAM moves (4 nm west). This did not help (run 011).
- ``core_clk`` enters through a BUFx12f placed at its pin.
- Each RAM group gets a spine: one root buffer at its centre, one BUFx4f by each RAM, and a single
  tap on the register tree chosen with the root's size. A debugging run of this tree on run 010's
  placement gave table arrivals of -11.7 to +3.6 ps and snapshot arrivals of +5.9 ps from their
  offsets, and core_clk flops from 286 to 331 ps.

Not checked: detailed-route timing, DRC, antennas after routing, and every sign-off check.
