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

Floorplan and pins
------------------

Converter pins are on the west edge (A in the upper half, B in the lower half), the histogram
outputs on the east edge, the register port on the east half of the north edge, ``core_clk`` and
``core_rst_n`` at the centre of the north edge and the scan ports on the east half of the south
edge. A third of the M7 tracks are left free for the SoC's laser-trigger and timestamp buses in
north-south bands of at most 30 um. The block's supply pins are on M8 and M9 straps.
