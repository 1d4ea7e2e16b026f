import argparse
import sys

import odb

SLVT_LIMIT_PCT = 25.0
HOLD_LIMIT_PCT = 10.0
SKIPPED_PREFIXES = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description="SLVT share and hold-buffer area of a placed or routed database")
    parser.add_argument("--odb", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None:
        print(f"FAIL could not read {args.odb}")
        return 1
    block = db.getChip().getBlock()

    # CELL COUNTS
    cells = 0
    slvt = 0
    cell_area = 0.0
    hold_area = 0.0
    hold_buffers = 0
    unknown = []
    units = block.getDbUnitsPerMicron()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(SKIPPED_PREFIXES):
            continue
        name = master.getName()
        flavour = name.rsplit("_", 1)[-1]
        if flavour not in ("SL", "L", "R"):
            unknown.append(name)
            continue
        area = master.getWidth() * master.getHeight() / units / units
        cells += 1
        cell_area += area
        if flavour == "SL":
            slvt += 1
        # repair_timing -hold names the buffers it inserts hold<N>
        if inst.getName().startswith("hold"):
            hold_buffers += 1
            hold_area += area

    if unknown or cells == 0:
        print(f"FAIL cells: {cells} kit cells, {len(unknown)} of unknown flavour ({', '.join(sorted(set(unknown))[:5])})")
        return 1

    failed = 0
    slvt_pct = 100.0 * slvt / cells
    status = "PASS" if slvt_pct <= SLVT_LIMIT_PCT else "FAIL"
    failed += status == "FAIL"
    print(f"{status} slvt_share: {slvt} of {cells} cells, {slvt_pct:.1f}% (limit {SLVT_LIMIT_PCT:.0f}%)")

    hold_pct = 100.0 * hold_area / cell_area
    status = "PASS" if hold_pct < HOLD_LIMIT_PCT else "FAIL"
    failed += status == "FAIL"
    print(f"{status} hold_buffers: {hold_buffers} buffers, {hold_area:.1f} of {cell_area:.1f} um2, {hold_pct:.2f}% (limit {HOLD_LIMIT_PCT:.0f}%)")

    print(f"check_cells: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    # openroad -python reports a SystemExit(0) as an error, so only a failure exits
    if main():
        sys.exit(1)
