#!/usr/bin/env python3
# Removed cells of an ECO, for its frozen check

import argparse
import re
import sys

START = "# removed cells, written by scripts/frozen_except.py"
END = "# end of removed cells"


def main():
    parser = argparse.ArgumentParser(description="Write the cells that an ECO removed into a configuration's [frozen] except list.")
    parser.add_argument("removed", help="the ECO stage's list of removed cells, one a line")
    parser.add_argument("config", help="the sign-off configuration, rewritten between its two marker lines")
    parser.add_argument("--keep", action="append", default=[], help="a pattern that stays first in the list")
    parser.add_argument("--check", action="store_true", help="only compare, and fail if the list differs")
    args = parser.parse_args()

    # read the names, as the DEF escapes them
    with open(args.removed) as handle:
        names = [line.strip() for line in handle if line.strip()]
    entries = args.keep + sorted(set(names) - set(args.keep))
    block = [START, "except = ["] + [f'  "{name}",' for name in entries] + ["]", END]

    # replace the block between the markers
    with open(args.config) as handle:
        text = handle.read()
    pattern = re.compile(re.escape(START) + r".*?" + re.escape(END), re.S)
    if len(pattern.findall(text)) != 1:
        sys.exit(f"frozen_except: {args.config} needs exactly one block between the marker lines")
    new_text = pattern.sub(lambda match: "\n".join(block), text)
    if args.check:
        if new_text != text:
            sys.exit(f"frozen_except: {args.config} does not list the {len(names)} cells of {args.removed}")
        print(f"frozen_except: {args.config} lists the {len(names)} removed cells")
        return
    with open(args.config, "w") as handle:
        handle.write(new_text)
    print(f"frozen_except: {len(entries)} entries written to {args.config}")


if __name__ == "__main__":
    main()
