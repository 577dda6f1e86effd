# ------------------------------------------------------------------
# check_views.py    Hand-off views against the final database
# ------------------------------------------------------------------

import argparse
import os
import re
import sys

DESIGN  = "samtsel_ccr"
CORNERS = ("SS", "TT", "FF")
MODES   = ("func", "shift")

# Tolerances. The models' input arcs are the flat timer's own margins. Their
# output arcs leave out the resistance of the port net, which can only make
# them early (5.7 ps at 23 fF on the longest port net at SS). The Liberty
# bounds are the model's figure less the flat one, earliest and latest.
POSITION_UM = 0.001
LIBERTY_PS  = {"input": (-1.0, 1.0), "output": (-8.0, 1.0)}
SLACK_PS    = 0.01

# Arcs of the late model and of the early one, as the check names them
LATE_ARCS  = {"setup": "input", "clock_to_output": "output"}
EARLY_ARCS = {"hold": "input", "clock_to_output_early": "output"}

# Edges of the integration notes, by port name
EDGES = (
    ("bus_in_", "west"),
    ("bus_out_", "east"),
    ("core_clk", "north"),
    ("fabric_clk", "north"),
    ("core_rst_n", "north"),
    ("fabric_rst_n", "north"),
    ("evt_", "north"),
    ("mbr_", "north"),
    ("ahb_", "north"),
    ("rate_", "south"),
    ("scan_", "south"),
    ("test_mode", "south"),
)

SUPPLY_LAYER = "M9"


class Unreadable(Exception):
    pass


class Result:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def passed(self, group, text):
        self.lines.append(f"PASS {group}: {text}")

    def failed(self, group, text):
        self.lines.append(f"FAIL {group}: {text}")
        self.failures += 1

    def note(self, group, text):
        self.lines.append(f"note {group}: {text}")


def statements(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            yield number, line.split("#")[0].strip()


# ------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------

def read_lef(path):
    macro = {"pins": {}, "obstructions": {}, "size": None, "units": None}
    pin = None
    in_port = in_obstruction = False
    layer = None
    for number, line in statements(path):
        words = line.rstrip(";").split()
        if not words:
            continue
        key = words[0]
        if key == "END":
            if pin is not None and words[1:] == [pin]:
                pin = None
            elif len(words) == 1:
                in_port = in_obstruction = False
                layer = None
        elif key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "FOREIGN", "CLASS"):
            continue
        elif key == "MACRO" and words[1] != DESIGN:
            raise Unreadable(f"{path}:{number}: macro {words[1]}, not {DESIGN}")
        elif key == "MACRO":
            continue
        elif key == "DATABASE":
            macro["units"] = int(words[2])
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"direction": None, "use": None, "shapes": []}
        elif key == "DIRECTION" and pin:
            macro["pins"][pin]["direction"] = words[1]
        elif key == "USE" and pin:
            macro["pins"][pin]["use"] = words[1]
        elif key == "PORT" and pin:
            in_port = True
        elif key == "OBS":
            in_obstruction = True
        elif key == "LAYER" and (in_port or in_obstruction):
            layer = words[1]
        elif key == "RECT" and layer:
            rect = tuple(round(float(value) * 1000) for value in words[1:5])
            if in_port:
                macro["pins"][pin]["shapes"].append((layer, rect))
            else:
                macro["obstructions"].setdefault(layer, []).append(rect)
        else:
            raise Unreadable(f"{path}:{number}: unexpected statement '{line}'")
    if macro["size"] is None or macro["units"] is None:
        raise Unreadable(f"{path}: no SIZE or UNITS")
    return macro


# ------------------------------------------------------------------
# Final DEF
# ------------------------------------------------------------------

def read_def(path):
    design = {"pins": {}, "route_layers": set(), "supply_layers": set(), "die": None, "units": None}
    section = None
    pin_text = []
    route = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)")
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = tuple(numbers[:4])
                elif line.startswith("PINS "):
                    section = "pins"
                elif line.startswith("SPECIALNETS "):
                    section = "supply"
                elif line.startswith("NETS "):
                    section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "pins":
                pin_text.append(line)
            elif section == "nets":
                design["route_layers"].update(route.findall(line))
            elif section == "supply":
                design["supply_layers"].update(route.findall(line))
    if design["units"] != 1000 or design["die"] is None:
        raise Unreadable(f"{path}: units or die area not read")

    for record in " ".join(pin_text).split(";"):
        words = record.split()
        if not words:
            continue
        if words[0] != "-":
            raise Unreadable(f"{path}: pin record '{record.strip()[:60]}'")
        name = words[1]
        pin = {"direction": None, "use": None, "shapes": []}
        local = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+" or word in ("NET", "SPECIAL", "PORT"):
                index += 1 if word != "NET" else 2
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
                index += 2
            elif word == "USE":
                pin["use"] = words[index + 1]
                index += 2
            elif word == "LAYER":
                box = words[index + 2:index + 10]
                if [box[0], box[3], box[4], box[7]] != ["(", ")", "(", ")"]:
                    raise Unreadable(f"{path}: pin {name}, layer shape '{' '.join(box)}'")
                local.append((words[index + 1], [int(value) for value in box[1:3] + box[5:7]]))
                index += 10
            elif word in ("PLACED", "FIXED"):
                x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                if orientation != "N":
                    raise Unreadable(f"{path}: pin {name} has orientation {orientation}")
                for layer, (x1, y1, x2, y2) in local:
                    pin["shapes"].append((layer, (x + x1, y + y1, x + x2, y + y2)))
                local = []
                index += 6
            else:
                raise Unreadable(f"{path}: pin {name}, unexpected word '{word}'")
        design["pins"][name] = pin
    return design


def edge_of(rect, size):
    x1, y1, x2, y2 = rect
    width, height = size
    edges = []
    if x1 <= 0:
        edges.append("west")
    if x2 >= width:
        edges.append("east")
    if y1 <= 0:
        edges.append("south")
    if y2 >= height:
        edges.append("north")
    return edges


def check_lef(views, def_path, result):
    macro = read_lef(os.path.join(views, f"{DESIGN}.lef"))
    design = read_def(def_path)
    tolerance = round(POSITION_UM * 1000)
    die = design["die"]
    size = (die[2] - die[0], die[3] - die[1])

    if tuple(round(value * 1000) for value in macro["size"]) != size:
        result.failed("lef", f"size {macro['size']} um against the die {size} nm")

    missing = sorted(set(design["pins"]) - set(macro["pins"]))
    extra = sorted(set(macro["pins"]) - set(design["pins"]))
    if missing or extra:
        result.failed("lef", f"pins missing {missing[:5]}, not in the DEF {extra[:5]}")

    wrong = []
    edges = {}
    for name in sorted(set(design["pins"]) & set(macro["pins"])):
        lef_pin = macro["pins"][name]
        def_pin = design["pins"][name]
        if lef_pin["direction"] != def_pin["direction"] or lef_pin["use"] != def_pin["use"]:
            wrong.append(f"{name} is {lef_pin['direction']} {lef_pin['use']}, DEF {def_pin['direction']} {def_pin['use']}")
            continue
        lef_shapes = sorted(lef_pin["shapes"])
        def_shapes = sorted((layer, (x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1]))
                            for layer, (x1, y1, x2, y2) in def_pin["shapes"])
        same = len(lef_shapes) == len(def_shapes) and all(
            lef_layer == def_layer and all(abs(a - b) <= tolerance for a, b in zip(lef_rect, def_rect))
            for (lef_layer, lef_rect), (def_layer, def_rect) in zip(lef_shapes, def_shapes))
        if not same:
            wrong.append(f"{name} LEF {lef_shapes[:2]} DEF {def_shapes[:2]}")
            continue
        if lef_pin["use"] in ("POWER", "GROUND"):
            continue
        expected = next((edge for prefix, edge in EDGES if name.startswith(prefix)), None)
        found = {edge for layer, rect in lef_pin["shapes"] for edge in edge_of(rect, size)}
        if expected is None or expected not in found:
            wrong.append(f"{name} on the {sorted(found)} edge, not the {expected} one")
        else:
            layers = {layer for layer, rect in lef_pin["shapes"]}
            edges.setdefault(expected, set()).update(layers)
    if wrong:
        result.failed("lef", f"pins that differ: {len(wrong)}, first {'; '.join(wrong[:3])}")
    else:
        placed = ", ".join(f"{edge} {'/'.join(sorted(layers))}" for edge, layers in sorted(edges.items()))
        result.passed("lef", f"{len(macro['pins'])} pins match the final DEF in name, direction, use, layer "
                             f"and position within {POSITION_UM} um, each on its edge ({placed})")

    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(name)
        layers = {layer for layer, rect in pin["shapes"]} if pin else set()
        if pin is None or pin["use"] != use or layers != {SUPPLY_LAYER}:
            result.failed("lef", f"{name} is not a {use} pin on {SUPPLY_LAYER} alone (layers {sorted(layers)})")
        else:
            result.passed("lef", f"{name} is a {use} pin of {len(pin['shapes'])} straps on {SUPPLY_LAYER}")

    signal = sorted(layer for layer in design["route_layers"] if re.fullmatch(r"M\d", layer))
    supply = sorted(layer for layer in design["supply_layers"] if re.fullmatch(r"M\d", layer))
    bare = sorted(set(signal + supply) - set(macro["obstructions"]))
    if not signal:
        result.failed("lef", "no signal wiring found in the final DEF")
    elif bare:
        result.failed("lef", f"no obstruction on {bare}, which the block uses")
    else:
        result.passed("lef", f"obstructions on every layer that the block uses (signal wiring on "
                             f"{', '.join(signal)}, supply on {', '.join(supply)})")


# ------------------------------------------------------------------
# Liberty models
# ------------------------------------------------------------------

def read_figures(path):
    if not os.path.exists(path):
        raise Unreadable(f"{path} is missing")
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle]
    if not rows:
        raise Unreadable(f"{path} is empty")
    return rows


def arc_figures(path):
    figures = {"sample": {}, "arcs": {}, "messages": []}
    for row in read_figures(path):
        if row[0] == "sample":
            figures["sample"][row[1]] = row[2]
        elif row[0] == "arc":
            figures["arcs"][tuple(row[1:6])] = float(row[6])
        elif row[0] == "message":
            figures["messages"].append(row[1])
        else:
            raise Unreadable(f"{path}: unexpected row {row[0]}")
    return figures


def bounds(side):
    earliest, latest = LIBERTY_PS[side]
    return f"{earliest:+.0f} to {latest:+.0f} ps"


def read_liberty_arcs(path):
    if not os.path.exists(path):
        raise Unreadable(f"{path} is missing")
    model = {"library": None, "cells": [], "arcs": set()}
    pin = related = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            match = re.match(r'library \((\w+)\)', line)
            if match:
                model["library"] = match.group(1)
            match = re.match(r'cell \("([^"]+)"\)', line)
            if match:
                model["cells"].append(match.group(1))
            match = re.match(r'pin\("([^"]+)"\)', line)
            if match:
                pin = match.group(1)
            if line.startswith("timing()"):
                related = ""
            match = re.match(r'related_pin : "([^"]+)";', line)
            if match:
                related = match.group(1)
            match = re.match(r"timing_type : (\w+);", line)
            if match:
                model["arcs"].add((pin, related, match.group(1)))
    if model["library"] is None or not model["arcs"]:
        raise Unreadable(f"{path}: no library or no timing arc read")
    return model


def arc_summary(arcs):
    counts = {}
    for pin, related, arc_type in arcs:
        counts[arc_type] = counts.get(arc_type, 0) + 1
    return ", ".join(f"{count} {arc_type}" for arc_type, count in sorted(counts.items()))


def compare_arcs(corner, flat, model, late, early, result):
    problems = [f"read warning '{message}'" for message in model["messages"]]
    if flat["sample"] != model["sample"]:
        problems.append("the two samples differ")
    if late["cells"] != [DESIGN] or early["cells"] != [DESIGN]:
        problems.append(f"cells {late['cells']} late and {early['cells']} early, not {DESIGN} alone")
    for arc in sorted(late["arcs"] ^ early["arcs"]):
        problems.append(f"{arc[2]} {arc[1]} -> {arc[0]} only in the {'late' if arc in late['arcs'] else 'early'} model")
    for key in sorted(set(flat["arcs"]) ^ set(model["arcs"])):
        problems.append(f"{' '.join(key)} only in the {'flat timing' if key in flat['arcs'] else 'models'}")
    kinds = {key[1] for key in flat["arcs"]}
    missing = sorted((set(LATE_ARCS) | set(EARLY_ARCS)) - kinds)
    if missing:
        problems.append(f"no {', '.join(missing)} arc was measured")
    if problems:
        result.failed("arcs", f"{corner}: differences {len(problems)}, first {'; '.join(problems[:3])}")
    else:
        result.passed("arcs", f"{corner}: late and early models read without warning and hold the same arcs "
                              f"({arc_summary(late['arcs'])}), and the {len(flat['arcs'])} sampled arcs of the "
                              f"flat timing are all in them")

    setup = {pin for pin, related, arc_type in late["arcs"] if arc_type.startswith("setup")}
    hold = {pin for pin, related, arc_type in early["arcs"] if arc_type.startswith("hold")}
    if setup - hold:
        result.note("arcs", f"{corner}: inputs with a setup arc and no hold arc: {', '.join(sorted(setup - hold))}")


def compare_values(group, label, arcs, corner, flat, model, result):
    keys = sorted(key for key in set(flat["arcs"]) & set(model["arcs"]) if key[1] in arcs)
    worst = {"input": 0.0, "output": 0.0}
    problems = []
    for key in keys:
        side = arcs[key[1]]
        difference = model["arcs"][key] - flat["arcs"][key]
        if abs(difference) > abs(worst[side]):
            worst[side] = difference
        earliest, latest = LIBERTY_PS[side]
        if not earliest <= difference <= latest:
            problems.append(f"{' '.join(key)}: model {model['arcs'][key]:.2f} ps, flat {flat['arcs'][key]:.2f} ps")
    names = " and ".join(name.replace("_", " ") for name in arcs)
    if not keys:
        problems.append(f"no {names} arc was compared")
    if problems:
        result.failed(group, f"{corner}: differences {len(problems)}, first {'; '.join(problems[:3])}")
    else:
        result.passed(group, f"{corner}: {len(keys)} {label} arcs ({names}) as the flat timing, largest "
                             f"difference {worst['input']:+.3f} ps on inputs (bounds {bounds('input')}) and "
                             f"{worst['output']:+.3f} ps on outputs (bounds {bounds('output')})")


def check_liberty(views, figures, result):
    for corner in CORNERS:
        flat = arc_figures(os.path.join(figures, f"flat_{corner}.tsv"))
        model = arc_figures(os.path.join(figures, f"model_{corner}.tsv"))
        late = read_liberty_arcs(os.path.join(views, f"{DESIGN}_{corner}.lib"))
        early = read_liberty_arcs(os.path.join(views, f"{DESIGN}_{corner}_early.lib"))
        compare_arcs(corner, flat, model, late, early, result)
        compare_values("liberty", "late", LATE_ARCS, corner, flat, model, result)
        compare_values("early", "early", EARLY_ARCS, corner, flat, model, result)


# ------------------------------------------------------------------
# Written SDC
# ------------------------------------------------------------------

def slack_figures(path):
    rows = read_figures(path)
    figures = {"messages": [], "totals": {}, "ports": {}}
    for row in rows:
        if row[0] == "message":
            figures["messages"].append(row[1])
        elif row[0] in ("wns", "tns"):
            figures["totals"][f"{row[1]} {row[0].upper()}"] = float(row[2])
        elif row[0] == "port":
            figures["ports"][row[1]] = row[2:4]
        else:
            raise Unreadable(f"{path}: unexpected row {row[0]}")
    if len(figures["totals"]) != 4 or not figures["ports"]:
        raise Unreadable(f"{path}: slack figures incomplete")
    return figures


def same_slack(first, second):
    if first == second:
        return True
    try:
        return abs(float(first) - float(second)) <= SLACK_PS
    except ValueError:
        return False


def check_sdc(figures, result):
    for mode in MODES:
        flow = slack_figures(os.path.join(figures, f"sdc_{mode}_flow.tsv"))
        for source, label in (("written", "final database"), ("handoff", "hand-off netlist")):
            other = slack_figures(os.path.join(figures, f"sdc_{mode}_{source}.tsv"))
            problems = [f"read warning '{message}'" for message in other["messages"]]
            for name, value in flow["totals"].items():
                if abs(value - other["totals"][name]) > SLACK_PS:
                    problems.append(f"{name} {other['totals'][name]:.2f} ps, flow {value:.2f} ps")
            if set(flow["ports"]) != set(other["ports"]):
                problems.append(f"port sets differ by {sorted(set(flow['ports']) ^ set(other['ports']))[:5]}")
            for port, slacks in sorted(flow["ports"].items()):
                if port in other["ports"] and not all(map(same_slack, slacks, other["ports"][port])):
                    problems.append(f"{port} slack {other['ports'][port]}, flow {slacks}")
            if problems:
                result.failed("sdc", f"{mode} on the {label}: differences {len(problems)}, first "
                                     f"{'; '.join(problems[:3])}")
            else:
                totals = ", ".join(f"{name} {value:.1f} ps" for name, value in flow["totals"].items())
                result.passed("sdc", f"{mode} on the {label} at SS: {totals} as with the flow's SDC, "
                                     f"and the worst slack of all {len(flow['ports'])} ports within {SLACK_PS} ps")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Spare and decap cells
# ------------------------------------------------------------------

def read_components(path):
    components = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                components[words[1].replace("\\", "")] = words[2]
    if not inside:
        raise Unreadable(f"{path}: no COMPONENTS section")
    return components


def read_instances(path):
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    found = {}
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                found[match.group(2).lstrip("\\")] = match.group(1)
    if not found:
        raise Unreadable(f"{path}: no instances read")
    return found


# Every spare cell of the final database must stand in both netlist views
# with its master, and every decap cell in the netlist with supplies. The
# plain netlist leaves out physical cells (fill, taps and decap).
def check_cells(views, def_path, result):
    components = read_components(def_path)
    spares = {name: master for name, master in components.items() if name.startswith("spare_")}
    decaps = {name: master for name, master in components.items() if master.startswith("DECAP")}
    if not spares:
        result.failed("cells", "the final database holds no spare cell")
    if not decaps:
        result.failed("cells", "the final database holds no decap cell")
    islands = {name.split("_")[1] for name in spares}
    for view, wanted in (("samtsel_ccr.v", spares), ("samtsel_ccr_power.v", {**spares, **decaps})):
        found = read_instances(os.path.join(views, view))
        wrong = sorted(name for name, master in wanted.items() if found.get(name) != master)
        if wrong:
            result.failed("cells", f"{view}: {len(wrong)} of {len(wanted)} spare or decap cells missing "
                          f"or of another master, first {wrong[0]}")
        else:
            result.passed("cells", f"{view}: all {len(wanted)} spare and decap cells with their masters")
    result.note("cells", f"{len(spares)} spare cells in {len(islands)} islands and {len(decaps)} decap "
                f"cells in the final database")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    result = Result()
    for name, check in (("lef", lambda: check_lef(arguments.views, arguments.def_path, result)),
                        ("liberty", lambda: check_liberty(arguments.views, arguments.figures, result)),
                        ("sdc", lambda: check_sdc(arguments.figures, result)),
                        ("cells", lambda: check_cells(arguments.views, arguments.def_path, result))):
        try:
            check()
        except (Unreadable, OSError, ValueError, KeyError, IndexError) as error:
            result.failed(name, f"could not run: {error}")

    verdict = "PASS" if result.failures == 0 else f"FAIL, {result.failures} failed"
    result.lines.append(f"check_views: {verdict}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(result.lines) + "\n")
    print("\n".join(result.lines))
    return 0 if result.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
