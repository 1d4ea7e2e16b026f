Run 033: ECO 1 with a patch that matches only nets of equal support
=====================================================================

Run 033 is the revised ECO 1 made again on run 030's release database, in a second clone that
shares run 030's release results. Placement and routing are those of run 032 (new cells spread by
global placement with the released cells held). Two changes came in after run 032's sign-off:

- The netlist patch reuses a routed net only where it reads exactly the registers and ports that
  the patched netlist's net reads, and the simulation that names the nets runs 65,536 patterns, half
  of them with each register word at a bound (zero, all ones, the signed limits, one, all ones but
  bit 0) or with a run of ones or zeros at its bottom. A net that is at one level in all but 64
  patterns or fewer is copied from the patched netlist.
- Repair of the ECO's nets keeps a 10% slew margin.

Patch
-----

Sign-off's equivalence check was run alone (``--only equiv``) on the placed and repaired database
of each patch, from a scratch copy of the configuration that names ``5_3_eco_placed.odb``, before
any routing:

.. list-table::
   :header-rows: 1

   * - patch
     - cells added, removed
     - registers whose next state differs
   * - run 032 (4,096 uniform patterns)
     - 10,520, 3,109
     - 517 (routed run 032)
   * - near-constant nets copied
     - 10,991, 3,385
     - 512: every ``skw`` and ``skw_hits`` register of the estimator
   * - and equal support required
     - 11,103, 3,365
     - 26 high bits of ``skw``
   * - and 8,192 patterns with word bounds
     - 10,791, 3,045
     - 36 high bits of ``skw``
   * - and runs of ones or zeros, 8,192 patterns
     - 10,922, 3,088
     - 1, ``u_lms.g_conv[0].skw[0][14]``
   * - the same with 65,536 patterns (run 033)
     - 10,927, 3,103
     - none

The ``skw_hits`` counters of the first patch had taken a routed net whose cone lacked the lanes'
``pending`` flags and the estimator's ``state`` and ``window_count``: it equalled the new next state
on every pattern, because the group-of-four clear that it missed is rare. The last miss was a carry
term of the release's ``skw`` adder that differs from the patched netlist's only at values such as
0xFBFF with a step of +1, in 6 of 65,536 patterns. Equal values remain no proof: a match that
differs in rarer states than the patterns reach is found only by sign-off's equivalence check.

The patch is 4 minutes and 3.3 GB at 65,536 patterns (``eco-netlist-bad`` measured). Its two bad
cases still fail as they must.
