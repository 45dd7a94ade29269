#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

LIBRARY = "sky130_fd_sc_hd"

# removed for want of flight yield and single-event data
REMOVED = [
    r"(nand4|nor4|and4|or4)(b|bb)?",
    r"(a2111o|a2111oi|o2111a|o2111ai|a41o|a41oi|o41a|o41ai)",
    r"(mux4|xor3|xnor3)",
    r"lpflow_\w+",
]
REMOVED_CELL = re.compile(r"^sky130_(fd|ef)_sc_hd__(%s)_\d+$" % "|".join(REMOVED))


def liberty_cells(path):
    pattern = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)')
    with open(path) as liberty:
        return {match.group(1) for match in map(pattern.match, liberty) if match}


def lef_macros(path):
    pattern = re.compile(r"^MACRO\s+(\S+)")
    with open(path) as lef:
        return {match.group(1) for match in map(pattern.match, lef) if match}


def platform_dont_use(config):
    text = open(config).read().replace("\\\n", " ")
    names = set()
    for match in re.finditer(r"^\s*export\s+DONT_USE_CELLS\s*\+?=\s*(.*)$", text, re.M):
        names.update(match.group(1).split())
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--platform-config",
                        default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                             "platforms/sky130hd/config.mk"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    views = os.path.join(args.pdk_root, "sky130A/libs.ref", LIBRARY)
    liberty_files = sorted(glob.glob(os.path.join(views, "lib", LIBRARY + "__*.lib")))
    lef_files = sorted(glob.glob(os.path.join(views, "lef", "*.lef")))
    if not liberty_files or not lef_files:
        sys.exit("approved_cells: no %s views under %s" % (LIBRARY, views))

    library = set()
    for path in liberty_files:
        library |= liberty_cells(path)
    for path in lef_files:
        library |= lef_macros(path)

    removed = {cell for cell in library if REMOVED_CELL.match(cell)}
    approved = sorted(library - removed)
    dont_use = sorted(removed | platform_dont_use(args.platform_config))

    # every family must still match something, or the library has changed under the list
    for family in REMOVED:
        if not any(re.match(r"^sky130_fd_sc_hd__(%s)_\d+$" % family, cell) for cell in removed):
            sys.exit("approved_cells: no installed cell matches %s" % family)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "approved.txt"), "w") as out:
        out.write("\n".join(approved) + "\n")
    with open(os.path.join(args.out, "dont_use.txt"), "w") as out:
        out.write("\n".join(dont_use) + "\n")
    with open(os.path.join(args.out, "dont_use.tcl"), "w") as out:
        out.write("set dont_use_cells {\n%s\n}\n" % "\n".join(dont_use))

    print("approved_cells: %d cells in the library, %d removed, %d approved, %d dont_use"
          % (len(library), len(removed), len(approved), len(dont_use)))


if __name__ == "__main__":
    main()
