Runs
====

One row for each run that decided something. WNS and TNS are setup figures at SS in ns, hold at FF
in ns. A dash means the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 001
     - 547bf49
     - synthesis, four lengths
     - -
     - -
     - -
     - -
     - -
     - 13,671 at 5 taps
     - 001-sizing.rst
