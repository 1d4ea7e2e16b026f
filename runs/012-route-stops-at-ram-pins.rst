Run 012: full flow from the floorplan; detailed route stopped at RAM pins again
================================================================================

Run 012 is the flow of commit c449cd6 from the floorplan on, 8 threads: the ping RAM 162 nm west
so that its pin edge lies in the west half of a global-route cell, the scheduled clock tree with
its spines, repair after the tree and after global route, and detailed route. It is the newest
database of the block. It did not reach GDS.

Figures before detailed route
-----------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (flow's own)
     - hold buffers added
     - note
   * - clock tree, repaired
     - +0.669 ps
     - 1,169
     - 7 setup endpoints before repair
   * - global route, repaired
     - +0.051 ps
     - 69
     - 198 setup endpoints before repair, 0 overflow, 516,245 um, 0 antenna violations

The spines put the table RAMs between -10.8 and +4.0 ps and the snapshot RAMs at +9.5 ps of their
offsets, with placement parasitics::

    [INFO FLW-0931] Mean arrival of 4893 unscheduled core_clk flops: 309.1 ps.
    [INFO FLW-0936] g_lane\[0\].u_lane_b.u_table_frame.u_macro: target 249.1 ps, arrival 238.3 ps.
    [INFO FLW-0936] u_snapshot.u_buffer_ping.u_macro: target 309.1 ps, arrival 318.6 ps.

The own checks on the global-route database (``build/run012``) gave:

- ``check_floorplan.py``: every check passed, 16 chains of 90 to 581 flops holding all 8,360
  scan flops, utilization 51.97% at floorplan, M7 bands 33.4% of the tracks.
- ``check_cells.py``: SLVT 12,378 of 79,142 cells (15.6%), hold buffers 1,238 with 90.3 of
  10,635.1 um2 (0.85%).

Detailed route
--------------

Detailed routing stopped after 28 minutes (26 GB) with 20 ``DRT-0255`` errors. The ping RAM routed
this time, but pins of the pong RAM (R0) and one read-data pin of each of the eight mirrored table
RAMs did not::

    Failed to find a path between pin g_lane\[2\].u_lane_a.u_table_frame.u_macro/rd_out[14] and source aps:
    ( 669 624 3 ) (Idx) / ( 103740 89820 ) (coords)
    [ERROR DRT-0255] Maze Route cannot find path of net g_lane\[2\].u_lane_a.g_step\[0\].entry\[14\] in worker of routeBox ( 99750 87780 ) ( 103740 91770 ).

A second routing of the same database (6 threads) stopped on the same 11 pong pins, so the
failure is repeatable for a given database. In runs 010 and 011 the router had stopped before it
reached the table column, so the table pins
were never tried there. The fault is therefore not tied to the mirrored orientation or to the pin
edge's place in a route cell, and the rule that moved the ping RAM is not its cure. In every
failure the router's source point lies on M4 at the edge of the routing box, and the pin is an M4
stub on a macro whose M1 to M4 are covered by its obstruction.

Sign-off on the global-route database
-------------------------------------

``signoff run`` was pointed at the global-route database (a copy of the configuration with
``files.odb`` changed, 6 jobs) so that every check ran once, knowing that the checks that need
routing would fail::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  placement    4 of 4 items passed, 52 s
    PASS  design       14 of 14 items passed, 77 s
    FAIL  grid         6 of 7 items passed, 87 s
    PASS  size         2 of 2 items passed, 87 s
    FAIL  structure    5 of 6 items passed, 98 s
    PASS  macros       11 of 11 items passed, 102 s
    PASS  crossings    11 of 11 items passed, 246 s
    PASS  bench        17 of 17 items passed, 267 s
    PASS  coverage     3 of 3 items passed, 288 s
    FAIL  routing      3 of 5 items passed, 298 s
    PASS  equiv        6 of 6 items passed, 300 s
    FAIL  gatesim      0 of 22 items passed, 985 s
    PASS  mutants      2 of 2 items passed, 1302 s
    PASS  rtl          6 of 6 items passed, 2386 s
    PASS  goals        5 of 5 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL grt (not signed off): 12 passed; failed: gatesim, structure, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, record; not applicable: frozen, antenna, rebuilt, levels, faults

Parasitics, slack, clocks, electrical, sdc, constrained, exceptions and corners stopped with
"extraction found no routed net", drc and lvs for want of a GDS, and power and ir for want of
routing, and record because no run of the configuration has been recorded in ``runs/signoff.csv``.
Three failures were not about routing:

- grid: 180 supply pins of buffers that repair added at global route were on no net. The flow now
  runs ``global_connect`` after global route.
- structure: ``cfg_wdata[31:28]`` are unread, because no register has those bits. They are listed
  under ``[[allow]]``, and the interface notes now say that writes to bits outside a register's
  fields are ignored.
- gatesim: every run failed at 4.5 ns with ``cfg_ack with no request open``. The netlist's flops
  start at random, and the bench judged ``cfg_ack`` before the first reset could act, which the
  interface allows to take 3 ``cfg_clk`` cycles. With the bench judging from the fourth edge,
  ``--only bench,gatesim`` passed 22 of 22 on the same netlist.

The scan shift simulation (``tests/scan_shift``) on the global-route netlist shifted all 16
chains, and failed on the cut link and on the bad chain list, as it must.

Next
----

- Dump one failing routing box (``detailed_route_debug -dr -dump_dr -box``) and route it alone
  (``detailed_route_run_worker``) with the maze printed, to see what blocks the M4 stub.
- Steer global routing off M4 over the pin-edge keep-outs (a region adjustment), so that the
  escapes leave on M5 from the pin.
- If the router cannot be steered, give the RAM pins a wider keep-out on the pin edge and check
  whether the failures follow the keep-out's width.

Not reached: detailed-route timing, GDS, DRC, LVS, IR drop, equivalence, gate-level simulation and
the scan shift on the final netlist.
