Run 008: placement of the restructured RTL
==========================================

Commit a11abf6 (prefix adders, carry-select table step, ``DIFF_TAPS`` = 5) went through
synthesis, floorplan and detailed placement with ``make place`` on 8 threads, with the flow of
64ce28c. It is the first placement that meets the bar of this stage.

.. image:: 008-rtl-placed.png

Figures
-------

================================  ==========================================
synthesized cells                 81,546 (synth_stat.txt)
kit cells, taps and fill aside    76,723, of which SLVT 12,160 (15.8%, check_cells.py)
die                               216.432 x 135.270 um (1.600 : 1)
utilization at floorplan          51.97% (10,045 um2 cells, 4,213 um2 macros)
design area after placement       14,669 um2 with macros (53%), 10,456 um2 of cells
global placement overflow         0.099 at its last iteration
================================  ==========================================

Timing after detailed placement at SS, 5% OCV, 10% on the RAMs, 27 ps setup uncertainty, ideal
clocks with the table RAMs at -60 ps (``3_place_timing.rpt``)::

    worst slack max -0.3
    tns max -0.3
    worst slack min 0.6

    u_fusion.scaled_sum[109]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  832.7  833.0   -0.3 (VIOLATED)
    u_fusion.scaled_carry[108]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  837.1  832.6    4.4 (MET)
    g_lane[3].u_skew_b.product_sum[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  829.5  814.6   14.9 (MET)

The worst paths are now the first stage of fusion's ratio multiply (the ``ALIGN`` mux in front of
nine Booth rows) and the first stage of the skew multiply. The table read-modify-write path,
-148 ps before placement in the previous RTL, is no longer among the 20 worst.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - WNS (ns)
     - TNS (ns)
   * - 006
     - 7 taps, first RTL
     - -0.278
     - -261.2
   * - 008
     - 5 taps, restructured
     - -0.0003
     - -0.0003

Not checked
-----------

- Nine pins break the 320 ps slew limit (worst 738 ps), on nets that the repair after the clock
  tree has to buffer.
- Hold with a real clock tree, routing, and every figure that needs parasitics. Figures that rest
  on the RAMs' typical-only views are estimates.
