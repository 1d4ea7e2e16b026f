"""Copies a DEF for streaming, with each short wire segment at the end of a layer run on its own.

KLayout's DEF reader joins a run of wire segments whose end has an extension under half the
width and whose segment there is shorter than half the width. The joined path then loses the
extension that the database gives the segment before (run 026, five M2 stubs of the ECO). Such a
segment is written here as a path of its own, and the run is broken before it, so that KLayout
reads every segment as the database has it.
Prints the nets that were changed, one a line.
"""
import argparse
import re
import sys


def routing_widths(lef_path, units):
    widths, layer, routing = {}, None, False
    for line in open(lef_path):
        line = line.split("#")[0]
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) > 1:
            layer, routing = words[1], False
        elif words[0] == "TYPE" and layer:
            routing = words[1] == "ROUTING"
        elif words[0] == "WIDTH" and routing and layer not in widths and line.strip().endswith(";"):
            widths[layer] = round(float(words[1]) * units)
        elif words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
    return widths


ITEM = re.compile(r"\(\s*([^)]*?)\s*\)|(\S+)")


def parse(statement):
    """Layer and items of one ROUTED or NEW statement: points and via names."""
    items = [(match.group(1), match.group(2)) for match in ITEM.finditer(statement)]
    layer = items[0][1]
    elements = []
    for point, word in items[1:]:
        if point is not None:
            elements.append(("point", point.split()))
        elif re.fullmatch(r"VIA\w*|via\w*", word):
            elements.append(("via", word))
        else:
            return layer, None
    return layer, elements


def via_layers(name):
    match = re.match(r"via(\d)(\d)?", name, re.I)
    if not match:
        return None
    low = int(match.group(1))
    high = int(match.group(2)) if match.group(2) else low + 1
    return f"M{low}", f"M{high}"


def split_statement(layer, elements, widths):
    """Statements, as (layer, points and vias), with short end segments of each run on their own."""
    # Absolute points, with the layer that each point lies on. A via's place also starts the run
    # on its other layer, as a point that is not written out.
    resolved, current, last = [], layer, None
    for kind, value in elements:
        if kind == "via":
            layers = via_layers(value)
            if layers is None or current not in layers or last is None:
                return None
            resolved.append(("via", value, current))
            current = layers[1] if current == layers[0] else layers[0]
            resolved.append(("implicit", (last[0], last[1], None), current))
            continue
        x = last[0] if value[0] == "*" else int(value[0])
        y = last[1] if value[1] == "*" else int(value[1])
        extension = value[2] if len(value) > 2 else None
        if resolved and resolved[-1][0] == "implicit" and resolved[-1][1][:2] == (x, y):
            resolved.pop()
        resolved.append(("point", (x, y, extension), current))
        last = (x, y)

    # Runs: consecutive points on one layer.
    cuts = set()
    run = []
    for index, (kind, value, on) in enumerate(resolved + [("end", None, None)]):
        if kind in ("point", "implicit"):
            run.append(index)
            continue
        points = [resolved[i][1] for i in run]
        if len(points) >= 3:
            width = widths[resolved[run[0]][2]]
            first = abs(points[1][0] - points[0][0]) + abs(points[1][1] - points[0][1])
            final = abs(points[-1][0] - points[-2][0]) + abs(points[-1][1] - points[-2][1])
            half = width // 2
            if first < half and points[0][2] is not None and int(points[0][2]) < half:
                cuts.add(run[1])
            if final < half and points[-1][2] is not None and int(points[-1][2]) < half:
                cuts.add(run[-2])
        run = []
    if not cuts:
        return None

    # A cut after point k ends the statement at k and starts a new one at k on the same layer.
    statements, current_layer, body = [], layer, []
    for index, (kind, value, on) in enumerate(resolved):
        if kind == "implicit":
            continue
        if not body:
            current_layer = on
        body.append((kind, value))
        if index in cuts:
            statements.append((current_layer, body))
            x, y, _ = value
            body = [("point", (x, y, None))]
            current_layer = on
    statements.append((current_layer, body))
    return statements


def format_statement(layer, body):
    words = [layer]
    for kind, value in body:
        if kind == "via":
            words.append(value)
        else:
            x, y, extension = value
            words.append(f"( {x} {y}{'' if extension is None else ' ' + extension} )")
    return " ".join(words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="the technology LEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    widths = routing_widths(args.lef, units)
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)

    changed = []
    out_nets = []
    for net in re.split(r"(?=\n    - )", text[start:end]):
        name = re.match(r"\n    - (\S+)", net)
        pieces = re.split(r"(\+ ROUTED |\n\s+NEW )", net)
        rewritten = False
        for index in range(2, len(pieces), 2):
            statement = pieces[index]
            tail = ""
            match = re.search(r"(\s*(;|\+ [A-Z].*)?\s*)$", statement, re.S)
            if match:
                tail = statement[match.start():]
                statement = statement[:match.start()]
            layer, elements = parse(" ".join(statement.split()))
            if elements is None:
                continue
            statements = split_statement(layer, elements, widths)
            if statements is None:
                continue
            if any(len([1 for kind, _ in body if kind == "point"]) < 2 for _, body in statements):
                sys.exit(f"def_short_segments: {name.group(1)}: a split leaves a single point")
            joined = "\n      NEW ".join(format_statement(*one) for one in statements)
            pieces[index] = joined + tail
            rewritten = True
        if rewritten:
            changed.append(name.group(1))
            net = "".join(pieces)
        out_nets.append(net)

    with open(args.out, "w") as handle:
        handle.write(text[:start] + "".join(out_nets) + text[end:])
    for name in changed:
        print(name)


if __name__ == "__main__":
    main()
