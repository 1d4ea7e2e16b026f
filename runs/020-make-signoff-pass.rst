Run 020: make signoff passes from a clean checkout
==================================================

Run 020 is ``make signoff`` on a fresh clone of commit 4c536ee, on a newly installed machine
with an empty build folder and ``signoff`` 1.6d. Its flow is that of run 019 (commit 1c6bb39),
so the run shows whether the block rebuilds to the same result and passes sign-off without any
manual step.

.. list-table:: Flow steps (8 threads, detailed routing 12)
   :header-rows: 1

   * - step
     - time
     - run 019
   * - synthesis
     - 7:11
     - 7:50
   * - floorplan and grid
     - 1:46
     - 2:35
   * - placement
     - 18:25
     - 26:34
   * - clock tree
     - 15:56
     - 17:31
   * - global route
     - 13:05
     - 12:05
   * - detailed route
     - 1:25:13
     - 1:50:03
   * - fill, report, GDS
     - 7:52
     - 8:15

The tree step chose the same gate buffers as in run 019 (BUFx6f ahead of converter A's counter
gate, BUFx4f ahead of B's, centred at +1.4 and -0.7 ps), and detailed routing went through the
same violation counts (27,454, 4,237, ... 0). The machine is faster, so the flow took 2 hours
30 minutes, against 3 hours 9 minutes. The whole target, with sign-off, own checks and hand-off
views, took 3 hours 39 minutes.

Sign-off
--------

The full run (``-j 8 --record``, 41 minutes) read::

    PASS  slack        45 of 45 items passed, 541 s
    PASS  ir           2 of 2 items passed, 1391 s
    PASS  drc          3 of 3 items passed, 1675 s
    PASS  rtl          6 of 6 items passed, 2356 s
    SIGNOFF PASS sogamoso_dfe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check is not applicable in a clone with no locked copy beside it. In the project's
checkout, ``signoff run --only lock`` passed (2 of 2 items). Every one of the 16 figures written
to runs/signoff.csv equals run 019's, so the file is unchanged.

.. list-table:: Sign-off figures, run 020
   :header-rows: 1

   * - figure
     - value
     - where
   * - setup, func, SS
     - +7.3 ps
     - ``u_lms.g_conv[1].hit_any[0]`` to ``u_lms.g_conv[1].skw[0][15]``
   * - hold, worst of both modes and corners
     - +2.4 ps (FF)
     - snapshot capture register to the ping RAM's write data
   * - static drop, VDD and VSS (estimate)
     - 1.733%, 1.547%
     - table RAMs ``g_lane[0].u_lane_a.u_table_other`` and ``g_lane[1].u_lane_b.u_table_frame``
   * - power (estimate, typical-only RAM views)
     - 126.1 mW
     -
   * - standard-cell area
     - 10,650 um2
     -

Own checks
----------

Every own check passed with the same figures as run 019, and each bad case failed as it must:

- ``check-final``: utilization 51.97%, die 216.432 x 135.270 um, M7 bands 33.4% of the tracks,
  16 chains with all 8,360 scan flops, SLVT 15.7% of 79,304 cells, hold buffers 0.93%.
- ``clock-tree``: insertion delay 312.7 ps (mean 292.0 ps), skew 41.8 ps. Tables -48.7 ps mean
  against -60 (worst +17.9 ps), snapshot RAMs +0.7, gain ratio +11.7, LMS counters +17.4,
  pending updates -12.4 ps worst.
- ``reset-x`` and ``scan-shift`` (16 of 16 chains shift, 1,194 cycles).

``make handoff`` wrote the GDS, LEF, slow and fast Liberty views (one session each), the netlist,
SPEF, both SDCs and the schedule with its measured arrivals.

Not checked
-----------

The layout picture was not drawn again. The database reproduced run 019's step by step, so
runs/019-final.png stands for it. The schedule margins are unchanged: 2.1 ps on the tables and
2.6 ps on the LMS counters.
