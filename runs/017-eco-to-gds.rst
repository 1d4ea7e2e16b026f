Run 017: the ECO ahead of detailed routing, to GDS, and a new power grid
=========================================================================

Run 017 routed run 015's global-route database again, with the ECO step of commit 0668820 as the
hook ahead of detailed routing, and took it to GDS. The ECO puts six BUFx2_ASAP7_75t_R behind the
input buffer of each reset port and raises the ``scan_mode`` inverter to INVx4::

    [INFO FLW-0951] core_rst_n: 6 delay stages ahead of 3 loads.
    [INFO FLW-0951] adc_a_rst_n: 6 delay stages ahead of 3 loads.
    [INFO FLW-0951] adc_b_rst_n: 6 delay stages ahead of 3 loads.
    [INFO FLW-0951] cfg_rst_n: 6 delay stages ahead of 3 loads.
    [INFO FLW-0952] _148006_ on scan_mode: INVx1_ASAP7_75t_SL to INVx4_ASAP7_75t_R.

Detailed routing on 12 threads went 23,634, 2,477, 1,685, 46, 4, 1, 1 and 0 violations in 77
minutes (61 in run 015, which had the machine to itself). Standard-cell area is 10,639 um2,
against 10,637 in run 015.

Timing
------

``signoff run --only slack,electrical`` on the final database, both modes at SS, TT and FF:

.. list-table::
   :header-rows: 1

   * - item
     - run 015
     - run 017
   * - setup, func, SS
     - +11.4 ps
     - +13.8 ps
   * - hold, func, FF
     - +3.8 ps
     - +3.1 ps
   * - removal, shift, SS
     - -56.6 ps
     - +74.4 ps
   * - removal, shift, FF
     - -38.5 ps
     - +26.8 ps
   * - hold, shift, SS
     - -31.9 ps
     - +7.5 ps
   * - slew, worst pin at SS
     - 0.445 ns (``scan_mode`` loads)
     - 0.295 ns (limit 0.32)

Both checks pass in every mode and corner, and failed only on their pending rows, which are
removed. The clock-tree check on the routed SPEF reads an insertion delay of 310.2 ps, skew of
40.7 ps, and the LMS counters 24.0 ps early against 20 ps allowed, as in run 015 (the tree is
the same).

Power grid
----------

Run 015's drop of 7.73% came from the grid, not from a single weak spot. Each bump was one
source on a 1.6 um strap of 0.25 ohm/um, and the tables draw about 110 mA in the middle of the die,
because the drop analysis adds the specification's 1.5 mW to each table's Liberty power of
3.2 mW. The analysis feeds a RAM's current into its M4 supply pins on the macro's centre line,
and run 015's M5 straps left that line up to 4 um from a via on 0.096 um pins.

A grid trial (``make -f flow/Makefile pdn-trial``) rebuilds the grid on a routed database and
solves one rail with the last sign-off run's instance power. On run 015's database it gave
exactly the sign-off figure, so the changes below were judged with it, each taken from the
previous row's drop map:

.. list-table:: Worst drop on ``VDD``, grid trials on run 015's database
   :header-rows: 1

   * - grid
     - worst
     - average
     - where
   * - run 015
     - 54.1 mV
     - 17.8 mV
     - top tables, 45 mV in the logic around them
   * - M8 and M9 at 5.4 um instead of 21.6 um
     - 31.5 mV
     - 9.9 mV
     - every table 10 mV above the logic beside it
   * - M5 and M6 over the tables at 1.344 and 2.7 um
     - 27.9 mV
     - 9.4 mV
     - tables
   * - M5 pair on each table's centre line, wider M6 in the core
     - 23.0 mV
     - 9.0 mV
     - tables, 15 mV drop along M5 from one M6 crossing
   * - M6 at 1.35 um and an M7 pair over each table
     - 22.1 mV
     - 8.7 mV
     - top tables, 17 mV in the logic
   * - core M5 0.312 um, core M7 at 5.4 um (committed grid)
     - 19.9 mV
     - 7.0 mV
     - top tables
   * - committed grid, bump pads as nine sources
     - 12.1 mV (1.73%)
     - 1.9 mV
     - tables of lane B

``VSS`` reads 16.7 mV with one source a bump and 10.8 mV (1.54%) with the pads. A trial that
widened the M5 straps over the tables without the M6 straps between them read worse (27.8 mV),
most likely because a table with one M6 crossing near its edge then draws its whole current along
M5.

The grid of run 017 itself is run 015's, so sign-off's drop figure stays at 7.73% until a run
with the new grid is routed.

Not run
-------

The full ``signoff`` run, the own checks other than the clock tree, and the hand-off views were
not run on this database, because the grid changed after it. ``make signoff`` from a clean
checkout of commit 1c6bb39 covers them.
