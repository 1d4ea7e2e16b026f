Unconstrained scan inputs and an unbuffered scan enable
=======================================================

The first ``make ci-flow`` on the development netlist failed its check_setup in
functional mode::

    Warning: There are 20 input ports missing set_input_delay.
      adc_a_rst_n ... core_rst_n, scan_in[0] ... scan_in[15]
    Warning: There are 4653 unconstrained endpoints.
      ack_core$_DFF_P_/SI ...

and the placed timing report of the same netlist showed the scan enable
unbuffered::

    u_rx_a.mem[0][16]$_DFFE_PP_/SE    320.00 50243.17 -49923.17 (VIOLATED)

Causes
------

- The scan swap left SI open, so every swapped flop had an endpoint with no
  arrival.
- The reset ports had only their ``set_max_delay``, and the scan ports had
  delays only in shift mode.
- ``scan_en`` was held at 0 by case analysis in the flow's SDC too. The
  resizer neither buffers a net under case analysis nor repairs paths behind
  it, so the 4,653 SE pins hung on the port's net.

Fixes
-----

- ``flow/scripts/scan_swap.tcl`` ties SI to the flop's own D net until the
  chains are stitched.
- ``constraints/func.sdc`` gives every reset port an input delay of 0 against
  its own clock (its setup check is replaced by the crossing bound), and gives
  the scan ports the same delays as in shift mode.
- The flow sets ``FLOW_SCAN_EN_FREE``, and ``constraints/func.sdc`` then
  leaves ``scan_en`` free with an input delay against ``core_clk``. Sign-off
  reads the file without it and keeps the case analysis.
