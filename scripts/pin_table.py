#!/usr/bin/env python3
"""Outline, pin, supply tap and clock tables of both levels for doc/integration.rst."""

import argparse
import hashlib
import os
import re
import statistics
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = [("slow", "1.08 V, 125 C"), ("typ", "1.2 V, 25 C"), ("fast", "1.32 V, -40 C")]
EDGE_NAMES = {"W": "west", "E": "east", "S": "south", "N": "north"}
SNAP_UM = 0.001


class LefError(Exception):
    pass


# LEF reading

def statements(path):
    """Yield (line number, words) for each statement of a LEF file."""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if line:
                yield number, line.rstrip(";").split()


def read_lef(path):
    """Return one macro of an abstract LEF: size, pins and obstructions."""
    macro = None
    stack = []
    pin = None
    shapes = None
    layer = None
    ended = False
    for number, words in statements(path):
        keyword = words[0]
        where = f"{path}:{number}"
        context = stack[-1] if stack else "file"

        if ended:
            raise LefError(f"{where}: statement after END LIBRARY")

        if context == "file":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if keyword == "UNITS":
                stack.append("units")
            elif keyword == "VIA":
                stack.append("via " + words[1])
            elif keyword == "MACRO":
                if macro is not None:
                    raise LefError(f"{where}: a second MACRO ({words[1]})")
                macro = {"name": words[1], "size": None, "pins": {}, "obstructions": {}}
                stack.append("macro")
            elif words == ["END", "LIBRARY"]:
                ended = True
            else:
                raise LefError(f"{where}: unknown statement {keyword} outside a MACRO")

        elif context == "units":
            if words == ["END", "UNITS"]:
                stack.pop()
            elif keyword != "DATABASE":
                raise LefError(f"{where}: unknown statement {keyword} in UNITS")

        elif context.startswith("via "):
            if keyword == "END":
                if words[1:] != [context[4:]]:
                    raise LefError(f"{where}: END {' '.join(words[1:])} closes VIA {context[4:]}")
                stack.pop()

        elif context == "macro":
            if keyword in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                continue
            if keyword == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise LefError(f"{where}: unread SIZE")
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
                stack.append("pin")
            elif keyword == "OBS":
                shapes = []
                stack.append("obs")
            elif keyword == "END":
                if words[1:] != [macro["name"]]:
                    raise LefError(f"{where}: END {' '.join(words[1:])} closes MACRO {macro['name']}")
                stack.pop()
            else:
                raise LefError(f"{where}: unknown statement {keyword} in MACRO {macro['name']}")

        elif context == "pin":
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "SHAPE":
                continue
            elif keyword == "PORT":
                layer = None
                stack.append("port")
            elif keyword == "END":
                if words[1:] != [pin["name"]]:
                    raise LefError(f"{where}: END {' '.join(words[1:])} closes PIN {pin['name']}")
                stack.pop()
            else:
                raise LefError(f"{where}: unknown statement {keyword} in PIN {pin['name']}")

        elif context in ("port", "obs"):
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if layer is None or len(words) != 5:
                    raise LefError(f"{where}: RECT without a layer or with {len(words) - 1} numbers")
                box = tuple(float(value) for value in words[1:])
                if context == "port":
                    pin["shapes"].append((layer, box))
                else:
                    macro["obstructions"].setdefault(layer, []).append(box)
            elif keyword == "VIA":
                continue
            elif words == ["END"]:
                stack.pop()
                layer = None
            else:
                raise LefError(f"{where}: unknown statement {keyword} in {context.upper()}")

    if stack or not ended:
        raise LefError(f"{path}: ends inside {stack[-1] if stack else 'the library'} (truncated?)")
    if macro is None:
        raise LefError(f"{path}: no MACRO")
    if macro["size"] is None:
        raise LefError(f"{path}: MACRO {macro['name']} has no SIZE")
    signals = [pin for pin in macro["pins"].values() if pin["use"] == "SIGNAL"]
    if not signals:
        raise LefError(f"{path}: MACRO {macro['name']} has no signal pins")
    for pin in macro["pins"].values():
        if pin["direction"] is None or pin["use"] is None or not pin["shapes"]:
            raise LefError(f"{path}: PIN {pin['name']} lacks a DIRECTION, a USE or a shape")
    return macro


def pin_edge(pin, width, height, path):
    """Edge, layer and position along the edge of a signal pin."""
    if len(pin["shapes"]) != 1:
        raise LefError(f"{path}: signal pin {pin['name']} has {len(pin['shapes'])} shapes")
    layer, (x0, y0, x1, y1) = pin["shapes"][0]
    if abs(x0) < SNAP_UM:
        return "W", layer, (y0 + y1) / 2
    if abs(x1 - width) < SNAP_UM:
        return "E", layer, (y0 + y1) / 2
    if abs(y0) < SNAP_UM:
        return "S", layer, (x0 + x1) / 2
    if abs(y1 - height) < SNAP_UM:
        return "N", layer, (x0 + x1) / 2
    raise LefError(f"{path}: signal pin {pin['name']} is on no edge")


# Pin grouping

def bit_ranges(bits):
    """[0, 1, 2, 5, 7, 8] as '0-2, 5, 7-8'."""
    parts = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous + 1:
            previous = bit
            continue
        parts.append(str(start) if start == previous else f"{start}-{previous}")
        if bit is not None:
            start = previous = bit
    return ", ".join(parts)


def pitch_text(positions):
    if len(positions) < 2:
        return ""
    steps = [b - a for a, b in zip(positions, positions[1:])]
    least = min(steps)
    typical = statistics.median(steps)
    text = f"{typical:.2f}" if abs(typical - least) < 0.005 else f"{least:.2f} to {typical:.2f}"
    widest = max(steps)
    if widest > 2 * typical:
        text += f", widest gap {widest:.2f}"
    return text


def group_rows(name, direction, edge, layer, members):
    """Rows for one bus on one edge and layer; members are (bit, position)."""
    members = sorted(members)
    if members[0][0] is None:
        position = members[0][1]
        return [(position, name, direction, layer, 1, f"{position:.2f}", "", "")]

    by_position = sorted(members, key=lambda member: member[1])
    positions = [member[1] for member in by_position]
    span = f"{positions[0]:.2f} to {positions[-1]:.2f}"

    def row(bits, order, first, last):
        label = f"{name}[{bit_ranges(bits)}]"
        return (min(first, last), label, direction, layer, len(bits), f"{first:.2f} to {last:.2f}", order,
                pitch_text(sorted(position for bit, position in members if bit in set(bits))))

    names_by_position = [f"{name}[{bit}]" for bit, _ in by_position]
    if len(members) > 2 and names_by_position == sorted(names_by_position) and \
            [bit for bit, _ in by_position] != sorted(bit for bit, _ in members):
        bits = [bit for bit, _ in members]
        return [(positions[0], f"{name}[{bit_ranges(bits)}]", direction, layer, len(bits), span,
                 "name order (0, 1, 10, 11, ...)", pitch_text(positions))]

    # runs of consecutive bits that move one way along the edge
    # runs of consecutive bits that move one way along the edge, broken where
    # a step is ten times the run's first
    runs = [[members[0]]]
    for member in members[1:]:
        run = runs[-1]
        step = member[1] - run[-1][1]
        same_way = len(run) == 1 or (step > 0) == (run[1][1] > run[0][1])
        near = len(run) == 1 or abs(step) <= 10 * abs(run[1][1] - run[0][1])
        if member[0] == run[-1][0] + 1 and step != 0 and same_way and near:
            run.append(member)
        else:
            runs.append([member])
    rows = []
    mixed = []
    for run in runs:
        if len(run) >= 8 or len(run) == len(members):
            order = "ascending" if len(run) == 1 or run[1][1] > run[0][1] else "descending"
            rows.append(row([bit for bit, _ in run], order, run[0][1], run[-1][1]))
        else:
            mixed.extend(run)

    # the other bits in clusters along the edge
    mixed.sort(key=lambda member: member[1])
    clusters = []
    for member in mixed:
        if clusters and member[1] - clusters[-1][-1][1] <= 60.0:
            clusters[-1].append(member)
        else:
            clusters.append([member])
    for cluster in clusters:
        bits = sorted(bit for bit, _ in cluster)
        places = [position for _, position in cluster]
        order = "mixed" if len(cluster) > 1 else ""
        rows.append((places[0], f"{name}[{bit_ranges(bits)}]", direction, layer, len(bits),
                     f"{places[0]:.2f} to {places[-1]:.2f}" if len(cluster) > 1 else f"{places[0]:.2f}",
                     order, pitch_text(places)))
    return rows


def signal_rows(macro, path):
    width, height = macro["size"]
    groups = {}
    for pin in macro["pins"].values():
        if pin["use"] != "SIGNAL":
            continue
        edge, layer, position = pin_edge(pin, width, height, path)
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        name, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        key = (edge, name, pin["direction"].lower(), layer)
        groups.setdefault(key, []).append((bit, position))
    rows = {}
    for (edge, name, direction, layer), members in groups.items():
        rows.setdefault(edge, []).extend(group_rows(name, direction, edge, layer, members))
    for edge in rows:
        rows[edge].sort()
    return rows


def pin_list_lines(level, run, macro, path):
    """One CSV row for every signal pin: its edge, layer, centre and size."""
    width, height = macro["size"]
    rows = []
    for pin in macro["pins"].values():
        if pin["use"] != "SIGNAL":
            continue
        edge, layer, _ = pin_edge(pin, width, height, path)
        boxes = [box for shape_layer, box in pin["shapes"] if shape_layer == layer]
        x0, y0, x1, y1 = boxes[0]
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        key = (match.group(1), int(match.group(2))) if match else (pin["name"], -1)
        rows.append((key, f"{level},{run},{pin['name']},{pin['direction'].lower()},{EDGE_NAMES[edge]},{layer},"
                          f"{(x0 + x1) / 2:.3f},{(y0 + y1) / 2:.3f},{x1 - x0:.3f},{y1 - y0:.3f}"))
    return [text for _, text in sorted(rows)]


# reStructuredText

def table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append(" ".join((cell or "..").ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def outline_lines(level, run, macro):
    width, height = macro["size"]
    return [f"``{level}`` (run {run}) is {width:.2f} by {height:.2f} um, {width * height / 1e6:.4f} mm2, "
            f"with an aspect ratio (width over height) of {width / height:.3f}.", ""]


def pin_lines(level, run, macro, path):
    rows = signal_rows(macro, path)
    count = sum(1 for pin in macro["pins"].values() if pin["use"] == "SIGNAL")
    lines = [f"``{level}`` (run {run}) has {count} signal pins. Positions are the pin centres in um, "
             "measured along the edge from the outline's south-west corner in R0 (north along the west "
             "and east edges, east along the south and north edges).", ""]
    header = ["Edge", "Pins", "Dir", "Layer", "Count", "Position (um)", "Order", "Pitch (um)"]
    body = []
    for edge in ("W", "S", "E", "N"):
        for _, label, direction, layer, number, span, order, pitch in rows.get(edge, []):
            body.append([EDGE_NAMES[edge], f"``{label}``", direction, layer, number, span, order, pitch])
    return lines + table(header, body) + [""]


def supply_lines(level, run, macro):
    header = ["Net", "Layer", "Shapes", "Direction", "Width (um)", "Extent (um)"]
    body = []
    for pin in sorted(macro["pins"].values(), key=lambda pin: pin["name"]):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = {}
        for layer, box in pin["shapes"]:
            layers.setdefault(layer, []).append(box)
        for layer, boxes in sorted(layers.items()):
            wide = [box for box in boxes if box[2] - box[0] >= box[3] - box[1]]
            direction = "horizontal" if len(wide) * 2 >= len(boxes) else "vertical"
            widths = sorted({round(min(box[2] - box[0], box[3] - box[1]), 2) for box in boxes})
            extent = (f"x {min(box[0] for box in boxes):.2f} to {max(box[2] for box in boxes):.2f}, "
                      f"y {min(box[1] for box in boxes):.2f} to {max(box[3] for box in boxes):.2f}")
            width_text = ", ".join(f"{value:.2f}" for value in widths[:3]) + (" ..." if len(widths) > 3 else "")
            body.append([pin["name"], layer, len(boxes), direction, width_text, extent])
    return [f"Supply pins of ``{level}`` (run {run}):", ""] + table(header, body) + [""]


def obstruction_lines(level, run, macro):
    width, height = macro["size"]
    header = ["Layer", "Obstruction (um)", "Left open inside the outline"]
    body = []
    for layer, boxes in macro["obstructions"].items():
        if len(boxes) != 1:
            body.append([layer, f"{len(boxes)} rectangles", "see the LEF"])
            continue
        x0, y0, x1, y1 = boxes[0]
        gaps = []
        if x0 > SNAP_UM:
            gaps.append(f"{x0:.3f} um on the west")
        if width - x1 > SNAP_UM:
            gaps.append(f"{width - x1:.3f} um on the east")
        if y0 > SNAP_UM:
            gaps.append(f"{y0:.3f} um on the south")
        if height - y1 > SNAP_UM:
            gaps.append(f"{height - y1:.3f} um on the north")
        body.append([layer, f"{x0:g} {y0:g} {x1:g} {y1:g}", ", ".join(gaps) or "none"])
    return [f"Obstructions of ``{level}`` (run {run}):", ""] + table(header, body) + [""]


def tap_lines(run, macro, taps_path, config_path):
    with open(taps_path, "rb") as handle:
        taps = tomllib.load(handle).get("power", {}).get("sources", {})
    if set(taps) != {"VDD", "VSS"}:
        raise LefError(f"{taps_path}: taps for {sorted(taps)}, not VDD and VSS")
    with open(config_path, "rb") as handle:
        configured = tomllib.load(handle).get("power", {}).get("sources", {})
    width, height = macro["size"]
    header = ["Net", "Edge", "x (um)", "y (um)", "Strap (um)", "Sign-off config x, y (um)"]
    body = []
    moved = 0
    for net in ("VDD", "VSS"):
        straps = [box for layer, box in macro["pins"][net]["shapes"] if layer == "TopMetal2"]
        listed = configured.get(net, [])
        if len(taps[net]) != 10:
            raise LefError(f"{taps_path}: {len(taps[net])} taps for {net}, not ten")
        for index, (layer, x, y) in enumerate(taps[net]):
            if layer != "TopMetal2":
                raise LefError(f"{taps_path}: {net} tap on {layer}")
            strap = [box for box in straps if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            if not strap:
                raise LefError(f"{taps_path}: {net} tap at {x}, {y} lies on no TopMetal2 shape of {net} in the LEF")
            x0, y0, x1, y1 = strap[0]
            other = listed[index] if index < len(listed) else None
            same = other is not None and abs(other[1] - x) < 0.005 and abs(other[2] - y) < 0.005
            moved += 0 if same else 1
            body.append([net, "north" if y > height / 2 else "south", f"{x:.2f}", f"{y:.2f}",
                         f"y {y0:.2f} to {y1:.2f}, x {x0:.2f} to {x1:.2f}",
                         "same" if same else ("none" if other is None else f"{other[1]:.2f}, {other[2]:.2f}")])
    lines = [f"Taps written by the power grid stage of ``stap_top`` ({os.path.relpath(taps_path, ROOT)}) "
             f"for run {run}, each checked to lie on a TopMetal2 shape of its net in the LEF:", ""]
    lines += table(header, body) + [""]
    if moved:
        lines += [f"{moved} of 20 taps differ from the list in {os.path.relpath(config_path, ROOT)}, "
                  "which sign-off's IR analysis read.", ""]
    return lines


# Clock insertion delay

def read_liberty_latency(path):
    """{pin: (min rise, max rise)} for the clock pins of a timing view."""
    with open(path) as handle:
        text = handle.read()
    found = {}
    for match in re.finditer(r'pin\("(\w+)"\)\s*\{\s*direction : input;\s*clock : true;(.*?)\n    \}', text, re.S):
        values = {}
        for kind, rise in re.findall(r"timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*"
                                     r'values\("([-\d.]+)"\)', match.group(2)):
            values[kind] = float(rise)
        if set(values) != {"min", "max"}:
            raise LefError(f"{path}: clock pin {match.group(1)} lacks a min or max clock tree path")
        found[match.group(1)] = (values["min"], values["max"])
    if not found:
        raise LefError(f"{path}: no clock pin with clock tree paths")
    return found


def read_clock_result(path):
    """{(clock, kind): {count, earliest, latest, mean}} from scripts/clock_table.tcl."""
    if not os.path.isfile(path):
        raise LefError(f"no clock measurement {path}; run scripts/clock_table.tcl for this level and corner")
    result = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 4 and words[2] in ("count", "earliest", "latest", "mean"):
                result.setdefault((words[0], words[1]), {})[words[2]] = float(words[3])
                if words[2] in ("earliest", "latest") and len(words) > 4:
                    result[(words[0], words[1])][words[2] + "_pin"] = words[4]
            elif words and words[0] not in ("level", "corner", "odb", "spef", "part_liberty"):
                raise LefError(f"{path}: unread line {line.strip()}")
    if not result:
        raise LefError(f"{path}: no clock arrivals")
    return result


def clock_lines(top_run, part_run, clock_dir, top_views, part_views):
    header = ["Corner", "Clock pin", "Sinks", "Count", "Earliest (ns)", "Latest (ns)", "Mean (ns)",
              "Spread (ns)", "Liberty min to max (ns)"]
    body = []
    for corner, condition in CORNERS:
        top = read_clock_result(os.path.join(clock_dir, f"clock_stap_top_{corner}.txt"))
        part = read_clock_result(os.path.join(clock_dir, f"clock_stap_part_{corner}.txt"))
        top_liberty = read_liberty_latency(os.path.join(top_views, f"stap_top_{corner}.lib"))
        part_liberty = read_liberty_latency(os.path.join(part_views, f"stap_part_{corner}.lib"))
        label = f"{corner} ({condition})"

        def add(clock, sinks, values, liberty=""):
            body.append([label, clock, sinks, int(values["count"]), f"{values['earliest']:.3f}",
                         f"{values['latest']:.3f}", f"{values['mean']:.3f}",
                         f"{values['latest'] - values['earliest']:.3f}", liberty])

        for clock in ("clk", "ring_clk"):
            liberty = top_liberty.get(clock)
            liberty_text = f"{liberty[0]:.3f} to {liberty[1]:.3f}" if liberty else "none"
            registers = top.get((clock, "register"))
            if registers is None:
                raise LefError(f"top at {corner}: no {clock} registers measured")
            add(clock, "top registers", registers, liberty_text)
            if (clock, "sram") in top:
                add(clock, "top SRAM clock pins", top[(clock, "sram")])
            if (clock, "partition") in top:
                pins = top[(clock, "partition")]
                add(clock, "partition clk pins", pins)
                inner = part.get(("clk", "register"))
                if inner is None:
                    raise LefError(f"partition at {corner}: no clk registers measured")
                through = {"count": pins["count"] * inner["count"],
                           "earliest": pins["earliest"] + inner["earliest"],
                           "latest": pins["latest"] + inner["latest"],
                           "mean": pins["mean"] + inner["mean"]}
                add(clock, "partition registers", through)
        inner = part[("clk", "register")]
        liberty = part_liberty["clk"]
        body.append([label, "stap_part clk", "its registers", int(inner["count"]), f"{inner['earliest']:.3f}",
                     f"{inner['latest']:.3f}", f"{inner['mean']:.3f}", f"{inner['latest'] - inner['earliest']:.3f}",
                     f"{liberty[0]:.3f} to {liberty[1]:.3f}"])
    lines = [f"Clock arrival at the sinks of ``stap_top`` (run {top_run}) and ``stap_part`` (run {part_run}), "
             "measured by scripts/clock_table.tcl on each level's final.odb and final.spef, one corner a run, "
             "func mode, propagated, without the SDC's OCV derates. The top's partitions are timed by the "
             "partition's hand-off views. The partition registers of the top are the partition clk pins' "
             "arrival plus the partition's own tree measured alone. The last column gives the min and max "
             "clock tree path (rise) of the hand-off Liberty view of that corner.", ""]
    return lines + table(header, body) + [""]


# Output

def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()[:12]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-run", required=True, help="run that built the top's hand-off views, e.g. R51b")
    parser.add_argument("--part-run", required=True, help="run that built the partition's views, e.g. R26")
    parser.add_argument("--top-lef", default="build/handoff/stap_top/stap_top.lef")
    parser.add_argument("--part-lef", default="build/handoff/stap_part/stap_part.lef")
    parser.add_argument("--taps", default="build/stap_top/power_sources.toml")
    parser.add_argument("--signoff-config", default="signoff/stap_top.toml")
    parser.add_argument("--clock-dir", default="build/integration",
                        help="results of scripts/clock_table.tcl, one file a level and corner")
    parser.add_argument("--out", default="doc/integration_pins.rst")
    parser.add_argument("--pin-list", default="doc/integration_pin_list.csv")
    arguments = parser.parse_args()

    os.chdir(ROOT)
    top_views = os.path.dirname(arguments.top_lef)
    part_views = os.path.dirname(arguments.part_lef)
    try:
        top = read_lef(arguments.top_lef)
        part = read_lef(arguments.part_lef)
        lines = [f".. Generated by scripts/pin_table.py from {arguments.top_lef} "
                 f"(sha256 {digest(arguments.top_lef)}, run {arguments.top_run}) and {arguments.part_lef} "
                 f"(sha256 {digest(arguments.part_lef)}, run {arguments.part_run}); do not edit.", ""]
        lines += [".. outline-start", ""]
        lines += outline_lines("stap_top", arguments.top_run, top)
        lines += outline_lines("stap_part", arguments.part_run, part)
        lines += [".. outline-end", "", ".. pins-top-start", ""]
        lines += pin_lines("stap_top", arguments.top_run, top, arguments.top_lef)
        lines += [".. pins-top-end", "", ".. pins-part-start", ""]
        lines += pin_lines("stap_part", arguments.part_run, part, arguments.part_lef)
        lines += [".. pins-part-end", "", ".. keepout-start", ""]
        lines += obstruction_lines("stap_top", arguments.top_run, top)
        lines += obstruction_lines("stap_part", arguments.part_run, part)
        lines += [".. keepout-end", "", ".. supply-start", ""]
        lines += supply_lines("stap_top", arguments.top_run, top)
        lines += [".. supply-end", "", ".. taps-start", ""]
        lines += tap_lines(arguments.top_run, top, arguments.taps, arguments.signoff_config)
        lines += [".. taps-end", "", ".. clocks-start", ""]
        lines += clock_lines(arguments.top_run, arguments.part_run, arguments.clock_dir, top_views, part_views)
        lines += [".. clocks-end"]
        pin_list = [f"# Generated by scripts/pin_table.py from {arguments.top_lef} (run {arguments.top_run}) and "
                    f"{arguments.part_lef} (run {arguments.part_run}); do not edit. Centres and sizes in um, "
                    "in R0 from the outline's south-west corner.",
                    "level,run,pin,direction,edge,layer,x,y,width,height"]
        pin_list += pin_list_lines("stap_top", arguments.top_run, top, arguments.top_lef)
        pin_list += pin_list_lines("stap_part", arguments.part_run, part, arguments.part_lef)
    except (LefError, OSError, ValueError, IndexError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"pin table: FAIL: {error}", file=sys.stderr)
        return 1

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(arguments.pin_list, "w") as handle:
        handle.write("\n".join(pin_list) + "\n")
    print(f"pin table: wrote {arguments.out} and {arguments.pin_list}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
