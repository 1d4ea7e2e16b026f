Runs
====

One row for each run that decided something. WNS and TNS are setup figures at SS in ns, hold at FF
in ns. A dash means the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 001
     - 547bf49
     - synthesis, four lengths
     - -
     - -
     - -
     - -
     - -
     - 13,671 at 5 taps
     - 001-sizing.rst
   * - 002
     - not committed
     - floorplan, development netlist
     - -0.147
     - -66.8
     - -
     - -
     - -
     - -
     - 002-floorplan-repair.rst
   * - 003
     - not committed
     - detailed placement (failed), development netlist
     - -
     - -
     - -
     - 0.10
     - -
     - -
     - 003-endcaps-in-keepout.rst
   * - 004
     - not committed
     - detailed placement, development netlist
     - -0.261
     - -130.8
     - -0.004
     - 0.10
     - -
     - 7,862
     - 004-unconstrained-scan-inputs.rst
   * - 005
     - not committed
     - early sign-off, development netlist
     - -
     - -
     - -
     - -
     - -
     - -
     - 005-early-signoff-shift-budgets.rst
   * - 006
     - work tree before 547bf49
     - detailed placement
     - -0.278
     - -261.2
     - 0.000
     - 0.10
     - -
     - 12,967
     - 006-rtl-placed.rst
   * - 007
     - work tree after 1d4cc2d
     - detailed placement
     - +0.040
     - 0.0
     - -0.012
     - 0.10
     - -
     - 11,283
     - 007-rtl-replaced.rst
   * - 008
     - a11abf6
     - detailed placement
     - -0.0003
     - -0.0003
     - +0.0006
     - 0.10
     - -
     - 10,456
     - 008-rtl-placed.rst
   * - 009
     - 7626530
     - clock tree repair (stopped)
     - -0.210
     - -95.4
     - -
     - -
     - -
     - -
     - 009-stock-clock-tree.rst
   * - 010
     - work tree after a5b4333
     - detailed route (stopped, 12 ``DRT-0255``)
     - +0.0001
     - 0.0
     - met (repair margin 10 ps)
     - 0
     - -
     - -
     - 010-first-route.rst
   * - 011
     - work tree after a5b4333
     - detailed route (stopped, 12 ``DRT-0255``)
     - +0.00001
     - 0.0
     - met (repair margin 10 ps)
     - 0
     - -
     - -
     - 011-spines-and-ping-access.rst
   * - 012
     - c449cd6
     - detailed route (stopped, 20 ``DRT-0255``)
     - +0.00005
     - 0.0
     - met (repair margin 10 ps)
     - 0
     - -
     - 10,635
     - 012-route-stops-at-ram-pins.rst
   * - 013
     - 08c1c44
     - detailed route, second iteration (killed, out of memory)
     - +0.00002
     - 0.0
     - met (repair margin 10 ps)
     - 0
     - -
     - -
     - 013-pins-between-tracks.rst
   * - 014
     - 70cd78b
     - detailed route, six iterations (stopped, 14,604 violations at RAM pins)
     - +0.0002
     - 0.0
     - met (repair margin 10 ps)
     - 0
     - 14,604
     - -
     - 014-ram-pin-violations.rst
   * - 015
     - d2d8f13
     - GDS, full ``signoff`` run
     - +0.0114
     - 0.0
     - +0.0038 func, -0.0385 shift (removal)
     - 0
     - 0
     - 10,637
     - 015-first-gds.rst
   * - 016
     - 912f8e0
     - ECO on the routed database (stopped, ``DRT-1231``)
     - -
     - -
     - -
     - -
     - -
     - -
     - 016-eco-pin-access.rst
   * - 017
     - 0668820
     - GDS from run 015's global route with the ECO, ``signoff`` slack and electrical
     - +0.0138
     - 0.0
     - +0.0031
     - 0
     - 0
     - 10,639
     - 017-eco-to-gds.rst
   * - 018
     - abd066a
     - global route, new LMS gate step (run 015's placement)
     - -
     - -
     - -
     - -
     - -
     - -
     - 018-lms-gates.rst
   * - 019
     - 1c6bb39
     - GDS from a clean checkout, full ``signoff``, own checks, hand-off views
     - +0.0073
     - 0.0
     - +0.0024
     - 0
     - 0
     - 10,650
     - 019-make-signoff.rst
   * - 020
     - 4c536ee
     - ``make signoff`` from a clean checkout: SIGNOFF PASS, own checks, hand-off views
     - +0.0073
     - 0.0
     - +0.0024
     - 0
     - 0
     - 10,650
     - 020-make-signoff-pass.rst
   * - 021
     - d9dec1a
     - ``make signoff`` on a new machine: SIGNOFF PASS with the outline goal; tables' clock traced
     - +0.0073
     - 0.0
     - +0.0024
     - 0
     - 0
     - 10,650
     - 021-new-machine-baseline.rst
   * - 022
     - b90ef86
     - ``make signoff``: SIGNOFF PASS, schedule within 12 ps; ``make bench`` misses listed
     - +0.0016
     - 0.0
     - +0.0047
     - 0
     - 0
     - 10,645
     - 022-schedule-on-target.rst
   * - 023
     - 33f0110
     - release 1.0, ``make signoff``: SIGNOFF PASS with the committed views rebuilt; run 022 reproduced exactly
     - +0.0016
     - 0.0
     - +0.0047
     - 0
     - 0
     - 10,645
     - 023-release-1.0.rst
   * - 024
     - 8779af1
     - release 1.1, ``make signoff``: release SIGNOFF PASS as run 023; ECO 1 on its final database, SIGNOFF FAIL on the estimator run and the cells-added goal
     - +0.0011
     - 0.0
     - +0.0053
     - 0
     - 0
     - 10,649
     - 024-release-1.1.rst
   * - 025
     - 940c688
     - ECO 1 with the rounding term, database trials to detailed route
     - +0.0032 (flow)
     - 0.0
     - +0.0029 (flow)
     - 0
     - 0
     - -
     - 025-eco-rounding.rst
   * - 026
     - 8af8767
     - ``make signoff`` of ECO 1; release SIGNOFF PASS, ECO sign-off stopped after lvs failed on joined GDS paths
     - -
     - -
     - -
     - 0
     - -
     - -
     - 026-eco1-lvs-joined-paths.rst
   * - 027
     - a0e89e3
     - release 1.1, ``make signoff`` from an empty build folder: release SIGNOFF PASS as run 023; ECO SIGNOFF FAIL on routing, drc, lvs and goals (wire patches lost)
     - +0.0032
     - 0.0
     - +0.0057
     - 0
     - 31,000
     - 10,698
     - 027-release-1.1.rst
   * - 028
     - ca805a1
     - ECO 1 again on run 027's release database, with the split extraction: ECO SIGNOFF PASS
     - +0.0032
     - 0.0
     - +0.0057
     - 0
     - 0
     - 10,698
     - 028-eco1-patches-kept.rst
   * - 029
     - 537ee9f
     - release 1.1, ``make signoff`` from an empty build folder: release SIGNOFF PASS; ECO databases equal to run 028's, ECO fails only on four stale pending rows
     - +0.0032
     - 0.0
     - +0.0057
     - 0
     - 0
     - 10,698
     - 029-release-1.1-rebuild.rst
   * - 030
     - 4287cf7, then this revision's commits
     - release rebuilt on a new machine, SIGNOFF PASS with the lock; the revised ECO 1 (skew statistic) placed on it in ten tries, best setup after repair and Vt swaps -0.0245 at the residual's registers, not routed
     - +0.0016
     - 0.0
     - +0.0047
     - 0
     - 0
     - 10,645
     - 030-eco1-skew-statistic.rst
   * - 031
     - a187e39 to this commit
     - revised ECO 1 with its new loads split: legal placement, setup met at placement after the Vt step; detailed routing not converged (12,587 violations after six iterations, 10,651 after eleven)
     - -0.0198
     - -
     - -
     - -
     - 12,587
     - -
     - 031-eco1-load-split.rst
   * - 032
     - b2db61c
     - revised ECO 1 with its new cells spread by global placement: routed clean in seven iterations; sign-off fails equiv, rtl and gatesim (a near-constant net of the release taken for the derivative gate's all-ones test) and slew at 12 new pins
     - +0.0040
     - 0.0
     - +0.0058
     - 0
     - 0
     - 11,695
     - 032-eco1-spread.rst
   * - 033
     - 316f437 to b8f6b95
     - revised ECO 1 with a patch that reuses only nets of equal support, over 65,536 patterns: equivalence on the placed database, routed clean in nine iterations, clock leaves loaded past the release's fullest on SLVT; ``SIGNOFF PASS sogamoso_dfe_eco1: 30 passed``; own floorplan check fails on starting utilization (55.67%)
     - +0.0037
     - 0.0
     - +0.0053
     - 0
     - 0
     - 11,746
     - 033-eco1-patch-proof.rst
   * - 034
     - 780624c, views and sign-off at this change
     - release rebuilt from an empty build folder on a new machine, equal to run 022's database; the shift SDC holds the scan flops' SE pins and leaves the clock gates' SE free, so the shift views gain a ``scan_en`` arc; ``SIGNOFF PASS sogamoso_dfe: 29 passed``
     - +0.0016
     - 0.0
     - +0.0047
     - 0
     - 0
     - 10,645
     - 034-release-rebuild.rst
   * - 035
     - 780624c to this change
     - ECO 1 revised on run 034's database: flags of cycles without a valid word cleared before fusion, windows count all their words, skew coefficients and estimator sequence in the schedule; routed clean in 8 iterations; ``SIGNOFF PASS sogamoso_dfe_eco1: 30 passed``; own floorplan check fails on starting utilization (55.61%)
     - +0.0034
     - 0.0
     - +0.0049
     - 0
     - 0
     - 11,905
     - 035-eco1-revision.rst

Runs 002 to 005 used a development netlist with the RTL's ports and macro names (49,354 cells),
before the RTL could be synthesized. Placement timing has ideal clocks, with the table RAMs at
-60 ps, and its hold figure is the worst over SS and FF.
For runs 010 to 014 the slack figures are the flow's own, with global-route parasitics, because
none of them finished detailed routing. From run 015 on they come from ``signoff`` with
extracted parasitics.
