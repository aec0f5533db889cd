#!/usr/bin/env python3
# Abstract of a tile against a released one

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout


def covered_area(rects):
    """Area in um2 that a set of rectangles covers, overlaps counted once."""
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def contains(outer, inner):
    """Whether one rectangle lies within another."""
    return (outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6
            and outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6)


def main():
    parser = argparse.ArgumentParser(description="Compare a tile's abstract with a released abstract")
    parser.add_argument("--released", required=True, help="the released abstract")
    parser.add_argument("--abstract", required=True, help="the abstract to compare")
    parser.add_argument("--macro", default="eq_tile")
    parser.add_argument("--same-layers", nargs="*", default=[],
                        help="layers whose obstructions must be the released ones exactly")
    args = parser.parse_args()
    check = layout.Report("abstract")

    check.info(f"reading {args.released} and {args.abstract}")
    released = layout.read_lefs([args.released]).macro(args.macro)
    macro = layout.read_lefs([args.abstract]).macro(args.macro)

    check.expect((macro.width, macro.height) == (released.width, released.height),
                 f"size {macro.width} x {macro.height} um, as released",
                 f"size {macro.width} x {macro.height} um, released {released.width} x {released.height} um")
    check.expect(macro.cell_class == released.cell_class, f"class {macro.cell_class}, as released",
                 f"class {macro.cell_class}, released {released.cell_class}")

    # Compare every pin's direction, use and shapes
    missing = sorted(set(released.pins) - set(macro.pins))
    added = sorted(set(macro.pins) - set(released.pins))
    check.expect(not missing and not added, f"the same {len(macro.pins)} pins",
                 f"pins missing {missing[:5]}, added {added[:5]}")
    # A pin may grow into the tile, never move: each released shape must lie
    # within a shape of the same pin on the same layer
    changed = []
    grown = []
    for name in sorted(set(released.pins) & set(macro.pins)):
        if released.pins[name] != macro.pins[name]:
            changed.append(name)
            continue
        old_shapes = sorted(released.pin_shapes[name])
        new_shapes = sorted(macro.pin_shapes[name])
        if old_shapes == new_shapes:
            continue
        kept = all(any(layer == new_layer and contains(new_rect, rect) for new_layer, new_rect in new_shapes)
                   for layer, rect in old_shapes)
        inside = all(contains((0.0, 0.0, macro.width, macro.height), rect) for _, rect in new_shapes)
        if kept and inside and len(new_shapes) == len(old_shapes):
            grown.append(f"{name} {new_shapes}")
        else:
            changed.append(name)
    check.expect(not changed, "every pin keeps its direction, use, layer and released shapes",
                 f"{len(changed)} pins differ, such as {changed[:5]}")
    for line in grown:
        check.info(f"pin grown into the tile: {line}")

    # Compare the obstructions layer by layer
    layers = sorted({layer for layer, _ in released.obstructions + macro.obstructions})
    for layer in layers:
        old = [rect for name, rect in released.obstructions if name == layer]
        new = [rect for name, rect in macro.obstructions if name == layer]
        old_area = covered_area(old)
        new_area = covered_area(new)
        same = sorted(old) == sorted(new)
        check.info(f"{layer}: {len(old)} rectangles over {old_area:.1f} um2 released, "
                   f"{len(new)} over {new_area:.1f} um2 now{', the same shapes' if same else ''}")
        check.expect(bool(new) == bool(old), f"{layer} is obstructed as released",
                     f"{layer} is obstructed in one abstract only")
        if layer in args.same_layers:
            check.expect(same, f"{layer} keeps the released obstructions exactly",
                         f"{layer} obstructions differ from the released ones")
    for layer in args.same_layers:
        if layer not in layers:
            check.fail(f"{layer} has no obstruction in either abstract")
    return check.finish()


if __name__ == "__main__":
    layout.run(main)
