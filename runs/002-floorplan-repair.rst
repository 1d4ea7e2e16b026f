Floorplan repair on the development netlist
===========================================

The first floorplan ran the platform's setup repair before placement, on a
development netlist of 49,354 cells (6,206 um2) that stood in for the RTL. The
netlist's multipliers miss 888 ps by about 150 ps, so every endpoint was a
candidate::

    [INFO RSZ-0094] Found 423 endpoints with setup violations.
         230* |       0 |     178 |   ... | -153.785 |   -77252.4 | ...
        2930* |       0 |    1897 |   ... | -146.562 |   -66758.9 | ...

After about 17 minutes and 2,930 moves the worst slack had moved by 7 ps. With
``TNS_END_PERCENT = 5`` the step still ran past 1,300 moves on 21 endpoints
without changing the worst path (-143.1 ps).

Fix
---

``REMOVE_ABC_BUFFERS = 1`` in ``flow/config.mk``. The floorplan step now only
removes synthesis buffers, and the step takes about 20 seconds. Timing-driven
global placement and the later repair steps keep their own repair.

========================  =================  ================
                          before             after
========================  =================  ================
floorplan step            over 17 min, cut   about 20 s
worst setup slack         -146.6 ps          not repaired
========================  =================  ================

Not checked: whether the repair helps the RTL itself once its long paths are
fixed. That is a question for the run after the clock tree.
