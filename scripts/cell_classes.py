#!/usr/bin/env python3
"""Counts the cells of a final netlist by class, with their area from the kit's SS Liberty."""
import argparse
import glob
import gzip
import os
import re
import sys

# CLASSES
# Instance name patterns of the flow's own cells, tried in order; the first match wins.
NAMED = [
    ("clock tree", r"^(clkbuf_|clkload|clock_|input_register_branch_)"),
    ("scan-input delay cells", r"^scan_hold"),
    ("data-pin delay cells", r"^data_hold"),
    ("path hold delay cells", r"^eco_(data_)?hold"),
    ("scan-enable tree", r"^scan_enable"),
    ("port buffers", r"^(input|output)[0-9]+$"),
    ("hold buffers", r"^hold[0-9]+$"),
    ("repair buffers", r"^(place|rebuffer|wire|split|clone|load_slew|max_length|max_cap)[0-9]+$"),
    ("spare cells", r"^spare_"),
]
PHYSICAL = r"^(TAPCELL|FILLER|DECAP|FILLERxp)"


def liberty_areas(kit):
    areas = {}
    for path in glob.glob(os.path.join(kit, "lib", "NLDM", "*_SS_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as file:
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def classify(cell, name):
    leaf = name
    if re.match(PHYSICAL, cell):
        return "taps, edges and fill"
    if cell.startswith("TIE"):
        return "ties"
    for label, pattern in NAMED:
        if re.match(pattern, leaf):
            return label
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"^(DFF|SDF|DHL|DLL)", cell):
        return "registers"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    args = parser.parse_args()

    areas = liberty_areas(args.kit)
    if not areas:
        sys.exit(f"cell_classes: no Liberty under {args.kit}")
    instance = re.compile(r"^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(")
    counts = {}
    unknown = set()
    with open(args.netlist) as file:
        for line in file:
            match = instance.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            cell, name = match.group(1), match.group(2).lstrip("\\")
            if "_ASAP7_" not in cell:
                if cell not in ("vlu_bank", "fakeram_256x64"):
                    unknown.add(cell)
                label = "macros"
                area = 0.0
            else:
                label = classify(cell, name)
                area = areas.get(cell)
                # Taps, decaps and fill have no Liberty view.
                if area is None and label == "taps, edges and fill":
                    area = 0.0
                if area is None:
                    unknown.add(cell)
                    area = 0.0
            count, total = counts.get(label, (0, 0.0))
            counts[label] = (count + 1, total + area)
    if unknown:
        sys.exit("cell_classes: no area for " + ", ".join(sorted(unknown)))

    order = ["logic", "registers", "clock gates", "clock tree", "scan-enable tree", "port buffers", "repair buffers",
             "hold buffers", "data-pin delay cells", "scan-input delay cells", "path hold delay cells", "spare cells", "ties", "macros",
             "taps, edges and fill"]
    print(f"{'class':26s} {'cells':>8s} {'area_um2':>10s}")
    for label in order:
        if label in counts:
            count, total = counts[label]
            shown = "-" if label in ("macros", "taps, edges and fill") else f"{total:.1f}"
            print(f"{label:26s} {count:8d} {shown:>10s}")
    cells = sum(count for label, (count, _) in counts.items() if label not in ("macros", "taps, edges and fill"))
    print(f"{'standard cells':26s} {cells:8d}")


if __name__ == "__main__":
    main()
