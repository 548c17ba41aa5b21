#!/usr/bin/env python3
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict

USAGE = "usage: flow/check_floorplan.py partition|top  (from the project root; BUILD_DIR moves the run folder)"
LEVELS = {"partition": "decoder_partition", "top": "staircase_decoder"}
ORIENTS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, faults, detail=""):
        if faults:
            self.failures += 1
            print(f"FAIL {name}: {len(faults)} fault(s)")
            for fault in faults[:12]:
                print(f"     {fault}")
            if len(faults) > 12:
                print(f"     ... and {len(faults) - 12} more")
        else:
            print(f"pass {name}{': ' + detail if detail else ''}")


# SETTINGS

def tcl_list(text):
    items, depth, word, index = [], 0, "", 0
    while index < len(text):
        char = text[index]
        if char == "\\" and index + 1 < len(text):
            word += text[index:index + 2]
            index += 2
            continue
        if char == "{":
            if depth > 0:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth > 0:
                word += char
            else:
                items.append(word)
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                items.append(word)
                word = ""
        else:
            word += char
        index += 1
    if word:
        items.append(word)
    return items


def read_settings(level):
    script = (f"source flow/{level}/settings.tcl\n"
              "foreach name [lsort [info globals]] {\n"
              "  if {![array exists ::$name] && ![string match tcl* $name] && $name ni {env argv argv0 argc}} {\n"
              "    puts \"$name\\t[string map {\\n { }} [set ::$name]]\"\n"
              "  }\n"
              "}\n")
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in output.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_match(pattern, name):
    """Tcl's string match, where a backslash takes the next character literally."""
    expression, index = "", 0
    while index < len(pattern):
        char = pattern[index]
        if char == "\\" and index + 1 < len(pattern):
            expression += re.escape(pattern[index + 1])
            index += 1
        elif char == "*":
            expression += ".*"
        elif char == "?":
            expression += "."
        else:
            expression += re.escape(char)
        index += 1
    return re.fullmatch(expression, name) is not None


def tcl_dict(value):
    items = tcl_list(value)
    return dict(zip(items[0::2], items[1::2]))


# LEF AND DEF

def read_lef(paths):
    masters = {}
    for path in paths:
        name, pin, direction = None, None, None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}, "rects": []}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin, direction = words[1], "INPUT"
            elif words[0] == "DIRECTION" and pin:
                direction = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                direction = words[1]
            elif words[0] == "RECT" and pin and direction not in ("POWER", "GROUND"):
                masters[name]["rects"].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    masters[name]["pins"][pin] = direction
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        components[words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": ORIENTS.get(place.group(4), place.group(4)) if place else None,
        }
    pins = {}
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        use = re.search(r"\+ USE (\w+)", statement)
        shapes = []
        for port in statement.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", port)
            for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                if place:
                    px, py = int(place.group(1)), int(place.group(2))
                    shapes.append((layer, (px + int(x0)) / units, (py + int(y0)) / units,
                                   (px + int(x1)) / units, (py + int(y1)) / units))
        pins[words[1]] = {"net": words[4] if len(words) > 4 and words[3] == "NET" else words[1],
                          "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    nets = {}
    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


def core_of(layout):
    rows = layout["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + ROW_HEIGHT)


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(master, orient):
    """Outward normal of the edge that holds the master's signal pins, after orientation."""
    width, height = master["size"]
    sides = set()
    for x0, y0, x1, y1 in master["rects"]:
        if x0 <= 0.001:
            sides.add((-1, 0))
        elif x1 >= width - 0.001:
            sides.add((1, 0))
        elif y0 <= 0.001:
            sides.add((0, -1))
        elif y1 >= height - 0.001:
            sides.add((0, 1))
    if len(sides) != 1:
        return None
    dx, dy = sides.pop()
    flip = {"R0": (dx, dy), "MY": (-dx, dy), "MX": (dx, -dy), "R180": (-dx, -dy),
            "R90": (-dy, dx), "R270": (dy, -dx), "MX90": (dy, dx), "MY90": (-dy, -dx)}
    return flip.get(orient)


# CHECKS

def check_utilization(report, settings, floorplan, masters):
    target = float(settings["core_utilization"])
    core = core_of(floorplan)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
               for c in floorplan["components"].values())
    utilization = used / core_area
    faults = []
    if abs(utilization - target) > 0.01:
        faults.append(f"{100 * utilization:.1f}% of the core, target {100 * target:.0f}%")
    if abs((core[2] - core[0]) - (core[3] - core[1])) > 0.01:
        faults.append(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um is not square")
    report.result("utilization", faults, f"{100 * utilization:.1f}% of a {core[2] - core[0]:.2f} um square core")


def check_partition_macros(report, settings, layout, masters):
    core = core_of(layout)
    grid = float(settings["macro_grid_x"])
    centre = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
    banks = sorted((name, c) for name, c in layout["components"].items() if c["master"] == settings["row_store_master"])
    rams = [(name, c) for name, c in layout["components"].items() if c["master"] == settings["syndrome_master"]]
    faults = []
    if len(banks) != 4 or len(rams) != 1:
        faults.append(f"{len(banks)} row-store banks and {len(rams)} syndrome memories, expected 4 and 1")
    boxes = []
    for name, component in banks + rams:
        if component["status"] not in ("FIXED", "COVER"):
            faults.append(f"{name}: {component['status']}, not fixed")
            continue
        box = box_of(component, masters)
        boxes.append((name, box))
        if box[0] < core[0] - 0.001 or box[1] < core[1] - 0.001 or box[2] > core[2] + 0.001 or box[3] > core[3] + 0.001:
            faults.append(f"{name}: outside the core")
        side = pin_side(masters[component["master"]], component["orient"])
        mid = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if component["master"] == settings["row_store_master"]:
            west = mid[0] < centre[0]
            if west and abs(box[0] - core[0]) > grid:
                faults.append(f"{name}: {box[0] - core[0]:.2f} um off the west edge")
            if not west and abs(core[2] - box[2]) > grid:
                faults.append(f"{name}: {core[2] - box[2]:.2f} um off the east edge")
            if side is None or side[0] * (centre[0] - mid[0]) <= 0:
                faults.append(f"{name}: pins face away from the core ({component['orient']})")
        else:
            band = core[1] + float(settings["pin_band_share"]) * (core[3] - core[1])
            if abs(mid[0] - centre[0]) > grid + 0.01 * (core[2] - core[0]):
                faults.append(f"{name}: centre {mid[0]:.2f} um, core centre {centre[0]:.2f} um")
            if abs(box[1] - band) > float(settings["macro_halo"].split()[1]):
                faults.append(f"{name}: bottom at {box[1]:.2f} um, pin band ends at {band:.2f} um")
            if side is None or side[1] != 0:
                faults.append(f"{name}: pins not on a vertical edge ({component['orient']})")
    for stack in (True, False):
        column = sorted((box for name, box in boxes if name in dict(banks) and ((box[0] + box[2]) / 2 < centre[0]) == stack),
                        key=lambda box: -box[3])
        if len(column) != 2:
            faults.append(f"{'west' if stack else 'east'} stack holds {len(column)} banks, expected 2")
            continue
        if core[3] - column[0][3] > float(settings["macro_halo"].split()[1]):
            faults.append(f"{'west' if stack else 'east'} stack starts {core[3] - column[0][3]:.2f} um below the north edge")
        gap = column[0][1] - column[1][3]
        if gap < -0.001 or gap > float(settings["macro_stack_gap"]) + 0.05:
            faults.append(f"{'west' if stack else 'east'} stack: gap of {gap:.3f} um between its banks")
    faults += overlaps(boxes)
    report.result("macros", faults, f"{len(boxes)} placed, pins facing the core")


def check_top_macros(report, settings, layout, masters):
    die = layout["die"]
    columns = int(settings["partition_columns"])
    limit = float(settings["channel_limit"])
    parts = sorted(((name, c) for name, c in layout["components"].items() if c["master"] == settings["partition_master"]),
                   key=lambda item: natural_key(item[0]))
    faults = []
    if len(parts) != 2 * columns:
        faults.append(f"{len(parts)} partitions, expected {2 * columns}")
    boxes = []
    for index, (name, component) in enumerate(parts):
        row, column = divmod(index, columns)
        if component["status"] not in ("FIXED", "COVER"):
            faults.append(f"{name}: {component['status']}, not fixed")
            continue
        box = box_of(component, masters)
        boxes.append((name, box))
        expected = "R0" if row == 0 else "MX"
        if component["orient"] != expected:
            faults.append(f"{name}: {component['orient']}, expected {expected} in row {row}")
        side = pin_side(masters[component["master"]], component["orient"])
        if side != ((0, -1) if row == 0 else (0, 1)):
            faults.append(f"{name}: pins do not face the spine")
        component["grid"] = (row, column)
    placed = {c["grid"]: box_of(c, masters) for _, c in parts if "grid" in c}
    if len(placed) == 2 * columns:
        for row in (0, 1):
            for column in range(columns):
                box = placed[(row, column)]
                if column == 0 and box[0] - die[0] > limit:
                    faults.append(f"row {row}: west margin {box[0] - die[0]:.2f} um")
                if column == columns - 1 and die[2] - box[2] > limit:
                    faults.append(f"row {row}: east margin {die[2] - box[2]:.2f} um")
                if column > 0:
                    gap = box[0] - placed[(row, column - 1)][2]
                    if gap < 0 or gap > limit:
                        faults.append(f"row {row}: channel of {gap:.2f} um west of column {column}")
                if row == 0 and abs(placed[(1, column)][0] - box[0]) > 0.001:
                    faults.append(f"column {column}: rows not aligned")
        upper_low = min(placed[(0, c)][1] for c in range(columns))
        lower_high = max(placed[(1, c)][3] for c in range(columns))
        spine = upper_low - lower_high
        if abs(spine - float(settings["spine_height"])) > 0.1:
            faults.append(f"spine {spine:.2f} um high, set to {settings['spine_height']} um")
        if die[3] - max(placed[(0, c)][3] for c in range(columns)) > limit or min(placed[(1, c)][1] for c in range(columns)) - die[1] > limit:
            faults.append("north or south margin over the channel limit")
    faults += overlaps(boxes)
    report.result("macros", faults, f"{len(boxes)} partitions in two rows about the spine")


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def overlaps(boxes):
    faults = []
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            if box[0] < other_box[2] - 0.001 and other_box[0] < box[2] - 0.001 and box[1] < other_box[3] - 0.001 and other_box[1] < box[3] - 0.001:
                faults.append(f"{name} overlaps {other}")
    return faults


def check_pins(report, settings, layout):
    die = layout["die"]
    groups = tcl_dict(settings["pin_groups"])
    layers = tcl_dict(settings["pin_layers"])
    edge_of_group = {}
    order = {}
    for edge, names in groups.items():
        for position, group in enumerate(tcl_list(names)):
            edge_of_group[group] = edge
            order[group] = position
    faults = []
    along = defaultdict(list)
    count = 0
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        count += 1
        group = re.sub(r"\[\d+\]$", "", name)
        if group not in edge_of_group:
            faults.append(f"{name}: no edge set for it")
            continue
        edge = edge_of_group[group]
        if not pin["shapes"]:
            faults.append(f"{name}: not placed")
            continue
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        touches = {"left": abs(x0 - die[0]) < 0.001, "right": abs(x1 - die[2]) < 0.001,
                   "bottom": abs(y0 - die[1]) < 0.001, "top": abs(y1 - die[3]) < 0.001}
        if not touches[edge]:
            faults.append(f"{name}: not on the {edge} edge")
            continue
        if layer != layers.get(edge):
            faults.append(f"{name}: on {layer}, expected {layers.get(edge)}")
        position = (x0 + x1) / 2 if edge in ("bottom", "top") else (y0 + y1) / 2
        along[edge].append((position, order[group], group))
    for edge, placed in along.items():
        placed.sort()
        for (_, first_order, first), (_, second_order, second) in zip(placed, placed[1:]):
            if second_order < first_order:
                faults.append(f"{edge} edge: {second} comes after {first}, against the set order")
                break
    report.result("pins", faults, f"{count} signal pins on their edges, in order")


def check_placement(report, settings, layout, masters):
    unplaced = [name for name, c in layout["components"].items() if c["status"] == "UNPLACED"]
    report.result("placement", [f"{name}: unplaced" for name in unplaced],
                  f"{len(layout['components'])} instances placed")

    reach = float(settings["tap_reach"])
    taps = defaultdict(list)
    cells = defaultdict(list)
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None or not master["class"].startswith("CORE") or component["x"] is None:
            continue
        centre = component["x"] + master["size"][0] / 2
        if "WELLTAP" in master["class"]:
            taps[round(component["y"], 3)].append(centre)
        else:
            cells[round(component["y"], 3)].append((centre, name))
    faults = []
    for y, row_cells in cells.items():
        row_taps = sorted(taps.get(y, []))
        for centre, name in row_cells:
            if not row_taps or min(abs(centre - tap) for tap in row_taps) > reach:
                faults.append(f"{name} at y {y}: no tap within {reach} um")
    report.result("taps", faults, f"{sum(len(v) for v in taps.values())} taps, every cell within {reach} um")


def check_scan(report, settings, layout, masters):
    components = layout["components"]
    pin_nets = defaultdict(list)
    net_of = {}
    for net, terminals in layout["nets"].items():
        for instance, pin in terminals:
            net_of[(instance, pin)] = net
            pin_nets[net].append((instance, pin))
    scan_in = settings["scan_in_port"]
    scan_out = settings["scan_out_port"]
    flops = {name for name, c in components.items() if "SI" in masters.get(c["master"], {"pins": {}})["pins"]}
    plain = [name for name, c in components.items() if re.match(r"(DFF|DHL|DLL)", c["master"])]
    faults = [f"{name}: {components[name]['master']} is no scan flop" for name in plain]

    def follow(net, seen):
        """Scan inputs reached from a net, through buffers and inverters."""
        found, queue = [], [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in pin_nets[current]:
                if instance == "PIN":
                    if pin.startswith(scan_out + "["):
                        found.append(("PIN", pin))
                    continue
                master = components[instance]["master"]
                if pin == "SI" or (masters[master]["class"] == "BLOCK" and pin.startswith(scan_in + "[")):
                    found.append((instance, pin))
                elif re.match(r"(BUF|INV|HB)", master) and pin == "A":
                    output = net_of.get((instance, "Y"))
                    if output:
                        queue.append(output)
        return found

    expected = tcl_list(settings["scan_chains"])
    expected_count = sum(int(count) for count in expected[1::2])
    seen_flops = set()
    lengths = []
    no_end = tcl_list(settings["scan_no_chain_end"])
    for index in range(expected_count):
        port = f"{scan_in}[{index}]"
        net = layout["pins"].get(port, {}).get("net")
        if net is None:
            faults.append(f"chain {index}: no port {port}")
            continue
        length, last, visited = 0, None, set()
        while True:
            reached = follow(net, visited)
            if len(reached) != 1:
                faults.append(f"chain {index}: {len(reached)} scan inputs after {last or port}")
                break
            instance, pin = reached[0]
            if instance == "PIN":
                if pin != f"{scan_out}[{index}]":
                    faults.append(f"chain {index}: ends at {pin}")
                elif last and any(tcl_match(pattern, last.replace("\\", "")) for pattern in no_end):
                    faults.append(f"chain {index}: ends on {last}, a synchronizer's first stage")
                break
            if instance in flops:
                if instance in seen_flops:
                    faults.append(f"chain {index}: {instance} twice")
                    break
                seen_flops.add(instance)
                length += 1
                net = net_of.get((instance, "QN"))
            else:
                inner = pin[len(scan_in):]
                net = net_of.get((instance, scan_out + inner))
            last = instance
            if net is None:
                faults.append(f"chain {index}: {instance} drives nothing")
                break
        lengths.append(length)
    missing = flops - seen_flops
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    if f"{scan_in}[{expected_count}]" in layout["pins"]:
        faults.append(f"more scan ports than the {expected_count} chains set")
    report.result("scan chains", faults, f"{expected_count} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")


def check_spares(report, settings, layout, masters):
    share = float(settings.get("spare_share", "0"))
    prefix = settings.get("spare_prefix", "spare") + "_"
    components = layout["components"]
    spares = {name: c for name, c in components.items() if name.startswith(prefix)}
    if share == 0 and not spares:
        report.result("spare cells", [], "none set")
        return
    net_of = {}
    driver_of = {}
    for net, terminals in layout["nets"].items():
        for instance, pin in terminals:
            net_of[(instance, pin)] = net
            if instance != "PIN" and masters[components[instance]["master"]]["pins"].get(pin) == "OUTPUT":
                driver_of[net] = instance

    def port_behind(net):
        """The input port that drives a net in true polarity, back through buffers and inverters."""
        inverted = False
        for _ in range(32):
            if net is None:
                return None
            ports = [pin for instance, pin in layout["nets"].get(net, []) if instance == "PIN"]
            if ports:
                return None if inverted else ports[0]
            driver = driver_of.get(net)
            if driver is None or not re.match(r"(BUF|INV)", components[driver]["master"]):
                return None
            inverted ^= components[driver]["master"].startswith("INV")
            net = net_of.get((driver, "A"))
        return None

    spare_masters = tcl_list(settings["spare_masters"])
    tie = settings["spare_tie"]
    clock = tcl_list(settings["clock_ports"])[0]
    halo_x, halo_y = (float(value) for value in tcl_list(settings["macro_halo"]))
    halos = []
    for name, component in components.items():
        if masters[component["master"]]["class"] == "BLOCK" and component["x"] is not None:
            lx, ly, ux, uy = box_of(component, masters)
            halos.append((name, (lx - halo_x, ly - halo_y, ux + halo_x, uy + halo_y)))

    faults = []
    clusters = defaultdict(list)
    for name, component in spares.items():
        match = re.match(re.escape(prefix) + r"(\d+)_", name)
        if not match:
            faults.append(f"{name}: no cluster number")
            continue
        clusters[int(match.group(1))].append(name)
    if not clusters:
        faults.append(f"spare share {share} set, but no cell named {prefix}*")
    area = 0.0
    listing = []
    for number, names in sorted(clusters.items()):
        held = sorted(components[name]["master"] for name in names)
        if held != sorted(spare_masters + [tie]):
            faults.append(f"cluster {number}: {', '.join(held)}")
        ties = [name for name in names if components[name]["master"] == tie]
        tie_net = net_of.get((ties[0], next(iter(masters[tie]["pins"])))) if ties else None
        xs, ys = [], []
        for name in names:
            component = components[name]
            master = masters[component["master"]]
            width, height = master["size"]
            if component["master"] != tie:
                area += width * height
            if component["x"] is None:
                continue
            box = box_of(component, masters)
            xs.append((box[0] + box[2]) / 2)
            ys.append((box[1] + box[3]) / 2)
            for macro, halo in halos:
                if box[0] < halo[2] and halo[0] < box[2] and box[1] < halo[3] and halo[1] < box[3]:
                    faults.append(f"{name}: inside the halo of {macro}")
            if component["master"] == tie:
                continue
            if "SI" in master["pins"]:
                if port_behind(net_of.get((name, "CLK"))) != clock:
                    faults.append(f"{name}: CLK is not on clock {clock}")
                if port_behind(net_of.get((name, "SE"))) != settings["scan_enable"]:
                    faults.append(f"{name}: SE is not on {settings['scan_enable']}")
                if tie_net is None or net_of.get((name, "D")) != tie_net:
                    faults.append(f"{name}: D is not tied")
                continue
            for pin, direction in master["pins"].items():
                if direction == "OUTPUT" and (name, pin) in net_of:
                    faults.append(f"{name}: output {pin} is connected")
                elif direction == "INPUT" and (tie_net is None or net_of.get((name, pin)) != tie_net):
                    faults.append(f"{name}: input {pin} is not tied")
        if xs:
            listing.append(f"{prefix}{number} at {sum(xs) / len(xs):.1f}, {sum(ys) / len(ys):.1f} um: {len(names)} cells")
    core = core_of(layout)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = sum(len(names) for names in clusters.values()) - len(clusters)
    report.result("spare cells", faults,
                  f"{cells} in {len(clusters)} clusters with a tie each, {area:.1f} um2 or {100 * area / core_area:.2f}% "
                  "of the core, apart from the utilization")
    for line in listing:
        print(f"     {line}")


def check_routing(report, settings, design, layout):
    limits = tomllib.load(open(f"signoff/{design}.limits.toml", "rb")).get("routing", {})
    faults = []
    top_layer = settings["top_routing_layer"]
    for key in ("signal_layers", "clock_layers"):
        low, _, high = settings[key].partition("-")
        if high != top_layer:
            faults.append(f"{key} ends at {high}, the top routing layer is {top_layer}")
        if int(low[1:]) < 1 or int(low[1:]) > int(high[1:]):
            faults.append(f"{key} {settings[key]} is no layer range")
    if limits.get("top_layer") != top_layer:
        faults.append(f"top routing layer {top_layer}, the limits say {limits.get('top_layer')}")
    if limits.get("top_supply_layer") != settings["supply_pin_layer"]:
        faults.append(f"supply pins on {settings['supply_pin_layer']}, the limits say {limits.get('top_supply_layer')}")
    for name, pin in layout["pins"].items():
        for layer, *_ in pin["shapes"]:
            if pin["use"] in ("POWER", "GROUND") and layer != settings["supply_pin_layer"]:
                faults.append(f"{name}: supply pin on {layer}")
            elif pin["use"] not in ("POWER", "GROUND") and int(layer[1:]) > int(top_layer[1:]):
                faults.append(f"{name}: signal pin on {layer}, above {top_layer}")
    supply = [name for name, pin in layout["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    if sorted(supply) != ["VDD", "VSS"]:
        faults.append(f"supply pins {supply}, expected VDD and VSS")
    report.result("routing layers", faults, f"signals {settings['signal_layers']}, supply pins on {settings['supply_pin_layer']}")


def check_layout_report(report, path):
    sections = ["placement", "macros", "supply_pins", "power_grid VDD", "power_grid VSS"]
    results = {}
    current = None
    for line in open(path):
        if line.startswith("== "):
            current = line[3:].strip()
            results.setdefault(current, [])
        elif line.startswith("result:") and current:
            results[current].append(line.split(":", 1)[1].strip())
    faults = []
    for section in sections:
        if section not in results:
            faults.append(f"section {section} missing")
        elif results[section] != ["pass"]:
            faults.append(f"section {section}: {results[section] or 'no result'}")
    report.result("layout checks", faults, ", ".join(sections))


def main():
    if len(sys.argv) != 2 or sys.argv[1] not in LEVELS:
        sys.exit(USAGE)
    level = sys.argv[1]
    design = LEVELS[level]
    build = os.path.join(os.environ.get("BUILD_DIR", "build"), design)
    report = Report()

    try:
        settings = read_settings(level)
        global ROW_HEIGHT
        ROW_HEIGHT = float(settings["row_height"])
        lefs = tcl_list(settings["cell_lefs"]) + tcl_list(settings["macro_lefs"])
        lefs += [os.path.join(os.environ.get("BUILD_DIR", "build"), block, f"{block}.lef")
                 for block in tcl_list(settings["hard_blocks"])]
        masters = read_lef(lefs)
        placed = read_def(os.path.join(build, "place.def"))
    except (OSError, KeyError, AttributeError, subprocess.CalledProcessError) as error:
        print(f"FAIL inputs: {error}")
        sys.exit(1)

    checks = []
    if level == "partition":
        checks.append(lambda: check_utilization(report, settings, read_def(os.path.join(build, "floorplan.def")), masters))
        checks.append(lambda: check_partition_macros(report, settings, placed, masters))
    else:
        checks.append(lambda: check_top_macros(report, settings, placed, masters))
    checks += [
        lambda: check_pins(report, settings, placed),
        lambda: check_placement(report, settings, placed, masters),
        lambda: check_scan(report, settings, placed, masters),
        lambda: check_spares(report, settings, placed, masters),
        lambda: check_routing(report, settings, design, placed),
        lambda: check_layout_report(report, os.path.join(build, "place.checks.rpt")),
    ]
    for check in checks:
        try:
            check()
        except (OSError, KeyError, ValueError, TypeError, AttributeError, IndexError) as error:
            report.result(getattr(check, "__name__", "check"), [f"could not run: {error!r}"])

    print(f"{design}: {'FAIL' if report.failures else 'pass'} ({report.failures} check(s) failed)")
    sys.exit(1 if report.failures else 0)


ROW_HEIGHT = 0.27

if __name__ == "__main__":
    main()
