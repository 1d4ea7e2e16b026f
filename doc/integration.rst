Sogamoso-DFE integration notes
==============================

The SoC carries four copies of ``sogamoso_dfe``, one for each receiver group. Each copy is a flat
hard block of 216.432 x 135.270 um in ASAP7, with its own four clocks and resets. Its signal pins
are on M4 and M5 at the edges, and its supply pins are the M8 and M9 straps that cover the core.
The block routes signals on M1 to M7 and keeps four north-south bands of M7 free for the SoC. This
note lists what the SoC must provide and what it can rely on. Port behaviour and registers are in
the Sogamoso-DFE interface note.

Coordinates are in um from the lower-left corner of the block in R0, unless an orientation is
named. Pin, band and strap positions were read from the placed database of run 021 and agree with
the committed abstract LEF (``views/sogamoso_dfe.lef``). None of the block's M7 wires or straps lies
inside a band. Timing, power and drop figures are from run 023, the release run of version 1.0,
unless another run is named.

Pins
----

.. list-table:: Signal pins in R0
   :header-rows: 1

   * - side
     - faces
     - pins, in order along the edge
     - layer
     - centres
   * - west, upper half
     - converter A
     - ``adc_a_clk``, ``adc_a_rst_n``, ``adc_a_valid``, ``adc_a_frame``, ``adc_a_data[0]`` to ``[43]``, northwards
     - M4
     - y 96.684 to 101.196
   * - west, lower half
     - converter B
     - ``adc_b_clk``, ``adc_b_rst_n``, ``adc_b_valid``, ``adc_b_frame``, ``adc_b_data[0]`` to ``[43]``, northwards
     - M4
     - y 52.812 to 57.324
   * - east
     - histogram engine
     - ``hist_valid``, ``hist_data[0]`` to ``[63]``, northwards
     - M4
     - y 84.108 to 90.252
   * - north, centre
     - lidar PLL and core reset
     - ``core_rst_n``, ``core_clk``
     - M5
     - x 102.252 and 107.148
   * - north, east of centre
     - register fabric
     - ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``, ``cfg_we``, ``cfg_ack``, ``cfg_addr``, ``cfg_wdata[27:0]``, ``cfg_rdata``, in placer order
     - M5
     - x 109.260 to 116.940
   * - north-east corner
     - register fabric
     - ``cfg_wdata[31:28]``
     - M5
     - x 215.052 to 215.340
   * - south, east of centre
     - tester
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``, in placer order
     - M5
     - x 109.260 to 112.428

Each pin is 0.024 um wide, reaches 0.084 um into the block and lies 0.096 um from its neighbours.
Pin centres are on the kit's tracks, M4 at y = 0.012 + 0.048 n and M5 at x = 0.012 + 0.048 n.
The converter and histogram buses keep bit order, while the register and scan pins are in the
order the placer chose, which the abstract LEF gives. No register has bits 31 to 28, so the block
reads nothing from ``cfg_wdata[31:28]`` and the fabric can tie them.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - source
     - frequency
   * - ``core_clk``
     - lidar PLL
     - 1.125 GHz
   * - ``adc_a_clk``, ``adc_b_clk``
     - forwarded by converter A and B from the same PLL, with unknown phase
     - 1.125 GHz
   * - ``cfg_clk``
     - control fabric
     - 125 MHz

The block treats the four clocks as asynchronous to each other. The insertion delay of
``core_clk`` is at most 350 ps at SS, so that the four receivers can be balanced against each
other.

.. list-table:: Insertion delay inside the block, routed, in ps (mean and latest)
   :header-rows: 1

   * - clock
     - SS
     - FF
   * - ``core_clk``
     - 300.4 and 320.1
     - 181.7 and 197.0
   * - ``adc_a_clk``
     - 140.1 and 151.3
     - 81.2 and 93.3
   * - ``adc_b_clk``
     - 143.1 and 152.3
     - 86.1 and 97.0
   * - ``cfg_clk``
     - 74.1 and 75.4
     - 41.9 and 43.3

The figures are from run 023 (``make -f flow/Makefile clock-arrivals``, routed SPEF, late
arrivals with the SDC's derates, over every register and RAM clock pin of the clock). They
include the SDC's driving cell (BUFx2) on the pin, which the SoC's driver replaces.

Port budgets count from the mean clock arrival at the block's registers, not from the clock pin.
The SDCs take this reference with ``at_mean_arrival`` from the sign-off tool, which names the
register nearest the mean arrival at each corner as the reference pin. That mean is taken midway
between early and late arrival and leaves the RAMs and clock gates out, while the table above gives
late arrivals over every sink, so the reference lies earlier than the table's mean. The converter
inputs in functional mode are the exception. They are timed at the pin against the forwarded clock
as it arrives there.

.. list-table:: Reference of the port budgets, mean register arrival in ps from the clock pin
   :header-rows: 1

   * - clock
     - SS, BUFx2 on the pin (sign-off)
     - FF, BUFx2 on the pin (sign-off)
     - SS, ideal pin (Liberty views)
     - FF, ideal pin (Liberty views)
   * - ``core_clk``
     - 277.3
     - 169.0
     - 262.9
     - 162.3
   * - ``adc_a_clk``
     - 127.4
     - 74.2
     - 90.2
     - 60.9
   * - ``adc_b_clk``
     - 130.8
     - 79.3
     - 95.7
     - 65.3
   * - ``cfg_clk``
     - 67.2
     - 38.5
     - 47.9
     - 30.0

The sign-off columns give the arrival of the reference register in sign-off's functional timing
(run 023). The Liberty columns are the header comment of each view, measured without the driving
cell in the session that wrote the view. The SoC's own clock driver sets the pin's slew, so the SoC
should take the reference from its own timing of the block, between these two cases.

.. list-table:: Port budgets, in ns from the reference
   :header-rows: 1

   * - ports
     - clock
     - functional
     - scan shift
   * - ``adc_x_valid``, ``adc_x_frame``, ``adc_x_data``
     - ``adc_x_clk``
     - input 0.080 to 0.400 after the clock at the pin
     - input 0.080 to 0.400 after the mean arrival
   * - ``hist_valid``, ``hist_data``
     - ``core_clk``
     - output delay 0 to 0.355
     - output delay 0 to 0.355
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - ``cfg_clk``
     - input 0 to 4.0
     - input 0 to 4.0
   * - ``cfg_ack``, ``cfg_rdata``
     - ``cfg_clk``
     - output delay 0 to 4.0
     - output delay 0 to 4.0
   * - ``scan_in[0]`` to ``[12]``, ``scan_out[0]`` to ``[12]``
     - ``core_clk``
     - 0 to 0.4
     - 0 to 4.0
   * - ``scan_in[13]``, ``scan_out[13]``
     - ``adc_a_clk``
     - 0 to 0.4
     - 0 to 4.0
   * - ``scan_in[14]``, ``scan_out[14]``
     - ``adc_b_clk``
     - 0 to 0.4
     - 0 to 4.0
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``cfg_clk``
     - 0 to 4.0
     - 0 to 4.0
   * - ``core_rst_n``, ``adc_a_rst_n``, ``adc_b_rst_n``, ``cfg_rst_n``
     - its domain
     - asynchronous
     - input 0 to 4.0
   * - ``scan_en``, ``scan_mode``
     -
     - held at 0
     - held at 1

The block meets these budgets when the registers at the SoC's end are clocked at the block's mean
arrival. A register clocked earlier or later moves its share of the period by the difference.

The four copies have the same layout and so the same insertion delay. To balance them, the SoC
takes each copy's ``core_clk`` pin as a sink that already carries the block's mean insertion delay
(277.3 ps to the reference register at SS, run 023) and delivers its clock to the four pins with
equal arrival. The histogram engine's capture registers are clocked at that mean arrival. The
converter clocks need no balancing, because the converter inputs are timed at the pin, and the
register port has 4 ns on either side. The Liberty views time all arcs from the clock pin and so
include the block's tree, but the top's clock latency and skew figures count only the top's
registers. The balance between copies therefore has to come from the figures above.

Both SDCs source the sign-off tool's ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, so they load
only where that tool is installed. They are written for the routed block. In OpenSTA, read the
netlist and the SPEF first and set ``::clock_tree_built`` to 1 before ``read_sdc``, so that the
clocks are propagated when the reference registers are chosen. Read with ideal clocks, the same
SDC gives budgets from the clock edge at the pin. On a top that holds the block as a Liberty cell
the SDC finds no register, and the budgets of ``hist_*``, ``cfg_*`` and ``scan_*`` count from the
clock pin, so the SoC must move them by the reference arrival above.

Resets and bring-up
-------------------

Each clock domain has its own active-low reset port. A reset is asserted asynchronously and
released through the domain's ``reset_sync``, two flops followed by two plain retiming flops. A
domain therefore takes its reset only while its clock runs, and the reset reaches the domain within
3 cycles of its clock. In functional mode the reset ports need no timing against any clock. A
``core_rst_n`` pulse must last at least 2 ``cfg_clk`` cycles minus 2 ``core_clk`` cycles (about
14 ns at the nominal clocks), and a ``cfg_rst_n`` pulse at least 3 ``cfg_clk`` cycles, because a
shorter one can end before the register port has settled and an access can then be answered with
another one's data (see the interface note).

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - reset
     - effect
     - afterwards
   * - ``core_rst_n``
     - Read side idle, pipelines and estimator cleared, registers at their reset values, ``hist_valid`` low. Both snapshot buffers are emptied, and their RAM contents are kept but cannot be read. The tables, the pairing and the write sides are kept. A register request waits and is served after the reset, so a write in progress is done twice.
     - ``hist_valid`` returns by itself once both write pointers advance. The registers must be written again (step 4 below), and the tables need no init.
   * - ``adc_a_rst_n`` or ``adc_b_rst_n``
     - That write side stops and re-arms. The pairing is lost, the core stops reading and ``hist_valid`` falls within six core cycles.
     - ``hist_valid`` stays low until both converters are reset together (step 2 below).
   * - ``cfg_rst_n``
     - The ``cfg_clk`` side of the handshake returns to idle. The core finishes an access it has begun, and no ``cfg_ack`` is given for it. Requests made during the reset are ignored.
     - The fabric raises its first request no earlier than the second ``cfg_clk`` cycle after ``cfg_rst_n`` rises (see Register port in the interface note).

After a converter reset is released, the converter must hold ``adc_x_valid`` low for at least 8
cycles of its clock. The block's converter-side reset ends 4 to 5 cycles after the release,
and the write side then waits for a low ``adc_x_valid``, so the first valid word after that is
word 0. Both converters must raise valid on the same sample word after a joint reset, and once
started each sends a valid word every cycle. A reset of one converter alone unpairs the streams.
The block flags a gap in valid or a stopped converter clock only when a FIFO's fill leaves 1 to 5
words (``FIFO_ERR``) or a frame bit stops alternating (``STREAM_ERR``). A gap of two words trips
neither check, so the streams run on misaligned while ``PAIRED`` and ``RUNNING`` stay set. Only a
joint converter reset realigns the streams, and after a stream error a core reset is needed as well.

We bring a copy up as follows:

1. Hold all four resets low while the clocks start, then release ``cfg_rst_n`` and ``core_rst_n``.
2. Release both converter resets. Because both were low together with the clocks running,
   ``STATUS.PAIRED`` reads 1. Each converter keeps ``adc_x_valid`` low for at least 8 cycles and
   both then raise it on the same sample word. ``hist_valid`` rises within about 20 core cycles.
3. Write ``COMMAND`` bit 0 to put every table on the ideal line, and wait for ``STATUS.INIT_BUSY``
   to clear. The table RAMs have no reset.
4. Set ``ALIGN``, ``KNEE``, ``OVERLAP`` and the loop settings, then enable the estimator in ``CTRL``.

Routing over the block
----------------------

Four north-south bands of M7 are kept free of the block's wiring and supply over the full height of
the block, for the SoC's laser-trigger and timestamp buses. Together they hold a third of the
core's M7 tracks (33.4% in run 020's floorplan check), and none lies over the table column
(x 87.642 to 128.786).

.. list-table:: M7 bands, y 0 to 135.270
   :header-rows: 1

   * - band
     - x in R0 and MX
     - x in MY and R180
     - width
     - M7 tracks
   * - 1
     - 14.784 to 32.256
     - 14.832 to 32.304
     - 17.472
     - 273
   * - 2
     - 54.976 to 72.448
     - 55.088 to 72.560
     - 17.472
     - 273
   * - 3
     - 143.872 to 161.344
     - 143.984 to 161.456
     - 17.472
     - 273
   * - 4
     - 184.128 to 201.600
     - 184.176 to 201.648
     - 17.472
     - 273

Over the block the SoC may route on M7 inside the bands only, and only along them, since the
block's wiring uses all layers up to M7 and its supply straps fill M8 and M9. Outside the
bands M7 carries the block's signals and its M7 straps (0.544 um every 5.4 um, and a pair over
each table). The M8 and M9 straps are 1.6 um wide with gaps of 1.1 um, which leaves no room for a
wire at the wide-metal spacing of 1 um. A bus therefore crosses a copy straight through a band and
cannot turn over it.

The abstract LEF is written with its occupied layers bloated, so it obstructs every layer from M1
to M9 over the whole outline, except the four bands on M7, which ``make handoff`` cuts out of the
M7 obstruction. The obstruction on M8 and M9 also covers the supply pins, so the SoC must feed
the straps from its bumps above them (see Power) and cannot route to the pins on M8 or M9. Besides its straps, ``VDD`` has two short M8 shapes at the south edge
(x 81.744 to 103.888 and 108.744 to 130.888, y 3.076 to 3.876).

Power
-----

The M9 supply straps run north-south and the M8 straps east-west. Both are 1.6 um wide, with one
``VDD`` and one ``VSS`` strap in every 5.4 um.

.. list-table:: Supply straps in R0
   :header-rows: 1

   * - layer
     - rail
     - centres
     - straps
     - extent
   * - M9
     - ``VDD``
     - x = 10.656 + 5.4 n, up to 210.456
     - 38
     - y 2.151 to 133.119
   * - M9
     - ``VSS``
     - x = 7.956 + 5.4 n, up to 207.756
     - 38
     - y 2.151 to 133.119
   * - M8
     - ``VDD``
     - y = 9.360 + 5.4 n, up to 128.160
     - 23
     - x 3.456 to 212.976
   * - M8
     - ``VSS``
     - y = 6.660 + 5.4 n, up to 130.860
     - 24
     - x 3.456 to 212.976

We ask the SoC to feed both rails from above, with one bump of each rail in every 43.2 by 43.2 um.
The bump centres below are crossings of the rail's M9 and M8 straps.

.. list-table:: Bump centres, 43.2 x 43.2 um pitch for each rail
   :header-rows: 1

   * - rail
     - x in R0 and MX
     - x in MY and R180
     - y in R0 and MY
     - y in MX and R180
     - bumps
   * - ``VDD``
     - 10.656, 53.856, 97.056, 140.256, 183.456
     - 32.976, 76.176, 119.376, 162.576, 205.776
     - 9.360, 52.560, 95.760
     - 39.510, 82.710, 125.910
     - 15
   * - ``VSS``
     - 29.556, 72.756, 115.956, 159.156, 202.356
     - 14.076, 57.276, 100.476, 143.676, 186.876
     - 28.260, 71.460, 114.660
     - 20.610, 63.810, 107.010
     - 15

Each bump pad is taken as 16 um square. It lands on the three M9 straps of its rail under it, and
so covers nine crossings of the rail's M9 and M8 straps, at the centre and 5.4 um away in x and y.
In R0 the bumps of the west column and the south row of ``VDD`` overhang the grid and cover four or
six crossings. These crossings, 112 for ``VDD`` and 135 for ``VSS``, all on M9, are the sources of
the sign-off drop analysis (``[power]`` in ``signoff/sogamoso_dfe.toml``). The limit is 3% of the
0.7 V supply (21 mV) on each rail.

At the sign-off workload the block draws 125.9 mW at TT and 0.7 V (run 023), or about 180 mA on
each rail and 12 mA a bump on average. About 110 mA of the ``VDD`` current is drawn by the table
column in the middle of the die (run 017). These are estimates, because the RAMs' power comes from
their typical-only Liberty views plus the specification's 1.5 mW for each table and 5 mW for each
snapshot RAM.

.. list-table:: Worst static drop (estimates)
   :header-rows: 1

   * - sources
     - ``VDD``
     - ``VSS``
     - from
   * - nine crossings under each pad, routed block
     - 1.733%
     - 1.547%
     - run 023, sign-off
   * - nine crossings under each pad
     - 12.1 mV (1.73%)
     - 10.8 mV (1.54%)
     - run 017, grid trial
   * - one source at each bump centre
     - 19.9 mV (2.84%)
     - 16.7 mV (2.39%)
     - run 017, grid trial

The grid trials of run 017 rebuilt this grid on run 015's database. A pad that lands on fewer
straps raises the drop. With a single landing at each bump centre the drop stays under 3%, but with
little margin, so the sign-off figure holds only for pads that reach all their crossings.

Orientation
-----------

The block may be placed in R0, MX, MY or R180. A mirror keeps each layer in its direction, so
the M7 bands still run north-south and the M8 and M9 straps keep their directions. Under MX the
snapshot RAMs stand in MX and R180. Their M4 supply pins still run east-west across the M5
straps, which is the condition behind DR-12 of the design review, and the kit's RAM views allow
both mirrors. The rotated orientations (R90, R270 and their mirrors) are not allowed, because
they would turn the block's layers across their preferred directions.

.. list-table:: Pin sides by orientation
   :header-rows: 1

   * - orientation
     - converters
     - histogram
     - core clock and register port
     - scan
     - converter A
   * - R0
     - west
     - east
     - north
     - south
     - upper half
   * - MY
     - east
     - west
     - north
     - south
     - upper half
   * - MX
     - west
     - east
     - south
     - north
     - lower half
   * - R180
     - east
     - west
     - south
     - north
     - lower half

A mirrored copy has its pins at 216.432 - x (MY) and 135.270 - y (MX), so in MX and R180 the
converter and histogram buses run southwards from bit 0. A copy's pins lie on the kit's tracks when
its lower-left corner is at a multiple of 0.048 um in x, plus 0.024 um in MY and R180, and at a
multiple of 0.048 um in y, plus 0.018 um in MX and R180.

MX leaves the M7 bands where they are. MY and R180 move each band 0.048 or 0.112 um east of its R0
place (see the band table), so a bus that runs through copies of both kinds keeps to the overlap,
which is at least 17.36 um wide. The supply straps alternate between ``VDD`` and ``VSS`` every
2.7 um, so a mirrored copy has crossings of each rail at the mirrored bump centres, and its bumps
must be placed there. The drop analysis was run in R0 and holds for these mirror images. If the
SoC's bump array keeps its ``VSS`` bumps at (+18.9, +18.9) um from its ``VDD`` bumps for all
copies, the ``VSS`` bumps of an MX, MY or R180 copy fall 5.4 um from the mirror image along the
mirrored axis. They still land on ``VSS`` crossings, but that case has not been analysed.

The abstract LEF carries ``SYMMETRY X Y``, so a tool that takes the allowed orientations from it
offers R0, MX, MY and R180.

Scan
----

All flops outside the reset synchronizers are scan flops (SDFH). They form 16 chains, each inside
one clock domain and running from ``scan_in[n]`` to ``scan_out[n]``. Each scan port is buffered,
and the SDFH output is QN, so each stage inverts. The chain order is in ``scan_chains.txt`` among
the views. The lengths below were read from the chain list of run 021. They give the 16 chains of 90 to 581
flops, 8,360 in all, that run 020 traced in the database.

.. list-table:: Scan chains
   :header-rows: 1

   * - chain ``n``
     - clock
     - flops
   * - 0
     - ``core_clk``
     - 579
   * - 1
     - ``core_clk``
     - 580
   * - 2
     - ``core_clk``
     - 579
   * - 3
     - ``core_clk``
     - 580
   * - 4
     - ``core_clk``
     - 578
   * - 5
     - ``core_clk``
     - 581
   * - 6
     - ``core_clk``
     - 579
   * - 7
     - ``core_clk``
     - 580
   * - 8
     - ``core_clk``
     - 579
   * - 9
     - ``core_clk``
     - 580
   * - 10
     - ``core_clk``
     - 579
   * - 11
     - ``core_clk``
     - 580
   * - 12
     - ``core_clk``
     - 580
   * - 13
     - ``adc_a_clk``
     - 368
   * - 14
     - ``adc_b_clk``
     - 368
   * - 15
     - ``cfg_clk``
     - 90

In shift all four clock pins are driven at 100 MHz, with the uncertainties of functional mode
(27 ps setup, 8 ps hold). ``scan_mode`` and ``scan_en`` are held at 1 for the whole shift.
``scan_mode`` bypasses the reset synchronizers, so each reset port drives its domain's retiming
flops directly, and ``scan_en`` holds the clock gates open. The tester must therefore drive each
reset port as an input of its clock, within the shift budget of the port budget table. That
column is taken from ``constraints/shift.sdc`` and the shift entries of
``signoff/sogamoso_dfe.toml``. The crossings between domains keep their functional bound of
888 ps.

The shift SDC holds ``scan_mode`` at 1 and the SE pin of every scan flop (SDFH, found by
``ref_name``) at 1, but leaves the ``scan_en`` port and the clock gates' SE free. STA passes no clock
edge through an ICG whose SE is held at 1, so holding the port would leave the 1,471 registers
behind the four clock gates without a clock, and their chain hops untimed. The paths from
``scan_en`` to the gates carry the functional bound of 888 ps and no hold check, because the port is
static through a shift. The SoC should time the block flat with this SDC as written.
``handoff-shift-gates`` (run by ``handoff-sdc``) times the routed block under the resolved shift SDC
alone and fails if the hold check at the SI of a flop behind a gate finds no path.

Views
-----

``make handoff`` writes the views below into ``build/handoff`` from the final database, with the
Liberty views in its ``views`` folder. The abstract LEF, the four Liberty views and the skew
schedule's arrival table are also kept in the repository under ``views/``. The LEF and the Liberty
views name the make target and the run whose database they were written from (run 022) in their
first line. Every ``make signoff`` writes them again before ``signoff`` runs, and ``signoff``
compares the LEF line by line and the Liberty views by their figures with the committed copies.
Run 023 rebuilt the database from a clean checkout and its views passed that comparison. The
arrival table names the run that measured it.

.. list-table:: Hand-off views
   :header-rows: 1

   * - file
     - content
     - corner
     - mode
   * - ``sogamoso_dfe.gds``
     - layout
     -
     -
   * - ``sogamoso_dfe.lef``
     - abstract, occupied layers obstructed over the outline, M7 open at the bands (committed)
     -
     -
   * - ``views/sogamoso_dfe_func_ss.lib``
     - timing model (committed)
     - SS (0.63 V, 100 C)
     - func
   * - ``views/sogamoso_dfe_func_ff.lib``
     - timing model (committed)
     - FF (0.77 V, 0 C)
     - func
   * - ``views/sogamoso_dfe_shift_ss.lib``
     - timing model (committed)
     - SS (0.63 V, 100 C)
     - shift
   * - ``views/sogamoso_dfe_shift_ff.lib``
     - timing model (committed)
     - FF (0.77 V, 0 C)
     - shift
   * - ``sogamoso_dfe.v``
     - routed netlist with the scan chains and the ECO cells
     -
     - both
   * - ``sogamoso_dfe.spef``
     - routed parasitics, from the kit's one set of RC rules
     - all
     - both
   * - ``func.sdc``
     - block constraints
     - all
     - func
   * - ``shift.sdc``
     - block constraints
     - all
     - shift
   * - ``skew_schedule.txt``
     - ``core_clk`` skew schedule
     -
     - func
   * - ``skew_schedule_arrivals.txt``
     - measured arrival of each schedule group, from the clock-tree check on the routed SPEF (committed)
     - SS
     - func
   * - ``skew_schedule_arrivals.rpt``
     - the clock-tree check's full report
     - SS
     - func
   * - ``scan_chains.txt``
     - chain order
     -
     - shift

Each Liberty view is written in a separate session from its mode's SDC without the input driving
cell, because ``write_timing_model`` would add that cell's delay to each arc from the clock pin.
A comment at the head of each view gives its mode and corner and the mean register arrival of each
clock, from which the port budgets count. Arcs from the clock pins include the block's tree. The
shift views differ from the functional ones in the scan arcs and the reset ports, which
``scan_mode`` turns from asynchronous inputs into timed inputs of their domain, so each mode needs
its own.

The views carry no OCV derate, and the SDC's derates act on their arcs in the top. Timed as a cell
under the hand-off SDC, they read hold at the block's edge better than flat timing of the routed
block does, because their arcs are longer than the routed paths and one arc serves both the
earliest and the latest arrival. That flat timing reads the hand-off SDC as described under
Clocks, and its worst output slacks equal sign-off's within 0.3 ps in functional mode and 2 ps in
shift. With each view's slack moved to flat timing's port arrival or required time, the largest
differences were these (``make -f flow/Makefile views-read``, run 023):

.. list-table:: View against flat timing, largest difference in ps (positive: the view is optimistic)
   :header-rows: 1

   * - check
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - input hold
     - +24.6
     - +13.0
     - +25.1
     - +13.6
   * - input setup
     - +23.0
     - +15.2
     - +22.9
     - +15.2
   * - output hold
     - +41.8
     - +20.9
     - +41.8
     - +20.9
   * - output setup
     - -13.5
     - -6.6
     - -13.5
     - -6.6

The reset ports in functional mode are left out of the input setup row. Their bound is the SDC's
``set_max_delay -ignore_clock_latency``, which a timing model cannot carry, and the views time them
up to 306 ps more optimistically. We recommend that the SoC times hold at the block's edge flat,
with the routed netlist and SPEF, or keeps 45 ps at SS and 25 ps at FF of hold margin on the
block's outputs and inputs when it times through the views.

For hold at the block's edge we also keep hold-only views, ``views/hold/sogamoso_dfe_<mode>_<corner>_hold.lib``.
``make -f flow/Makefile views-hold`` writes them from the committed views and flat timing of the
routed block. Each clock-to-output arc is lowered so that the top, after the SDC's early derate,
sees flat timing's earliest arrival of that port and edge, and each input hold constraint is raised
by the amount the committed view is optimistic for that port and edge. Setup read through them is
optimistic, which their header states. They are kept in a folder of their own, because sign-off
compares every Liberty view directly under ``views/`` with one that the hand-off rebuilds. ``views-read-hold`` times
them as ``views-read`` does and fails if any port reads hold more than 1 ps better than flat
timing. ``views-read-hold-bad`` requires the committed views to fail that comparison. On the
routed netlist of the table above, the largest hold differences became these:

.. list-table:: Hold-only views against flat timing, largest difference in ps (positive: the view is optimistic)
   :header-rows: 1

   * - check
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - input hold
     - +0.1
     - +0.1
     - +0.1
     - +0.1
   * - output hold
     - +0.0
     - +0.0
     - +0.0
     - +0.0

Release 1.1 views and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is the ECO 1 database. Its hand-off is written by ``make -f flow/Makefile
FLOW_VARIANT=eco1 handoff`` into ``build/handoff/eco1``, and its LEF, Liberty views and arrival table
are kept under ``views/eco1/``, written from run 027's database. Runs 025 and 028 wrote views that
differ from these only in their first line. Run 028's database keeps the wire patches that run
027's lost, and the views do not see them. The hold-only views under ``views/eco1/hold/`` were
written from run 025's database, and through them hold at the block's edge was within 0.1 ps of
flat timing in both modes at SS and FF. Through the ordinary views it read up to 41.7 ps (SS) and
20.9 ps (FF) better on run 024's database, which had the register-port change only. The ECO
changes no pin, the outline or the clock tree's cells, so the LEF equals release 1.0's apart from
its first line. The Liberty views differ from release 1.0's by small amounts on most pins, because
the rerouted nets change the extracted parasitics.

These views are of the ECO's first build, without the skew statistic. The revised ECO of
``eco/eco1`` has no database yet, so its views are still to be written, and ``VIEWS_RUN_eco1``
will then name the run that makes them.

The hand-off SDCs source the sign-off tool's script for ``at_mean_arrival`` and so read only where
that tool is installed. ``make -f flow/Makefile FLOW_VARIANT=eco1 handoff-sdc`` writes one SDC for
each mode and corner into ``build/handoff/eco1/sdc`` with the reference register of each clock
named in place of the call, for example::

    set core_outside [list -clock core_clk -reference_pin [get_pins {u_lms.g_conv[0].slp[0][4]$_SDFFCE_PN0P_/CLK}]]

These read in any STA. The reference pins differ between SS and FF, because the register nearest
the mean arrival is not the same at both corners, so the SDC of the corner being timed must be
used. The same target times the routed block flat under both SDCs and requires every port slack to
be equal, which it was for all 540 ports in functional mode and 544 in shift mode at SS and FF
(run 024). Flat timing under the project SDC equals sign-off's output slacks within 0.3 ps in
functional mode and 2 ps in shift (run 023). A wrong reference pin must change the slacks, and the
target checks that too.

Not checked
-----------

- The drop was analysed in R0 with the bump centres listed above. The single-source case is a grid
  trial, not a sign-off figure, and a mirrored copy fed from a common bump array has not been
  analysed.
- Capture cycles in scan mode (``scan_mode`` at 1, ``scan_en`` at 0) are timed in neither mode, and
  no ATPG patterns or fault coverage figure exist for the chains.
- The scan shift simulation runs all four clocks in phase. It traces each chain's order, clock and
  polarity in the netlist and compares every bit (run 023).
- LVS traces metal to cell pins only, because the kit has no LVS deck.
- No top with four copies was built. The views were compared with flat timing of the block alone
  (see Views), and flat timing across a top has not been run.

Figures that rest on the RAMs' typical-only Liberty views are estimates. These are the power and
the rail currents, the static drop, the slack of RAM paths (the worst hold, +2.4 ps at FF into
the ping RAM's write data in run 020, was one), the table RAMs' clock arrivals, and the RAM arcs
inside the Liberty views.
