Run 033: ECO 1 with a patch that matches only nets of equal support
=====================================================================

Run 033 is the revised ECO 1 made again on run 030's release database, in a second clone that
shares run 030's release results. Placement and routing are those of run 032 (new cells spread by
global placement with the released cells held). Two changes came in after run 032's sign-off:

- The netlist patch reuses a routed net only where it reads exactly the registers and ports that
  the patched netlist's net reads, and the simulation that names the nets runs 65,536 patterns, half
  of them with each register word at a bound (zero, all ones, the signed limits, one, all ones but
  bit 0) or with a run of ones or zeros at its bottom. A net that is at one level in all but 64
  patterns or fewer is copied from the patched netlist.
- Repair of the ECO's nets keeps a 10% slew margin.

Patch
-----

Sign-off's equivalence check was run alone (``--only equiv``) on the placed and repaired database
of each patch, from a scratch copy of the configuration that names ``5_3_eco_placed.odb``, before
any routing:

.. list-table::
   :header-rows: 1

   * - patch
     - cells added, removed
     - registers whose next state differs
   * - run 032 (4,096 uniform patterns)
     - 10,520, 3,109
     - 517 (routed run 032)
   * - near-constant nets copied
     - 10,991, 3,385
     - 512: every ``skw`` and ``skw_hits`` register of the estimator
   * - and equal support required
     - 11,103, 3,365
     - 26 high bits of ``skw``
   * - and 8,192 patterns with word bounds
     - 10,791, 3,045
     - 36 high bits of ``skw``
   * - and runs of ones or zeros, 8,192 patterns
     - 10,922, 3,088
     - 1, ``u_lms.g_conv[0].skw[0][14]``
   * - the same with 65,536 patterns (run 033)
     - 10,927, 3,103
     - none

The ``skw_hits`` counters of the first patch had taken a routed net whose cone lacked the lanes'
``pending`` flags and the estimator's ``state`` and ``window_count``: it equalled the new next state
on every pattern, because the group-of-four clear that it missed is rare. The last miss was a carry
term of the release's ``skw`` adder that differs from the patched netlist's only at values such as
0xFBFF with a step of +1, in 6 of 65,536 patterns. Equal values remain no proof: a match that
differs in rarer states than the patterns reach is found only by sign-off's equivalence check.

The patch is 4 minutes and 3.3 GB at 65,536 patterns (``eco-netlist-bad`` measured). Its two bad
cases still fail as they must.

Placement and routing
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 032
     - run 033
   * - cells added: patch, split buffers, repair, hold
     - 10,520, 1,066, 93, 35 (11,714)
     - 10,927, 1,219, 142, 28 (12,316)
   * - cells removed
     - 3,109
     - 3,103
   * - fullest 10 um bin after placement
     - 80%
     - 80%
   * - setup at placement after the Vt step
     - +0.07 ps
     - +0.10 ps, then -9.8 ps at one lane endpoint with one released cell back to its footprint
   * - nets that lose their wires
     - 45,627
     - 47,053
   * - violations by routing iteration
     - 24,904, 3,167, 2,459, 141, 4, 1, 1, 0
     - 25,140, 3,305, 2,518, 136, 14, 8, 7, 7, 0
   * - detailed routing, 12 threads
     - 36 min 46 s
     - 44 min 30 s
   * - routed wire length (release: 392.1 mm)
     - 450.5 mm
     - 452.7 mm
   * - setup at SS before and after the SLVT step
     - -35.7 ps, then +4.0 ps (183 cells)
     - -18.6 ps, then +3.6 ps (245 cells in two rounds)
   * - ``core_clk`` insertion delay, skew outside the schedule
     - 324.9 ps, 52.0 ps
     - 325.6 ps, 52.6 ps

``033-eco1.png`` shows the routed ECO with its cells marked.

Clock slew
----------

The first sign-off run on this database passed every check that it reached (equiv, frozen, slack,
electrical, routing, drc, lvs, gatesim among them) but one::

    FAIL  clocks       26 of 28 items passed, 880 s
            fail slew/func/TT: 61.331 ps (at most 60), u_lms.g_conv[1].word_cubic[2][46]$_DFF_P_/CLK; 6 of 8975 pins over

Each new flop takes the clock leaf of its nearest peer, and the new flops of the estimator gathered
on a few leaves: ``clknet_leaf_254`` went from the release's load to 45 sinks, against 28 on the
release's fullest leaf. The run was stopped, and the SLVT step now first swaps the buffer of every
leaf with more sinks than 28 to the SLVT flavour of its footprint (14 leaves, no wire changed).
The setup swaps that follow found nothing under 3 ps (setup +3.7 ps, hold +3.0 ps in the step's own
timing). The list of the first SLVT step's 245 swaps was overwritten by the second step's empty
one, because the database was not routed again. A clean ``make eco`` runs both swaps in one step.

Sign-off
--------

The second sign-off run, on the database with the leaf buffers swapped, first failed ``frozen``,
because the [frozen] table's clock tree counts a buffer's master::

    FAIL  frozen       6 of 7 items passed, 303 s
            fail clock_tree: 14 changes: clkbuf_leaf_103_core_clk_root_regs (was BUFx12f_ASAP7_75t_L ...
            is BUFx12f_ASAP7_75t_SL ...) ... and 9 more

The SLVT step now writes the swapped leaf buffers to a report that ``eco-vt`` compares with
``eco/eco1/clock_leaves.txt``, and the netlist step lists them under the table's ``except`` with
the reason. The third run::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
    PASS  clocks       28 of 28 items passed
    PASS  goals        10 of 10 items passed
    SIGNOFF PASS sogamoso_dfe_eco1: 30 passed; not applicable: antenna, levels, faults, record

Setup is +3.7 ps at SS and hold +5.3 ps at FF, the goals read 12,316 cells added, 3,103 removed
and 42,400 nets rerouted, and mutants 28 of 30 (19 of 20 in control) with coverage at 98.9% of
lines and 94.8% of branches.

``make eco-own-checks`` on the same database passed every check but one: the ECO bench (22 of 22
runs), the unit benches, the netlist step's bad cases, the clock tree (insertion 325.0 ps, skew
51.9 ps, every schedule group within its 20 ps), its bad case, the four-state reset simulation and
the scan shift of all 16 chains. The floorplan check failed::

    FAIL utilization: 55.67% = (11061.2 synthesized + 4213.4 macro um2) / 27436.6 um2 core, target 52 +-2

The release reads 51.97%, and the ECO's new logic adds about 1,000 um2 on the locked core. It
stands in signoff/pending as ``eco1_utilization``. ``check_cells.py``, which ``check-final`` runs
after the floorplan check, was run by hand: SLVT 15.3% of 88,551 cells, hold buffers 0.90% of the
cell area. The hand-off views, the hold-only views (within 0.1 ps of flat timing) and the resolved
SDCs were written from this database.

Not checked
-----------

- The database was made in a clone on run 030's release database, not by a clean ``make
  signoff`` of the landing commit, and the SLVT step ran twice on it (see the README).
- The release configuration was not signed off again in this run; its figures are run 030's.
