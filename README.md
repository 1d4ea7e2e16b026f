# Sogamoso-DFE

Sogamoso-DFE is the interleave calibration and range combiner of one lidar receiver group. It takes
two 10-bit, 8-way interleaved converters at 4.5 GS/s (converter A at 16 times B's gain), corrects
each sub-ADC with a piecewise-linear table and a differentiator-based skew correction, fuses the two
streams across the saturation knee and sends four 14-bit samples per cycle to the histogram engine.
A background sign-error LMS estimator keeps the 16 tables, 16 skew coefficients, the gain ratio and
B's offset up to date from live returns. The block is one flat level, `sogamoso_dfe`, in ASAP7 at
1.125 GHz, with 16 table RAMs and two snapshot RAMs.

![Globally routed block, run 014](runs/014-global-route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst) and the integration notes are in
[doc/integration.rst](doc/integration.rst).

**Status: not signed off, no GDS.** The block is placed with stitched scan chains, has its clock
tree with the skew schedule and is globally routed with setup and hold met at the flow's own
estimate. Detailed routing now reaches every RAM pin (run 013), and in run 014 everything but the
RAM pins routed clean, but 14,604 violations at the RAM pins were clearing too slowly to finish.
The RAMs are now placed with their pins on the M4 tracks, which gives every pin planar access;
that placement has not been routed yet. There is no GDS and no full `signoff` run on a layout, and
RTL freeze is not declared.

## Targets

Layout figures come from runs 013 and 014 (flow of commits 08c1c44 and 70cd78b on the RTL of
a11abf6), read on run 013's clock-tree database (clock figures, placement parasitics at SS) and
run 014's global-route database (cell figures). Bench, coverage and mutant figures come from
`signoff` on the bench of 2074859.

| target | limit | measured | from |
|---|---|---|---|
| throughput | at least 4.5 GS/s | 4.5045 GS/s | bench `workload`, `signoff` bench check |
| latency, converter port to `hist_data` | at most 20 core cycles | 16.94 cycles | bench `workload` |
| setup at SS, func | met | +0.207 ps after repair at global route, flow's own estimate; not signed off | run 014 |
| hold at SS and FF, both modes | met | met at both corners at global route with a 10 ps repair margin, functional SDC with `scan_en` free, flow's own estimate; not signed off | run 014 |
| hold buffers | under 10% of standard-cell area | 1,381 buffers, 0.95% of 10,638 um2 (`scripts/check_cells.py`) | run 014, global route |
| SLVT share | at most 25% of cells | 15.7% of 79,219 cells | run 014, global route |
| `core_clk` insertion delay | at most 350 ps | 333.7 ps latest, 311.4 ps mean (`scripts/check_clock_tree.tcl`) | run 013, clock tree, placement parasitics |
| skew outside the schedule | at most 80 ps | 43.4 ps | same |
| schedule, every member within 20 ps | table RAMs -60 ps, others 0 | tables -16.4 ps worst, snapshot +0.5, gain ratio +15.8, pending updates -13.4; LMS counters -20.0 ps worst (fails, just over) | same |
| die aspect | 1.59 to 1.61 | 1.600 (216.432 x 135.270 um) | run 014 |
| utilization at floorplan | 52% | 51.97% | run 014 |
| M7 reservation | a third of the tracks, bands of at most 30 um | 33.4%, 4 bands of 17.47 um | run 014 placement (`scripts/check_floorplan.py`) |
| scan chains | 16 chains, one domain each | 16 chains of 90 to 581 flops, all 8,360 scan flops | run 014 placement (`check_floorplan.py`); shift simulated on run 012 (`tests/scan_shift`) |
| cells | about 50,000 planned | 81,546 synthesized (`DIFF_TAPS` = 5) | run 001, run 008 |
| bench mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | `signoff` mutants |
| bench coverage | 90% of lines and branches | 98.3% of lines, 93.9% of branches | `signoff` coverage |
| IR drop | 3% per rail | not measured: needs the routed block | |
| DRC, LVS, routed timing | clean, met | not run: no routed block; run 014 stopped with 14,604 routing violations, all but 7 within 1.5 um of a RAM pin edge | run 014 |

## Open

- No run has finished detailed routing. Runs 010 to 012 stopped with `DRT-0255` at RAM pins,
  because the pins were reached only by vias to M5 and an M5 track lay inside them. With the pins
  between M5 tracks the router reached them (run 013, first iteration clean of `DRT-0255`), but a
  column of vias at the pins' 48 nm pitch left 14,604 violations after six iterations (run 014).
  The RAMs are now placed with their pin centres on M4 tracks, which pin access shows gives every
  RAM pin planar access. A route of that placement is the next run. Without a routed block there
  is no GDS, no hand-off views and no full `signoff` run on a layout, and RTL freeze is not
  declared.
- `signoff` was run once on run 012's global-route database so that every check ran. Lock,
  placement, design, size, macros, crossings, bench, coverage, equiv, rtl, mutants and goals
  passed. Routing, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, corners,
  drc, lvs, power and ir failed for want of a routed block, and record for want of a recorded
  run. Grid (supply pins of buffers added at global route), structure (four unread `cfg_wdata`
  bits) and gatesim (a bench check made before reset could act) failed too. Each of these three
  is fixed, and gatesim passed 22 of 22 afterwards, but grid and structure have not run again on
  a new database. `signoff/pending` lists every miss.
- The LMS group of the skew schedule (the 1,280 counters behind the estimator's counter gates)
  is centred by the tree step, but its earliest member arrives 20.0 ps before the reference on
  run 013's tree, just over the 20 ps allowed. One gate's registers spread over 29.6 ps.
- The cell count is 1.6 times the planned 50,000 at the shortest differentiator. Nothing was
  padded or cut; run 001 has the counts.
- Figures that rest on the RAMs' typical-only Liberty views are estimates.
- CI takes about 30 to 37 minutes from a clean clone, most of it synthesis and placement, against
  the 20 aimed at.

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
| `make route`, `make finish` | the flow through detailed routing, and to GDS |
| `make scan-shift` | shift through every chain of the final netlist, with a cut link and a bad chain list that must fail |
| `make own-checks` | floorplan, scan, cell-mix and clock-tree checks on the final database with their bad cases, the reset simulation and the scan shift |
| `make handoff` | GDS, abstract LEF, a Liberty view for each corner (one session each, from the SDC without its input driving cell), netlist, SPEF, both SDCs and the skew schedule with its measured arrivals, in `build/handoff` |
| `make signoff` | the whole flow, a full `signoff` run, the own checks and the hand-off views |

Every run that decided something is recorded in [runs/](runs/README.rst).
