#!/usr/bin/env python3
"""Add the block's derate shares to a timing model from write_timing_model.

Usage: model_derates.py RAW_LIB SHARES_CSV CORNER LATE_LIB EARLY_LIB

SHARES_CSV comes from flow/handoff.tcl: for each input, the setup and hold
shifts (ps) that the SDC's derates make at the pin; for each output, the
early arrival against the late one, per transition. The late library gets
the setup and hold shifts; the early library gets them too, and its
clock-to-output arcs (cell_rise, cell_fall) are moved by the early shifts.
Every pin with a setup or hold arc must have its shift, and every shift
must find its arc, or the script stops with an error.
"""
import csv
import re
import sys


def read_shares(path):
    shares = {}
    with open(path) as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != ["pin", "arc", "shift_ps"]:
        sys.exit(f"{path}: no header pin,arc,shift_ps")
    for row in rows[1:]:
        if len(row) != 3:
            sys.exit(f"{path}: unparsed row {row}")
        pin, arc, value = row
        if arc not in ("setup", "hold", "early_rise", "early_fall"):
            sys.exit(f"{path}: unknown arc {arc} for {pin}")
        shares[(pin, arc)] = float(value)
    if not shares:
        sys.exit(f"{path}: no rows")
    return shares


def shift_values(line, shift):
    match = re.match(r'^(\s*values\(")([^"]*)("\);\s*)$', line)
    if not match:
        sys.exit(f"unparsed values line: {line.strip()}")
    numbers = [float(text) for text in match.group(2).split(",")]
    return match.group(1) + ",".join(f"{number + shift:.5f}" for number in numbers) + match.group(3)


def rewrite(lines, shares, corner, suffix, early):
    used = set()
    out = []
    pin = None
    timing_type = None
    table = None
    for line in lines:
        stripped = line.strip()
        match = re.match(r'^pin\("([^"]+)"\)\s*\{$', stripped)
        if match:
            pin = match.group(1)
            timing_type = None
        match = re.match(r'^timing_type\s*:\s*(\w+)\s*;$', stripped)
        if match:
            timing_type = match.group(1)
        match = re.match(r'^(\w+)\((\w+)\)\s*\{$', stripped)
        if match:
            table = match.group(1)
        if stripped.startswith("library (") and stripped.endswith("{"):
            line = line.replace(f"library (pga_{corner})", f"library (pga_{corner}{suffix})")
            if f"pga_{corner}{suffix}" not in line:
                sys.exit(f"library name is not pga_{corner}: {stripped}")
        if stripped.startswith("values(") and pin is not None:
            key = None
            if timing_type == "setup_rising" and table in ("rise_constraint", "fall_constraint"):
                key = (pin, "setup")
            elif timing_type == "hold_rising" and table in ("rise_constraint", "fall_constraint"):
                key = (pin, "hold")
            elif early and timing_type == "rising_edge" and table == "cell_rise":
                key = (pin, "early_rise")
            elif early and timing_type == "rising_edge" and table == "cell_fall":
                key = (pin, "early_fall")
            elif timing_type in ("setup_rising", "hold_rising"):
                sys.exit(f"pin {pin}: {timing_type} table {table} not known")
            if key is not None:
                if key not in shares:
                    sys.exit(f"pin {pin}: no {key[1]} shift in the shares")
                line = shift_values(line, shares[key])
                used.add(key)
        out.append(line)
    wanted = {key for key in shares if early or not key[1].startswith("early")}
    missing = wanted - used
    if missing:
        sys.exit(f"shifts with no arc in the model: {sorted(missing)[:5]} ({len(missing)})")
    return out, len(used)


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    raw, shares_path, corner, late_path, early_path = sys.argv[1:]
    shares = read_shares(shares_path)
    with open(raw) as handle:
        lines = handle.read().splitlines(keepends=True)
    for path, suffix, early in ((late_path, "", False), (early_path, "_early", True)):
        out, count = rewrite(lines, shares, corner, suffix, early)
        with open(path, "w") as handle:
            handle.writelines(out)
        print(f"{path}: {count} pin arcs shifted")


if __name__ == "__main__":
    main()
