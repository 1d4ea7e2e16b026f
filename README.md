# Sogamoso-DFE

Sogamoso-DFE is the interleave calibration and range combiner of one lidar receiver group. It takes
two 10-bit, 8-way interleaved converters at 4.5 GS/s (converter A at 16 times B's gain), corrects
each sub-ADC with a piecewise-linear table and a differentiator-based skew correction, fuses the two
streams across the saturation knee and sends four 14-bit samples per cycle to the histogram engine.
A background sign-error LMS estimator keeps the 16 tables, 16 skew coefficients, the gain ratio and
B's offset up to date from live returns. The block is one flat level, `sogamoso_dfe`, in ASAP7 at
1.125 GHz, with 16 table RAMs and two snapshot RAMs.

![Routed block, run 022, which run 023 reproduced exactly](runs/022-final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst) and the integration notes are in
[doc/integration.rst](doc/integration.rst).

**Release 1.0, not signed off.** Release 1.0 is tag `v1.0`, whose design, flow and views are
those of commit 33f0110. The commits after it add the run's record, the documents and the
measured arrival table, and change no input of the database or of the views. Its
figures come from run 023, `make signoff RUN=023` on a clean clone of commit 33f0110 with an
empty build folder (flow to GDS,
the hand-off views, a full `signoff` run in both modes at SS, TT and FF, and the own checks).
`signoff` gave `SIGNOFF PASS sogamoso_dfe: 28 passed`, its rebuilt check included, and every own
check passed except `make bench`, whose two failing runs are the listed misses of signoff/pending:
B's skew loop does not converge on live returns, and the register handshake fails with a core
clock slower than about 28 ns. The block is therefore not signed off. The hand-off views are in
[views/](views/), and the integration notes say how to use them.

## RTL freeze

The RTL is frozen at commit a11abf6, the RTL of every run from 008 on. Each run that reached GDS
(runs 015 and 019 to 023) has a die of 216.432 x 135.270 um (aspect 1.600, 29,277 um2, inside the
locked outline goal) with the core at (3.456, 2.160) to (212.976, 133.110), 209.520 x 130.950 um.
Later RTL changes go in as ECOs.

## Targets

Figures come from run 023, `make signoff RUN=023` on a clean clone of commit 33f0110 with
`signoff` 1.6d (`-j 8 --record`, runs/signoff.csv), unless the last column names another run.
The RTL is that of a11abf6.

| target | limit | measured | from |
|---|---|---|---|
| throughput | at least 4.5 GS/s | 4.5045 GS/s | bench `workload`, `signoff` bench check |
| latency, converter port to `hist_data` | at most 20 core cycles | 16.94 cycles | bench `workload` |
| setup, func | met at SS and FF | +1.6 ps at SS, +275 ps at FF | `signoff` slack |
| hold, func | met at SS and FF | +7.6 ps at SS, +4.7 ps at FF | same |
| setup, shift | met at SS and FF | +394 ps at SS, +644 ps at FF | same |
| hold and removal, shift | met at SS and FF | hold +7.6 ps at SS, +4.7 ps at FF; removal +76.6 ps at SS, +27.9 ps at FF | same |
| slew, capacitance | Liberty and SDC limits | none over | `signoff` electrical |
| hold buffers | under 10% of standard-cell area | 1,417 buffers, 0.97% of 10,645 um2 (`scripts/check_cells.py`) | final database |
| SLVT share | at most 25% of cells | 15.6% of 79,338 cells | same |
| `core_clk` insertion delay | at most 350 ps | 320.1 ps latest, 300.5 ps mean (`scripts/check_clock_tree.tcl`, routed SPEF at SS) | final database |
| skew outside the schedule | at most 80 ps | 47.7 ps | same |
| schedule, every member within 20 ps | table RAMs -60 ps, others 0 | worst member and mean: tables +7.4 (mean -55.9), snapshot +3.7, gain ratio +9.9, LMS counters +7.0 (mean -0.3), pending updates -10.1 | same |
| static IR drop | 3% per rail | 1.73% VDD (12.1 mV), 1.55% VSS; estimate, RAM power from Liberty and the specification's figures | `signoff` ir |
| DRC, LVS | clean | clean (LVS traces metal to cell pins, the kit has no LVS deck) | `signoff` drc, lvs |
| antennas | clean | not checked: `signoff` reports the check as not applicable, because the kit's LEFs carry no antenna rules | `signoff` antenna |
| die aspect | 1.59 to 1.61 | 1.600 (216.432 x 135.270 um) | `signoff` goals |
| outline at RTL freeze | 28,980 to 29,570 um2 | 29,277 um2 | `signoff` goals; lock passes in this checkout (run 021) |
| utilization at floorplan | 52% | 51.97% | `scripts/check_floorplan.py` |
| M7 reservation | a third of the tracks, bands of at most 30 um | 33.4%, 4 bands of 17.47 um | same, final database |
| scan chains | 16 chains, one domain each | 16 chains of 90 to 581 flops, all 8,360 scan flops; every chain traced for order, clock and polarity and shifted bit for bit on the final netlist (`tests/scan_shift`) | final netlist |
| cells | about 50,000 planned | 81,528 synthesized (`DIFF_TAPS` = 5) | run 001, `signoff` size |
| bench mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | `signoff` mutants |
| bench coverage | 90% of lines and branches | 98.8% of lines, 94.6% of branches | `signoff` coverage |
| hand-off views | LEF and a Liberty view for each mode at SS and FF, committed | the 5 committed views equal the ones run 023 wrote (views/) | `signoff` rebuilt |
| function on live returns | every coefficient tracked | B's skew coefficient does not move (listed miss) | `make bench`, `test=skew_live` |

## Open

These stand in signoff/pending:

- `bench_skew_live`: with B sub-ADC 5 lagging by 0.1 sample under the workload's returns, its
  skew coefficient stays between 0 and 16 over 80 us and ends at 8, against an expected 956. The
  skew correction rounds its product down, and on B's small codes that one-LSB bias outweighs the
  lag in the sign statistic. The reference model converges with round-to-nearest, which would be
  an ECO to `skew_corr`.
- `register_port_slow_core`: the handshake holds up to a core clock of about 28 ns against
  `cfg_clk` at 8 ns. At 30 ns a read made right after a configuration reset that cut a write
  returns the cut write's data.

Known differences from the specification's figures:

- The cell count is 1.6 times the planned 50,000 at the shortest differentiator (81,528
  synthesized, 79,338 placed). Nothing was padded or cut; run 001 has the counts.
- The drop analysis adds the specification's 1.5 mW a table RAM and 5 mW a snapshot RAM on top
  of their Liberty power (3.2 mW each), so it takes 4.7 and 8.2 mW, not the specification's
  figures. This makes the IR figure pessimistic, and it is left so. The figure also rests on
  the SoC's bump pads landing on nine strap crossings each (doc/integration.rst); with one
  source a bump the grid trial of run 017 read 2.84%.

Other open items:

- The worst setup path, a sign counter of converter B, has 1.6 ps left at SS.
- Antennas are not checked, because the kit's LEFs carry no antenna rules.
- The Liberty views carry no OCV derate and read hold at the block's edge up to 42 ps (SS) and
  21 ps (FF) better than flat timing (`views-read`, run 023). The integration notes give the
  margin to keep.
- Capture cycles in scan mode are timed in neither mode, and there are no ATPG patterns.
- Figures that rest on the RAMs' typical-only Liberty views are estimates, and so are power and
  IR drop, which take the RAMs' power from Liberty and the specification's figures.
- CI took 10 minutes 19 seconds on a clean clone of commit 5b00805 with an empty HOME. CI's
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
