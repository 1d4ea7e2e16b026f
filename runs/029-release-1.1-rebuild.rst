Run 029: release 1.1 rebuilt from an empty build folder
=======================================================

Run 029 is ``make signoff`` on a fresh clone of eb097bf with an empty build folder and
``signoff`` 1.6d. The clone was moved to 537ee9f during the release's placement, before the ECO,
so the ECO ran with the split extraction and the new GDS stream. It took its pending list from
537ee9f, which still listed the ECO's routing, drc, lvs and rerouted-net rows.

Databases
---------

The release database equals run 027's, and the ECO database equals run 028's. Apart from the
lines that carry the date, these files are the same::

    release 6_final.def, 6_final.v        run 027 = run 029
    ECO     6_final.def, 6_final.v, .spef run 028 = run 029

The GDS files differ only in the time stamp of their header. ``def_short_segments.py`` changed no
net of the ECO, and the merge log reports no joined path. Both sign-off runs passed ``rebuilt``
(5 of 5 views equal to the committed ones).

Sign-off
--------

::

    SIGNOFF PASS sogamoso_dfe: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF FAIL sogamoso_dfe_eco1 (not signed off): 25 passed; failed: routing, drc, lvs, goals; not applicable: lock, antenna, levels, faults, record

Every failure of the ECO configuration is a pending row of 537ee9f that no longer fails::

    fail pending/gds/wires: nothing fails under the pending row sogamoso_dfe_eco1:lvs:gds/wires: remove the row
    fail pending/*: nothing fails under the pending row sogamoso_dfe_eco1:routing: remove the row
    fail pending/*: nothing fails under the pending row sogamoso_dfe_eco1:drc: remove the row
    fail pending/nets_rerouted: nothing fails under the pending row sogamoso_dfe_eco1:goals:nets_rerouted: remove the row

Those rows were taken out in ca805a1, and run 028 signed off the same ECO database with the list
of that commit: ``SIGNOFF PASS sogamoso_dfe_eco1: 29 passed``.

Not checked
-----------

- The own checks and hand-off files of this run had not finished when its record was written.
  Run 028 ran the ECO's own checks on the same database.
- The ECO configuration was not signed off again with the pending list of ca805a1 from this
  clone.
