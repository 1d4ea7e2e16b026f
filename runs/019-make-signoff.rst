Run 019: make signoff from a clean checkout
============================================

Run 019 is ``make signoff`` on a fresh clone of commit 1c6bb39, with an empty build folder: the
whole flow from synthesis to GDS, with the new power grid and the ECO ahead of detailed routing,
then a full ``signoff`` run (``-j 8 --record``), the own checks and the hand-off views.

.. list-table:: Flow steps (8 threads, detailed routing 12)
   :header-rows: 1

   * - step
     - time
     - note
   * - synthesis
     - 7:50
     - 81,528 cells, as before
   * - floorplan and grid
     - 2:35
     - grid one connected net per rail
   * - placement
     - 26:34
     - global placement 20:10
   * - clock tree
     - 17:31
     - LMS gates ICGx2 behind BUFx6f (A) and BUFx4f (B), centred within 1.4 ps
   * - global route
     - 12:05
     - no overflow; M5 5.7%, M6 6.8%, M7 1.2% used
   * - detailed route
     - 1:50:03
     - 27,454, 4,237, 3,640, 180, 30, 10 ... 0 violations, 30.2 GB peak
   * - fill, report, GDS
     - 8:15
     -

Detailed routing took 33 minutes longer than in run 017 and left 4,237 violations after
iteration 1 against 2,477, most of them M3 shorts and M2 end-of-line keep-outs. The wider M5
straps put wider via stacks down to M2 every 5.4 um, and the router needed more passes around
them.

Sign-off
--------

The sign-off run in the clean checkout read::

    FAIL  ir           2 of 3 items passed, 1485 s
            fail pending/*: nothing fails under the pending row sogamoso_dfe:ir: remove the row
    SIGNOFF FAIL sogamoso_dfe (not signed off): 26 passed; failed: ir; not applicable: lock,
    frozen, antenna, rebuilt, levels, faults, record

Static drop is 1.73% (12.1 mV) on ``VDD`` and 1.55% on ``VSS``, as the grid trial had given
(1.73% and 1.54%), so ``ir`` failed only on its pending row, written before the grid had been
routed. The lock check is not applicable in a clone that has no copy of the locked limits beside
it.

With ``signoff/pending`` emptied (the ``ir`` row, and the rows of the LMS counters and of
``make signoff``, which this run cleared), a second full run on the same netlist, database and
GDS, in the project's working checkout (``-j 8 --record``, 40 minutes), read::

    PASS  ir           2 of 2 items passed, 1232 s
    PASS  drc          3 of 3 items passed, 1292 s
    PASS  mutants      2 of 2 items passed, 1486 s
    PASS  rtl          6 of 6 items passed, 1932 s
    SIGNOFF PASS sogamoso_dfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are those of the first run and are in runs/signoff.csv.

.. list-table:: Sign-off figures, runs 015 and 019
   :header-rows: 1

   * - figure
     - run 015
     - run 019
   * - setup, func, SS
     - +11.4 ps
     - +7.3 ps
   * - hold, worst of both modes and corners
     - -31.9 ps (shift, SS)
     - +2.4 ps (FF)
   * - removal, shift, SS and FF
     - -56.6 ps, -38.5 ps
     - +80.4 ps, +30.5 ps
   * - worst slew at SS
     - 0.445 ns
     - within 0.32 ns
   * - static drop, VDD and VSS
     - 7.73%, 6.04%
     - 1.73%, 1.55%
   * - power (estimate, typical-only RAM views)
     - 125.8 mW
     - 126.1 mW
   * - standard-cell area
     - 10,637 um2
     - 10,650 um2
   * - DRC, router violations
     - 0, 0
     - 0, 0

The setup path at SS is ``u_lms.g_conv[1].hit_any[0]`` to ``u_lms.g_conv[1].skw[0][15]``, and the
hold path at FF runs from the snapshot capture register into the ping RAM's write data.

Own checks
----------

All own checks passed, and ``make handoff`` wrote the views. The slow view times
``hist_data[0]`` at 385 ps from ``core_clk`` and the fast one at 226 ps (first table entry), each
written in a session of its own.

- ``check-final``: utilization 51.97% at floorplan, die 216.432 x 135.270 um, M7 bands 33.4% of
  the tracks, 16 chains with all 8,360 scan flops, SLVT 15.7% of 79,304 cells, hold buffers
  0.93% of 10,650 um2. The four bad cases fail.
- ``clock-tree`` on the routed SPEF at SS: insertion delay 312.7 ps (mean 292.0 ps), skew 41.8 ps,
  and every group within 20 ps of its offset.

.. list-table:: Skew schedule, measured (run 019, routed, SS)
   :header-rows: 1

   * - group
     - offset
     - mean
     - worst
   * - table RAMs
     - -60 ps
     - -48.7 ps
     - +17.9 ps
   * - snapshot RAMs
     - 0
     - +0.3 ps
     - +0.7 ps
   * - gain ratio
     - 0
     - +2.9 ps
     - +11.7 ps
   * - LMS counters
     - 0
     - -0.6 ps
     - +17.4 ps
   * - pending updates
     - 0
     - -9.2 ps
     - -12.4 ps

- ``clock-tree-bad``: the shifted schedule fails the table RAMs.
- ``reset-x``: no control output unknown after reset, and it fails with no reset.

The LMS counters pass here with the same tree step that missed by 3.6 ps in run 015, because the
clock-tree step chose other gate buffers on this placement. The margin is 2.6 ps, and the
tables' is 2.1 ps, so both stay close to their limit.
