Run 032: ECO 1 with its new cells spread, routed and signed off with four failures
==================================================================================

Run 032 is the revised ECO 1 made again on run 030's release database, in the same clone and build
folder as run 031. The netlist patch and the load split are those of run 031 (10,520 cells added,
3,109 removed, 1,066 split buffers). One change came in: the placement stage spreads the new cells
by global placement with every released cell held.

Cause
-----

Run 031 placed each new cell at the centre of the pins that it connects and legalized it in the
nearest free sites. The estimator's new logic then piled up over its released logic in two dense
areas east of the tables (``031-eco1-placed.png``). A count of placed cell area in 10 um bins
(fill and macros left out) on the placed databases gave:

.. list-table::
   :header-rows: 1

   * - database
     - fullest bin
     - bins over 70%
     - bins over 80%
     - bins over 90%
   * - release 1.0 (run 030)
     - 71%
     - 1
     - 0
     - 0
   * - run 031, placed ECO
     - 98%
     - 33
     - 24
     - 17
   * - run 032, placed ECO
     - 80%
     - 46
     - 1
     - 0

Detailed routing of run 031 started with 74,440 violations in its first iteration and still had
10,651 after its eleventh, mostly shorts and end-of-line spacing on M2 and M3 in those areas.

Fix
---

``eco_place.tcl`` keeps the centres as the start and then runs ``global_placement
-skip_initial_place -density 0.40`` with every released cell set FIRM. The placer counts held area
at the target density, so a bin that the release filled to 55% ends near 73%::

    [INFO GPL-0007] Movable instances:               11586
    [INFO GPL-0008] Fixed instances:                 80828
    [INFO GPL-0018] Movable instances area:       1494.940 um^2
    [INFO GPL-0023] Placement target density:       0.4000

A second try with ``-timing_driven``, side by side, gave the same HPWL, repair and setup figures,
and was not kept.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 031
     - run 032
   * - placed HPWL (release: 328.1 mm)
     - 482.5 mm
     - 380.1 mm
   * - setup at placement after sizing
     - -93.3 ps, 23 endpoints
     - -35.3 ps, 3 endpoints
   * - setup at placement after the Vt step
     - +0.05 ps, then -19.8 ps with footprints kept
     - +0.07 ps, no released cell widened
   * - repair buffers, hold buffers
     - 97, 23
     - 93, 35
   * - nets that lose their wires
     - 39,793
     - 45,627
   * - violations after the first routing iteration (release: 27,145)
     - 74,440
     - 24,904
   * - detailed routing
     - 10,651 violations after 11 iterations, stopped
     - 0 violations after 7 iterations, 36 min 46 s on 12 threads
   * - routed wire length (release: 392.1 mm)
     - not routed
     - 450.5 mm
   * - setup at SS before and after the SLVT step (its own extraction)
     - not reached
     - -35.7 ps, then +4.0 ps (183 cells swapped at 36 endpoints)

No pin without access point (DRT-1231) stopped the routing this time::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 24904.
    [INFO DRT-0199]   Number of violations = 3167.
    [INFO DRT-0199]   Number of violations = 2459.
    [INFO DRT-0199]   Number of violations = 141.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The GDS merge split no path (``eco-finish: short end segments written apart in 0 nets``).
``032-eco1-placed.png`` shows the placed ECO with its cells marked.

Sign-off
--------

``signoff run signoff/sogamoso_dfe_eco1.toml -j 6 --record`` on this database::

    FAIL  electrical   11 of 13 items passed, 263 s
            fail slew/func/SS: 12 pins over; worst eco1_cell_2410/A 0.3272 ns (at most 0.32), ...
    FAIL  equiv        5 of 6 items passed, 448 s
            fail registers: 517 of 8975 registers' next states differ from the synthesised netlist:
            g_lane[0].u_skew_b.d_sign_1[0], g_lane[1].u_skew_a.d_sign_1[0], ... and 512 more
    FAIL  gatesim      22 of 24 items passed, 1312 s
            fail final/test=estimator: ... SKEW[3] is 232 for a lag of 0.05 samples, expected near 478
    SIGNOFF FAIL sogamoso_dfe_eco1 (not signed off): 26 passed; failed: gatesim, equiv, rtl, electrical

Every other check passed, among them slack (setup +4.0 ps, hold +5.8 ps), routing, drc, lvs,
frozen and the goals.

The 517 registers are the derivative gate's flag (``d_sign_1[0]``) of five of the sixteen skew
units and every skew coefficient and hit counter of the estimator. A trace of their cones in the
ECO's netlist against the patched synthesis showed the cause. In the patched RTL the flag is
``|d[21:10] && !&d[21:10]``. The netlist patch names each net by its values over 4,096 random
patterns, and reuses a routed net of equal values. The all-ones test of twelve bits is 1 in every
pattern, and the patch took for it an OR3 of the release that is also 1 in every pattern. The
counters' enables, which decode a window's end, met the same fault. The bench showed it too, at
gate level. The patch now copies any value with fewer than 64 patterns of its rarer level by
structure from the patched netlist, as it already did for nets fed by new registers (run 033).

The twelve slew misses are new nets that routing made longer than placement estimated, by at most
7 ps over the 320 ps limit. Repair of the ECO's nets now keeps a 10% slew margin.
