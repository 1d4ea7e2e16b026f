Run 016: ECO on the routed database stops in pin access
========================================================

Run 016 tried to fix run 015's two timing misses by an ECO on the routed database, as the hook
ahead of the fillers (commits d873247 and 912f8e0), on run 015's ``5_2_route.odb``. The ECO:

- puts six BUFx2_ASAP7_75t_R behind the input buffer of each reset port, for the shift-mode
  removal and hold misses into the reset synchronizers (-56.6 ps at SS, -38.5 ps at FF);
- raises the ``scan_mode`` inverter ``_148006_`` from INVx1 to INVx4, for the 0.445 ns slew on
  its nine loads;
- legalizes the new cells, routes them by an incremental global route, and runs the detailed
  router again.

Both tries stopped in the detailed router's first iteration::

    [INFO FLW-0951] core_rst_n: 6 delay stages ahead of 3 loads.
    [INFO FLW-0952] _148006_ on scan_mode: INVx1_ASAP7_75t_SL to INVx4_ASAP7_75t_R.
    ...
        Completing 60% with 40 violations.
    [ERROR DRT-1231] Pin u_deriv_a.acc_sum\[1\]\[63\]$_DFF_P_/SE does not have access point

.. list-table::
   :header-rows: 1

   * - try
     - placement of the ECO cells
     - threads
     - result
   * - 1
     - ``detailed_placement`` over the whole block (19.9 um moved in all)
     - 4
     - DRT-1231 after 49 min
   * - 2
     - every other cell held FIRM (16.4 um moved, ECO cells only)
     - 12
     - DRT-1231 after 17 min

The flop ``u_deriv_a.acc_sum[1][63]`` sits at (154.4, 122.3) um, and the nearest ECO cell is
more than 40 um away, so neither try moved it or its neighbours. Its SE pin routed clean in run
015, where pin access ran on an unrouted database. Pin access on the routed database found no
access point for it, and the cause inside the router was not found.

The ECO now runs at the start of the detailed-route stage instead, on the globally routed
database, so that the router's pin access sees no routed wires. On run 015's global-route
database the ECO step itself ran clean (the same six chains and the same inverter, 16.4 um moved,
incremental global route without error). Detailed routing of that database on 12 threads gave
23,634 violations after iteration 0 and 2,477 after iteration 1, against 23,596 and 2,511 in run
015, and was then stopped so that the session could land. No GDS or sign-off run comes from it,
and run 015's database, built without the ECO, stays the block's best.

Not run: fill, GDS and ``signoff`` on an ECO database.
