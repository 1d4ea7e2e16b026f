#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M5_PITCH = 0.048
M7_PITCH = 0.064

# Die height is a whole number of rows and the width is 1.6 times that, so the die is exactly
# 1.6 : 1. The margins are 64 sites across and 8 rows up, also 1.6 : 1, so the core keeps the
# die's ratio and starts on the site grid.
ASPECT = 1.6
MARGIN_X = 64 * SITE_WIDTH
MARGIN_Y = 8 * ROW_HEIGHT
UTILIZATION = 0.52

TABLE = "fakeram7_64x28"
SNAPSHOT = "fakeram_256x128"
MACRO_COUNT = {TABLE: 16, SNAPSHOT: 2}

# Standard cell room, in um, beside each group of macros
FIFO_STRIP = 6.48
SNAPSHOT_CHANNEL_LOGIC = 4.32
LANE_CHANNEL_LOGIC = 8.64
SIDE_HALO_X = 0.54
SIDE_HALO_Y = 0.54

# M7 kept for the SoC's buses
M7_RESERVED_FRACTION = 1.0 / 3.0
BAND_MAX_WIDTH = 30.0
BAND_CLEARANCE = 2.16


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def read_lef_macro(path, name):
    text = open(path).read()
    body = text[text.index("MACRO " + name):]
    body = body[:body.index("END " + name)]
    width, height = (float(v) for v in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
    signal_pins = 0
    for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
        if "USE SIGNAL" in pin.group(2):
            signal_pins += 1
    return width, height, signal_pins


def read_cell_area(stat_path, lib_dir, macro_names):
    # Yosys prints the chip area in full but each cell type's area to three digits, so the
    # macros' share is taken from their count and their Liberty area.
    text = open(stat_path).read()
    total = re.findall(r"Chip area for (?:top )?module '\\?sogamoso_dfe':\s*([\d.]+)", text)
    if not total:
        sys.exit(f"floorplan.py: no chip area for sogamoso_dfe in {stat_path}")
    macro_area = 0.0
    for name in macro_names:
        found = re.search(r"^\s*(\d+)\s+\S+\s+" + re.escape(name) + r"\s*$", text, re.M)
        if not found:
            sys.exit(f"floorplan.py: no {name} in {stat_path}")
        liberty = open(os.path.join(lib_dir, name + ".lib")).read()
        area = float(re.search(r"^\s*area\s*:\s*([\d.]+)", liberty, re.M).group(1))
        macro_area += int(found.group(1)) * area
    return float(total[-1]) - macro_area


def build(args):
    macros = {}
    for name in (TABLE, SNAPSHOT):
        lef = os.path.join(args.lef_dir, name + ".lef")
        macros[name] = read_lef_macro(lef, name)
    macro_area = sum(macros[n][0] * macros[n][1] * MACRO_COUNT[n] for n in macros)
    cell_area = read_cell_area(args.synth_stat, args.lib_dir, list(macros))

    # CORE SIZE
    # Core = (die rows - 16) x 0.27 high and 1.6 times that wide, so solve for the row count.
    core_target = (cell_area + macro_area) / UTILIZATION
    rows = round(math.sqrt(core_target / ASPECT) / ROW_HEIGHT)
    core_height = rows * ROW_HEIGHT
    core_width = ASPECT * core_height
    die_width = core_width + 2 * MARGIN_X
    die_height = core_height + 2 * MARGIN_Y
    utilization = (cell_area + macro_area) / (core_width * core_height)

    # MACRO HALOS
    # On the pin edge every pin needs its own M5 track to climb from M4 outside the macro.
    # Pins leave towards both ends of the edge, so half of them share each side.
    halo = {}
    for name, (width, height, pins) in macros.items():
        pin_edge = snap_up(math.ceil(pins / 2) * M5_PITCH, SITE_WIDTH)
        halo[name] = (pin_edge, SIDE_HALO_X, SIDE_HALO_Y)

    table_w, table_h, _ = macros[TABLE]
    snap_w, snap_h, _ = macros[SNAPSHOT]
    table_pin_halo = halo[TABLE][0]
    snap_pin_halo = halo[SNAPSHOT][0]

    x0 = MARGIN_X
    y0 = MARGIN_Y

    # SNAPSHOT RAMS
    # Ping is mirrored (pins east), pong upright (pins west), so both face the channel.
    ping_x = snap_up(FIFO_STRIP + SIDE_HALO_X, SITE_WIDTH)
    snapshot_channel = 2 * snap_pin_halo + SNAPSHOT_CHANNEL_LOGIC
    pong_x = snap_up(ping_x + snap_w + snapshot_channel, SITE_WIDTH)
    snap_y = snap_down((core_height - snap_h) / 2, ROW_HEIGHT)
    snapshot_east = pong_x + snap_w + SIDE_HALO_X

    # TABLE COLUMN
    # Eight face-to-face pairs, A lanes 0 to 3 from the top, then B lanes 0 to 3.
    lane_channel = 2 * table_pin_halo + LANE_CHANNEL_LOGIC
    column_width = 2 * table_w + lane_channel
    column_x = snap_down((core_width - column_width) / 2, SITE_WIDTH)
    if column_x - SIDE_HALO_X < snapshot_east:
        sys.exit("floorplan.py: the table column overlaps the snapshot RAMs; the core is too narrow")
    right_table_x = snap_up(column_x + table_w + lane_channel, SITE_WIDTH)
    column_east = right_table_x + table_w
    slot = core_height / 8
    tables = {}
    for order, (converter, lane) in enumerate([(c, k) for c in "ab" for k in range(4)]):
        slot_top = core_height - order * slot
        y = snap_down(slot_top - slot / 2 - table_h / 2, ROW_HEIGHT)
        tables[(converter, lane, "frame")] = (column_x, y, "MY")
        tables[(converter, lane, "other")] = (right_table_x, y, "R0")

    # M7 BANDS
    # A third of the core width, in four equal bands: two over the west part and two over the
    # east part, each centred in its half of that part. None may come near the table column.
    band_width = snap_up(core_width * M7_RESERVED_FRACTION / 4, M7_PITCH)
    if band_width > BAND_MAX_WIDTH:
        sys.exit(f"floorplan.py: M7 band of {band_width:.2f} um is over {BAND_MAX_WIDTH} um")
    zones = [(0.0, column_x - table_pin_halo - BAND_CLEARANCE),
             (column_east + table_pin_halo + BAND_CLEARANCE, core_width)]
    bands = []
    for left, right in zones:
        half = (right - left) / 2
        if half < band_width + BAND_CLEARANCE:
            sys.exit("floorplan.py: no room for two M7 bands beside the table column")
        for start in (left, left + half):
            centre = start + half / 2
            band_x = snap_down(x0 + centre - band_width / 2, M7_PITCH)
            bands.append((band_x, band_x + band_width))

    return {
        "cell_area": cell_area,
        "macro_area": macro_area,
        "utilization": utilization,
        "die": (0.0, 0.0, die_width, die_height),
        "core": (x0, y0, x0 + core_width, y0 + core_height),
        "halo": halo,
        "snapshot": {"ping": (x0 + ping_x, y0 + snap_y, "MY"), "pong": (x0 + pong_x, y0 + snap_y, "R0")},
        "tables": {key: (x0 + x, y0 + y, o) for key, (x, y, o) in tables.items()},
        "column": (x0 + column_x, x0 + column_east),
        "bands": bands,
    }


def write(plan, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    die = " ".join(f"{v:.3f}" for v in plan["die"])
    core = " ".join(f"{v:.3f}" for v in plan["core"])
    with open(os.path.join(out_dir, "floorplan.mk"), "w") as out:
        out.write(f"# cells {plan['cell_area']:.1f} um2, macros {plan['macro_area']:.1f} um2, "
                  f"utilization {100 * plan['utilization']:.2f}%\n")
        out.write(f"export DIE_AREA = {die}\n")
        out.write(f"export CORE_AREA = {core}\n")

    lines = [
        f"set floorplan_cell_area {plan['cell_area']:.3f}",
        f"set floorplan_macro_area {plan['macro_area']:.3f}",
        f"set floorplan_utilization {plan['utilization']:.4f}",
        f"set floorplan_die {{{die}}}",
        f"set floorplan_core {{{core}}}",
        "set table_column {" + " ".join(f"{v:.3f}" for v in plan["column"]) + "}",
    ]
    for name, (pin_edge, side_x, side_y) in plan["halo"].items():
        lines.append(f"set macro_halo({name}) {{{pin_edge:.3f} {side_x:.3f} {side_y:.3f}}}")
    for role, (x, y, orient) in plan["snapshot"].items():
        lines.append(f"set snapshot_site({role}) {{{x:.3f} {y:.3f} {orient}}}")
    for (converter, lane, role), (x, y, orient) in sorted(plan["tables"].items()):
        lines.append(f"set table_site({converter},{lane},{role}) {{{x:.3f} {y:.3f} {orient}}}")
    lines.append("set m7_bands {" + " ".join(f"{{{a:.3f} {b:.3f}}}" for a, b in plan["bands"]) + "}")
    with open(os.path.join(out_dir, "floorplan.tcl"), "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Die, core, macro sites and M7 bands from the synthesized area")
    parser.add_argument("--synth-stat", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    plan = build(args)
    write(plan, args.out)
    print(f"floorplan: cells {plan['cell_area']:.1f} um2, macros {plan['macro_area']:.1f} um2, "
          f"die {plan['die'][2]:.3f} x {plan['die'][3]:.3f}, utilization {100 * plan['utilization']:.2f}%")


if __name__ == "__main__":
    main()
