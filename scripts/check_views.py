#!/usr/bin/env python3
"""Check the hand-off views of one level against its routed DEF and flow reports."""

import argparse
import gzip
import hashlib
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")


class Checker:
    def __init__(self):
        self.failures = 0

    def result(self, rule, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {rule}: {text}")
        if not passed:
            self.failures += 1

    def missing(self, rule, path):
        self.result(rule, False, f"{path} is missing")


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# def pins, with their shapes in absolute microns
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    die = tuple(round(int(value) / units, 3) for value in die.groups())
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no PINS section")
    pins = {}
    for entry in section.group(1).split(";"):
        name = re.search(r"^\s*- (\S+)", entry)
        if not name:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        shapes = set()
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            if place:
                transform = ORIENTATIONS[place.group(3)]
                corners = [transform(int(x1), int(y1)), transform(int(x2), int(y2))]
                dx, dy = int(place.group(1)), int(place.group(2))
                xs = [corner[0] + dx for corner in corners]
                ys = [corner[1] + dy for corner in corners]
                shapes.add((layer, round(min(xs) / units, 3), round(min(ys) / units, 3),
                            round(max(xs) / units, 3), round(max(ys) / units, 3)))
        pins[name.group(1)] = (direction.group(1) if direction else "", shapes)
    return die, pins


def read_lef(path, macro):
    text = Path(path).read_text()
    body = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}", text, re.M | re.S)
    if not body:
        raise ValueError(f"{path}: no macro {macro}")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body.group(1))
    pins = {}
    for name, content in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body.group(1), re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", content)
        shapes = set()
        layer = None
        for line in content.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.add((layer, *(round(float(value), 3) for value in words[1:5])))
        pins[name] = (direction.group(1) if direction else "", shapes)
    return (float(size.group(1)), float(size.group(2))), pins


def read_netlist_ports(path, module):
    ports = set()
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith(f"module {module} ") or line.startswith(f"module {module}("):
                inside = True
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", line)
                if match:
                    name = match.group(4)
                    if match.group(2) is None:
                        ports.add(name)
                    else:
                        high, low = int(match.group(2)), int(match.group(3))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports.add(f"{name}[{bit}]")
    if not inside:
        raise ValueError(f"{path}: no module {module}")
    return ports


def read_liberty(path, cell):
    """Pin names and the largest clock-to-output and clock insertion values of a timing view."""
    pins = set()
    clock_to_output = 0.0
    insertion = None
    timing_type = None
    in_cell = False
    values_wanted = False
    with open(path) as liberty:
        for line in liberty:
            stripped = line.strip()
            if stripped.startswith(f'cell ("{cell}")') or stripped.startswith(f'cell({cell})'):
                in_cell = True
            if not in_cell:
                continue
            match = re.match(r'pin\s*\("?([^")]+)"?\)', stripped)
            if match:
                pins.add(match.group(1))
                continue
            if stripped.startswith("timing()"):
                timing_type = "combinational"
                continue
            match = re.match(r"timing_type\s*:\s*(\w+)", stripped)
            if match:
                timing_type = match.group(1)
                continue
            match = re.match(r"cell_(rise|fall)\s*\(", stripped)
            if match:
                # the registers take the rising edge, so only its insertion counts
                values_wanted = timing_type == "rising_edge" or (
                    timing_type == "max_clock_tree_path" and match.group(1) == "rise")
                continue
            if values_wanted and stripped.startswith("values"):
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", stripped)]
                if timing_type == "rising_edge":
                    clock_to_output = max(clock_to_output, max(numbers))
                elif insertion is None or numbers[0] > insertion:
                    insertion = numbers[0]
                values_wanted = False
    if not pins:
        raise ValueError(f"{path}: no pins of cell {cell}")
    return pins, clock_to_output, insertion


def read_spef_ports(path):
    ports = set()
    design = None
    with open(path) as spef:
        in_ports = False
        for line in spef:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*PORTS"):
                in_ports = True
            elif in_ports:
                if not line.strip():
                    continue
                if line.startswith("*") and not line.startswith("*P "):
                    if re.match(r"\*\d+ ", line):
                        ports.add(line.split()[0])
                        continue
                    break
                ports.add(line.split()[0])
    return design, ports


def read_report_latency(path, corner, clock="clk"):
    """Network latency, min and max, of one clock in a stage's figures at one corner."""
    text = Path(path).read_text()
    corner_names = re.findall(r"^(\w+) setup wns_ps", text, re.M)
    if corner not in corner_names:
        raise ValueError(f"{path}: no figures at corner {corner}")
    # the latency report gives one block a clock and corner, corners in the order of the figures lines
    blocks = [block for block in re.split(r"^Clock ", text, flags=re.M)
              if block.startswith(f"{clock}\n") and "network latency" in block]
    if len(blocks) != len(corner_names):
        raise ValueError(f"{path}: {len(blocks)} latency blocks of {clock} for {len(corner_names)} corners")
    block = blocks[corner_names.index(corner)]
    match = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$", block, re.M)
    if not match:
        raise ValueError(f"{path}: no latency line of {clock} at corner {corner}")
    return float(match.group(1)), float(match.group(2))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def check_stamp(checker, rule, stamp, files):
    if not Path(stamp).is_file():
        checker.missing(rule, stamp)
        return
    recorded = {line.split()[0] for line in Path(stamp).read_text().splitlines() if line.strip()}
    stale = [str(path) for path in files if not Path(path).is_file() or sha256(path) not in recorded]
    checker.result(rule, not stale, f"{stamp} records {len(files)} inputs as they are now"
                   if not stale else f"{stamp} was made from other contents of {', '.join(stale)}")


def check_gds(checker, path, level, die, partition, empty_cells):
    try:
        import klayout.db as db
    except ImportError:
        checker.result("gds", False, "the klayout module is not importable")
        return
    layout = db.Layout()
    layout.read(str(path))
    top = layout.cell(level)
    if top is None:
        checker.result("gds", False, f"{path} has no cell {level}")
        return
    # per-layer boxes of the hierarchy, as merging every shape of a top takes a quarter of an hour
    beyond = []
    for layer in layout.layer_indexes():
        box = top.bbox(layer)
        if box.empty():
            continue
        box = box.to_dtype(layout.dbu)
        slack = layout.dbu / 2
        if (box.left < die[0] - slack or box.bottom < die[1] - slack or box.right > die[2] + slack
                or box.top > die[3] + slack):
            beyond.append(f"{layout.get_info(layer)} from ({box.left:.3f}, {box.bottom:.3f}) "
                          f"to ({box.right:.3f}, {box.top:.3f})")
    checker.result("gds.outline", not beyond,
                   f"no layer of {level} reaches outside the die {die}" if not beyond else
                   f"layers reaching outside the die {die}: " + "; ".join(beyond))
    if partition:
        cell = layout.cell(partition)
        count = 0 if cell is None else sum(1 for _ in top.each_inst() if _.cell_index == cell.cell_index())
        shapes = 0 if cell is None else sum(
            cell.shapes(layer).size() for layer in layout.layer_indexes())
        checker.result("gds.partitions", cell is not None and count == 8 and shapes > 0,
                       f"{count} instances of {partition}, whose own cell holds {shapes} shapes")
    for name in empty_cells:
        cell = layout.cell(name)
        if cell is not None:
            print(f"NOTE gds: cell {name} is empty, as the kit has no layout of it"
                  if cell.is_empty() else f"NOTE gds: cell {name} has shapes")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", help="the flow's figures of the stage that the views were written from")
    parser.add_argument("--constraints", nargs="*", default=[])
    parser.add_argument("--stamp", action="append", default=[], metavar="STAMP:FILE,FILE")
    parser.add_argument("--partition", help="cell of the partitions in the GDS")
    parser.add_argument("--empty-cell", action="append", default=[])
    parser.add_argument("--no-gds", action="store_true", help="leave out the GDS, for a case without one")
    parser.add_argument("--no-spef", action="store_true", help="leave out the SPEF, for a case without one")
    args = parser.parse_args()

    checker = Checker()
    views = Path(args.views)
    level = args.level
    die, def_pins = read_def(args.def_file)
    def_names = set(def_pins)
    signal_names = {name for name, (direction, _) in def_pins.items() if name not in ("VDD", "VSS")}

    lef = views / f"{level}.lef"
    if lef.is_file():
        size, lef_pins = read_lef(lef, level)
        checker.result("lef.size", size == (die[2], die[3]), f"SIZE {size[0]} BY {size[1]}, DEF die {die}")
        names_equal = set(lef_pins) == def_names
        moved = sorted(name for name in def_names & set(lef_pins) if lef_pins[name] != def_pins[name])
        checker.result("lef.pins", names_equal and not moved,
                       f"{len(lef_pins)} pins, as in the DEF with their layers, shapes and directions"
                       if names_equal and not moved else
                       f"only in the LEF {sorted(set(lef_pins) - def_names)[:5]}, only in the DEF "
                       f"{sorted(def_names - set(lef_pins))[:5]}, differing {moved[:5]}")
    else:
        checker.missing("lef.pins", lef)

    netlist = views / f"{level}.v"
    if netlist.is_file():
        ports = read_netlist_ports(netlist, level)
        checker.result("netlist.ports", ports == signal_names,
                       f"{len(ports)} ports, the DEF's signal pins" if ports == signal_names else
                       f"only in the netlist {sorted(ports - signal_names)[:5]}, only in the DEF "
                       f"{sorted(signal_names - ports)[:5]}")
    else:
        checker.missing("netlist.ports", netlist)

    figures = {}
    for corner in CORNERS:
        liberty = views / f"{level}_{corner}.lib"
        if not liberty.is_file():
            checker.missing(f"liberty.{corner}", liberty)
            continue
        pins, clock_to_output, insertion = read_liberty(liberty, level)
        figures[corner] = (clock_to_output, insertion)
        checker.result(f"liberty.{corner}.pins", pins == signal_names,
                       f"{len(pins)} pins, the DEF's signal pins" if pins == signal_names else
                       f"only in the view {sorted(pins - signal_names)[:5]}, only in the DEF "
                       f"{sorted(signal_names - pins)[:5]}")
    if len(figures) == len(CORNERS):
        outputs = [figures[corner][0] for corner in CORNERS]
        checker.result("liberty.corners", outputs[0] > outputs[1] > outputs[2],
                       "largest clock-to-output " + ", ".join(
                           f"{corner} {value:.1f} ps" for corner, value in zip(CORNERS, outputs)))
    if args.report and "slow" in figures:
        insertion = figures["slow"][1]
        try:
            low, high = read_report_latency(args.report, "slow")
        except (OSError, ValueError) as error:
            checker.result("liberty.slow.insertion", False, str(error))
        else:
            checker.result("liberty.slow.insertion", insertion is not None and low <= insertion <= high,
                           f"clock insertion {insertion} ps in the slow view at the least input slew, "
                           f"network latency {low} to {high} ps in {args.report}")

    if not args.no_spef:
        for corner in CORNERS:
            spef = views / f"{level}_{corner}.spef"
            if not spef.is_file():
                checker.missing(f"spef.{corner}", spef)
                continue
            design, ports = read_spef_ports(spef)
            passed = design == level and ports == signal_names
            checker.result(f"spef.{corner}", passed,
                           f"design {design}, {len(ports)} ports, the DEF's signal pins" if passed else
                           f"design {design}, only in the SPEF {sorted(ports - signal_names)[:5]}, only in the "
                           f"DEF {sorted(signal_names - ports)[:5]}")

    for source in args.constraints:
        copy = views / "constraints" / Path(source).name
        if not copy.is_file():
            checker.missing("sdc", copy)
            continue
        same = copy.read_bytes() == Path(source).read_bytes()
        checker.result("sdc", same, f"{copy} {'equals' if same else 'differs from'} {source}")

    for entry in args.stamp:
        stamp, files = entry.split(":", 1)
        check_stamp(checker, f"stamp {Path(stamp).name}", stamp, files.split(","))

    if not args.no_gds:
        gds = views / f"{level}.gds"
        if gds.is_file():
            check_gds(checker, gds, level, die, args.partition, args.empty_cell)
        else:
            checker.missing("gds", gds)

    print(f"{level}: {checker.failures} failed" if checker.failures else f"{level}: all passed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
