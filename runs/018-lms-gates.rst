Run 018: the LMS counter gates, through global route
=====================================================

The LMS counters arrived up to 23.6 ps early on run 015's routed tree (24.0 ps in run 017),
against 20 ps allowed. Run 018 took run 015's placed database through a new clock-tree step and
global route on 4 threads, in a separate build, to find out why and to try a fix. It was not
routed.

Cause
-----

Both counter groups sit behind their own clock gate. Below converter A's gate, one BUFx12f drives
four BUFx12f over nets of 57 to 102 um, and these drive 38 leaf buffers of 9 to 21 registers
each. Within a leaf the registers agree to 1 or 2 ps, but the leaves next to their driver clock
their registers about 17 ps before the reference and the far ones about 6 ps after it, so A's
registers span 26 ps at the tree step and 30 ps routed. B's subtree has the same shape and spans
19 ps.

The centres were off too, for two reasons:

- The tree step measured the reference, the mean arrival of the unscheduled flops, before it hung
  the table RAMs on their tap. That tap sits above the register tree and delays every reference
  flop by 5.4 ps, but neither gate. The logged "centre within 1 ps" was really 4.6 ps (A) and
  5.6 ps (B) early.
- The tree step times clock wires as M5, at 0.17 fF/um. Run 015's SPEF has 0.15 fF/um on the
  clock nets and 0.11 fF/um on the gates' output nets, which run mostly on M2 and M3. The gates,
  ICGx1 on B above all, come out faster routed than estimated (B's gate 52.8 ps estimated, 45.3 ps
  routed).

Fix
---

The tree step (``flow/scripts/cts_schedule.tcl``) now measures the reference after the RAMs are
hung, times the gated groups with clock wires of 0.12 fF/um, downsizes each gate's near leaves
until their registers meet the latest leaf under the same gate, and picks each gate's size, its
threshold voltage and the buffer ahead of it from a wider set.

.. list-table:: LMS counter offsets from the reference in ps (earliest, latest, mean; target 0)
   :header-rows: 1

   * - stage and parasitics
     - run 015, A
     - run 015, B
     - run 018, A
     - run 018, B
   * - tree step, M5 estimate
     - -17.8, +8.6, -3.6
     - -15.2, +4.1, -6.6
     - +0.8, +13.0, +8.6
     - -5.3, +3.0, -1.4
   * - global route
     - -19.1, +13.1, -2.2
     - -19.6, +1.7, -9.5
     - +0.2, +17.8, +10.6
     - -9.3, +2.4, -3.4
   * - routed, SPEF
     - -20.4, +9.7, -5.1
     - -23.6, -4.2, -13.9
     - not run
     - not run

The tree step chose ICGx1_ASAP7_75t_L behind BUFx6f for A and ICGx3_ASAP7_75t_R behind BUFx6f for
B, and kept A's leaves over 9.8 ps and B's over 8.7 ps on its own wire model. The clock-tree check
on the tree step's database passes every group (LMS counters +3.6 ps mean, +13.0 ps worst), with
an insertion delay of 330.7 ps and skew of 39.9 ps on the M5 estimate. Timing repair after the
tree added 1,237 buffers, against 1,233 before.

The same tree step on the placement of the ``make signoff`` run of commit 1c6bb39, which has the
new grid, kept A's leaves over 19.5 ps and B's over 7.9 ps, and chose ICGx2_ASAP7_75t_R behind
BUFx6f for both gates. The clock-tree check on that tree step's database (M5 estimate) passes
every group, with the LMS counters at +2.5 ps mean and +14.3 ps worst, the tables at -58.6 ps
mean, an insertion delay of 326.7 ps and skew of 40.6 ps. It was taken through global route
(no overflow) and not routed, because its detailed route would have shared the machine's memory
with the sign-off run.

Still open
----------

- A's span grows again under the M5 and global-route parasitics (12.2 and 17.6 ps), because the
  downsized near leaves were balanced on a wire model with too little resistance, and the weak
  ICGx1 chosen for A runs 7 to 9 ps late there. Adding run 015's shifts from global route to
  routing gives about -3 to +15 ps for A and -14 to -2 ps for B, inside 20 ps but unchecked.
- Balancing the leaves on the M5 model, which tracked the routed spans better, and leaving ICGx1
  out of the choice were not tried. The leaf balance kept A's span at 9.8 ps on one placement and
  19.5 ps on the other, so it does not yet hold from run to run.
- No run with this tree step has been routed, and its hold and slew were not checked beyond the
  repair log. The ``make signoff`` run of commit 1c6bb39 started before this change.

Outcome
-------

Run 019, the ``make signoff`` run of commit 1c6bb39 with the earlier tree step, routed its LMS
counters at -0.6 ps on the mean and +17.4 ps worst, inside the 20 ps allowed, so the change was
taken out again before it had been routed once. Its causes stand: the reference measured before
the spines and A's 26 ps leaf spread leave run 019 with under 3 ps to spare. The change is in the
history as commit abd066a for a later run.
