Run 030: release rebuilt, and the skew statistic of ECO 1 placed on it
=========================================================================

Run 030 is ``make signoff`` on a clone of 4287cf7 in an empty build folder on a new machine, with
``signoff`` 1.6d. The release part ran unchanged. The clone was then moved along the commits of
ECO 1's revision (the skew fields' cubic residual, derivative gate and four-window decision) for
ten tries of the ECO on the release's final database. None reached routing.

Release
-------

Synthesis to GDS took 82 minutes (detailed routing 41 minutes on 12 threads, 30.2 GB peak). The
five views rebuilt equal to the committed ones, and the sign-off run read the lock too, because
the clone sat beside the project's own folder::

    SIGNOFF PASS sogamoso_dfe: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: ... setup_slack_ns=0.001602 hold_slack_ns=0.00466 ... synth_cells=81528 ...

``--record`` left runs/signoff.csv unchanged, so every figure equals runs 023, 027 and 029.

Skew statistic
--------------

The reference model (``model/skew_edge_study.py``) measured the late sub-ADC's count against the
mean of the other seven, per window, on the scene of ``test=skew_live`` with B sub-ADC 5 lagging
0.1 sample:

.. list-table::
   :header-rows: 1

   * - coefficient
     - two-point error, every sample
     - cubic residual, gated
   * - 0
     - 4.38 +- 6.73
     - 11.88 +- 4.30
   * - 478 (band's lower edge)
     - 0.73 +- 6.99
     - 6.08 +- 3.52
   * - 956 (expected)
     - -1.65 +- 7.02
     - -0.02 +- 2.76

The two-point error crosses zero near 70% of the expected value, and at the band's edge its lead
is a tenth of its spread, so a coefficient that had just entered the band stepped out again in
most scenes. The residual is unbiased and leads by 1.7 spreads at the edge. With a decision every
window the neighbours' steps still drag the late coefficient back at entry (design review ECO-15),
and the decision on four windows was kept. On the revised RTL of try 8 below,
``scripts/skew_live_seeds.sh`` gives::

    converter b: 39 of 40 seeds pass; failing seeds: 6
    converter a: 25 of 40 seeds pass; failing seeds: 4 5 7 8 9 13 15 21 22 24 27 33 34 36 39
    converter b: 37 of 40 seeds pass; failing seeds: 50 73 74                      (seeds 41 to 80)
    converter a: 26 of 40 seeds pass; failing seeds: 49 55 56 57 58 59 64 65 67 68 71 73 77 79

The RTL of tries 1 to 7, which counts the same samples a cycle earlier, gave 40 and 33 of seeds 1
to 40 and 36 and 21 of seeds 41 to 80, so the two differ only by chance. Every miss steps once
out of the band just after entering it.

The ECO's bench passes all 22 runs of tb/runs.txt, the six ``skew_live`` runs among them, where
run 028's build failed B at seeds 2 and 3 and A at all three.

ECO tries
---------

.. list-table::
   :header-rows: 1

   * - try
     - patch
     - stopped at
     - fix that followed
   * - 1
     - 11,325 cells added, 5,071 removed
     - ``eco_netlist``: 50 new registers of sample 0's residual missing; random patterns took ``es != 0`` for the release's ``e != 0``
     - nets fed by a new register are copied gate by gate
   * - 2
     - same
     - ``repair_design``: RSZ-3006, no buffer in front of a held released load
     - a buffer of its own for a released net's new loads (8 or more, then 4 or more)
   * - 3
     - same, 585 such buffers
     - setup -733 ps before repair, -434 ps after it, on ``word_cubic``: 27 gate levels of ripple adders
     - the residual in carry-save rows and prefix adders, the zero test without a carry chain
   * - 4
     - 11,690 added, 5,035 removed
     - setup -90.6 ps on ``u_fusion.scaled_carry``: synthesis kept fusion's copy of a delayed B sample, which the patch took as a new register
     - a new register pairs with a released-only register of the same next state in any module
   * - 5
     - 8,615 added, 2,189 removed, 492 buffers
     - setup -86.5 ps after sizing (a lane's ``product_sum``, with 49 ps of one such buffer), -53.5 ps after Vt swaps on ``word_cubic``; 2 overlaps (DPL-0033)
     - no such buffers; released loads of touched nets freed for ``repair_design``
   * - 6
     - same
     - RSZ-3006 on a released buffer that drives a touched net
     - every released load of a touched net freed, each keeping its master
   * - 7
     - same, 9,616 loads freed, 81 masters restored
     - setup -207 ps after sizing, -160 ps after Vt swaps (60 endpoints, all ``word_cubic``); 1 overlap
     - the residual summed from the estimator's own word registers, a cycle later
   * - 8
     - 10,174 added, 3,126 removed
     - setup -322 ps after sizing, -236 ps after Vt swaps (84 endpoints, all ``word_cubic``); 1 overlap. Before repair a word register's sign bit drove 35 loads (290 ps) and a released inverter 24 more (347 ps), then 14 gates
     - the partial sums registered as two carry-save rows, so that no stage has a full carry chain
   * - 9
     - 10,520 added, 3,109 removed
     - setup -137 ps after sizing (a released ``slp_sign`` register, whose nets gained the new loads), -24.5 ps after Vt swaps on ``word_cubic`` (5 endpoints, -80 ps in all); ``_146202_`` (AND2x2) overlaps ``_146201_`` (INVx2) after repair, the same in a second run. A database saved before the legalization showed ``_146201_`` as INVx1 in the release. Giving back the master only after hold repair restored none, so the Vt step had widened it
     - a released cell that the Vt step or hold repair widens keeps the new Vt at its own drive strength, or its own master
   * - 10
     - same
     - the Vt step widened 2 released cells, which kept their width; setup as in try 9. Its legalization had not ended when this record was written
     - 

The worst path of try 5 before repair, from the lane's register to a partial sum::

    g_lane[1].u_skew_a.out_z[7]$_DFF_P_/QN (SDFHx1)       123.2  474.4
    eco1_isolation_332/Y (BUFx4)                            81.1  629.6
    ... 14 gates of the carry-save rows and prefix adder ...
    u_lms.g_conv[0].word_cubic[1][19]$_DFF_P_/D              0.6 1560.1
    slack (VIOLATED)                                             -391.5

In tries 3 to 7 the residual's partial sums took the incoming word straight from the lanes'
``skew_corr`` registers, as the two-point pair sums do, but with two to four more carry-save levels
and a prefix adder, and the ECO places the new gates at the centre of their pins with no buffering.
Try 8 summed the residual from the estimator's own word registers a cycle later, and try 9 split
it at a register of two carry-save rows, which took setup after Vt swaps from -160 ps to -24.5 ps.
What remains is the load that the new adders put on the word registers' sign bits and on the
released nets of the two-point error. The next steps are a sign-bit copy for the residual's rows
that takes load off the released registers, and then routing, after which the ECO's own SLVT step
takes the paths under 3 ps.

Not checked
-----------

- No database, views or sign-off of the revised ECO exist. Run 028's ``SIGNOFF PASS
  sogamoso_dfe_eco1`` is of the ECO's first build.
- The ECO's coverage and mutants on the revised RTL ran outside this record, and gate-level
  simulation needs the database.
- The release's own checks (``make own-checks``) ran in this clone after its sign-off. Every one
  passed, with its bad cases failing, except ``make bench``, which fails only its two listed runs
  (``skew_live`` and ``register_port`` at a 30 ns core clock).
