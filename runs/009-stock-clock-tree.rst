Run 009: stock clock tree on run 008 (stopped)
==============================================

To see what the clock tree does to run 008 before the skew schedule exists, the stock ORFS clock
tree step was started on its placed database (``make -f flow/Makefile grt``, 4 threads, flow of
64ce28c). The tree builder put the 22 RAM clock pins on a macro tree of their own and the 6,603
register sinks on another, and built the three gated groups and the converter and ``cfg_clk``
trees separately::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 22 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 6270 sinks.
    [INFO CTS-0010]  Clock net "u_lms.g_conv\[0\].counters_clk" has 640 sinks.

Setup repair after the tree started from about -225 ps and was still at -210 ps (TNS about
-95 ns) after 1,600 moves, when the run was stopped at the end of the session::

      440* |  ... | -225.552 |   -77884.8 | ...
     1620  |  ... | -209.725 | -95381.344 | g_lane[3].u_lane_b.fetch_entry[21]$_DFFE_PP_/SI

Diagnosis
---------

The endpoints that repair named as worst were a table read into ``fetch_entry`` and the skew
subtract (``g_lane[2].u_skew_a.out_z``). The stock tree ignores the -60 ps that placement
assumed for the table RAMs, which the first of these relied on. The full paths after the tree
were not read, so how much of the skew subtract's miss is clock skew is not known.

Next
----

The clock tree step of the flow needs the committed skew schedule (RAM clock pins hung on the
register tree after the tree is built, with an early tap for the tables), the SDC sourced again
after the tree, and ``SKIP_CTS_REPAIR_TIMING = 1`` with repair in the post-tree hook. None of
this is in the flow yet.

Not checked: the paths after the tree, hold, and routing.
