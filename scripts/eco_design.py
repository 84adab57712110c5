#!/usr/bin/env python3
"""Design description of a patched copy of the sources."""
import argparse
import json
import os

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("design", help="design.json of the project")
parser.add_argument("copy", help="folder of the patched copy, relative to the project's root")
parser.add_argument("--cases-run", action="append", default=[],
                    help="a bench run that reads its case from the copy's tests/cases")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

# Point the sources and the model at the copy
design["files"] = [os.path.join(args.copy, name) for name in design["files"]]
design["model"] = os.path.join(args.copy, design["model"])

# Let the named runs read their cases from the copy
copied_cases = os.path.join(args.copy, "tests/cases")
bench = design["bench"]
bench["data"] = bench["data"] + [copied_cases]
runs = []
for plusargs in bench["plusargs"]:
    if plusargs.split()[0].removeprefix("+test=") in args.cases_run:
        plusargs = f"{plusargs} +cases={copied_cases}"
    runs.append(plusargs)
missing = set(args.cases_run) - {run.split()[0].removeprefix("+test=") for run in bench["plusargs"]}
if missing:
    raise SystemExit(f"eco_design: no bench run named {', '.join(sorted(missing))}")
bench["plusargs"] = runs

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco_design: {len(design['files'])} sources from {args.copy}, "
      f"{len(args.cases_run)} of {len(runs)} runs read cases from the copy")
