#!/usr/bin/env python3
import argparse
import os
import re
import sys

MACROS = ["sky130_sram_1kbyte_1rw1r_8x1024_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
CORNER = "TT_1p8V_25C"

# the macros' own views carry no antenna data, so every input is given a gate area
# and the router can repair the nets that reach them
GATE_AREA = "0.06"

# the address and mask pins ask for a 0.04 ns transition, which no cell can drive
PIN_LIMIT = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*$")


def lef_with_antenna(text):
    lines = []
    added = 0
    for line in text.splitlines(keepends=True):
        lines.append(line)
        if re.match(r"^\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"^(\s*)", line).group(1)
            lines.append("%sANTENNAGATEAREA %s ;\n" % (indent, GATE_AREA))
            added += 1
    return "".join(lines), added


def liberty_without_limit(text):
    lines = []
    removed = 0
    for line in text.splitlines(keepends=True):
        if PIN_LIMIT.match(line):
            removed += 1
            continue
        lines.append(line)
    return "".join(lines), removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    views = os.path.join(args.pdk_root, "sky130A/libs.ref/sky130_sram_macros")
    os.makedirs(args.out, exist_ok=True)
    for macro in MACROS:
        lef, added = lef_with_antenna(open(os.path.join(views, "lef", macro + ".lef")).read())
        liberty, removed = liberty_without_limit(
            open(os.path.join(views, "lib", "%s_%s.lib" % (macro, CORNER))).read())
        if not added or not removed:
            sys.exit("sram_views: %s has changed, %d inputs and %d pin limits found"
                     % (macro, added, removed))
        with open(os.path.join(args.out, macro + ".lef"), "w") as out:
            out.write(lef)
        with open(os.path.join(args.out, "%s_%s.lib" % (macro, CORNER)), "w") as out:
            out.write(liberty)
        print("sram_views: %s, %d inputs given a gate area, %d pin limits removed"
              % (macro, added, removed))


if __name__ == "__main__":
    main()
