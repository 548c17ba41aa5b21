#!/usr/bin/env python3
"""Wiring of a metal-only change: cut the pins that leave a net, route branches to the pins that join one."""

import argparse
import json
import re
import sys

HELD_LAYERS = {"M1", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"}
SPARE = re.compile(r"^spare_\d+_")
BRANCH_LAYERS = ("M2", "M3", "M4")
WINDOW_UM = 6.0


# TECHNOLOGY
class Technology:
    def __init__(self, lef_paths):
        self.widths = {}
        self.vias = {}
        self.macros = {}
        for path in lef_paths:
            self.read(open(path).read())

    def read(self, text):
        scale = 1000
        for match in re.finditer(r"^LAYER (\w+)\s*\n(.*?)^END \1", text, re.S | re.M):
            width = re.search(r"^\s*WIDTH ([\d.]+) ;", match.group(2), re.M)
            if width and "TYPE ROUTING" in match.group(2):
                self.widths[match.group(1)] = round(float(width.group(1)) * scale)
        for match in re.finditer(r"^VIA (\w+)[^\n]*\n(.*?)^END \1", text, re.S | re.M):
            self.vias[match.group(1)] = lef_rects(match.group(2), scale)
        for match in re.finditer(r"^MACRO (\w+)\s*\n(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\w+)\s*\n(.*?)^\s*END \1", body, re.S | re.M):
                pins[pin.group(1)] = lef_rects(pin.group(2), scale)
            self.macros[match.group(1)] = (round(float(size.group(1)) * scale), round(float(size.group(2)) * scale), pins)

    def add_def_vias(self, text):
        for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", text, re.M):
            rects = [(layer, (int(a), int(b), int(c), int(d))) for layer, a, b, c, d in
                     re.findall(r"\+ RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(2))]
            if rects:
                self.vias[match.group(1)] = rects
            elif "VIARULE" in match.group(2):
                self.vias[match.group(1)] = via_rule_rects(match.group(2))


def lef_rects(body, scale):
    rects = []
    layer = None
    for line in body.split("\n"):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif words and words[0] == "RECT":
            values = [round(float(value) * scale) for value in words[1:5]]
            rects.append((layer, tuple(values)))
    return rects


def via_rule_rects(text):
    cut = [int(value) for value in re.search(r"CUTSIZE (\d+) (\d+)", text).groups()]
    layers = re.search(r"LAYERS (\w+) (\w+) (\w+)", text).groups()
    spacing = [int(value) for value in re.search(r"CUTSPACING (\d+) (\d+)", text).groups()]
    enclosure = [int(value) for value in re.search(r"ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text).groups()]
    rows, columns = [int(value) for value in re.search(r"ROWCOL (\d+) (\d+)", text).groups()]
    width = columns * cut[0] + (columns - 1) * spacing[0]
    height = rows * cut[1] + (rows - 1) * spacing[1]
    half_x, half_y = width // 2, height // 2
    return [(layers[0], (-half_x - enclosure[0], -half_y - enclosure[1], half_x + enclosure[0], half_y + enclosure[1])),
            (layers[1], (-half_x, -half_y, half_x, half_y)),
            (layers[2], (-half_x - enclosure[2], -half_y - enclosure[3], half_x + enclosure[2], half_y + enclosure[3]))]


# DEF NETS
class Element:
    """One wire segment, patch or via of a net's regular wiring, with its DEF text."""

    def __init__(self, text, layer, kind, points=None, via=None, rect=None):
        self.text = text
        self.layer = layer
        self.kind = kind
        self.points = points
        self.via = via
        self.rect = rect

    def shapes(self, technology):
        if self.kind == "via":
            x, y = self.points[0]
            return [(layer, (x + a, y + b, x + c, y + d)) for layer, (a, b, c, d) in technology.vias[self.via]]
        if self.kind == "rect":
            x, y = self.points[0]
            a, b, c, d = self.rect
            return [(self.layer, (x + a, y + b, x + c, y + d))]
        half = technology.widths[self.layer] // 2
        (x1, y1), (x2, y2) = self.points
        return [(self.layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))]

    def layers(self, technology):
        return {layer for layer, _ in self.shapes(technology)}


def parse_route(text):
    """Elements of a net's ROUTED statement, one per NEW."""
    elements = []
    body = text.split("+ ROUTED", 1)[1] if "+ ROUTED" in text else ""
    body = body.rsplit(";", 1)[0]
    for part in re.split(r"\bNEW\b", body):
        part = " ".join(part.split())
        if not part:
            continue
        part = re.split(r" \+ (?!RECT)", part)[0]
        layer = part.split()[0]
        points = []
        previous = None
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", part.split(" RECT ")[0]):
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            previous = (x, y)
            points.append(previous)
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", part)
        via = re.search(r"\) (\w+)$", part)
        if rect:
            elements.append(Element(part, layer, "rect", points=points, rect=tuple(int(v) for v in rect.groups())))
        elif via and not via.group(1).isdigit():
            if len(points) != 1:
                raise ValueError(f"unread route element: {part}")
            elements.append(Element(part, layer, "via", points=points, via=via.group(1)))
        elif len(points) == 2:
            elements.append(Element(part, layer, "wire", points=points))
        else:
            raise ValueError(f"unread route element: {part}")
    return elements


def read_def(path):
    text = open(path).read()
    nets_start = text.index("\nNETS ")
    nets_end = text.index("\nEND NETS", nets_start)
    statements = {}
    order = []
    for match in re.finditer(r"^\s+- (\S+) (.*?;)\s*$", text[nets_start:nets_end], re.S | re.M):
        name = match.group(1)
        statements[name] = match.group(0)
        order.append(name)
    return text, nets_start, nets_end, statements, order


def components(text):
    placed = {}
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    for match in re.finditer(r"^\s+- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text[start:end], re.M):
        placed[unescape(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    return placed


def unescape(name):
    return name.replace("\\", "")


def pin_rects(technology, placed, cell, pin):
    master, x, y, orient = placed[cell]
    width, height, pins = technology.macros[master]
    rects = []
    for layer, (a, b, c, d) in pins[pin]:
        if orient == "N":
            box = (a, b, c, d)
        elif orient == "S":
            box = (width - c, height - d, width - a, height - b)
        elif orient == "FN":
            box = (width - c, b, width - a, d)
        elif orient == "FS":
            box = (a, height - d, c, height - b)
        else:
            raise ValueError(f"{cell}: orientation {orient} not handled")
        rects.append((layer, (x + box[0], y + box[1], x + box[2], y + box[3])))
    return rects


def touch(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def connected(technology, first, second):
    for layer, box in first.shapes(technology):
        for other_layer, other_box in second.shapes(technology):
            if layer == other_layer and not layer.startswith("V") and touch(box, other_box):
                return True
    return False


def neighbours(technology, elements):
    links = {index: set() for index in range(len(elements))}
    for index, element in enumerate(elements):
        for other in range(index + 1, len(elements)):
            if connected(technology, element, elements[other]):
                links[index].add(other)
                links[other].add(index)
    return links


# CUT
def pin_access(technology, elements, rects):
    """Indexes of the vias whose lowest shape lands on the pin."""
    found = []
    for index, element in enumerate(elements):
        if element.kind != "via":
            continue
        for layer, box in element.shapes(technology):
            if any(layer == pin_layer and touch(box, pin_box) for pin_layer, pin_box in rects):
                found.append(index)
                break
    return found


def cut_branch(technology, elements, access, terminals):
    """Elements that served only the leaving pin, from its access via back to the rest of the net.

    The trunk is the union of the shortest element paths that join the other
    pins. What the access via reaches without crossing the trunk is cut, but
    a patch that also touches the trunk stays with it.
    """
    links = neighbours(technology, elements)
    if not terminals:
        raise ValueError("the net keeps no other pin")
    order = sorted(terminals)
    parent = {order[0]: None}
    queue = [order[0]]
    for index in queue:
        for other in sorted(links[index]):
            if other not in parent and other not in access:
                parent[other] = index
                queue.append(other)
    trunk = set()
    for terminal in order:
        if terminal not in parent:
            raise ValueError("the net's other pins are not joined by its wiring")
        while terminal is not None and terminal not in trunk:
            trunk.add(terminal)
            terminal = parent[terminal]
    removed = set(access)
    pending = [other for index in access for other in links[index]]
    while pending:
        index = pending.pop()
        if index in removed or index in trunk:
            continue
        if elements[index].kind == "rect" and links[index] & trunk:
            continue
        removed.add(index)
        pending.extend(links[index])
    return removed


def plan(args):
    technology = Technology(args.lef)
    text, nets_start, nets_end, statements, order = read_def(args.def_file)
    technology.add_def_vias(text[text.index("\nVIAS "):text.index("\nEND VIAS")])
    placed = components(text)
    patch = json.load(open(args.patch))
    new_nets = {spare["output"] for spare in patch["spares"]}
    for name in new_nets:
        if "+ ROUTED" in statements.get(name, ""):
            raise ValueError(f"the new net {name} already has wiring")

    # CUTS
    # All pins that leave one net are cut off it together. Each keeps its
    # access via, which moves with it to the net it joins.
    leaving = {}
    for move in patch["moves"]:
        leaving.setdefault(move["from"], []).append(move)
    cuts = {}
    access_of = {}
    for old_net, moves in leaving.items():
        elements = parse_route(statements[old_net])
        access = []
        for move in moves:
            found = pin_access(technology, elements, pin_rects(technology, placed, move["cell"], move["pin"]))
            if len(found) != 1:
                raise ValueError(f"{move['cell']}/{move['pin']}: {len(found)} access vias on {old_net}, one expected")
            access += found
            via = elements[found[0]]
            access_of[(move["cell"], move["pin"])] = (via.text, [shape for shape in via.shapes(technology)
                                                                 if shape[0] == "M2"][0])
        terminals = set()
        for cell, pin in net_pins(statements[old_net]):
            if cell != "PIN":
                terminals.update(pin_access(technology, elements, pin_rects(technology, placed, cell, pin)))
        removed = cut_branch(technology, elements, access, terminals)
        # A spare's input lies in a packed cluster, where its old access via
        # leaves the router no way in: that via goes too, and the router
        # reaches the pin itself.
        kept = [index for index, move in zip(access, moves) if not SPARE.match(move["cell"])]
        for index in sorted(removed - set(kept)):
            held = elements[index].layers(technology) & HELD_LAYERS
            if held - {"M1"} or ("M1" in held and elements[index].kind != "via"):
                raise ValueError(f"cutting {old_net} would remove {', '.join(sorted(held))} ({elements[index].text})")
        cuts[old_net] = {"cut": [elements[index].text for index in sorted(removed - set(kept))],
                         "kept": [elements[index].text for index in kept]}

    # BRANCHES AND NEW NETS
    # A pin that joins a routed net gets a branch from its access via to the
    # net's nearest shape. A new net, driven by a spare, is routed from the
    # spare's output pin to the access vias of the pins that it gains.
    branches = []
    routes = {}
    for move in patch["moves"]:
        access_text, start = access_of[(move["cell"], move["pin"])]
        if SPARE.match(move["cell"]):
            access_text = None
            start = ("iterm", pin_rects(technology, placed, move["cell"], move["pin"])[0][1])
        if move["to"] in new_nets:
            routes.setdefault(move["to"], []).append({"old_net": move["from"], "cell": move["cell"], "pin": move["pin"],
                                                     "access": access_text, "start": start})
            continue
        joining = [branch for branch in branches if branch["net"] == move["to"]]
        end = {"old_net": move["from"], "cell": move["cell"], "pin": move["pin"], "access": access_text, "start": start}
        if joining:
            joining[0]["ends"].append(end)
            continue
        elements = parse_route(statements[move["to"]])
        target_indexes, target = nearest_shape(technology, elements, start[1])
        branches.append({"name": f"eco_branch_{len(branches)}", "net": move["to"], "ends": [end], "target": target,
                         "target_elements": [elements[index].text for index in target_indexes]})
    new_routes = []
    for spare in patch["spares"]:
        ends = routes.get(spare["output"], [])
        if not ends:
            raise ValueError(f"the new net {spare['output']} has no load")
        pins_reached = pin_rects(technology, placed, spare["cell"], spare["output_pin"])
        for end in ends:
            if end["access"] is None:
                pins_reached += pin_rects(technology, placed, end["cell"], end["pin"])
        new_routes.append({"name": spare["output"], "net": spare["output"], "driver": [spare["cell"], spare["output_pin"]],
                           "driver_rects": pins_reached, "ends": ends})
    for branch in branches:
        branch["driver_rects"] = [rect for end in branch["ends"] if end["access"] is None
                                  for rect in pin_rects(technology, placed, end["cell"], end["pin"])]
    boxes = [branch["target"][1] for branch in branches]
    boxes += [end["start"][1] for item in branches + new_routes for end in item["ends"]]
    boxes += [box for route in new_routes for _, box in route["driver_rects"]]
    window = branch_window(boxes)
    details = {"branches": branches, "routes": new_routes, "cuts": cuts, "window": window}
    json.dump(details, open(args.plan, "w"), indent=1)
    write_scratch(args.scratch, technology, statements, order, details)
    for old_net, cut in sorted(cuts.items()):
        print(f"wires: {old_net} loses {len(cut['kept'])} pins, cut with {len(cut['cut'])} elements")
    for branch in branches:
        for end in branch["ends"]:
            print(f"wires: {end['cell']}/{end['pin']} joins {branch['net']} from {end['start'][0]} {end['start'][1]}")
        print(f"wires: {branch['name']} reaches {branch['net']} at {branch['target'][0]} {branch['target'][1]}")
    for route in new_routes:
        print(f"wires: new net {route['net']} from {route['driver'][0]}/{route['driver'][1]} to {len(route['ends'])} pins")
    return 0


def net_pins(statement):
    header = statement.split("+", 1)[0]
    return [(unescape(cell), pin) for cell, pin in re.findall(r"\( (\S+) (\S+) \)", header)]


def nearest_shape(technology, elements, box):
    best = None
    for index, element in enumerate(elements):
        for layer, other in element.shapes(technology):
            if layer not in BRANCH_LAYERS:
                continue
            gap = max(0, other[0] - box[2], box[0] - other[2]) + max(0, other[1] - box[3], box[1] - other[3])
            if best is None or gap < best[0]:
                best = (gap, index, (layer, other))
    if best is None:
        raise ValueError("the joining net has no wiring on M2 to M4")
    gap, index, (layer, shape) = best
    if elements[index].kind != "via":
        return [index], (layer, shape)

    # A via's pad alone may leave the router no access point, so the pad is
    # joined with the longest wire of its layer that runs through it.
    longest = None
    for other_index, element in enumerate(elements):
        if element.kind != "wire" or element.layer != layer:
            continue
        for _, other in element.shapes(technology):
            if not touch(other, shape):
                continue
            union = (min(shape[0], other[0]), min(shape[1], other[1]), max(shape[2], other[2]), max(shape[3], other[3]))
            straight = (other[1], other[3]) == (shape[1], shape[3]) or (other[0], other[2]) == (shape[0], shape[2])
            if straight and (longest is None or area(union) > area(longest[1])):
                longest = (other_index, union)
    if longest is None:
        return [index], (layer, shape)
    return [index, longest[0]], (layer, longest[1])


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def branch_window(boxes):
    margin = round(WINDOW_UM * 1000)
    return (min(box[0] for box in boxes) - margin, min(box[1] for box in boxes) - margin,
            max(box[2] for box in boxes) + margin, max(box[3] for box in boxes) + margin)


# SCRATCH
# Every other net's shapes in the window become special wiring, which the
# router leaves alone. The branch nets run between two pins drawn over the
# shapes that they join: the access via's M2 and the joining net's nearest
# shape, which are left out of the held shapes. A new net runs from its
# spare's output pin to pins drawn over the access vias that it gains.
def write_scratch(path, technology, statements, order, details):
    skipped = set()
    for old_net, cut in details["cuts"].items():
        skipped |= {(old_net, text) for text in cut["cut"] + cut["kept"]}
    skipped |= {(branch["net"], text) for branch in details["branches"] for text in branch["target_elements"]}
    window = details["window"]
    with open(path, "w") as out:
        out.write("# Generated by flow/eco/wires.py; not edited by hand.\n")
        out.write("set eco_window {%d %d %d %d}\n" % tuple(window))
        out.write("set eco_branches {\n")
        for branch in details["branches"]:
            ends = " ".join(scratch_end(end) for end in branch["ends"])
            out.write("  {%s %s {%s} %s {%d %d %d %d}}\n" % (
                branch["name"], branch["net"], ends, branch["target"][0], *branch["target"][1]))
        out.write("}\n")
        out.write("set eco_routes {\n")
        for route in details["routes"]:
            ends = " ".join(scratch_end(end) for end in route["ends"])
            out.write("  {%s %s %s {%s}}\n" % (route["net"], route["driver"][0], route["driver"][1], ends))
        out.write("}\n")
        out.write("set eco_held {\n")
        for name in order:
            shapes = []
            for element in parse_route(statements[name]):
                if (name, element.text) in skipped:
                    continue
                for layer, box in element.shapes(technology):
                    if touch(box, window):
                        shapes.append("{%s %d %d %d %d}" % (layer, *box))
            if shapes:
                out.write("  {%s {%s}}\n" % (tcl_name(name), " ".join(shapes)))
        out.write("}\n")


def scratch_end(end):
    if end["access"] is None:
        return "{iterm %s %s}" % (end["cell"], end["pin"])
    return "{%s %d %d %d %d}" % (end["start"][0], *end["start"][1])


def tcl_name(name):
    return "{" + unescape(name) + "}"


# SPLICE
def splice(args):
    technology = Technology(args.lef)
    text, nets_start, nets_end, statements, order = read_def(args.def_file)
    technology.add_def_vias(text[text.index("\nVIAS "):text.index("\nEND VIAS")])
    _, _, _, routed, _ = read_def(args.routed)
    details = json.load(open(args.plan))
    window = details["window"]
    check_violations(args.violations, details)
    changed = {}
    for old_net, cut in details["cuts"].items():
        changed[old_net] = remove_elements(statements[old_net], cut["cut"] + cut["kept"])
        print(f"wires: {old_net} loses {len(cut['cut']) + len(cut['kept'])} elements: "
              f"{summary([element for text in cut['cut'] for element in parse_route('+ ROUTED ' + text + ' ;')])}"
              f" and {len(cut['kept'])} access vias that move with their pins")
    for branch in details["branches"]:
        added = routed_elements(technology, routed, branch["name"], window, branch["driver_rects"])
        new = changed.get(branch["net"], statements[branch["net"]])
        changed[branch["net"]] = add_elements(new, [end["access"] for end in branch["ends"] if end["access"]]
                                              + [element.text for element in added])
        print(f"wires: {branch['name']} adds {len(added)} elements to {branch['net']}: {summary(added)}")
    for route in details["routes"]:
        added = routed_elements(technology, routed, route["name"], window, route["driver_rects"])
        new = changed.get(route["net"], statements[route["net"]])
        changed[route["net"]] = add_elements(new, [end["access"] for end in route["ends"] if end["access"]]
                                             + [element.text for element in added])
        print(f"wires: new net {route['net']} gets {len(added)} elements: {summary(added)}")
    body = text[nets_start:nets_end]
    for name, statement in changed.items():
        body = body.replace(statements[name], statement, 1)
    with open(args.out, "w") as out:
        out.write(text[:nets_start] + body + text[nets_end:])
    with open(args.nets, "w") as out:
        out.write("# Generated by flow/eco/wires.py; not edited by hand.\n")
        out.write("set eco_changed_nets {%s}\n" % " ".join(tcl_name(name) for name in sorted(changed)))
        out.write("set eco_wires {\n")
        for name in sorted(changed):
            out.write("  {%s {\n" % tcl_name(name))
            for element in parse_route(changed[name]):
                out.write("    {%s}\n" % tcl_element(element))
            out.write("  }}\n")
        out.write("}\n")
    return 0


def routed_elements(technology, routed, name, window, driver_rects):
    """The router's wiring of a scratch net, which must stay on M2 to M4 inside the window.

    The one exception is a new net's first via onto its driver's M1 pin,
    whose lower shape lies inside that pin.
    """
    if name not in routed or "+ ROUTED" not in routed[name]:
        raise ValueError(f"{name}: the router left it unrouted")
    added = parse_route(routed[name])
    for element in added:
        for layer, box in element.shapes(technology):
            on_driver = element.kind == "via" and layer in ("M1", "V1") and any(
                pin_layer == "M1" and pin[0] <= box[0] and box[2] <= pin[2] and pin[1] <= box[1] and box[3] <= pin[3]
                for pin_layer, pin in driver_rects)
            if layer == "M1" and element.kind == "via" and not on_driver and driver_rects:
                raise ValueError(f"{name}: a via's M1 shape leaves the driver's pin ({element.text})")
            if layer in HELD_LAYERS and not on_driver:
                raise ValueError(f"{name}: the router drew on {layer} ({element.text})")
            if not (window[0] <= box[0] and box[2] <= window[2] and window[1] <= box[1] and box[3] <= window[3]):
                raise ValueError(f"{name}: the route leaves the window ({element.text})")
    return added


def tcl_element(element):
    if element.kind == "via":
        return "via %s %d %d %s" % (element.layer, *element.points[0], element.via)
    if element.kind == "rect":
        return "rect %s %d %d %d %d %d %d" % (element.layer, *element.points[0], *element.rect)
    return "wire %s %d %d %d %d" % (element.layer, *element.points[0], *element.points[1])


# ROUTER'S VIOLATIONS
# Held shapes may break rules at the window's edge, where they are cut off.
# Each branch's end pin lies on the joining net's own shape, which the router
# reads as a short, and whose ends it reads as line ends against the shapes
# around: those lie at the joining shape. Any other violation of a branch or
# a new net stops the stage. Sign-off's routing check judges the result.
JUNCTION_NM = 60


def check_violations(path, details):
    text = open(path).read()
    names = {branch["name"]: branch for branch in details["branches"]}
    routes = {route["name"] for route in details["routes"]}
    accepted = 0
    for match in re.finditer(r"violation type: (.+)\n\s*srcs: (.*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\w+)", text):
        kind, sources, layer = match.group(1).strip(), match.group(2).split(), match.group(7)
        nets = {source.split(":", 1)[1] for source in sources if source.startswith("net:")}
        box = [round(float(value) * 1000) for value in match.group(3, 4, 5, 6)]
        if nets & routes:
            raise ValueError(f"{sorted(nets & routes)[0]}: the router left {kind} on {layer} at {box} ({' '.join(sources)})")
        involved = nets & set(names)
        if not involved:
            continue
        branch = names[sorted(involved)[0]]
        target_layer, target = branch["target"]
        near = (target[0] - JUNCTION_NM, target[1] - JUNCTION_NM, target[2] + JUNCTION_NM, target[3] + JUNCTION_NM)
        inside = near[0] <= box[0] and box[2] <= near[2] and near[1] <= box[1] and box[3] <= near[3]
        if layer == target_layer and inside and (kind != "Short" or nets == {branch["name"], branch["net"]}):
            accepted += 1
            continue
        raise ValueError(f"{branch['name']}: the router left {kind} on {layer} at {box} ({' '.join(sources)})")
    print(f"wires: {accepted} violations of a branch at its joining shape, as planned")


def summary(elements):
    """Wire length by layer and vias by name, for the run record."""
    lengths = {}
    vias = {}
    for element in elements:
        if element.kind == "wire":
            (x1, y1), (x2, y2) = element.points
            lengths[element.layer] = lengths.get(element.layer, 0) + abs(x1 - x2) + abs(y1 - y2)
        elif element.kind == "via":
            vias[element.via] = vias.get(element.via, 0) + 1
        else:
            lengths.setdefault(element.layer, 0)
    parts = [f"{layer} {length / 1000:.3f} um" for layer, length in sorted(lengths.items())]
    parts += [f"{count} {name}" for name, count in sorted(vias.items())]
    return ", ".join(parts) if parts else "nothing"


def remove_elements(statement, texts):
    head, route = statement.split("+ ROUTED", 1)
    parts = [" ".join(part.split()) for part in re.split(r"\bNEW\b", route.rsplit(";", 1)[0])]
    kept = [part for part in parts if part not in texts]
    if len(parts) - len(kept) != len(texts):
        raise ValueError("an element to cut is not in the net's wiring")
    return head + "+ ROUTED " + "\n      NEW ".join(kept) + " ;"


def add_elements(statement, texts):
    if "+ ROUTED" not in statement:
        return statement.rstrip().rstrip(";").rstrip() + "\n      + ROUTED " + "\n      NEW ".join(texts) + " ;"
    head, route = statement.split("+ ROUTED", 1)
    parts = [" ".join(part.split()) for part in re.split(r"\bNEW\b", route.rsplit(";", 1)[0])]
    return head + "+ ROUTED " + "\n      NEW ".join(parts + texts) + " ;"


# COMPARE
# The final database writes each net's wiring in its own order, so nets are
# compared as sets of elements, and the rest of the two files as text.
def compare(args):
    first_text, first_start, first_end, first, _ = read_def(args.first)
    second_text, second_start, second_end, second, _ = read_def(args.second)
    if first_text[:first_start] != second_text[:second_start] or first_text[first_end:] != second_text[second_end:]:
        raise ValueError("the two DEFs differ outside their nets")
    if set(first) != set(second):
        raise ValueError(f"the two DEFs have different nets: {sorted(set(first) ^ set(second))[:5]}")
    differing = [name for name in first if first[name] != second[name] and net_key(first[name]) != net_key(second[name])]
    if differing:
        raise ValueError(f"{len(differing)} nets differ, such as {differing[0]}")
    print(f"wires: {args.second} holds the same {len(first)} nets as {args.first}")
    return 0


def net_key(statement):
    head = " ".join(statement.split("+ ROUTED", 1)[0].split())
    pins = sorted(re.findall(r"\( \S+ \S+ \)", head.split("+", 1)[0]))
    rest = head.split("+", 1)[1] if "+" in head else ""
    return pins, rest, sorted(element.text for element in parse_route(statement))


def main():
    parser = argparse.ArgumentParser(description="Cut and branch the wiring of a metal-only change.")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("plan", help="cut the leaving pins and write the router's scratch data")
    first.add_argument("--def", dest="def_file", required=True, help="the DEF with the pins already moved")
    first.add_argument("--lef", nargs="+", required=True)
    first.add_argument("--patch", required=True)
    first.add_argument("--plan", required=True)
    first.add_argument("--scratch", required=True)
    second = commands.add_parser("splice", help="splice the routed branches into the DEF")
    second.add_argument("--def", dest="def_file", required=True)
    second.add_argument("--lef", nargs="+", required=True)
    second.add_argument("--plan", required=True)
    second.add_argument("--routed", required=True, help="the router's scratch DEF")
    second.add_argument("--violations", required=True, help="the router's violation report")
    second.add_argument("--out", required=True, help="the spliced DEF")
    second.add_argument("--nets", required=True, help="the changed nets and their wiring, as Tcl lists")
    third = commands.add_parser("compare", help="check that two DEFs hold the same nets and the same rest")
    third.add_argument("first")
    third.add_argument("second")
    args = parser.parse_args()
    try:
        return {"plan": plan, "splice": splice, "compare": compare}[args.command](args)
    except (ValueError, KeyError, OSError) as error:
        print(f"wires: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
