Run 021: run 020's flow on a new machine, the locked outline, and the tables' clock
===================================================================================

Run 021 is ``make signoff`` on a fresh clone of commit d9dec1a, whose flow is that of run 020, on a
newly installed machine with an empty build folder and ``signoff`` 1.6d. Commit d9dec1a adds only
the locked outline goal. The run gave the database for three questions: do the lock and the new
outline goal pass, is the tables' RAM clock timed at its tree arrival, and why do the tables land
late on the routed tree.

Flow and verdict
----------------

.. list-table:: Flow steps (8 threads, detailed routing 12)
   :header-rows: 1

   * - step
     - run 021
     - run 020
   * - synthesis
     - 3:17
     - 7:11
   * - floorplan and grid
     - 0:57
     - 1:46
   * - placement
     - 8:39
     - 18:25
   * - clock tree
     - 6:53
     - 15:56
   * - global route
     - 4:41
     - 13:05
   * - detailed route
     - 44:17 (peak 30.1 GB)
     - 1:25:13
   * - whole ``make signoff``
     - 1:46:41
     - 3:39

The machine is about twice as fast. The database is run 020's: the same cell area, power, slack
and clock-tree figures, and runs/signoff.csv did not change. The verdict line was::

    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS sogamoso_dfe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock is not applicable in a clone. In the project checkout, on this database, with the locked
limits that now hold the outline (``die_area_um2`` from 28,980 to 29,570 um2)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... die_area_um2=29277 core_area_um2=27437 cell_area_um2=10650 die_aspect=1.6

``goals`` needs the figures of the checks that measure them, so the run was ``--only
lock,goals,bench,placement,size,structure``. With ``--only lock,goals`` alone, every goal fails
with "this run measured no figure".

Pre-tree latency on the table clocks
------------------------------------

``constraints/func.sdc`` gave the table RAM clock pins ``set_clock_latency -60`` whenever
``::clock_tree_built`` was unset. OpenSTA keeps a pin latency even on a propagated clock. Read
plainly, as an integrator or a view writer would read it, the SDC timed the routed tables at the
ideal -60 ps (OpenSTA on run 021's database and SPEF, func, SS)::

     -60.0  -60.0   clock network delay (ideal)
       0.0  -60.0 ^ g_lane[0].u_lane_a.u_table_frame.u_macro/clk (fakeram7_64x28)
    ...
    -215.0   slack (VIOLATED)      (write setup)
    -131.8   slack (VIOLATED)      (read hold)

Sign-off's own timer drops pin latencies, so its figures stood. Its FF hold report for run 021
gives a table clock pin at its tree arrival::

    0.0422    0.0037    0.1736 ^ g_lane[3].u_lane_a.u_table_frame.u_macro/clk (fakeram7_64x28)

The latency and the flow's free ``scan_en`` now live in ``flow/scripts/flow_constraints.tcl``,
which the flow adds when synthesis writes its database and again after the tree. The hand-off SDC
holds only hand-off constraints, and the canonical ``1_synth.sdc`` is unchanged byte for byte, so
the flow's result does not move. The same table read and write (the one-cycle update, RAM to
RAM) with the new SDC, routed, ``report_checks -format full_clock_expanded``:

.. list-table::
   :header-rows: 1

   * - corner
     - RAM clock pin, launch
     - setup (read to write)
     - write hold
   * - SS
     - 250.1 ps (spine root 159.9, RAM buffer 247.3)
     - +54.4 ps
     - +85.2 ps
   * - FF
     - 150.8 ps
     - +301.1 ps
     - +18.0 ps

Where the tables' 10 ps come from
---------------------------------

The clock-tree check on the routed SPEF gave the tables -48.7 ps against -60 (worst +17.9), as in
run 020. The same check on the same final database with the placement estimate instead of the
SPEF, for several clock wire models, showed that no uniform wire model moves the tables:

.. list-table:: Clock-tree check on run 021's final database
   :header-rows: 1

   * - parasitics
     - reference (ps)
     - tables, mean from reference
     - LMS counters, mean and worst
   * - routed SPEF
     - 292.3
     - -48.7
     - -0.6, +17.4
   * - M5, 0.0193 ohm/um, 0.17 fF/um (the flow's)
     - 306.2
     - -58.5
     - +1.6, +14.5
   * - 0.0193 ohm/um, 0.14 fF/um
     - 294.2
     - -58.1
     - +0.1, -13.6
   * - 0.012 ohm/um, 0.155 fF/um
     - 291.7
     - -57.6
     - -1.6, -12.7

Stage by stage, the 0.14 fF/um model puts the tables' tap (123.7 ps against 123.8 routed) and
spine root (158.4 against 159.9) in place, but the spine's wire to the RAM buffers takes 17.7 ps
estimated and 23.0 ps routed. The spine ran one BUFx12f over 115 um to 16 buffers. Its routed wire
is 35.6 fF against 29.5 fF estimated, its slew is 51 ps, and each RAM's BUFx4f then takes 64 ps,
so the tables come out 10 ps later against the reference than the tree step intended. The
spread among the tables, 15.4 ps, is the spine's wire from its centre to its ends.

Fix
---

The clock-tree step (``flow/scripts/cts_schedule.tcl``, commit 5c342af):

- splits each RAM group into spines of at most eight RAMs, nearest in y, so the tables get one
  spine for the A lanes and one for the B lanes;
- aims each spine 8 ps early and then gives each RAM's own buffer the size and threshold voltage
  (seven choices, about 40 ps apart at the ends) that brings it onto the offset;
- times the schedule with clock wires of 0.14 fF/um and measures the reference again after every
  spine move;
- balances the leaves under each LMS gate on M5's model, offering RVT leaf sizes, and leaves
  ICGx1 out of the gate choice.

Trials of the new step on run 021's placement, through the tree step and global route in a
separate build on 4 threads, were not routed. On the last trial the tree step gave:

.. list-table:: Clock-tree check at the tree step (0.14 fF/um estimate)
   :header-rows: 1

   * - group
     - run 021's tree
     - new step
   * - tables, mean and worst from -60
     - -58.1, +7.3
     - -58.8, +2.9
   * - LMS counters, mean and worst
     - +0.1, -13.6
     - -0.7, +6.7
   * - insertion delay, latest and mean
     - 313.1, 294.1
     - 322.9, 304.0

Run 021's tree is read here on its final database. Both new table spines hang on the top of the
register tree, which delays the reference by about 10 ps, so the insertion delay grows by as much.
Run 022 routes the new step.

Not checked
-----------

The trials were not routed. The correlation rests on one routed tree (run 021, equal to run 020).
