#!/usr/bin/env python3
# Clock tree check

import argparse
import re
import sys
from pathlib import Path

INSERTION_LIMIT_NS = 3.0
PORT_SPREAD_LIMIT_NS = 0.300
SRAM_LEAD_NS = {"slow": (0.35, 0.55), "fast": (0.10, 0.30)}

CLOCK_LINE = re.compile(r"^clocks: (\S+)\s+(\d+) registers, arrival ([-\d.]+) to ([-\d.]+) ns, "
                        r"mean ([-\d.]+) ns, latest ([-\d.]+) ns")
PORT_LINE = re.compile(r"^clocks: (\S+)\s+port registers within ([-\d.]+) ns of the mean")
MACRO_LINE = re.compile(r"^clocks: (\S+/[AB]_CLK)\s+arrival ([-\d.]+) ns, latest ([-\d.]+) ns, "
                        r"lead ([-\d.]+) ns over (\d+) capture flops")
AREA_LINE = re.compile(r"^Design area (\d+) um\^2 (\d+)% utilization")


def say(text):
    print(f"check_clocks: {text}", flush=True)


def check_report(path, mode, corner):
    """Return the failures found in one stage report."""
    lines = path.read_text().splitlines()
    clocks = [CLOCK_LINE.match(line) for line in lines]
    clocks = [match for match in clocks if match]
    ports = [match for match in (PORT_LINE.match(line) for line in lines) if match]
    macros = [match for match in (MACRO_LINE.match(line) for line in lines) if match]
    areas = [match for match in (AREA_LINE.match(line) for line in lines) if match]
    failures = []

    # every section must be there
    names = {match.group(1) for match in clocks}
    if names != {"clk", "reg_clk"}:
        return [f"{path}: clock lines for {sorted(names)}, not clk and reg_clk"]
    if {match.group(1) for match in ports} != names:
        return [f"{path}: port spread lines missing"]
    if len(macros) != 16:
        return [f"{path}: {len(macros)} SRAM clock pin lines, not 16"]
    if not areas:
        return [f"{path}: no utilization line"]

    # insertion delay and skew of each clock
    for match in clocks:
        name, count, earliest, latest_register, mean, latest = match.groups()
        skew = float(latest_register) - float(earliest)
        say(f"{mode} {corner} {name}: {count} registers, insertion {latest} ns, "
            f"skew {skew:.3f} ns, mean {mean} ns")
        if float(latest) > INSERTION_LIMIT_NS:
            failures.append(f"{mode} {corner} {name}: insertion {latest} ns over {INSERTION_LIMIT_NS}")

    # port registers near the mean arrival
    for match in ports:
        name, spread = match.groups()
        say(f"{mode} {corner} {name}: port registers within {spread} ns of the mean")
        if float(spread) > PORT_SPREAD_LIMIT_NS:
            failures.append(f"{mode} {corner} {name}: port register {spread} ns from the mean")

    # SRAM clock pins, inside the insertion limit, and early at both corners
    leads = [float(match.group(4)) for match in macros]
    latest = max(float(match.group(3)) for match in macros)
    say(f"{mode} {corner} SRAM clock pins: latest {latest:.3f} ns, lead {min(leads):.3f} to {max(leads):.3f} ns")
    if latest > INSERTION_LIMIT_NS:
        failures.append(f"{mode} {corner} SRAM clock pins: insertion {latest:.3f} ns over {INSERTION_LIMIT_NS}")
    low, high = SRAM_LEAD_NS[corner]
    for match in macros:
        lead = float(match.group(4))
        if not low <= lead <= high:
            failures.append(f"{mode} {corner} {match.group(1)}: lead {lead:.3f} ns outside {low} to {high}")

    say(f"{mode} {corner} utilization {areas[-1].group(2)}% ({areas[-1].group(1)} um2 of cells)")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Hold the final clock trees to the insertion, port and SRAM targets.")
    parser.add_argument("stage_dir", help="folder with report_MODE_CORNER.log of the final stage")
    args = parser.parse_args()

    failures = []
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            path = Path(args.stage_dir) / f"report_{mode}_{corner}.log"
            if not path.exists():
                failures.append(f"{path} is missing")
                continue
            failures += check_report(path, mode, corner)

    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        say(f"FAIL, {len(failures)} failed")
        sys.exit(1)
    say("PASS, insertion, port spread and SRAM lead met in both modes at both corners")


if __name__ == "__main__":
    main()
