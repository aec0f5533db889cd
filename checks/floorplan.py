#!/usr/bin/env python3
# Floorplan of the tile and of the block

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout

TILE_UTILIZATION_PCT = 58.0
UTILIZATION_TOLERANCE_PCT = 1.0
BLOCK_ASPECT = 2.0
ASPECT_TOLERANCE = 0.1
CHANNEL_MAX_UM = 12.0
TILE_ROWS, TILE_COLUMNS = 2, 8

TILE_SIDES = [
    (r"(samp_|cfg_|err_|scan_)", "south"),
    (r"(clk|rst_n)$", "south"),
    (r"sym_", "north"),
]
AHB_PORTS = ("hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hmastlock",
             "hwdata", "hready", "hrdata", "hreadyout", "hresp")
TOP_SIDES = [
    (r"samp_", "south"),
    (r"sym_", "north"),
    (r"(" + "|".join(AHB_PORTS) + r")(\[\d+\])?$", "west"),
    (r"(clk|hclk|rst_n|hresetn|scan_en)$", "west"),
    (r"(scan_in|scan_out|tile_scan_in|tile_scan_out)\[\d+\]$", "west"),
]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def box_of(design):
    points = design.die
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), True
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    rectangular = len(points) == 4 and len(xs) == 2 and len(ys) == 2
    return (xs[0], ys[0], xs[-1], ys[-1]), rectangular


def sides_touched(box, die, slack):
    sides = []
    if box[1] <= die[1] + slack:
        sides.append("south")
    if box[3] >= die[3] - slack:
        sides.append("north")
    if box[0] <= die[0] + slack:
        sides.append("west")
    if box[2] >= die[2] - slack:
        sides.append("east")
    return sides


def check_pin_sides(design, rules, report):
    die, _ = box_of(design)
    wrong = []
    placed = 0
    for name, port in sorted(design.ports.items()):
        if port.use in ("POWER", "GROUND"):
            continue
        side = next((side for pattern, side in rules if re.match(pattern, name)), None)
        if side is None:
            report.fail(f"pin {name} has no edge in the plan")
            continue
        box = design.port_box(port)
        if box is None:
            report.fail(f"pin {name} is not placed")
            continue
        placed += 1
        touched = sides_touched(box, die, 1)
        if side not in touched:
            wrong.append(f"{name} on {'/'.join(touched) or 'no edge'}, planned {side}")
    for line in wrong[:10]:
        report.fail(f"pin {line}")
    report.expect(not wrong and placed > 0, f"{placed} signal pins on their planned edges",
                  f"{len(wrong)} pins off their planned edges")


def read_settings(paths):
    text = ""
    for path in paths:
        with open(path) as handle:
            text += re.sub(r"#[^\n]*", "", handle.read()) + "\n"
    return text


def routing_layers(text):
    """Highest signal and clock layers that the flow's settings allow."""
    found = {}
    for match in re.finditer(r"set_routing_layers([^\n]*)", text):
        for kind in ("signal", "clock"):
            layers = re.search(r"-" + kind + r"\s+\{?\s*(M\d)\s*-\s*(M\d)", match.group(1))
            if layers:
                found.setdefault(kind, []).append((layers.group(1), layers.group(2)))
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER",
                 "MAX_CLK_ROUTING_LAYER"):
        for match in re.finditer(name + r"\)?\s*\??=?\s*\"?(M\d)\b", text):
            found.setdefault(name, []).append(match.group(1))
    return found


def check_routing_layers(text, top_layer, report):
    found = routing_layers(text)
    if not found:
        report.fail("the flow's settings name no routing layers")
        return
    limit = LAYER_ORDER.index(top_layer)
    for kind, entries in sorted(found.items()):
        for entry in entries:
            high = entry[1] if isinstance(entry, tuple) else entry
            label = f"{entry[0]}-{entry[1]}" if isinstance(entry, tuple) else entry
            if kind.startswith("MIN"):
                continue
            report.expect(LAYER_ORDER.index(high) <= limit,
                          f"{kind} routing {label}, within M1 to {top_layer}",
                          f"{kind} routing {label} goes above {top_layer}")
    signal_tops = [entry[1] for entry in found.get("signal", [])] + found.get("MAX_ROUTING_LAYER", [])
    report.expect(top_layer in signal_tops, f"signal routing reaches {top_layer}",
                  f"signal routing never reaches {top_layer} ({signal_tops})")


# Tile

def cell_area(design, library, components=None):
    area = 0.0
    left_out = 0
    for component in (components or design.components.values()):
        if layout.is_physical(component.master):
            left_out += 1
            continue
        macro = library.macro(component.master)
        area += macro.width * macro.height
    return area, left_out


def check_tile(arguments, library, report):
    report.info(f"reading {arguments.def_file}")
    design = layout.read_def(arguments.def_file, with_nets=False)
    die, rectangular = box_of(design)
    width = design.microns(die[2] - die[0])
    height = design.microns(die[3] - die[1])
    report.expect(rectangular, f"tile outline {width:.3f} x {height:.3f} um, a rectangle",
                  f"tile outline has {len(design.die)} corners, not a rectangle")
    if arguments.outline:
        want_width, want_height = arguments.outline
        report.expect(abs(width - want_width) < 0.0005 and abs(height - want_height) < 0.0005,
                      f"tile outline is the released {want_width:.3f} x {want_height:.3f} um",
                      f"tile outline {width:.3f} x {height:.3f} um is not the released "
                      f"{want_width:.3f} x {want_height:.3f} um")

    # Utilization at the floorplan stage
    stage = layout.read_def(arguments.floorplan_def, with_nets=False) \
        if arguments.floorplan_def else design
    core = stage.row_area(library)
    area, left_out = cell_area(stage, library)
    utilization = 100.0 * area / core
    report.info(f"utilization from {stage.path}: {area:.1f} um2 of cells in {core:.1f} um2 "
                f"of rows ({left_out} fill, tap and decap cells left out)")
    if arguments.kept_outline:
        # A speed grade that keeps the released outline holds its own cells
        # in it, at a utilization of its own, which is reported
        report.info(f"utilization {utilization:.2f}% in the released outline, which this grade keeps "
                    f"(planned {TILE_UTILIZATION_PCT:g}% for the grade that sized it)")
    else:
        report.info(f"tolerance {UTILIZATION_TOLERANCE_PCT:g} point: the core is rounded to whole "
                    "rows and sites")
        report.expect(abs(utilization - TILE_UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                      f"utilization {utilization:.2f}%, planned {TILE_UTILIZATION_PCT:g}%",
                      f"utilization {utilization:.2f}% is not {TILE_UTILIZATION_PCT:g}% "
                      f"+-{UTILIZATION_TOLERANCE_PCT:g}")

    check_pin_sides(design, TILE_SIDES, report)
    check_m6_bands(design, report)
    check_routing_layers(read_settings(arguments.settings), "M6", report)


def m6_bands(design):
    """Full-width M6 routing blockages, merged, in database units of y."""
    die, _ = box_of(design)
    spans = []
    for blockage in design.blockages:
        if blockage["kind"] != "LAYER" or blockage["layer"] != "M6":
            continue
        for x1, y1, x2, y2 in blockage["rects"]:
            if x1 <= die[0] and x2 >= die[2]:
                spans.append((y1, y2))
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], high))
        else:
            merged.append((low, high))
    return merged


def check_m6_bands(design, report):
    bands = m6_bands(design)
    tracks = [track for track in design.tracks if track["axis"] == "Y" and "M6" in track["layers"]]
    if not tracks:
        report.fail("the DEF has no M6 tracks, so the free share cannot be counted")
        return
    positions = [track["start"] + step * track["step"] for track in tracks
                 for step in range(track["count"])]
    free = sum(1 for y in positions if any(low <= y <= high for low, high in bands))
    share = free / len(positions)
    heights = [design.microns(high - low) for low, high in bands]
    if heights:
        report.info(f"M6 bands: {len(bands)} full-width routing blockages, "
                    f"{min(heights):.2f} to {max(heights):.2f} um high")
    else:
        report.info("M6 bands: none")
    report.expect(3 * free >= len(positions) - 2,
                  f"{free} of {len(positions)} M6 tracks ({100 * share:.1f}%) left to the block",
                  f"only {free} of {len(positions)} M6 tracks ({100 * share:.1f}%) are in "
                  "blocked bands, less than a third")


def check_tile_abstract(arguments, library, report):
    report.info(f"reading {arguments.def_file} and the abstract {arguments.abstract}")
    design = layout.read_def(arguments.def_file, with_nets=False)
    abstract = layout.read_lefs([arguments.abstract])
    if arguments.tile not in abstract.macros:
        report.fail(f"{arguments.abstract} has no macro {arguments.tile}")
        return
    macro = abstract.macros[arguments.tile]
    die, _ = box_of(design)
    width = design.microns(die[2] - die[0])
    height = design.microns(die[3] - die[1])
    report.expect(abs(macro.width - width) < 0.001 and abs(macro.height - height) < 0.001,
                  f"abstract is {macro.width} x {macro.height} um, as the layout",
                  f"abstract size {macro.width} x {macro.height} um differs from the layout's "
                  f"{width:.3f} x {height:.3f} um")
    bands = [(design.microns(low - die[1]), design.microns(high - die[1]))
             for low, high in m6_bands(design)]
    if not bands:
        report.fail("the layout has no M6 bands to compare the abstract with")
        return
    blocked = [rect for layer, rect in macro.obstructions
               if layer == "M6" and any(rect[1] < high and rect[3] > low for low, high in bands)]
    report.expect(not blocked, f"no M6 obstruction of the abstract lies in the {len(bands)} bands",
                  f"{len(blocked)} M6 obstructions of the abstract lie in the bands, "
                  f"such as {blocked[0] if blocked else ''}")


# Block

def tile_index(name):
    match = re.search(r"u_tile_(\d+)$", layout.unescape(name))
    return int(match.group(1)) if match else None


def check_top(arguments, library, report):
    report.info(f"reading {arguments.def_file}")
    design = layout.read_def(arguments.def_file, with_nets=False)
    die, rectangular = box_of(design)
    width = design.microns(die[2] - die[0])
    height = design.microns(die[3] - die[1])
    aspect = width / height
    report.expect(rectangular, f"block outline {width:.2f} x {height:.2f} um, a rectangle",
                  f"block outline has {len(design.die)} corners, not a rectangle")
    report.info(f"aspect tolerance {ASPECT_TOLERANCE:g}: the specification asks for 1.9:1 to 2.1:1")
    report.expect(abs(aspect - BLOCK_ASPECT) <= ASPECT_TOLERANCE,
                  f"aspect {aspect:.3f}:1, planned {BLOCK_ASPECT:g}:1",
                  f"aspect {aspect:.3f}:1 is not {BLOCK_ASPECT:g}:1 +-{ASPECT_TOLERANCE:g}")

    # Tile array
    tiles = {}
    for name, component in design.components.items():
        if component.master == arguments.tile:
            index = tile_index(name)
            if index is None:
                report.fail(f"tile instance {name} is not named u_tile_N")
                continue
            tiles[index] = component
    expected = TILE_ROWS * TILE_COLUMNS
    if sorted(tiles) != list(range(expected)):
        report.fail(f"tile instances {sorted(tiles)}, expected u_tile_0 to u_tile_{expected - 1}")
        return
    macro = library.macro(arguments.tile)
    report.info(f"{arguments.tile} is {macro.width:.3f} x {macro.height:.3f} um in its LEF")
    boxes = {}
    for index, component in tiles.items():
        if component.status not in ("PLACED", "FIXED"):
            report.fail(f"u_tile_{index} is not placed")
            return
        boxes[index] = layout.component_box(component, round(macro.width * design.units),
                                            round(macro.height * design.units))
    turned = [f"u_tile_{index} {component.orient}" for index, component in sorted(tiles.items())
              if component.orient != "N"]
    report.expect(not turned, f"all {expected} tiles R0", f"tiles not R0: {', '.join(turned)}")
    check_array(design, boxes, report)
    check_pin_sides(design, TOP_SIDES, report)
    check_keep_outs(design, library, tiles, boxes, report)
    settings = read_settings(arguments.settings)
    check_routing_layers(settings, "M7", report)
    if arguments.least_west_column:
        check_west_column(design, library, tiles, boxes, settings, report)


def check_array(design, boxes, report):
    rows = [[boxes[row * TILE_COLUMNS + column] for column in range(TILE_COLUMNS)]
            for row in range(TILE_ROWS)]
    in_order = True
    for row_number, row in enumerate(rows):
        if len({box[1] for box in row}) != 1:
            report.fail(f"row {row_number} tiles are not at one height")
            in_order = False
        if any(right[0] <= left[0] for left, right in zip(row, row[1:])):
            report.fail(f"row {row_number} tiles do not run west to east in subcarrier order")
            in_order = False
    if rows[1][0][1] <= rows[0][0][1]:
        report.fail("tiles 8 to 15 are not above tiles 0 to 7")
        in_order = False
    for column in range(TILE_COLUMNS):
        if rows[0][column][0] != rows[1][column][0]:
            report.fail(f"u_tile_{column + TILE_COLUMNS} does not stand above u_tile_{column}")
            in_order = False
    report.expect(in_order, "two rows of eight, subcarriers 0 to 7 south, 8 to 15 above them",
                  "tile array is not in subcarrier order")

    # Channels between neighbours
    gaps = []
    for row in rows:
        gaps += [design.microns(right[0] - left[2]) for left, right in zip(row, row[1:])]
    gaps += [design.microns(upper[1] - lower[3]) for lower, upper in zip(rows[0], rows[1])]
    report.expect(min(gaps) >= 0 and max(gaps) <= CHANNEL_MAX_UM,
                  f"channels {min(gaps):.2f} to {max(gaps):.2f} um, at most {CHANNEL_MAX_UM:g}",
                  f"channels run from {min(gaps):.2f} to {max(gaps):.2f} um, "
                  f"limit 0 to {CHANNEL_MAX_UM:g}")


def setting(text, name):
    match = re.search(r"^\s*set\s+" + name + r"\s+([0-9.]+)\s*$", text, re.M)
    if not match:
        raise ValueError(f"the flow's settings give no value of {name}")
    return float(match.group(1))


def check_west_column(design, library, tiles, boxes, settings, report):
    """West column no wider than the least width or what its cells and pins need."""
    least = setting(settings, "west_column_least")
    utilization = setting(settings, "strip_utilization")
    grid = setting(settings, "x_grid")
    halo = setting(settings, "tile_halo")
    margin = setting(settings, "core_margin")
    pin_step = setting(settings, "west_pin_step")
    die, _ = box_of(design)
    array_west = min(box[0] for box in boxes.values())
    core_west = die[0] + round(margin * design.units)
    core_height = design.microns(die[3] - die[1]) - 2 * margin
    width = design.microns(array_west - core_west) - halo
    report.info(f"west column {width:.2f} um wide and {core_height:.2f} um tall, least width "
                f"{least:g} um, strip utilization {utilization:g}")

    # Sort the column's cells
    tile_names = {component.name for component in tiles.values()}
    areas = {"repeaters and clock buffers": 0.0, "logic and registers": 0.0,
             "taps, fill and decaps": 0.0}
    counts = dict.fromkeys(areas, 0)
    for name, component in design.components.items():
        if name in tile_names or component.status not in ("PLACED", "FIXED"):
            continue
        macro = library.macro(component.master)
        box = layout.component_box(component, round(macro.width * design.units),
                                   round(macro.height * design.units))
        if box[2] > array_west - round(halo * design.units):
            continue
        if layout.is_physical(component.master):
            kind = "taps, fill and decaps"
        elif layout.is_pass_through(component.master):
            kind = "repeaters and clock buffers"
        else:
            kind = "logic and registers"
        areas[kind] += macro.width * macro.height
        counts[kind] += 1
    for kind in areas:
        report.info(f"west column holds {counts[kind]} {kind} in {areas[kind]:.1f} um2")
    if counts["logic and registers"] + counts["repeaters and clock buffers"] == 0:
        report.fail("no cell of the top stands in the west column")
        return
    placed = areas["logic and registers"] + areas["repeaters and clock buffers"]
    need = placed / utilization / core_height
    allowed = math.ceil(max(least, need) / grid - 1e-9) * grid
    report.expect(width <= allowed + 0.0005,
                  f"west column {width:.2f} um, within the {allowed:.2f} um that its least width "
                  f"and its {placed:.1f} um2 of cells at {utilization:g} need",
                  f"west column {width:.2f} um is wider than the {allowed:.2f} um that its least "
                  f"width and its {placed:.1f} um2 of cells at {utilization:g} need")

    # Strips south and north of the array at their least heights
    south_least = setting(settings, "south_strip_least")
    north_least = setting(settings, "north_strip_least")
    core_south = die[1] + round(margin * design.units)
    core_north = die[3] - round(margin * design.units)
    south = design.microns(min(box[1] for box in boxes.values()) - core_south) - halo
    north = design.microns(core_north - max(box[3] for box in boxes.values())) - halo
    report.expect(south >= south_least - 0.0005,
                  f"south strip {south:.2f} um, at least {south_least:g}",
                  f"south strip {south:.2f} um is under its least of {south_least:g} um")
    report.expect(north >= north_least - 0.0005,
                  f"north strip {north:.2f} um, at least {north_least:g}",
                  f"north strip {north:.2f} um is under its least of {north_least:g} um")

    # Pins on the west edge at their pitch
    pins = 0
    for port in design.ports.values():
        if port.use in ("POWER", "GROUND"):
            continue
        box = design.port_box(port)
        if box is not None and "west" in sides_touched(box, die, 1):
            pins += 1
    span = pins * pin_step
    report.expect(0 < span <= core_height,
                  f"{pins} west pins at {pin_step:g} um take {span:.1f} um of the {core_height:.2f} um edge",
                  f"{pins} west pins at {pin_step:g} um need {span:.1f} um of a {core_height:.2f} um edge")


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def check_keep_outs(design, library, tiles, boxes, report):
    array = (min(box[0] for box in boxes.values()), min(box[1] for box in boxes.values()),
             max(box[2] for box in boxes.values()), max(box[3] for box in boxes.values()))
    tile_names = {component.name for component in tiles.values()}
    inside, in_channels, wrong_kind = [], 0, []
    for name, component in design.components.items():
        if name in tile_names:
            continue
        macro = library.macro(component.master)
        if macro.cell_class.startswith("BLOCK"):
            report.fail(f"{name} ({component.master}) is a block other than a tile")
            continue
        if component.status not in ("PLACED", "FIXED"):
            report.fail(f"cell {name} is not placed")
            continue
        box = layout.component_box(component, round(macro.width * design.units),
                                   round(macro.height * design.units))
        if any(overlaps(box, tile) for tile in boxes.values()):
            inside.append(name)
        elif overlaps(box, array):
            in_channels += 1
            master = component.master
            if not (layout.is_pass_through(master) or layout.is_physical(master)):
                wrong_kind.append(f"{name} ({master})")
    report.expect(not inside, "no standard cell overlaps a tile",
                  f"{len(inside)} standard cells overlap tiles, such as {inside[:3]}")
    report.expect(not wrong_kind,
                  f"{in_channels} cells in the channels, all repeaters, clock buffers or "
                  "physical cells",
                  f"{len(wrong_kind)} logic cells stand in the channels, such as {wrong_kind[:3]}")

    # Placement blockages and halos around the tiles
    kept = 0
    blockages = [rect for blockage in design.blockages if blockage["kind"] == "PLACEMENT"
                 for rect in blockage["rects"]]
    for index, box in sorted(boxes.items()):
        component = tiles[index]
        covered = any(rect[0] <= box[0] and rect[1] <= box[1] and rect[2] >= box[2]
                      and rect[3] >= box[3] for rect in blockages)
        if component.halo or covered:
            kept += 1
    report.info(f"{len(blockages)} placement blockages in the DEF")
    report.expect(kept == len(boxes), f"every tile has a halo or a placement blockage",
                  f"{len(boxes) - kept} tiles have neither a halo nor a placement blockage")


def main():
    parser = argparse.ArgumentParser(description="Floorplan targets of the tile and the block")
    parser.add_argument("level", choices=["tile", "tile-abstract", "top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan-def", help="tile DEF at the floorplan stage")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--abstract", help="the tile's abstract LEF")
    parser.add_argument("--settings", nargs="*", default=[], help="the flow's settings files")
    parser.add_argument("--tile", default="eq_tile")
    parser.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="the tile's released die outline in um, which it must keep")
    parser.add_argument("--kept-outline", action="store_true",
                        help="the grade keeps the released outline (--outline) and its "
                             "utilization is reported rather than held to the plan")
    parser.add_argument("--least-west-column", action="store_true",
                        help="hold the block's west column to its least width, or to what its "
                             "cells need at the strip utilization, as on the compact outline")
    arguments = parser.parse_args()

    report = layout.Report(f"floorplan {arguments.level}")
    report.info(f"reading {len(arguments.lef)} LEF files")
    library = layout.read_lefs(arguments.lef)
    if arguments.kept_outline and not arguments.outline:
        parser.error("--kept-outline needs --outline")
    if arguments.level == "tile":
        check_tile(arguments, library, report)
    elif arguments.level == "tile-abstract":
        if not arguments.abstract:
            parser.error("tile-abstract needs --abstract")
        check_tile_abstract(arguments, library, report)
    else:
        check_top(arguments, library, report)
    return report.finish()


if __name__ == "__main__":
    layout.run(main)
