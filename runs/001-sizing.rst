Run 001: cell count by differentiator length
============================================

The full RTL (commit 547bf49, slope sign change of d170895 included) was synthesized four times
through the flow's synthesis step with ``VERILOG_TOP_PARAMS = DIFF_TAPS N``, once for each legal
length, with the project settings (no ABC, stock adder map off, LVT/RVT/SLVT libraries at SS).
Two more runs used ABC's mapping at 5 and 7 taps to see how much the count depends on the mapper.

.. list-table::
   :header-rows: 1

   * - ``DIFF_TAPS``
     - mapper
     - cells
     - cell area (um2)
     - flip-flops
   * - 5
     - Yosys only
     - 77,888
     - 13,671
     - 8,397
   * - 7
     - Yosys only
     - 85,631
     - 14,590
     - 8,563
   * - 9
     - Yosys only
     - 87,735
     - 14,888
     - 8,745
   * - 11
     - Yosys only
     - 97,079
     - 16,047
     - 9,356
   * - 5
     - ABC
     - 77,216
     - 13,576
     -
   * - 7
     - ABC
     - 84,252
     - 14,418
     -

Lines from ``synth_stat.txt`` at 5 taps::

    77888 1.37E+04 cells
    Chip area for module '\sogamoso_dfe': 13670.983720

No setting comes near the planned 50,000 cells. The nearest is 5 taps, 56% over the plan, and the
top is set to ``DIFF_TAPS = 5``. The block is not padded or cut to reach the figure. The locked size
bar (1.5 times 100,000 cells) still holds at every length.

Not checked here: placed counts, which add buffers, taps and scan replacement.
