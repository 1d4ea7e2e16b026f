Run 031: ECO 1 placed with its loads split, and routed
=======================================================

Run 031 is the eleventh try of the revised ECO 1 on run 030's release database, in the same clone
and build folder. The netlist patch is that of run 030's tries 9 and 10 (10,520 cells added, 3,109
removed, 599 new plain flops). Two changes came in:

- A released driver that the patch gives two or more new loads drives them through a buffer of its
  own (1,066 buffers, ``eco_place.tcl``). In run 030 the estimator's word registers, which fusion
  shares, drove 17 pins at a 280 ps slew, and setup failed on released and new paths alike.
- Placement and repair became two stages with a database between them (``eco-place`` and
  ``eco-apply``), so that repair can be tried again in minutes.

Placement and repair
--------------------

With the loads split, setup at placement after sizing failed at 23 endpoints instead of 151, and
the Vt step closed every one::

    [INFO FLW-0972] ECO: 1066 released drivers reach their new loads through a buffer.
    final |  0 |  520 | ... |  -93.258 | ... |  23 | g_lane\[3\].u_skew_b.product_sum\[16\]$_DFF_P_/D
    final |  0 |  268 | ... |    0.047 | ... |   0 | u_lms.g_conv\[1\].skw\[0\]\[14\]$_SDFFCE_PN0P_/D
    [INFO FLW-0971] ECO: 8 released cells widened by the Vt step keep their width.

The eight released cells that the Vt step widened went back to their own footprint, and one lane
path, from ``u_deriv_b.side_line`` through a released inverter with nine loads into the rounding
term's gates, was left at -19.8 ps (placement parasitics) before routing. The routed ECO's own SLVT
step takes such paths. Hold repair added 23 buffers, and the legalization moved only the 11,706 new
cells.

.. list-table::
   :header-rows: 1

   * - figure
     - run 030, try 10
     - run 031
   * - setup after sizing (placement)
     - -136.7 ps, 151 endpoints
     - -93.3 ps, 23 endpoints
   * - setup after the Vt step (placement)
     - -24.5 ps, 5 endpoints
     - +0.05 ps
   * - setup before routing (placement)
     - not reached
     - -19.8 ps, 1 endpoint
   * - cells added by the patch, split, repair
     - 10,520, none, not reached
     - 10,520, 1,066, 120
   * - nets that lose their wires
     - not reached
     - 39,793

Routing
-------

The first routing stopped in its first try on a pin of a released net that the ECO did not touch,
which the router had ripped up near new wires, and the make step routed again with that net's
wires removed as well. The second try ended with no violation but with unrouted nets::

    [INFO DRT-0199]   Number of violations = 0.
    [ERROR FLW-0965] ECO: the design has unrouted nets.

8,809 nets, all new, had neither wires nor guides. The incremental global route of the repair
stage had started on a database in which those nets already existed, and it routes only the nets
that change after it starts. The placement stage now runs its own incremental global route around
the patch, the repair stage runs a second one around repair, and the repair stage stops on any net
with neither wires nor guides, before the 40 minutes of detailed routing. The routed database is
also written before the routed check.

The first try of each routing stopped on such a pin::

    [ERROR DRT-1231] Pin u_lms.skew\[95\]$_SDFFE_PP0P_/D does not have access point
    [ERROR DRT-1231] Pin g_lane\[0\].u_skew_a.product_sum\[6\]$_DFF_P_/SI does not have access point

Each try costs 20 to 50 minutes before it stops, because the router finds the pin only when it rips
the net up in a later iteration. Pin access itself found an access point for every pin
(``#stdCellPinNoAp = 0``).

The second routing's second try had 12,587 violations after its sixth iteration (74,440 after the
first), mostly shorts and end-of-line spacing on M2 and M3 around the new logic, and was still
running when this record was written. The 8,809 new nets that the first routing left out are now
routed, and they make the region much harder than the first routing's 24,560. The layout picture
(``031-eco1-placed.png``) shows the placed ECO with its cells marked.

Not checked
-----------

- No routed database, SLVT step, views or sign-off of the revised ECO exist yet.
- CI passed on a clean clone of ca13502 in 13 minutes 22 seconds.
