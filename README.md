# Sogamoso-DFE

Sogamoso-DFE is the interleave calibration and range combiner of one lidar receiver group. It takes
two 10-bit, 8-way interleaved converters at 4.5 GS/s (converter A at 16 times B's gain), corrects
each sub-ADC with a piecewise-linear table and a differentiator-based skew correction, fuses the two
streams across the saturation knee and sends four 14-bit samples per cycle to the histogram engine.
A background sign-error LMS estimator keeps the 16 tables, 16 skew coefficients, the gain ratio and
B's offset up to date from live returns. The block is one flat level, `sogamoso_dfe`, in ASAP7 at
1.125 GHz, with 16 table RAMs and two snapshot RAMs.

![Placed block](runs/008-rtl-placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst) and the integration notes are in
[doc/integration.rst](doc/integration.rst).

**Status: not signed off.** The block is placed. Clock tree with the skew schedule, scan stitching,
routing and the full `signoff` run have not been done.

## Targets

Figures come from the RTL of commit a11abf6, placed by the flow of 64ce28c (run 008), and the bench of fb38cc8.

| target | limit | measured | from |
|---|---|---|---|
| throughput | at least 4.5 GS/s | 4.5045 GS/s | bench `workload`, `signoff` bench check |
| latency, converter port to `hist_data` | at most 20 core cycles | 16.94 cycles | bench `workload` |
| placed setup slack at SS, func | no worse than -0.044 ns at this stage | -0.0003 ns (TNS -0.0003 ns) | run 008 |
| hold at FF | met | not timed yet (no clock tree) | |
| hold buffers | under 10% of cell area | none yet, no hold repair before the tree | run 008 |
| die aspect | 1.59 to 1.61 | 1.600 (216.432 x 135.270 um) | run 008 |
| utilization at floorplan | 52% | 51.97% | run 008 |
| cells | about 50,000 planned | 81,546 synthesized (`DIFF_TAPS` = 5) | run 008; counts by length in run 001 |
| SLVT share | at most 25% of cells | 15.8% of 76,723 cells after placement (`scripts/check_cells.py`) | run 008 |
| bench mutants | 26 of 30, 14 of 20 in control | 27 of 30, 15 of 20 | `signoff` mutants on the bench of this commit |
| bench coverage | 90% of lines and branches | 98.3% of lines, 93.9% of branches | `signoff` coverage, aacfc32 |
| insertion delay, skew, schedule | 350 ps, 80 ps, 20 ps | not built yet | |
| IR drop | 3% per rail | not run yet | |

## Open

- The cell count is 1.6 times the planned 50,000 at the shortest differentiator. Nothing was
  padded or cut; run 001 has the counts.
- Clock tree, skew schedule, scan chains, routing, IR drop, DRC, LVS, crossings, equivalence and
  gate-level simulation have not run. The scan shift simulation is not written yet. The
  four-state reset simulation (`tests/reset_x`) runs on the synthesized netlist only.
- Figures that rest on the RAMs' typical-only Liberty views are estimates.
- CI takes about 27 minutes from a clean clone, most of it synthesis and placement, against the
  20 aimed at.

## Known weaknesses

- The zero-sum rule has no dead band, so on a perfect converter the table entries wander by
  about 0.5 code rms (model, 21 sweeps), and slopes by about 4 LSB.
- A known skew settles about 10% below its value, because the rule holds the mean of the eight
  coefficients at 0 (model `test_dr2_known_skew_settles`).
- While `OFFSET_B` converges, the gain ratio dips by about 0.1% (model, 2-code B offset).
- On live returns B's skew statistic is weak at 1/16 of A's amplitude; B's skew loop is tested
  on a noiseless ramp only.
- The mapper in synthesis relaxes paths up to the slowest one, so the table write path (+56 ps
  before placement) moves by about 40 ps from one synthesis to the next.
- Three of the 30 mutants over all modules and five of the 20 in control logic survive the bench.
  The pong RAM's clock inverted is equivalent in zero-delay simulation. The others change the
  estimator's error sign at single values, converter B's hit count at the `MIN_HITS` boundary,
  the words that snapshot and estimator see after a frame error, or behaviour outside the
  interface's rules (a request sooner than 8 `cfg_clk` cycles after reset, `SLOPE_STEP`
  rewritten while an update is pending).
- The bench's `MIN_HITS` sweep and its check of the last word before a frame error have not been
  seen to fail on a bad design.
- Run 007 showed -11.8 ps of hold at the pong snapshot RAM's write data with ideal clocks, and
  run 008 has nine pins over the 320 ps slew limit. Both are for the repair after the clock tree.

## Use

The test command is `bash .ci/run`, which runs `make ci`. The project needs the installed `signoff`
command, OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD, Yosys with
`read_slang`, Verilator, and Python 3 with numpy and pytest.

| command | what it does |
|---|---|
| `make ci` | `signoff` lock, design, bench, coverage and mutants; the flow through placement with its CI checks, the floorplan and cell-mix checks, the four-state reset simulation and `signoff --early`; model tests and unit benches |
| `make bench` | the top-level bench, every run |
| `make units` | unit benches |
| `make model-test` | reference model studies |
| `make reset-x` | four-state Icarus simulation of the synthesized netlist: no control output unknown after reset |
| `make place` | synthesis, floorplan and placement in `build/flow` |
| `make signoff` | the whole flow and a full `signoff` run |

Every run that decided something is recorded in [runs/](runs/README.rst).
