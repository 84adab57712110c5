#!/usr/bin/env python3
# Antenna ratios layer by layer, with a diode counted only from the layer that joins it
#
# The kit's antenna deck clears a gate of Ant.b at every layer once any diffusion shares its net,
# even where only a higher metal joins the two, and the router's and the sign-off antenna checks see
# a macro's pins only through its abstract. This check writes a stricter copy of the kit's deck into
# the build folder: a net's metal on a layer counts unless a diode is joined at that layer or below,
# and the "with diode" rules are left out, as the stricter counting covers them. It runs the copy on
# a GDS and fails on any Ant.b or Ant.d item over the allowance. Nothing of the deck is kept in the
# project; the copy is made from the kit each run, and the check stops if the kit's text has moved.

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# Text of the kit's deck and what replaces it. Each must match exactly once.
EDITS = [
    # no net counts as protected as a whole
    ("area(d) > 0.16 ? 1 : 0", "0"),
    # each layer's metal is measured together with the diodes joined so far
    ("{ var =>", '{ "d" => diode, var =>'),
    # and counts as nothing where a diode is joined
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]

# The rules judged here. Their items carry no ratio, so each item counts as a miss.
RULES = ("Ant.a", "Ant.b_", "Ant.c", "Ant.d_")


def say(text):
    print(f"check_antenna: {text}", flush=True)


def write_deck(kit_deck, out_deck):
    with open(kit_deck) as handle:
        text = handle.read()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            sys.exit(f"check_antenna: the kit's deck holds '{old}' {count} times, not once: the edit no longer applies")
        text = text.replace(old, new)
    # The copy lives in the build folder, so point it back at the kit's rule values.
    lines = text.splitlines(keepends=True)
    found = 0
    for index, line in enumerate(lines):
        if line.strip().startswith("script_dir = "):
            lines[index] = f"  script_dir = '{os.path.dirname(os.path.abspath(kit_deck))}'\n"
            found += 1
    if found != 1:
        sys.exit(f"check_antenna: the kit's deck sets script_dir {found} times, not once")
    with open(out_deck, "w") as handle:
        handle.writelines(lines)
    say(f"wrote {out_deck} from {kit_deck}")


def read_report(report):
    """Return {category: [item locations]} from a KLayout report database."""
    root = ElementTree.parse(report).getroot()
    items = {}
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        items.setdefault(category, []).append(values[0] if values else "")
    return items


def main():
    parser = argparse.ArgumentParser(description="Run a layer-by-layer copy of the kit's antenna deck on a GDS.")
    parser.add_argument("gds")
    parser.add_argument("--kit-deck", required=True, help="the kit's antenna.drc")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--work", required=True, help="folder for the deck copy, report and log")
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--expect", help="for a test layout: the x positions in um of the gates that must be flagged, comma-separated")
    parser.add_argument("--timeout", type=int, default=14400, help="seconds before the run counts as failed")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    deck = os.path.join(args.work, "antenna_strict.drc")
    report = os.path.join(args.work, "antenna_strict.lyrdb")
    log = os.path.join(args.work, "antenna_strict.log")
    write_deck(args.kit_deck, deck)
    if os.path.exists(report):
        os.remove(report)

    command = [args.klayout, "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
               "-rd", f"report={os.path.abspath(report)}", "-rd", f"threads={args.threads}"]
    say(" ".join(command))
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"check_antenna: FAIL the deck did not finish in {args.timeout} s; see {log}")
    if result.returncode != 0:
        sys.exit(f"check_antenna: FAIL the deck exited with {result.returncode}; see {log}")
    if not os.path.exists(report):
        sys.exit(f"check_antenna: FAIL the deck wrote no report; see {log}")
    with open(log) as handle:
        finished = [line for line in handle if "Executing rule Ant.i" in line]
    if not finished:
        sys.exit(f"check_antenna: FAIL the deck stopped before its last rule; see {log}")

    items = read_report(report)
    misses = {category: found for category, found in items.items() if category.startswith(RULES)}
    others = {category: found for category, found in items.items() if not category.startswith(RULES)}
    for category, found in sorted(items.items()):
        say(f"{category}: {len(found)} items, first at {found[0][:120]}")
    for category, found in sorted(others.items()):
        say(f"note: {category} is not judged here ({len(found)} items)")
    count = sum(len(found) for found in misses.values())

    if args.expect is not None:
        # A test layout: its gates' wires are on Metal2, and each gate is flagged there at its own x.
        expected = sorted(float(x) for x in args.expect.split(","))
        flagged = []
        for location in misses.get("Ant.b_Metal2", []):
            match = re.match(r"polygon: \(([-0-9.]+),", location)
            if not match:
                sys.exit(f"check_antenna: FAIL an item's location is not a polygon: {location}")
            flagged.append(float(match.group(1)))
        flagged.sort()
        if flagged != expected:
            say(f"FAIL gates flagged on Metal2 at x {flagged} um, where those at {expected} must be")
            sys.exit(1)
        say(f"PASS the test layout's gates at x {expected} um are flagged on Metal2 and no other")
        return
    if count:
        say(f"FAIL {count} antenna items over the ratios; see {report}")
        sys.exit(1)
    say("PASS no gate is over an antenna ratio, counting diodes only from the layer that joins them")


if __name__ == "__main__":
    main()
