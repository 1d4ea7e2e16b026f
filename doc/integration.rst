Sogamoso-DFE integration notes
==============================

The SoC carries four copies of ``sogamoso_dfe``, one for each receiver group. Each copy is a flat
hard block with its own four clocks and resets. This note lists what the SoC must provide and
what it can rely on. Port timing and register behaviour are in the interface document.

Clocks
------

* ``core_clk`` comes from the lidar PLL at 1.125 GHz. Its insertion delay inside the block is at
  most 350 ps at SS, so that the four receivers can be balanced against each other.
* ``adc_a_clk`` and ``adc_b_clk`` are the converters' forwarded clocks. They come from the same PLL
  but reach the block with unknown phase, so the block treats them as asynchronous.
* ``cfg_clk`` is the control fabric's 125 MHz clock, asynchronous to the rest.
* In scan shift all four pins are driven at 100 MHz.

Bring-up
--------

1. Hold all four resets low while the clocks start, then release ``cfg_rst_n`` and ``core_rst_n``.
2. Reset both converters together and have both raise ``adc_x_valid`` on the same sample word.
   ``STATUS.PAIRED`` then reads 1 and ``hist_valid`` rises within about 20 core cycles.
3. Write ``COMMAND`` bit 0 to put every table on the ideal line, and wait for ``STATUS.INIT_BUSY``
   to clear.
4. Set ``ALIGN``, ``KNEE``, ``OVERLAP`` and the loop settings, then enable the estimator in ``CTRL``.

A reset of one converter alone, or a stopped converter clock, drops ``hist_valid`` until both
converters are reset together again. A core reset alone keeps the pairing and the tables.

Asynchronous inputs
-------------------

The four reset ports need no timing against any clock. Each can be asserted at any time and is
released inside the block through its own synchronizer. Note that a domain takes its reset only
while its clock runs, because the synchronizer's output passes two plain flops. ``scan_mode`` and
``scan_en`` are taken as static and must stay at 0 in functional use. In scan shift the reset
synchronizers are bypassed, so the tester must drive each reset port as an input of its own clock,
no later than 4 ns after the edge.

Floorplan and pins
------------------

Converter pins are on the west edge (A in the upper half, B in the lower half), the histogram
outputs on the east edge, the register port on the east half of the north edge, ``core_clk`` and
``core_rst_n`` at the centre of the north edge and the scan ports on the east half of the south
edge. A third of the M7 tracks are left free for the SoC's laser-trigger and timestamp buses in
north-south bands of at most 30 um. The block's supply pins are on M8 and M9 straps.

Supply feed
-----------

The M9 supply straps run north-south and the M8 straps east-west. Both are 1.6 um wide, with one
``VDD`` and one ``VSS`` strap in every 5.4 um. We ask the SoC to feed both rails from above, with
one bump of each rail in every 43.2 by 43.2 um. The bump centres below are crossings of the rail's
M9 and M8 straps. Coordinates are from the lower-left corner of the die, with the block in R0.

.. list-table:: Bump centres
   :header-rows: 1

   * - rail
     - pitch (um)
     - x (um)
     - y (um)
     - bumps
   * - ``VDD``
     - 43.2 x 43.2
     - 10.656, 53.856, 97.056, 140.256, 183.456
     - 9.360, 52.560, 95.760
     - 15
   * - ``VSS``
     - 43.2 x 43.2
     - 29.556, 72.756, 115.956, 159.156, 202.356
     - 28.260, 71.460, 114.660
     - 15

Each bump pad is taken as 16 um square. It lands on the three M9 straps of its rail under it, and
so covers nine crossings of the rail's M9 and M8 straps, at the centre and 5.4 um away in x and y.
The bumps of the west column and the south row of ``VDD`` overhang the grid and cover four or six
crossings. These crossings are the sources of the sign-off drop analysis, whose limit is 3% of the
supply on each rail. A pad that lands on fewer straps raises the drop: with one source at each bump
centre, the grid trial of run 017 read 2.84% on ``VDD`` and 2.39% on ``VSS``, against 1.73% and
1.54% with the pads.
