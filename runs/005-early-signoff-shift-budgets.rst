Early sign-off of the constraints
=================================

``signoff run --early`` on the placed development database, with the draft
``[[mode]]`` entries for ``func`` and ``shift``, first failed on the shift
mode's port budgets::

    FAIL  sdc          21 of 23 items passed
      fail input_delay/shift: adc_a_data[0], ... no [[timing.port]] gives input_ns
      fail output_delay/shift: cfg_ack, ... no [[timing.port]] gives output_ns

The locked limits give port budgets for functional mode only, and shift mode
needs delays on every port for check_setup to be clean. The draft in
``signoff/flow_draft.toml`` now gives shift-mode entries with the functional
values, and 4 ns for the reset and scan ports.

The next run failed twice more::

    fail against: ... signoff/flow_draft.toml
    fail reasons: 1 of 22 exceptions have no reason ... set_max_delay at constraints/shift.sdc:92

A file outside the lock may not set ``against``, so shift mode times the
converter inputs from the mean clock arrival like every other port. The shift
crossings had one comment for a block of eight lines, and now have one per
crossing group, as in functional mode.

========================  ==============  ==============
check                     first run       last run
========================  ==============  ==============
lock                      pass            pass
placement (taps)          pass            pass
constrained               pass            pass
exceptions                pass            pass
sdc                       21 of 23        23 of 23
verdict                   FAIL            PARTIAL
========================  ==============  ==============

These runs were on the development netlist, whose ports match the RTL. The
run on the RTL's own placement is in the table.
