Run 011: clock spines and input buffer; detailed route stopped again at the ping RAM
=====================================================================================

Run 011 repeated run 010 from the floorplan with the fixes listed there: the ping RAM moved 4 nm
so that an M5 track lands its via on the pin, ``core_clk`` entering through a BUFx12f at its pin,
and one clock spine for each RAM group (8 threads).

Clock tree
----------

The spines brought every RAM within 14 ps of its intended arrival, with placement parasitics at SS::

    [INFO FLW-0931] Mean arrival of 4893 unscheduled core_clk flops: 308.1 ps.
    [INFO FLW-0937] Pass 2, table_rams: BUFx4f_ASAP7_75t_L on delaybuf_8_core_clk, mean arrival 244.9 ps, target 248.1 ps.
    [INFO FLW-0936] g_lane\[0\].u_lane_b.u_table_other.u_macro: target 248.1 ps, arrival 235.0 ps.
    [INFO FLW-0936] u_snapshot.u_buffer_ping.u_macro: target 308.1 ps, arrival 313.8 ps.

``scripts/check_clock_tree.tcl`` read the same database (placement parasitics):

.. list-table::
   :header-rows: 1

   * - measure
     - run 010
     - run 011
     - limit
   * - insertion delay, latest sink
     - 356.4 ps
     - 334.3 ps
     - 350 ps
   * - skew, unscheduled flops
     - 72.9 ps
     - 44.2 ps
     - 80 ps
   * - table RAMs, worst member from -60 ps
     - +49.6 ps
     - -18.4 ps
     - 20 ps
   * - LMS group, worst member from 0
     - -24.6 ps
     - -23.3 ps
     - 20 ps

The schedule names every estimator register (``u_lms.*``, 2,553 flops) as the LMS group, and 107
of them arrive more than 20 ps before the unscheduled mean. The group's mean is at -2.3 ps.

Setup was met after the tree (+0.1 ps, 1,260 hold buffers) and after global route (+0.007 ps,
86 more hold buffers, no overflow, no antenna violation).

Detailed route
--------------

The 4 nm move did not help. Detailed routing stopped on the same twelve routing boxes, every one on
a pin of the ping RAM. Four copies of the global-route database were then routed for one
iteration, 4 threads each, with one change each:

.. list-table::
   :header-rows: 1

   * - change to the ping RAM
     - pin edge (um)
     - offset in its 570 nm route cell
     - ``DRT-0255``
   * - none (run 011)
     - 27.192
     - 402 nm
     - 12
   * - M7 band over it removed
     - 27.192
     - 402 nm
     - 11
   * - instance halos removed
     - 27.192
     - 402 nm
     - 11
   * - turned R180
     - 27.192
     - 402 nm
     - 11
   * - 42 nm east (M4 grid phase of the pong RAM)
     - 27.234
     - 444 nm
     - 11
   * - 0.75 um west
     - 26.442
     - 222 nm
     - 0
   * - 2 um east
     - 29.192
     - 122 nm
     - 0

The mirrored table RAMs, which route, have their pin edges 242 nm into a cell. We did not find the
router's reason. The rule taken from these runs is that a mirrored macro's pin edge must lie in the
west half of a global-route cell: ``macro_place.tcl`` moves such a macro west by whole sites until
it does, which moves the ping RAM 162 nm (244 nm into its cell) and leaves the tables where they
were. The 4 nm move of run 011 was taken out again.

Not checked: detailed-route timing, DRC and every sign-off check.

Run 012 routed the moved ping RAM but stopped on pins of the pong RAM and of the mirrored table
RAMs, so the rule above is not the cure.
