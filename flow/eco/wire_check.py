#!/usr/bin/env python3
"""Lists the nets of a routed DEF whose wiring the detailed router cannot read back.

The detailed router reads existing wires back from the database and stops (DRT-1010, "Unsupported
non-orthogonal wire") on two kinds of path:
- consecutive points that differ in both x and y;
- a point with an extension, "( x y 0 )", after two or more points of the same path. Extraction
  rewrites wires into such paths (the router itself writes each segment as a path of its own), and
  on reading them back the router joins that point to the point two places before it, a diagonal
  step. On a routed database extracted in the same session, 112 of the 115 nets that stopped the
  repair stage's route had such a point, and the rest are names that the report gives escaped.
  The repair stage now extracts in a session of its own, so this check should find none.
The repair stage writes a DEF after its edits, runs this script on it and routes the listed nets
anew.

Usage: wire_check.py DEF OUT    writes the net names to OUT, one a line, and their count to stdout.
Exits 2 on a DEF without a NETS section or on a path it cannot parse.
"""
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
POINT_EXT = re.compile(r"\(\s*(\S+)\s+(\S+)(\s+\S+)?\s*\)")


def path_points(text):
    """Points of one path (the text after its layer name), with '*' filled from the point before."""
    text = re.sub(r"RECT\s*\([^)]*\)", "", text)
    points = []
    for match in POINT.finditer(text):
        x, y = match.group(1), match.group(2)
        if points:
            x = points[-1][0] if x == "*" else x
            y = points[-1][1] if y == "*" else y
        points.append((int(x), int(y)))
    return points


def extended_points(text):
    """For each point of one path, whether it carries an extension value."""
    text = re.sub(r"RECT\s*\([^)]*\)", "", text)
    return [match.group(3) is not None for match in POINT_EXT.finditer(text)]


def check(def_text):
    start = re.search(r"^NETS\s+\d+\s*;", def_text, re.M)
    end = re.search(r"^END NETS", def_text, re.M)
    if not start or not end:
        raise ValueError("no NETS section")
    section = def_text[start.end():end.start()]
    bad = []
    for net in re.split(r"^\s*-\s+", section, flags=re.M)[1:]:
        name = net.split(None, 1)[0]
        # paths start at ROUTED, FIXED, COVER or NEW, each with its layer name
        for path in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", net)[1:]:
            body = path.split(" + ", 1)[0].rstrip(" ;\n")
            if "VIRTUAL" in body:
                bad.append(name)
                break
            points = path_points(body)
            if not points and "(" in body:
                raise ValueError(f"net {name}: cannot parse path '{body.strip()[:80]}'")
            if any(a[0] != b[0] and a[1] != b[1] for a, b in zip(points, points[1:])):
                bad.append(name)
                break
            if any(extended for extended in extended_points(body)[2:]):
                bad.append(name)
                break
    return bad


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    try:
        with open(sys.argv[1]) as f:
            bad = check(f.read())
    except (OSError, ValueError) as error:
        print(f"wire_check: {error}", file=sys.stderr)
        sys.exit(2)
    with open(sys.argv[2], "w") as f:
        f.write("".join(name + "\n" for name in bad))
    print(len(bad))


if __name__ == "__main__":
    main()
