#!/usr/bin/env python3
"""Holds the floorplan, the placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

MEMORY = "fakeregfile_128x64"
MAX_CHAIN = 450
UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 2.0
DIE = (0.0, 0.0, 196.56, 98.28)
CORE = (1.08, 1.08, 195.48, 97.20)
CHANNEL_UM = 10.0
SCAN_EN_FANOUT = 64
SLVT_SHARE = 35.0

# instance pattern, third, half, side its pins face
MEMORY_PLAN = [
    (r"row_buffer_a.u_sram_lo", "west", "south", "west"),
    (r"row_buffer_b.u_sram_lo", "west", "south", "east"),
    (r"row_buffer_a.u_sram_hi", "west", "north", "west"),
    (r"row_buffer_b.u_sram_hi", "west", "north", "east"),
    (r"gamma_beta.u_sram_gamma", "east", "south", "west"),
    (r"gamma_beta.u_sram_beta", "east", "north", "west"),
    (r"exp_buffer.u_sram_lo", "east", "south", "east"),
    (r"exp_buffer.u_sram_hi", "east", "north", "east"),
]


def tokens(path):
    with open(path) as text:
        for line in text:
            yield from line.split()


SECTIONS = ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS")


def unescape(name):
    return name.replace("\\", "")


class Lef:
    """Sizes and signal pin boxes of cells, layer widths and fixed vias, in microns."""

    def __init__(self, paths):
        self.size = {}
        self.pins = {}
        self.width = {}
        self.vias = {}
        self.site = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        macro = layer = via = pin = site = None
        use = "SIGNAL"
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    self.pins.setdefault(macro, [])
                elif words[0] == "LAYER" and macro is None and via is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "VIA" and macro is None and len(words) >= 2:
                    via = words[1]
                    self.vias[via] = []
                elif words[0] == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "SIZE" and macro:
                    self.size[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "SIZE" and site:
                    self.site[site] = (float(words[1]), float(words[3]))
                    site = None
                elif words[0] == "WIDTH" and layer and macro is None and via is None:
                    self.width.setdefault(layer, float(words[1]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    use = "SIGNAL"
                elif words[0] == "USE" and pin:
                    use = words[1]
                elif words[0] == "LAYER" and (via or pin):
                    layer = words[1]
                elif words[0] == "RECT" and via:
                    self.vias[via].append((layer, *map(float, words[1:5])))
                elif words[0] == "RECT" and pin and use == "SIGNAL":
                    self.pins[macro].append(tuple(map(float, words[1:5])))
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == via:
                        via = None
                    elif words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
                    elif words[1] == layer:
                        layer = None


class Def:
    """The parts of a DEF that the checks read, in microns."""

    def __init__(self, path, lef):
        self.components = {}
        self.pins = {}
        self.rows = []
        self.blockages = []
        self.shapes = []
        self.nets = {}
        self.vias = dict(lef.vias)
        self.lef = lef
        words = list(tokens(path))
        self.scale = 1000.0
        position = 0
        while position < len(words):
            word = words[position]
            if word == "UNITS":
                self.scale = float(words[position + 3])
            elif word == "DIEAREA":
                numbers = [float(value) / self.scale for value in words[position + 1:position + 10] if re.fullmatch(r"-?\d+", value)]
                self.die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif word == "ROW":
                self.read_row(words, position)
            elif word in SECTIONS and words[position - 1] != "END" and re.fullmatch(r"\d+", words[position + 1]):
                end = words.index("END", position)
                while words[end + 1] != word:
                    end = words.index("END", end + 1)
                getattr(self, "read_" + word.lower())(words[position + 3:end])
                position = end + 1
            position += 1

    def um(self, value):
        return float(value) / self.scale

    def read_row(self, words, position):
        width, height = self.lef.site[words[position + 2]]
        x, y = self.um(words[position + 3]), self.um(words[position + 4])
        count = int(words[position + 7])
        self.rows.append((x, y, x + count * width, y + height))

    @staticmethod
    def items(words):
        item = []
        for word in words:
            if word == "-" and (not item or item[-1] == ";"):
                if item:
                    yield item
                item = []
            else:
                item.append(word)
        if item:
            yield item

    def read_vias(self, words):
        for item in self.items(words):
            name = item[0]
            rects = []
            if "VIARULE" in item:
                cut = [float(value) for value in item[item.index("CUTSIZE") + 1:item.index("CUTSIZE") + 3]]
                spacing = [float(value) for value in item[item.index("CUTSPACING") + 1:item.index("CUTSPACING") + 3]]
                enclosure = [float(value) for value in item[item.index("ENCLOSURE") + 1:item.index("ENCLOSURE") + 5]]
                bottom, top = item[item.index("LAYERS") + 1], item[item.index("LAYERS") + 3]
                rows, columns = 1, 1
                if "ROWCOL" in item:
                    rows, columns = int(item[item.index("ROWCOL") + 1]), int(item[item.index("ROWCOL") + 2])
                width = (columns * cut[0] + (columns - 1) * spacing[0]) / self.scale
                height = (rows * cut[1] + (rows - 1) * spacing[1]) / self.scale
                for layer, (x, y) in ((bottom, enclosure[0:2]), (top, enclosure[2:4])):
                    half_x = width / 2 + x / self.scale
                    half_y = height / 2 + y / self.scale
                    rects.append((layer, -half_x, -half_y, half_x, half_y))
            for index, word in enumerate(item):
                if word == "RECT":
                    layer = item[index + 1]
                    numbers = [self.um(value) for value in item[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
                    rects.append((layer, *numbers[:4]))
            self.vias[name] = rects

    def read_components(self, words):
        for item in self.items(words):
            name, master = unescape(item[0]), item[1]
            status = location = orient = None
            for index, word in enumerate(item):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    status = word
                    location = (self.um(item[index + 2]), self.um(item[index + 3]))
                    orient = item[index + 5]
            self.components[name] = {"master": master, "status": status, "location": location, "orient": orient}

    def read_pins(self, words):
        for item in self.items(words):
            name = unescape(item[0])
            pin = {"direction": None, "layer": None, "location": None, "use": "SIGNAL"}
            for index, word in enumerate(item):
                if word == "DIRECTION":
                    pin["direction"] = item[index + 1]
                elif word == "USE":
                    pin["use"] = item[index + 1]
                elif word == "LAYER":
                    pin["layer"] = item[index + 1]
                elif word in ("PLACED", "FIXED"):
                    pin["location"] = (self.um(item[index + 2]), self.um(item[index + 3]))
            self.pins[name] = pin

    def read_blockages(self, words):
        for item in self.items(words):
            if item[0] == "LAYER":
                numbers = [self.um(value) for value in item if re.fullmatch(r"-?\d+", value)]
                self.blockages.append((item[1], *numbers[:4]))

    def read_routing(self, item, net=None, relative=False):
        layer = width = None
        point = None
        index = 0
        while index < len(item):
            word = item[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = item[index + 1]
                width = None
                point = None
                if re.fullmatch(r"\d+", item[index + 2]):
                    width = self.um(item[index + 2])
                    index += 1
                index += 2
                continue
            if word == "(" and layer:
                x = point[0] if point and item[index + 1] == "*" else self.um(item[index + 1])
                y = point[1] if point and item[index + 2] == "*" else self.um(item[index + 2])
                half = (width if width is not None else self.lef.width.get(layer, 0.0)) / 2
                if point:
                    self.shapes.append((layer, min(point[0], x) - half, min(point[1], y) - half, max(point[0], x) + half, max(point[1], y) + half, net))
                point = (x, y)
                index += 4 if item[index + 3] == ")" else 5
                continue
            if layer and point and word in self.vias:
                for via_layer, x1, y1, x2, y2 in self.vias[word]:
                    self.shapes.append((via_layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2, net))
            if word == "RECT" and layer:
                numbers = [self.um(value) for value in item[index + 1:index + 9] if re.fullmatch(r"-?\d+", value)]
                # In a routed net a patch is given relative to the last point.
                if point and relative:
                    numbers = [numbers[0] + point[0], numbers[1] + point[1], numbers[2] + point[0], numbers[3] + point[1]]
                self.shapes.append((item[index + 1] if not re.fullmatch(r"-?\d+|\(", item[index + 1]) else layer, *numbers[:4], net))
                if relative:
                    index = item.index(")", index) + 1
                    continue
            index += 1

    def read_specialnets(self, words):
        for item in self.items(words):
            self.read_routing(item, unescape(item[0]))

    def read_nets(self, words):
        for item in self.items(words):
            name = unescape(item[0])
            terms = []
            index = 1
            while index < len(item) and item[index] == "(":
                terms.append((unescape(item[index + 1]), item[index + 2]))
                index += 4 if item[index + 3] == ")" else 5
            self.nets[name] = terms
            self.read_routing(item[index:], name, relative=True)


class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def check(self, name, passed, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        self.failed += not passed

    def note(self, detail):
        self.lines.append(f"      {detail}")


def settings(path):
    found = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                found[match.group(1)] = match.group(2)
    return found


def area(lef, master):
    width, height = lef.size[master]
    return width * height


def is_scan(master):
    return master.startswith("SDFH")


def is_flop(master):
    return master.startswith(("SDFH", "DFF"))


def is_buffer(master):
    return re.match(r"(BUF|INV|HB)", master) is not None


def placed_checks(design, lef, config, report):
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    third = width / 3.0

    # outline
    report.check("aspect ratio", abs(width - 2 * height) <= 0.001 * width, f"die {width:.3f} x {height:.3f} um")

    # memories
    memories = {name: part for name, part in design.components.items() if part["master"] == MEMORY}
    report.check("memory count", len(memories) == 8, f"{len(memories)} instances of {MEMORY}")
    memory_width, memory_height = lef.size[MEMORY]
    pin_boxes = lef.pins[MEMORY]
    pins_west = max(box[2] for box in pin_boxes) < memory_width / 2
    boxes = {}
    for name, part in memories.items():
        x, y = part["location"]
        rotated = part["orient"] in ("R90", "R270", "MXR90", "MYR90", "E", "W", "FE", "FW")
        boxes[name] = (x, y, x + (memory_height if rotated else memory_width), y + (memory_width if rotated else memory_height))
    for name, part in sorted(memories.items()):
        plan = [entry for entry in MEMORY_PLAN if re.search(entry[0], name)]
        if len(plan) != 1:
            report.check(f"memory {name}", False, "matches no single entry of the plan")
            continue
        _, third_name, half, side = plan[0]
        box = boxes[name]
        flipped = part["orient"] in ("MY", "R180", "FN", "S")
        facing = "west" if pins_west != flipped else "east"
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        in_third = centre_x < x0 + third if third_name == "west" else centre_x > x0 + 2 * third
        in_half = centre_y < y0 + height / 2 if half == "south" else centre_y > y0 + height / 2
        report.check(f"memory {name}", part["status"] in ("FIXED", "FIRM") and in_third and in_half and facing == side
                     and part["orient"] in ("N", "FN", "S", "FS", "R0", "MX", "MY", "R180"),
                     f"{part['orient']} {part['status']} at ({box[0]:.2f}, {box[1]:.2f}), pins face {facing} (plan {side}), {third_name} third, {half} half")
        edge = box[0] if facing == "west" else box[2]
        channel = (edge - CHANNEL_UM, box[1], edge, box[3]) if facing == "west" else (edge, box[1], edge + CHANNEL_UM, box[3])
        blocked = [other for other, other_box in boxes.items() if other != name and overlap(channel, other_box)]
        inside = channel[0] >= x0 and channel[2] <= x1
        report.check(f"channel {name}", not blocked and inside, f"{CHANNEL_UM:.0f} um in front of the pins, clear of other memories and the die edge" if not blocked and inside else f"blocked by {blocked or 'the die edge'}")
    overlaps = [(a, b) for a in boxes for b in boxes if a < b and overlap(boxes[a], boxes[b], strict=True)]
    report.check("memory overlap", not overlaps, f"{len(overlaps)} overlapping pairs")

    # halos: no row and no standard cell within the halo around a memory
    halo_x = float(config.get("MACRO_ROWS_HALO_X", 0))
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", 0))
    keep_outs = [(box[0] - halo_x + 0.01, box[1] - halo_y + 0.01, box[2] + halo_x - 0.01, box[3] + halo_y - 0.01) for box in boxes.values()]
    rows_in = sum(1 for row in design.rows for keep_out in keep_outs if overlap(row, keep_out, strict=True))
    cells_in = 0
    for name, part in design.components.items():
        if part["master"] == MEMORY or part["master"] not in lef.size or part["location"] is None:
            continue
        cell_width, cell_height = lef.size[part["master"]]
        x, y = part["location"]
        if any(overlap((x, y, x + cell_width, y + cell_height), keep_out, strict=True) for keep_out in keep_outs):
            cells_in += 1
    report.check("halos", rows_in == 0 and cells_in == 0 and halo_x > 0 and halo_y > 0,
                 f"{halo_x} x {halo_y} um around each memory; {rows_in} rows and {cells_in} cells inside")

    # pins: sides, lane bands, layers
    band = height / 8.0
    wrong_side = []
    wrong_band = []
    wrong_layer = []
    data_y = {}
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        x, y = pin["location"]
        side = "west" if abs(x - x0) < 0.5 else "east" if abs(x - x1) < 0.5 else "south" if abs(y - y0) < 0.5 else "north"
        expected = "west" if name.startswith("in_") else "east" if name.startswith("out_") else "south"
        if side != expected:
            wrong_side.append(name)
        if pin["layer"] != ("M5" if expected == "south" else "M4"):
            wrong_layer.append(name)
        match = re.fullmatch(r"(in|out)_data\[(\d+)\]", name)
        if match:
            bits = 16 if match.group(1) == "in" else 8
            lane, bit = divmod(int(match.group(2)), bits)
            if not lane * band <= y - y0 < (lane + 1) * band:
                wrong_band.append(name)
            data_y[(match.group(1), lane, bit)] = y
        elif expected in ("west", "east") and abs(y - y0 - 4 * band) > band / 4:
            wrong_band.append(name)
    report.check("pin sides", not wrong_side, f"in_* west, out_* east, all others south, none north" if not wrong_side else f"wrong: {wrong_side[:8]}")
    report.check("pin layers", not wrong_layer, "M4 on west and east, M5 on south" if not wrong_layer else f"wrong: {wrong_layer[:8]}")
    report.check("lane bands", not wrong_band, f"lane i's in_data and out_data bits in band i of {band:.2f} um, stream controls at the band 3/4 line" if not wrong_band else f"wrong: {wrong_band[:8]}")
    misaligned = [key for key, y in data_y.items() if key[0] == "out" and abs(data_y.get(("in", key[1], key[2]), -1) - y) > 0.001]
    report.check("lane pitch", not misaligned, "out_data[8i+k] level with in_data[16i+k]" if not misaligned else f"{len(misaligned)} bits off")

    # no M7 over the middle third
    middle = (x0 + third, y0, x0 + 2 * third, y1)
    on_m7 = [shape for shape in design.shapes if shape[0] == "M7" and overlap(shape[1:], middle, strict=True)]
    blocked = any(layer == "M7" and box[0] <= middle[0] + 0.01 and box[2] >= middle[2] - 0.01 and box[1] <= y0 + 0.01 and box[3] >= y1 - 0.01
                  for layer, *box in design.blockages)
    m7_total = sum(1 for shape in design.shapes if shape[0] == "M7")
    report.check("middle third M7", not on_m7 and blocked, f"{len(on_m7)} of {m7_total} M7 shapes over x {middle[0]:.2f} to {middle[2]:.2f} um; routing blockage {'present' if blocked else 'missing'}")

    # routing and supply layers
    layers = {shape[0] for shape in design.shapes}
    top_supply = max((layer for layer in layers if re.fullmatch(r"M\d", layer)), key=lambda layer: int(layer[1:]), default=None)
    supply_pins = {pin["layer"] for pin in design.pins.values() if pin["use"] in ("POWER", "GROUND")}
    report.check("routing layers", config.get("MIN_ROUTING_LAYER") == "M2" and config.get("MAX_ROUTING_LAYER") == "M7",
                 f"signals on {config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')}")
    report.check("supply layers", top_supply == "M9" and supply_pins == {"M9"}, f"grid up to {top_supply}, supply pins on {sorted(supply_pins)}")

    # each memory's M4 supply rails strapped on M5, and rails along every row, for both nets
    unstrapped = []
    for name, box in sorted(boxes.items()):
        nets = {shape[5] for shape in design.shapes if shape[0] == "V4" and overlap(shape[1:5], box, strict=True)}
        if not {"VDD", "VSS"} <= nets:
            unstrapped.append(name)
    rails = {shape[5] for shape in design.shapes if shape[0] == "M1"}
    report.check("supplies", not unstrapped and {"VDD", "VSS"} <= rails,
                 "VDD and VSS reach every memory through M5 straps and run on M1 rails" if not unstrapped else f"not strapped: {unstrapped}")


def overlap(a, b, strict=False):
    if strict:
        return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def scan_checks(design, report, max_chain, spares_on_chains=False):
    loads = {}
    drivers = {}
    pin_nets = {}
    outputs = {"QN", "Q", "Y", "GCLK", "H", "L", "CON", "SN"}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                pin_nets[pin] = net
            elif pin in outputs:
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
        for inst, pin in terms:
            if inst == "PIN" and design.pins.get(pin, {}).get("direction") == "INPUT":
                drivers[net] = ("PIN", pin)
    net_of = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
    master = {name: part["master"] for name, part in design.components.items()}

    def clock_root(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in drivers:
                return None
            source, pin = drivers[net]
            if source == "PIN":
                return pin
            cell = master[source]
            net = net_of.get((source, "CLK" if cell.startswith("ICG") else "A")) if cell.startswith("ICG") or is_buffer(cell) else None
        return None

    def next_scan_inputs(net):
        found = []
        stack = [net]
        while stack:
            for inst, pin in loads.get(stack.pop(), []):
                if pin == "SI":
                    found.append(inst)
                elif is_buffer(master[inst]) and pin == "A":
                    stack.append(net_of.get((inst, "Y")))
        return found

    def reaches_port(net, port):
        stack = [net]
        while stack:
            current = stack.pop()
            if pin_nets.get(port) == current:
                return True
            for inst, pin in loads.get(current, []):
                if is_buffer(master[inst]) and pin == "A":
                    stack.append(net_of.get((inst, "Y")))
        return False

    # Spare flops for metal-only changes are tied off and stay out of the chains, unless the flow
    # stitches them in with the others.
    spare_flops = {name for name, cell in master.items() if is_scan(cell) and name.startswith("spare_")}
    scan_flops = {name for name, cell in master.items() if is_scan(cell)}
    if not spares_on_chains:
        scan_flops -= spare_flops
    plain_flops = sorted(name for name, cell in master.items() if is_flop(cell) and not is_scan(cell))
    seen = set()
    problems = []
    lengths = []
    domains = {}
    inputs = sorted((name for name in design.pins if name.startswith("scan_in")), key=lambda name: int(re.search(r"\d+", name).group()))
    for scan_in in inputs:
        scan_out = scan_in.replace("scan_in", "scan_out")
        chain = []
        net = pin_nets.get(scan_in)
        ended = False
        while net is not None and len(chain) <= 2 * max_chain:
            if reaches_port(net, scan_out):
                ended = True
                break
            following = next_scan_inputs(net)
            if len(following) != 1:
                problems.append(f"{scan_in} branches or stops after {len(chain)} flops")
                break
            flop = following[0]
            if flop in seen:
                problems.append(f"{flop} is in two chains")
                break
            seen.add(flop)
            chain.append(flop)
            net = net_of.get((flop, "QN"))
        if not ended:
            problems.append(f"{scan_in} does not reach {scan_out}")
        roots = {clock_root(flop) for flop in chain}
        if len(roots) != 1 or None in roots:
            problems.append(f"{scan_in} chain has clocks {sorted(map(str, roots))}")
        lengths.append(len(chain))
        domain = next(iter(roots)) if len(roots) == 1 else "mixed"
        domains.setdefault(domain, []).append(len(chain))
        if len(chain) > max_chain:
            problems.append(f"{scan_in} chain holds {len(chain)} flops")
    missing = scan_flops - seen
    if missing:
        problems.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[:3]}")
    report.check("scan chains", not problems and lengths and max(lengths) <= max_chain,
                 f"{len(lengths)} chains, {len(seen & scan_flops)} of {len(scan_flops)} scan flops and "
                 + (f"{len(seen & spare_flops)} of {len(spare_flops)} spare flops" if spares_on_chains else f"{len(seen & spare_flops)} spare flops")
                 + f", longest {max(lengths, default=0)} (limit {max_chain}); "
                 + ", ".join(f"{domain}: {len(counts)} chains" for domain, counts in sorted(domains.items(), key=lambda item: str(item[0]))))
    for problem in problems[:10]:
        report.note(problem)
    report.note(f"flops left out of the chains: {len(plain_flops)} {plain_flops[:6]}, and {len(spare_flops - seen)} spare scan flops")

    # scan_en buffer tree, level by level
    level = [pin_nets.get("scan_en")]
    depth = 0
    largest = 0
    reached = 0
    while level:
        following = []
        for net in level:
            largest = max(largest, len(loads.get(net, [])))
            for inst, pin in loads.get(net, []):
                if is_buffer(master[inst]) and pin == "A":
                    following.append(net_of.get((inst, "Y")))
                else:
                    reached += 1
        level = following
        depth += 1
    report.check("scan_en tree", largest <= SCAN_EN_FANOUT and reached >= len(scan_flops),
                 f"{depth} levels reach {reached} pins, largest fanout {largest} (at most {SCAN_EN_FANOUT})")


def lane_cell_check(design, lef, report):
    """Every instance named after a datapath lane lies in that lane's band of the height."""
    x0, y0, x1, y1 = design.die
    band = (y1 - y0) / 8.0
    counts = [0] * 8
    outside = []
    for name, part in design.components.items():
        match = re.search(r"g_lane\[(\d)\]", name)
        if not match or part["location"] is None:
            continue
        lane = int(match.group(1))
        counts[lane] += 1
        height = lef.size[part["master"]][1]
        y = part["location"][1]
        if not (y0 + lane * band <= y and y + height <= y0 + (lane + 1) * band + 0.001):
            outside.append(name)
    report.check("lane cells", not outside and all(counts),
                 f"{sum(counts)} instances named after lanes 0 to 7 ({', '.join(map(str, counts))}), {len(outside)} outside their band"
                 + (f", such as {outside[:3]}" if outside else ""))


def utilization_check(design, lef, config, report, frozen_die=DIE, frozen_core=CORE):
    cells = 0.0
    memories = 0.0
    for part in design.components.values():
        cell = part["master"]
        if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if cell == MEMORY:
            memories += area(lef, cell)
        else:
            cells += area(lef, cell)
    core = (min(row[0] for row in design.rows), min(row[1] for row in design.rows), max(row[2] for row in design.rows), max(row[3] for row in design.rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cells + memories) / core_area
    report.check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.1f}% at the floorplan ({cells:.0f} um2 of cells with scan flops and {memories:.0f} um2 of memories over {core_area:.0f} um2 of core)")
    outline = [tuple(float(value) for value in config.get(name, "").split() or [float("nan")]) for name in ("DIE_AREA", "CORE_AREA")]
    report.check("frozen outline", outline == [frozen_die, frozen_core] and design.die == frozen_die,
                 f"die {design.die} and settings DIE_AREA {outline[0]}, CORE_AREA {outline[1]}, frozen at {frozen_die} and {frozen_core}")


def statistics(design, lef, report):
    counts = {"L": 0, "R": 0, "SL": 0}
    x0, _, x1, _ = design.die
    third = (x1 - x0) / 3
    cell_area = [0.0, 0.0, 0.0]
    for part in design.components.values():
        cell = part["master"]
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", cell)
        if not match or cell.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        counts[match.group(1)] += 1
        width, height = lef.size[cell]
        cell_area[min(2, int((part["location"][0] + width / 2 - x0) / third))] += width * height
    total = sum(counts.values())
    share = 100.0 * counts["SL"] / max(total, 1)
    report.check("SLVT share", share <= SLVT_SHARE, f"{share:.1f}% of {total} cells (LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']})")

    # density by thirds of the width
    row_area = [0.0, 0.0, 0.0]
    for row in design.rows:
        for index in range(3):
            left, right = x0 + index * third, x0 + (index + 1) * third
            row_area[index] += max(0.0, min(row[2], right) - max(row[0], left)) * (row[3] - row[1])
    for index, name in enumerate(("west", "middle", "east")):
        report.note(f"{name} third: {cell_area[index]:.0f} um2 of cells on {row_area[index]:.0f} um2 of rows, density {100 * cell_area[index] / max(row_area[index], 1):.1f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan step, before taps")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--platform", required=True, help="the ASAP7 platform folder")
    parser.add_argument("--report", help="file for the report")
    parser.add_argument("--max-chain", type=int, default=MAX_CHAIN,
                        help="most flops a chain may hold: the stitcher's limit, or the requirement's for a change")
    parser.add_argument("--die", type=float, nargs=4, default=DIE, metavar=("X0", "Y0", "X1", "Y1"),
                        help="the frozen die area in um, the 4-lane block's by default")
    parser.add_argument("--core", type=float, nargs=4, default=CORE, metavar=("X0", "Y0", "X1", "Y1"),
                        help="the frozen core area in um, the 4-lane block's by default")
    parser.add_argument("--spares-on-chains", action="store_true",
                        help="spare flops must be stitched into the chains too")
    parser.add_argument("--lane-cells", action="store_true",
                        help="every instance named after a datapath lane must lie in its lane's band")
    arguments = parser.parse_args()

    lef = Lef([os.path.join(arguments.platform, "lef", "asap7_tech_1x_201209.lef")]
              + sorted(glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
              + [os.path.join(arguments.platform, "lef", MEMORY + ".lef")])
    config = settings(arguments.config)
    report = Report()

    floorplan = Def(arguments.floorplan, lef)
    utilization_check(floorplan, lef, config, report, tuple(arguments.die), tuple(arguments.core))
    placed = Def(arguments.placed, lef)
    placed_checks(placed, lef, config, report)
    if arguments.lane_cells:
        lane_cell_check(placed, lef, report)
    scan_checks(placed, report, arguments.max_chain, arguments.spares_on_chains)
    statistics(placed, lef, report)

    report.lines.append(f"{len([line for line in report.lines if line.startswith('PASS')])} passed, {report.failed} failed")
    text = "\n".join(report.lines)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as output:
            output.write(text + "\n")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
