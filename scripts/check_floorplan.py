import argparse
import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import floorplan  # noqa: E402

TABLE = floorplan.TABLE
SNAPSHOT = floorplan.SNAPSHOT
TABLE_NAME = re.compile(r"g_lane\\?\[(\d)\\?\]\.u_lane_([ab])\.u_table_(frame|other)\.u_macro$")
SNAPSHOT_NAME = re.compile(r"u_snapshot\.u_buffer_(ping|pong)\.u_macro$")

# Port name pattern, edge, and the span along that edge as fractions of the die
PIN_SIDES = [
    (r"adc_a_", "west", 0.5, 1.0),
    (r"adc_b_", "west", 0.0, 0.5),
    (r"hist_", "east", 0.0, 1.0),
    (r"cfg_", "north", 0.5, 1.0),
    (r"core_(clk|rst_n)$", "north", 0.4, 0.6),
    (r"scan_", "south", 0.5, 1.0),
]


class Checks:
    def __init__(self):
        self.failed = 0

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1

    def run(self, name, function, *args):
        try:
            passed, detail = function(*args)
        except Exception as error:  # a check that can't run fails
            passed, detail = False, f"could not run ({type(error).__name__}: {error})"
        self.report(name, passed, detail)


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def macros_of(block, master):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() == master]


def strictly_overlap(a, b):
    return a.xMin() < b.xMax() and a.xMax() > b.xMin() and a.yMin() < b.yMax() and a.yMax() > b.yMin()


def pin_side(inst):
    # Mean x of the signal pins against the macro's centre, after placement
    box = inst.getBBox()
    centre = (box.xMin() + box.xMax()) / 2
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("POWER", "GROUND"):
            bbox = iterm.getBBox()
            xs.append((bbox.xMin() + bbox.xMax()) / 2)
    return "east" if sum(xs) / len(xs) > centre else "west"


def required_halo(master, m5_pitch):
    pins = sum(1 for term in master.getMTerms() if term.getSigType() not in ("POWER", "GROUND"))
    return floorplan.snap_up(math.ceil(pins / 2) * m5_pitch, floorplan.SITE_WIDTH)


# CHECKS

def check_utilization(block, synth_stat, lib_dir):
    cell_area = floorplan.read_cell_area(synth_stat, lib_dir, [TABLE, SNAPSHOT])
    macro_area = sum(um(block, i.getMaster().getWidth()) * um(block, i.getMaster().getHeight())
                     for i in block.getInsts() if i.getMaster().isBlock())
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    utilization = 100 * (cell_area + macro_area) / core_area
    detail = (f"{utilization:.2f}% = ({cell_area:.1f} synthesized + {macro_area:.1f} macro um2)"
              f" / {core_area:.1f} um2 core, target 52 +-2")
    return 50.0 <= utilization <= 54.0, detail


def check_aspect(block):
    die = block.getDieArea()
    core = block.getCoreArea()
    aspect = die.dx() / die.dy()
    core_aspect = core.dx() / core.dy()
    detail = f"die {um(block, die.dx()):.3f} x {um(block, die.dy()):.3f} um = {aspect:.4f}, core {core_aspect:.4f}"
    return 1.59 <= aspect <= 1.61 and 1.59 <= core_aspect <= 1.61, detail


def check_keepouts(block, m5_pitch):
    # Every macro has a halo, and a placement blockage around it that is at least as wide as
    # its pin access needs on the pin edge. No standard cell lies inside that blockage.
    problems = []
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    blockages = [b.getBBox() for b in block.getBlockages()]
    for inst in macros:
        name = inst.getName()
        box = inst.getBBox()
        if inst.getHalo() is None:
            problems.append(f"{name} has no halo")
        keepout = next((b for b in blockages if b.xMin() <= box.xMin() and b.yMin() <= box.yMin()
                        and b.xMax() >= box.xMax() and b.yMax() >= box.yMax()), None)
        if keepout is None:
            problems.append(f"{name} has no placement blockage")
            continue
        need = required_halo(inst.getMaster(), m5_pitch)
        if pin_side(inst) == "east":
            pin_edge = um(block, keepout.xMax() - box.xMax())
        else:
            pin_edge = um(block, box.xMin() - keepout.xMin())
        if pin_edge + 1e-6 < need:
            problems.append(f"{name} keeps {pin_edge:.3f} um on its pin edge, needs {need:.3f}")
        inside = [c.getName() for c in block.getInsts()
                  if c.getMaster().getType() == "CORE" and c.isPlaced()
                  and strictly_overlap(c.getBBox(), keepout)]
        if inside:
            problems.append(f"{len(inside)} cells inside the keep-out of {name} ({inside[0]})")
    detail = "; ".join(problems[:6]) or f"{len(macros)} macros with halos and pin-edge blockages"
    return not problems and len(macros) == 18, detail


def check_pins(block):
    die = block.getDieArea()
    problems = []
    count = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        rule = next((r for r in PIN_SIDES if re.match(r[0], name)), None)
        if rule is None:
            problems.append(f"{name} has no side")
            continue
        _, side, low, high = rule
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            problems.append(f"{name} is not placed")
            continue
        box = boxes[0]
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        edge = {"west": box.xMin() <= die.xMin(), "east": box.xMax() >= die.xMax(),
                "south": box.yMin() <= die.yMin(), "north": box.yMax() >= die.yMax()}[side]
        along = (y - die.yMin()) / die.dy() if side in ("west", "east") else (x - die.xMin()) / die.dx()
        if not edge or not low <= along <= high:
            problems.append(f"{name} at ({um(block, x):.2f}, {um(block, y):.2f}), expected {side} {low}-{high}")
        count += 1
    return not problems, "; ".join(problems[:6]) or f"{count} ports on their sides"


def check_orientation(block):
    problems = []
    tables = {}
    for inst in macros_of(block, TABLE):
        found = TABLE_NAME.search(inst.getName())
        if not found:
            problems.append(f"unexpected table RAM {inst.getName()}")
            continue
        lane, converter, role = found.groups()
        tables[(converter, int(lane), role)] = inst
    for converter in "ab":
        for lane in range(4):
            frame = tables.get((converter, lane, "frame"))
            other = tables.get((converter, lane, "other"))
            if frame is None or other is None:
                problems.append(f"lane {converter}{lane} lacks a table")
                continue
            left, right = sorted((frame, other), key=lambda i: i.getBBox().xMin())
            facing = (pin_side(left) == "east" and pin_side(right) == "west"
                      and left.getBBox().xMax() < right.getBBox().xMin()
                      and left.getBBox().yMin() == right.getBBox().yMin())
            upright = all(i.getOrient() in ("R0", "MY") for i in (left, right))
            if not (facing and upright):
                problems.append(f"lane {converter}{lane} tables are not face to face "
                                f"({left.getOrient()}, {right.getOrient()})")
    # A lanes above B lanes in one column
    if len(tables) == 16:
        columns = {i.getBBox().xMin() for i in tables.values()}
        lowest_a = min(tables[("a", k, "frame")].getBBox().yMin() for k in range(4))
        highest_b = max(tables[("b", k, "frame")].getBBox().yMax() for k in range(4))
        if len(columns) != 2 or lowest_a <= highest_b:
            problems.append("tables are not one column with A lanes above B lanes")
    buffers = {}
    for inst in macros_of(block, SNAPSHOT):
        found = SNAPSHOT_NAME.search(inst.getName())
        if found:
            buffers[found.group(1)] = inst
    if set(buffers) != {"ping", "pong"}:
        problems.append("snapshot RAMs ping and pong not found")
    else:
        left, right = sorted(buffers.values(), key=lambda i: i.getBBox().xMin())
        if {left.getOrient(), right.getOrient()} != {"R0", "MY"}:
            problems.append(f"snapshot RAMs are {left.getOrient()} and {right.getOrient()}, not R0 and MY")
        if not (pin_side(left) == "east" and pin_side(right) == "west"):
            problems.append("snapshot RAMs do not face each other")
    return not problems, "; ".join(problems[:6]) or "8 table pairs and the snapshot pair face to face, upright"


def check_layers(block, config_path):
    config = open(config_path).read()
    setting = re.search(r"^export\s+MAX_ROUTING_LAYER\s*=\s*(\S+)", config, re.M)
    if setting is None:
        return False, f"no MAX_ROUTING_LAYER in {config_path}"
    tech = block.getDataBase().getTech()
    top = block.getMaxRoutingLayer()
    top_name = tech.findRoutingLayer(top).getName() if top > 0 else "unset"
    above = []
    limit = tech.findLayer("M7").getRoutingLevel()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > limit:
                    above.append(bterm.getName())
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            step = decoder.next()
            if step == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > limit:
                above.append(net.getName())
                break
    detail = f"MAX_ROUTING_LAYER {setting.group(1)}, database {top_name}"
    if above:
        detail += f", above M7: {above[:4]}"
    return setting.group(1) == "M7" and top_name == "M7" and not above, detail


def check_bands(block):
    tech = block.getDataBase().getTech()
    m7 = tech.findLayer("M7")
    die = block.getDieArea()
    core = block.getCoreArea()
    bands = [o.getBBox() for o in block.getObstructions() if o.getBBox().getTechLayer().getName() == "M7"]
    problems = []
    if not bands:
        return False, "no M7 routing blockage"
    tables = macros_of(block, TABLE)
    column_low = min(i.getBBox().xMin() - i.getHalo().xMin() for i in tables)
    column_high = max(i.getBBox().xMax() + i.getHalo().xMax() for i in tables)
    for band in bands:
        width = um(block, band.xMax() - band.xMin())
        if width > 30.0 + 1e-6:
            problems.append(f"band at {um(block, band.xMin()):.2f} is {width:.2f} um wide")
        if band.yMin() > core.yMin() or band.yMax() < core.yMax():
            problems.append(f"band at {um(block, band.xMin()):.2f} does not span the core")
        if band.xMin() < column_high and band.xMax() > column_low:
            problems.append(f"band at {um(block, band.xMin()):.2f} lies over the table column")

    grid = block.findTrackGrid(m7)
    tracks = sorted(set(grid.getGridX()))
    core_tracks = [x for x in tracks if core.xMin() <= x <= core.xMax()]
    kept = [x for x in core_tracks if any(b.xMin() <= x <= b.xMax() for b in bands)]
    share = len(kept) / len(core_tracks)
    if share < 1 / 3:
        problems.append(f"bands keep {len(kept)} of {len(core_tracks)} M7 tracks ({100 * share:.1f}%)")

    # No supply shape or via on M7 inside a band
    intruders = 0
    straps = 0
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layers = []
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layers = [via.getBottomLayer(), via.getTopLayer()]
                else:
                    layers = [box.getTechLayer()]
                if not any(layer is not None and layer.getName() == "M7" for layer in layers):
                    continue
                straps += 1
                if any(strictly_overlap(box, b) for b in bands):
                    intruders += 1
    if straps == 0:
        problems.append("no M7 supply straps between the bands")
    if intruders:
        problems.append(f"{intruders} M7 supply shapes or vias inside a band")
    detail = (f"{len(bands)} bands, widest {max(um(block, b.xMax() - b.xMin()) for b in bands):.2f} um, "
              f"{100 * share:.1f}% of M7 tracks, {straps} M7 supply shapes outside")
    return not problems, "; ".join(problems[:6]) or detail


def check_scan(block, off_scan):
    plain = [i.getName() for i in block.getInsts()
             if re.match(r"DFF", i.getMaster().getName()) and not i.getName().startswith("u_reset_")]
    scan = sum(1 for i in block.getInsts() if i.getMaster().getName().startswith("SDFH"))
    unlisted = sorted(set(plain) - off_scan)
    missing = sorted(off_scan - set(plain))
    detail = f"{scan} SDFH flops, {len(plain)} plain flops outside reset_sync, {len(off_scan)} listed off scan"
    if unlisted:
        detail += f", not listed: {unlisted[:3]}"
    if missing:
        detail += f", listed but not plain flops: {missing[:3]}"
    return scan > 0 and not unlisted and not missing, detail


# SCAN CHAINS
# A chain is traced in the database from scan_in[i] to scan_out[i] through the cells that hold
# repair may put on a link (buffers, inverters, delay cells).
CHAIN_CLOCKS = ["core_clk"] * 13 + ["adc_a_clk", "adc_b_clk", "cfg_clk"]
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV|CLKBUF)")


def single_output(inst):
    outputs = [i for i in inst.getITerms() if i.isOutputSignal()]
    return outputs[0] if len(outputs) == 1 else None


def clock_source(net):
    for _ in range(64):
        ports = [b.getName() for b in net.getBTerms() if b.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif PASS_THROUGH.match(master):
            net = inst.findITerm("A").getNet()
        else:
            return None
        if net is None:
            return None
    return None


def scan_loads(net, depth=0):
    # SI pins and output ports reached from a net, through single-input cells
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
            found.append(inst)
        elif PASS_THROUGH.match(master) and depth < 24:
            out = single_output(inst)
            if out is not None and out.getNet() is not None:
                found += scan_loads(out.getNet(), depth + 1)
    found += [b.getName() for b in net.getBTerms() if b.getName().startswith("scan_out")]
    return found


def check_chains(block):
    problems = []
    seen = {}
    lengths = []
    for index, clock in enumerate(CHAIN_CLOCKS):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        if scan_in is None or scan_in.getNet() is None:
            problems.append(f"scan_in[{index}] is not connected")
            continue
        loads = scan_loads(scan_in.getNet())
        length = 0
        last = None
        while True:
            flops = [load for load in loads if not isinstance(load, str)]
            ports = [load for load in loads if isinstance(load, str)]
            if last is not None and ports == [f"scan_out[{index}]"] and not flops:
                break
            if len(flops) != 1 or ports:
                where = last.getName() if last else f"scan_in[{index}]"
                problems.append(f"chain {index} forks or breaks after {where}: "
                                f"{[f.getName() for f in flops][:3]} {ports[:3]}")
                break
            flop = flops[0]
            name = flop.getName()
            if name in seen:
                problems.append(f"chain {index} meets {name} again (first in chain {seen[name]})")
                break
            seen[name] = index
            source = clock_source(flop.findITerm("CLK").getNet())
            if source != clock:
                problems.append(f"chain {index} ({clock}) holds {name} on {source}")
            last = flop
            length += 1
            loads = scan_loads(flop.findITerm("QN").getNet())
        if last is not None and re.search(r"u_sync_\w+\.first\$", last.getName()):
            problems.append(f"chain {index} ends on the synchronizer stage {last.getName()}")
        lengths.append(length)
    flops = [i.getName() for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")]
    missing = [name for name in flops if name not in seen]
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain ({missing[0]})")
    # A synchronizer's first stage may feed only its own second stage.
    for name, index in seen.items():
        found = re.match(r"(.*u_sync_\w+)\.first\$_DFF_P_$", name)
        if not found:
            continue
        loads = scan_loads(block.findInst(name).findITerm("QN").getNet())
        others = [load for load in loads if isinstance(load, str) or not load.getName().startswith(found.group(1) + ".q$")]
        if others:
            problems.append(f"synchronizer stage {name} feeds the chain beyond its second stage")
    detail = f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, {len(seen)} of {len(flops)} scan flops"
    return not problems and len(lengths) == 16, "; ".join(problems[:6]) or detail


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets on a placed database")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--synth-stat", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--off-scan", help="plain flops that an ECO keeps off the chains, one a line")
    args = parser.parse_args()
    off_scan = set()
    if args.off_scan:
        off_scan = {line.strip() for line in open(args.off_scan) if line.strip() and not line.startswith("#")}

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    m5_pitch = um(block, db.getTech().findLayer("M5").getPitch())

    checks = Checks()
    checks.run("utilization", check_utilization, block, args.synth_stat, args.lib_dir)
    checks.run("die_aspect", check_aspect, block)
    checks.run("keepouts", check_keepouts, block, m5_pitch)
    checks.run("pin_sides", check_pins, block)
    checks.run("macro_orientation", check_orientation, block)
    checks.run("routing_layers", check_layers, block, args.config)
    checks.run("m7_bands", check_bands, block)
    checks.run("scan_flops", check_scan, block, off_scan)
    checks.run("scan_chains", check_chains, block)
    print(f"check_floorplan: {checks.failed} failed")
    # openroad -python reports any SystemExit, even 0, as an error, so leave without one.
    if checks.failed:
        sys.stdout.flush()
        os._exit(1)


if __name__ == "__main__":
    main()
