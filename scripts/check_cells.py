#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "logic",
            "assign", "always", "initial", "parameter", "localparam", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")


def verilog_instances(path):
    modules = set()
    instances = []
    with open(path) as netlist:
        for line in netlist:
            module = MODULE.match(line)
            if module:
                modules.add(module.group(1))
                continue
            found = INSTANCE.match(line)
            if found and found.group(1) not in KEYWORDS:
                instances.append((found.group(2), found.group(1)))
    # instances of modules defined in the same file are hierarchy, not cells
    return [(name, master) for name, master in instances if master not in modules]


def def_instances(path):
    instances = []
    inside = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[0] == "-" and len(words) >= 3:
                instances.append((words[1], words[2]))
    return instances


def odb_instances(path):
    with tempfile.TemporaryDirectory() as scratch:
        listing = os.path.join(scratch, "instances.txt")
        script = os.path.join(scratch, "list.tcl")
        with open(script, "w") as tcl:
            tcl.write("read_db {%s}\n" % os.path.abspath(path))
            tcl.write("set out [open {%s} w]\n" % listing)
            tcl.write("foreach inst [[ord::get_db_block] getInsts] {\n")
            tcl.write("  puts $out \"[$inst getName] [[$inst getMaster] getName]\"\n}\n")
            tcl.write("close $out\n")
        subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script],
                       check=True, stdout=subprocess.DEVNULL)
        with open(listing) as names:
            return [tuple(line.rsplit(" ", 1)) for line in names.read().splitlines()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--approved", required=True)
    parser.add_argument("--macro", action="append", default=[],
                        help="master of a hard macro that the design instantiates")
    parser.add_argument("design", nargs="+", help="netlist (.v), DEF or OpenROAD database")
    args = parser.parse_args()

    with open(args.approved) as listing:
        approved = set(listing.read().split())
    if not approved:
        sys.exit("check_cells: %s is empty" % args.approved)
    allowed = approved | set(args.macro)

    failed = False
    for path in args.design:
        extension = os.path.splitext(path)[1]
        if extension == ".odb":
            instances = odb_instances(path)
        elif extension == ".def":
            instances = def_instances(path)
        else:
            instances = verilog_instances(path)
        if not instances:
            print("check_cells: FAIL %s holds no instances" % path)
            failed = True
            continue

        outside = collections.Counter(master for _, master in instances if master not in allowed)
        if outside:
            failed = True
            print("check_cells: FAIL %s has %d instances outside the approved list"
                  % (path, sum(outside.values())))
            for master, count in sorted(outside.items()):
                example = next(name for name, cell in instances if cell == master)
                print("  %-40s %6d  (%s)" % (master, count, example))
        else:
            print("check_cells: PASS %s, %d instances" % (path, len(instances)))

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
