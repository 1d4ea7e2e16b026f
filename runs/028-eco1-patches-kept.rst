Run 028: ECO 1 rebuilt with its wire patches kept
=================================================

Run 028 made the ECO again on run 027's release database, in run 027's clone moved to dbe2b53
for the ECO's routing and extraction, to 537ee9f for its finish and to ca805a1 for sign-off, with
``signoff`` 1.6d. It ran ``eco-route``, ``eco-vt``, ``eco-finish``, ``eco-image`` and the views,
and then ``signoff run signoff/sogamoso_dfe_eco1.toml -j 6 --record``. The netlist patch and the
placed ECO database were run 027's, whose inputs had not changed.

Verdict
-------

::

    SIGNOFF PASS sogamoso_dfe_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record

The lock is not applicable in a clone outside the project's own folder. ``--record`` left
runs/signoff.csv unchanged, so every recorded figure equals run 027's.

What changed
------------

The SLVT swap step now reads parasitics that ``eco_extract.tcl`` wrote in a session of its own,
and the routed wires keep their patches. The DEF has 137,549 patch rectangles, against 319 in run
027 and 136,983 in the release. Routing, drc and the rerouted-net goal now pass::

    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        10 of 10 items passed
            nets_rerouted: 10018 (at most 16000)

With the patches kept, no net of the ECO has a run of wire that ends in a segment shorter than
half its width with a short extension, so ``def_short_segments.py`` changed no net and the merge
log reports no joined path. The six such nets of runs 026 and 027 came with the lost patches. The
step stays in the finish, and the finish stops if KLayout still joins a path. On run 027's DEF the
step changed exactly those six nets, and sign-off's lvs passed ``gds/wires`` on the GDS streamed
from the copy, where the stock stream had missed five M2 stubs.

.. list-table:: ECO sign-off, run 027 and run 028
   :header-rows: 1

   * - figure
     - run 027
     - run 028
   * - routing rule violations
     - 31,000
     - 0
   * - DRC rules failed
     - 5 (18,066 V1.M2.EN.2 and others)
     - 0
   * - M2 wires missing from the GDS
     - 5
     - 0
   * - nets rerouted
     - 56,316
     - 10,018
   * - setup, func, SS
     - +3.2 ps
     - +3.2 ps
   * - hold, SS and FF
     - +8.3, +5.7 ps
     - +8.3, +5.7 ps
   * - IR drop, VDD
     - 1.73%
     - 1.73%
   * - SLVT swaps after routing
     - 61
     - 61

The views written from this database equal the committed ones of run 027 apart from their first
line, so ``views/eco1/`` is kept.

Own checks
----------

``make eco-own-checks`` on this database failed only in ``make eco-bench``, on its listed skew
runs: B at seeds 2 and 3, and A at seeds 1 to 3. ``eco-units``, ``eco-netlist-bad``,
``check-final`` (0 failed, 8,360 of 8,360 scan flops in 16 chains), its four bad cases,
``clock-tree`` (325.2 ps latest insertion, 302.3 ps mean, 52.7 ps skew, 5 of 5 groups within
20 ps, as in run 027), its bad case, the four-state reset simulation with its bad case, and the
scan shift simulation (16 of 16 chains) with every bad case passed.

Not checked
-----------

- The release's own checks, the hand-off files and the resolved hand-off SDCs were not run again
  on this pair of databases.
- Antennas, as for the release, and capture cycles in scan mode.
