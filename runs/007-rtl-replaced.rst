Placement of the revised RTL
============================

The RTL changed after run 006 (among other changes, ``DIFF_TAPS`` went to 5 in
1d4cc2d) and was synthesized again from the work tree: 87,284 cells and
10,408 um2 of standard cells. floorplan.py sized the die at 219.024 x 136.890
um (core 212.1 x 132.6 um, 52.00% by the floorplan rule). The scan swap
replaced 8,167 flops.

.. image:: 007-rtl-placed.png

Scan enable in the flow's timing
--------------------------------

The placed report first showed ``scan_en`` at the top of every ``core_clk``
list::

    worst slack max -64.3
    -64.3  scan_en -> g_lane[2].u_lane_b.fetch[1]$_DFF_P_
           7 stages, 447 ps; BUFx6f 136, BUFx5 135, BUFx10 82

The flow gave ``scan_en`` an outside delay of 400 ps, and its buffer tree to
8,167 SE pins takes about 450 ps. ``scan_en`` is static in functional mode,
so ``constraints/func.sdc`` now counts it from the clock edge. Sign-off holds
it at 0 by case analysis and never sees this delay. The same database timed
again with the new SDC gives:

=====================  =================  =================
figure                 scan_en at 400 ps  scan_en at 0 ps
=====================  =================  =================
worst setup slack      -64.3 ps           +39.8 ps
total negative slack   -3,092.7 ps        0.0 ps
worst hold slack       -11.8 ps           -11.8 ps
=====================  =================  =================

Timing
------

At SS with OCV derates, 27 ps of setup uncertainty, ideal clocks and the table
RAMs at -60 ps, every group meets setup:

=============  ============  ====================================================
group          worst (ps)    paths
=============  ============  ====================================================
core_clk       +41.8         ``u_deriv_b.side_line`` into the lane B skew multiply
adc_a_clk      +39.8         converter A port into the FIFO
adc_b_clk      +43.1         converter B port into the FIFO
cfg_clk        +3533.2       ``cfg_req`` into the held request fields
=============  ============  ====================================================

The closest ``core_clk`` paths are the differentiator output into the skew
multiply of lanes B1 and B3 (18 to 19 stages, about 780 ps), the table update
from a table's read data back into its own write port (+44.2 ps, 240 ps of
it the RAM access), and ``u_reg_file.align`` into the fusion ratio multiply.
The worst hold slack, -11.8 ps at the fast corner, is on the pong snapshot
RAM's write data, whose pins need 58 ps of hold. Hold repair follows the
clock tree.

Other figures
-------------

- Global placement grew the cell area by 2.4% and stopped at 0.10 overflow.
  Design area after detailed placement is 14,617 um2 (52%).
- Nine pins break the 320 ps slew limit (the worst 596 ps).
- Of 77,149 placed standard cells, 20.1% are SLVT, 17.0% LVT, 62.9% RVT.
- ``make check-floorplan`` passes its eight checks and ``check-floorplan-bad``
  fails as it must. ``make ci-flow`` passes, and ``signoff run --early`` on
  ``3_place.odb`` gives SIGNOFF PARTIAL with lock, placement, constrained,
  exceptions and sdc passed in both modes.
- Global placement took 14:15 on 8 threads.

CI grid check
-------------

``check_power_grid`` failed on the database after global placement::

    [WARNING PSM-0038] Unconnected shape on net VDD at (3.847um, 51.507um) ...
    [ERROR PSM-0069] Check connectivity failed on VDD.

Cells are not on their rows before legalization, and on the floorplan the
tie cells that the floorplan step adds are not either. ``ci-flow`` now checks
the grid on ``2_floorplan.odb`` with only the fixed instances placed, and the
supply pins of every cell on the placed database. Placement and repair
buffers are joined to the supplies by ``global_connect`` after global
placement and after repair.

Not run: clock tree, routing, DRC. The placement itself was done with
``scan_en`` at 400 ps, so the buffer tree is somewhat stronger than it needs
to be. Figures that rest on the RAMs' typical-only Liberty are estimates.
