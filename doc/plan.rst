Sogamoso-DFE specification
==========================

Sogamoso-DFE is the interleave calibration and range combiner of one lidar receiver group. It takes
two 10-bit, 8-way time-interleaved converters at 4.5 GS/s, corrects each sub-ADC's static transfer
error and sampling skew, and fuses the high-gain stream (converter A) with the low-gain stream
(converter B, 1/16 of A's gain) into one 14-bit stream for the histogram engine. A background
estimator keeps every correction coefficient up to date from live returns. The block is built flat
as the level ``sogamoso_dfe`` in ASAP7 at 1.125 GHz. Ports and registers are specified in the
Sogamoso-DFE interface note. The estimator follows the channel equalization idea of
"TI-ADC multi-channel mismatch estimation and calibration in ultra-high-speed optical signal
acquisition system" (sections 2 and 4): every channel is pulled towards a common ideal instead of
towards one physical reference channel.

Data flow
---------

Each converter sends one word per cycle of its forwarded clock: four samples, sample 0 oldest, each
a 10-bit code with an over-range flag. The eight sub-ADCs alternate over two words. A word with
``adc_x_frame`` high carries sub-ADCs 0 to 3, the next one sub-ADCs 4 to 7. Lane ``j`` (0 to 3) of a
converter therefore sees sub-ADC ``j`` on frame words and sub-ADC ``j+4`` on the others.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - copies
     - function
   * - ``conv_rx``
     - 2
     - dual-clock FIFO of 8 words of 45 bits, written straight from the port on the forwarded clock, Gray write pointer, FIFO read register in the core domain
   * - ``stream_align``
     - 1
     - read-side start rule for both FIFOs, pairing state, overflow, underflow and frame checks
   * - ``corr_lane``
     - 8
     - two table RAMs, piecewise-linear correction, step adders, pending updates, free-slot arbitration
   * - ``deriv``
     - 2
     - fixed antisymmetric FIR differentiator over one converter's corrected stream
   * - ``skew_corr``
     - 8
     - subtracts skew coefficient times derivative
   * - ``fusion``
     - 1
     - ``ALIGN`` shift at its input, offset and gain-ratio scaling of B, blend across the knee, rounding and output packing (four slices)
   * - ``gain_track``
     - 1
     - sign-error LMS of the gain ratio and of B's common offset, one-cycle accumulators (inside fusion)
   * - ``lms_est``
     - 1
     - error statistics per sub-ADC, zero-sum decisions, pending-update posting, table init sequence
   * - ``snapshot``
     - 1
     - ping-pong capture of raw words into two snapshot RAMs, host readback
   * - ``reg_port``
     - 1
     - ``cfg_clk`` side of the register port, four-phase handshake into the core
   * - ``reg_file``
     - 1
     - control and status registers, host access to tables, coefficients and snapshots
   * - wrappers
     -
     - ``table_ram``, ``snap_ram``, ``clock_gate``, ``sync_bit``, ``reset_sync``

The design parameter is ``DIFF_TAPS`` (odd, 5 to 11). It sets the differentiator length and so the
number of future samples the lanes wait for. It is set to 5 (see Sizing).

Number formats
--------------

* Codes are unsigned 10 bits. The segment of a code is ``code[9:4]`` and its fraction ``code[3:0]``.
* Corrected samples (17 bits), derivatives and skew-corrected samples (20 bits) are signed, with
  4 fractional bits
  (units of 1/16 code of their own converter). Every intermediate value is wide enough never to
  wrap. Shifts written ``>>>`` are arithmetic and round towards minus infinity.
* A table entry is 28 bits: ``offset`` in bits 15:0 (signed, 1/16 code, the corrected value at the
  segment's first code) and ``slope`` in bits 27:16 (unsigned, 1.0 = 0x800).
* Skew coefficients are signed 12 bits. The gain ratio is unsigned Q5.11 (16.0 = 0x8000). B's
  offset is signed 12 bits in 1/16 B code.

Correction
----------

For a sample with code ``c`` of sub-ADC ``s`` the lane reads entry ``c[9:4]`` of table ``s`` and
forms::

    y = offset + ((slope * c[3:0]) >>> 7)

The ideal line is ``offset = 256 * segment`` and ``slope = 0x800``, which gives ``y = 16 * c``.

Differentiator
--------------

The derivative of sample ``n`` uses the corrected samples of the same converter on both sides::

    d[n] = sum over i = 1 .. H of C[i] * (y[n+i] - y[n-i]),   H = (DIFF_TAPS - 1) / 2

.. list-table:: Differentiator coefficients and skew scaling
   :header-rows: 1

   * - ``DIFF_TAPS``
     - ``C[1..H]``
     - gain (``d`` per unit slope)
     - ``SKEW_SHIFT``
   * - 5
     - 8, -1
     - 12
     - 17
   * - 7
     - 45, -9, 1
     - 60
     - 19
   * - 9
     - 672, -168, 32, -3
     - 840
     - 23
   * - 11
     - 2100, -600, 150, -25, 2
     - 2520
     - 24

These are the maximally flat central-difference differentiators scaled to integers. The shift
keeps one skew LSB near 1e-4 of a sample period (0.025 ps at 4.5 GS/s).

Samples of cycles without a valid word enter as 0, with their flags clear. This also holds for the
samples that the ``ALIGN`` shift takes from the cycle before a start. Their derivative need not be 0,
and which of the lane's two skew coefficients multiplies it is free.

Skew correction
---------------

With ``k`` the coefficient of the sample's sub-ADC and ``R`` its rounding term::

    z = y - ((k * d + R) >>> SKEW_SHIFT)
    R = u * 2^(SKEW_SHIFT - 8) + 2^(SKEW_SHIFT - 9)

``u`` is an 8-bit pseudo-random number, so over ``u`` the mean of the shifted term is the product
``k * d / 2^SKEW_SHIFT`` to within 1/512 of an LSB of ``z``. A fixed rounding rule fails on B's small
codes, where most corrections are a fraction of an LSB. The floor of release 1.0 takes on average
half an LSB more off samples with a falling derivative than off those with a rising one, which
reaches the estimator as a sign(e) * sign(d) term that no skew causes, and B's coefficient of a
late sub-ADC stayed near 0. Rounding to nearest turns every correction below half an LSB into 0,
so those samples keep their skew in the sign statistic and the coefficient ran on to twice its
value (ECO-6 in the design review).

The numbers ``u`` come from a 33-bit shift register with the feedback x^33 + x^20 + 1. Its state
``s`` is loaded with ``0x1_B4F3_9C2D`` in every cycle in which no valid word enters skew
correction, and steps once for each word::

    s = {s[31:0], s[32] ^ s[19]}

So word ``j`` of a run (``j`` = 0 for the first word after the read side starts) uses the state
reached after ``j`` steps from the seed, the same for both converters. Sample ``i`` of a word takes
byte ``i`` of that state on converter A and byte ``(i + 2) mod 4`` on converter B, where byte ``b``
is ``s[8b+7:8b]``. Bit 32 is not used. The samples that the ``ALIGN`` shift takes from the cycle
before a start use the seed, as the first word does. Because the samples of a run are the words that
appear on ``hist_valid`` from its rise, the terms follow from the output alone.

The term moves a sample by at most one LSB of ``z``, and only spreads the rounding of each correction
over its two neighbouring LSBs in the right proportion. On A that is 1/16 of an output LSB. On B the
gain ratio of 16 makes it a whole output LSB, the same step that B's own resolution gives.

A sub-ADC that samples late by ``t`` sample periods reads ``y + t * dy/dn``, so its coefficient
settles near ``t * 2^SKEW_SHIFT / gain``, or 7/8 of that when it is the only late one of its eight,
because the zero-sum rule holds their mean at 0. On live pulse returns with no test tone, a coefficient
must come within 50% of that value in 640 estimator windows for a lag of 0.1 sample, and then stay
within it. The rule applies to these returns and settings:

* Gaussian pulses of standard deviation 2.5 samples, one in each slot of 32 samples at a uniformly
  random place in the slot's first half, so at random phase within the interleave period
* peak heights of ``9000 * u^4`` A codes with ``u`` uniform on 0 to 1, on a baseline of 30 A codes
  (B sees 1/16 of both), and uniform noise of +-0.6 code on each converter
* ``WINDOW_LOG2`` = 7, ``SKEW_STEP`` = 8 and ``MIN_HITS`` = 8, with only ``CTRL.SKEW_EN`` set, so that
  640 windows of 144 core cycles take about 82 us

With the reset value of ``SKEW_STEP`` (1) a coefficient can move at most 160 LSB in 640 windows, far
short of the band (478 to 1434 for B lagging 0.1 sample). Narrower returns track more slowly. With
pulses 2.5 samples wide at half height, B's coefficient reaches only a quarter to a half of the value
in 640 windows, in the RTL and in the reference model alike, and comes near the value after about
3,000 windows.

Fusion
------

Fusion pairs A sample ``n`` with B sample ``n - ALIGN`` (see Stream alignment). For each pair, with
``zA`` and ``zB`` the skew-corrected samples::

    sB    = ((zB - OFFSET_B) * GAIN_RATIO) >>> 11
    w     = 64                                          if A's over-range flag is set
          = clamp((zA - 16 * KNEE_LO) >>> KNEE_SHIFT, 0, 64)   otherwise
    f     = zA + (((sB - zA) * w) >>> 6)
    out   = clamp((f + 8) >>> 4, 0, 16383)

``KNEE_HI`` is therefore ``KNEE_LO + 4 * 2^KNEE_SHIFT`` A codes. Each 16-bit output field is
``{b_used, both_clipped, out[13:0]}``, where ``b_used`` is ``w != 0`` and ``both_clipped`` is the
AND of the two over-range flags. Field 0 of ``hist_data`` is the oldest sample.

Background estimation
---------------------

The estimator works on live returns, with no test tone. All statistics are taken after skew
correction, so that the skew coefficients lie inside the loop that adapts them.

Error and exclusion
~~~~~~~~~~~~~~~~~~~

The error of sample ``n`` is ``e = 2 z[n] - z[n-1] - z[n+1]``; only its sign is used. Neighbours
``n-1`` and ``n+1`` come from other sub-ADCs, so a sub-ADC's mismatch shows in its own sign
statistics. A sample is counted only if none of ``n-1``, ``n``, ``n+1`` has its over-range flag set
or a code of 0 or 1023, and all three come from valid words. Clipped samples would otherwise give a
fixed error (DR-8).

The skew fields use an error of their own, the residual of a cubic interpolation from the four
nearest samples::

    es = 16 z[n] - 9 (z[n-1] + z[n+1]) + z[n-3] + z[n+3]

A sample counts for the skew fields only if none of ``n-3`` to ``n+3`` is flagged or clipped, all
seven come from valid words, and its derivative lies outside the signed range of ``SKEW_SHIFT - 6``
bits (``d < -1024`` or ``d > 1023`` at ``DIFF_TAPS`` = 5). ``MIN_HITS`` then asks for samples that
carry a product.

Both rules come from the live returns of B. The two-point error carries each pulse's curvature,
which on B's small codes outweighs a lag's share, and samples on the baseline add to the count's
spread but not to its mean. The cubic residual of a pulse of standard deviation 2.5 samples is a
small fraction of the two-point one. With B sub-ADC 5 lagging 0.1 sample and its coefficient at half
the expected value, the two rules raise the late sub-ADC's count above the others' mean by 1.7 times
the count's spread in a window, against 0.1 times with the two-point error on every sample. A step
moves the neighbours' coefficients as well, and while the late coefficient climbs through the
band's lower edge, the count's lead in one window falls to about 0.9 of its spread, so a decision
every window or every second window still stepped back out of the band in some scenes (design
review ECO-15). A group of four windows doubles the lead against the spread. In the model study
(``model/skew_edge_study.py``) B's coefficient then meets the tracking rule of Skew correction in
37 of 40 scenes, entering the band near window 300, and a sub-ADC of A lagging 0.05 sample in 30
of 40. Every miss steps once under the band's lower edge after entering it. These figures hold for
a lone late sub-ADC. The residual
responds weakly to skew spread smoothly over neighbouring sub-ADCs (design review ECO-17).

Windows and counts
~~~~~~~~~~~~~~~~~~

Each converter has one segment pointer (0 to 63) and runs fixed-time windows. A window counts for
``2^WINDOW_LOG2`` core cycles, and its decision and posting take 16 more, so while no update waits a
window starts every ``2^WINDOW_LOG2 + 16`` core cycles (144 at ``WINDOW_LOG2`` = 7). During a window,
for each of its eight sub-ADCs ``s``:

* ``hits[s]``: counted samples of ``s`` in the pointer's segment;
* ``ofs[s]``: sum of ``sign(e)`` over those samples;
* ``slp[s]``: sum of ``sign(e)``, negated where ``c[3]`` is 0, over those samples (the lower and upper
  halves of a segment have eight fractions each, so the offset error does not leak into it);
* ``skw_hits[s]`` and ``skw[s]``: samples of ``s`` in any segment that count for the skew fields,
  and the sum of ``sign(es) * sign(d)`` over them.

Counters saturate at 16 bits (signed for sums). The window ends after its fixed time, however few
samples it saw, so a quiet segment never stalls the pointer.

The skew counts run over a group of four windows. They are cleared with the table counts only after
a window that leaves the converter's ``WINDOWS`` count a multiple of four, and the skew field is
decided only at the end of such a window, on the counts of all four. The table counts cover one
window.

Zero-sum decision
~~~~~~~~~~~~~~~~~

For one field with counts ``x[0..7]``, sub-ADC ``s`` is *high* if at most three others have
``x[j] >= x[s]`` and *low* if at most three others have ``x[j] <= x[s]``. The field is updated only if
exactly four sub-ADCs are high and four are low, which fails when the fourth and fifth counts tie.
The table fields are also skipped if any ``hits[s]`` is below ``MIN_HITS``, and the skew field if any
``skw_hits[s]`` is below ``MIN_HITS``. Entries without evidence therefore stay as they are.

.. list-table:: Step directions
   :header-rows: 1

   * - field
     - high
     - low
     - reason
   * - offset
     - down by ``OFS_STEP``
     - up
     - a positive error means the entry reads high
   * - slope
     - down by ``SLOPE_STEP``
     - up
     - positive error at large fractions means the slope is too steep
   * - skew
     - up by ``SKEW_STEP``
     - down
     - the correction is subtracted, so a late sub-ADC needs a larger coefficient

Four entries step up and four step down by the same amount, so the mean of a converter's eight
tables and of its eight skew coefficients stays where it started (saturation aside). Curvature of a
pulse is common to all eight sub-ADCs and cancels, as long as returns arrive at random phase within
the eight-sample interleave period. Returns locked to a multiple of eight samples give each
sub-ADC its own bias, which the skew loop takes for skew. The mean is the ideal reference channel when the
tables start on the ideal line, which the table init command writes (DR-3).

Enables
~~~~~~~

Windows, counts and the pointer always run. ``CTRL.TABLE_EN`` allows table postings, ``SKEW_EN``
skew steps, ``GAIN_EN`` and ``OFFSET_EN`` the two accumulators. With ``TABLE_EN`` low nothing is
posted and the pointer moves on at the end of each window. The datapath always uses the current
tables and coefficients.

Posting and the pointer
~~~~~~~~~~~~~~~~~~~~~~~

At the end of a window the decisions are posted as one pending update for each of the converter's
eight tables (segment, offset direction, slope direction). At the end of a group of four windows
the skew coefficients also step at once.
Counting is halted until all eight pending updates have been written; the pointer then moves to the
next segment (63 wraps to 0) and a new window starts. A skipped field posts direction 0, which
still writes the entry back unchanged.

Gain ratio and B offset
~~~~~~~~~~~~~~~~~~~~~~~

A pair is in the overlap window when neither over-range flag is set, neither code is 0 or 1023,
and ``OVL_LO <= zA >>> 4 < KNEE_LO``. Its error is ``e = zA - sB``. A sample that ``ALIGN`` takes
from the cycle before a start has no code, so it carries no edge mark. With ``ALIGN`` > 0 the first
pairs after a start can therefore enter the window with a zero B sample and push each accumulator
by at most ``ALIGN`` steps. Pairs at or above ``OVL_MID`` are
high-level pairs, the others low-level pairs. Two one-cycle accumulators run on the four slices::

    ratio_acc  += (sum of sign(e) over high-level pairs) << GAIN_SHIFT     (32 bits, ratio = bits 31:16)
    offset_acc -= (sum of sign(e) over low-level pairs)  << OFFSET_SHIFT   (28 bits, OFFSET_B = bits 27:16)

Both saturate. A gain error shows in proportion to the level, an offset error of B as a constant,
so the two loops separate them. With a single ratio loop, a common offset of B would be absorbed
into the ratio and strong returns would be scaled wrongly.

Table access slots
------------------

Each lane reads one of its two tables in every valid cycle, so each table is read every other
cycle. A cycle in which the lane does not read a table is that table's free slot. When the lanes
are idle, every cycle is a free slot.

Every table has a step adder and one pending update. In the lane's read cycle the entry goes to the
correction multiply and to the step adder. If the pending update names the segment just read, the
stepped entry is written in the next cycle, which is the table's free slot, straight from the step
adder into the RAM's write port, and the update clears. An update that sees no matching read within
``LMS_TIMEOUT`` cycles of its posting is done through free slots: a read in one free slot, then the
write in the next free slot two cycles later.

.. list-table:: Free-slot priority, per table
   :header-rows: 1

   * - priority
     - access
   * - 1
     - host write, or the table init write
   * - 2
     - estimator write (after a lane read or a free-slot read)
   * - 3
     - host read
   * - 4
     - estimator free-slot read after the time-out

A loser keeps its request and tries again in the table's next free slot. An estimator write that
loses to a host write stays pending and its step is re-applied to the entry read next, so a host
write is never undone by an older step. A write happens only in a cycle in which the lane does not
read that table (DR-9). The order of host and estimator writes to one entry follows from this
priority and is specified in the interface document.

Stream alignment and pairing
----------------------------

* Converter reset. A FIFO's write side counts words from its converter's reset. After the reset is
  released it waits until it has seen ``adc_x_valid`` low, then writes every valid word, so word 0 is
  the first valid word after a low one. Both converters raise valid on the same sample word after a
  joint reset, which pairs the streams by the data rather than by synchronizer timing.
* Core reset. After a core reset the read side waits until both synchronized write pointers have
  advanced in two consecutive cycles. It then starts both reads at the same word index, two words
  behind the lagging pointer. The write pointers are not reset by the core.
* Pairing state. The core keeps a ``paired`` flag that no core reset touches. A converter entering
  reset while the other is not in reset clears it, and both converters in reset at the same time set
  it. FIFO overflow or underflow also clears it. ``hist_valid`` can rise only while ``paired`` is set,
  so a lone converter reset, before, during or after a core reset, keeps the output off until both
  converters are reset together.
* Frame check. The frame bit of each stream must alternate from word to word. A word that breaks
  this is a stream error: the lanes stop reading, ``hist_valid`` stays low and ``STREAM_ERR`` is set
  until the next core reset.
* ``ALIGN`` (-3 to +3). For ``ALIGN >= 0`` B is delayed by ``ALIGN`` samples, otherwise A by
  ``-ALIGN``. The shift is done at fusion's input, after all per-sub-ADC correction, so it never moves
  a sample to another sub-ADC's table or coefficient (DR-4).

Pipeline and latency
--------------------

Cycle counts are core cycles. The FIFO read register drives the table address.

.. list-table:: Latency at DIFF_TAPS = 7
   :header-rows: 1

   * - stage
     - cycles
   * - port to FIFO read register: direct write, up to one cycle of phase, two-flop pointer synchronizer, one late resolution, one word of start margin
     - 6
   * - table read, correction multiply and offset add
     - 2
   * - differentiator (future samples, taps already present summed while waiting)
     - 2
   * - skew multiply and subtract
     - 2
   * - ``ALIGN`` shift (older samples of the delayed stream)
     - 1
   * - fusion: ratio multiply 2, blend 2, clamp and output register 1
     - 5
   * - total
     - 18

The differentiator waits ``floor((3 + H) / 4)`` cycles for future samples and adds one more cycle,
so ``DIFF_TAPS`` = 11 costs one cycle more (19). The latency of an output sample is counted from the
forwarded-clock edge at which the block captures the older of its two converter words to the
``core_clk`` edge that launches it on ``hist_data``.
The limit is 20 cycles.

Estimator pipeline: the sign of ``e`` is known one cycle after ``z`` (it needs ``z[n+1]``), counters
update in the cycle after that. Ratio and offset accumulators update from the registered ``sB``.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - source
     - ``func`` period
     - ``shift`` period
     - domain
   * - ``core_clk``
     - lidar PLL, reference
     - 0.888 ns
     - 10 ns
     - everything but the two below
   * - ``adc_a_clk``, ``adc_b_clk``
     - forwarded by converter A, B
     - 0.888 ns
     - 10 ns
     - FIFO write side
   * - ``cfg_clk``
     - control fabric
     - 8 ns
     - 10 ns
     - ``reg_port``

The four clocks are asynchronous to each other. Crossings are the FIFO pointers and words, the
register handshake (request, done and flush levels through ``sync_bit``, held request fields and held read
data as qualified data), the converter reset states into the core, and the four reset ports. Every
crossing is bounded by ``set_max_delay -ignore_clock_latency`` of one core period with
``set_false_path -hold``.

Each domain has its own active-low reset port. ``reset_sync`` asserts asynchronously and releases
after two flops, and its output then passes two plain flops of the domain. Resets therefore reach
synchronous-reset flops and clock-gate enables synchronously, both on assertion and on release, and a
mid-traffic reset can't leave a table write half done. Only the first two flops of each
``reset_sync`` have an asynchronous reset, because ASAP7's scan flop has none. Every clock gate's
enable includes its domain's reset (DR-6).

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - reset
     - effect
   * - ``core_rst_n``
     - read side idle, pipelines and estimator cleared, registers to their reset values, ``hist_valid`` low; both snapshot buffers emptied, their RAM contents kept but not readable; tables keep their contents; ``paired`` and the write sides are untouched; a pending register request waits
   * - ``adc_a_rst_n`` or ``adc_b_rst_n``
     - that write side stops and re-arms; the core stops reading and drops ``hist_valid``; ``paired`` follows the pairing rule
   * - ``cfg_rst_n``
     - the ``cfg_clk`` side of the handshake returns to idle and flushes the core side; the core finishes an access it has begun without an acknowledge; no request is accepted until the flush has gone round both ways

In mode ``shift`` all four clocks run at 100 MHz, ``scan_en`` and ``scan_mode`` are 1, the reset
synchronizers are bypassed (the reset port drives the two plain flops) and clock gates are open.
The synchronizers' flops sit late on their trees, while a reset port's input delay counts from the
clock's mean arrival, so in shift mode each reset port drives its loads through six BUFx2 stages
behind its input buffer. The ECO step at the start of detailed routing adds them (run 015 missed
removal by up to 56.6 ps at SS without them). In functional mode they only delay reset assertion.
Corners are SS (0.63 V, 100 C), TT and FF (0.77 V, 0 C), with 5% OCV on cells and nets and 10% on
the RAMs, whose views are typical only. Setup uncertainty is 27 ps and hold uncertainty 8 ps.

Memories
--------

.. list-table::
   :header-rows: 1

   * - role
     - macro
     - count
     - size (um)
     - wrapper
   * - correction tables
     - ``fakeram7_64x28``
     - 16
     - 14.63 x 6.00
     - ``table_ram``
   * - snapshot buffers
     - ``fakeram_256x128``
     - 2
     - 16.72 x 84.00
     - ``snap_ram``

Both are single-port RAMs with a registered read (218 ps access). The wrappers carry our own
behavioural models, because the kit's are empty or OR the write data into the entry. A write cycle
returns the old entry on the read port, and nothing in the design uses it.

A snapshot word is one core cycle of raw data: bits 39:0 are A's four codes (sample 0 in bits 9:0),
bits 79:40 B's four codes, bits 87:80 the over-range flags (A's samples 0 to 3, then B's), bit 88 A's
frame bit and bit 89 B's frame bit. Bits 127:90 are zero, because the kit has no narrower 256-deep
macro.

Floorplan
---------

The die is 1.6 wide to 1 tall and the core is derived from it with margins in the same ratio. It is
sized for 52% utilization at floorplan, counted as synthesized standard cells plus macros over the
core area. The flow computes the size from the synthesized area.

* West edge: converter pins and the FIFOs, A in the upper half and B in the lower half.
* West part: the two snapshot RAMs stand upright (R0 and MY), face to face, with capture and readback
  logic in the channel between them. Rotated, their M4 supply pins would run parallel to M5 and miss
  the macro grid (DR-12).
* Centre: the 16 tables in one column of eight face-to-face pairs, A lanes above B lanes. Each
  pair's channel holds the lane's read-modify-write and correction logic.
* East: differentiators and skew correction, then fusion and the output registers at the east edge.
  ``reg_file`` and ``reg_port`` sit at the north-east under their pins.

Every RAM is moved from its site by less than half a track pitch, so that its pin centres lie on
M4 tracks and its pins between two M5 tracks. The RAM pins are M4 stubs at a 48 nm pitch under the
RAM's own obstruction, and only on the tracks can the router leave them along M4. Off the tracks it
has to drop a via to M5 on every pin, and a column of such vias at that pitch breaks the via
spacing rules (runs 013 and 014).

Signals route on M1 to M7. A third of the M7 tracks are kept for the SoC's laser-trigger and
timestamp buses by north-south routing blockages of at most 30 um each, none over the table column.
The grid has M1 and M2 rails, M5 and M6 stripes, macro grids, M7 straps only between the bands, and
M8 and M9 straps that carry the supply pins (DR-11).

Power grid
----------

The block draws about 126 mW at the sign-off workload, and 91 mW of it is in the 18 RAMs, because
the drop analysis adds 1.5 mW to each table and 5 mW to each snapshot RAM on top of their Liberty
power. The tables alone draw about 110 mA on ``VDD`` in a column 42 um wide in the middle of the
die, so the grid is sized for that column. Global routing uses under 7% of M5 to M7, and M8 and M9
carry no signals, which leaves room for wide straps.

.. list-table:: Supply straps, each rail
   :header-rows: 1

   * - layer
     - width (um)
     - pitch (um)
     - where
   * - M1, M2
     - 0.018
     - 0.54
     - cell rails
   * - M5
     - 0.312
     - 5.4
     - core
   * - M6
     - 0.544
     - 5.4
     - core
   * - M7
     - 0.544
     - 5.4
     - core, outside the M7 bands
   * - M8, M9
     - 1.6
     - 5.4
     - core, supply pins
   * - M5
     - 0.504
     - 5.4
     - over each table, one pair on the macro's centre line
   * - M6
     - 0.288
     - 1.35
     - over each table
   * - M7
     - 0.544
     - one pair
     - over each table, on its centre line

The M8 and M9 pitch is the smallest that the wide-metal spacing of 1 um allows at 1.6 um, and it
divides the SoC's bump pitch of 43.2 um, so every bump lands on crossings of its rail. The drop
analysis feeds a RAM's current into its M4 supply pins at the macro's centre line, so each table
has a stack of straps there. With the core grid alone, the tables dropped about 10 mV more than the
logic beside them. The snapshot RAMs are fed by the core's M5 straps, because their pins run
east-west under them.

We judge grid changes with a grid trial (``make -f flow/Makefile pdn-trial``), which rebuilds the
grid on the final database and solves one rail with the last sign-off run's instance power.

.. list-table:: Worst static drop on ``VDD`` (grid trials on run 015's database)
   :header-rows: 1

   * - grid
     - sources
     - worst
     - average
   * - run 015 (M8 and M9 at 21.6 um, M5 0.12 um, M6 0.288 um, M7 at 10.8 um)
     - one a bump
     - 54.1 mV (7.73%)
     - 17.8 mV
   * - M8 and M9 at 5.4 um
     - one a bump
     - 31.5 mV
     - 9.9 mV
   * - as above, with the table grid and wider M6
     - one a bump
     - 22.1 mV
     - 8.7 mV
   * - as above, with M5 0.312 um and M7 at 5.4 um (this grid)
     - one a bump
     - 19.9 mV (2.84%)
     - 7.0 mV
   * - this grid
     - nine under each pad
     - 12.1 mV (1.73%)
     - 1.9 mV

The first row equals the sign-off figure of run 015, which the trial reproduces. Routed in run 019,
this grid read 1.73% on ``VDD`` and 1.55% on ``VSS`` in sign-off.

Clock tree and skew schedule
----------------------------

``core_clk`` insertion delay is at most 350 ps at SS, and skew among flops outside the schedule at
most 80 ps. Offsets are counted from the mean arrival of the unscheduled flops.

.. list-table:: Skew schedule
   :header-rows: 1

   * - group
     - offset
     - reason
   * - 16 table RAMs
     - -60 ps
     - read data feeds the correction multiply and the step adder; the address inputs have slack
   * - 2 snapshot RAMs
     - 0
     - capture and readback are not critical
   * - gain-ratio and B-offset accumulators
     - 0
     - one-cycle loops; an offset would only move their input and output paths
   * - LMS sign counters (the five counter banks behind the counters' clock gates)
     - 0
     - one-cycle counting loops
   * - pending updates
     - 0
     - local loop with the table read
   * - skew coefficients (``SKEW``)
     - 0
     - each coefficient takes itself plus the step, saturated, in one cycle
   * - estimator sequence (window and wait timers, window count, decision step, segment pointer
       and state of each converter, and the table init counter)
     - 0
     - one-cycle increments and state updates through their own bits

The schedule is kept in ``constraints/skew_schedule.txt`` for release 1.0 and in
``eco/eco1/skew_schedule.txt`` for release 1.1, which adds the last two groups. The clock-tree step
applies it and the clock-tree check compares it with the routed arrivals (20 ps tolerance). The
register groups at 0 are ordinary sinks of the tree. The release's tree was built without the two
added groups, and its routed arrivals put them within 12 ps of 0 (run 034). The ECO moves registers
onto other leaves, so its Vt step moves the leaf buffer of every member of any group that lies
more than 12 ps off its offset by one threshold-voltage step (SLVT, LVT, RVT), which keeps its
footprint and wires. The estimator's other registers hold their value, take a flag into their own bit alone, or
take no term of their own, so no offset between two of them falls inside a one-cycle loop, and
they count among the unscheduled flops.

We build the tree as follows:

- ``core_clk`` enters through one BUFx12f placed at its pin. The pin's driver then sees a short
  net, and the tree starts about 50 ps earlier than when the pin drives the wire to the die centre.
- The register tree is built by the tree builder from BUFx12f, with clock wires estimated on M5.
- The RAM clock pins are left out of the tree builder, because it would put the RAMs on a tree of
  their own. Each RAM group gets spines instead, one for every eight RAMs or fewer, nearest in y,
  so the tables have two (A lanes and B lanes). A spine's root buffer sits at its RAMs' centre and
  drives one buffer by each RAM's clock pin. The root is fed from the tap of the register tree,
  and given the size, that brings its RAMs 8 ps before the group's offset. Each RAM's own buffer
  then takes the size and threshold voltage that brings it onto the offset. One spine over all 16
  tables had a 51 ps slew, and the tables landed 10 ps late on the routed tree (run 021).
- The schedule step times clock wires at 0.14 fF/um, which matched the routed arrivals of the
  unscheduled flops within 2 ps in run 021, where M5's 0.17 fF/um put them 14 ps late. The
  reference is measured again after every spine move.
- A clock gate whose registers all belong to one group first has its leaf buffers balanced, each
  downsized (or given RVT) until its registers meet the latest leaf under the gate, on M5's wire
  model. The gate is then given the delay that centres its registers on the group's offset: a
  buffer ahead of its clock pin or none, and ICGx2 or ICGx3 in RVT or LVT. The tree's taps lie a
  buffer stage apart in arrival, which is too coarse for a gate.
- Timing is repaired after the tree with the SDC read again, so that port budgets count from the
  tree's mean arrival. Before the tree, the flow alone gives the table RAMs a clock latency of
  -60 ps (``flow/scripts/flow_constraints.tcl``), and the hand-off SDC carries none.

Scan and clock gating
---------------------

Plain flops are replaced by scan flops (SDFH) after floorplan, and chains are stitched by location
after global placement: 13 chains on ``core_clk`` and one each on ``adc_a_clk``, ``adc_b_clk`` and
``cfg_clk``. Reset synchronizer flops stay off the chains. Clock gates (``ICGx1``, test enable from
``scan_en``) gate three groups: the estimator counters, the snapshot capture register and the
register file.

The flops of a domain are split by x into strips of equal count, one strip a chain. A chain runs
north up the west half of its strip and south down the east half, so both ends lie near the scan
pins on the south edge. Every scan port has its own buffer. The SDFH output is QN, so every stage
inverts. A synchronizer's first stage is always followed by its own second stage, whose SI stays on
its D net, so the first stage drives nothing but the second. The stitcher writes the chain order
to ``scan_chains.txt`` beside the flow's results.

Sizing
------

The block was planned at about 50,000 placed cells with a 7-tap differentiator. The first
synthesis of the full RTL gave the counts below (Yosys in the flow, no ABC, SS libraries),
so every setting lies well above the plan and ``DIFF_TAPS`` = 5, the nearest, is used. Nothing was
added or removed to move the count. With ABC mapping the counts differ by under 2%.

.. list-table:: Synthesized cells by differentiator length
   :header-rows: 1

   * - ``DIFF_TAPS``
     - cells
     - cell area (um2)
     - flip-flops
   * - 5
     - 77,888
     - 13,671
     - 8,397
   * - 7
     - 85,631
     - 14,590
     - 8,563
   * - 9
     - 87,735
     - 14,888
     - 8,745
   * - 11
     - 97,079
     - 16,047
     - 9,356

The figures come from run 001 of the run table.

Functional ECO after release 1.0
--------------------------------

Release 1.0 is the RTL of a11abf6 on the routed database of commit 33f0110. Two functional faults
of that RTL are fixed by one ECO on that database (``eco1``), and the release itself still rebuilds
unchanged.

* Register port after a ``cfg_rst_n``. The port dropped its request level at reset and accepted the
  next request four ``cfg_clk`` edges after the release. With ``core_clk`` at 30 ns the core never
  saw the low between the two requests, served the cut write under the new request and acknowledged
  the new read with the write's data. The fix adds a flush level. ``cfg_rst_n`` sets it and drops
  the request; ``reg_port`` passes it into the core through its own ``sync_bit``, and the core's
  synchronized flush comes back through a second one. The port clears the flush once it sees that
  answer, and accepts a request only after the answer has gone low again. The request stays low for
  that whole round trip, so the core samples it low on at least two edges, ends any access as
  cancelled and drops ``done``, and its request synchronizer holds no stale high, whatever the ratio
  of the clocks.
* Skew correction on B's small codes. The floored product kept B's skew loop from tracking. The fix
  adds the pseudo-random rounding term of Skew correction. ``round_source`` holds the 33-bit state
  and its seed logic, and each ``skew_corr`` takes its byte into the low part of the sample row of
  its compressor tree, in place of the all-ones constant, so the tree keeps its depth.
* Skew statistic. With the rounding term, B's coefficient still stepped back out of the band after
  entering it in some scenes, and A's settled at 60 to 85% of its value (design review ECO-8). The
  skew fields get their own error, derivative gate and group of four windows (Error and exclusion,
  Windows and counts). In ``lms_est`` the cubic residual is summed from the estimator's own word
  registers, so that none of its adders starts at the lanes. The terms of a word and of the word
  before go through carry-save rows and a prefix adder into a register, and the next word's terms
  are added in the following cycle. The sign comes from a prefix adder that keeps only the top bit,
  and the zero test compares ``a ^ b`` with ``(a | b) << 1``, so it needs no carry chain. The skew
  counts therefore take the same samples one cycle after the table counts, and the decision
  sequence starts with two idle cycles, in which the last word's table counts and then its skew
  counts land, so a window counts all its words and every posting moves two cycles later.
  ``skew_corr`` sends the gate in place of ``d != 0``.

We keep the patched RTL and bench as patches in ``eco/``, applied by make to a copy under
``build/eco1/``. The netlist change is found by synthesizing the patched copy with the release's
settings and simulating the release's synthesized netlist, the patched one and the routed one on
the same 65,536 patterns at registers, macros and ports. Half of them are uniform. In the other
half each register word and input bus takes a bound for each pattern (zero, all ones, the largest
or smallest signed value, one, all ones but bit 0) or random bits over a run of ones or zeros at
the bottom, so that saturation and long carries occur. A register input whose values differ gets
the patched cone, copied down to nets that the routed netlist already carries with the same
values and that read exactly the same registers and ports. The patched routed netlist is then
simulated again against the patched one. Two kinds of net are copied gate by gate and never
matched by their values:

* a net that a new register feeds, because random patterns cannot tell ``es != 0`` of the cubic
  residual from ``e != 0`` of the release, and the first patch of run 030 left the registers of
  sample 0's residual out;
* a net that is at one level in all but 64 patterns or fewer, such as the derivative gate's
  all-ones test, for which run 032 took an OR3 of the release.

Equal values are still no proof. With 8,192 patterns, run 033's first patches matched a carry term
of a skew counter that differs from the release's in 6 of 65,536 patterns, and sign-off's
equivalence check failed on the placed database. That check proves the result.

A register that only the patched netlist has is paired with a released-only register of the same next state, also in another module:
synthesis of the patched RTL kept fusion's copy of a delayed B sample where the release had kept
the estimator's, and taken as new it pulled fusion's paths into the patch. Gates left without loads are
removed. The 599 new flops are plain DFFHQN cells and stay off the scan chains: four ``sync_bit``
flops, the port's flush and drain flops, the 33 flops of ``round_source`` and the skew statistic's
partial sums, copy of the word before and delayed flags. They are listed in
``eco/eco1/off_scan.txt``.

In the database, no existing cell moves. New cells are placed at the centre of the pins that they
connect and legalized alone. A released driver that the patch gives two or more new loads reaches
them through a buffer of its own, so that its released loads keep the delay that they were closed
with: the estimator's word registers, which fusion shares, otherwise drove 17 pins at a 280 ps
slew in run 030 and failed setup on released and new paths alike. A new gate leaves out of that centre the nets driven by new flops and
nets of more than ten pins, because a rounding bit feeds a lane of A and a lane of B far apart and
would pull the gates of a tree away from it. From those centres, global placement with every
released cell held spreads the new cells at a target density of 0.4. The placer counts held area
at the target density, so a 10 um bin that the release filled to 55% ends near 73%. Left at their
centres, the estimator's new cells filled 17 such bins over 90% (run 031), against 71% at most in
the release, and detailed routing did not converge there. A new flop then takes the clock leaf of the nearest
flip-flop that shares its clock in the patched netlist. Repair may put a buffer in front of a
released load of a touched net, and such a load keeps its master. A routed net is reused by the
patch only where it is no deeper than its counterpart in the patched synthesis. Setup and hold are
repaired on the nets that the ECO touched, the touched nets are routed again by incremental global
and detailed routing, and fill is put back. Placement and repair are separate stages with a
database between them. Each stage runs its own incremental global route, because that route sees
only the changes made after it starts, and the repair stage stops on any net that has neither
wires nor guides.
Setup repair first sizes the new cells. Where it still fails, the released gates in front of the
failing endpoints may change their threshold voltage, which keeps their footprint. After routing,
every path with under 3 ps of setup slack has its data cells swapped to SLVT, which changes no wire.
Before that, the buffer of every clock leaf that the new flops took past the release's fullest leaf
(28 sinks) is swapped to SLVT as well: in run 033 a leaf of 45 sinks missed the 60 ps clock slew
limit at TT by 1.3 ps.
The parasitics for those swaps are extracted in a session of their own, because extraction takes
the routed wires' patches out of the database that the swap step writes back (run 027).
The GDS is streamed from a copy of the DEF in which a run of wire that ends in a segment shorter
than half its width, with an extension under half the width, is broken before that segment.
KLayout's DEF reader joins such a run and drops the extension of the segment before it (run 026).
The finish fails if the merge log still reports a joined path. In run 028 no net had such a
segment, so the six of runs 026 and 027 came with the lost patches.
The register port's new paths run at 125 MHz. The rounding terms leave registers and enter the
compressor tree at its second level, beside the Booth rows, which arrive later.
