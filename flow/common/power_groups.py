#!/usr/bin/env python3
"""Power by group and clock tree shape"""

import argparse
import collections
import csv
import json
import re
import sys

CLOCK_OUTPUTS = {"Y", "GCLK"}
CLOCK_INPUTS = {"A", "CLK"}


def fail(message):
    print(f"power_groups: {message}: FAIL", file=sys.stderr)
    sys.exit(1)


def def_statements(path, section):
    """Yield the statements of one DEF section, each as a token list"""
    inside = False
    tokens = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == section:
                    inside = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                return
            for word in words:
                if word == ";":
                    if tokens:
                        yield tokens
                    tokens = []
                else:
                    tokens.append(word)
    if not inside:
        fail(f"{path} has no {section} section")
    fail(f"{path}: the {section} section does not end")


def read_layout(path):
    """Masters of the components, and the pins of each clock net"""
    masters = {}
    for tokens in def_statements(path, "COMPONENTS"):
        if tokens[0] != "-" or len(tokens) < 3:
            fail(f"{path}: unparsed component {' '.join(tokens[:4])}")
        masters[tokens[1]] = tokens[2]
    clock_nets = {}
    for tokens in def_statements(path, "NETS"):
        if tokens[0] != "-":
            fail(f"{path}: unparsed net {' '.join(tokens[:4])}")
        if "USE" not in tokens or tokens[tokens.index("USE") + 1] != "CLOCK":
            continue
        pins = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            pins.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        clock_nets[tokens[1]] = pins
    if not masters:
        fail(f"{path} places no component")
    if not clock_nets:
        fail(f"{path} has no net of USE CLOCK")
    return masters, clock_nets


def kind_of(master):
    base = re.sub(r"_ASAP7_75t_\w+$", "", master)
    if base.startswith(("SDFH", "SDFL", "DFF", "ASYNC")):
        return "flop", base
    if base.startswith("ICG"):
        return "icg", base
    if base.startswith(("BUF", "INV", "HB")):
        return "bufinv", base
    if base.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "physical", base
    return "logic", base


def tree_shape(masters, clock_nets):
    """Tree cells, the sinks of each leaf driver and the depth of the tree"""
    driver_of = {}
    loads_of = {}
    for net, pins in clock_nets.items():
        drivers = [inst for inst, pin in pins if inst != "PIN" and pin in CLOCK_OUTPUTS]
        roots = [pin for inst, pin in pins if inst == "PIN"]
        if len(drivers) + len(roots) != 1:
            continue
        source = drivers[0] if drivers else "PIN " + roots[0]
        loads = [(inst, pin) for inst, pin in pins if inst != "PIN" and (inst, pin) != (source, "Y")
                 and pin in CLOCK_INPUTS | {"CLK"} and inst != source]
        loads_of[source] = loads
        for inst, _ in loads:
            driver_of[inst] = source
    tree_cells = {source for source in loads_of if not source.startswith("PIN ")}
    leaf_sinks = {}
    for source, loads in loads_of.items():
        sinks = [inst for inst, _ in loads if kind_of(masters.get(inst, ""))[0] in ("flop", "icg")
                 or inst not in masters]
        if sinks:
            leaf_sinks[source] = len(sinks)
    depth = {}

    def level(inst):
        if inst in depth:
            return depth[inst]
        depth[inst] = 0
        above = driver_of.get(inst)
        value = 0 if above is None or above.startswith("PIN ") else level(above) + 1
        depth[inst] = value
        return value

    sink_levels = collections.Counter()
    for inst, master in masters.items():
        kind = kind_of(master)[0]
        if kind == "flop" and inst in driver_of:
            sink_levels[level(driver_of[inst]) + 1 if not driver_of[inst].startswith("PIN ") else 0] += 1
    return tree_cells, leaf_sinks, sink_levels


def main():
    parser = argparse.ArgumentParser(description="Power by group from the sign-off's instance table")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the level")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the level's sign-off run")
    parser.add_argument("--report", help="report.json of the same run, for its totals and the hardened blocks")
    parser.add_argument("--label", default="", help="name of the layout in the table's title")
    args = parser.parse_args()

    print(f"power_groups: reading {args.layout}")
    masters, clock_nets = read_layout(args.layout)
    tree_cells, leaf_sinks, sink_levels = tree_shape(masters, clock_nets)
    print(f"power_groups: {len(tree_cells)} cells drive clock nets, {len(leaf_sinks)} of them registers")

    groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
    leakage = 0.0
    total = 0.0
    seen = 0
    with open(args.instances) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for column in ("instance", "cell", "leakage_w", "total_w"):
            if column not in (rows.fieldnames or []):
                fail(f"{args.instances} has no column {column}")
        for row in rows:
            name = row["instance"]
            kind, base = kind_of(row["cell"])
            if kind == "physical":
                continue
            seen += 1
            power = float(row["total_w"]) * 1e3
            leak = float(row["leakage_w"]) * 1e3
            leakage += leak
            total += power
            if kind in ("bufinv", "logic") and name in tree_cells:
                key = ("clock network", f"tree {base}")
            elif kind == "icg":
                key = ("clock network", f"clock gate {base}")
            elif kind == "flop":
                key = ("flip-flops", base)
            elif kind == "bufinv":
                key = ("other logic", f"buffers and inverters {base[:3]}")
            elif name in masters or kind == "logic":
                key = ("other logic", "logic")
            else:
                key = ("other", row["cell"])
            entry = groups[key]
            entry[0] += 1
            entry[1] += power
            entry[2] += leak
    if not seen:
        fail(f"{args.instances} lists no instance")

    hardened = 0.0
    if args.report:
        with open(args.report) as handle:
            figures = json.load(handle).get("figures", {})
        if "power_mw" not in figures:
            fail(f"{args.report} has no power_mw figure")
        hardened = figures.get("macro_power_mw", 0.0)

    print()
    print(f"Power by group{': ' + args.label if args.label else ''} (mW, workload at TT)")
    print()
    print(f"{'Group':16s} {'Cells':32s} {'Count':>7s} {'Power':>8s} {'Leakage':>8s}")
    for group in ("clock network", "flip-flops", "other logic", "other"):
        keys = sorted(key for key in groups if key[0] == group)
        if not keys:
            continue
        count = sum(groups[key][0] for key in keys)
        power = sum(groups[key][1] for key in keys)
        leak = sum(groups[key][2] for key in keys)
        print(f"{group:16s} {'all':32s} {count:7d} {power:8.3f} {leak:8.4f}")
        for key in keys:
            entry = groups[key]
            print(f"{'':16s} {key[1]:32s} {entry[0]:7d} {entry[1]:8.3f} {entry[2]:8.4f}")
    if hardened:
        print(f"{'hardened blocks':16s} {'from their own runs':32s} {'':7s} {hardened:8.3f}")
    print(f"{'leakage':16s} {'all cells':32s} {'':7s} {leakage:8.4f}")
    print(f"{'total':16s} {'own cells':32s} {seen:7d} {total:8.3f}")
    if hardened:
        print(f"{'total':16s} {'with hardened blocks':32s} {'':7s} {total + hardened:8.3f}")

    sizes = sorted(leaf_sinks.values())
    print()
    print("Clock tree")
    print(f"  cells driving clock nets: {len(tree_cells)}")
    print(f"  drivers of registers: {len(sizes)}, sinks each: least {sizes[0]}, "
          f"mean {sum(sizes) / len(sizes):.1f}, most {sizes[-1]}")
    levels = ", ".join(f"{level}: {count}" for level, count in sorted(sink_levels.items()))
    print(f"  flops by cells above them: {levels}")


if __name__ == "__main__":
    main()
