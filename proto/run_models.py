#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PROTO = Path(__file__).resolve().parent

READS = {"WRITES": "false", "FENCE_BUDGET": "0", "OTHER_WRITES": "1", "DMA_BUDGET": "1"}
WRITES = {"DEVICE": "false", "MAX_READ_LEN": "1", "ERROR_BUDGET": "0", "DMA_BUDGET": "1"}
RESERVE = {"DEVICE": "false", "MAX_READ_LEN": "1", "MAX_WRITE_LEN": "1", "ERROR_BUDGET": "0",
           "FENCE_BUDGET": "0", "CONTROL_BUDGET": "0", "DMA_BUDGET": "4"}
TURN = {"DEVICE": "false", "MAX_READ_LEN": "1", "MAX_WRITE_LEN": "1", "ERROR_BUDGET": "0",
        "FENCE_BUDGET": "0", "CONTROL_BUDGET": "3", "DMA_BUDGET": "1"}
SHORT = {"MAX_LEN": "2"}
LONG = {"ENTRIES": "2"}

# name, model, constants, accepted failures (none: the run must pass)
RUNS = [
    ("messages-reads", "messages", READS, None),
    ("messages-writes", "messages", WRITES, None),
    ("messages-reserve", "messages", RESERVE, None),
    ("messages-turn", "messages", TURN, None),
    ("release-short", "release", SHORT, None),
    ("release-long", "release", LONG, None),
]

CASES = [
    ("case-s1", "messages", {**READS, "HEAD_ORDERED_DEVICE": "false"},
     ["Device reads of one ID returned out of order"]),
    ("case-s2", "messages", {**READS, "OVERLAP_ORDERED": "false"},
     ["location went backwards for one ID"]),
    ("case-s3", "messages", {**WRITES, "FENCE_COMPLETES": "false"},
     ["deadlock", "W beat carries another burst's data"]),
    ("case-s4", "messages", {**RESERVE, "READ_RESERVE": "false", "GENERAL_TURN": "false"},
     ["deadlock"]),
    ("case-write-wait", "messages", {**RESERVE, "TURN_ROTATES": "false"},
     ["request passed twice by one requester"]),
    ("case-turn-limit", "messages", {**TURN, "TURN_BELOW_LIMIT": "false"},
     ["deadlock"]),
    ("case-r1", "messages", {**WRITES, "PER_MASTER_AW_ORDER": "false"},
     ["master W beat steered to another burst", "deadlock"]),
    ("case-fenced-read", "messages", {**WRITES, "FENCED_READ_WAITS": "false"},
     ["downstream read ID owned by its entry"]),
    ("case-fenced-write", "messages", {**WRITES, "FENCED_WRITE_WAITS": "false"},
     ["B before the last W beat"]),
    ("case-r3", "release", {**SHORT, "ONE_PLACE_STREAM_TABLE": "false"},
     ["stream table lists every entry of its stream"]),
    ("case-r4-cancel", "release", {**SHORT, "CANCEL_YOUNGER": "false"},
     ["retire of an entry that is not head", "second failure while a reissue is pending",
      "beat released out of stream order", "beat released twice or lost"]),
    ("case-r4-retire", "release", {**SHORT, "RETIRE_AT_DECODE": "false"},
     ["decoded beat of a retired entry"]),
    ("case-rewind", "release", {**SHORT, "REWIND_SUCCESSOR": "false"},
     ["beat released twice or lost"]),
    ("case-candidate", "release", {**SHORT, "CLEAR_CANDIDATE_ON_CANCEL": "false"},
     ["retire of an entry that is not head", "beat released out of stream order"]),
    ("case-reissue", "release", {**SHORT, "REISSUE_AFTER_WRITE": "false"},
     ["beat written for a stale attempt"]),
]


def configure(model, constants, target):
    text = (PROTO / f"{model}.m").read_text()
    for name, value in constants.items():
        text, count = re.subn(rf"^(\s*{name}:\s*)[^;]+;", rf"\g<1>{value};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"{model}.m has no constant {name}")
    target.write_text(text)


def run(name, model, constants, accepted, out, threads):
    source = out / f"{name}.m"
    configure(model, constants, source)
    subprocess.run(["rumur", "--quiet", "--deadlock-detection", "stuck", "--threads", str(threads),
                    "--output", str(out / f"{name}.c"), str(source)], check=True)
    subprocess.run(["cc", "-std=c11", "-O2", "-mcx16", "-o", str(out / name), str(out / f"{name}.c"),
                    "-lpthread"], check=True)

    start = time.monotonic()
    result = subprocess.run([str(out / name)], capture_output=True, text=True)
    seconds = time.monotonic() - start
    log = result.stdout + result.stderr
    (out / f"{name}.log").write_text(log)

    states = re.search(r"(\d+) states, \d+ rules fired", log)
    states = int(states.group(1)) if states else 0
    trace = re.search(r"error trace for the error:\s*\n\s*(.+)", log)
    failure = trace.group(1).strip() if trace else ""
    uncovered = re.findall(r'cover "(.+)" not hit', log)

    if accepted is None:
        ok = result.returncode == 0 and "No error found" in log
        verdict = "pass" if ok else f"FAIL {failure or ', '.join(uncovered) or 'no result'}"
    else:
        ok = result.returncode != 0 and any(message in failure for message in accepted)
        verdict = f"found: {failure}" if ok else f"FAIL expected {accepted[0]!r}, got {failure or 'no error'!r}"
    print(f"{name:20} {states:>10} {seconds:8.1f}  {verdict}", flush=True)
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/proto")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()

    if shutil.which("rumur") is None:
        sys.exit("rumur is not installed: apt-get install -y rumur")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # case runs are single-threaded so that their traces repeat exactly
    selected = [(run_, args.threads) for run_ in RUNS] + [(case, 1) for case in CASES]
    if args.only:
        selected = [item for item in selected if item[0][0] in args.only]

    print(f"{'run':20} {'states':>10} {'seconds':>8}  result")
    failed = 0
    for (name, model, constants, accepted), threads in selected:
        if not run(name, model, constants, accepted, out, threads):
            failed += 1
    print(f"{len(selected) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
