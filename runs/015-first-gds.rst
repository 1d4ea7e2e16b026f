Run 015: first GDS and first full sign-off run
=============================================

Run 015 is the flow of commit d2d8f13 from placement on: macro placement with the RAM pins on the
M4 tracks (383d07e), placement, the clock tree with measured spine sizes, global route, and
detailed route on 12 threads (08ab448). It reached GDS, and ``signoff run`` then ran every check
on the final database in both modes.

Clock tree
----------

The first tree of this run, with commit a3e2ba4's spine step, left the table RAMs 50 ps early.
The step estimated each spine root size from a fixed table of extra delays (0 to 52 ps), while on
the 16-RAM spine the measured spread was 0 to 190 ps, and its four passes swung between taps::

    Pass 2, table_rams: BUFx12f_ASAP7_75t_L on clkbuf_0_core_clk_root, mean arrival 196.5 ps, target 246.5 ps.
    Pass 3, table_rams: BUFx2_ASAP7_75t_L on clkbuf_0_core_clk_root, mean arrival 328.7 ps, target 246.5 ps.

That tree was routed only far enough to see the RAM pins (below). The step now times all four
root sizes on the current tap in each pass and moves to the tap and size estimated closest
(d2d8f13). On the same placement::

    table_rams: BUFx4f_ASAP7_75t_L on delaybuf_6_core_clk kept, 1.1 ps from the target.
    snapshot_rams: BUFx12f_ASAP7_75t_L on clkbuf_4_5_0_core_clk_root_regs kept, 2.7 ps from the target.

The step takes 25 minutes instead of 13. Global route then gave 0 overflow, 514,676 um, 110 hold
buffers and no antenna violation.

Detailed route
--------------

With the RAM pin centres on M4 tracks the router converged. The first tree's database gave 23,525
violations after iteration 0 and 2,403 after iteration 1, against 39,027 and 18,564 in run 014,
and was stopped there. The final tree's database routed clean in 61 minutes on 12 threads:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - time
   * - 0
     - 23,596
     - 20 min
   * - 1
     - 2,511
     - 22 min
   * - 2
     - 1,799
     - 12 min
   * - 3
     - 28
     - 6 min
   * - last three
     - 2, 2, 0
     - 1 min

The routed block has 389,022 um of wire and 819,277 vias. Peak memory was 26.8 GB.

Sign-off
--------

``signoff run signoff/sogamoso_dfe.toml -j 8 --record`` on the final database.
The verdict, with each check's line (63 minutes)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 82 s
    PASS  design       14 of 14 items passed, 90 s
    PASS  size         2 of 2 items passed, 92 s
    PASS  structure    7 of 7 items passed, 102 s
    FAIL  grid         7 of 8 items passed, 108 s
    PASS  equiv        6 of 6 items passed, 266 s
    PASS  crossings    11 of 11 items passed, 291 s
    OPEN  electrical   9 of 13 items passed, 308 s
    FAIL  parasitics   3 of 4 items passed, 313 s
    OPEN  slack        39 of 45 items passed, 317 s
    FAIL  corners      11 of 12 items passed, 317 s
    PASS  macros       11 of 11 items passed, 319 s
    FAIL  lvs          7 of 8 items passed, 506 s
    PASS  bench        17 of 17 items passed, 958 s
    FAIL  exceptions   3 of 4 items passed, 988 s
    FAIL  constrained  19 of 20 items passed, 989 s
    FAIL  clocks       28 of 29 items passed, 989 s
    FAIL  sdc          23 of 24 items passed, 991 s
    FAIL  power        6 of 7 items passed, 1451 s
    PASS  coverage     3 of 3 items passed, 1718 s
    FAIL  routing      5 of 6 items passed, 1964 s
    PASS  gatesim      22 of 22 items passed, 2082 s
    FAIL  drc          3 of 4 items passed, 2115 s
    OPEN  ir           0 of 2 items passed, 2155 s
    PASS  mutants      2 of 2 items passed, 2350 s
    PASS  rtl          6 of 6 items passed, 3741 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL sogamoso_dfe (not signed off): 14 passed; failed: grid, routing, power, drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions, record; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures::

    figures: bench_output_gsps=4.5045 bench_latency_cycles=16.94 synth_cells=81528 die_area_um2=29277 core_area_um2=27437 cell_area_um2=10637 wire_length_um=3.8902e+05 \
    power_mw=125.79 period_ns=0.888 setup_slack_ns=0.011381 hold_slack_ns=-0.056583 timed_endpoints=35268 exceptions=22 excepted_endpoints=764 max_delays_ns=0.888 die_aspect=1.6

Every check passed on the layout except these three:

- slack: shift mode only. Each reset port reaches the two flops of its synchronizer directly in
  shift mode, with its input delay counted from the clock's mean arrival, and those flops sit
  late on their trees. Removal missed by 56.6 ps at SS and 38.5 ps at FF
  (``core_rst_n`` to ``u_reset_core.release_n[0]``), hold by 31.9 ps at SS
  (``core_rst_n`` to ``u_reset_core.retime``). The flow repairs hold in functional mode only,
  where these paths are asynchronous.
- electrical: 9 pins over the 0.32 ns slew limit at SS, worst 0.445 ns. They are the loads of the
  ``scan_mode`` inverter (INVx1), which drives the reset bypass of all four domains across the
  die. Case analysis holds ``scan_mode`` constant, so ``repair_design`` left the net alone.
- ir: 7.73% (54.1 mV) on VDD and 6.04% (42.3 mV) on VSS, against 3%. The worst points are the
  top table RAMs of the centre column. The average drop alone is 17.8 mV on VDD, so the grid is
  short of the limit across the whole block, and by about twice as much over the table column.
  The grid has M5 stripes of 0.12 um and M6 stripes of 0.288 um at a 5.4 um pitch, M7 straps of
  0.544 um at 10.8 um only between the reserved bands, and M8 and M9 straps of 1.6 um at 21.6 um.
  The VDD feed points lie at y = 9.4, 52.6 and 95.8 um, and the worst point is at y = 124.9 um.

The other failures (grid, routing, parasitics, corners, drc, lvs, power, clocks, sdc, constrained,
exceptions and record) were pending rows written before the block was routed. These checks now
pass, so ``signoff`` asks for the rows to be removed, and they are. The run wrote its 16 main
figures to ``runs/signoff.csv``. Power is 125.8 mW on the bench workload, an estimate because the
RAMs' power comes from Liberty and the specification's figures.

Worst slack in each mode and corner (ns, extracted parasitics, 5% OCV):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
     - recovery
     - removal
   * - func
     - SS
     - +0.0114 (``u_reg_file.align[1]`` to ``u_fusion.scaled_sum[26]``)
     - +0.0064 (``scan_in[0]`` to ``u_lms.g_conv[1].slp[7][10]``)
     - +0.589
     - -
   * - func
     - TT
     - +0.2037 (table RAM read to its write data)
     - +0.0063
     - +0.666
     - -
   * - func
     - FF
     - +0.2582 (``adc_a_valid`` to ``u_rx_a.entry[28]``)
     - +0.0038 (``scan_in[0]`` to ``u_lms.g_conv[1].slp[7][10]``)
     - +0.707
     - -
   * - shift
     - SS
     - +0.3758
     - -0.0319 (``core_rst_n`` to ``u_reset_core.retime``)
     - +5.918
     - -0.0566 (``core_rst_n`` to ``u_reset_core.release_n[0]``)
   * - shift
     - TT
     - +0.5444
     - -0.0260
     - +5.933
     - -0.0447
   * - shift
     - FF
     - +0.6386
     - -0.0232
     - +5.939
     - -0.0385

Own checks
----------

``make own-checks`` on the final database:

- ``check-final``: utilization 51.97%, die 216.432 x 135.270 um (1.600), core
  209.520 x 130.950 um, keep-outs, pin sides, macro orientation, M7 bands (33.4% of the tracks,
  widest 17.47 um), 8,360 scan flops in 16 chains, SLVT 15.6% of 79,197 cells, hold buffers
  0.92% of 10,637 um2. All pass, and the four bad cases fail.
- ``clock-tree`` with the routed SPEF at SS: insertion delay 308.3 ps latest (mean 290.1 ps),
  skew 38.9 ps, tables -51.5 ps mean with the worst 18.4 ps late of -60, snapshot +4.0, gain
  ratio +7.8, pending updates -13.4. The LMS counters fail at -23.6 ps
  (``u_lms.g_conv[1].skw_hits[7][10]``). The tree step centred each counter gate within 1 ps
  with placement parasitics, and the routed tree moved the counters 9.5 ps early on the mean
  against the reference. The same check with the group split by gate (a schedule file kept
  outside the project) gives converter A's 640 counters -5.1 ps on the mean and -20.4 ps worst,
  and converter B's -13.9 ps and -23.6 ps, so B's gate is off centre and A's subtree alone spreads
  over about 30 ps. The shifted schedule fails the table RAMs, as it must.
- ``reset-x``: no control output unknown after reset; fails with no reset, as it must.
- ``scan-shift``: all 16 chains shift on the final netlist; a cut link and a bad chain list
  fail, as they must.

Hand-off
--------

``make handoff`` on the same database wrote the GDS (the merge step wrote it again from the same
database, at the same size), the abstract LEF, the netlist, the SPEF, both SDCs, the scan chain
list, the skew schedule with the clock-tree check's report, and a Liberty view for each corner,
each in a session of its own. The views time ``hist_data[0]`` at 381 ps from ``core_clk`` in the
slow view and 224 ps in the fast one (first table entry). Their timing rests on the RAMs'
typical-only views, so it is an estimate.

Next
----

- An ECO stage ahead of the fillers for the shift-mode reset paths and the ``scan_mode`` net
  (run 016).
- The power grid: wider or denser M8 and M9 straps and a denser M5 and M6 grid, judged by
  ``signoff --only ir`` on a routed database, and a look at how the table RAMs' supply pins
  (reached only from M5) take their 1.5 mW each.
- The LMS counter gates: a tighter subtree below each gate (A's spreads over about 30 ps), and
  each gate's delay chosen with parasitics closer to the routed ones.
