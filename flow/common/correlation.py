#!/usr/bin/env python3
# Flow and sign-off slack of the same endpoints

import argparse
import re
import statistics
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"correlation: {path}:{number} not understood: {line.strip()}")
            slacks[fields[0].replace("\\", "")] = float(fields[1])
    if not slacks:
        sys.exit(f"correlation: {path} holds no endpoint")
    return slacks


def read_net_capacitance(path):
    totals = {}
    pattern = re.compile(r"\*D_NET\s+(\S+)\s+(\S+)")
    names = {}
    units = 1.0
    with open(path) as source:
        for line in source:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                units = float(value) * {"FF": 1.0, "PF": 1000.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                names = {}
            elif line.startswith("*") and line[1:2].isdigit() and len(line.split()) == 2:
                key, name = line.split()
                names[key] = name
            match = pattern.match(line)
            if match:
                name = names.get(match.group(1), match.group(1)).replace("\\", "")
                totals[name] = float(match.group(2)) * units
    if not totals:
        sys.exit(f"correlation: {path} holds no net")
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="slacks on the flow's parasitics")
    parser.add_argument("--signoff", required=True, help="slacks on the sign-off's parasitics")
    parser.add_argument("--count", type=int, default=300)
    parser.add_argument("--label", required=True)
    parser.add_argument("--flow-spef")
    parser.add_argument("--signoff-spef")
    arguments = parser.parse_args()

    flow = read_slacks(arguments.flow)
    signoff = read_slacks(arguments.signoff)
    missing = [name for name in flow if name not in signoff]
    if len(missing) > len(flow) // 100:
        sys.exit(f"correlation: {len(missing)} of {len(flow)} endpoints have no sign-off slack, such as {missing[:3]}")

    # Compare the worst endpoints of the sign-off's parasitics
    ends = sorted((name for name in signoff if name in flow), key=lambda name: signoff[name])[:arguments.count]
    differences = [flow[name] - signoff[name] for name in ends]
    worst_flow = min(flow[name] for name in flow)
    worst_signoff = min(signoff[name] for name in signoff)
    print(f"correlation: {arguments.label}: {len(ends)} worst endpoints, flow minus sign-off slack "
          f"mean {statistics.mean(differences):+.2f} ps, spread {statistics.pstdev(differences):.2f} ps, "
          f"from {min(differences):+.2f} to {max(differences):+.2f} ps; "
          f"worst slack flow {worst_flow:+.2f} ps, sign-off {worst_signoff:+.2f} ps")
    for name in sorted(ends, key=lambda name: abs(flow[name] - signoff[name]), reverse=True)[:5]:
        print(f"correlation: {arguments.label}:   {name} flow {flow[name]:+.2f} sign-off {signoff[name]:+.2f}")

    # Compare the nets' total capacitance
    if arguments.flow_spef and arguments.signoff_spef:
        flow_caps = read_net_capacitance(arguments.flow_spef)
        signoff_caps = read_net_capacitance(arguments.signoff_spef)
        shared = [name for name in flow_caps if name in signoff_caps and flow_caps[name] > 0]
        if not shared:
            sys.exit("correlation: the two SPEF files share no net")
        for low, high in ((0, 2), (2, 10), (10, 50), (50, 1e9)):
            ratios = [signoff_caps[name] / flow_caps[name] for name in shared if low <= flow_caps[name] < high]
            if ratios:
                print(f"correlation: {arguments.label}: nets of {low:g} to {high:g} fF: {len(ratios)}, "
                      f"sign-off over flow capacitance mean {statistics.mean(ratios):.3f}, "
                      f"median {statistics.median(ratios):.3f}")
        total_flow = sum(flow_caps[name] for name in shared)
        total_signoff = sum(signoff_caps[name] for name in shared)
        print(f"correlation: {arguments.label}: total capacitance of {len(shared)} nets, "
              f"sign-off over flow {total_signoff / total_flow:.3f}")


if __name__ == "__main__":
    main()
