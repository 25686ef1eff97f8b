#!/usr/bin/env python3
"""Checks the block's LEF abstract against the routed DEF and the netlist."""

import argparse
import re
import sys

ROUTING_LAYERS = ("li1", "met1", "met2", "met3", "met4", "met5")
SUPPLY_LAYERS = ("met4", "met5")
OVERLAP_LAYER = "OVERLAP"
STRIP_PORTS = r"strip_hits\[\d+\]|strip_valid|strip_plane|bx_start"
TOLERANCE = 0.0005

# Spacing to wide metal in the sky130hd tech LEF. A pin's cut-out in the
# obstruction must be at least this wide, so that the top's wire on the pin
# keeps its spacing, and at most this wide, so that no other wire fits in.
SPACING = {"li1": 0.17, "met1": 0.28, "met2": 0.28, "met3": 0.4, "met4": 0.4, "met5": 1.6}


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, ok, item, message):
        if not ok:
            self.failures += 1
        print(f"{'PASS' if ok else 'FAIL'} {item}: {message}")


def read_lef(path):
    with open(path) as lef:
        tokens = re.sub(r"#[^\n]*", "", lef.read()).replace(";", " ; ").split()
    macro = {"name": None, "class": None, "size": None, "pins": {}, "obs": [], "polygons": [], "obs_layers": []}
    index = 0
    pin = None
    layer = None
    in_obs = False
    while index < len(tokens):
        token = tokens[index]
        if token == "MACRO":
            macro["name"] = tokens[index + 1]
        elif token == "CLASS" and pin is None and not in_obs:
            macro["class"] = tokens[index + 1]
        elif token == "SIZE":
            macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
        elif token == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][tokens[index + 1]] = pin
        elif token == "DIRECTION" and pin is not None:
            pin["direction"] = tokens[index + 1]
        elif token == "USE" and pin is not None:
            pin["use"] = tokens[index + 1]
        elif token == "OBS":
            in_obs = True
            pin = None
        elif token == "LAYER":
            layer = tokens[index + 1]
            if in_obs:
                macro["obs_layers"].append(layer)
        elif token == "POLYGON" and in_obs:
            end = tokens.index(";", index)
            values = [float(value) for value in tokens[index + 1:end]]
            macro["polygons"].append((layer, list(zip(values[0::2], values[1::2]))))
        elif token == "RECT":
            box = tuple(float(value) for value in tokens[index + 1:index + 5])
            box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
            if in_obs:
                macro["obs"].append((layer, box))
            elif pin is not None:
                pin["shapes"].append((layer, box))
        elif token == "END" and index + 1 < len(tokens):
            following = tokens[index + 1]
            if pin is not None and macro["pins"].get(following) is pin:
                pin = None
            elif following == macro["name"]:
                in_obs = False
        index += 1
    return macro


def read_def(path):
    """Die polygon and signal pin shapes in microns."""
    units = 1000.0
    polygon = None
    pins = {}
    with open(path) as def_file:
        in_pins = False
        current = None
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                polygon = list(zip(numbers[0::2], numbers[1::2]))
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                match = re.match(r"\s*- (\S+) \+ NET", line)
                if match:
                    current = {"layer": None, "rect": None, "place": None, "use": "SIGNAL"}
                    pins[match.group(1)] = current
                    use = re.search(r"\+ USE (\w+)", line)
                    if use:
                        current["use"] = use.group(1)
                    continue
                match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match and current is not None and current["layer"] is None:
                    current["layer"] = match.group(1)
                    current["rect"] = tuple(float(value) / units for value in match.groups()[1:])
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match and current is not None:
                    current["place"] = (float(match.group(1)) / units, float(match.group(2)) / units, match.group(3))
    if polygon is None:
        raise ValueError(f"no DIEAREA in {path}")
    return polygon, pins


def read_ports(path):
    """Port directions of the netlist's top module, buses split into bits."""
    with open(path) as netlist:
        text = netlist.read()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.replace(",", " ").split():
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction.upper()
            else:
                ports[name] = direction.upper()
    if not ports:
        raise ValueError(f"no port declarations in {path}")
    return ports


def subtract(box, cut):
    """Parts of box outside cut."""
    if cut[0] >= box[2] or cut[2] <= box[0] or cut[1] >= box[3] or cut[3] <= box[1]:
        return [box]
    parts = []
    if cut[0] > box[0]:
        parts.append((box[0], box[1], cut[0], box[3]))
    if cut[2] < box[2]:
        parts.append((cut[2], box[1], box[2], box[3]))
    middle_x0, middle_x1 = max(box[0], cut[0]), min(box[2], cut[2])
    if cut[1] > box[1]:
        parts.append((middle_x0, box[1], middle_x1, cut[1]))
    if cut[3] < box[3]:
        parts.append((middle_x0, cut[3], middle_x1, box[3]))
    return [part for part in parts if part[2] - part[0] > TOLERANCE and part[3] - part[1] > TOLERANCE]


def remove(boxes, cuts):
    for cut in cuts:
        boxes = [part for box in boxes for part in subtract(box, cut)]
    return boxes


def area(boxes):
    return sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > TOLERANCE and min(a[3], b[3]) - max(a[1], b[1]) > TOLERANCE


def distance(a, b):
    dx = max(0.0, b[0] - a[2], a[0] - b[2])
    dy = max(0.0, b[1] - a[3], a[1] - b[3])
    return (dx * dx + dy * dy) ** 0.5


def close(a, b):
    return abs(a - b) <= TOLERANCE


def ring(points):
    """Polygon vertices without a repeated closing point."""
    if len(points) > 1 and close(points[0][0], points[-1][0]) and close(points[0][1], points[-1][1]):
        points = points[:-1]
    return points


def same_polygon(a, b):
    a, b = ring(a), ring(b)
    if len(a) != len(b):
        return False
    for order in (b, b[::-1]):
        for start in range(len(order)):
            turned = order[start:] + order[:start]
            if all(close(p[0], q[0]) and close(p[1], q[1]) for p, q in zip(a, turned)):
                return True
    return False


def polygon_boxes(points):
    """Rectilinear polygon as boxes, one per horizontal slab and span."""
    points = ring(points)
    edges = [(x0, min(y0, y1), max(y0, y1)) for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1])
             if close(x0, x1) and not close(y0, y1)]
    ys = sorted({y for _, y in points})
    boxes = []
    for low, high in zip(ys, ys[1:]):
        xs = sorted(x for x, bottom, top in edges if bottom <= low + TOLERANCE and top >= high - TOLERANCE)
        boxes += [(left, low, right, high) for left, right in zip(xs[0::2], xs[1::2])]
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="netlist with supply pins")
    parser.add_argument("--top", default="pset")
    parser.add_argument("--horizontal-layer", default="met2", help="pin layer on the outline's horizontal edges")
    parser.add_argument("--vertical-layer", default="met3", help="pin layer on its vertical edges")
    parser.add_argument("--overlap-layer", default=OVERLAP_LAYER, help="layer of the outline polygon")
    parser.add_argument("--notch-ports", default=STRIP_PORTS, help="ports that enter on the notch's edges")
    args = parser.parse_args()

    report = Report()
    try:
        macro = read_lef(args.lef)
        polygon, def_pins = read_def(args.def_file)
        ports = read_ports(args.netlist)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL lef/input: {error}")
        return 1

    # Outline
    xs = [x for x, _ in polygon]
    ys = [y for _, y in polygon]
    die = (min(xs), min(ys), max(xs), max(ys))
    report.result(macro["name"] == args.top and macro["class"] == "BLOCK", "lef/macro",
                  f"MACRO {macro['name']} CLASS {macro['class']}")
    size = macro["size"] or (0.0, 0.0)
    report.result(close(size[0], die[2] - die[0]) and close(size[1], die[3] - die[1]), "lef/size",
                  f"SIZE {size[0]} BY {size[1]}, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f}")

    # Outline polygon
    # It must be the last item of OBS, since a reader that lacks the overlap
    # layer drops whatever follows it.
    outlines = [points for layer, points in macro["polygons"] if layer == args.overlap_layer]
    overlap_rects = [box for layer, box in macro["obs"] if layer == args.overlap_layer]
    last = macro["obs_layers"][-1] if macro["obs_layers"] else None
    report.result(len(outlines) == 1 and not overlap_rects and same_polygon(outlines[0], polygon)
                  and last == args.overlap_layer, "lef/outline",
                  f"{len(outlines)} polygons and {len(overlap_rects)} rectangles on {args.overlap_layer} "
                  f"(last OBS layer {last}), DIEAREA " + " ".join(f"({x:g}, {y:g})" for x, y in ring(polygon)))

    # Obstructions by layer, polygons as boxes
    obstructions = {}
    for layer, box in macro["obs"]:
        obstructions.setdefault(layer, []).append(box)
    for layer, points in macro["polygons"]:
        obstructions.setdefault(layer, []).extend(polygon_boxes(points))
    pin_shapes = {}
    for name, pin in macro["pins"].items():
        for layer, box in pin["shapes"]:
            pin_shapes.setdefault(layer, []).append((name, box))

    # Notch: the corner of the bounding box that the polygon leaves out
    corners = [(die[0], die[1]), (die[0], die[3]), (die[2], die[1]), (die[2], die[3])]
    missing = [corner for corner in corners if not any(close(corner[0], x) and close(corner[1], y) for x, y in polygon)]
    inner = [(x, y) for x, y in polygon if die[0] < x < die[2] and die[1] < y < die[3]]
    notch = None
    if len(missing) != 1 or len(inner) != 1:
        report.result(False, "lef/notch", f"the die is not an L with one notch: {polygon}")
    else:
        notch = (min(missing[0][0], inner[0][0]), min(missing[0][1], inner[0][1]),
                 max(missing[0][0], inner[0][0]), max(missing[0][1], inner[0][1]))
        for layer in sorted(set(ROUTING_LAYERS) | set(obstructions)):
            closed = [box for box in obstructions.get(layer, []) if overlap(box, notch)]
            inside = area([(max(box[0], notch[0]), max(box[1], notch[1]), min(box[2], notch[2]), min(box[3], notch[3]))
                           for box in closed])
            report.result(not closed, f"lef/notch/{layer}",
                          f"notch ({notch[0]:.2f}, {notch[1]:.2f}) to ({notch[2]:.2f}, {notch[3]:.2f}) "
                          + ("open" if not closed else f"obstructed over {inside:.1f} um2"))

    # L covered on every layer apart from the pins' cut-outs
    shape = polygon_boxes(polygon)
    for layer in sorted((set(ROUTING_LAYERS) | set(obstructions)) - {args.overlap_layer}):
        boxes = sorted(obstructions.get(layer, []), key=lambda box: -area([box]))
        left = remove(shape, boxes)
        cut_outs = [grow(box, SPACING.get(layer, 0.0)) for _, box in pin_shapes.get(layer, [])]
        left = remove(left, cut_outs)
        if left:
            first = min(left, key=lambda box: (box[1], box[0]))
            message = f"open over {area(left):.3f} um2 inside the L, first at ({first[0]:.2f}, {first[1]:.2f})"
        else:
            message = f"L covered ({len(boxes)} rectangles, {len(cut_outs)} pin cut-outs)"
        report.result(bool(boxes) and not left, f"lef/cover/{layer}", message)

    # Pin access
    near = []
    total = 0
    for layer, shapes in pin_shapes.items():
        for name, box in shapes:
            total += 1
            spacing = SPACING.get(layer, TOLERANCE)
            if any(distance(box, other) < spacing - TOLERANCE for other in obstructions.get(layer, [])):
                near.append(f"{name} ({layer})")
    report.result(total > 0 and not near, "lef/access",
                  f"{total - len(near)} of {total} pin shapes at least their layer's spacing from its obstructions; "
                  f"closer: {near[:5]}")

    # Strip pins on the notch's edges
    strip = sorted(name for name in ports if re.fullmatch(args.notch_ports, name))
    off_notch, closed_off = [], []
    if notch is not None:
        corner_x, corner_y = inner[0]
        outer_x, outer_y = missing[0]
        horizontal = (min(corner_x, outer_x), corner_y, max(corner_x, outer_x), corner_y)
        vertical = (corner_x, min(corner_y, outer_y), corner_x, max(corner_y, outer_y))
        for name in strip:
            fronts = []
            for layer, box in macro["pins"].get(name, {"shapes": []})["shapes"]:
                if overlap(box, notch):
                    continue
                depth = SPACING.get(layer, TOLERANCE)
                if horizontal[0] - TOLERANCE <= box[0] and box[2] <= horizontal[2] + TOLERANCE:
                    if close(box[3], corner_y) and outer_y > corner_y:
                        fronts.append((layer, box, (box[0], corner_y, box[2], corner_y + depth)))
                    elif close(box[1], corner_y) and outer_y < corner_y:
                        fronts.append((layer, box, (box[0], corner_y - depth, box[2], corner_y)))
                if vertical[1] - TOLERANCE <= box[1] and box[3] <= vertical[3] + TOLERANCE:
                    if close(box[2], corner_x) and outer_x > corner_x:
                        fronts.append((layer, box, (corner_x, box[1], corner_x + depth, box[3])))
                    elif close(box[0], corner_x) and outer_x < corner_x:
                        fronts.append((layer, box, (corner_x - depth, box[1], corner_x, box[3])))
            if not fronts:
                off_notch.append(name)
            elif not any(all(distance(box, other) >= SPACING.get(layer, TOLERANCE) - TOLERANCE
                             and not overlap(front, other) for other in obstructions.get(layer, []))
                         for layer, box, front in fronts):
                closed_off.append(name)
    report.result(bool(strip) and notch is not None and not off_notch and not closed_off, "lef/strip",
                  f"{len(strip) - len(off_notch) - len(closed_off)} of {len(strip)} strip ports on a notch edge, "
                  f"clear of obstructions and open to the notch; off the notch edges: {off_notch[:5]}, "
                  f"obstructed: {closed_off[:5]}")

    # Pins against the netlist's ports
    names = set(macro["pins"])
    missing_pins = sorted(set(ports) - names)
    extra_pins = sorted(names - set(ports))
    report.result(not missing_pins and not extra_pins and len(names) == len(ports), "lef/pins",
                  f"{len(names)} pins for {len(ports)} ports; missing {missing_pins[:5]}, extra {extra_pins[:5]}")
    wrong = [name for name in names & set(ports) if macro["pins"][name]["direction"] != ports[name]]
    report.result(not wrong, "lef/directions", f"{len(wrong)} pins with another direction than the netlist's {wrong[:5]}")

    # Signal pins on the outline, on their edge's layer, as placed in the layout
    edges = list(zip(polygon, polygon[1:] + polygon[:1]))
    off_edge = []
    differ = []
    signals = [name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
    for name in signals:
        pin = macro["pins"][name]
        placed = False
        for layer, box in pin["shapes"]:
            for (x0, y0), (x1, y1) in edges:
                if close(y0, y1):
                    on_edge = (close(box[1], y0) or close(box[3], y0)) and min(x0, x1) - TOLERANCE <= box[0] \
                        and box[2] <= max(x0, x1) + TOLERANCE
                    placed |= on_edge and layer == args.horizontal_layer
                else:
                    on_edge = (close(box[0], x0) or close(box[2], x0)) and min(y0, y1) - TOLERANCE <= box[1] \
                        and box[3] <= max(y0, y1) + TOLERANCE
                    placed |= on_edge and layer == args.vertical_layer
        if not placed:
            off_edge.append(name)
        def_pin = def_pins.get(name)
        if def_pin is None or def_pin["place"] is None or def_pin["place"][2] != "N":
            differ.append(name)
            continue
        x, y, _ = def_pin["place"]
        rect = def_pin["rect"]
        layout_box = (x + rect[0], y + rect[1], x + rect[2], y + rect[3])
        if len(pin["shapes"]) != 1 or pin["shapes"][0][0] != def_pin["layer"] \
                or not all(close(a, b) for a, b in zip(pin["shapes"][0][1], layout_box)):
            differ.append(name)
    report.result(bool(signals) and not off_edge, "lef/edges",
                  f"{len(signals) - len(off_edge)} of {len(signals)} signal pins on the outline, "
                  f"{args.horizontal_layer} on horizontal and {args.vertical_layer} on vertical edges; off: {off_edge[:5]}")
    report.result(bool(signals) and not differ, "lef/layout",
                  f"{len(signals) - len(differ)} of {len(signals)} signal pins as placed in the DEF; other: {differ[:5]}")

    # Supply pins
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    uses = sorted(pin["use"] for pin in supplies.values())
    low = {name: sorted({layer for layer, _ in pin["shapes"] if layer not in SUPPLY_LAYERS}) for name, pin in supplies.items()}
    low = {name: layers for name, layers in low.items() if layers}
    empty = [name for name, pin in supplies.items() if not pin["shapes"]]
    layers = {name: sorted({layer for layer, _ in pin["shapes"]}) for name, pin in supplies.items()}
    summary = [f"{name} {pin['use']} on {'/'.join(layers[name])} ({len(pin['shapes'])} shapes)"
               for name, pin in sorted(supplies.items())]
    if low:
        summary.append(f"below {'/'.join(SUPPLY_LAYERS)}: {low}")
    if empty:
        summary.append(f"no shapes: {empty}")
    report.result("POWER" in uses and "GROUND" in uses and not low and not empty, "lef/supply", "; ".join(summary))

    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
