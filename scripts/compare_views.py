#!/usr/bin/env python3
# Hand-off views against the layout

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

from abstract_lef import read_spacings

TOLERANCE_PS = 1.0
# The model lumps each output's wire into its load, which put its delays up to 0.2% off flat timing
# on the final layout, so delays are held to 0.5% of the arc.
DELAY_TOLERANCE = 0.005
ARC_NAMES = {
    "setup_rising": "setup",
    "hold_rising": "hold",
    "rising_edge max": "clock to output, late",
    "rising_edge min": "clock to output, early",
}

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')
ROW = re.compile(r"^\s*(-?\d+\.\d+(?:\s+-?\d+\.\d+)*)\s+(?:([\^v])\s+)?(.*?)\s*$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
MARGIN = re.compile(r"^(?:library|clock gating) (setup|hold|recovery|removal) time$")


def say(text):
    print(f"compare_views: {text}", flush=True)


# Liberty

def parse_liberty(path):
    """Return the library as nested groups: {type, args, attrs, complex, groups}."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group(kind, args):
        nonlocal position
        node = {"type": kind, "args": args, "attrs": {}, "complex": {}, "groups": []}
        while position < len(tokens):
            name = tokens[position]
            position += 1
            if name == "}":
                return node
            if tokens[position] == ":":
                end = tokens.index(";", position)
                node["attrs"][name] = " ".join(tokens[position + 1:end]).strip('"')
                position = end + 1
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                values = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(name, values))
                else:
                    node["complex"].setdefault(name, []).append(values)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                sys.exit(f"compare_views: {path}: cannot read the Liberty near token {position} ({name})")
        return node

    top = group("file", [])
    return top["groups"][0]


def numbers(text):
    return [float(value) for value in text.split(",") if value.strip()]


def table_value(table, templates, point):
    """Look a table up at point {variable: value}, linear between and beyond its indices."""
    template = templates.get(table["args"][0], {})
    rows = [numbers(row) for row in table["complex"]["values"][0]]
    axes = []
    for axis in ("1", "2"):
        variable = template.get(f"variable_{axis}")
        if variable is None:
            continue
        if f"index_{axis}" in table["complex"]:
            index = table["complex"][f"index_{axis}"][0][0]
        else:
            index = template[f"index_{axis}"]
        axes.append((numbers(index), point.get(variable, 0.0)))

    def along(values, index, x):
        if len(values) == 1:
            return values[0]
        upper = next((number for number, edge in enumerate(index) if edge >= x), len(index) - 1)
        upper = min(max(upper, 1), len(index) - 1)
        lower = upper - 1
        share = (x - index[lower]) / (index[upper] - index[lower])
        return values[lower] + share * (values[upper] - values[lower])

    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        flat = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return along(flat, *axes[0])
    column = [along(row, *axes[1]) for row in rows]
    return along(column, *axes[0])


def model_arcs(path, cell_name):
    """Return the model's port arcs {(port, clock, type, edge): (table, templates)} and its clock tree paths."""
    library = parse_liberty(path)
    templates = {}
    for node in library["groups"]:
        if node["type"] == "lu_table_template":
            entry = dict(node["attrs"])
            for axis in ("index_1", "index_2"):
                if axis in node["complex"]:
                    entry[axis] = node["complex"][axis][0][0]
            templates[node["args"][0]] = entry
    cells = [node for node in library["groups"] if node["type"] == "cell" and node["args"][0] == cell_name]
    if len(cells) != 1:
        sys.exit(f"compare_views: {path} has no cell {cell_name}")

    pins = []

    def collect(node):
        for child in node["groups"]:
            if child["type"] == "pin":
                pins.append(child)
            elif child["type"] == "bus":
                collect(child)

    collect(cells[0])
    arcs = {}
    trees = {}
    for pin in pins:
        port = pin["args"][0]
        for timing in (node for node in pin["groups"] if node["type"] == "timing"):
            kind = timing["attrs"].get("timing_type", "combinational")
            clock = timing["attrs"].get("related_pin", "")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                rise = next(node for node in timing["groups"] if node["type"] == "cell_rise")
                trees[(port, kind)] = table_value(rise, templates, {})
                continue
            # The model gives each output two groups of delays, and the early ones carry an sdf_cond.
            if kind == "rising_edge":
                kind = "rising_edge " + ("min" if "sdf_cond" in timing["attrs"] else "max")
            for table in timing["groups"]:
                if table["type"] in ("rise_constraint", "cell_rise"):
                    arcs[(port, clock, kind, "rise")] = (table, templates)
                elif table["type"] in ("fall_constraint", "cell_fall"):
                    arcs[(port, clock, kind, "fall")] = (table, templates)
    return arcs, trees


# Flat timing

def flat_arcs(path):
    """Return the flat arcs {(port, clock, type, edge): (value, load)} and the ports under exceptions."""
    arcs = {}
    excepted = set()
    text = Path(path).read_text()
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        start = lines[0]
        end = next(line for line in lines if line.startswith("Endpoint: "))[len("Endpoint: "):]
        path_type = next(line for line in lines if line.startswith("Path Type: ")).split()[-1]
        rows = []
        for line in lines:
            match = ROW.match(line)
            if match:
                rows.append(([float(value) for value in match.group(1).split()], match.group(2), match.group(3)))
        arrival_at = next(number for number, row in enumerate(rows) if row[2] == "data arrival time")
        source = rows[:arrival_at]
        capture = rows[arrival_at + 1:]
        arrival = rows[arrival_at][0][-1]
        exception = any(row[2] in ("max_delay", "min_delay") for row in capture)

        if "(input port" in start:
            port = start.split()[0]
            if exception:
                excepted.add(port)
                continue
            port_row = next((row for row in source if row[2] == f"{port} (in)"), None)
            clocks = [(CLOCK_EDGE.match(row[2]), row) for row in capture if CLOCK_EDGE.match(row[2])]
            margins = [(MARGIN.match(row[2]), row) for row in capture if MARGIN.match(row[2])]
            pins = [row for row in capture if row[1]]
            if port_row is None or not clocks or not margins or not pins:
                continue
            clock, edge_name = clocks[0][0].group(1), clocks[0][0].group(2)
            latency = pins[-1][0][-1] - clocks[0][1][0][-1]
            margin_kind = margins[0][0].group(1)
            margin = margins[0][1][0][-2]
            data = arrival - port_row[0][-1]
            if margin_kind in ("setup", "recovery"):
                kind, value = "setup", data - latency - margin
            else:
                kind, value = "hold", latency + margin - data
            kind += "_rising" if edge_name == "rise" else "_falling"
            edge = "rise" if port_row[1] == "^" else "fall"
            arcs[(port, clock, kind, edge)] = (value, None)
        elif "(output port" in end:
            port = end.split()[0]
            if exception:
                excepted.add(port)
                continue
            launch = next((CLOCK_EDGE.match(row[2]), row) for row in source if CLOCK_EDGE.match(row[2]))
            port_at = next(number for number, row in enumerate(source) if row[2] == f"{port} (out)")
            load = next(row[0][0] for row in reversed(source[:port_at]) if len(row[0]) == 3)
            kind = ("rising_edge " if launch[0].group(2) == "rise" else "falling_edge ") + path_type
            edge = "rise" if source[port_at][1] == "^" else "fall"
            arcs[(port, launch[0].group(1), kind, edge)] = (arrival - launch[1][0][-1], load)
    return arcs, excepted


def sdc_derates(path):
    """Return the early and late cell delay derates of an SDC."""
    derates = {"early": 1.0, "late": 1.0}
    for line in Path(path).read_text().splitlines():
        if line.startswith("set_timing_derate") and "-net_delay" not in line and "-cell_check" not in line:
            match = re.search(r"-(early|late)\s+([\d.]+)", line)
            if match:
                derates[match.group(1)] = float(match.group(2))
    return derates


def compare_timing(corner, model_path, report_path, derates, tolerance):
    """Compare one corner's model with flat timing; return the failures."""
    say(f"{corner}: reading {model_path} and {report_path}")
    model, trees = model_arcs(model_path, "zurna_hag")
    flat, excepted = flat_arcs(report_path)
    for clock in ("clk", "reg_clk"):
        early = trees.get((clock, "min_clock_tree_path"))
        late = trees.get((clock, "max_clock_tree_path"))
        if early is None or late is None:
            say(f"{corner}: the model has no clock tree path for {clock}")
            continue
        say(f"{corner}: {clock} insertion in the model {early:.3f} ns early, {late:.3f} ns late (rising, ideal edge)")

    failures = []
    worst = {}
    counts = {}
    for key, (value, load) in sorted(flat.items()):
        port, clock, kind, edge = key
        if key not in model:
            failures.append(f"{corner}: flat arc {port} {kind} {edge} against {clock} is missing from the model")
            continue
        table, templates = model[key]
        if kind.startswith("rising_edge"):
            # The model's delays carry no derate, and a timer applies the SDC's own to them as to any cell.
            factor = derates["late"] if kind.endswith("max") else derates["early"]
            predicted = factor * table_value(table, templates, {"total_output_net_capacitance": load})
        else:
            predicted = table_value(table, templates, {})
        difference = (predicted - value) * 1000.0
        name = ARC_NAMES.get(kind, kind)
        counts[name] = counts.get(name, 0) + 1
        if name not in worst or abs(difference) > abs(worst[name][0]):
            worst[name] = (difference, f"{port} {edge}", value, predicted)
        allowed = max(tolerance, DELAY_TOLERANCE * abs(value) * 1000.0) if kind.startswith("rising_edge") else tolerance
        if abs(difference) > allowed:
            failures.append(f"{corner}: {port} {name} {edge} against {clock}: model {predicted:.5f} ns, "
                            f"flat {value:.5f} ns, {difference:+.2f} ps")

    unmatched = sorted({key[0] for key in model
                        if key[2] in ARC_NAMES and key not in flat and key[0] not in excepted})
    if unmatched:
        failures.append(f"{corner}: model arcs without flat paths on {len(unmatched)} ports, such as {unmatched[:3]}")
    if excepted:
        say(f"{corner}: {len(excepted)} ports under set_max_delay or false paths are left out, such as "
            f"{', '.join(sorted(excepted)[:4])}")
    for name in ARC_NAMES.values():
        if name in worst:
            difference, where, value, predicted = worst[name]
            say(f"{corner}: {name:24s} {counts[name]:5d} arcs, largest difference {difference:+7.2f} ps "
                f"({where}: model {predicted:.4f}, flat {value:.4f} ns)")
        else:
            failures.append(f"{corner}: no {name} arcs compared")
    return failures


# LEF and DEF pins

def lef_pins(path):
    """Return the abstract's pins {name: (direction, use, {(layer, rect)})} in nm, and its obstructions."""
    pins = {}
    blocked = {}
    pin = None
    layer = None
    in_obstruction = False
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "PIN":
            pin = fields[1]
            pins[pin] = ["", "", set()]
        elif fields[0] == "OBS":
            in_obstruction = True
        elif fields[0] == "END" and len(fields) == 1 and in_obstruction:
            in_obstruction = False
        elif fields[0] == "END" and pin and fields[1:] == [pin]:
            pin = None
        elif fields[0] == "DIRECTION" and pin:
            pins[pin][0] = fields[1]
        elif fields[0] == "USE" and pin:
            pins[pin][1] = fields[1]
        elif fields[0] == "LAYER":
            layer = fields[1]
        elif fields[0] == "RECT":
            rect = tuple(round(float(value) * 1000) for value in fields[1:5])
            if in_obstruction:
                blocked.setdefault(layer, []).append(rect)
            elif pin:
                pins[pin][2].add((layer, rect))
    return pins, blocked


def def_pins(path):
    """Return the DEF's die box and pins {name: (direction, use, {(layer, rect)})} in nm."""
    pins = {}
    die = None
    scale = 1.0
    name = None
    shapes = []
    with open(path) as handle:
        section = False
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                scale = 1000.0 / int(text.split()[3])
            elif text.startswith("DIEAREA"):
                values = [round(int(value) * scale) for value in re.findall(r"-?\d+", text)]
                die = (values[0], values[1], values[2], values[3])
            elif text.startswith("PINS "):
                section = True
            elif text == "END PINS":
                break
            elif section:
                if text.startswith("- "):
                    name = text.split()[1]
                    pins[name] = ["INOUT", "SIGNAL", set()]
                    shapes = []
                for key, value in re.findall(r"\+ (DIRECTION|USE) (\S+)", text):
                    pins[name][0 if key == "DIRECTION" else 1] = value
                shape = re.search(r"\+ LAYER (\S+).*?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if shape:
                    shapes.append((shape.group(1), [int(value) for value in shape.groups()[1:]]))
                place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) N\b", text)
                if place:
                    x, y = int(place.group(1)), int(place.group(2))
                    for layer, (x1, y1, x2, y2) in shapes:
                        pins[name][2].add((layer, tuple(round(value * scale) for value in (x + x1, y + y1, x + x2, y + y2))))
                    shapes = []
                elif re.search(r"\+ (?:FIXED|PLACED|COVER) ", text):
                    sys.exit(f"compare_views: pin {name} is not placed north, which this check does not turn")
    return die, pins


def compare_pins(lef_path, def_path, tech_lef):
    """Compare the abstract's pins and obstructions with the DEF; return the failures."""
    say(f"pins: reading {lef_path} and {def_path}")
    abstract, blocked = lef_pins(lef_path)
    die, layout = def_pins(def_path)
    failures = []
    for name in sorted(set(layout) - set(abstract)):
        failures.append(f"pins: {name} is in the DEF but not in the LEF")
    for name in sorted(set(abstract) - set(layout)):
        failures.append(f"pins: {name} is in the LEF but not in the DEF")
    shapes = 0
    for name in sorted(set(abstract) & set(layout)):
        lef_direction, lef_use, lef_shapes = abstract[name]
        def_direction, def_use, def_shapes = layout[name]
        shapes += len(def_shapes)
        if (lef_direction, lef_use) != (def_direction, def_use):
            failures.append(f"pins: {name} is {lef_direction} {lef_use} in the LEF, {def_direction} {def_use} in the DEF")
        for layer, rect in sorted(def_shapes - lef_shapes):
            failures.append(f"pins: {name} {layer} {rect} of the DEF is not in the LEF")
        for layer, rect in sorted(lef_shapes - def_shapes):
            failures.append(f"pins: {name} {layer} {rect} of the LEF is not in the DEF")
    say(f"pins: {len(abstract)} LEF pins and {len(layout)} DEF pins, {shapes} DEF shapes compared, "
        f"{len(failures)} differences")

    # Each layer's obstruction must leave every pin its spacing and cover the rest of the die.
    spacings = read_spacings(tech_lef)
    for layer in sorted(blocked):
        spacing = round(spacings[layer] * 1000)
        obstruction = kdb.Region([kdb.Box(*rect) for rect in blocked[layer]]).merged()
        clearances = kdb.Region()
        for name, (direction, use, pin_shapes) in abstract.items():
            for shape_layer, rect in pin_shapes:
                if shape_layer == layer:
                    clearances.insert(kdb.Box(rect[0] - spacing, rect[1] - spacing, rect[2] + spacing, rect[3] + spacing))
        expected = kdb.Region(kdb.Box(*die)) - clearances
        if not (obstruction ^ expected).is_empty():
            failures.append(f"obstructions: {layer} differs from the die less its pins by "
                            f"{(obstruction ^ expected).area() / 1e6:.3f} um2")
    say(f"obstructions: {len(blocked)} layers, {sum(len(rects) for rects in blocked.values())} rectangles checked")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off views with the final layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="the abstract")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--corner", nargs=3, action="append", default=[], metavar=("NAME", "LIBERTY", "REPORT"),
                        help="a corner's timing model and flat port report")
    parser.add_argument("--sdc", required=True, help="the mode's SDC view, for the derates")
    parser.add_argument("--tolerance-ps", type=float, default=TOLERANCE_PS)
    args = parser.parse_args()

    failures = compare_pins(args.lef, args.def_file, args.tech_lef)
    derates = sdc_derates(args.sdc)
    say(f"timing: cell delay derates {derates['early']} early, {derates['late']} late, "
        f"checks held to {args.tolerance_ps} ps, delays to {DELAY_TOLERANCE:.1%} or {args.tolerance_ps} ps")
    for corner, model_path, report_path in args.corner:
        failures += compare_timing(corner, model_path, report_path, derates, args.tolerance_ps)

    for failure in failures[:20]:
        say(f"FAIL {failure}")
    if len(failures) > 20:
        say(f"FAIL and {len(failures) - 20} more")
    say("FAIL" if failures else "PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
