#!/usr/bin/env python3
"""Split a sign-off's workload power by unit and class, and count the macros' clock edges and accesses."""

import argparse
import gzip
import json
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLOCK_PORTS = ("cclk", "fclk", "rclk", "sclk")
MACRO_CLOCKS = {"rclk": ("ren_in", "cclk"), "wclk": ("wen_in", "fclk")}
SKIPPED_CELLS = ("FILLER", "TAPCELL", "DECAP")


def fail(message):
    print(f"POWER SPLIT FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# INSTANCE POWER
def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: unexpected header")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields: {line[:80]}")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: not a number: {line[:80]}")
        if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            fail(f"{path}:{number}: parts do not add up to the total")
        instances[fields[0]] = (fields[1], values)
    if not instances:
        fail(f"{path}: no instances")
    return instances


# NETLIST
def read_netlist(path):
    text = read_text(path)
    body = re.sub(r"//[^\n]*", "", text)
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.S | re.M)
    for master, name, connections in pattern.findall(body):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            pins[pin] = [part.strip() for part in net.strip("{} \n").split(",") if part.strip()]
        cells[name.lstrip("\\").replace("\\", "")] = (master, pins)
    if not cells:
        fail(f"{path}: no cell instances")
    return cells


def unit_of(name):
    if name.startswith("u_"):
        return name.split(".")[0]
    return None


def cell_kind(master):
    if master.startswith("fakeregfile"):
        return "macro"
    if master.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC")):
        return "flop"
    if master.startswith("ICG"):
        return "gate"
    return "logic"


def attribute(cells):
    """Gives each cell a unit and tells the clock network apart."""
    loads = defaultdict(list)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS or pin == "rdata_out":
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))

    # Clock network: from each clock port through every cell whose data pin the
    # clock reaches, up to the register and macro clock pins.
    clock_cells = set()
    frontier = list(CLOCK_PORTS)
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for name, pin in loads[net]:
            master, pins = cells[name]
            kind = cell_kind(master)
            if kind in ("flop", "macro") or (kind == "gate" and pin != "CLK"):
                continue
            clock_cells.add(name)
            for out_pin, nets in pins.items():
                if out_pin in OUTPUT_PINS:
                    for out_net in nets:
                        if out_net not in seen:
                            seen.add(out_net)
                            frontier.append(out_net)

    # Units: a register, gate or macro by its name, any other cell by the units
    # of the cells that it drives.
    units = {}

    def resolve(start):
        stack = [start]
        while stack:
            name = stack[-1]
            if name in units:
                stack.pop()
                continue
            named = unit_of(name)
            if named:
                units[name] = named
                stack.pop()
                continue
            master, pins = cells[name]
            pending = []
            votes = defaultdict(int)
            for pin, nets in pins.items():
                if pin not in OUTPUT_PINS:
                    continue
                for net in nets:
                    for load, _ in loads[net]:
                        if load in units:
                            votes[units[load]] += 1
                        elif load != name and load not in stack:
                            pending.append(load)
                    if not loads[net]:
                        votes["ports"] += 1
            if pending:
                stack.extend(pending)
                continue
            units[name] = max(sorted(votes), key=lambda unit: votes[unit]) if votes else "unloaded"
            stack.pop()

    for name in cells:
        resolve(name)
    return units, clock_cells


# ACTIVITY
def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.startswith("set "):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"{path}:{number}: unreadable activity line: {line[:80]}")
        try:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail(f"{path}:{number}: not a number: {line[:80]}")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_cycles(path):
    cycles = {}
    for line in read_text(path).splitlines():
        match = re.match(r"SIGNOFF clock (\w+) (\S+) (\d+)$", line.strip())
        if match:
            cycles[match.group(1)] = (float(match.group(2)), int(match.group(3)))
    for clock in ("cclk", "fclk"):
        if clock not in cycles or cycles[clock][1] == 0:
            fail(f"{path}: no cycle count for {clock}")
    return cycles


def clock_pin_energy(path, pin):
    """Energy in pJ of one transition on a macro clock pin, from its view."""
    text = read_text(path)
    match = re.search(r"pin\s*\(\s*" + pin + r"\s*\)\s*\{(.*?)\n\s*pin\s*\(", text, re.S)
    if not match:
        fail(f"{path}: no pin {pin}")
    values = []
    for table in re.findall(r"(?:rise|fall)_power\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]*)\"", match.group(1)):
        values += [float(value) for value in table.split(",")]
    if len(set(values)) != 1:
        fail(f"{path}: clock pin {pin} energy is not one figure: {values}")
    return values[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir")
    parser.add_argument("--label", default="")
    parser.add_argument("--json")
    args = parser.parse_args()
    base = args.signoff_dir

    instances = read_instances(f"{base}/power/instances.tsv")
    cells = read_netlist(f"{base}/layout/final.v")
    activity = read_activity(f"{base}/activity/activity.tcl")
    cycles = read_cycles(f"{base}/activity/run.log")
    try:
        figures = json.load(open(f"{base}/report.json"))["figures"]
        reported_total = figures["power_mw"]
        reported_macro = figures["macro_power_mw"]
        reported_clock = figures["clock_power_mw"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"{base}/report.json: {error}")

    missing = [name for name in instances if name not in cells and not instances[name][0].startswith(SKIPPED_CELLS)]
    if missing:
        fail(f"{len(missing)} instances with power are not in the netlist, such as {missing[0]}")
    units, clock_cells = attribute(cells)
    duration_ns = cycles["cclk"][0] * cycles["cclk"][1]

    # CLASSES
    split = defaultdict(lambda: defaultdict(float))
    macro_pins = {"clock": 0.0, "other": 0.0, "leakage": 0.0}
    macros = []
    for name, (master, (internal, switching, leakage, total)) in instances.items():
        if master.startswith(SKIPPED_CELLS):
            continue
        kind = cell_kind(master)
        unit = units.get(name, "unloaded")
        if kind == "macro":
            clock_w = 0.0
            for pin in MACRO_CLOCKS:
                key = f"{name}.{pin}"
                if key not in activity:
                    fail(f"no activity on {key}")
                clock_w += activity[key][0] * clock_pin_energy(f"{base}/power/macro0.lib", pin) * 1e-12
            macro_pins["clock"] += clock_w
            macro_pins["other"] += internal + switching - clock_w
            macro_pins["leakage"] += leakage
            macros.append(name)
            split[unit]["macro clock pins"] += clock_w
            split[unit]["macro other"] += total - clock_w
        elif name in clock_cells:
            split["clock tree" if unit_of(name) is None else unit]["clock network"] += total
        elif kind == "flop":
            split[unit]["flops"] += total
        elif master.startswith("TIE") or name.startswith("spare_"):
            split["spares and ties"]["other"] += total
        else:
            split[unit]["combinational"] += total

    # MACRO EDGES AND ACCESSES
    edges = {}
    for pin, (enable, clock) in MACRO_CLOCKS.items():
        period, count = cycles[clock]
        rising = [activity[f"{name}.{pin}"][0] * duration_ns * 1e-9 / 2 for name in macros]
        enabled = [activity[f"{name}.{enable}"][1] * count for name in macros]
        edges[pin] = {"cycles": count, "edges_per_macro": sum(rising) / len(rising),
                      "enabled_cycles_per_macro": sum(enabled) / len(enabled)}

    classes = ["macro clock pins", "macro other", "clock network", "flops", "combinational", "other"]
    total_w = sum(sum(row.values()) for row in split.values())
    adder_mw = reported_total - total_w * 1e3
    print(f"POWER SPLIT {args.label} over {duration_ns:.0f} ns".rstrip())
    print(f"{'unit':<16}" + "".join(f"{name:>18}" for name in classes) + f"{'total':>10}")
    for unit in sorted(split, key=lambda unit: -sum(split[unit].values())):
        row = split[unit]
        print(f"{unit:<16}" + "".join(f"{row[name] * 1e3:>18.3f}" for name in classes) + f"{sum(row.values()) * 1e3:>10.3f}")
    sums = {name: sum(row[name] for row in split.values()) * 1e3 for name in classes}
    print(f"{'all (mW)':<16}" + "".join(f"{sums[name]:>18.3f}" for name in classes) + f"{total_w * 1e3:>10.3f}")
    macro_mw = (macro_pins["clock"] + macro_pins["other"] + macro_pins["leakage"]) * 1e3 + adder_mw
    cells_mw = reported_total - reported_macro
    print(f"macros {macro_mw:.3f} mW: clock pins {macro_pins['clock'] * 1e3:.3f}, other pins "
          f"{macro_pins['other'] * 1e3:.3f}, leakage {macro_pins['leakage'] * 1e3:.3f}, adder {adder_mw:.3f}")
    print(f"standard cells {cells_mw:.3f} mW, clock network {sums['clock network']:.3f} mW")
    print(f"sign-off: power_mw {reported_total:.3f}, macro_power_mw {reported_macro:.3f}, clock_power_mw {reported_clock:.3f}")
    for pin, row in edges.items():
        print(f"macro {pin}: {row['cycles']} cycles, {row['edges_per_macro']:.0f} rising edges and "
              f"{row['enabled_cycles_per_macro']:.0f} cycles with the enable high per macro")
    if abs(macro_mw - reported_macro) > 0.01:
        fail(f"macro power {macro_mw:.3f} mW does not match the sign-off's {reported_macro:.3f}")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"total_mw": reported_total, "macro_mw": reported_macro, "cells_mw": cells_mw,
                       "clock_network_mw": sums["clock network"], "classes_mw": sums, "edges": edges,
                       "units_mw": {unit: {name: value * 1e3 for name, value in row.items()} for unit, row in split.items()}},
                      handle, indent=1)


if __name__ == "__main__":
    main()
