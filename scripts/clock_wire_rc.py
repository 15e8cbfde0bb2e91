#!/usr/bin/env python3
"""Clock wire resistance and capacitance per micron from a routed block.

Reads the routed DEF, its SPEF and the estimated length of each clock net
(clock_net_lengths.tcl on the same database before routing, or on the routed
one: the estimate reads placement only) and prints, for the clock nets longer
than a threshold, the extracted resistance and capacitance per routed micron,
the ratio of routed to estimated length, and their products: the figures per
estimated micron that CLOCK_WIRE_RES and CLOCK_WIRE_CAP in flow/config.mk take.

Usage: clock_wire_rc.py DEF SPEF LENGTHS [MIN_LENGTH_UM]
"""
import re
import sys


def fail(text):
    sys.exit(f"clock_wire_rc: {text}")


def plain(name):
    return name.replace("\\", "")


def read_lengths(path):
    lengths = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
            lengths[plain(fields[0])] = float(fields[1])
    if not lengths:
        fail(f"{path}: no clock nets")
    return lengths


def read_spef(path, wanted):
    """Total wire capacitance (fF) and summed resistance (ohm) of each wanted net."""
    names = {}
    nets = {}
    current = None
    section = None
    units = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                units[line[:7]] = (float(value), unit)
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                section = "net"
                _, key, cap = line.split()[:3]
                name = plain(names.get(key, key))
                current = name if name in wanted else None
                if current:
                    nets[current] = [float(cap), 0.0]
                continue
            if section == "map" and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip()
                continue
            if current is None:
                continue
            if line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                current = None
                section = "net"
            elif line.startswith("*"):
                section = "net"
            elif section == "res":
                fields = line.split()
                if len(fields) != 4:
                    fail(f"{path}: unparsed resistor: {line.rstrip()}")
                nets[current][1] += float(fields[3])
    if units.get("*C_UNIT") != (1.0, "PF") or units.get("*R_UNIT") != (1.0, "OHM"):
        fail(f"{path}: expected units of 1 PF and 1 OHM, found {units}")
    for values in nets.values():
        values[0] *= 1000.0
    return nets


def read_def_lengths(path, wanted):
    """Routed length (um) of each wanted net, from its ROUTED and NEW segments."""
    lengths = {}
    scale = None
    current = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if scale is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    scale = float(match.group(1))
                continue
            if line.startswith("NETS"):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                name = plain(match.group(1))
                current = name if name in wanted else None
                if current:
                    lengths[current] = 0.0
                continue
            if current is None:
                continue
            match = re.search(r"(?:ROUTED|NEW) (M\d+)\s+(.*)", line)
            if not match:
                continue
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(2))
            if len(points) >= 2:
                (x1, y1), (x2, y2) = points[0], points[1]
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                lengths[current] += (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / scale
    if scale is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    return lengths


def main():
    if len(sys.argv) not in (4, 5):
        fail(__doc__.strip().splitlines()[-1])
    def_path, spef_path, lengths_path = sys.argv[1:4]
    threshold = float(sys.argv[4]) if len(sys.argv) == 5 else 60.0
    estimated = read_lengths(lengths_path)
    wanted = set(estimated)
    extracted = read_spef(spef_path, wanted)
    routed = read_def_lengths(def_path, wanted)
    missing = [name for name in wanted if name not in extracted or name not in routed]
    if missing:
        fail(f"{len(missing)} clock nets missing from the SPEF or DEF, first {missing[0]}")
    long_nets = [name for name in wanted if routed[name] > threshold]
    if not long_nets:
        fail(f"no clock net longer than {threshold} um")
    length = sum(routed[name] for name in long_nets)
    estimate = sum(estimated[name] for name in long_nets)
    cap = sum(extracted[name][0] for name in long_nets)
    res = sum(extracted[name][1] for name in long_nets)
    if estimate <= 0:
        fail("estimated length of the long nets is zero")
    detour = length / estimate
    print(f"clock nets: {len(wanted)}, longer than {threshold:g} um: {len(long_nets)}")
    print(f"routed length {length:.0f} um, estimated {estimate:.0f} um, ratio {detour:.3f}")
    print(f"per routed um: {res / length:.2f} ohm, {cap / length:.4f} fF")
    print(f"per estimated um: {res / length * detour:.2f} ohm, {cap / length * detour:.4f} fF")
    print(f"CLOCK_WIRE_RES = {res / length * detour / 1000:.4f}")
    print(f"CLOCK_WIRE_CAP = {cap / length * detour:.3f}")


if __name__ == "__main__":
    main()
