First placement of the RTL
==========================

The RTL (rtl/files.f, 17 files, as it stood when this run was synthesized)
went through synthesis, floorplan and detailed placement with the fixes of
runs 002 to 005. It gave 86,967 cells and 10,582 um2 of standard cells, so the
core is 213.4 x 133.4 um and the die 220.32 x 137.70 um, at 51.98% by the
floorplan rule. The scan swap replaced 8,563 flops, and the 8 asynchronous
flops of the reset synchronizers stayed.

.. image:: 006-rtl-placed.png

Timing
------

Placed timing at SS with OCV derates, 27 ps of setup uncertainty, ideal clocks
and the table RAMs at -60 ps::

    worst slack max -278.1
    tns max -261227.0
    worst slack min 0.3

=============  ============  =============================================
group          worst (ps)    paths
=============  ============  =============================================
core_clk       -278.1        lane B outputs into the differentiator
adc_a_clk      56.2          adc_a_valid into the FIFO write pointer
adc_b_clk      33.0          scan_en into the FIFO words
cfg_clk        3524.0        cfg_req into the held request fields
=============  ============  =============================================

The 20 worst ``core_clk`` paths (10 once the SI copies are removed) are all in
two places:

- ``g_lane[k].u_lane_b.out_y`` into ``u_deriv_b.acc[1]`` and ``u_deriv_b.out_d``,
  8 of them. The differentiator adds the taps of all four lanes in one cycle,
  31 to 35 stages and about 1,100 ps of logic, mostly MAJ and XOR cells of an
  adder chain.
- ``g_lane[1].u_lane_a.u_table_other.u_macro`` into ``out_y``: the 240 ps RAM
  access, then the slope multiply and offset add, 27 stages and 1,147 ps.

Both need another pipeline stage or a shorter adder in the RTL. The full paths
are in ``3_place_paths.rpt``, and ``make -C flow timing-triage`` lists the start
and end points and each path's slowest stages.

Other figures
-------------

- Global placement stopped at 0.10 overflow and grew the cell area by 9.7%.
  Design area after detailed placement is 16,208 um2 (57%).
- Five pins still break the 320 ps slew limit (the worst 454 ps).
- Of 92,179 placed standard cells, 6.9% are SLVT, 25.5% LVT and 67.7% RVT.
- ``make check-floorplan`` passes all eight checks, and ``check-floorplan-bad``
  fails on the turned table as it must.
- Global placement took 24:45 on 5 threads, and the run through it about
  36 minutes. That is over the 20 minutes aimed at for CI.

Not run: clock tree, routing, DRC, hold at the fast corner with real clocks.
Figures that rest on the RAMs' typical-only Liberty are estimates.
