#!/usr/bin/env python3
"""Holds the hand-off LEF abstract and pin placement file to the pin plan and the block's layer use."""

import argparse
import re
import sys

IN_BITS = 16
OUT_BITS = 8
EDGE_TOLERANCE = 0.5
SAME_TRACK = 0.001
SUPPLY_LAYERS = {"M8", "M9"}
BLOCKED_LAYERS = [f"M{index}" for index in range(1, 10)]
GDS_M7 = 70


class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def check(self, name, passed, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        self.failed += not passed

    def note(self, detail):
        self.lines.append(f"      {detail}")


def read_lef(path):
    """Size, pins (direction, use, shapes by layer) and obstructions of the one macro in a LEF."""
    macro = {"name": None, "size": None, "pins": {}, "obstructions": []}
    section = pin = layer = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                section = "macro"
                macro["name"] = words[1]
            elif keyword == "SIZE" and section == "macro":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN" and section == "macro":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
                section = "pin"
            elif keyword == "DIRECTION" and section == "pin":
                macro["pins"][pin]["direction"] = words[1]
            elif keyword == "USE" and section == "pin":
                macro["pins"][pin]["use"] = words[1]
            elif keyword == "OBS" and section == "macro":
                section = "obs"
            elif keyword == "LAYER" and section in ("pin", "obs"):
                layer = words[1]
            elif keyword == "RECT" and section in ("pin", "obs"):
                box = tuple(float(value) for value in words[1:5])
                if section == "pin":
                    macro["pins"][pin]["shapes"].append((layer, box))
                else:
                    macro["obstructions"].append((layer, box))
            elif keyword == "END" and len(words) > 1 and section == "pin" and words[1] == pin:
                section = "macro"
            elif keyword == "END" and section == "obs" and len(words) == 1:
                section = "macro"
            elif keyword in ("PORT", "END", "CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "VERSION",
                             "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "SHAPE"):
                continue
            else:
                raise ValueError(f"{path}:{number}: unexpected line: {line.strip()}")
    if macro["size"] is None:
        raise ValueError(f"{path}: no macro size")
    return macro


def read_pin_file(path):
    """Layer and location of each place_pin line; any other command is an error."""
    pins = {}
    pattern = re.compile(r"place_pin\s+-pin_name\s+(\S+)\s+-layer\s+(\S+)\s+-location\s+\{\s*(\S+)\s+(\S+)\s*\}(\s+-\w+)*\s*$")
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = pattern.fullmatch(line)
            if not match:
                raise ValueError(f"{path}:{number}: unexpected line: {line}")
            name = match.group(1).replace("\\", "")
            if name in pins:
                raise ValueError(f"{path}:{number}: {name} is placed twice")
            pins[name] = {"layer": match.group(2), "location": (float(match.group(3)), float(match.group(4)))}
    return pins


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covered(boxes, area):
    """Whether the boxes together cover the area, on the grid of their own edges."""
    xs = sorted({area[0], area[2], *(value for box in boxes for value in (box[0], box[2]) if area[0] < value < area[2])})
    ys = sorted({area[1], area[3], *(value for box in boxes for value in (box[1], box[3]) if area[1] < value < area[3])})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
                return False, (left, bottom, right, top)
    return True, None


def pin_plan(name, positions, width, height, plan, report):
    """Sides, layers, lane bands and tracks of one file's signal pins, given as name: (layer, (x, y))."""
    lanes = plan.lanes
    band = height / lanes
    wrong_side = []
    wrong_layer = []
    wrong_band = []
    data_y = {}
    scan_sides = {}
    for pin, (layer, (x, y)) in sorted(positions.items()):
        side = ("west" if abs(x) < EDGE_TOLERANCE else "east" if abs(x - width) < EDGE_TOLERANCE
                else "south" if abs(y) < EDGE_TOLERANCE else "north" if abs(y - height) < EDGE_TOLERANCE else "inside")
        if pin.startswith("scan_in[") or pin.startswith("scan_out["):
            scan_sides[pin] = side
        expected = "west" if pin.startswith("in_") else "east" if pin.startswith("out_") else "south"
        if side != expected:
            wrong_side.append(f"{pin} ({side})")
        if layer != ("M5" if expected == "south" else "M4"):
            wrong_layer.append(f"{pin} ({layer})")
        match = re.fullmatch(r"(in|out)_data\[(\d+)\]", pin)
        if match:
            bits = IN_BITS if match.group(1) == "in" else OUT_BITS
            lane, bit = divmod(int(match.group(2)), bits)
            if not lane * band <= y < (lane + 1) * band:
                wrong_band.append(f"{pin} (y {y:.3f})")
            data_y[(match.group(1), lane, bit)] = y
        elif expected != "south" and abs(y - lanes / 2 * band) > band / 4:
            wrong_band.append(f"{pin} (y {y:.3f})")

    report.check(f"{name} pin sides", not wrong_side, "in_* west, out_* east, all others south, none north" if not wrong_side else f"wrong: {wrong_side[:8]}")
    report.check(f"{name} pin layers", not wrong_layer, "M4 on west and east, M5 on south" if not wrong_layer else f"wrong: {wrong_layer[:8]}")
    report.check(f"{name} lane bands", not wrong_band,
                 f"lane i's in_data and out_data bits in band i of {band:.3f} um, stream controls within {band / 4:.3f} um of the band 3/4 line"
                 if not wrong_band else f"wrong: {wrong_band[:8]}")

    in_lanes = {lane for kind, lane, _ in data_y if kind == "in"}
    out_lanes = {lane for kind, lane, _ in data_y if kind == "out"}
    in_count = sum(1 for key in data_y if key[0] == "in")
    out_count = sum(1 for key in data_y if key[0] == "out")
    report.check(f"{name} lanes", in_lanes == out_lanes == set(range(lanes)) and in_count == lanes * IN_BITS and out_count == lanes * OUT_BITS,
                 f"{in_count} in_data and {out_count} out_data bits in lanes {sorted(in_lanes)} and {sorted(out_lanes)} "
                 f"(plan: {lanes} lanes of {IN_BITS} and {OUT_BITS})")
    if plan.band_rule == "track":
        off_track = [f"out_data[{lane * OUT_BITS + bit}]" for kind, lane, bit in sorted(data_y) if kind == "out"
                     and abs(data_y.get(("in", lane, bit), float("inf")) - data_y[(kind, lane, bit)]) > SAME_TRACK]
        report.check(f"{name} lane tracks", not off_track, f"out_data[{OUT_BITS}i+j] level with in_data[{IN_BITS}i+j] for j below {OUT_BITS}"
                     if not off_track else f"{len(off_track)} bits off: {off_track[:8]}")
    else:
        report.note(f"{name}: output bits held to their lane's band only, not to their input bit's track")

    # Chain i's scan_in and scan_out are a pair, and every pair is on the south edge.
    if plan.scan_chains is not None:
        indices = {kind: sorted(int(pin[len(kind) + 1:-1]) for pin in scan_sides if pin.startswith(kind + "["))
                   for kind in ("scan_in", "scan_out")}
        expected = list(range(plan.scan_chains))
        off_south = sorted(pin for pin, side in scan_sides.items() if side != "south")
        paired = indices["scan_in"] == indices["scan_out"] == expected
        if paired and not off_south:
            detail = f"scan_in[i] and scan_out[i] for i from 0 to {plan.scan_chains - 1}, all on the south edge"
        elif not paired:
            detail = f"{len(indices['scan_in'])} scan_in and {len(indices['scan_out'])} scan_out pins, {plan.scan_chains} pairs expected"
        else:
            detail = f"off the south edge: {off_south[:8]}"
        report.check(f"{name} scan pairs", paired and not off_south, detail)

    pitches = sorted({round(data_y[("in", lane, bit + 1)] - data_y[("in", lane, bit)], 3)
                      for kind, lane, bit in data_y if kind == "in" and ("in", lane, bit + 1) in data_y})
    report.note(f"{name}: pitch of the data bits within a lane {pitches} um")


def gds_middle(path, macro, report):
    """M7 shapes of the GDS over the middle third of the outline, pins, routing and straps alike."""
    # Imported here, so that a check without a GDS runs where KLayout's module is missing.
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [macro["name"]]:
        report.check("GDS middle third M7", False, f"{path} has the top cells {tops}, not {macro['name']}")
        return
    top = layout.top_cells()[0]
    width, height = macro["size"]
    middle = klayout.db.DBox(width / 3, 0, 2 * width / 3, height).to_itype(layout.dbu)
    total = 0
    inside = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer != GDS_M7:
            continue
        total += klayout.db.Region(top.begin_shapes_rec(index)).count()
        inside += (klayout.db.Region(top.begin_shapes_rec_overlapping(index, middle)) & klayout.db.Region(middle)).count()
    outline = top.dbbox()
    report.note(f"GDS {macro['name']}: {outline.width():.3f} x {outline.height():.3f} um, {total} M7 shapes (layer {GDS_M7})")
    report.check("GDS middle third M7", total > 0 and inside == 0,
                 f"{inside} of {total} M7 shapes over x {width / 3:.2f} to {2 * width / 3:.2f} um" if total
                 else f"no shape on layer {GDS_M7} at all, so the layer can't be judged")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the block's LEF abstract")
    parser.add_argument("--pins", required=True, help="the pin placement file")
    parser.add_argument("--report", help="file for the report")
    parser.add_argument("--lanes", type=int, default=8, help="lanes of the stream, one pin band each (default 8)")
    parser.add_argument("--band-rule", choices=("track", "band"), default="track",
                        help="track: each output bit level with its input bit (default); band: output bits within their lane's band")
    parser.add_argument("--scan-chains", type=int, help="number of scan_in and scan_out pairs that the south edge must hold")
    parser.add_argument("--gds", help="the block's GDS, whose M7 must hold no shape over the middle third")
    arguments = parser.parse_args()

    macro = read_lef(arguments.lef)
    placed = read_pin_file(arguments.pins)
    width, height = macro["size"]
    report = Report()
    report.note(f"abstract {width} x {height} um, {len(macro['pins'])} pins; pin file {len(placed)} pins")

    # both files name the same pins
    signal = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    only_lef = sorted(set(macro["pins"]) - set(placed))
    only_file = sorted(set(placed) - set(macro["pins"]))
    report.check("pin names", not only_lef and not only_file and len(signal) > 0,
                 f"{len(signal)} signal and {len(supply)} supply pins in both files" if not only_lef and not only_file
                 else f"only in the abstract: {only_lef[:8]}, only in the pin file: {only_file[:8]}")

    # each signal pin is one shape, and the pin file gives its layer and centre
    lef_positions = {}
    file_positions = {}
    shapes_wrong = []
    disagree = []
    for name in sorted(signal):
        shapes = macro["pins"][name]["shapes"]
        if len(shapes) != 1:
            shapes_wrong.append(f"{name} ({len(shapes)} shapes)")
            continue
        layer, box = shapes[0]
        lef_positions[name] = (layer, centre(box))
        if name in placed:
            file_positions[name] = (placed[name]["layer"], placed[name]["location"])
            (x, y), (file_x, file_y) = centre(box), placed[name]["location"]
            if placed[name]["layer"] != layer or abs(x - file_x) > SAME_TRACK or abs(y - file_y) > SAME_TRACK:
                disagree.append(f"{name} (abstract {layer} {x:.3f} {y:.3f}, file {placed[name]['layer']} {file_x:.3f} {file_y:.3f})")
    report.check("pin shapes", not shapes_wrong, "one shape for each signal pin in the abstract" if not shapes_wrong else f"wrong: {shapes_wrong[:8]}")
    report.check("files agree", not disagree, f"layer and centre of {len(file_positions)} signal pins equal in both files"
                 if not disagree else f"{len(disagree)} differ: {disagree[:4]}")

    pin_plan("abstract", lef_positions, width, height, arguments, report)
    pin_plan("pin file", file_positions, width, height, arguments, report)

    # supplies on M8 and M9 only, and the pin file's supply location on one of the abstract's straps
    supply_wrong = []
    for name in sorted(supply):
        layers = {layer for layer, _ in macro["pins"][name]["shapes"]}
        if layers != SUPPLY_LAYERS:
            supply_wrong.append(f"{name} on {sorted(layers)}")
        if name in placed:
            x, y = placed[name]["location"]
            if not any(layer == placed[name]["layer"] and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                       for layer, box in macro["pins"][name]["shapes"]):
                supply_wrong.append(f"{name} of the pin file off its straps")
    report.check("supply pins", {"VDD", "VSS"} <= supply and not supply_wrong,
                 f"{sorted(supply)} on {sorted(SUPPLY_LAYERS)}" if not supply_wrong else f"wrong: {supply_wrong}")

    # M7 over the middle third belongs to the top
    die = (0.0, 0.0, width, height)
    middle = (width / 3, 0.0, 2 * width / 3, height)
    pin_boxes = {}
    for name, pin in macro["pins"].items():
        for layer, box in pin["shapes"]:
            pin_boxes.setdefault(layer, []).append((name, box))
    on_middle = [f"{name}" for name, box in pin_boxes.get("M7", []) if overlap(box, middle)]
    on_middle += ["obstruction" for layer, box in macro["obstructions"] if layer == "M7" and overlap(box, middle)]
    report.check("middle third M7", not on_middle, f"no pin or obstruction on M7 over x {middle[0]:.2f} to {middle[2]:.2f} um"
                 if not on_middle else f"{len(on_middle)} shapes there: {on_middle[:8]}")

    # every other part of the routing layers is blocked or a pin, and supply pins stay open
    open_layers = []
    blocked_pins = []
    for layer in BLOCKED_LAYERS:
        obstructions = [box for obstruction_layer, box in macro["obstructions"] if obstruction_layer == layer]
        boxes = obstructions + [box for _, box in pin_boxes.get(layer, [])]
        areas = [die] if layer != "M7" else [(0.0, 0.0, middle[0], height), (middle[2], 0.0, width, height)]
        for area in areas:
            done, gap = covered(boxes, area)
            if not done:
                open_layers.append(f"{layer} at ({gap[0]:.3f}, {gap[1]:.3f}, {gap[2]:.3f}, {gap[3]:.3f})")
        if layer in SUPPLY_LAYERS:
            blocked_pins += [f"{name} on {layer}" for name, box in pin_boxes.get(layer, []) if name in supply
                             and any(overlap(box, obstruction) for obstruction in obstructions)]
    report.check("obstructions", not open_layers and not blocked_pins,
                 "M1 to M9 blocked over the die apart from pins and M7's middle third, supply pins on M8 and M9 unblocked"
                 if not open_layers and not blocked_pins else f"open: {open_layers[:4]}, blocked supply pins: {sorted(set(blocked_pins))[:4]}")

    if arguments.gds:
        gds_middle(arguments.gds, macro, report)

    report.lines.append(f"{len([line for line in report.lines if line.startswith('PASS')])} passed, {report.failed} failed")
    text = "\n".join(report.lines)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as output:
            output.write(text + "\n")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
