#!/usr/bin/env python3
"""Antenna ratios on a final GDS, with the metal and gates inside the macros.

check_antennas in the flow reads the database, where an SRAM or a partition is
an abstract: it sees neither the metal inside the block nor the gates that the
block's input pins reach. The kit's own antenna deck reads the GDS, but counts
every diffusion that a net reaches as its protection on every layer, also where
only a higher metal joins the diffusion to the gate. The deck is therefore
rewritten here, at run time and outside the repository, so that a driver or a
diode counts on a layer only when the metal up to that layer joins it:

- the net-wide diode flag is always 0, so every net is held to the ratio without
  a diode (Ant.b);
- each layer's metal counts towards the cumulative ratio only while no diode is
  joined to the gate through the layers up to it.

Every marker of the rewritten deck fails the check. A rewrite that does not
apply, a KLayout error, or a report that is missing or cannot be read fails
too.
"""
import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# Each rewrite, with the number of places in the kit's deck that it must change
REWRITES = (
    ("area(d) > 0.16 ? 1 : 0", "0", 1),
    ("{ var =>", '{ "d" => diode, var =>', 1),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})", 1),
)


def write_deck(out_dir):
    deck_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    with open(os.path.join(deck_dir, "antenna.drc")) as source:
        text = source.read()
    for old, new, count in REWRITES:
        found = text.count(old)
        if found != count:
            sys.exit("error: the kit's antenna deck has %d places of '%s', not %d" % (found, old, count))
        text = text.replace(old, new)
    lines = text.split("\n")
    places = [index for index, line in enumerate(lines) if line.strip().startswith("script_dir = ")]
    if len(places) != 1:
        sys.exit("error: the kit's antenna deck sets script_dir in %d places, not 1" % len(places))
    lines[places[0]] = "  script_dir = '%s'" % deck_dir
    deck = os.path.join(out_dir, "antenna_strict.drc")
    with open(deck, "w") as target:
        target.write("\n".join(lines))
    return deck


def read_markers(report):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit("error: cannot read %s: %s" % (report, error))
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        sys.exit("error: %s is not a KLayout report database" % report)
    markers = []
    for item in root.find("items"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        markers.append((category, values))
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--out", required=True, help="folder for the deck, the log and the report")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        sys.exit("error: no GDS %s" % args.gds)
    os.makedirs(args.out, exist_ok=True)
    deck = write_deck(args.out)
    report = os.path.join(args.out, "antenna.lyrdb")
    log = os.path.join(args.out, "antenna.log")
    if os.path.exists(report):
        os.remove(report)
    with open(log, "w") as output:
        status = subprocess.call(["klayout", "-b", "-r", deck, "-rd", "input=" + os.path.abspath(args.gds),
                                  "-rd", "topcell=" + args.top, "-rd", "report=" + os.path.abspath(report),
                                  "-rd", "threads=%d" % args.threads, "-rd", "run_mode=deep"],
                                 stdout=output, stderr=subprocess.STDOUT)
    if status != 0:
        sys.exit("error: KLayout stopped with status %d (%s)" % (status, log))
    with open(log) as text:
        if "ERROR" in text.read():
            sys.exit("error: the deck's log reports an error (%s)" % log)
    if not os.path.isfile(report):
        sys.exit("error: KLayout wrote no report %s" % report)

    markers = read_markers(report)
    # Each marker is a gate with its ratio on each layer. A gate is listed once,
    # with the first layer at which its cumulative metal ratio reaches the
    # limit and that ratio.
    metal_ratios = ("m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio")
    layers = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
    gates = {}
    others = []
    for category, values in markers:
        polygon = next((value for value in values if value.startswith("polygon:")), None)
        ratios = {}
        for value in values:
            if value.startswith("[#") and "] float:" in value:
                name, number = value[2:].split("] float:")
                ratios[name] = float(number)
        if not category.startswith("Ant.b_") or polygon is None or category[6:] not in layers:
            others.append((category, values))
            continue
        index = layers.index(category[6:])
        if any(name not in ratios for name in metal_ratios[:index + 1]):
            sys.exit("error: marker %s %s has no ratio for each layer" % (category, polygon))
        cumulative = sum(ratios[name] for name in metal_ratios[:index + 1])
        if polygon not in gates or index < gates[polygon][0]:
            gates[polygon] = (index, cumulative)
    print("antenna (strict) %s: %d markers, %d gates over the limit, %d other markers"
          % (args.gds, len(markers), len(gates), len(others)))
    for polygon, (index, cumulative) in sorted(gates.items(), key=lambda item: -item[1][1]):
        print("  gate %s: %.0f on %s" % (polygon[len("polygon: "):], cumulative, layers[index]))
    for category, values in others:
        print("  %s %s" % (category, "; ".join(values)[:300]))
    if markers:
        print("FAIL: %d antenna markers" % len(markers))
        return 1
    print("PASS: no antenna marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
