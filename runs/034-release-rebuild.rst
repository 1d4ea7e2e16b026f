Run 034: release rebuilt, with the shift SDC that clocks the gated registers
==============================================================================

Run 034 is the release flow (``make finish``) in an empty build folder on a new machine, on a clone
of 780624c, whose release inputs equal those of 4287cf7. Synthesis to GDS took 88 minutes
(detailed routing on 12 threads, clean after its stubborn-tile iterations). The clone was then
moved on to the commits of this change for the views and the sign-off run, which changed no input
of the release's database.

Shift SDC
---------

``constraints/shift.sdc`` held the ``scan_en`` port at 1. With the kit's ICG views, OpenSTA passes
no clock edge through an ICG whose SE is held at 1, so the 1,471 scan flops behind the four clock
gates had no clock in any timing that read the hand-off SDC as written. The project's own view
and timing scripts had sourced a patch after the SDC. The SDC now holds the SE pins of the SDFH
cells at 1 and leaves the gates' SE free, with the functional 888 ps bound and no hold check on
``scan_en``. The three-cell case of ``tests/cases`` shows the difference::

    old SDC   SHIFT GATES FAIL hold at u_gated/SI finds no path
              SHIFT GATES FAIL hold at u_next/SI finds no path
    new SDC   SHIFT GATES PASS hold at u_gated/SI timed, slack 22.1 ps
              SHIFT GATES PASS hold at u_next/SI timed, slack 26.8 ps

Views and sign-off
------------------

The four Liberty views and the LEF rebuilt equal to run 022's apart from their first line, except
that each shift view gains a setup arc of ``scan_en`` against ``core_clk`` (201.1 and 222.0 ps at
FF). The views were recorded with ``VIEWS_RUN_base = 034``. The clock-tree check gave 320.1 ps
insertion delay and 47.7 ps skew, as in run 023. With the ECO's schedule read on the same
database, the skew coefficients land at +11.3 ps and the estimator's sequence registers at -11.6
ps from 0.

``signoff run signoff/sogamoso_dfe.toml -j 2 --record``::

    SIGNOFF PASS sogamoso_dfe: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: ... setup_slack_ns=0.001602 hold_slack_ns=0.00466 timed_endpoints=35442 exceptions=24
             excepted_endpoints=1112 ...

.. list-table::
   :header-rows: 1

   * - figure
     - run 030
     - run 034
   * - setup, func, SS
     - +1.6 ps
     - +1.6 ps
   * - hold, func and shift, FF
     - +4.7 ps
     - +4.7 ps
   * - setup, shift, SS
     - +393.7 ps
     - +107.3 ps, ``scan_en`` to a gate, against the 888 ps bound
   * - timed endpoints, exceptions, excepted endpoints
     - 35,268, 22, 764
     - 35,442, 24, 1,112

The worst shift hold check is still the SI of a counter behind the estimator's clock gate
(``u_lms.g_conv[1].slp[7][11]``), which sign-off had timed before through its own mended ICG arc.
