Run 022: make signoff with the new tree step
============================================

Run 022 is ``make signoff RUN=022`` on a fresh clone of commit b90ef86, with an empty build folder
and ``signoff`` 1.6d, at 8 threads (detailed routing 12). Its inputs differ from run 021's in the
clock-tree step (spines of eight tables, RAM buffers trimmed to the target, LMS leaves balanced),
the hand-off SDC without flow-only settings, the new bench runs and scan shift, and the
per-mode Liberty views. CI ran beside it for its first 12 minutes.

Verdict
-------

::

    PASS  slack        45 of 45 items passed, 211 s
    PASS  ir           2 of 2 items passed, 536 s
    PASS  drc          3 of 3 items passed, 796 s
    PASS  rtl          6 of 6 items passed, 1208 s
    SIGNOFF PASS sogamoso_dfe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``make signoff`` itself exits with an error, because its first own check, ``make bench``, runs the
two listed misses of signoff/pending (``test=skew_live`` and the register port at a 30 ns core
clock), and both fail as recorded there. Every other own check passed, and each bad case failed
as it must. The block is therefore not signed off.

.. list-table:: Flow steps
   :header-rows: 1

   * - step
     - run 022
     - run 021
   * - synthesis
     - 4:04
     - 3:17
   * - floorplan and grid
     - 1:09
     - 0:57
   * - placement
     - 10:29
     - 8:39
   * - clock tree
     - 13:52
     - 6:53
   * - global route
     - 5:34
     - 4:41
   * - detailed route
     - 37:48 (peak 30.3 GB)
     - 44:17 (peak 30.1 GB)

The tree step takes 7 minutes longer, for its member trim and leaf balance. Detailed routing
cleared its last M3 spacing violation in the 18th iteration. The tree step chose exactly what the
trial on run 021's placement had chosen: both table spines on ``clkbuf_0_core_clk_root_regs``
with BUFx12f roots, ICGx3 (RVT) behind BUFx2 for converter A's counter gate and ICGx2 (RVT)
behind BUFx2 for B's.

Skew schedule
-------------

``make -f flow/Makefile clock-tree``, routed SPEF at SS, against run 021 (whose routed tree is
run 020's):

.. list-table:: Offsets from the reference in ps (mean, worst member)
   :header-rows: 1

   * - group
     - offset
     - run 021
     - run 022
   * - table RAMs
     - -60
     - -48.7, +17.9
     - -55.9, +7.4
   * - snapshot RAMs
     - 0
     - +0.3, +0.7
     - +3.3, +3.7
   * - gain ratio
     - 0
     - +2.9, +11.7
     - +3.1, +9.9
   * - LMS counters
     - 0
     - -0.6, +17.4
     - -0.3, +7.0
   * - pending updates
     - 0
     - -9.2, -12.4
     - -7.0, -10.1

Every group's mean now lies within 5 ps of its offset and every member within 12 ps, with 12.6 ps
or more left of the 20 ps tolerance. The tables' mean is 4.1 ps late, against 1.2 ps on the tree
step's estimate (-58.8), so their split spines still route a little slower than estimated. The
insertion delay grew from 312.7 to 320.1 ps (mean 292.0 to 300.5) and the skew among unscheduled
flops from 41.8 to 47.7 ps, because both table spines load the top of the register tree.

Timing by mode and corner
-------------------------

.. list-table:: Worst slack from ``signoff`` slack, ps
   :header-rows: 1

   * - check
     - run 021
     - run 022
     - where (run 022)
   * - setup, func, SS
     - +7.3
     - +1.6
     - ``u_lms.g_conv[1].hit_any[0]`` to ``u_lms.g_conv[1].skw[0][15]``
   * - setup, func, FF
     - +276.6
     - +275.2
     - ``adc_a_valid`` to ``u_rx_a.entry[287]``
   * - hold, func, SS
     - +12.3
     - +7.6
     - ``scan_in[0]`` to ``u_lms.g_conv[1].slp[7][11]`` SI
   * - hold, func, FF
     - +2.4
     - +4.7
     - same
   * - setup, shift, SS
     - +410.3
     - +393.7
     - ``u_rx_b.entry[44]`` to ``u_stream_align.running``
   * - hold, shift, SS and FF
     - +12.3, +2.4
     - +7.6, +4.7
     - ``scan_in[0]`` to ``u_lms.g_conv[1].slp[7][11]`` SI
   * - removal, shift, SS and FF
     - +80.4, +30.5
     - +76.6, +27.9
     - ``core_rst_n`` to ``u_reset_core.release_n[1]``

The worst setup path is the same one as in run 021: a sign counter of converter B, whose gate,
gate buffer and leaves the tree step chose anew, so its capture clock moved by a few picoseconds.
It is met at +1.6 ps, 5.7 ps less than before. Sign-off's timer drops pin latencies, so these figures do
not depend on the move of the pre-tree latency out of the hand-off SDC.

Power, drop and cells
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 021
     - run 022
   * - static drop, VDD and VSS (estimate)
     - 1.733%, 1.547%
     - 1.733%, 1.547%
   * - power (estimate, typical-only RAM views)
     - 126.1 mW
     - 125.9 mW
   * - standard-cell area
     - 10,650 um2
     - 10,645 um2
   * - cells, SLVT share
     - 79,304, 15.7%
     - 79,338, 15.6%
   * - hold buffers
     - 1,363, 0.93%
     - 1,417, 0.97%
   * - utilization at floorplan, M7 bands
     - 51.97%, 33.4%
     - 51.97%, 33.4%

Own checks
----------

- ``make bench``: 12 runs pass; ``test=skew_live`` (SKEW[13] ends at 8 against 956) and
  ``test=register_port,core_period_ns=30`` fail, as listed.
- ``check-final`` and its four bad cases, ``clock-tree`` and its shifted schedule, ``reset-x``.
- ``scan-shift``: 16 of 16 chains pass on the final netlist, traced for order, clock and polarity,
  1,196 cycles; the six bad cases fail.

Not checked
-----------

- The lock is not applicable in a clone; the lock check of the project checkout is in run 021.
- Antennas: ``signoff`` reports the check as not applicable, because the kit's LEFs carry no
  antenna rules. Nothing else checked them.
- The hand-off views of this run were written by ``make handoff`` and not compared with committed
  copies, because none are committed yet (``rebuilt`` is not applicable). The look at the views
  as an integrator reads them (``views-read``) was not run on this database.
- The schedule was checked at SS only, as the clock-tree check does.
