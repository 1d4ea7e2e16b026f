Run 024: ECO 1 and release 1.1
==============================

Run 024 is ``make signoff`` on a fresh clone of commit 33c1f1b, moved to 8779af1 before its
sign-off step started (that step changed only documents, bench notes, pending rows and hold-only
views), with ``signoff`` 1.6d. The release database was not built again: run 023's flow results
were copied into the clone's build folder and their dates set after the checkout's, in their
old order, so that make found every release stage up to date. The release's flow inputs are those
of 33f0110 (``git diff 33f0110`` over rtl/, constraints/, the flow configuration, the floorplan
script and every stage hook is empty), and run 023 had rebuilt that database from a clean
checkout with the same hashes as run 022. ``make signoff`` then made the ECO on it, wrote the
views of both configurations and ran ``signoff`` on both side by side, six jobs each.

Verdicts
--------

::

    SIGNOFF PASS sogamoso_dfe: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF FAIL sogamoso_dfe_eco1 (not signed off): 23 passed; failed: coverage, mutants, gatesim, goals; open: bench; not applicable: lock, antenna, rebuilt, levels, faults, record

The release configuration gave every figure of run 023 again. The ECO configuration failed on two
causes only:

- ``bench`` run ``estimator`` fails on the ECO's RTL (a listed miss), and ``coverage``,
  ``mutants`` and ``gatesim`` judge nothing while a run fails::

      fail run/test=estimator: BENCH FAIL, after: CHECK 14205.000 ns [estimator] late A sub-ADC 3:
          SKEW[3] settled at 400 (expected near 478), bounded, sums zero
      ERROR 82645.000 ns [estimator] busy segments never stepped: 2 entries of A and 0 of B moved

- ``goals``: ``fail cells_added: 145 (at most 140)``. The patch added 115 cells and repair 30
  buffers on the accept net of ``reg_port``, which drives 47 loads. The plan had allowed 25.

These rows were added to signoff/pending after the run (see Second judgment). ``lock`` is not applicable because the
clone has no lock folder beside it, and ``rebuilt`` because the ECO's views were first written by
this run (they are committed from it under ``views/eco1/``).

The ECO
-------

The patch of eco/eco1 adds the flush to ``reg_port``. ``eco_netlist.py`` simulated the release's
synthesized netlist, the patched one and the routed one on 4,096 patterns, found all 9,350 sinks of
the release equal in the routed netlist, and 55 sinks that change: the six new flops, the port's
state, ``armed``, ``request_level`` and the 45 held request fields, whose enable is the new
``accept``. After the patch it found every sink equal to the patched netlist::

    eco_netlist: 9350 sinks in the released netlist, 0 differ in the routed one
    eco_netlist: 55 sinks change, 0 sinks are removed
    eco_netlist: after the patch 0 sinks differ from the patched netlist
    eco_netlist: 115 cells added, 101 removed, 52 pins reconnected, 115 new nets, 321 nets touched

.. list-table:: Cells of the ECO
   :header-rows: 1

   * - change
     - cells
   * - added by the patch
     - 47 AO21x1, 46 NOR2x1, 8 INVx1, 6 DFFHQNx1, 2 NAND2x1, 2 OA21x2, OR4x1, AND3x1, AO221x1, AOI21x1
   * - added by repair
     - 30 buffers on the accept net (``repair_design``, one slew violation)
   * - removed
     - 46 NOR2x1, 45 AO21x1, 3 OA21x2, AND3x1, NAND2x1, OAI21x1, INVx1, OR3x1, AND4x1, and the BUFx6f that drove the old accept net
   * - resized or moved
     - none (``frozen``: cells_resized 0, cells_moved 0)

The six new flops are ``u_reg_port.flush_level``, ``u_reg_port.draining`` and the two flops of
each of ``u_reg_port.u_sync_flush`` (core_clk) and ``u_reg_port.u_sync_flush_seen`` (cfg_clk). They
are plain DFFHQNx1 off the scan chains, and take the leaf clock nets of ``u_reg_port.armed`` and
``u_reg_port.u_sync_request.first``. ``frozen`` passed with ports, pins, pin order, outline, clock
tree and placement kept, 101 removed cells and 6 new clock sinks listed under its exception.

Placement legalized only the new cells (57 um of movement in all). The first detailed route
stopped on ``g_lane[0].u_skew_b.product_carry[20]$_DFF_P_/SE`` (DRT-1231) far from every change,
as in run 016, and the second, with that pin's net rerouted as well, ended with no violation after
15 minutes. 431 nets lost their wires, and ``frozen`` counts 530 nets rerouted (goal at most
1,200).

.. list-table:: Before and after, sign-off figures
   :header-rows: 1

   * - figure
     - release (run 024, as run 023)
     - ECO 1
   * - setup, func, SS
     - +1.6 ps
     - +1.1 ps
   * - setup, func, FF
     - +275.2 ps
     - +274.7 ps
   * - hold, func, SS
     - +7.6 ps
     - +7.4 ps
   * - hold, FF, both modes
     - +4.7 ps
     - +5.3 ps
   * - setup, shift, SS
     - +393.7 ps
     - +393.7 ps
   * - cell area
     - 10,645 um2
     - 10,649 um2
   * - IR drop, VDD
     - 1.73%
     - 1.73%
   * - ``core_clk`` insertion, skew
     - 320.1 ps, 47.7 ps
     - 321.7 ps, 49.2 ps

The worst setup path is the same in both, from ``u_lms.g_conv[1].hit_any[0]`` to
``u_lms.g_conv[1].skw[0][15]``, far from the port. It lost 0.5 ps, which we put down to the
router's rip-up beyond the nets that lost their wires. We did not trace it. The patch touches no
lane logic, and one scan-enable net in lane 0 was rerouted for pin access.

Bench
-----

On the ECO's RTL the patched bench passes ``register_port`` at ``core_clk`` periods of 0.888,
25, 30 and 100 ns against ``cfg_clk`` at 8 ns, and at 0.888 ns against 0.5 ns and 25 ns against
2 ns, each with both resets alone and together in mid-traffic and a request in the first cycle
after each. Release 1.0 fails the runs at 25 (first-cycle request), 30 and 100 ns and at 25 against
2 ns. ``skew_live`` for B and for A, and ``estimator``, fail (listed misses).

Coverage and mutants are not judged while ``estimator`` fails. A scratch configuration with the
same database and that run left out of the list gave 98.8% of lines and 94.8% of branches
(release 98.8% and 94.6%), and 29 of 30 mutants and 18 of 20 in control logic caught. The new
survivor is ``'!done_sync' stuck at 1`` in ``u_reg_port.accept``. In the port's idle state
``done_sync`` is already low, except in the cycles after a flush where the answer and ``done`` leave
their synchronizers one edge apart, which no zero-delay simulation shows. It has no test yet.

Own checks
----------

.. list-table:: Own checks of run 024
   :header-rows: 1

   * - check
     - release 1.0
     - ECO 1
   * - top bench, every run (``make bench``, ``make eco-bench``)
     - fails ``skew_live`` and ``register_port`` at 30 ns (listed)
     - fails ``skew_live`` for B and A and ``estimator`` (listed); the six ``register_port`` runs pass
   * - unit benches (``make eco-units``)
     - (CI)
     - fails ``control_smoke`` (listed), the others pass
   * - ``eco_netlist.py`` bad cases
     -
     - both fail, as they must
   * - floorplan and cell checks on the final database, and their bad cases
     - pass; bad cases fail
     - ``scan_flops`` failed on the six new plain flops; with the check taking eco/eco1/off_scan.txt, run again on run 024's database after the run, every check passes (hold buffers 0.97% of 10,649 um2, SLVT 15.6% of 79,382 cells); bad cases fail
   * - clock tree, and its shifted-schedule case
     - pass (320.1 ps, skew 47.7 ps); the case fails
     - pass (321.7 ps, mean 301.4 ps, skew 49.2 ps, every group within 10.6 ps); the case fails
   * - four-state reset simulation
     - pass
     - pass
   * - scan shift through every chain, and its bad cases
     - pass; bad cases fail
     - pass; bad cases fail
   * - resolved hand-off SDCs (``handoff-sdc``)
     -
     - every port slack equal under the resolved SDC (540 in func, 544 in shift, SS and FF); the bad case found no pin to replace and stopped the target. With a literal match it was run again after the run (see below)

``make signoff`` ends with an error, because these checks failed. After the run, with commits
69cecd5 and 4e08409, ``check-final`` and ``handoff-sdc`` were run again on run 024's database, the
views were recorded into ``views/eco1/``, and ``signoff`` was run once more on the ECO configuration
with the pending rows of that commit (see Second judgment).

Second judgment
---------------

With commit 4e08409 (the pending rows above, the floorplan check's list of flops off the chains,
the ECO's ``[[rebuilt]]`` tables and the views of ``views/eco1/`` written from this run's
database), ``signoff`` ran once more on the same ECO database, without ``--record``::

    PASS  rebuilt      5 of 5 items passed, 0 s
    OPEN  bench        17 of 18 items passed, 152 s
    OPEN  coverage     1 of 2 items passed, 283 s
    OPEN  mutants      0 of 1 items passed, 636 s
    OPEN  gatesim      22 of 24 items passed, 760 s
    SIGNOFF OPEN sogamoso_dfe_eco1 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: lock, antenna, levels, faults

``handoff-sdc`` then wrote the resolved SDCs again. Every port slack was equal under them (540 in
functional mode and 544 in shift, SS and FF), and with ``core_clk``'s reference moved to
``u_reg_file.done`` the slacks changed, as they must. ``views-hold`` wrote the ECO's hold-only views,
which read hold within 0.1 ps of flat timing in every mode and corner, while the ordinary views
read it up to 41.7 ps (SS) and 20.9 ps (FF) better (``views-read-hold-bad`` requires that).

Not checked
-----------

- Antennas, as for the release: the kit's LEFs carry no antenna rules.
- The skew-rounding trial database (round-to-nearest with the flush) was signed off only as a
  trial in the working build folder, and is not kept.
- The views of the ECO were not compared with committed copies in this run.
- Capture cycles in scan mode, as for the release.
