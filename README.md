# Sogamoso-DFE

Sogamoso-DFE is the interleave calibration and range combiner of one lidar receiver group. It takes
two 10-bit, 8-way interleaved converters at 4.5 GS/s (converter A at 16 times B's gain), corrects
each sub-ADC with a piecewise-linear table and a differentiator-based skew correction, fuses the two
streams across the saturation knee and sends four 14-bit samples per cycle to the histogram engine.
A background sign-error LMS estimator keeps the 16 tables, 16 skew coefficients, the gain ratio and
B's offset up to date from live returns. The block is one flat level, `sogamoso_dfe`, in ASAP7 at
1.125 GHz, with 16 table RAMs and two snapshot RAMs.

![Routed block after ECO 1, run 024, the ECO's cells in magenta](runs/024-eco1.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst) and the integration notes are in
[doc/integration.rst](doc/integration.rst).

## Releases

| version | design | commit | run | verdict | signed off |
|---|---|---|---|---|---|
| 1.0 | frozen RTL of a11abf6, database and views of 33f0110 | d441af0 | 023 | `SIGNOFF PASS sogamoso_dfe: 28 passed`; `make bench` fails its two listed runs | no |
| 1.1 | release 1.0 with ECO 1 (eco/eco1) on its final database | 8779af1 for run 024; the later commits add the records, the ECO's views and pending rows, and fix two own checks | 024 | `SIGNOFF PASS sogamoso_dfe: 28 passed`; `SIGNOFF FAIL sogamoso_dfe_eco1: 23 passed; failed: coverage, mutants, gatesim, goals; open: bench`, and judged again with the pending rows, `SIGNOFF OPEN sogamoso_dfe_eco1: 25 passed; open: bench, coverage, mutants, gatesim, goals` | no |

A clone carries no tags, so the releases are named here by commit. ECO 1 fixes the register port
after a `cfg_rst_n` at any ratio of the clocks. It leaves the skew correction as it was, because
rounding its product to nearest did not bring B's skew loop within tolerance either. Release 1.1 is
not signed off: the ECO configuration's estimator run fails, so coverage, mutants and gate
simulation are not judged, the ECO added 145 cells against the plan's 140, and the skew loops of
both converters still miss their tolerance on live returns. All of these stand in signoff/pending.

Run 024 is `make signoff` on a fresh clone. It did not build the release database again: run 023's
flow results were copied in with their dates set after the checkout's, the release's flow inputs
being those of 33f0110, and run 023 had rebuilt them from a clean checkout identical to run 022.
`make signoff` rebuilt the ECO on it from eco/eco1, wrote both configurations' views and signed
off both. Its record is [runs/024-release-1.1.rst](runs/024-release-1.1.rst). The views of release
1.0 are in [views/](views/) and those of release 1.1 in [views/eco1/](views/eco1/).

## RTL freeze

The RTL is frozen at commit a11abf6, the RTL of every run from 008 on. Each run that reached GDS
(runs 015 and 019 to 023) has a die of 216.432 x 135.270 um (aspect 1.600, 29,277 um2, inside the
locked outline goal) with the core at (3.456, 2.160) to (212.976, 133.110), 209.520 x 130.950 um.
Later RTL changes go in as ECOs.

## Targets

Figures are those of release 1.1, the ECO 1 database of run 024 (`signoff` 1.6d, `-j 6
--record`, runs/signoff.csv), with release 1.0's from runs 023 and 024 where they differ. The RTL
is that of a11abf6 with eco/eco1/rtl.patch.

| target | limit | release 1.1 (ECO 1) | release 1.0 | from |
|---|---|---|---|---|
| throughput | at least 4.5 GS/s | 4.5045 GS/s | same | bench `workload`, `signoff` bench |
| latency, converter port to `hist_data` | at most 20 core cycles | 16.94 cycles | same | bench `workload` |
| setup, func | met at SS and FF | +1.1 ps at SS, +274.7 ps at FF | +1.6, +275.2 | `signoff` slack |
| hold, func | met at SS and FF | +7.4 ps at SS, +5.3 ps at FF | +7.6, +4.7 | same |
| setup, shift | met at SS and FF | +393.7 ps at SS, +644.3 ps at FF | same | same |
| hold, shift | met at SS and FF | +7.4 ps at SS, +5.3 ps at FF | +7.6, +4.7 | same |
| slew, capacitance | Liberty and SDC limits | none over | same | `signoff` electrical |
| hold buffers | under 10% of standard-cell area | 1,417, 0.97% of 10,649 um2 | 1,417, 0.97% of 10,645 um2 | `scripts/check_cells.py` |
| SLVT share | at most 25% of cells | 15.6% of 79,382 | 15.6% of 79,338 | same |
| `core_clk` insertion delay | at most 350 ps | 321.7 ps latest, 301.4 ps mean | 320.1, 300.5 | `scripts/check_clock_tree.tcl`, routed SPEF at SS |
| skew outside the schedule | at most 80 ps | 49.2 ps | 47.7 ps | same |
| schedule, every member within 20 ps | table RAMs -60 ps, others 0 | worst member: tables +7.0 (mean -56.5), snapshot +3.2, gain ratio +10.4, LMS counters -7.4, pending updates -10.6 | tables +7.4, others within 10.1 | same |
| static IR drop | 3% per rail | 1.73% VDD (12.1 mV); estimate, RAM power from Liberty and the specification's figures | same | `signoff` ir |
| DRC, LVS | clean | clean (LVS traces metal to cell pins, the kit has no LVS deck) | same | `signoff` drc, lvs |
| antennas | clean | not checked: the kit's LEFs carry no antenna rules | same | `signoff` antenna |
| die aspect, outline | 1.59 to 1.61, 28,980 to 29,570 um2 | 1.600, 29,277 um2 (216.432 x 135.270 um) | same | `signoff` goals |
| M7 reservation | a third of the tracks, bands of at most 30 um | 33.4%, 4 bands of 17.47 um | same | `scripts/check_floorplan.py` |
| scan chains | 16 chains, one domain each | 16 chains, all 8,360 scan flops, traced and shifted on the final netlist; the ECO's 6 new flops are plain and off the chains (eco/eco1/off_scan.txt) | 16 chains, 8,360 flops | `tests/scan_shift`, `scripts/check_floorplan.py` |
| cells | about 50,000 planned | 79,382 placed; the patched RTL synthesizes to 81,187, the reference for equivalence | 81,528 synthesized, 79,338 placed | `signoff` size |
| register port, reset of either domain | any clock ratio | `register_port` passes at core 0.888, 25, 30 and 100 ns with `cfg_clk` at 8 ns, and with `cfg_clk` at 0.5 and 2 ns | fails at 30 ns (listed) | `make eco-bench`, `signoff` bench |
| function on live returns | every coefficient tracked | B's and A's skew coefficients miss their tolerance (listed) | same | `make eco-bench`, `test=skew_live` |
| bench mutants | 26 of 30, 14 of 20 in control | not judged while `estimator` fails; 29 of 30 and 18 of 20 without that run | 29 of 30, 19 of 20 | `signoff` mutants |
| bench coverage | 90% of lines and branches | not judged while `estimator` fails; 98.8% and 94.8% without that run | 98.8%, 94.6% | `signoff` coverage |
| ECO size | the plan's goals | 145 cells added (goal 140), 101 removed (105), 530 nets rerouted (1,200) | | `signoff` frozen, goals |
| hand-off views | LEF and Liberty for each mode at SS and FF, committed | written by run 024 and committed under views/eco1/ with hold-only views; the second judgment of run 024 found the 5 equal | the 5 committed views rebuilt equal (run 024) | `signoff` rebuilt |

## Open

These stand in signoff/pending. For the release 1.0 configuration:

- `bench_skew_live`: with B sub-ADC 5 lagging by 0.1 sample under the workload's returns, its
  skew coefficient stays between 0 and 16 over 80 us and ends at 8, against an expected 956.
- `register_port_slow_core`: at a core clock of 30 ns a read made right after a configuration
  reset that cut a write returns the cut write's data. ECO 1 fixes this.

For the ECO 1 configuration:

- `eco1_bench_skew_live`, `eco1_bench_skew_live_a`: the skew loops miss their tolerance as in
  release 1.0. Round-to-nearest was tried on the same database and B's coefficient ran on to about
  twice its value. In the model a random rounding term kept B within tolerance in 3 of 3 seeds, but
  it is not built, because the bench's exact reference would have to model the random sequence.
- `sogamoso_dfe_eco1:bench:run/test=estimator` and `eco1_bench_estimator`: the estimator run's
  quiet-scene step fails on the ECO's RTL, also with the release bench. The flush moves the
  register accesses after `cfg_rst_n`, and that step, with about three decisions in 195 windows,
  is sensitive to such a shift. The coverage, mutants and gate-simulation rows follow from it.
- `sogamoso_dfe_eco1:goals:cells_added`: 145 cells against the plan's 140, because repair put 30
  buffers on the accept net of 47 loads.
- `eco1_units_control_smoke`: the unit bench reads the window count one window ahead of the
  segment pointers, which its check does not allow, since the flush moved its access times.

Known differences from the specification's figures:

- The cell count is 1.6 times the planned 50,000 at the shortest differentiator (81,528
  synthesized, 79,338 placed). Nothing was padded or cut; run 001 has the counts.
- The drop analysis adds the specification's 1.5 mW a table RAM and 5 mW a snapshot RAM on top
  of their Liberty power (3.2 mW each), so it takes 4.7 and 8.2 mW, not the specification's
  figures. This makes the IR figure pessimistic, and it is left so. The figure also rests on
  the SoC's bump pads landing on nine strap crossings each (doc/integration.rst); with one
  source a bump the grid trial of run 017 read 2.84%.

Other open items:

- The worst setup path, a sign counter of converter B, has 1.1 ps left at SS after the ECO
  (1.6 ps in release 1.0). It is far from the ECO's cells, and the loss was not traced.
- Antennas are not checked, because the kit's LEFs carry no antenna rules.
- The Liberty views read hold at the block's edge up to 42 ps (SS) and 21 ps (FF) better than
  flat timing, because the model writer gives each output one arc, from its latest path. The
  hold-only views under views/hold/ (release 1.0) and views/eco1/hold/ (release 1.1) move every
  arc to the earliest path and read hold within 0.1 ps of flat timing (`views-read-hold`, run 024's
  database); setup read through them is optimistic.
- The interface asks for `cfg_rst_n` pulses of at least 3 `cfg_clk` cycles and for the first
  request in the second cycle after the release (design review ECO-1 and ECO-2). Neither limit is
  tested, and the release logic behind them is unchanged.
- One new mutant survives in `reg_port` (`!done_sync` stuck at 1 in accept) and has no test.
- Capture cycles in scan mode are timed in neither mode, and there are no ATPG patterns.
- Figures that rest on the RAMs' typical-only Liberty views are estimates, and so are power and
  IR drop, which take the RAMs' power from Liberty and the specification's figures.
- CI took 10 minutes 58 seconds on a clean clone of commit 970b206 with an empty HOME. CI's
  placement leaves out `repair_design`, which took 10 minutes.

## Known weaknesses

- The zero-sum rule has no dead band, so on a perfect converter the table entries wander by
  about 0.5 code rms (model, 21 sweeps), and slopes by about 4 LSB.
- A known skew settles about 10% below its value, because the rule holds the mean of the eight
  coefficients at 0 (model `test_dr2_known_skew_settles`).
- While `OFFSET_B` converges, the gain ratio dips by about 0.1% (model, 2-code B offset).
- On the same live returns A's skew statistic is weak too: A's check passes on dense, wide
  pulses (bench `estimator`), and the model leaves A sub-ADC 5 with a 0.05-sample lag within a
  step of 0 on the workload's pulses.
- The mapper in synthesis relaxes paths up to the slowest one, so the table write path moves by
  about 40 ps from one synthesis to the next.
- One of the 30 mutants over all modules and one of the 20 in control logic survive: the pong
  RAM's clock inverted and a lane's `host_stage` left out of reset. tb/notes.rst gives the
  argument that both are equivalent at the ports.
- The bench's tied-count and MIN_HITS patterns were placed with the mutants in mind, and MIN_HITS
  is tested at 0 and 1 only.
- The scan shift simulation runs all clocks in phase. A link between clock domains is caught by
  the chain trace's clock comparison only. 330 of the 8,360 captured bits are unknown in
  simulation and are checked as unknown.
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
| `make scan-shift` | trace every chain of the final netlist against `scan_chains.txt` for order, clock and polarity, then load, capture and unload it bit for bit; a cut link, a swapped pair, an added inverter, a wrong clock and two bad chain lists must fail |
| `make own-checks` | floorplan, scan, cell-mix and clock-tree checks on the final database with their bad cases, the reset simulation and the scan shift |
| `make handoff` | GDS, abstract LEF, a Liberty view for each mode at SS and FF (one session each, from the mode's SDC without its input driving cell), netlist, SPEF, both SDCs, the skew schedule and the clock-tree check's table of its arrivals, in `build/handoff`. The LEF and the Liberty views name the run whose database they come from (`VIEWS_RUN` in flow/Makefile), and `signoff` compares them with the committed copies in views/. `make -f flow/Makefile views-record` copies new views and the arrival table into views/, and `views-read` reads the committed views back and compares their boundary slacks with flat timing |
| `make signoff RUN=NNN` | the whole flow, the hand-off views, a full `signoff` run (8 jobs, figures recorded), the own checks and the other hand-off files; RUN names the run in the arrival table |
| `make -f flow/Makefile pdn-trial` | the grid of `flow/scripts/pdn.tcl` rebuilt on the final database and one rail's static drop solved, with the last sign-off run's instance power; for comparing grids, not a sign-off figure |

Every run that decided something is recorded in [runs/](runs/README.rst).
