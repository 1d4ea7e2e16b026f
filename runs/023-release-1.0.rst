Run 023: release 1.0
====================

Run 023 is ``make signoff RUN=023`` on a fresh clone of commit 33f0110, with an empty build folder
and ``signoff`` 1.6d, at 8 threads (detailed routing 12). It is the release run of version 1.0.
Its inputs differ from run 022's only in the hand-off: the views written from run 022's database
are committed under ``views/`` and named in two ``[[rebuilt]]`` tables, ``make signoff`` writes the
views before ``signoff`` runs, and ``views-read`` takes the SDC's reference registers as sign-off
does. The flow, the RTL, the constraints and the bench are those of run 022. CI ran beside it
during placement and the tree step.

Verdict
-------

::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  slack        45 of 45 items passed, 197 s
    PASS  ir           2 of 2 items passed, 1028 s
    PASS  rtl          6 of 6 items passed, 1489 s
    SIGNOFF PASS sogamoso_dfe: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``rebuilt`` compared the committed LEF line by line and the four committed Liberty views by their
figures with the ones this run wrote from its own database, and found them equal. ``make signoff``
itself exits with an error, as in run 022, because ``make bench`` runs the two listed misses of
signoff/pending and both fail as recorded there. The block is therefore not signed off.

The run reproduced run 022 exactly. The flow's logs give the same database hash after the tree
step, global route and detailed route, the final netlists are identical, and the routed SPEF
differs only in its date line. Every figure of ``signoff``'s report equals run 022's except the
RTL simulation time, and ``--record`` wrote runs/signoff.csv unchanged.

.. list-table:: Flow steps (minutes)
   :header-rows: 1

   * - step
     - run 023
     - run 022
   * - synthesis
     - 3:13
     - 4:04
   * - floorplan and grid
     - 1:02
     - 1:09
   * - placement
     - 10:05
     - 10:29
   * - clock tree
     - 14:59
     - 13:52
   * - global route
     - 6:02
     - 5:34
   * - detailed route
     - 38:37 (peak 30.5 GB)
     - 37:48 (peak 30.3 GB)

Figures against run 022
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 022
     - run 023
   * - setup, func, SS and FF
     - +1.6, +275.2 ps
     - +1.6, +275.2 ps
   * - hold, func and shift, SS and FF
     - +7.6, +4.7 ps
     - +7.6, +4.7 ps
   * - removal, shift, SS and FF
     - +76.6, +27.9 ps
     - +76.6, +27.9 ps
   * - ``core_clk`` insertion delay, latest and mean, and skew at SS
     - 320.1, 300.5, 47.7 ps
     - 320.1, 300.5, 47.7 ps
   * - schedule, worst member (tables, snapshot, gain ratio, LMS, pending)
     - +7.4, +3.7, +9.9, +7.0, -10.1 ps
     - +7.4, +3.7, +9.9, +7.0, -10.1 ps
   * - static drop, VDD and VSS (estimate)
     - 1.733%, 1.547%
     - 1.733%, 1.547%
   * - power (estimate, typical-only RAM views)
     - 125.9 mW
     - 125.9 mW
   * - cells, standard-cell area, SLVT share
     - 79,338, 10,645 um2, 15.6%
     - 79,338, 10,645 um2, 15.6%
   * - hold buffers
     - 1,417, 0.97%
     - 1,417, 0.97%
   * - routed wire, router violations, DRC
     - 392,113 um, 0, clean
     - 392,113 um, 0, clean
   * - mutants, coverage
     - 29 of 30, 98.8% lines, 94.6% branches
     - 29 of 30, 98.8% lines, 94.6% branches
   * - hand-off views compared by ``rebuilt``
     - not committed
     - 5 of 5 equal

Views as read
-------------

``make -f flow/Makefile views-read`` read the committed views on this run's database, as chip
integration would. The LEF was read in OpenROAD on the kit's technology LEF without a warning, as a
216.432 x 135.270 um BLOCK with 282 signal and 2 supply pins and obstructions on every layer from
M1 to M9 (M7 open at the four bands). Each Liberty view was read in OpenSTA without a warning, as
one cell of a top with the block's ports, under the mode's hand-off SDC. Flat timing read the
routed netlist, the SPEF and the same SDC, also without a warning while reading. Its worst output
slacks equal sign-off's within 0.3 ps in functional mode and 2 ps in shift. In functional mode
timing reports 155 times ``Warning 1010: No common period was found between clocks core_clk and
cfg_clk``, on the crossings, which the SDC bounds with ``set_max_delay``. The kit's own Liberty
files give 30 warnings (STA-1212) in every session.

On the cell the budgets of ``at_mean_arrival`` count from the clock pin, because the SDC finds no
register there, so the raw view slacks are off by the reference arrival (the shift column below,
0 for the converter data, which is timed at the pin). With each view slack moved to flat timing's
port arrival or required time, what is left is the view's own error:

::

    VIEWS mode  corner side   check clock       flat_ps   view_ps    ref_ps        shift_ps   diff_ps  largest difference at, ports only in one
    VIEWS func  ss     input  hold  core_clk        7.7    -218.3      27.5    245.8..245.8     +24.6  scan_in[9]
    VIEWS func  ss     input  setup core_clk      247.6     558.7     268.2    290.5..290.5    +306.4  core_rst_n
    VIEWS func  ss     output hold  core_clk      100.9     375.4     129.6    245.7..245.9     +41.8  scan_out[2]
    VIEWS func  ss     output setup core_clk      209.7     -94.2     196.2    290.3..290.5     -13.5  scan_out[0]
    VIEWS func  ff     output hold  core_clk       48.7     215.1      63.3    151.8..152.0     +20.9  scan_out[2]
    VIEWS shift ss     output hold  core_clk      100.4     375.4     129.1    246.1..246.3     +41.8  scan_out[2]

(core_clk rows of ``views-read``; the other clocks and the other rows are in its output.) Over all
ports and clocks, leaving out the functional reset ports:

.. list-table:: Largest view error in ps (positive: the view is optimistic)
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

The error lies in the views' arcs. At ``scan_out[2]`` (func SS, 5 fF), flat timing without the
SDC's derates and without the driving cell gives 445.8 ps for the earliest output arrival and
490.4 ps for the latest. The view's own tables give about 495 ps for the fall and 511 ps for the
rise, and one table serves both the earliest and the latest arrival. The top's SDC derates then
act on these arcs (477.5 and 544.4 ps). A view written with the derates reset to 1 gave the same
slacks at SS and FF, so the model writer leaves the derates out, as the view's header says. Why
its arcs lie 20 to 50 ps above the routed path was not traced further.

The functional reset ports are bounded by ``set_max_delay -ignore_clock_latency``, which a timing
model cannot carry, and the views time them up to 306 ps more optimistically. The integration notes
give the margin that the SoC must keep when it times through the views.

Own checks
----------

- ``make bench``: 12 runs pass; ``test=skew_live`` and ``test=register_port,core_period_ns=30``
  fail, as listed in signoff/pending.
- ``check-final``: every floorplan and cell-mix check passes on the final database (utilization
  51.97%, M7 bands 33.4%, SLVT 15.6%, hold buffers 0.97%), and its four bad cases fail.
- ``clock-tree``: insertion delay 320.1 ps latest and 300.5 ps mean, skew 47.7 ps, every schedule
  group within tolerance. The shifted schedule fails the table RAMs, as it must. Its arrival table
  is committed as views/skew_schedule_arrivals.txt.
- ``reset-x``: ``hist_valid`` and ``cfg_ack`` are known after reset, and the run without reset fails.
- ``scan-shift``: 16 of 16 chains pass, 1,196 cycles, 330 of 8,360 captures unknown and checked as
  unknown. The six bad cases fail.

Not checked
-----------

- The lock is not applicable in a clone. The lock check of the project checkout is in run 021.
- Antennas: ``signoff`` reports the check as not applicable, because the kit's LEFs carry no
  antenna rules. Nothing else checked them.
- The views' output hold error was measured, not traced to its arcs, and the views were read on a
  one-cell top only. No top with four copies was built, so flat timing across a top was not run.
- The schedule was checked at SS only, as the clock-tree check does.
