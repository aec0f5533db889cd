#!/usr/bin/env python3
# Supply bump feed points of the block top

import argparse
import re
import sys


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pitch", type=float, default=43.2)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--points", type=int, default=3)
    parser.add_argument("--rows-on-m8-pairs", action="store_true",
                        help="centre each row of bumps between an M8 VDD strap and the VSS strap above it")
    parser.add_argument("--levels", required=True, help="the levels that take the bumps, for the file's title")
    return parser.parse_args()


def read_layout(path):
    """Die size in um, the x centres of each supply net's M9 straps and the y
    centres of its M8 straps."""
    units = 1000.0
    die = None
    straps = {}
    widths = set()
    rails = {}
    net = None
    in_special = False
    with open(path) as layout:
        for line in layout:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) / units for value in match.groups()]
            if line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            if not in_special:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
            match = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and net:
                x1, x2 = int(match.group(2)), int(match.group(4))
                if x1 == x2:
                    straps.setdefault(net, set()).add(x1 / units)
                    widths.add(int(match.group(1)) / units)
            match = re.search(r"M8 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
            if match and net:
                y1, y2 = match.group(2), match.group(4)
                if y2 == "*" or y2 == y1:
                    rails.setdefault(net, set()).add(int(y1) / units)
    if die is None:
        sys.exit(f"bumps: {path} has no die area")
    for name in ("VDD", "VSS"):
        if not straps.get(name):
            sys.exit(f"bumps: {path} has no M9 straps on {name}")
    if len(widths) != 1:
        sys.exit(f"bumps: {path} has M9 straps of {len(widths)} widths, not one")
    for name in ("VDD", "VSS"):
        if not rails.get(name):
            sys.exit(f"bumps: {path} has no M8 straps on {name}")
    return (die, {name: sorted(values) for name, values in straps.items()}, widths.pop(),
            {name: sorted(values) for name, values in rails.items()})


def main():
    arguments = parse_arguments()
    die, straps, strap_width, rails = read_layout(arguments.def_file)
    width = die[2] - die[0]
    height = die[3] - die[1]

    # Lay a checkerboard of bumps on the die, VDD where row and column add up
    # to an even number. Every pad stays inside the die and has a whole strap
    # of each net under it, since the rows alternate the nets. Of the places
    # that give the most columns, the one nearest the centred pattern is
    # taken, in steps of a database unit.
    half = arguments.pad / 2
    reach = half - strap_width / 2

    def covered(x):
        return all(min(abs(strap - x) for strap in straps[net]) <= reach + 1e-9 for net in ("VDD", "VSS"))

    def first_column(count):
        span = (count - 1) * arguments.pitch
        low, high = die[0] + half, die[2] - half - span
        if high < low - 1e-9:
            return None
        centred = die[0] + (width - span) / 2
        best = None
        for step in range(int(round((high - low) * 1000)) + 1):
            x0 = round(low + step / 1000, 3)
            if all(covered(x0 + column * arguments.pitch) for column in range(count)):
                if best is None or abs(x0 - centred) < abs(best - centred) - 1e-9:
                    best = x0
        return best

    columns = int((width - arguments.pad) // arguments.pitch) + 1
    x0 = first_column(columns)
    while x0 is None and columns > 1:
        columns -= 1
        x0 = first_column(columns)
    if x0 is None:
        sys.exit("bumps: no place gives a column of bumps a strap of each net")
    rows = int((height - arguments.pad) // arguments.pitch) + 1
    y0 = die[1] + (height - (rows - 1) * arguments.pitch) / 2

    # Put the rows on the M8 pairs if asked, each row's centre midway between
    # a VDD strap and the VSS strap above it, nearest the centred rows
    if arguments.rows_on_m8_pairs:
        pairs = [vdd + (min(vss for vss in rails["VSS"] if vss > vdd) - vdd) / 2
                 for vdd in rails["VDD"] if any(vss > vdd for vss in rails["VSS"])]
        span = (rows - 1) * arguments.pitch
        fits = [centre for centre in pairs
                if centre - half >= die[1] - 1e-9 and centre + span + half <= die[3] + 1e-9]
        if not fits:
            sys.exit("bumps: no M8 pair can take the first row of bumps")
        y0 = min(fits, key=lambda centre: (abs(centre - y0), centre))
    print(f"bumps: {columns} x {rows} bumps at a pitch of {arguments.pitch} um", file=sys.stderr)

    # Feed each bump's net at points along its nearest strap under the pad
    points = {"VDD": [], "VSS": []}
    for row in range(rows):
        for column in range(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            x = x0 + column * arguments.pitch
            y = y0 + row * arguments.pitch
            strap = min(straps[net], key=lambda centre: abs(centre - x))
            if abs(strap - x) > reach + 1e-9:
                print(f"bumps: no {net} strap under the bump at ({x:.2f}, {y:.2f})", file=sys.stderr)
                continue
            step = arguments.pad / arguments.points
            for index in range(arguments.points):
                offset = (index - (arguments.points - 1) / 2) * step
                points[net].append((strap, y + offset))
    print(f"# Supply bumps of {arguments.levels}")
    print("# Generated by flow/eq_top/bumps.py from the block's final DEF (make bumps);")
    print(f"# do not edit. A checkerboard of {arguments.pad:g} um bumps at a pitch of "
          f"{arguments.pitch:g} um (two M9")
    print("# strap pitches), VDD and VSS alternating, stands as near the die's centre as")
    print("# it can with a whole M9 strap of each net under every pad.")
    if arguments.rows_on_m8_pairs:
        print("# Each row is centred midway between an M8 VDD strap and the VSS strap above")
        print("# it; otherwise the rows are centred on the die.")
    else:
        print("# The rows are centred on the die.")
    print(f"# Each bump feeds the M9 strap of its net under it at {arguments.points} points.")
    print("[power]")
    for net in ("VDD", "VSS"):
        print(f"bumps: {net} fed at {len(points[net])} points", file=sys.stderr)
        entries = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[net])
        print(f"sources.{net} = [{entries}]")


if __name__ == "__main__":
    main()
