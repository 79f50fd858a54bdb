#!/usr/bin/env python3
"""Places each marker of one DRC rule at the top against the SRAM footprints inside the bank instances.

The top's sign-off judges M4.W.3 on the kit SRAM's own M4 supply rails (96 nm,
four times the minimum width) inside each hardened bank, which the bank's own
sign-off counts among the rules that stock blocks break. This check stands in
for that item: it passes when every marker of the rule lies within an SRAM's
outline, as placed in a bank instance, and fails on any marker outside, on a
missing or unreadable input, or on a bank that is not placed unrotated.

Usage: sram_markers.py RULE VIOLATIONS TOP_DEF BANK_DEF SRAM_LEF
"""
import re
import sys


def fail(message):
    print(f"FAIL sram_markers {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def units(text, path):
    found = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not found:
        fail(f"no UNITS in {path}")
    return float(found.group(1))


def placements(text, master):
    """Location and orientation of every instance of a master in a DEF's COMPONENTS."""
    pattern = re.compile(r"^\s*- (\S+) " + re.escape(master) + r" \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", re.M)
    return [(name, int(x), int(y), orient) for name, x, y, orient in pattern.findall(text)]


def main():
    if len(sys.argv) != 6:
        fail("usage: sram_markers.py RULE VIOLATIONS TOP_DEF BANK_DEF SRAM_LEF")
    rule, violations, top_def, bank_def, sram_lef = sys.argv[1:]
    top_text = read(top_def)
    bank_text = read(bank_def)
    lef_text = read(sram_lef)
    top_units = units(top_text, top_def)
    bank_units = units(bank_text, bank_def)

    macro = re.search(r"^MACRO (\S+)", lef_text, re.M)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", lef_text, re.M)
    if not macro or not size:
        fail(f"no MACRO or SIZE in {sram_lef}")
    sram = macro.group(1)
    width, height = float(size.group(1)), float(size.group(2))

    banks = placements(top_text, "vlu_bank")
    srams = placements(bank_text, sram)
    if not banks:
        fail(f"no vlu_bank instance in {top_def}")
    if not srams:
        fail(f"no {sram} instance in {bank_def}")
    for name, _, _, orient in banks + srams:
        if orient != "N":
            fail(f"{name} is placed {orient}; only unrotated placements are read")

    # Outlines and markers are compared in whole nanometres, so that a marker on an outline's edge counts as inside.
    def nm(value):
        return round(value * 1000)

    outlines = []
    for bank, bx, by, _ in banks:
        for macro_name, sx, sy, _ in srams:
            left = nm(bx / top_units) + nm(sx / bank_units)
            bottom = nm(by / top_units) + nm(sy / bank_units)
            outlines.append((f"{bank}/{macro_name}", left, bottom, left + nm(width), bottom + nm(height)))

    markers = []
    for number, line in enumerate(read(violations).splitlines(), 1):
        fields = line.split()
        if not fields or fields[0] != rule:
            continue
        if len(fields) != 5:
            fail(f"{violations}:{number} is not 'rule x1 y1 x2 y2': {line}")
        try:
            markers.append([nm(float(value)) for value in fields[1:]])
        except ValueError:
            fail(f"{violations}:{number} has a coordinate that is not a number: {line}")

    outside = []
    for x1, y1, x2, y2 in markers:
        if not any(left <= min(x1, x2) and max(x1, x2) <= right and bottom <= min(y1, y2) and max(y1, y2) <= top
                   for _, left, bottom, right, top in outlines):
            outside.append((x1, y1, x2, y2))
    summary = f"{rule}: {len(markers)} markers, {len(outside)} outside the {len(outlines)} SRAM outlines in {len(banks)} banks"
    if outside:
        first = ", ".join(f"({x1 / 1000:.3f}, {y1 / 1000:.3f})" for x1, y1, _, _ in outside[:3])
        print(f"FAIL sram_markers {summary}; first at {first}")
        sys.exit(1)
    print(f"PASS sram_markers {summary}")


main()
