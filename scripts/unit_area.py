#!/usr/bin/env python3
import argparse
import gzip
import re
import sys


class AreaError(Exception):
    pass


# LIBRARIES
def lef_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    areas[macro] = float(words[1]) * float(words[3])
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return areas


def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


# NETLIST
# Instances are read and given to units as the cell count by unit reads them, so that the
# two tables agree cell for cell.
def instances(path):
    text = open(path).read()
    found = []
    for cell, name in re.findall(r"^\s*(\w+)\s+\\?(\S+)\s*\(", text, re.MULTILINE):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        unit = name.split(".")[0]
        found.append((cell, "swf_top" if unit == name else unit))
    if not found:
        raise AreaError(f"{path}: no instance")
    return found


def measure(path, lef, liberty):
    units = {}
    thresholds = {}
    liberty_total = 0.0
    for cell, unit in instances(path):
        if cell not in lef:
            raise AreaError(f"{path}: {cell} has no LEF size")
        if cell not in liberty:
            raise AreaError(f"{path}: {cell} has no Liberty area")
        counts = units.setdefault(unit, {"cells": 0, "cell_area": 0.0, "macros": 0, "macro_area": 0.0})
        flavour = re.search(r"_ASAP7_75t_(\w+)$", cell)
        if flavour:
            thresholds[flavour.group(1)] = thresholds.get(flavour.group(1), 0) + 1
        if cell.startswith("fake"):
            counts["macros"] += 1
            counts["macro_area"] += lef[cell]
        else:
            counts["cells"] += 1
            counts["cell_area"] += lef[cell]
        liberty_total += liberty[cell]
    return units, thresholds, liberty_total


def unit_cell_counts(path):
    counts = {}
    for line in open(path).read().splitlines()[1:]:
        words = line.split()
        if len(words) != 6:
            raise AreaError(f"{path}: unparsed line: {line}")
        counts[words[0]] = int(words[1])
    return counts


def main():
    parser = argparse.ArgumentParser(description="cells and area by unit of synthesized netlists")
    parser.add_argument("netlists", nargs="+", metavar="LABEL=NETLIST[,UNIT_CELLS]")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()
    lef = lef_areas(arguments.lef)
    liberty = liberty_areas(arguments.liberty)

    results = []
    for item in arguments.netlists:
        label, _, paths = item.partition("=")
        netlist, _, unit_cells = paths.partition(",")
        units, thresholds, liberty_total = measure(netlist, lef, liberty)

        # The unit cell count of synthesis holds macros among the cells.
        if unit_cells:
            expected = unit_cell_counts(unit_cells)
            expected.pop("total", None)
            for unit in set(units) | set(expected):
                found = units[unit]["cells"] + units[unit]["macros"] if unit in units else None
                if expected.get(unit) != found:
                    raise AreaError(f"{netlist}: {unit} has {found} instances, {unit_cells} "
                                    f"gives {expected.get(unit)}")
        results.append((label, netlist, units, thresholds, liberty_total))

    # TABLE
    names = sorted({unit for _, _, units, _, _ in results for unit in units})
    header = f"{'unit':<14}"
    for label, _, _, _, _ in results:
        header += f" {label + ' cells':>12} {label + ' um2':>12}"
    if len(results) == 2:
        header += f" {'cells':>8} {'um2':>9} {'area':>7}"
    print(header)
    empty = {"cells": 0, "cell_area": 0.0, "macros": 0, "macro_area": 0.0}
    for unit in names + ["total"]:
        line = f"{unit:<14}"
        values = []
        for _, _, units, _, _ in results:
            if unit == "total":
                cells = sum(counts["cells"] for counts in units.values())
                area = sum(counts["cell_area"] for counts in units.values())
            else:
                cells = units.get(unit, empty)["cells"]
                area = units.get(unit, empty)["cell_area"]
            values.append((cells, area))
            line += f" {cells:>12} {area:>12.3f}"
        if len(results) == 2:
            (cells_a, area_a), (cells_b, area_b) = values
            change = f"{100.0 * (area_a - area_b) / area_b:+.1f}%" if area_b else "-"
            line += f" {cells_a - cells_b:>+8} {area_a - area_b:>+9.3f} {change:>7}"
        print(line)
    print()
    for label, netlist, units, thresholds, liberty_total in results:
        macros = sum(counts["macros"] for counts in units.values())
        macro_area = sum(counts["macro_area"] for counts in units.values())
        cell_area = sum(counts["cell_area"] for counts in units.values())
        print(f"{label}: {netlist}")
        print(f"  standard cells {sum(counts['cells'] for counts in units.values())}, "
              f"{cell_area:.3f} um2 (LEF)")
        print(f"  macros {macros}, {macro_area:.3f} um2 (LEF)")
        print(f"  cells and macros by Liberty area {liberty_total:.3f} um2")
        cells = sum(thresholds.values())
        print("  threshold voltage " + ", ".join(
            f"{name} {count} ({100.0 * count / cells:.1f}%)" for name, count in sorted(thresholds.items())))


if __name__ == "__main__":
    try:
        main()
    except AreaError as error:
        print(f"unit_area: {error}", file=sys.stderr)
        sys.exit(1)
