Design review
=============

The plan was reviewed against the requirements before design work, by reading only, and again
with a second set of cases after the specification was written. Each row gives the failing case as
found, its severity, the fix now in the specification, and the test or run that covers it. Bench runs are named by their ``+test`` plusarg, and model tests are in
``model/test_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A lane's pending update named only a segment, so sub-ADC 2's step for segment 20 was written into table 6 when lane 2's non-frame sample hit segment 20 first, and a second post could overwrite the first.
     - high
     - one pending update per table, matched only in that table's read cycle and cleared by its write; no new post while one is pending
     - bench ``collisions``; unit bench of ``corr_lane``
   * - DR-2
     - Error and derivative were taken before skew correction, so a coefficient never entered its own loop and ran to +2047.
     - high
     - error taken after skew correction
     - model ``test_dr2_known_skew_settles``; bench ``estimator``
   * - DR-3
     - The neighbour reference is relative, so a common shift of all eight tables went unseen and pulse curvature stepped all eight tables of the peak segments down together.
     - high
     - one pointer per converter, zero-sum steps, tables started on the ideal line by the init command
     - model ``test_dr3_ideal_tables_hold_their_mean`` and ``test_dr3_mismatched_tables_converge``
   * - DR-4
     - ``ALIGN`` shifted samples between lanes before correction, so a lane read another sub-ADC's table.
     - medium
     - shift at fusion's input, limited to -3..+3
     - bench ``align`` (every value, table writes at +3 and -3)
   * - DR-5
     - The latency budget left out the ``ALIGN`` delay, the FIFO start margin and a late synchronizer resolution, reaching 21 cycles at 11 taps.
     - high
     - budget of 18 cycles at 7 taps with direct FIFO writes and the read register driving the table address
     - latency assertion in every bench run; figure ``latency_cycles`` (16.94 cycles in the workload run); locked goal
   * - DR-6
     - Synchronous resets never reached flops behind clock gates, so a register read just after reset returned the old value.
     - high
     - every clock gate's enable includes its domain's reset
     - bench ``resets_core`` (every register read first after a core reset); four-state reset simulation of the synthesized netlist (``tests/reset_x``)
   * - DR-7
     - After a core reset the write sides restarted on their own synchronizers, so A's word m+2 could pair with B's word m+1; a lone converter reset left the pairing arbitrary.
     - high
     - write pointers survive a core reset, both reads restart at one index, a lone converter reset or FIFO error drops ``hist_valid`` until a joint reset
     - bench ``resets_core`` and ``resets_converter``, release swept over one converter period in 8 steps
   * - DR-8
     - Clipped samples gave a fixed error, so segment 63 of every A table stepped down by over 100 LSB.
     - high
     - samples whose own or a neighbour's flag is set, or whose code is 0 or 1023, are not counted
     - model ``test_dr8_clipped_pulses``; bench ``clipping``
   * - DR-9
     - A stuck or repeated frame marker made a lane read one table on consecutive cycles, so an update write met a read and host accesses to those tables never finished.
     - medium
     - writes only in the table's free slot; a non-alternating frame is a stream error that idles the lanes
     - bench ``frame_errors``
   * - DR-10
     - The port could take a request still high in the cycle after ``cfg_ack`` as a second request.
     - medium
     - four-phase handshake
     - bench ``register_port``
   * - DR-11
     - Supply straps on M8 and M9 reached M6 only through vias on the reserved M7 tracks, and M6 under a 56 um band over the table column dropped 36 mV against 21 mV.
     - high
     - M7 straps only between bands of at most 30 um, none over the table column
     - floorplan check (bands, no M7 supply in a band); ``signoff`` ir not run yet
   * - DR-12
     - Rotated snapshot RAMs put their M4 supply pins parallel to M5, so the macro grid missed VSS.
     - medium
     - both snapshot RAMs upright (R0 and MY)
     - floorplan check (orientation); ``signoff`` macros passed on run 012's global-route database. Detailed routing has not reached every RAM pin yet (runs 010 to 012).
   * - DR-13
     - The 1.6 : 1 ratio was applied to the core, so any die margin over 0.9 um failed the outline.
     - medium
     - die set at 1.6 : 1, core derived with margins in the same ratio
     - floorplan check; locked goal ``die_aspect``
   * - DR-14
     - Reset ports and the held read data had no crossing entries, so the crossing check had nothing to hold them to.
     - low
     - a reset entry for each reset port, ``cfg_rdata`` held data listed as qualified
     - ``signoff`` crossings, 11 of 11 items on run 012's global-route database; the command searched functional mode only, because shift mode only shifts scan chains
   * - DR-15
     - A lone converter reset cleared the pairing state, and a later core reset set it again, so misaligned A and B samples were output as valid.
     - high
     - the pairing flag is outside the core reset; only a joint converter reset sets it
     - bench ``resets_converter`` (lone A reset across a later core reset, lone B reset during a core reset)
   * - DR-16
     - Separate reset synchronizers could start A and B one word apart when both resets were released together, and ``ALIGN`` cannot reach 4 samples.
     - high
     - word 0 is defined by the data: each write side starts at the first valid word after a low one
     - bench ``resets_core`` and ``resets_converter``, release swept over one converter period in 8 steps
   * - DR-17
     - In a quiet segment the rule stepped four tables down and four up with a fixed tie-break, and the time-out wrote these steps although no sample hit the segment.
     - high
     - fixed-time windows; no table step when any sub-ADC has fewer than ``MIN_HITS`` counted samples or the fourth and fifth counts tie
     - model ``test_quiet_segment_keeps_entries``; bench ``estimator`` (quiet scene, all 1024 entries read back)
   * - DR-18
     - Skew coefficients stepped with the tables' directions, so a late sub-ADC's coefficient moved away from its skew and diverged.
     - high
     - for skew the four highest counts step up
     - model ``test_skew_steps_toward_injected_skew``; bench ``estimator``
   * - DR-19
     - The reset synchronizer's output asserted asynchronously into synchronous-reset flops and clock-gate enables, so a reset in mid-traffic could leave a table write half done.
     - medium
     - two plain flops after each reset synchronizer, so assertion and release are both synchronous
     - bench ``resets_core`` (core reset in mid-traffic); ``signoff`` crossings, not run yet
   * - DR-20
     - A common offset of all eight B sub-ADCs was absorbed into the gain ratio, so strong returns were scaled wrongly.
     - medium
     - a separate B-offset loop on low-level overlap pairs, the ratio loop on high-level pairs
     - model ``test_common_b_offset_goes_to_offset_b``; bench ``estimator`` (3-code B offset)
   * - DR-21
     - The hand-off SDC ``constraints/func.sdc`` kept the flow's pre-tree ``set_clock_latency -60`` on the table RAM clock pins behind a flow variable. OpenSTA keeps a pin latency on a propagated clock, so any reader but sign-off (whose timer drops pin latencies) timed the routed tables at -60 ps from the clock source: write setup -215 ps and read hold -131.8 ps at SS on run 021's database.
     - high
     - the latency and the free ``scan_en`` move to a flow-only hook; the hand-off SDCs hold only hand-off constraints
     - run 021 (paths before and after on its routed database); run 022 (sign-off and hand-off views from the new SDC)
   * - DR-22
     - One spine drove all 16 table RAMs over 115 um. Its slew (51 ps) and routed wire (35.6 fF against 29.5 fF estimated) put the tables 10 ps later than the tree step intended, 2.1 ps inside the 20 ps tolerance.
     - medium
     - spines of at most eight RAMs, aimed 8 ps early and trimmed by each RAM's own buffer; the schedule timed on a wire model matched to run 021's routed tree
     - run 021 (correlation), run 022 (clock-tree check on the routed SPEF)

ECO 1 review
------------

The ECO plan (specification section Functional ECO after release 1.0) and the changed parts of the
interface were reviewed by reading and by scratch simulations of the planned ``reg_port`` before
its RTL was written. The review found the rounding exact: 12,384 vectors for each ``DIFF_TAPS`` with
ties and the largest coefficient, derivative and sample gave no mismatch, and ``z`` stays within 20
bits. A random bench of ``cfg_rst_n`` alone gave no error at core and ``cfg_clk`` periods of
0.888/8, 25/8, 30/8, 100/8, 8/1 and 0.888/1 ns, where release 1.0 fails at 25/8, 30/8, 100/8 and 8/1.
The bench runs named below are those of the ECO's patched bench.

The rounding term of ECO-6 was reviewed in the same way once its RTL, model and bench reference
were in hand. A corner bench of 512 vectors for each ``DIFF_TAPS`` with ``y``, ``k`` and ``d`` at
their extremes and ``u`` at 0x00, 0xFF, 127 and 128 gave no mismatch, and ``z`` stays within 20 bits
(at most 131,072 in magnitude). Over every low part at ``SKEW_SHIFT`` = 17 the mean error of the
term is at most 1/512 LSB. Every restart of the read side leaves at least two idle cycles, so each
run and the samples that ``ALIGN`` takes from the cycle before it start from the seed, and
``hist_valid`` has no gap within a run. Rows ECO-8 to ECO-12 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ECO-1
     - A ``cfg_rst_n`` pulse of 2 ns between two edges ends before the port's reset takes effect. A COMMAND write raised 6 ns later is accepted, cut by the reset without ``cfg_ack``, and accepted again after it, so one request released two snapshot buffers. With the pulse and the request in the same cycle the request is cut and never taken again.
     - medium
     - none in the RTL (release logic): the interface requires ``cfg_rst_n`` low for at least 3 ``cfg_clk`` cycles and ``cfg_req`` low meanwhile
     - not tested: the bench holds ``cfg_rst_n`` low for 3 cycles, the shortest the interface allows
   * - ECO-2
     - ``cfg_rst_n`` rises 30 ps before an edge and the synchronizer's first flop takes the release one edge late, so the port's reset ends at 280 ns instead of 272 ns. A read raised in the first cycle after the release finds no low ``cfg_req`` in the 4-edge history and is never taken.
     - medium
     - none in the RTL (release logic): the interface asks for the first request no earlier than the second cycle after the release, and states the first-cycle case
     - not tested: Verilator gives no late resolution; ``register_port`` runs raise the next request 1 and 8 cycles after the release
   * - ECO-3
     - The flush bound of 8 core and 8 ``cfg_clk`` cycles was counted from no stated point. From the release of a 0.3 ns pulse at nominal clocks the next request was accepted after 79.5 ns, against 71.1 ns.
     - low
     - bound counted from the rise of ``cfg_rst_n`` and derived: 6 core cycles plus 13 ``cfg_clk`` cycles
     - ``register_port`` runs at every clock pair (the ``cfg_ack`` limit); the bound itself is not measured
   * - ECO-4
     - With ``core_clk`` at 30 ns a read finished 50 ps before ``core_rst_n`` fell and was acknowledged at 696 ns with the value from before the reset, while the interface said that a request is served again after a core reset.
     - low
     - the interface states the core reset's latency (3 core cycles) and both outcomes
     - ``register_port`` core-reset sweep at every clock pair
   * - ECO-5
     - The unit bench of ``skew_corr``, the top bench's reference and the model still rounded down, so a patched ``skew_corr`` failed 8,041 of 20,001 unit vectors.
     - low
     - all three take the rounding term of the specification (Skew correction); the unit bench draws ``u`` at random and at 0x00 and 0xFF
     - ``make eco-units``; the exact scoreboard of every ``make eco-bench`` run; ``make model-test``
   * - ECO-6
     - With round-to-nearest, B sub-ADC 5 lagging 0.1 sample on live pulse returns enters the band at window 458, then climbs past it to 1,952 against an expected 956 (bench ``skew_live``). A small derivative gives a correction below half an LSB, which rounds to 0, so those samples keep the uncorrected skew in the sign statistic and the coefficient runs on until the large-derivative samples balance them.
     - high
     - a pseudo-random rounding term from a 33-bit shift register, which makes the correction equal to the product on average (specification, Skew correction). In the model with ``SKEW_STEP`` = 8 a random term kept B within the band in 3 of 3 seeds, where round-to-nearest ended at 424, 1,960 and 1,912
     - bench ``skew_live``: B passes with seed 1 (480 to 1,184 after window 361); seeds 2 and 3 and the A runs are listed misses (ECO-8)
   * - ECO-7
     - The flush moves the times of the register accesses after ``cfg_rst_n``, and the bench's quiet-scene step of ``estimator`` then sees 2 of A's busy-segment entries and none of B's move, where it asks for at least one of each. The release bench fails the same way on the ECO's RTL. The step gets only about three decisions in 195 windows, and on the release RTL with the skew coefficients set to 0 before it, seed 1 fails it too.
     - medium
     - the step's demand did not follow from the specification. With ideal converters the busy segment's signs are noise, three visits give about three decisions, a tie of the fourth and fifth counts is no step, and two decisions often cancel. The step failed 8 of 20 seeds on the ECO's RTL and 2 of 20 on the release's, while a probe found the RTL's counts and decisions as specified in all 480 busy windows. The ECO's bench gives one sub-ADC of each busy segment a 3-code offset, runs five visits at ``WINDOW_LOG2`` = 5 and asks that this entry moves towards the correction. The skew read-back in the same run allowed only upward steps, and a downward step is as specified, so it now allows either sign. The release bench keeps both checks as they were
     - bench ``estimator``: 20 of 20 seeds pass on both RTLs; it fails with the offset step removed or inverted
   * - ECO-8
     - With the rounding term, B's coefficient with seeds 2 and 3 of ``skew_live`` enters the band near window 265 while still rising and then dips to 472 and 432 against the band's 478. A's coefficient settles at 60 to 85% of its expected 478 and leaves the band with every seed (lowest 232, 144 and 144).
     - high
     - the skew fields' own error, derivative gate and pair of windows (ECO-15 to ECO-17)
     - bench ``skew_live`` for B and A at seeds 1, 2 and 3 in tb/runs.txt
   * - ECO-9
     - The 33 flops of ``round_source`` were not in the list of flops kept off the chains, so the floorplan check's ``scan_flops`` item would fail on the ECO's database.
     - medium
     - listed in ``eco/eco1/off_scan.txt``
     - floorplan check on the ECO's database (``check-final``)
   * - ECO-10
     - In shift mode the generator loaded its seed only when the shifted valid bit was 0, so its state at a capture depended on the last shift cycles. A test generator that takes off-chain flops as unknown would then see unknown bits in the low columns of all eight skew products.
     - low
     - the seed is also loaded while ``scan_en`` is high
     - not tested: the project has no capture simulation
   * - ECO-11
     - The specification said the term moves a sample by at most 1/16 of an output LSB. That holds for A only. After the gain ratio of 16 one LSB of B's ``z`` is a whole output LSB (``zB`` = 100 and 101 give 100 and 101 at ``w`` = 64).
     - low
     - stated for each converter
     - none (text)
   * - ECO-12
     - The clock peers of a new flop were every register on its clock net in the patched netlist, the 18 RAMs, 4 clock gates and 2 reset synchronizer flops included, so a new flop next to a RAM could hang on that RAM's early clock.
     - low
     - only flip-flops of the standard cells serve as peers
     - run 025's ECO log names the peer of every new flop
   * - ECO-13
     - The interface set no minimum for a ``core_rst_n`` pulse. With ``cfg_clk`` at 2.75 core cycles, a pulse of 0.25 core cycles right after the core answered a read lets the core serve the read again, because its request synchronizer still shows the request high. The port sees ``done`` low for one cycle, goes idle and takes the next read, which the second ``done`` then answers with the first read's data. At another timing the first read's ``cfg_ack`` carries the value after the reset.
     - medium
     - none in the RTL (release logic): the interface asks for ``core_rst_n`` low for at least 2 ``cfg_clk`` cycles minus 2 core cycles and says that an access is kept only when the port has sampled its ``done``. A scratch bench of the two reset synchronizers, ``reg_port`` and ``reg_file`` ran 1,062,560 cases from ``cfg_clk`` at 0.5 to 9 core cycles and core 25 and 100 ns against 8 ns: all 607,072 at or above the bound kept the rule, and 22,283 of the 455,488 below it broke it
     - the ``register_port`` step against the ``!done_sync`` mutant (ECO-14); the bound itself is not in the project's bench
   * - ECO-14
     - The mutant ``!done_sync`` stuck at 1 in ``reg_port``'s accept survived every bench run. It differs only where a second ``done`` from a repeated service is still in the port's synchronizer when the next request comes, which needs a ``core_rst_n`` pulse below the bound of ECO-13.
     - low
     - the ``register_port`` test ends with such a pulse (0.25 core cycles, ``cfg_clk`` retimed to 2.75 core cycles) at a timing where the RTL keeps the rule and the mutant answers the next read with stale data. The step drives the port beyond its stated bound and checks that it still holds there
     - ``register_port`` at every clock pair: passes on the RTL, fails on the mutant

Skew statistic review
---------------------

ECO-8 left B's skew loop short of the tracking rule of Skew correction, so the skew fields got an
error and a sample selection of their own (specification, Error and exclusion, and the group of
four windows in Windows and counts). The change was reviewed by reading it against Skew correction, the
zero-sum decision, posting, the differentiator table and the estimator pipeline, and by scratch
runs of the reference model with the change added, before its RTL was simulated. The runs used the
scene of ``test=skew_live`` over 20 scenes of 1,600 windows at ``WINDOW_LOG2`` = 7, ``MIN_HITS`` = 8
and ``SKEW_STEP`` = 8, with B lagging 0.1 sample, A lagging 0.05 and 0.1 sample, an early sub-ADC,
two late sub-ADCs, a smooth skew pattern, ``DIFF_TAPS`` = 7, 9 and 11, a quiet scene and a sparse
one. The statistic crosses zero within 1% of the expected coefficient on both converters, so A's
clipping no longer pulls its coefficient low. A linear ramp gives ``es`` = 0 on every sample, and a
quiet scene gives no decision.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ECO-15
     - With a decision every window, B sub-ADC 5 lagging 0.1 sample meets the tracking rule in 14 of 20 scenes. The misses enter the band at 480 near window 100 and step back to 472 or 464 (lower edge 478). The four-up, four-down steps drag the neighbours along during the climb: at entry in scene 2, sub-ADCs 4 and 6 stand at -304 and -352 where the text assumed -69, and the late count leads the others' mean by 0.92 of its spread, not 1.7.
     - high
     - the skew field is decided on a group of four windows. The scratch runs gave B 20 of 20 and A lagging 0.05 sample 16 of 20 with groups of four, and 19 and 13 of 20 with pairs. The model study gives 37 of 40 and 30 of 40 with groups of four. No rule tried met it in every scene of the model (one step up and one down gave B 20 of 20 but failed ECO-17's pattern in 11 of 20), so the misses that remain are listed
     - bench ``skew_live`` for B and A at seeds 1 to 3; model ``test_live_b_skew_tracks_within_band`` (9 of 10 scenes at least)
   * - ECO-16
     - ``skw_hits`` also counted samples under the derivative gate, whose product is 0, so ``MIN_HITS`` asked for no evidence. With one return per window and no skew, B took 89 skew decisions in 1,716 windows, and in 85 of them some sub-ADC had no nonzero product. In window 252 the counts were 1, 1, 0, -1, 1, 0, 0, 1 with every ``skw_hits`` at 64, so three sub-ADCs stepped down on no sample at all, and the coefficients wandered over -80 to +160.
     - medium
     - ``skw_hits`` counts only the samples past the gate. The sparse scene then gives no skew step
     - model ``test_skew_counts_follow_cubic_error_and_gate`` (counts and hits checked against an independent count); bench ``estimator`` with a ramp too shallow for the gate
   * - ECO-17
     - ``es`` responds weakly to skew spread over neighbouring sub-ADCs. A pattern once round the eight sub-ADCs gives 16 - 18 cos 45° + 2 cos 135° = 1.86 in ``es``, against 16 for a lone sub-ADC. With B lagging 0.1 cos(2πs/8) and decisions on pairs of windows, sub-ADC 0 passes the tracking rule in 10 of 20 scenes and settles at 958 against 1,092. With B sub-ADCs 4 and 5 both lagging 0.1 sample, sub-ADC 5 passes in 16 of 20. These cases were not run with groups of four. The two-point error passes neither case in any scene.
     - medium
     - none proven. The specification states that its tracking figures hold for a lone late sub-ADC
     - scratch model runs only; no bench run covers these patterns
