Run 013: RAM pins between M5 tracks; detailed route passed the RAMs, then was killed
=====================================================================================

Run 013 is the flow of commits 1710b7a and 08c1c44 from the macro placement on, 8 threads, on
the synthesis and floorplan of run 012. It moved every RAM so that its pins sit centred between
two M5 tracks, gave the gated LMS counters a delay that centres them on their offset, and named
only the counter banks as the schedule's LMS group. Detailed routing finished its first
iteration with no ``DRT-0255``, and the kernel stopped it in the second, out of memory, when a
second routing trial was started beside it.

Why the router found no path
----------------------------

Pin access on run 012's global-route database (``pin_access`` alone) gave every RAM pin a via
access and none a planar one::

    #macroGenAp            = 13581
    #macroValidPlanarAp    = 0
    #macroValidViaAp       = 1444

The RAMs' M4 obstruction covers the whole macro, pins included, so each pin is left by a via to
M5 on the pin itself. The pins are 36 nm (table RAMs) or 24 nm (snapshot RAMs) long, and M5
tracks lie at x = 12 + 48k nm. Every placement seen so far sorts by whether an M5 track falls
inside the pin:

.. list-table::
   :header-rows: 1

   * - RAM, run
     - pin x span (nm)
     - M5 track inside
     - detailed route
   * - ping, runs 010 and 011
     - 27172 to 27196
     - 27180
     - DRT-0255
   * - ping, 42 nm shift (run 011 database)
     - 27210 to 27234
     - 27228
     - DRT-0255
   * - ping, 0.75 um west (run 011 database)
     - 26418 to 26442
     - none
     - routed
   * - ping, 2 um east (run 011 database)
     - 29168 to 29192
     - none
     - routed
   * - ping, run 012
     - 27010 to 27034
     - none
     - routed
   * - pong, run 012
     - 44496 to 44520
     - 44508
     - DRT-0255
   * - mirrored tables, run 012
     - 102236 to 102272
     - 102252
     - DRT-0255
   * - upright tables, run 012
     - 114156 to 114192
     - none (one on the edge)
     - routed

The rule of runs 011 and 012 (pin edge in a given half of a global-route cell) did not sort these
cases. ``macro_place.tcl`` now moves each RAM by less than half a pitch so that its pins sit
centred between two M5 tracks: the mirrored tables by +22 nm, the upright tables by +6 nm, the
ping RAM by +20 nm and the pong RAM by -24 nm.

The rule was tried first on run 012's global-route database, with the pong RAM and the eight
mirrored tables moved so and detailed routing run for its first iteration (8 threads). The
iteration finished with no ``DRT-0255``, where run 012 had stopped with 20::

    MOVED g_lane\[0\].u_lane_a.u_table_frame.u_macro MY to 87664..102294
    MOVED u_snapshot.u_buffer_pong.u_macro R0 to 44472..61192
        Completing 100% with 29794 violations.
    [INFO DRT-0199]   Number of violations = 38350.

Clock tree
----------

The gated counters were measured with each drive strength of the gate, and with a buffer ahead
of its clock pin or none, and the closest pair was kept::

    [INFO FLW-0931] Mean arrival of 6166 unscheduled core_clk flops: 306.9 ps.
    [INFO FLW-0939] lms_counters, u_lms.g_conv\[0\].u_gate_counters.u_cell: ICGx2 behind BUFx6f_ASAP7_75t_R, centre +0.1 ps from the target.
    [INFO FLW-0939] lms_counters, u_lms.g_conv\[1\].u_gate_counters.u_cell: ICGx1 behind none, centre -0.5 ps from the target.

The LMS group of run 012 named every estimator register (2,553). Its failing members, the sign
decisions and coefficient registers on the ordinary tree, are not counting loops, so the group
now names the five counter banks behind the counters' gates (1,280 registers), and the others
count among the unscheduled flops. ``scripts/check_clock_tree.tcl`` on the clock-tree database
(placement parasitics, SS):

.. list-table::
   :header-rows: 1

   * - measure
     - run 012
     - run 013
     - limit
   * - insertion delay, latest sink
     - 335.0 ps
     - 333.7 ps
     - 350 ps
   * - skew, unscheduled flops
     - 36.8 ps
     - 43.4 ps
     - 80 ps
   * - table RAMs, worst member from -60 ps
     - -16.3 ps
     - -16.4 ps
     - 20 ps
   * - gain ratio, worst member
     - +5.7 ps
     - +15.8 ps
     - 20 ps
   * - LMS group, worst member
     - -22.7 ps (2,553 registers)
     - -20.0 ps (1,280 registers), just over the limit
     - 20 ps
   * - pending updates, worst member
     - -15.9 ps
     - -13.4 ps
     - 20 ps

The gate step centred the counters on the tree step's own reference. Repair and legalisation
after it moved the reference by about 4 ps, which leaves the counters' early end on the limit.
The spread within one gate's registers is 29.6 ps, so centring alone leaves little margin.

Setup was met after the tree (+0.172 ps, 1,242 hold buffers) and after global route (+0.018 ps,
135 more hold buffers, no overflow, 512,580 um, no antenna violation), by the flow's own estimate.

Detailed route
--------------

The first iteration of detailed routing finished in 33 minutes with no ``DRT-0255``, where run
012 had stopped with 20. The second iteration was at 60% when the process was killed::

    [INFO DRT-0199]   Number of violations = 39736.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 60% with 29475 violations.
    Command terminated by signal 9
    Out of memory: Killed process 543 (openroad.bin) total-vm:26281332kB, anon-rss:25685256kB

The kernel killed it because a second detailed-route trial (below, 22 GB) had been started beside
it (26 GB) on a machine of 47 GB. That trial was started on a misreading: ORFS writes a stage's
log to ``5_2_route.tmp.log`` while it runs, and ``5_2_route.log`` still held run 012's failures,
which were taken for run 013's. From now on a detailed route runs alone on this machine.

Global routing kept off the pin edges
-------------------------------------

The trial tested ``flow/scripts/ram_pin_access.tcl``, sourced before global routing. It takes all
M2 to M4 capacity from a 1.2 um strip on each side of every RAM's pin edge, inside the RAM and its
pin-edge keep-out, where no cell stands, so that the guides leave the pins upwards as their via
access does. Run 013's global-route database was routed globally again with it (8 threads), and
the pong pin's guide then left on M5 and M6 instead of stacking M4 to M2 in a cell that the RAM
covers but for 12 nm::

    GUIDE rd_out[28] M6 37050 33060 45030 33630
    GUIDE rd_out[28] M5 44460 33060 45030 33630
    GUIDE rd_out[28] M4 44460 33060 45030 33630

The mirrored tables' pins still went down to M3 and M2 in their own cell, whose capacity the
adjustment does not take. The first detailed-route iteration finished with no ``DRT-0255``::

        Completing 100% with 30537 violations.
    [INFO DRT-0199]   Number of violations = 39237.

So the track rule alone cured the failure (run 013), and the strip does not hinder it. Run 014
takes the flow on from global routing with both.
