#!/usr/bin/env python3
"""Compare the top's pins of the second revision with the first revision's."""

import argparse
import re
import sys
from pathlib import Path


class CompareError(Exception):
    pass


def read_pins(path):
    """Units, die box and every signal pin as (layer, box) in database units, read up to END PINS."""
    units = None
    die = None
    rows = set()
    pins = {}
    statement = ""
    inside = False
    with open(path, errors="replace") as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("ROW "):
                rows.add(int(line.split()[4]))
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                statement += " " + line.strip()
                if not statement.endswith(";"):
                    continue
                if not re.search(r"\+ USE (POWER|GROUND)", statement):
                    pins.update([parse_pin(statement, path)])
                statement = ""
    if units is None or die is None or not pins or len(rows) < 2:
        raise CompareError(f"{path}: no UNITS, DIEAREA, ROW or PINS")
    ordered = sorted(rows)
    row = min(high - low for low, high in zip(ordered, ordered[1:]))
    return units, die, row, pins


def revision_share(path):
    match = re.search(r"^set revision_height_share (\S+)", Path(path).read_text(), re.M)
    if not match:
        raise CompareError(f"{path} has no revision_height_share")
    return float(match.group(1))


def parse_pin(statement, path):
    match = re.match(r"\s*- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                     r"\s*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;$", statement)
    if not match or statement.count("+ LAYER") != 1:
        raise CompareError(f"{path}: a pin that is not one placed box: {statement.strip()[:120]}")
    name, layer = match.group(1), match.group(2)
    dx1, dy1, dx2, dy2, x, y = (int(match.group(index)) for index in range(3, 9))
    if match.group(9) != "N":
        raise CompareError(f"{path}: pin {name} is turned ({match.group(9)})")
    return name, (layer, (x + dx1, y + dy1, x + dx2, y + dy2))


def edge(box, die):
    if box[0] <= die[0]:
        return "west"
    if box[2] >= die[2]:
        return "east"
    if box[1] <= die[1]:
        return "south"
    if box[3] >= die[3]:
        return "north"
    return "inside"


def microns(box, units):
    return " ".join(f"{value / units:.3f}" for value in box)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="routed DEF of the first revision")
    parser.add_argument("second", help="routed DEF of the second revision")
    parser.add_argument("--settings", required=True, help="the top's settings, with the second revision's share of the height")
    parser.add_argument("--table", help="write the table of pins here")
    arguments = parser.parse_args()

    failures = []

    def fail(rule, detail):
        failures.append(f"FAIL {rule}: {detail}")

    try:
        share = revision_share(arguments.settings)
        units, first_die, row, first = read_pins(arguments.first)
        second_units, second_die, _, second = read_pins(arguments.second)
    except (CompareError, OSError, ValueError) as error:
        print(f"FAIL input: {error}")
        return 1
    if units != second_units:
        print(f"FAIL input: {units} and {second_units} database units a micrometre")
        return 1

    # die: the same width, and the revision's share of the height on the row grid
    first_height = first_die[3] - first_die[1]
    wanted = int(share * first_height + 1e-6 * units) // row * row
    second_height = second_die[3] - second_die[1]
    if (second_die[0], second_die[1], second_die[2]) != first_die[:3] or second_height != wanted:
        fail("die", f"{microns(second_die, units)} um against {microns(first_die[:3] + (first_die[1] + wanted,), units)} um")
    shift = first_height - second_height

    missing = sorted(set(first) ^ set(second))
    if missing:
        fail("ports", f"{len(missing)} pins in one revision only, such as {missing[0]}")

    rows = []
    north = {}
    for name in sorted(set(first) & set(second)):
        first_layer, first_box = first[name]
        second_layer, second_box = second[name]
        first_edge = edge(first_box, first_die)
        second_edge = edge(second_box, second_die)
        rows.append((name, first_edge, first_layer, microns(first_box, units), second_edge, second_layer,
                     microns(second_box, units)))
        if first_edge == "north":
            moved = (first_box[0], first_box[1] - shift, first_box[2], first_box[3] - shift)
            if first_layer != second_layer:
                fail("north", f"{name} on {first_layer}, then {second_layer}")
            if (first_box[0], first_box[2]) != (second_box[0], second_box[2]):
                fail("north", f"{name} moved along the edge, {microns(first_box, units)} to {microns(second_box, units)}")
            elif moved != second_box:
                fail("north", f"{name} moved by {(second_box[1] - first_box[1]) / units:+.3f} um, not {-shift / units:+.3f} um")
            north[name] = (first_box[0], second_box[0])
        elif first_edge != second_edge:
            fail("edge", f"{name} on the {first_edge} edge, then the {second_edge} edge")
        elif first_edge in ("west", "east", "south"):
            if (first_layer, first_box) != (second_layer, second_box):
                fail("kept", f"{name} {first_layer} {microns(first_box, units)} became {second_layer} {microns(second_box, units)}")
            for box in (first_box, second_box):
                if box[3] > second_die[3]:
                    fail("strip", f"{name} {microns(box, units)} lies in the strip given up above {second_die[3] / units:.3f} um")
        else:
            fail("edge", f"{name} is not on an edge")

    # north pins in the same order along the edge
    first_order = sorted(north, key=lambda name: (north[name][0], name))
    second_order = sorted(north, key=lambda name: (north[name][1], name))
    if first_order != second_order:
        index = next(index for index, (a, b) in enumerate(zip(first_order, second_order)) if a != b)
        fail("order", f"north pins out of order from {first_order[index]} and {second_order[index]}")

    if arguments.table:
        with open(arguments.table, "w") as table:
            table.write("pin\tfirst edge\tfirst layer\tfirst box um\tsecond edge\tsecond layer\tsecond box um\n")
            for entry in rows:
                table.write("\t".join(entry) + "\n")

    counts = {}
    for entry in rows:
        counts[entry[1]] = counts.get(entry[1], 0) + 1
    print(f"die {microns(first_die, units)} um, then {microns(second_die, units)} um, north pins moved by {-shift / units:+.3f} um")
    print("pins by edge: " + ", ".join(f"{side} {counts[side]}" for side in sorted(counts)))
    for line in failures:
        print(line)
    print(f"{len(failures)} failed" if failures else "PASS every west, east and south pin kept, north pins moved with the edge")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
