#!/usr/bin/env python3
# Removed cell in the final layout
#
# Deliberate test bug: turns one placed sg13g2_nand2_1 of a DEF into sg13g2_mux4_1, a cell outside the
# approved list, so that the cell list check must fail on the copy.

import re
import sys

REMOVED_CELL = "sg13g2_mux4_1"


def main():
    path = sys.argv[1]
    with open(path, encoding="utf-8") as handle:
        text = handle.read()

    # swap the first two-input NAND of the components
    pattern = re.compile(r"^(\s*-\s+\S+\s+)sg13g2_nand2_1(\s+\+\s+PLACED\b)", re.M)
    text, count = pattern.subn(r"\g<1>" + REMOVED_CELL + r"\g<2>", text, count=1)
    if count != 1:
        print(f"plant_removed_cell: no placed sg13g2_nand2_1 in {path}")
        sys.exit(1)

    with open(path, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"plant_removed_cell: one instance of {path} is now {REMOVED_CELL}")


if __name__ == "__main__":
    main()
