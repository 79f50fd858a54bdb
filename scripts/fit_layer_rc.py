#!/usr/bin/env python3
"""Fit wire resistance and capacitance per layer to a level's sign-off extraction.

Usage: fit_layer_rc.py FINAL.def EXTRACTED.spef

Each routed net of at least 20 um gives one equation: its extracted capacitance
(and its summed resistance) against its routed length on each layer. A least-squares
fit gives per-um figures. The flow's layer table takes the larger of the fitted and
the platform figure, so that estimates are never lighter than the platform's.
"""
import collections
import re
import sys

import numpy as np

PLATFORM = {
    "M2": (4.62311e-02, 1.84542e-01),
    "M3": (3.63251e-02, 1.53955e-01),
    "M4": (2.03083e-02, 1.89434e-01),
    "M5": (1.93005e-02, 1.71593e-01),
    "M6": (1.18619e-02, 1.76146e-01),
    "M7": (1.25311e-02, 1.47030e-01),
}
LAYERS = list(PLATFORM)


def routed_lengths(path):
    text = open(path).read()
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    lengths = collections.defaultdict(collections.Counter)
    for record in nets.split(";"):
        name = re.search(r"^\s*-\s+(\S+)", record, re.M)
        if not name:
            continue
        for segment in re.finditer(r"(?:ROUTED|NEW)\s+(M\d)\s+(?:\d+\s+)?((?:\(\s*[\d*-]+\s+[\d*-]+(?:\s+\d+)?\s*\)\s*)+)", record):
            points = re.findall(r"\(\s*([\d*-]+)\s+([\d*-]+)", segment.group(2))
            last_x = last_y = None
            for x, y in points:
                x = last_x if x == "*" else int(x)
                y = last_y if y == "*" else int(y)
                if last_x is not None:
                    lengths[name.group(1)][segment.group(1)] += (abs(x - last_x) + abs(y - last_y)) / 1000.0
                last_x, last_y = x, y
    return lengths


def extracted(path):
    names = {}
    capacitance = {}
    resistance = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map" and re.match(r"^\*\d+ ", line):
                key, value = line.split(None, 1)
                names[key] = value.strip().replace("\\", "")
                continue
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                net = names.get(key, key)
                capacitance[net] = float(total) * 1000.0
                resistance[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                net = None
            elif section == "res" and net:
                fields = line.split()
                if len(fields) == 4:
                    resistance[net] += float(fields[3])
    return capacitance, resistance


def main():
    lengths = routed_lengths(sys.argv[1])
    capacitance, resistance = extracted(sys.argv[2])
    rows = []
    caps = []
    ohms = []
    for net, by_layer in lengths.items():
        if net not in capacitance or sum(by_layer.values()) < 20:
            continue
        rows.append([by_layer.get(layer, 0.0) for layer in LAYERS])
        caps.append(capacitance[net])
        ohms.append(resistance[net] / 1000.0)
    matrix = np.array(rows)
    used = [index for index in range(len(LAYERS)) if matrix[:, index].sum() > 5000]
    fitted_c = np.linalg.lstsq(matrix[:, used], np.array(caps), rcond=None)[0]
    fitted_r = np.linalg.lstsq(matrix[:, used], np.array(ohms), rcond=None)[0]
    print(f"# {len(rows)} nets")
    print("set layer_rc {")
    for position, index in enumerate(used):
        layer = LAYERS[index]
        base_r, base_c = PLATFORM[layer]
        r = max(base_r, fitted_r[position])
        c = max(base_c, fitted_c[position])
        print(f"  {layer} {{{r:.4e} {c:.4e}}}")
        print(f"  # {layer}: {matrix[:, index].sum():.0f} um routed, fit {fitted_r[position]:.4e} kohm/um {fitted_c[position]:.4e} fF/um", file=sys.stderr)
    print("}")


if __name__ == "__main__":
    main()
