#!/usr/bin/env python3
# Self-test of the floorplan, scan, Vt, abstract and reset checks, and of the hand-off SDC writer

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import layout
import selftest_layouts as samples


# Faults planted in a copy of a good input

def die_of(text):
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    return tuple(int(value) for value in match.groups())


def move_pin(text, name, side):
    """Moves a pin to the middle of another edge."""
    x1, y1, x2, y2 = die_of(text)
    pattern = re.compile(r"(- " + re.escape(name) + r" \+ NET .*?\+ LAYER \S+ \( (-?\d+) (-?\d+) \) "
                         r"\( (-?\d+) (-?\d+) \).*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \w+)",
                         re.S)
    match = pattern.search(text)
    if not match:
        raise ValueError(f"pin {name} not found")
    half_height = (int(match.group(5)) - int(match.group(3))) // 2
    x = (x1 + x2) // 2 + 1000
    y = y1 + half_height if side == "south" else y2 - half_height
    return text[:match.start()] + match.group(1) + f"{x} {y}" + match.group(8) + text[match.end():]


def crowd_rows(text, utilization_pct, planned_pct=58.0):
    """Narrows every row, so the same cells fill more of the core."""
    factor = planned_pct / utilization_pct
    changed = re.sub(r"(\nROW \S+ \S+ -?\d+ -?\d+ \w+ DO )(\d+)",
                     lambda match: match.group(1) + str(int(int(match.group(2)) * factor)), text)
    if changed == text:
        raise ValueError("no ROW statements to narrow")
    return changed


def drop_m6_bands(text):
    changed = re.sub(r"\n\s*- LAYER M6 RECT[^;]*;", "", text)
    if changed == text:
        raise ValueError("no M6 routing blockage to drop")
    return changed


def raise_routing(text):
    changed = re.sub(r"(-signal\s+\{?\s*M\d\s*-\s*)M6", r"\g<1>M7", text)
    changed = re.sub(r"(MAX_ROUTING_LAYER\)?\s*\??=?\s*\"?)M6", r"\g<1>M7", changed)
    if changed == text:
        raise ValueError("the settings name no M6 top layer")
    return changed


def obstruct_bands(text, macro="eq_tile"):
    size = re.search(r"MACRO " + macro + r"\b.*?SIZE (\S+) BY (\S+) ;", text, re.S)
    shape = f"    LAYER M6 ;\n      RECT 0 0 {size.group(1)} {size.group(2)} ;\n"
    if re.search(r"\n\s*OBS\s*\n", text):
        return re.sub(r"(\n\s*OBS\s*\n)", lambda match: match.group(1) + shape, text, count=1)
    return text.replace(f"END {macro}", f"  OBS\n{shape}  END\nEND {macro}", 1)


def tile_statement(text, index):
    pattern = re.compile(r"- u_tile_" + str(index) + r" (\S+) \+ (PLACED|FIXED) "
                         r"\( (-?\d+) (-?\d+) \) (\w+)")
    match = pattern.search(text)
    if not match:
        raise ValueError(f"u_tile_{index} not found")
    return match


def turn_tile(text, index, orient):
    match = tile_statement(text, index)
    return text[:match.start(5)] + orient + text[match.end(5):]


def move_tile(text, index, x, y):
    match = tile_statement(text, index)
    return text[:match.start(3)] + f"{x} {y}" + text[match.end(4):]


def swap_tiles(text, first, second):
    one, other = tile_statement(text, first), tile_statement(text, second)
    text = move_tile(text, first, other.group(3), other.group(4))
    return move_tile(text, second, one.group(3), one.group(4))


def widen_channel(text, shift):
    for index in list(range(4, 8)) + list(range(12, 16)):
        match = tile_statement(text, index)
        text = move_tile(text, index, int(match.group(3)) + shift, match.group(4))
    return text


def move_cell(text, name, x, y):
    pattern = re.compile(r"(- " + re.escape(name) + r" \S+ \+ PLACED \( )(-?\d+) (-?\d+)")
    changed, count = pattern.subn(lambda match: f"{match.group(1)}{x} {y}", text)
    if count != 1:
        raise ValueError(f"cell {name} not found")
    return changed


def stretch_die(text, width):
    return re.sub(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                  lambda match: f"DIEAREA ( {match.group(1)} {match.group(2)} ) "
                  f"( {width} {match.group(4)} )", text, count=1)


def cut_chain(text):
    """Removes the scan input of the first flop that follows another in a chain."""
    masters = dict(re.findall(r"\n\s*- (\S+) (\S+)", text))
    for match in re.finditer(r"\n\s*- \S+((?: \( [^)]* \))+)", text):
        connections = re.findall(r"\( (\S+) (\S+) \)", match.group(1))
        driven = [name for name, pin in connections
                  if pin == "QN" and masters.get(name, "").startswith("SDF")]
        loads = [name for name, pin in connections
                 if pin == "SI" and masters.get(name, "").startswith("SDF")]
        if driven and loads:
            cut = f" ( {loads[0]} SI )"
            start = match.start(1)
            body = match.group(1).replace(cut, "", 1)
            return text[:start] + body + text[match.end(1):]
    raise ValueError("no flop-to-flop scan connection found")


def slvt_heavy(text):
    """Turns two cells in three into SLVT."""
    count = [0]

    def swap(match):
        count[0] += 1
        return match.group(0) if count[0] % 3 == 0 else match.group(1) + "_ASAP7_75t_SL"

    changed = re.sub(r"(\b\w+)_ASAP7_75t_L\b", swap, text)
    if count[0] == 0:
        raise ValueError("no LVT cells to swap")
    return changed


def force_unknown(bench, signal):
    statement = (f"  initial begin\n    #60.0;\n    force dut.{signal} = 1'bx;\n  end\n\n")
    position = bench.rindex("endmodule")
    return bench[:position] + statement + bench[position:]


# Runs

class SelfTest:
    def __init__(self, out):
        self.out = out
        self.passed = 0
        self.failed = 0
        os.makedirs(out, exist_ok=True)

    def write(self, name, text):
        path = os.path.join(self.out, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path

    def run(self, command, log_name):
        result = subprocess.run([sys.executable] + command, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=900)
        with open(os.path.join(self.out, log_name + ".log"), "w") as handle:
            handle.write(result.stdout)
        return result.returncode, result.stdout

    def good(self, label, command):
        status, output = self.run(command, re.sub(r"\W+", "_", label))
        verdict = status == 0 and re.search(r": PASS\s*$", output) is not None
        self.record(verdict, f"{label}: passes on the good input",
                    f"{label}: fails on the good input (exit {status})", output)
        return output

    def bad(self, label, command, expected, good_output=""):
        status, output = self.run(command, re.sub(r"\W+", "_", label))
        crashed = "Traceback" in output
        verdict = (status == 1 and not crashed and expected in output
                   and expected not in good_output)
        self.record(verdict, f"{label}: fails as it should ({expected})",
                    f"{label}: exit {status}, '{expected}' "
                    f"{'found' if expected in output else 'not found'}"
                    f"{', crashed' if crashed else ''}", output)

    def record(self, verdict, passed, failed, output):
        if verdict:
            self.passed += 1
            print(f"selftest: ok   {passed}", flush=True)
        else:
            self.failed += 1
            print(f"selftest: FAIL {failed}", flush=True)
            for line in output.strip().splitlines()[-8:]:
                print(f"    {line}", flush=True)


def sample_tests(test, lefs):
    library = layout.read_lefs(lefs)
    sizes = {name: macro.width for name, macro in library.macros.items()}
    floorplan = os.path.join(HERE, "floorplan.py")
    scan = os.path.join(HERE, "scan_chains.py")
    vt = os.path.join(HERE, "vt_mix.py")

    # Tile floorplan
    tile = samples.tile_layout(sizes)
    tile_def = test.write("tile.def", tile)
    abstract = test.write("tile.lef", samples.tile_abstract())
    tile_settings = test.write("tile_settings.tcl", samples.tile_settings())

    def tile_floorplan(def_path, settings=tile_settings):
        return [floorplan, "tile", "--def", def_path, "--lef", *lefs, "--settings", settings]

    good = test.good("floorplan tile", tile_floorplan(tile_def))
    test.bad("floorplan tile, samp_data[0] on the north edge",
             tile_floorplan(test.write("tile_pin.def", move_pin(tile, "samp_data[0]", "north"))),
             "pins off their planned edges", good)
    test.bad("floorplan tile, 70% utilization",
             tile_floorplan(test.write("tile_crowded.def", crowd_rows(tile, 70.0))),
             "is not 58%", good)
    # A grade that keeps the released outline: its own utilization is
    # reported, and any other outline fails
    crowded = test.write("tile_crowded_kept.def", crowd_rows(tile, 70.0))
    kept = test.good("floorplan tile, 70% utilization in the kept outline",
                     tile_floorplan(crowded) + ["--outline", "20.000", "48.600", "--kept-outline"])
    test.bad("floorplan tile, outline other than the released one",
             tile_floorplan(crowded) + ["--outline", "20.054", "48.600", "--kept-outline"],
             "is not the released", kept)
    test.bad("floorplan tile, no M6 bands",
             tile_floorplan(test.write("tile_bands.def", drop_m6_bands(tile))),
             "less than a third", good)
    test.bad("floorplan tile, signals up to M7",
             tile_floorplan(tile_def, test.write("tile_m7.tcl", raise_routing(samples.tile_settings()))),
             "goes above M6", good)

    # Tile abstract
    def tile_abstract(lef_path):
        return [floorplan, "tile-abstract", "--def", tile_def, "--lef", *lefs,
                "--abstract", lef_path]

    good = test.good("floorplan tile-abstract", tile_abstract(abstract))
    test.bad("floorplan tile-abstract, M6 obstruction over the bands",
             tile_abstract(test.write("tile_obstructed.lef",
                                      obstruct_bands(samples.tile_abstract()))),
             "obstructions of the abstract lie in the bands", good)

    # Abstract against a released one
    compare = os.path.join(HERE, "abstract_compare.py")

    def abstract_against(lef_path):
        return [compare, "--released", abstract, "--abstract", lef_path]

    good = test.good("abstract_compare", abstract_against(abstract))
    moved = samples.tile_abstract().replace("RECT 2.130 0.000 2.154 0.084", "RECT 2.274 0.000 2.298 0.084", 1)
    test.bad("abstract_compare, scan_en moved by two tracks",
             abstract_against(test.write("tile_moved.lef", moved)), "pins differ", good)
    inward = samples.tile_abstract().replace("RECT 2.130 0.000 2.154 0.084", "RECT 2.130 0.000 2.154 0.131", 1)
    grown = test.good("abstract_compare, scan_en grown into the tile", abstract_against(test.write("tile_inward.lef", inward)))
    outward = samples.tile_abstract().replace("RECT 2.130 0.000 2.154 0.084", "RECT 2.130 -0.047 2.154 0.084", 1)
    test.bad("abstract_compare, scan_en grown out of the tile",
             abstract_against(test.write("tile_outward.lef", outward)), "pins differ", grown)

    # Block floorplan
    top = samples.top_layout(sizes)
    top_def = test.write("top.def", top)
    top_settings = test.write("top_settings.tcl", samples.top_settings())
    block_lefs = lefs + [abstract]

    def top_floorplan(def_path):
        return [floorplan, "top", "--def", def_path, "--lef", *block_lefs,
                "--settings", top_settings]

    good = test.good("floorplan top", top_floorplan(top_def))
    tile_0 = tile_statement(top, 0)
    x0, y0 = int(tile_0.group(3)), int(tile_0.group(4))
    broken = {
        "u_tile_5 at R180": (turn_tile(top, 5, "S"), "tiles not R0"),
        "u_tile_3 and u_tile_4 swapped": (swap_tiles(top, 3, 4), "subcarrier order"),
        "a 15 um channel": (widen_channel(top, 5000), "channels run from"),
        "hsel on the south edge": (move_pin(top, "hsel", "south"), "pins off their planned edges"),
        "a cell inside u_tile_0": (move_cell(top, "u_link_0.state_reg\\[0\\]", x0 + 2000, y0 + 2000),
                                   "standard cells overlap tiles"),
        "a gate in a channel": (move_cell(top, "u_sample_port.gate_0",
                                          x0 + samples.TILE_WIDTH + 2000, y0 + 5000),
                                "logic cells stand in the channels"),
        "a 3:1 outline": (stretch_die(top, 3 * samples.BLOCK_HEIGHT), "is not 2:1"),
    }
    for label, (text, expected) in broken.items():
        path = test.write("top_" + re.sub(r"\W+", "_", label) + ".def", text)
        test.bad(f"floorplan top, {label}", top_floorplan(path), expected, good)

    # West column at its least width, as on the compact outline
    def west_settings(least, north=1.08):
        return test.write(f"top_settings_west_{least:g}_{north:g}.tcl", samples.top_settings() + (
            f"set west_column_least {least}\nset strip_utilization 0.5\nset x_grid 0.432\n"
            "set tile_halo 1.08\nset core_margin 1.08\nset west_pin_step 0.384\n"
            f"set south_strip_least 1.08\nset north_strip_least {north}\n"))

    least_column = [floorplan, "top", "--def", top_def, "--lef", *block_lefs, "--least-west-column",
                    "--settings"]
    good = test.good("floorplan top, west column at its least width",
                     least_column + [west_settings(57.888)])
    test.bad("floorplan top, west column padded past its least width",
             least_column + [west_settings(21.6)], "is wider than the", good)
    test.bad("floorplan top, north strip under its least height",
             least_column + [west_settings(57.888, 100.0)], "is under its least of", good)

    # Tile chains
    def tile_scan(def_path):
        return [scan, "--def", def_path, "--lef", *lefs, "--level", "eq_tile",
                "--chains", "clk:0-7"]

    good = test.good("scan_chains tile", tile_scan(tile_def))
    test.bad("scan_chains tile, a chain cut in two",
             tile_scan(test.write("tile_cut.def", cut_chain(tile))), "nothing after", good)
    variants = {
        "fork": ("a chain that forks", "reaches 2 scan inputs"),
        "off_chain": ("a scan flop on no chain", "scan flops on no chain"),
        "crossed_ends": ("two chains with crossed outputs", "not at scan_out"),
        "unbalanced": ("a chain four flops longer", "more than 1 apart"),
    }
    for variant, (label, expected) in variants.items():
        path = test.write(f"tile_{variant}.def", samples.tile_layout(sizes, variant))
        test.bad(f"scan_chains tile, {label}", tile_scan(path), expected, good)

    # Block chains
    def top_scan(def_path):
        return [scan, "--def", def_path, "--lef", *block_lefs, "--level", "eq_top",
                "--chains", "clk:0-4,hclk:5", "--shortest", "hclk",
                "--unscanned", r"^u_reset_sync\.",
                "--synchronizer", r"^(.*_sync)\.(first|second)_stage",
                "--hard-chains", "eq_tile", "8"]

    good = test.good("scan_chains top", top_scan(top_def))
    variants = {
        "first_stage_end": ("the hclk chain ending on a first stage", "FAIL chain 5 ends on"),
        "mixed_clock": ("an hclk flop in chain 0", "should be on clk but has"),
        "hclk_long": ("the hclk chain longest", "is not the shortest"),
        "plain_flop": ("a flop without scan", "flops without scan outside"),
        "tile_wiring": ("two tile chains swapped", "block chain connections are wrong"),
    }
    for variant, (label, expected) in variants.items():
        path = test.write(f"top_{variant}.def", samples.top_layout(sizes, variant))
        test.bad(f"scan_chains top, {label}", top_scan(path), expected, good)

    # Vt mix
    good = test.good("vt_mix tile", [vt, "--def", tile_def, "--level", "eq_tile"])
    test.bad("vt_mix tile, two cells in three SLVT",
             [vt, "--def", test.write("tile_slvt.def", slvt_heavy(tile)), "--level", "eq_tile"],
             "is over the limit", good)


def design_tests(test, arguments):
    """Faults planted in copies of the design's own layout and netlist."""
    floorplan = os.path.join(HERE, "floorplan.py")
    scan = os.path.join(HERE, "scan_chains.py")
    vt = os.path.join(HERE, "vt_mix.py")
    lefs = arguments.lef

    if arguments.tile_def:
        with layout.open_text(arguments.tile_def) as handle:
            tile = handle.read()
        stage_path = arguments.tile_floorplan_def or arguments.tile_def
        with layout.open_text(stage_path) as handle:
            stage = handle.read()
        settings = arguments.tile_settings
        settings_text = "".join(open(path).read() for path in settings)

        def tile_floorplan(def_path, stage_def, settings_paths=settings):
            return [floorplan, "tile", "--def", def_path, "--floorplan-def", stage_def,
                    "--lef", *lefs, "--settings", *settings_paths]

        good_status, good = test.run(tile_floorplan(arguments.tile_def, stage_path),
                                     "design_floorplan_tile")
        pin = next(name for name in re.findall(r"\n\s*- (samp_data\[\d+\]) \+ NET", tile))
        test.bad(f"design floorplan tile, {pin} on the north edge",
                 tile_floorplan(test.write("design_tile_pin.def", move_pin(tile, pin, "north")),
                                stage_path), "pins off their planned edges", good)
        test.bad("design floorplan tile, 70% utilization",
                 tile_floorplan(arguments.tile_def,
                                test.write("design_tile_crowded.def", crowd_rows(stage, 70.0))),
                 "is not 58%", good)
        test.bad("design floorplan tile, no M6 bands",
                 tile_floorplan(test.write("design_tile_bands.def", drop_m6_bands(tile)),
                                stage_path), "less than a third", good)
        test.bad("design floorplan tile, signals up to M7",
                 tile_floorplan(arguments.tile_def, stage_path,
                                [test.write("design_tile_m7.tcl", raise_routing(settings_text))]),
                 "goes above M6", good)

        _, good = test.run([scan, "--def", arguments.tile_def, "--lef", *lefs, "--level",
                            "eq_tile", "--chains", "clk:0-7"], "design_scan_tile")
        test.bad("design scan_chains tile, a chain cut in two",
                 [scan, "--def", test.write("design_tile_cut.def", cut_chain(tile)),
                  "--lef", *lefs, "--level", "eq_tile", "--chains", "clk:0-7"],
                 "nothing after", good)

        _, good = test.run([vt, "--def", arguments.tile_def, "--level", "eq_tile"],
                           "design_vt_tile")
        test.bad("design vt_mix tile, two cells in three SLVT",
                 [vt, "--def", test.write("design_tile_slvt.def", slvt_heavy(tile)),
                  "--level", "eq_tile"], "is over the limit", good)

    if arguments.top_netlist:
        with layout.open_text(arguments.top_netlist) as handle:
            netlist = handle.read()
        command = ["--top", "eq_top", "--level", "eq_top", "--hard", "eq_tile"]
        _, good = test.run([vt, "--netlist", arguments.top_netlist] + command, "design_vt_top")
        test.bad("design vt_mix top, two cells in three SLVT",
                 [vt, "--netlist", test.write("design_top_slvt.v", slvt_heavy(netlist))] + command,
                 "is over the limit", good)

    if arguments.simulator:
        with open(os.path.join(HERE, "reset_xcheck_tb.sv")) as handle:
            bench = handle.read()
        test.bad("reset_xcheck, sym_valid forced unknown by the bench",
                 [os.path.join(HERE, "reset_xcheck.py"), "--simulator", arguments.simulator,
                  "--design", arguments.design,
                  "--bench", test.write("reset_xcheck_forced_tb.sv", force_unknown(bench, "sym_valid")),
                  "--out", os.path.join(test.out, "reset_xcheck")],
                 "sym_valid unknown")


def handoff_sdc_tests(test):
    """The hand-off SDC writer on the tile's own constraints, and on broken copies."""
    writer = ["tclsh", "flow/common/handoff_sdc.tcl"]
    arrivals = test.write("arrivals_ss.txt",
                          "level eq_tile mode func corner SS netlist tile.v parasitics tile.spef "
                          "clocks {clk {pin u_reg/CLK early 250.125 late 262.5}}\n")

    def write_sdc(mode_sdc, name):
        out = os.path.join(test.out, name)
        result = subprocess.run(writer + [mode_sdc, out, arrivals], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=60)
        with open(os.path.join(test.out, "handoff_sdc_" + name + ".log"), "w") as handle:
            handle.write(result.stdout)
        return result.returncode, result.stdout, out

    # The tile's functional constraints: plain SDC, with the arrival in each budget
    status, output, out = write_sdc("constraints/eq_tile_func.sdc", "good.sdc")
    text = open(out).read() if status == 0 and os.path.exists(out) else ""
    budget = 0.4 * 941
    expected = [f"set_input_delay -clock clk -max {budget + 262.5:.3f} ",
                "set_input_delay -clock clk -min 250.125 ",
                f"set_output_delay -clock clk -max {budget - 262.5:.3f} ",
                "set_output_delay -clock clk -min -250.125 "]
    missing = [line for line in expected if line not in text]
    tcl_left = [line for line in text.splitlines()
                if line and not line.startswith("#") and ("$" in line or line.split()[0] in ("set", "if", "source"))]
    test.record(status == 0 and not missing and not tcl_left,
                "handoff_sdc: writes the tile's constraints as plain SDC with the arrivals",
                f"handoff_sdc: exit {status}, missing {missing}, Tcl left {tcl_left[:2]}", output)

    # Broken mode files
    broken = {
        "sources a script that the hand-off cannot carry":
            ("set period 941\nset scan_enable 0\nsource checks/helpers.tcl\nsource constraints/eq_tile_common.sdc\n",
             "which the hand-off cannot carry"),
        "budgets that do not count from the mean arrival":
            ("set period 941\nset scan_enable 0\nsource /opt/signoff/sdc.tcl\n"
             "create_clock -name clk -period $period [get_ports clk]\n"
             "set_input_delay -clock clk -max 376 [get_ports samp_*]\n",
             "no port budget"),
        "an unknown command":
            ("set period 941\nset scan_enable 0\nset_input_delays 5 [get_ports clk]\n"
             "source constraints/eq_tile_common.sdc\n", "unknown command"),
    }
    for index, (label, (mode_text, says)) in enumerate(broken.items()):
        mode_sdc = test.write(f"handoff_bad_{index}.sdc", mode_text)
        status, output, out = write_sdc(mode_sdc, f"bad_{index}.sdc")
        test.record(status == 1 and says in output and not os.path.exists(out),
                    f"handoff_sdc: fails on a mode file with {label} ({says})",
                    f"handoff_sdc: exit {status} on a mode file with {label}, '{says}' "
                    f"{'found' if says in output else 'not found'}", output)


def main():
    parser = argparse.ArgumentParser(description="Show that each check fails on a broken input")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEF files")
    parser.add_argument("--samples", action="store_true",
                        help="test on small layouts written here")
    parser.add_argument("--out", default="build/checks/selftest")
    parser.add_argument("--tile-def", help="the tile's placed DEF")
    parser.add_argument("--tile-floorplan-def", help="the tile's DEF at the floorplan stage")
    parser.add_argument("--tile-settings", nargs="*", default=[])
    parser.add_argument("--top-netlist", help="the block's synthesized netlist")
    parser.add_argument("--simulator", help="simulator command, for the reset check")
    parser.add_argument("--design", default="design.json", help="design description, for the reset check")
    arguments = parser.parse_args()

    test = SelfTest(arguments.out)
    if arguments.samples:
        print("selftest: small layouts written by the self-test", flush=True)
        sample_tests(test, arguments.lef)
        handoff_sdc_tests(test)
    if arguments.tile_def or arguments.top_netlist or arguments.simulator:
        print("selftest: copies of the design's own files", flush=True)
        design_tests(test, arguments)
    if test.passed + test.failed == 0:
        print("selftest: FAIL nothing was tested", flush=True)
        return 1
    print(f"selftest: {test.passed} passed, {test.failed} failed", flush=True)
    print("selftest: PASS" if test.failed == 0 else "selftest: FAIL", flush=True)
    return 0 if test.failed == 0 else 1


if __name__ == "__main__":
    layout.run(main)
