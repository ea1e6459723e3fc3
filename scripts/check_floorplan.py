#!/usr/bin/env python3
"""Hold a placed level to its floorplan and scan targets."""

import argparse
import re
import sys
from pathlib import Path

# the specification's targets, held here rather than read from the settings under check
PARTITION_UTILIZATION = 0.58
REVISION_UTILIZATION = 0.66
CHANNEL_LIMIT = 10.0
REVISION_HEIGHT_SHARE = 0.92
SCAN_BALANCE = 1.05
SCAN_CHAINS = {"bank": {"clk": 4}, "top": {"clk": 4, "axi_clk": 1}}

# bands of about 1:2, height over width of the top's die, and about 4:1, width over height of a partition's die
OUTLINE_ASPECT = (1.8, 2.2)
PARTITION_ASPECT = (3.5, 4.5)

# highest layers a level may use
LEVELS = {
    "bank": {"signal": "M6", "supply": "M6"},
    "top": {"signal": "M7", "supply": "M9"},
}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
BUFFER_PREFIXES = ("BUF", "INV", "HB")


class CheckError(Exception):
    pass


# settings

def tcl_words(text):
    """Split Tcl text into commands of words, keeping braced groups whole."""
    commands = []
    words = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "#" and not words:
            while index < len(text) and text[index] != "\n":
                index += 1
            continue
        if char in "\n;":
            if words:
                commands.append(words)
                words = []
            index += 1
            continue
        if char.isspace():
            index += 1
            continue
        if char == "\\" and index + 1 < len(text) and text[index + 1] == "\n":
            index += 2
            continue
        if char == "{":
            depth = 0
            start = index
            while index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            words.append(text[start + 1:index])
            index += 1
            continue
        start = index
        while index < len(text) and not text[index].isspace() and text[index] != ";":
            index += 1
        words.append(text[start:index])
    if words:
        commands.append(words)
    return commands


def tcl_list(text):
    return [word for words in tcl_words(text.replace("\n", " ")) for word in words]


def read_settings(paths):
    """Settings of each file in turn, a later file's over an earlier one's."""
    settings = {}
    for path in paths:
        for words in tcl_words(Path(path).read_text()):
            if len(words) == 3 and words[0] == "set" and not words[2].startswith("$"):
                settings[words[1]] = words[2]
    return settings


def setting(settings, name, kind=str):
    if name not in settings:
        raise CheckError(f"settings have no {name}")
    return kind(settings[name])


# LEF

def read_lefs(paths):
    macros = {}
    name = None
    pin = None
    for path in paths:
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
                pin = None
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"direction": "", "use": "SIGNAL", "rects": []}
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                macros[name]["pins"][pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                macros[name]["pins"][pin]["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                macros[name]["pins"][pin]["rects"].append(tuple(float(word) for word in words[1:5]))
    return macros


# DEF

def def_statements(lines, start):
    """Statements of one DEF section, each from its dash to its semicolon."""
    statement = []
    index = start
    while index < len(lines):
        line = lines[index].strip()
        if line.startswith("END "):
            break
        if line:
            statement.append(line)
            if line.endswith(";"):
                yield " ".join(statement)
                statement = []
        index += 1


def read_def(path):
    lines = Path(path).read_text(errors="replace").splitlines()
    design = {"units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {},
              "nets": {}, "net_layers": set(), "special_layers": set(), "regions": {}}
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["units"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in re.findall(r"-?\d+", line)]
            xs = numbers[0::2]
            ys = numbers[1::2]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif words[0] == "ROW":
            match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line.strip())
            if match:
                design["rows"].append(tuple(int(match.group(number)) for number in range(2, 8)) + (match.group(1),))
        elif words[0] == "REGIONS":
            for statement in def_statements(lines, index + 1):
                name = re.match(r"- (\S+)", statement).group(1)
                corners = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", statement)]
                design["regions"][name] = [corners[start] + corners[start + 1] for start in range(0, len(corners) - 1, 2)]
        elif words[0] == "COMPONENTS":
            for statement in def_statements(lines, index + 1):
                match = re.match(r"- (\S+) (\S+)", statement)
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", statement)
                design["components"][match.group(1)] = {
                    "master": match.group(2),
                    "location": (int(place.group(2)), int(place.group(3))) if place else None,
                    "orient": place.group(4) if place else None,
                    "halo": tuple(int(halo.group(number)) for number in range(1, 5)) if halo else None,
                }
        elif words[0] == "PINS":
            for statement in def_statements(lines, index + 1):
                name = re.match(r"- (\S+)", statement).group(1)
                layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                special = "+ SPECIAL" in statement or re.search(r"\+ USE (POWER|GROUND)", statement)
                pin = {"layer": None, "box": None, "special": bool(special)}
                if layer and place:
                    x, y = int(place.group(2)), int(place.group(3))
                    rect = [int(layer.group(number)) for number in range(2, 6)]
                    xs, ys = orient_rect(rect, place.group(4))
                    pin["layer"] = layer.group(1)
                    pin["box"] = (x + xs[0], y + ys[0], x + xs[1], y + ys[1])
                elif layer:
                    pin["layer"] = layer.group(1)
                design["pins"][name] = pin
        elif words[0] == "NETS":
            for statement in def_statements(lines, index + 1):
                name = re.match(r"- (\S+)", statement).group(1)
                design["nets"][name] = re.findall(r"\( (\S+) (\S+)(?: \+ \w+)? \)", statement.split("+ ROUTED")[0])
                for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", statement):
                    design["net_layers"].add(layer)
        elif words[0] == "SPECIALNETS":
            for statement in def_statements(lines, index + 1):
                for layer in re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD) (\S+)", statement):
                    design["special_layers"].add(layer)
    if design["die"] is None:
        raise CheckError(f"{path} has no DIEAREA")
    return design


def orient_rect(rect, orient):
    x1, y1, x2, y2 = rect
    if orient in ("N", "FS"):
        xs = (x1, x2) if orient == "N" else (x1, x2)
        ys = (y1, y2) if orient == "N" else (-y2, -y1)
    elif orient in ("S", "FN"):
        xs = (-x2, -x1)
        ys = (-y2, -y1) if orient == "S" else (y1, y2)
    else:
        xs = (min(-y2, -y1), max(-y2, -y1))
        ys = (x1, x2)
    return xs, ys


def component_box(component, macros, units):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + round(width * units), y + round(height * units))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def layer_rank(layer):
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else len(LAYER_ORDER)


def pattern_regex(pattern):
    return re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")


# rules

class Report:
    def __init__(self):
        self.failures = 0

    def result(self, rule, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {rule}: {detail}")
        if not passed:
            self.failures += 1


def blocks(design, macros):
    return {name: component for name, component in design["components"].items()
            if macros.get(component["master"], {}).get("class", "").startswith("BLOCK")}


def second_revision(settings, level):
    return settings.get("keep_first_width" if level == "bank" else "second_revision") == "1"


def check_settings(report, settings, level):
    """Every setting that carries a target, against the target."""

    def held(name, passed, target, optional=False):
        if optional and name not in settings:
            return
        value = setting(settings, name, float)
        report.result("settings", passed(value), f"{name} {settings[name]}, {target}")

    def within(low, high):
        return lambda value: low - 1e-9 <= value <= high + 1e-9

    if level == "bank":
        if second_revision(settings, level):
            held("target_utilization", within(0, REVISION_UTILIZATION),
                 f"at most {100 * REVISION_UTILIZATION:.0f}% in the second revision")
        else:
            held("target_utilization", within(PARTITION_UTILIZATION, PARTITION_UTILIZATION),
                 f"the partition's starting utilization of {100 * PARTITION_UTILIZATION:.0f}%")
        held("utilization_limit", within(0, REVISION_UTILIZATION), f"at most {100 * REVISION_UTILIZATION:.0f}%", optional=True)
        held("aspect_ratio", within(*PARTITION_ASPECT), f"width over height {PARTITION_ASPECT[0]} to {PARTITION_ASPECT[1]}")
        held("scan_chains", lambda value: value == SCAN_CHAINS[level]["clk"], f"{SCAN_CHAINS[level]['clk']} chains", optional=True)
        held("scan_imbalance", within(0, SCAN_BALANCE - 1), f"at most {100 * (SCAN_BALANCE - 1):.0f}%", optional=True)
    else:
        held("channel_width", within(0, CHANNEL_LIMIT), f"at most {CHANNEL_LIMIT:.0f} um between partitions")
        held("channel_limit", within(0, CHANNEL_LIMIT), f"at most {CHANNEL_LIMIT:.0f} um between partitions")
        for name in ("die_aspect", "die_aspect_min", "die_aspect_max"):
            held(name, within(*OUTLINE_ASPECT), f"height over width {OUTLINE_ASPECT[0]} to {OUTLINE_ASPECT[1]}",
                 optional=name != "die_aspect")
        held("revision_height_share", within(REVISION_HEIGHT_SHARE, REVISION_HEIGHT_SHARE),
             f"the second revision's {100 * REVISION_HEIGHT_SHARE:.0f}% of the height")


def check_utilization(report, design, macros, settings):
    margin = setting(settings, "core_margin", float)
    units = design["units"]
    x1, y1, x2, y2 = design["die"]
    core_area = ((x2 - x1) / units - 2 * margin) * ((y2 - y1) / units - 2 * margin)
    cells = 0.0
    block_area = 0.0
    for name, component in design["components"].items():
        if component["master"] not in macros:
            raise CheckError(f"no LEF for {component['master']} of {name}")
        width, height = macros[component["master"]]["size"]
        if macros[component["master"]]["class"].startswith("BLOCK"):
            block_area += width * height
        else:
            cells += width * height
    utilization = cells / (core_area - block_area)
    if second_revision(settings, "bank"):
        report.result("utilization limit", utilization <= REVISION_UTILIZATION,
                      f"{100 * utilization:.2f}% of the core outside the macros at the floorplan, "
                      f"at most {100 * REVISION_UTILIZATION:.0f}%")
    else:
        report.result("utilization", abs(utilization - PARTITION_UTILIZATION) <= 0.01,
                      f"{100 * utilization:.2f}% of the core outside the macros at the floorplan, "
                      f"target {100 * PARTITION_UTILIZATION:.0f}% within a point")


def check_aspect(report, design):
    x1, y1, x2, y2 = design["die"]
    width = (x2 - x1) / design["units"]
    height = (y2 - y1) / design["units"]
    low, high = PARTITION_ASPECT
    report.result("partition aspect", low <= width / height <= high,
                  f"die {width:.3f} x {height:.3f} um, {width / height:.2f}:1, allowed {low}:1 to {high}:1")


def check_keepouts(report, design, macros, settings):
    units = design["units"]
    halo_x = round(setting(settings, "sram_halo_x", float) * units)
    halo_y = round(setting(settings, "sram_halo_y", float) * units)
    found = blocks(design, macros)
    if not found:
        report.result("keep-outs", False, "no macro in the design")
        return
    for name, component in sorted(found.items()):
        box = component_box(component, macros, units)
        halo = component["halo"]
        present = halo is not None and halo[0] >= halo_x and halo[2] >= halo_x and halo[1] >= halo_y and halo[3] >= halo_y
        report.result("keep-outs", present, f"{name} halo {halo} against {halo_x} {halo_y} {halo_x} {halo_y} (DEF units)")
        keepout = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        rows = []
        for row in design["rows"]:
            x, y, count_x, count_y, step_x, step_y, site = row
            row_box = (x, y, x + max(count_x * step_x, 1), y + max(count_y * step_y, 1))
            height = round(macros_site_height(macros, design) * units)
            row_box = (row_box[0], row_box[1], row_box[2], row_box[1] + height)
            if overlaps(row_box, keepout):
                rows.append(y)
        report.result("keep-outs", not rows, f"{name}: {len(rows)} rows inside the macro or its halo")
        intruders = []
        for other, cell in design["components"].items():
            if other == name or cell["location"] is None or cell["master"] not in macros:
                continue
            if overlaps(component_box(cell, macros, units), keepout):
                intruders.append(other)
        report.result("keep-outs", not intruders,
                      f"{name}: {len(intruders)} instances inside the macro or its halo" + (f", such as {intruders[0]}" if intruders else ""))


def macros_site_height(macros, design):
    heights = [macro["size"][1] for macro in macros.values() if macro["class"].startswith("CORE") and macro["size"][1] > 0]
    return min(heights) if heights else 0.0


def check_pins(report, design, settings):
    units = design["units"]
    x1, y1, x2, y2 = design["die"]
    sides = {}
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        box = pin["box"]
        if box is None:
            sides[name] = "unplaced"
        elif box[0] <= x1:
            sides[name] = "west"
        elif box[2] >= x2:
            sides[name] = "east"
        elif box[1] <= y1:
            sides[name] = "south"
        elif box[3] >= y2:
            sides[name] = "north"
        else:
            sides[name] = "inside"

    expected = {}
    bands = {}
    for side in ("west", "east", "south", "north"):
        key = f"{side}_pins"
        if key not in settings:
            continue
        for band in tcl_words(settings[key]):
            for entry in band:
                parts = tcl_list(entry)
                low, high = parts[0], parts[1]
                for pattern in tcl_list(" ".join(parts[2:])):
                    regex = pattern_regex(pattern)
                    for name in sides:
                        if regex.match(name) and name not in expected:
                            expected[name] = side
                            bands[name] = (float(low), float(high))

    clock = setting(settings, "clock_pin")
    expected[clock] = "west"
    wrong = []
    outside = []
    for name, side in sorted(sides.items()):
        if name not in expected:
            wrong.append(f"{name} has no side in the settings")
        elif side != expected[name]:
            wrong.append(f"{name} on {side}, not {expected[name]}")
        elif name in bands:
            low, high = bands[name]
            box = design["pins"][name]["box"]
            if side in ("west", "east"):
                along, length = (box[1] + box[3]) / 2 - y1, y2 - y1
            else:
                along, length = (box[0] + box[2]) / 2 - x1, x2 - x1
            if not low * length - units * 0.1 <= along <= high * length + units * 0.1:
                outside.append(name)
    report.result("pin sides", not wrong, f"{len(sides)} signal pins, {len(wrong)} misplaced" + (f", such as {wrong[0]}" if wrong else ""))
    report.result("pin bands", not outside, f"{len(outside)} pins outside their band" + (f", such as {outside[0]}" if outside else ""))
    if sides.get(clock) == "west":
        box = design["pins"][clock]["box"]
        offset = ((box[1] + box[3]) / 2 - (y1 + y2) / 2) / units
        report.result("clock pin", abs(offset) <= 0.1, f"{clock} {offset:+.3f} um from the middle of the west edge")


def pin_edge(macro):
    """Edge of the master that holds its signal pins."""
    width, height = macro["size"]
    edges = set()
    for pin in macro["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x1, y1, x2, y2 in pin["rects"]:
            if x1 <= 0.0:
                edges.add("west")
            elif x2 >= width:
                edges.add("east")
            elif y1 <= 0.0:
                edges.add("south")
            elif y2 >= height:
                edges.add("north")
            else:
                edges.add("inside")
    return edges.pop() if len(edges) == 1 else None


def placed_edge(edge, orient):
    flips = {
        "N": {},
        "S": {"west": "east", "east": "west", "south": "north", "north": "south"},
        "FN": {"west": "east", "east": "west"},
        "FS": {"south": "north", "north": "south"},
    }
    if orient not in flips:
        return None
    return flips[orient].get(edge, edge)


def check_macros(report, design, macros, settings):
    units = design["units"]
    found = sorted(blocks(design, macros).items(), key=lambda item: item[1]["location"] or (0, 0))
    if len(found) != 2:
        report.result("macro orientation", False, f"{len(found)} macros, expected a facing pair")
        return
    (west_name, west), (east_name, east) = found
    west_edge = placed_edge(pin_edge(macros[west["master"]]), west["orient"])
    east_edge = placed_edge(pin_edge(macros[east["master"]]), east["orient"])
    report.result("macro orientation", west_edge == "east",
                  f"{west_name} {west['orient']} has its pins on the {west_edge} edge, facing east is expected")
    report.result("macro orientation", east_edge == "west",
                  f"{east_name} {east['orient']} has its pins on the {east_edge} edge, facing west is expected")
    west_box = component_box(west, macros, units)
    east_box = component_box(east, macros, units)
    shared = min(west_box[3], east_box[3]) - max(west_box[1], east_box[1])
    report.result("macro facing", shared > 0.5 * (west_box[3] - west_box[1]) and east_box[0] > west_box[2],
                  f"gap {(east_box[0] - west_box[2]) / units:.3f} um, {max(shared, 0) / units:.3f} um of height face each other")
    x1, _, x2, _ = design["die"]
    centre = (west_box[2] + east_box[0]) / 2
    share = (centre - x1) / (x2 - x1)
    wanted = setting(settings, "sram_centre", float)
    report.result("macro centre", abs(share - wanted) <= 0.05,
                  f"walker gap centred at {100 * share:.1f}% of the width, {100 * wanted:.0f}% set")


def check_layers(report, design, settings, level):
    limit = LEVELS[level]
    for name in ("signal_layers", "clock_layers"):
        top = setting(settings, name).split("-")[-1]
        report.result("routing layers", layer_rank(top) <= layer_rank(limit["signal"]),
                      f"{name} {settings[name]} against {limit['signal']}")
    pins = sorted({pin["layer"] for pin in design["pins"].values() if not pin["special"] and pin["layer"]}, key=layer_rank)
    high = [layer for layer in pins if layer_rank(layer) > layer_rank(limit["signal"])]
    report.result("routing layers", not high, f"signal pins on {' '.join(pins) or 'no layer'}, limit {limit['signal']}")
    wires = sorted(design["net_layers"], key=layer_rank)
    high = [layer for layer in wires if layer_rank(layer) > layer_rank(limit["signal"])]
    report.result("routing layers", not high, f"signal wires on {' '.join(wires) or 'no layer yet'}, limit {limit['signal']}")
    supplies = sorted(design["special_layers"], key=layer_rank)
    high = [layer for layer in supplies if layer_rank(layer) > layer_rank(limit["supply"])]
    report.result("routing layers", not high, f"supply wires on {' '.join(supplies) or 'no layer'}, limit {limit['supply']}")


def trace_chains(design, macros):
    """Scan registers between each scan_in bit and its scan_out bit, through buffers."""
    sinks = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            master = macros.get(design["components"].get(instance, {}).get("master"), {})
            direction = master.get("pins", {}).get(pin, {}).get("direction", "")
            if direction == "OUTPUT":
                drivers[(instance, pin)] = net
            else:
                sinks.setdefault(net, []).append((instance, pin))
    port_nets = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                port_nets.setdefault(pin, set()).add(net)

    def next_register(net, out_port, depth=0):
        for instance, pin in sinks.get(net, []):
            if pin == "SI":
                return instance
        if net in port_nets.get(out_port, set()):
            return "end"
        if depth < 8:
            for instance, pin in sinks.get(net, []):
                master = design["components"][instance]["master"]
                if master.startswith(BUFFER_PREFIXES) and (instance, "Y") in drivers:
                    found = next_register(drivers[(instance, "Y")], out_port, depth + 1)
                    if found:
                        return found
        return None

    chains = {}
    for port in sorted(port_nets):
        match = re.match(r"scan_in\[(\d+)\]$", port)
        if not match:
            continue
        bit = match.group(1)
        out_port = f"scan_out[{bit}]"
        length = 0
        seen = set()
        net = next(iter(port_nets[port]))
        while True:
            found = next_register(net, out_port)
            if found in (None, "end") or found in seen:
                break
            seen.add(found)
            length += 1
            net = drivers.get((found, "QN")) or drivers.get((found, "Q"))
            if net is None:
                found = None
                break
        chains[bit] = (length, found == "end")
    return chains


def balanced(lengths):
    return bool(lengths) and min(lengths) > 0 and max(lengths) <= SCAN_BALANCE * min(lengths)


def spread(lengths):
    if not lengths or min(lengths) == 0:
        return f"{len(lengths)} chains"
    return (f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} registers, "
            f"the longest {100 * (max(lengths) / min(lengths) - 1):.2f}% over the shortest")


def check_chain_report(report, chain_report, level):
    path = Path(chain_report)
    if not path.exists():
        raise CheckError(f"no chain report {chain_report}")
    lengths = {}
    for match in re.finditer(r"^chain \d+ clock (\S+) length (\d+)", path.read_text(), re.M):
        lengths.setdefault(match.group(1), []).append(int(match.group(2)))
    wanted = SCAN_CHAINS[level]
    for clock in sorted(set(wanted) | set(lengths)):
        found = lengths.get(clock, [])
        report.result("scan chains", len(found) == wanted.get(clock, 0) and balanced(found),
                      f"report: {clock} has {spread(found)}, {wanted.get(clock, 0)} expected")


def check_chains(report, design, macros, chain_report):
    if chain_report is not None:
        check_chain_report(report, chain_report, "bank")
    if not design["nets"]:
        report.result("scan chains", chain_report is None, "the DEF has no nets to trace")
        return
    wanted = SCAN_CHAINS["bank"]["clk"]
    chains = trace_chains(design, macros)
    registers = sum(1 for component in design["components"].values() if component["master"].startswith("SDF"))
    complete = [length for length, ended in chains.values() if ended]
    on_chains = sum(complete)
    report.result("scan chains", len(complete) == wanted and len(chains) == wanted and balanced(complete) and on_chains == registers,
                  f"traced: {len(complete)} of {len(chains)} reach their scan_out, {spread(complete)}, "
                  f"{on_chains} of {registers} scan registers")


def check_top(report, design, scan_design, macros, settings):
    """Partitions in one column, channels, spines, pin sides and heights, lane cells beside their partition."""
    units = design["units"]
    x1, y1, x2, y2 = design["die"]
    height = y2 - y1
    width = x2 - x1
    count = setting(settings, "bank_count", int)
    clearance = setting(settings, "pin_corner_clearance", float)

    # outline about 1:2, width to height
    low, high = OUTLINE_ASPECT
    aspect = height / width
    report.result("outline", low <= aspect <= high,
                  f"die {width / units:.3f} x {height / units:.3f} um, 1:{aspect:.2f}, allowed 1:{low} to 1:{high}")

    # partitions in one column, bank 0 at the south
    found = blocks(design, macros)
    numbered = {}
    for name, component in found.items():
        match = re.search(r"(\d+)$", name)
        if match and component["location"] is not None:
            numbered[int(match.group(1))] = (name, component, component_box(component, macros, units))
    report.result("partitions", sorted(numbered) == list(range(count)) and len(found) == count,
                  f"{len(found)} partitions, {count} expected, numbered {sorted(numbered)}")
    if sorted(numbered) != list(range(count)):
        return
    boxes = [numbered[index][2] for index in range(count)]
    orients = {numbered[index][1]["orient"] for index in range(count)}
    column = len({box[0] for box in boxes}) == 1 and len({box[2] for box in boxes}) == 1 and len(orients) == 1
    report.result("partition column", column,
                  f"west edges at {sorted({box[0] / units for box in boxes})} um, orientations {sorted(orients)}")
    channels = [(boxes[index + 1][1] - boxes[index][3]) / units for index in range(count - 1)]
    ordered = all(channel > 0 for channel in channels)
    report.result("partition order", ordered, "bank 0 at the south, each above the one before" if ordered else f"channels {channels}")
    report.result("channels", ordered and max(channels) <= CHANNEL_LIMIT,
                  f"{min(channels):.3f} to {max(channels):.3f} um between partitions, limit {CHANNEL_LIMIT:.1f} um")
    west = (boxes[0][0] - x1) / units
    east = (x2 - boxes[0][2]) / units
    report.result("spines", west > 0 and east > 0, f"west spine {west:.3f} um, east spine {east:.3f} um")

    # top cells in the spines and strips, none in a channel
    column_box = (boxes[0][0], boxes[0][1], boxes[0][2], boxes[-1][3])
    stray = []
    for name, component in design["components"].items():
        if name in found or component["location"] is None:
            continue
        master = macros.get(component["master"])
        if master is None:
            raise CheckError(f"no LEF for {component['master']} of {name}")
        if overlaps(component_box(component, macros, units), column_box):
            stray.append(name)
    report.result("spines", not stray, f"{len(stray)} top cells between the spines" + (f", such as {stray[0]}" if stray else ""))

    # utilization of the area left to the top's cells, at the floorplan
    target = setting(settings, "target_utilization", float)
    cells = 0.0
    for name, component in scan_design["components"].items():
        if name in found or component["master"] not in macros:
            continue
        width, cell_height = macros[component["master"]]["size"]
        cells += width * cell_height
    free = ((x2 - x1) * height - (column_box[2] - column_box[0]) * (column_box[3] - column_box[1])) / units ** 2
    utilization = cells / free
    report.result("utilization", utilization <= target + 0.01,
                  f"{100 * utilization:.1f}% of the spines and strips at the floorplan, at most {100 * target:.0f}%")

    # pins by side and height; the pin line is the second revision's die height on the row grid, less a pin
    # width and the corner clearance. The second revision's die is that height, and its west, east and
    # south pins stand where the first revision's do, so mid-height is the first revision's
    row = round(macros_site_height(macros, design) * units)
    if row <= 0:
        raise CheckError("no row height in the cell LEFs")
    second = second_revision(settings, "top")
    first_height = height
    if second:
        frozen_area = setting(settings, "die_area", float)
        aspect_set = setting(settings, "die_aspect", float)
        first_height = round(((frozen_area * aspect_set) ** 0.5 * units + 1e-6 * units) // row * row)
    middle = y1 + first_height / 2
    revision_height = (REVISION_HEIGHT_SHARE * first_height + 1e-6 * units) // row * row
    if second and revision_height != height:
        raise CheckError(f"die height {height / units:.3f} um, not the second revision's {revision_height / units:.3f} um")
    # placement drops the regions, so they come from the DEF of the floorplan's scan netlist
    merge = design["regions"].get("merge") or scan_design["regions"].get("merge")
    if not merge:
        raise CheckError("neither DEF has the region merge")
    merge_east = max(box[2] for box in merge)
    wrong = []
    high = []
    lanes = []
    for name, pin in sorted(design["pins"].items()):
        if pin["special"]:
            continue
        box = pin["box"]
        if box is None:
            wrong.append(f"{name} unplaced")
            continue
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if box[0] <= x1:
            side = "west"
        elif box[2] >= x2:
            side = "east"
        elif box[1] <= y1:
            side = "south"
        elif box[3] >= y2:
            side = "north"
        else:
            side = "inside"
        lane = re.match(r"park(\d+)_", name)
        if lane or name.startswith(("flush_", "clk", "rst_n")):
            wanted = "west"
        elif name.startswith("fill"):
            wanted = "south"
        elif name.startswith("rein"):
            wanted = "east"
        else:
            wanted = "north"
        if side != wanted:
            wrong.append(f"{name} on {side}, not {wanted}")
            continue
        pin_width = min(box[2] - box[0], box[3] - box[1])
        if side in ("west", "east", "south") and centre[1] > y1 + revision_height - pin_width - clearance * units:
            high.append(name)
        if lane:
            index = int(lane.group(1))
            bank = boxes[index]
            # a lane whose partition reaches above the pin line may start beside the partition below
            floor = boxes[index - 1][1] if index > 0 and bank[3] > y1 + revision_height - clearance * units else bank[1]
            # in the second revision a lane's pins may reach into the channel above its shorter partition
            ceiling = boxes[index + 1][1] if second and index + 1 < count else bank[3]
            if not floor <= centre[1] <= ceiling:
                lanes.append(name)
        if name in ("clk", "rst_n") and abs(centre[1] - middle) > 2 * units:
            wrong.append(f"{name} {(centre[1] - middle) / units:+.3f} um from mid-height")
        if name.startswith("rein") and abs(centre[1] - middle) > 0.25 * height:
            wrong.append(f"{name} {(centre[1] - middle) / units:+.3f} um from mid-height")
        if side == "south" and centre[0] > merge_east:
            wrong.append(f"{name} east of the merge control")
    report.result("pin sides", not wrong, f"{len(design['pins'])} pins, {len(wrong)} misplaced" + (f", such as {wrong[0]}" if wrong else ""))
    report.result("pin heights", not high,
                  f"{len(high)} west, east or south pins above the pin line, the second revision's die of "
                  f"{revision_height / units:.3f} um less a pin width and {clearance:.3f} um" + (f", such as {high[0]}" if high else ""))
    report.result("lane pins", not lanes, f"{len(lanes)} park pins outside their partition's height" + (f", such as {lanes[0]}" if lanes else ""))

    # lane logic beside its partition
    patterns = tcl_list(setting(settings, "lane_patterns"))
    away = []
    held = 0
    for name, component in design["components"].items():
        for pattern in patterns:
            for lane in range(count):
                if pattern_regex(pattern.replace("%d", str(lane))).match(name.replace("\\", "")):
                    held += 1
                    bank = boxes[lane]
                    reach = (boxes[1][1] - boxes[0][1]) / 2
                    y = component["location"][1]
                    if not (bank[1] - reach <= y <= bank[3] + reach and component["location"][0] < bank[0]):
                        away.append(name)
    report.result("lane cells", held > 0 and not away,
                  f"{held} lane cells, {len(away)} more than half a partition pitch from their partition" + (f", such as {away[0]}" if away else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="settings files, a later one over an earlier one")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--scan-def", help="DEF of the scan netlist at the floorplan, for the utilization")
    parser.add_argument("--chains", help="chain report of the scan stitching")
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(arguments.settings)
        macros = read_lefs(arguments.lef)
        placed = read_def(arguments.placed)
        check_settings(report, settings, arguments.level)
        if arguments.level == "bank":
            if not arguments.scan_def:
                raise CheckError("the bank's utilization needs --scan-def")
            check_utilization(report, read_def(arguments.scan_def), macros, settings)
            check_aspect(report, placed)
            check_keepouts(report, placed, macros, settings)
            check_pins(report, placed, settings)
            check_macros(report, placed, macros, settings)
            check_layers(report, placed, settings, arguments.level)
            check_chains(report, placed, macros, arguments.chains)
        else:
            if not arguments.scan_def:
                raise CheckError("the top's utilization needs --scan-def")
            check_top(report, placed, read_def(arguments.scan_def), macros, settings)
            check_layers(report, placed, settings, arguments.level)
            if arguments.chains:
                check_chain_report(report, arguments.chains, arguments.level)
    except (CheckError, OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        print(f"FAIL input: {error}")
        return 1
    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
