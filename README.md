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
| die aspect | 1.59 to 1.61 | 1.600 (216.432 x 135.270 um) | run 008 |
| utilization at floorplan | 52% | 51.97% | run 008 |
| cells | about 50,000 planned | 81,546 synthesized (`DIFF_TAPS` = 5) | run 008; counts by length in run 001 |
| SLVT share | at most 25% of cells | 15.0% after placement | run 008 |
| bench mutants | 26 of 30, 14 of 20 in control | 27 of 30, 15 of 20 | `signoff` mutants on the bench of this commit |
| insertion delay, skew, schedule | 350 ps, 80 ps, 20 ps | not built yet | |
| IR drop | 3% per rail | not run yet | |

## Open

- The cell count is 1.6 times the planned 50,000 at the shortest differentiator. Nothing was
  padded or cut; run 001 has the counts.
- Clock tree, skew schedule, scan chains, routing, IR drop, DRC, LVS, crossings, equivalence and
  gate-level simulation have not run. The four-state reset simulation and the scan shift
  simulation are not written yet.
- Figures that rest on the RAMs' typical-only Liberty views are estimates.

## Use

The test command is `bash .ci/run`, which runs `make ci`. The project needs the installed `signoff`
command, OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD, Yosys with
`read_slang`, Verilator, and Python 3 with numpy and pytest.

| command | what it does |
|---|---|
| `make ci` | `signoff` lock, design, bench and mutants; the flow through placement with its CI checks, the floorplan check and `signoff --early`; model tests and unit benches |
| `make bench` | the top-level bench, every run |
| `make units` | unit benches |
| `make model-test` | reference model studies |
| `make place` | synthesis, floorplan and placement in `build/flow` |
| `make signoff` | the whole flow and a full `signoff` run |

Every run that decided something is recorded in [runs/](runs/README.rst).
