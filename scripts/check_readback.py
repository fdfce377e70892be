#!/usr/bin/env python3
# Hand-off constraints read back against sign-off

import argparse
import json
import re
import sys

# Corner names of the hand-off files and of sign-off's figures
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = ["func", "shift", "capture"]
LINE = re.compile(r"^(setup|hold)/(\w+)/(\w+)(?:/(\w+))? (-?\d+\.\d+)$")


def fail(text):
    print(f"READBACK CHECK FAIL: {text}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="sign-off's report.json of the same layout")
    parser.add_argument("--tolerance", type=float, default=0.01, help="largest difference in ns")
    parser.add_argument("readbacks", nargs="+", help="readback_MODE_CORNER.txt files")
    args = parser.parse_args()

    # Read sign-off's worst slack of each mode and corner
    try:
        figures = json.load(open(args.report))["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no figures in {args.report}: {error}")

    # Read every line of every file back
    found = {}
    for path in args.readbacks:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        if not lines:
            fail(f"{path} is empty")
        for line in lines:
            match = LINE.match(line)
            if not match:
                fail(f"unparsed line in {path}: {line}")
            check, mode, corner, group, value = match.groups()
            found[(check, mode, corner, group)] = float(value)

    # Compare the worst slack of each mode and corner
    misses = 0
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                key = (check, mode, corner, None)
                figure = f"{check}_slack_{mode}_{corner}_ns"
                if key not in found:
                    fail(f"no {check} read back for {mode} at {corner}")
                if figure not in figures:
                    fail(f"sign-off gives no {figure}")
                difference = found[key] - figures[figure]
                verdict = "ok" if abs(difference) <= args.tolerance else "MISS"
                misses += verdict == "MISS"
                groups = ", ".join(f"{group} {value:+.3f}" for (c, m, k, group), value in found.items()
                                   if (c, m, k) == (check, mode, corner) and group)
                print(f"check_readback: {verdict:4} {mode:7} {corner} {check:5} read back {found[key]:+.3f} ns, "
                      f"sign-off {figures[figure]:+.3f} ns ({groups})", flush=True)
    if misses:
        fail(f"{misses} of {len(MODES) * len(CORNERS) * 2} figures differ from sign-off by more than {args.tolerance} ns")
    print(f"READBACK CHECK PASS: {len(MODES) * len(CORNERS) * 2} figures within {args.tolerance} ns of sign-off", flush=True)


if __name__ == "__main__":
    main()
