#!/usr/bin/env python3
# ============================================================================
# same_def.py  One routed DEF read by several sign-off runs
# ============================================================================
"""Passes when every sign-off report named read the file KEY and its SHA-256
equals that of DEF now.

usage: same_def.py KEY DEF REPORT.json...
"""

import hashlib
import json
import sys


def main():
    key, def_path, *reports = sys.argv[1:]
    if not reports:
        sys.exit("same_def: FAIL: no sign-off report named")
    with open(def_path, "rb") as handle:
        want = hashlib.sha256(handle.read()).hexdigest()
    failed = 0
    for report in reports:
        inputs = json.load(open(report)).get("inputs", {})
        have = inputs.get(key)
        if have is None:
            print(f"same_def: FAIL: {report} did not read {key}")
            failed += 1
        elif have != want:
            print(f"same_def: FAIL: {report} read {key} as {have[:12]}, the file is {want[:12]}")
            failed += 1
        else:
            print(f"same_def: {report} read {key} ({want[:12]})")
    if failed:
        sys.exit(1)
    print("same_def: PASS")


if __name__ == "__main__":
    main()
