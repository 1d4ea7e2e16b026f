# Sogamoso-DFE

Sogamoso-DFE is the interleave calibration and range combiner of one lidar receiver group. It takes
two 10-bit, 8-way interleaved converters at 4.5 GS/s (converter A at 16 times B's gain), corrects
each sub-ADC with a piecewise-linear table and a differentiator-based skew correction, fuses the two
streams across the saturation knee and sends four 14-bit samples per cycle to the histogram engine.
A background sign-error LMS estimator keeps the 16 tables, 16 skew coefficients, the gain ratio and
B's offset up to date from live returns. The block is one flat level, `sogamoso_dfe`, in ASAP7 at
1.125 GHz, with 16 table RAMs and two snapshot RAMs.

![Routed block, run 015](runs/015-final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst) and the integration notes are in
[doc/integration.rst](doc/integration.rst).

**Status: not signed off.** Run 015 took the block to GDS, and a full `signoff` run on its final
database passed every check in both modes at SS, TT and FF but three: shift-mode hold and removal on
the reset ports, the slew of the `scan_mode` net, and static IR drop (7.7% on VDD, 6.0% on VSS,
against 3%). Run 017 routed the same database with the ECO step ahead of detailed routing, and
`signoff` slack and electrical now pass in both modes. The power grid has been rebuilt since (1.73%
on VDD in a grid trial) and has not yet been routed. The LMS counters' clock arrivals (24.0 ps
early, against 20 ps) stay open.

## RTL freeze

The RTL is frozen at commit a11abf6, the RTL of every run from 008 on. The run that reached GDS
(run 015) has a die of 216.432 x 135.270 um (aspect 1.600) with the core at (3.456, 2.160) to
(212.976, 133.110), 209.520 x 130.950 um. Later RTL changes go in as ECOs.

## Targets

Layout figures come from run 015 (flow of commit d2d8f13 on the RTL of a11abf6): `signoff`
on the final database (`-j 8 --record`), `make own-checks` on the same database. Bench, coverage
and mutant figures come from the same `signoff` run. Timing and electrical rows come from run 017
(run 015's global route with the ECO of commit 0668820), `signoff --only slack,electrical`.

| target | limit | measured | from |
|---|---|---|---|
| throughput | at least 4.5 GS/s | 4.5045 GS/s | bench `workload`, `signoff` bench check |
| latency, converter port to `hist_data` | at most 20 core cycles | 16.94 cycles | bench `workload` |
| setup, func | met at SS and FF | +13.8 ps at SS, +262 ps at FF | `signoff` slack, run 017 |
| hold, func | met at SS and FF | +7.5 ps at SS, +3.1 ps at FF | same |
| setup, shift | met at SS and FF | +375 ps at SS | same |
| hold and removal, shift | met at SS and FF | hold +7.5 ps at SS, +3.1 ps at FF; removal +74.4 ps at SS, +26.8 ps at FF | same |
| slew, capacitance | Liberty and SDC limits | worst slew 0.295 ns against 0.32 ns at SS | `signoff` electrical, run 017 |
| hold buffers | under 10% of standard-cell area | 1,343 buffers, 0.92% of 10,637 um2 (`scripts/check_cells.py`) | run 015, final |
| SLVT share | at most 25% of cells | 15.6% of 79,197 cells | run 015, final |
| `core_clk` insertion delay | at most 350 ps | 308.3 ps latest, 290.1 ps mean (`scripts/check_clock_tree.tcl`, routed SPEF at SS) | run 015, final |
| skew outside the schedule | at most 80 ps | 38.9 ps | same |
| schedule, every member within 20 ps | table RAMs -60 ps, others 0 | tables +18.4 ps worst, snapshot +4.0, gain ratio +7.8, pending updates -13.4; LMS counters -23.6 ps worst (fails) | same |
| static IR drop | 3% per rail | 7.73% VDD, 6.04% VSS (fails), worst at the top table RAMs; estimate, RAM power from Liberty and the specification's figures | `signoff` ir, run 015 |
| static IR drop, new grid | 3% per rail | 1.73% VDD, 1.54% VSS in the grid trial (not routed yet; estimate) | `make -f flow/Makefile pdn-trial` on run 017's database |
| DRC, LVS, antennas | clean | clean (DRC on 62 of 308 windows as `signoff` samples them; LVS traces metal to cell pins, the kit has no LVS deck) | `signoff` drc, lvs, run 015 |
| die aspect | 1.59 to 1.61 | 1.600 (216.432 x 135.270 um) | run 015 |
| utilization at floorplan | 52% | 51.97% | run 015 |
| M7 reservation | a third of the tracks, bands of at most 30 um | 33.4%, 4 bands of 17.47 um | run 015 final (`scripts/check_floorplan.py`) |
| scan chains | 16 chains, one domain each | 16 chains of 90 to 581 flops, all 8,360 scan flops; every chain shifts on the final netlist (`tests/scan_shift`) | run 015 |
| cells | about 50,000 planned | 81,528 synthesized (`DIFF_TAPS` = 5) | run 001, `signoff` size |
| bench mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | `signoff` mutants, run 015 |
| bench coverage | 90% of lines and branches | 98.3% of lines, 93.9% of branches | `signoff` coverage, run 015 |

## Open

- Static IR drop was 7.7% on VDD and 6.0% on VSS against 3% on the routed grid of runs 015 and
  017. The grid was rebuilt for the table column (doc/plan.rst, Power grid) and reads 1.73% and
  1.54% in a grid trial, with each bump's pad landing on nine strap crossings; with one source a
  bump it reads 2.84%. No routed run has it yet.
- The LMS counters arrive up to 24.0 ps early on the routed tree, against 20 ps. The tree step
  measured its reference before the RAM spines delayed it by 5.4 ps, timed the gates on a wire
  model heavier than the routed one, and left 26 ps between near and far leaves under each gate.
  All three are changed (run 018), which puts the counters at -9.3 to +17.8 ps at global route,
  not yet routed.
- The drop analysis adds the specification's 1.5 mW a table RAM and 5 mW a snapshot RAM on top
  of their Liberty power (3.2 mW each), so it takes 4.7 and 8.2 mW, not the specification's
  figures. This makes the IR figure pessimistic, and it is left so.
- `signoff` has not given SIGNOFF PASS, so the block is not signed off. `signoff/pending`
  lists every miss with its figure.
- The cell count is 1.6 times the planned 50,000 at the shortest differentiator. Nothing was
  padded or cut; run 001 has the counts.
- Figures that rest on the RAMs' typical-only Liberty views are estimates, and so are power and
  IR drop, which take the RAMs' power from Liberty and the specification's figures.
- CI took about 35 minutes from a clean clone, against the 20 aimed at. CI's placement now
  leaves out `repair_design`, which took 10 of them.

## Known weaknesses

- The zero-sum rule has no dead band, so on a perfect converter the table entries wander by
  about 0.5 code rms (model, 21 sweeps), and slopes by about 4 LSB.
- A known skew settles about 10% below its value, because the rule holds the mean of the eight
  coefficients at 0 (model `test_dr2_known_skew_settles`).
- While `OFFSET_B` converges, the gain ratio dips by about 0.1% (model, 2-code B offset).
- On live returns B's skew statistic is weak at 1/16 of A's amplitude; B's skew loop is tested
  on a noiseless ramp only.
- The mapper in synthesis relaxes paths up to the slowest one, so the table write path moves by
  about 40 ps from one synthesis to the next.
- One of the 30 mutants over all modules and two of the 20 in control logic survive. The pong
  RAM's clock inverted and a lane's `host_stage` left out of reset are equivalent at the ports.
  `reg_port` taking a request while `done` is still high differs only with a core clock slower
  than about 5.3 ns.
- The bench's tied-count and MIN_HITS patterns were placed with the mutants in mind, and MIN_HITS
  is tested at 0 and 1 only.
- The scan shift simulation runs all clocks in phase and accepts either polarity of a chain, so a
  link between domains or a swapped pair of flops would pass it. `check_floorplan.py` traces the
  chains and their clock domains in the database.
- The insertion delay includes the SDC's driving cell on the `core_clk` pin.

## Use

The test command is `bash .ci/run`, which runs `make ci`. The project needs the installed `signoff`
command, OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, and Python 3 with numpy and pytest.

| command | what it does |
|---|---|
| `make ci` | `signoff` lock, design, bench, coverage and mutants; the flow through placement with its CI checks, the floorplan and cell-mix checks, the four-state reset simulation and `signoff --early`; model tests and unit benches |
| `make bench` | the top-level bench, every run |
| `make units` | unit benches |
| `make model-test` | reference model studies |
| `make reset-x` | four-state Icarus simulation of the synthesized netlist: no control output unknown after reset |
| `make place` | synthesis, floorplan and placement in `build/flow` |
| `make route`, `make finish` | the flow through detailed routing, with the ECO step (`flow/scripts/eco.tcl`) at its start, and to GDS |
| `make scan-shift` | shift through every chain of the final netlist, with a cut link and a bad chain list that must fail |
| `make own-checks` | floorplan, scan, cell-mix and clock-tree checks on the final database with their bad cases, the reset simulation and the scan shift |
| `make handoff` | GDS, abstract LEF, a Liberty view for each corner (one session each, from the SDC without its input driving cell), netlist, SPEF, both SDCs and the skew schedule with its measured arrivals, in `build/handoff` |
| `make signoff` | the whole flow, a full `signoff` run, the own checks and the hand-off views |

Every run that decided something is recorded in [runs/](runs/README.rst).
