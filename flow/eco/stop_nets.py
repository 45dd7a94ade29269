#!/usr/bin/env python3
"""Nets on which a detailed route of the repair stage stopped, from its complete log.

Reads the log of a route session that has ended and adds to the list file one line for each
pin without access point (DRT-1231: "pin INSTANCE/PIN") and each net whose kept wire the router
could not read (DRT-1010: "net NAME"). Prints the number of new lines. Fails when the log names
neither, since a rerun would then repeat the same route.
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: stop_nets.py LOG LIST")
    log_name, list_name = sys.argv[1:]
    found = []
    with open(log_name) as log:
        for line in log:
            match = re.search(r"DRT-1231\] Pin (\S+) does not have access point", line)
            if match:
                found.append("pin " + match.group(1))
                continue
            match = re.search(r"DRT-1010\] .* on net (\S+)\s*$", line)
            if match:
                found.append("net " + match.group(1))
    if not found:
        sys.exit(f"stop_nets.py: {log_name} names no pin without access point and no unreadable wire")
    try:
        with open(list_name) as old:
            listed = [line.strip() for line in old if line.strip()]
    except FileNotFoundError:
        listed = []
    new = [name for name in dict.fromkeys(found) if name not in listed]
    with open(list_name, "w") as out:
        out.write("".join(name + "\n" for name in listed + new))
    print(len(new))


if __name__ == "__main__":
    main()
