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


def read_register_cells(paths):
    """Cells of the given Liberty files that hold a flip-flop on a rising edge, with their clock pin."""
    registers = {}
    for path in paths:
        cell = None
        in_ff = False
        with open_text(path) as liberty:
            for line in liberty:
                if "cell" not in line and "ff" not in line and "clocked_on" not in line:
                    continue
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    in_ff = False
                    continue
                if re.match(r"\s*ff\s*\(", line):
                    in_ff = True
                    continue
                match = re.match(r'\s*clocked_on\s*:\s*"?([^";]+)"?\s*;', line)
                if in_ff and cell and match:
                    if not match.group(1).startswith("!"):
                        registers[cell] = match.group(1).strip()
                    in_ff = False
    if not registers:
        raise ValueError(f"no flip-flop in {', '.join(str(path) for path in paths)}")
    return registers


def read_netlist_instances(path, module):
    """Instance name to cell name in one module of a flat netlist, escaped names without their backslash."""
    text = Path(path).read_text()
    body = re.search(rf"^module {re.escape(module)}\b(.*?)^endmodule", text, re.M | re.S)
    if not body:
        raise ValueError(f"{path}: no module {module}")
    instances = {}
    for statement in body.group(1).split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", statement)
        if match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "reg", "tri"):
            instances[match.group(2).lstrip("\\")] = match.group(1)
    return instances


# hand-off constraints, the checkout's lines with the helper's calls written out
SDC_SOURCE = re.compile(r"^\s*source\b")
SDC_CALL = re.compile(r"^set (\S+) \[at_mean_arrival (\S+)\]$")
SDC_RESOLVED = re.compile(r"^set (\S+) \[list -clock (\S+) -reference_pin \[get_pins \{([^{}\s]+)\}\]\]$")
SDC_HELPER = re.compile(r"\b(at_mean_arrival|mean_clock_arrival)\b|/opt/signoff")


def compare_constraints(source_lines, copy_lines):
    """The resolved calls {variable: (clock, pin)} and the first line that breaks the form, or None."""
    if not copy_lines or not copy_lines[0].startswith("# generated by "):
        return {}, "line 1 is no comment saying that the file is generated"
    copy_lines = copy_lines[1:]
    fault = None
    if len(copy_lines) != len(source_lines):
        fault = f"{len(copy_lines)} lines after the comment, the checkout's file has {len(source_lines)}"
    resolved = {}
    for number, (source, copy) in enumerate(zip(source_lines, copy_lines), 2):
        call = SDC_CALL.match(source)
        written = SDC_RESOLVED.match(copy)
        if call and written and written.group(1, 2) == call.group(1, 2):
            resolved[written.group(1)] = (written.group(2), written.group(3))
            continue
        if call:
            problem = f"line {number} '{copy}' does not write out '{source}'"
        elif SDC_SOURCE.match(source):
            problem = None if copy.startswith("#") else f"line {number} '{copy}' stands for '{source}' and is no comment"
        else:
            problem = None if copy == source else f"line {number} '{copy}' differs from the checkout's '{source}'"
        fault = fault or problem
    return resolved, fault


def read_reference_pins(path):
    pins = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 3:
            raise ValueError(f"{path}: unparsed line '{line}'")
        pins[words[0]] = (words[1], words[2])
    return pins


def check_constraints(checker, source, copy, register_clock_pins, record):
    name = Path(source).name
    copy_lines = copy.read_text().splitlines()
    helper = [number for number, line in enumerate(copy_lines, 1) if not line.lstrip().startswith("#")
              and (SDC_SOURCE.match(line) or SDC_HELPER.search(line))]
    checker.result("sdc.standalone", not helper,
                   f"{copy} sources no file and calls no helper" if not helper else
                   f"{copy} sources a file or calls the helper at lines {', '.join(map(str, helper))}")

    resolved, fault = compare_constraints(Path(source).read_text().splitlines(), copy_lines)
    checker.result("sdc", fault is None,
                   f"{copy} holds every line of {source}, the helper's calls written out ({', '.join(sorted(resolved))})"
                   if fault is None else f"{copy} against {source}: {fault}")
    if not resolved:
        return

    try:
        clock_pins = register_clock_pins()
    except (OSError, ValueError) as error:
        checker.result("sdc.reference", False, str(error))
        clock_pins = {}
    for variable, (clock, pin) in sorted(resolved.items()):
        instance, _, pin_name = pin.rpartition("/")
        cell, clock_pin = clock_pins.get(instance, (None, None))
        checker.result("sdc.reference", clock_pin == pin_name,
                       f"{name} {variable}: {pin} is the clock pin of {cell} in the netlist"
                       if clock_pin == pin_name else f"{name} {variable}: {pin} is no register clock pin of the netlist")

    if record is None:
        checker.result("sdc.record", False, f"no record of the router's reference pins for {name}")
        return
    try:
        recorded = read_reference_pins(record)
    except (OSError, ValueError) as error:
        checker.result("sdc.record", False, str(error))
        return
    checker.result("sdc.record", recorded == resolved,
                   f"{name}: the pins of {record}" if recorded == resolved else
                   f"{name}: {record} gives {recorded}, the file {resolved}")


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
    parser.add_argument("--reference-pins", action="append", default=[], metavar="MODE=FILE",
                        help="the router's record of the helper's pins for a mode's constraints")
    parser.add_argument("--liberty", nargs="*", default=[], help="cell Liberty that names the registers")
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

    records = dict(entry.split("=", 1) for entry in args.reference_pins)
    clock_pins = {}

    def register_clock_pins():
        """{instance: (cell, clock pin)} of the netlist's flip-flops, read once."""
        if not clock_pins:
            registers = read_register_cells(args.liberty)
            for instance, cell in read_netlist_instances(netlist, level).items():
                if cell in registers:
                    clock_pins[instance] = (cell, registers[cell])
        return clock_pins

    for source in args.constraints:
        copy = views / "constraints" / Path(source).name
        if not copy.is_file():
            checker.missing("sdc", copy)
            continue
        mode = Path(source).name.split(".")[1]
        check_constraints(checker, source, copy, register_clock_pins, records.get(mode))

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
