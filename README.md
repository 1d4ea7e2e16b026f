# Sogamoso-DFE

Sogamoso-DFE is the interleave calibration and range combiner of one lidar receiver group. It takes
two 10-bit, 8-way interleaved converters at 4.5 GS/s (converter A at 16 times B's gain), corrects
each sub-ADC with a piecewise-linear table and a differentiator-based skew correction, fuses the two
streams across the saturation knee and sends four 14-bit samples per cycle to the histogram engine.
A background sign-error LMS estimator keeps the 16 tables, 16 skew coefficients, the gain ratio and
B's offset up to date from live returns. The block is one flat level, `sogamoso_dfe`, in ASAP7 at
1.125 GHz, with 16 table RAMs and two snapshot RAMs.

![Routed block after ECO 1, run 035, the ECO's cells in magenta](runs/035-eco1.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst) and the integration notes are in
[doc/integration.rst](doc/integration.rst).

## Releases

| version | design | commit | run | verdict | signed off |
|---|---|---|---|---|---|
| 1.0 | frozen RTL of a11abf6, database and views of 33f0110 | d441af0 | 023 | `SIGNOFF PASS sogamoso_dfe: 28 passed`; `make bench` fails its two listed runs | no |
| 1.1, first build | release 1.0 with the register-port flush of ECO 1 | 8779af1 | 024 | `SIGNOFF FAIL sogamoso_dfe_eco1: 23 passed; failed: coverage, mutants, gatesim, goals; open: bench` | no, replaced |
| 1.1, second build | release 1.0 with ECO 1 (eco/eco1): the register-port flush and the skew correction's rounding term | c8b6f61 | 027 | `SIGNOFF PASS sogamoso_dfe: 28 passed`; `SIGNOFF FAIL sogamoso_dfe_eco1: 25 passed; failed: routing, drc, lvs, goals` | no, replaced |
| 1.1, third build | the same ECO, with its wire patches kept | 4287cf7; database of ca805a1 | 027 for the release, 028 for the ECO | `SIGNOFF PASS sogamoso_dfe: 28 passed`; `SIGNOFF PASS sogamoso_dfe_eco1: 29 passed`; `make eco-bench` fails its listed skew runs | no, replaced |
| 1.1, fourth build | ECO 1 with the skew statistic of the design review's ECO-15 to ECO-17 (eco/eco1) on release 1.0's database | b8f6b95 for the database, this commit for its views and records | 030 for the release, 033 for the ECO | `SIGNOFF PASS sogamoso_dfe: 29 passed`; `SIGNOFF PASS sogamoso_dfe_eco1: 30 passed`; `make eco-own-checks` fails `check-final` on starting utilization (55.67%, listed); every other own check passes | no, replaced |
| 1.1 | ECO 1 as above, with the flags of cycles without a valid word cleared before fusion, windows that count all their words, and the skew coefficients and the estimator's sequence registers in the skew schedule; the shift SDC clocks the registers behind the clock gates | 209e12a for the databases, this commit for the views and records | 034 for the release, 035 for the ECO | `SIGNOFF PASS sogamoso_dfe: 29 passed`; `SIGNOFF PASS sogamoso_dfe_eco1: 30 passed`; `make eco-own-checks` fails `check-final` on starting utilization (55.61%, listed); every other own check passes | no |

A clone carries no tags, so the releases are named here by commit. The block is signed off only
when the ECO configuration gives SIGNOFF PASS and every own check passes on it. Of the ECO's own
checks, the floorplan check fails on starting utilization: the patched RTL synthesizes to 55.61% of
the release's locked core, against 52 +-2%, so the block is not signed off.

Run 034 rebuilt the release from an empty build folder on a new machine, equal to run 022's
database, and run 035 made ECO 1 on it in the same clone
([runs/034-release-rebuild.rst](runs/034-release-rebuild.rst),
[runs/035-eco1-revision.rst](runs/035-eco1-revision.rst)). The flow steps of both ran at commits
780624c to 209e12a, whose release inputs equal those of 4287cf7. After the route, the ECO's fill
moved from `eco_route.tcl` into the start of the Vt step, which ran again from the routed database.
A clean `make signoff` of this commit has not been run. The earlier builds of release 1.1 and their
runs are recorded in runs/ (runs 024 to 033). The views of release 1.0 are in [views/](views/) and
those of release 1.1 in [views/eco1/](views/eco1/). Both configurations read the same shift SDC, so
the release's shift views were written again from run 034's database.

## RTL freeze

The RTL is frozen at commit a11abf6, the RTL of every run from 008 on. Each run that reached GDS
(runs 015, 019 to 030, 034 and 035) has a die of 216.432 x 135.270 um (aspect 1.600, 29,277 um2, inside the
locked outline goal) with the core at (3.456, 2.160) to (212.976, 133.110), 209.520 x 130.950 um.
Later RTL changes go in as ECOs, and ECO 1 is the only one.

## Targets

Figures are those of release 1.1 from run 035, ECO 1 on run 034's release database (`signoff`
1.6d, `-j 6 --record`, runs/signoff.csv, and the own checks of `make eco-own-checks` on the same
database), with release 1.0's from run 034 (`signoff -j 2 --record`) where they differ.

| target | limit | release 1.1 (ECO 1) | release 1.0 | from |
|---|---|---|---|---|
| throughput | at least 4.5 GS/s | 4.5045 GS/s | same | bench `workload`, `signoff` bench |
| latency, converter port to `hist_data` | at most 20 core cycles | 16.94 cycles | same | bench `workload` |
| setup, func | met at SS and FF | +3.4 ps at SS, +278.9 ps at FF | +1.6, +275.2 | `signoff` slack |
| hold, func | met at SS and FF | +7.9 ps at SS, +4.9 ps at FF | +7.6, +4.7 | same |
| setup, shift | met at SS and FF | +92.8 ps at SS, +333.0 ps at FF, `scan_en` to a clock gate against its 888 ps bound | +107.3, +343.9 | same |
| hold, shift | met at SS and FF | +7.9 ps at SS, +4.9 ps at FF, the registers behind the clock gates included | +7.6, +4.7 | same |
| slew, capacitance | Liberty and SDC limits | none over | same | `signoff` electrical |
| hold buffers | under 10% of standard-cell area | 1,472, 0.91% of 11,905 um2 | 1,417, 0.97% of 10,645 um2 | `scripts/check_cells.py` (run by hand on run 035, because `check-final` stops at the floorplan check) |
| SLVT share | at most 25% of cells | 15.2% of 90,492 | 15.6% of 79,338 | same |
| `core_clk` insertion delay | at most 350 ps | 325.3 ps latest, 304.4 ps mean | 320.1, 300.5 | `scripts/check_clock_tree.tcl`, routed SPEF at SS |
| skew outside the schedule | at most 80 ps | 52.2 ps | 47.7 ps | same |
| schedule, every member within 20 ps | table RAMs -60 ps, others 0 | worst member: tables +3.4 (mean -59.8), snapshot -0.6, gain ratio +9.6, LMS counters -9.6, pending updates -16.0, skew coefficients +10.9, estimator sequence -14.6 | tables +7.5, others within 10.0; its schedule has no skew coefficient or estimator sequence group, which land at +11.3 and -11.6 | same |
| static IR drop | 3% per rail | 1.75% VDD (12.2 mV); estimate, RAM power from Liberty and the specification's figures | 1.73% | `signoff` ir |
| routing rules, DRC | clean | clean | same | `signoff` routing, drc |
| LVS | clean | clean (metal traced to cell pins, the kit has no LVS deck) | same | `signoff` lvs |
| antennas | clean | not checked: the kit's LEFs carry no antenna rules | same | `signoff` antenna |
| die aspect, outline | 1.59 to 1.61, 28,980 to 29,570 um2 | 1.600, 29,277 um2 (216.432 x 135.270 um) | same | `signoff` goals |
| starting utilization | 52% +-2 | 55.61% from the patched RTL's synthesis on the release's core (listed) | 51.97% | `scripts/check_floorplan.py` |
| M7 reservation | a third of the tracks, bands of at most 30 um | 33.4%, 4 bands of 17.47 um | same | `scripts/check_floorplan.py` |
| scan chains | 16 chains, one domain each | 16 chains, all 8,360 scan flops, traced and shifted on the final netlist; 599 new flops off the chains (eco/eco1/off_scan.txt) | 16 chains, 8,360 flops | `tests/scan_shift`, `scripts/check_floorplan.py` |
| cells | about 50,000 planned | 90,492 placed; the patched RTL synthesizes to 89,742, the reference for equivalence | 81,528 synthesized, 79,338 placed | `signoff` size, `scripts/check_cells.py` |
| register port, reset of either domain | any clock ratio | `register_port` passes at core 0.888, 25, 30 and 100 ns with `cfg_clk` at 8 ns, and with `cfg_clk` at 0.5 and 2 ns | fails at 30 ns (listed) | `make eco-bench`, `signoff` bench |
| function on live returns | every coefficient tracked | `test=skew_live` passes for B and A at seeds 1 to 3 (24 of 24 ECO bench runs in run 035); over seeds 1 to 80, B passes 71 and A 54 (run 035's bench build; 76 and 51 before the window repair) | B's and A's miss (listed) | `make eco-bench`, `scripts/skew_live_seeds.sh` |
| bench mutants | 85% of all, 70% in control | 28 of 30, 19 of 20 | 29 of 30, 19 of 20 | `signoff` mutants |
| bench coverage | 90% of lines and branches | 98.9%, 94.8% | 98.8%, 94.6% | same |
| gate-level bench | every run passes | 24 of 24 | same | `signoff` gatesim |
| ECO size | the plan's goals, set from the patch before routing | 17,917 cells added (goal 18,500), 6,763 removed (7,000), 56,689 nets rerouted (65,000) | | `signoff` frozen, goals |
| hand-off views | LEF and Liberty for each mode at SS and FF, committed | written from run 035's database under views/eco1/, with hold-only views; 5 of 5 rebuilt equal | written from run 034's database; 5 of 5 rebuilt equal | `signoff` rebuilt |

## Open

These stand in signoff/pending. For the release 1.0 configuration, whose RTL stays as frozen:

- `bench_skew_live`: with B sub-ADC 5 lagging by 0.1 sample under the workload's returns, its
  skew coefficient stays between 0 and 16 over 80 us and ends at 8, against an expected 956.
- `register_port_slow_core`: at a core clock of 30 ns a read made right after a configuration
  reset that cut a write returns the cut write's data.

For the ECO 1 configuration:

- `eco1_utilization`: the floorplan check of the ECO's own checks reads a starting utilization of
  55.61% (11,044 um2 synthesized from the patched RTL and 4,213 um2 of macros on the 27,437 um2
  core), against 52 +-2%. The release reads 51.97%. The ECO keeps the release's locked outline and
  core, and its new logic adds about 1,000 um2, so only a new floorplan would meet the figure.
  Sign-off of the ECO configuration passes (run 035).

Known differences from the specification's figures:

- The cell count is 1.6 times the planned 50,000 at the shortest differentiator (81,528
  synthesized, 79,338 placed). Nothing was padded or cut; run 001 has the counts.
- The drop analysis adds the specification's 1.5 mW a table RAM and 5 mW a snapshot RAM on top
  of their Liberty power (3.2 mW each), so it takes 4.7 and 8.2 mW, not the specification's
  figures. This makes the IR figure pessimistic, and it is left so. The figure also rests on
  the SoC's bump pads landing on nine strap crossings each (doc/integration.rst); with one
  source a bump the grid trial of run 017 read 2.84%.

Other open items:

- Antennas are not checked, because the kit's LEFs carry no antenna rules.
- The ordinary Liberty views read hold at the block's edge up to 42 ps (SS) and 21 ps (FF) better
  than flat timing, because the model writer gives each output one arc, from its latest path. The
  hold-only views under views/hold/ (release 1.0) and views/eco1/hold/ (release 1.1) move every
  arc to the earliest path and read hold within 0.1 ps of flat timing (`views-read-hold` on the
  databases of runs 034 and 035); setup read through them is optimistic.
- The interface asks for `core_rst_n` low for at least 2 `cfg_clk` cycles minus 2 core cycles
  (design review ECO-13). The project's bench does not test the bound. A scratch bench of the
  port's logic ran 1,062,560 cases around it, and the `register_port` test drives one pulse
  below it, at a timing where the port still keeps its rule.
- The ECO's new flops are off the scan chains: 599 with the skew statistic (eco/eco1/off_scan.txt).
- Capture cycles in scan mode are timed in neither mode, and there are no ATPG patterns.
- Figures that rest on the RAMs' typical-only Liberty views are estimates, and so are power and
  IR drop, which take the RAMs' power from Liberty and the specification's figures.
- CI passed in 11 minutes on a clean clone of commit faf598a with an empty HOME. CI's placement leaves out `repair_design`, which took 10 minutes.
- The ECO's netlist patch matches nets by simulation. Equal values are no proof, and a match
  that differs in rarer states than its 65,536 patterns reach is found only by sign-off's
  equivalence check, as in run 033's first patches.
- The ECO's Vt step moves a leaf buffer by one Vt step, a few ps. In run 035 the pending updates
  (-16.0 ps) and the estimator's sequence registers (-14.6 ps) stay beyond its 12 ps guard band,
  inside the 20 ps tolerance.

## Known weaknesses

- With the revised ECO's skew statistic, a coefficient still steps once out of its band just after
  entering it at some seeds of `test=skew_live`: B's for a lag of 0.1 sample at 9 of seeds 1 to
  80, A's for a lag of 0.05 sample at 26 (`scripts/skew_live_seeds.sh` on the RTL of run 035; 4 and
  29 before the windows counted their last word). Seeds 1 to 3, the bench's, pass. The reference model gives 37 and 30 of 40 scenes (`model/skew_edge_study.py`).
- The cubic residual responds weakly to skew spread smoothly over neighbouring sub-ADCs: with the
  scratch model and decisions on pairs of windows, a once-round pattern tracked in 10 of 20
  scenes (design review ECO-17). The tracking figures hold for a lone late sub-ADC.
- The bench's ramp steps check the residual's signs, the gate and the step cadence, not its exact
  arithmetic, and there is no unit bench of `lms_est`. With a decision every four windows, the
  estimator run's known skew reaches 304 to 336 of its settling value near 478 in its 12 us.

- The zero-sum rule has no dead band, so on a perfect converter the table entries wander by
  about 0.5 code rms (model, 21 sweeps), and slopes by about 4 LSB.
- A known skew settles about 10% below its value, because the rule holds the mean of the eight
  coefficients at 0 (model `test_dr2_known_skew_settles`).
- While `OFFSET_B` converges, the gain ratio dips by about 0.1% (model, 2-code B offset).
- The rounding terms of the eight lanes are shifted copies of one 33-bit sequence, so
  neighbouring lanes' terms are correlated.
- On the release RTL the bench's `estimator` quiet-scene step fails with 2 of 20 seeds, and its
  skew read-back with 13 of 20 at seeds other than 1. Seed 1 is the run of sign-off's bench, and
  the release configuration is kept as it was signed off.
- The bench's output monitor samples `core_rst_n` on falling clock edges only.
- The mapper in synthesis relaxes paths up to the slowest one, so the table write path moves by
  about 40 ps from one synthesis to the next.
- Three of the mutants on the ECO's RTL survive: the pong RAM's clock inverted, a lane's
  `host_stage` left out of reset, and the rounding generator loaded without the core reset.
  The bench notes give the argument that each is equivalent at the ports. Two survivors of the
  revised RTL now have tests: a skew pass of `test=collisions` with corrected samples of either
  sign catches bit 22 of a carry row in sample 2's sign adder of B stuck at 0, and a core reset
  between two core edges at the end of `test=register_port` catches `hit_counting` set instead of
  cleared by the reset (`signoff --only mutants`: 28 of 30 and 19 of 20 caught). That reset pulse
  is legal only where two `cfg_clk` periods are at most 2.25 core periods, so the run at the
  nominal clocks skips the check with a note.
- The bench's tied-count and MIN_HITS patterns were placed with the mutants in mind. MIN_HITS is
  tested at 0 and 1, and at 8, 9, 16 and 17 with full windows (`test=estimator_window`).
- The bench's exact scoreboard leaves out fields that pair with a sample from before a start, so
  only `test=align_restart` checks their flags. The `corr_lane` unit bench passes with and without
  the over-range gating of a cycle without a valid word.
- With `ALIGN` > 0 the first pairs after a start can enter the gain and offset overlap window with
  B's zero sample from before the start, which has no edge mark, and push each accumulator by at
  most `ALIGN` steps (doc/plan.rst, Gain ratio and B offset).
- `test=align` fails at a core period of 25 ns ("table write changed no compared output field").
  It is not in the run list, which runs it at 0.888 ns only.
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
| `make ci` | `signoff` lock, design, bench, coverage and mutants, and the ECO configuration's lock, design and bench on its patched copy; the flow through placement with its CI checks in both modes, the floorplan and cell-mix checks, the shift-mode clock-gate case, the four-state reset simulation and `signoff --early`; model tests and unit benches |
| `make bench` | the top-level bench, every run |
| `make units` | unit benches |
| `make model-test` | reference model studies |
| `make reset-x` | four-state Icarus simulation of the synthesized netlist: no control output unknown after reset |
| `make place` | synthesis, floorplan and placement in `build/flow` |
| `make route`, `make finish` | the flow through detailed routing, with the ECO step (`flow/scripts/eco.tcl`) at its start, and to GDS |
| `make scan-shift` | trace every chain of the final netlist against `scan_chains.txt` for order, clock and polarity, then load, capture and unload it bit for bit; a cut link, a swapped pair, an added inverter, a wrong clock and two bad chain lists must fail |
| `make own-checks` | the top-level bench, floorplan, scan, cell-mix and clock-tree checks on the final database with their bad cases, the reset simulation and the scan shift |
| `make handoff` | GDS, abstract LEF, a Liberty view for each mode at SS and FF (one session each, from the mode's SDC without its input driving cell), netlist, SPEF, both SDCs, the skew schedule and the clock-tree check's table of its arrivals, in `build/handoff`. The LEF and the Liberty views name the run whose database they come from (`VIEWS_RUN` in flow/Makefile), and `signoff` compares them with the committed copies in views/. `make -f flow/Makefile views-record` copies new views and the arrival table into views/, and `views-read` reads the committed views back and compares their boundary slacks with flat timing |
| `make signoff` | the release flow to GDS and its views, ECO 1 on its final database (`make eco`) and the ECO's views, `signoff` on both configurations side by side (6 jobs each, figures recorded), the own checks of each (`make own-checks`, `make eco-own-checks`) and the other hand-off files of both, with the ECO's resolved SDCs |
| `make eco`, `make eco-bench`, `make eco-units` | the ECO's patched copy of rtl/ and tb/ under `build/eco1/src`, its synthesis, netlist patch and database; the top-level bench and the unit benches on that copy |
| `make -f flow/Makefile FLOW_VARIANT=eco1 handoff-sdc` | one SDC for each mode and corner with each port budget's reference pin named, so that any STA reads it, and a check that flat timing gives the same port slacks under it as under the project's SDC; it ends with `handoff-shift-gates` |
| `make -f flow/Makefile FLOW_VARIANT=eco1 handoff-shift-gates` | the resolved shift SDC alone on the routed netlist and SPEF at FF: the hold checks at the SI of a scan flop behind each clock gate, and at the SI that it feeds, must find a path. `shift-gates-case` runs it on the three-cell case of tests/cases, where the SDC that holds the `scan_en` port must fail |
| `make -f flow/Makefile FLOW_VARIANT=eco1 views-hold`, `views-read-hold` | hold-only Liberty views written from flat timing of the routed netlist, and their comparison with flat timing (within 0.1 ps, or more pessimistic) |
| `make -f flow/Makefile pdn-trial` | the grid of `flow/scripts/pdn.tcl` rebuilt on the final database and one rail's static drop solved, with the last sign-off run's instance power; for comparing grids, not a sign-off figure |
| `scripts/skew_live_seeds.sh ROOT FIRST LAST` | `test=skew_live` of the bench built under ROOT (for the ECO, `build/eco1/src` after `make eco-bench`) for both converters over a range of seeds, with the passes counted |

Every run that decided something is recorded in [runs/](runs/README.rst).
