#!/usr/bin/env python3
# Pins and supply of the block's abstract

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan
import layout

SUPPLY_LAYERS = ("M8", "M9")
TOP_SIGNAL_LAYER = "M7"
EDGE_SLACK_UM = 0.01


def setting(text, name):
    match = re.search(r"^\s*set\s+" + name + r"\s+(\S+)", text, re.MULTILINE)
    if not match:
        raise layout.ParseError(f"the settings do not set {name}")
    return match.group(1)


def netlist_ports(path, module):
    """Port bits of the module, with each bus bit named as the LEF names it."""
    with layout.open_text(path) as handle:
        text = handle.read()
    start = text.find(f"module {module}")
    if start < 0:
        raise layout.ParseError(f"{path} has no module {module}")
    end = text.find("endmodule", start)
    ports = set()
    pattern = r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);"
    for match in re.finditer(pattern, text[start:end], re.MULTILINE):
        for name in match.group(5).split(","):
            name = layout.unescape(name.strip())
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
    return ports


def main():
    parser = argparse.ArgumentParser(description="Pin edges, pin layers and supply pins of the block's LEF")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--settings", required=True, help="the block's layout settings")
    parser.add_argument("--netlist", help="the block's netlist, whose ports the LEF must hold")
    parser.add_argument("--block", default="eq_top")
    arguments = parser.parse_args()

    report = layout.Report("block_lef")
    report.info(f"reading {arguments.lef}")
    library = layout.read_lefs([arguments.lef])
    if arguments.block not in library.macros:
        report.fail(f"{arguments.lef} has no macro {arguments.block}")
        return report.finish()
    macro = library.macros[arguments.block]
    report.info(f"{arguments.block} is {macro.width:.3f} x {macro.height:.3f} um, class {macro.cell_class}")
    die = (0.0, 0.0, macro.width, macro.height)

    # Expected layer of each edge, from the pin placement settings
    with open(arguments.settings) as handle:
        settings = handle.read()
    vertical = setting(settings, "vertical_pin_layer")
    horizontal = setting(settings, "horizontal_pin_layer")
    edge_layers = {"south": vertical, "north": vertical, "west": horizontal, "east": horizontal}
    report.info(f"pins planned on {vertical} on the south and north edges and on {horizontal} on the west edge")

    # Signal pins by edge and layer
    counts = Counter()
    wrong = []
    signals = {name: shapes for name, shapes in macro.pin_shapes.items()
               if macro.pins[name][1] not in ("POWER", "GROUND")}
    for name, shapes in sorted(signals.items()):
        side = next((side for pattern, side in floorplan.TOP_SIDES if re.match(pattern, name)), None)
        if side is None:
            wrong.append(f"{name} has no edge in the plan")
            continue
        if not shapes:
            wrong.append(f"{name} has no shape")
            continue
        for layer, rect in shapes:
            touched = floorplan.sides_touched(rect, die, EDGE_SLACK_UM)
            counts[("/".join(touched) or "no", layer)] += 1
            if side not in touched:
                wrong.append(f"{name} on {'/'.join(touched) or 'no edge'} at {rect}, planned {side}")
            elif layer != edge_layers[side]:
                wrong.append(f"{name} on {layer}, planned {edge_layers[side]}")
    for (side, layer), count in sorted(counts.items()):
        report.info(f"{count} signal pin shapes on the {side} edge on {layer}")
    for line in wrong[:10]:
        report.fail(line)
    report.expect(not wrong and signals, f"{len(signals)} signal pins on their planned edges and layers",
                  f"{len(wrong)} signal pins off their planned edges or layers")
    above = [name for name, shapes in signals.items()
             if any(floorplan.LAYER_ORDER.index(layer) > floorplan.LAYER_ORDER.index(TOP_SIGNAL_LAYER)
                    for layer, _ in shapes)]
    report.expect(not above, f"no signal pin above {TOP_SIGNAL_LAYER}",
                  f"{len(above)} signal pins above {TOP_SIGNAL_LAYER}, such as {above[:3]}")

    # Ports of the netlist
    if arguments.netlist:
        ports = netlist_ports(arguments.netlist, arguments.block)
        missing = sorted(ports - set(signals))
        extra = sorted(set(signals) - ports)
        report.expect(not missing and not extra, f"the LEF holds exactly the {len(ports)} ports of the netlist",
                      f"the LEF lacks {len(missing)} ports of the netlist {missing[:3]} "
                      f"and {len(extra)} pins that the netlist lacks {extra[:3]}")

    # Supply pins on the mesh
    for use, net in (("POWER", "VDD"), ("GROUND", "VSS")):
        pins = [name for name, (direction, pin_use) in macro.pins.items() if pin_use == use]
        if not report.expect(pins == [net], f"{net} is the block's {use.lower()} pin",
                             f"the {use.lower()} pins are {pins}, not {net} alone"):
            continue
        layers = Counter(layer for layer, _ in macro.pin_shapes[net])
        report.info(f"{net} pin shapes by layer: "
                    + (", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())) or "none"))
        for layer in SUPPLY_LAYERS:
            report.expect(layers[layer] > 0, f"{net} has {layers[layer]} pin shapes on {layer}",
                          f"{net} has no pin shape on {layer}")
    return report.finish()


if __name__ == "__main__":
    layout.run(main)
