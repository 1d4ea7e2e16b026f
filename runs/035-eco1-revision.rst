Run 035: ECO 1 revised for two datapath faults and the estimator's schedule groups
===================================================================================

Run 035 makes ECO 1 again on run 034's release database, in the same clone, with three changes to
the patched RTL and the ECO's own schedule:

- ``corr_lane`` registers a sample's over-range flag only with its word's valid, and ``fusion``
  gives the edge-code mark (code 0 or 1023) only to a valid word. Before this, the samples that
  ``ALIGN`` takes from the cycle before a start carried the flags of the FIFO read register's next
  word, so the first output word after a restart could read ``b_used`` and ``both_clipped``.
- The estimator counts on the registered ``state == COUNT`` alone, and its decision sequence starts
  with two idle steps. A window had dropped the hit of its last word, which is registered a cycle
  after the word, so it counted ``2^WINDOW_LOG2 - 1`` words. The window period grows from
  ``2^WINDOW_LOG2 + 15`` to ``2^WINDOW_LOG2 + 16`` core cycles.
- ``eco/eco1/skew_schedule.txt`` adds the 192 skew coefficient registers and the 143 registers of
  the estimator's sequence (timers, window count, decision step, pointer, state, table init) at
  0 ps. The Vt step moves the leaf buffer of every group member more than 12 ps off its offset
  one Vt step towards it.

Bench
-----

Two runs were added to the ECO's bench. Both fail on the previous patch and pass on this one::

    old  test=align_restart     ALIGN -3: fields 0-2 read {b_used 1, both_clipped 1, 12960}, ...
                                ALIGN +2: fields 0-1 read {1, 1, 0}, expected {1, 0, 0 to 3}
    old  test=estimator_window  WINDOW_LOG2 5 with MIN_HITS 16, 4 visits, 0 of 64 table offsets stepped
    new  test=estimator_window  WINDOW_LOG2 5 with MIN_HITS 16, 4 visits, 64 of 64 stepped

The window check of ``test=collisions`` had masked its spans with an unsigned constant, so its
tolerance of one window between A and B acted as equality, and the longer window gave 2132
against 2131. The fusion unit bench's reference now gives a cycle without a valid word no edge
mark. ``make eco-bench`` passes all 24 runs and ``make eco-units`` every unit bench.

Patch, placement and routing
----------------------------

Counting the last word changes the enable of all five counter banks, and synthesis merges the
enable into every counter bit's next state, so about 4,000 more gates of the release are replaced
than in run 033. The ECO's size goals were set again from the patch and the placement stage before
routing. Sign-off's equivalence check passed on the placed database (``--only equiv``, 43 s).

.. list-table::
   :header-rows: 1

   * - figure
     - run 033
     - run 035
   * - patch: cells added, removed
     - 10,927, 3,103
     - 15,248, 6,763
   * - new cells legalized (with split buffers and repair)
     - 12,316
     - 17,917
   * - nets that lose their wires
     - 47,053
     - 58,771
   * - setup at placement
     - +0.10 ps
     - -11.0 ps at ``g_lane[2].u_skew_b.product_sum[11]``
   * - detailed routing
     - 9 iterations
     - 8 iterations, 44 minutes on 12 threads, 31.6 GB peak, one try

Vt step
-------

Twenty leaf buffers with more sinks than the release's fullest leaf (28) went to SLVT. The schedule
step then moved 13 leaf buffers (8 to RVT, 5 to SLVT)::

    schedule group pending_updates before, worst member -15.8 ps   after -16.0 ps
    schedule group lms_sequence before, worst member -15.0 ps      after -14.6 ps
    schedule group skew_coefficients before, worst member +15.2 ps after +10.9 ps

One Vt step moves a leaf by a few ps only, so ``pending_updates`` and ``lms_sequence`` stay beyond
the 12 ps guard band, inside the 20 ps tolerance. After the leaf swaps the flow read -28.7 ps of
setup. 586 data cells went to SLVT, and one path from the core reset synchronizer
(``u_reset_core.rst``) to a counter's clear kept -0.4 ps with every data cell in SLVT, so the step
now swaps such a path's launching register as well (+3.4 ps, hold +3.0 ps at the flow's corner).
The step now starts from the routed database (``eco_fill.tcl``), so running it twice gives the same
database, which the second run confirmed.

Sign-off
--------

``signoff run signoff/sogamoso_dfe_eco1.toml -j 6 --record``::

    SIGNOFF PASS sogamoso_dfe_eco1: 30 passed; not applicable: antenna, levels, faults, record
    figures: ... synth_cells=89742 cell_area_um2=11905 setup_slack_ns=0.003436 hold_slack_ns=0.004898 ...
    goals cells_added 17917 (at most 18500), cells_removed 6763 (at most 7000), nets_rerouted 56689 (at most 65000)

.. list-table::
   :header-rows: 1

   * - figure
     - run 033
     - run 035
   * - setup, func, SS
     - +3.7 ps
     - +3.4 ps, ``u_deriv_b.side_line`` to ``g_lane[2].u_skew_b.product_sum[11]``
   * - hold, FF
     - +5.3 ps
     - +4.9 ps, ``scan_in[14]`` to ``u_rx_b.entry[204]/SI``
   * - setup, shift, SS
     - +392.9 ps
     - +92.8 ps, ``scan_en`` to a clock gate against its 888 ps bound
   * - insertion delay, skew
     - 325.0, 51.9 ps
     - 325.3, 52.2 ps
   * - schedule, worst member
     - tables +3.7, pending updates -15.4
     - tables +3.4, pending updates -16.0, skew coefficients +10.9, estimator sequence -14.6
   * - SLVT share, hold buffers
     - 15.3%, 0.90%
     - 15.2% of 90,492, 0.91% of 11,905 um2
   * - IR drop, VDD
     - 1.75%
     - 1.75% (estimate)
   * - mutants, coverage
     - 28 of 30, 19 of 20; 98.9%, 94.8%
     - 28 of 30, 19 of 20; 98.9%, 94.8%

``handoff-sdc`` gave equal port slacks under the resolved SDCs, and its shift-gate step found the
hold check at the SI of a flop behind each of the four clock gates, and at the SI that it feeds,
timed from the resolved shift SDC alone (15.2 to 25.5 ps at FF). The hold-only views read within
0.1 ps of flat timing.

Own checks (``make eco-own-checks``): every check passes except ``check-final``, whose floorplan
check reads a starting utilization of 55.61% against 52 +-2 (listed as ``eco1_utilization``). The
cell-mix check, which ``check-final`` then skips, was run by hand on the same database.
