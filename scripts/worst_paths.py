#!/usr/bin/env python3
# Worst paths of a sign-off run

import argparse
import os
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
CHECKS = [("func", "slow", "setup"), ("shift", "slow", "setup"), ("func", "fast", "hold"), ("shift", "fast", "hold")]


def say(text):
    print(f"worst_paths: {text}", file=sys.stderr, flush=True)


def unit(name):
    return name.split(".", 1)[0] if "." in name else "port"


def path_class(group, start, end, check):
    if group == "asynchronous" or check in ("recovery", "removal"):
        reset = "reset release"
        return f"{reset} from {start}, under set_max_delay" if group == "path" else reset
    if group == "path":
        return f"set_max_delay from {start}" if "." not in start else "set_max_delay"
    if "u_macro" in start:
        return "SRAM read"
    if "u_macro" in end:
        return "SRAM input"
    if "." not in start:
        return "input port"
    if "." not in end:
        return "output port"
    return "register to register"


def read_paths(path):
    if not os.path.isfile(path):
        raise ValueError(f"{path} is missing")
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    paths = []
    for block in re.split(r"^(?=Startpoint: )", text, flags=re.M)[1:]:
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        check = re.search(r"^Endpoint: \S+\s*\n\s*\((\w+) check", block, re.M)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and group and slack):
            raise ValueError(f"{path}: cannot read the path that starts '{block[:80].strip()}'")
        paths.append((float(slack.group(1)), group.group(1), start.group(1), end.group(1),
                      check.group(1) if check else ""))
    if not paths:
        raise ValueError(f"{path} holds no path")
    return sorted(paths)


def main():
    parser = argparse.ArgumentParser(description="Write the worst setup and hold paths of a sign-off run as tables.")
    parser.add_argument("timing", help="the run's timing folder, such as build/signoff/zurna_hag/timing")
    parser.add_argument("--count", type=int, default=5)
    arguments = parser.parse_args()

    try:
        for mode, corner, side in CHECKS:
            path = os.path.join(arguments.timing, mode, CORNERS[corner], f"{side}.rpt")
            say(f"reading {path}")
            paths = read_paths(path)[:arguments.count]
            print(f"{side.capitalize()}, {mode} mode, {corner} corner\n")
            print(".. list-table::\n   :header-rows: 1\n")
            print("   * - Slack (ns)\n     - Class\n     - Start\n     - End")
            for slack, group, start, end, check in paths:
                print(f"   * - {slack:+.3f}\n     - {path_class(group, start, end, check)}\n"
                      f"     - ``{start}``\n     - ``{end}``")
            print()
    except ValueError as error:
        say(f"FAIL: {error}")
        sys.exit(1)
    say("done")


if __name__ == "__main__":
    main()
