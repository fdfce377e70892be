#!/usr/bin/env python3
"""Write the design description of a patched copy of the sources.

Usage: scripts/patched_design.py DESIGN_JSON SRC_DIR OUT_JSON [PLUSARGS...]

The copy under SRC_DIR holds rtl/ and tb/ with a release's patch applied. Every
path of the design description that names a file under rtl/ or tb/ is moved
under SRC_DIR; the rest (test data, specification, model, flow) stay where they
are. A path that names neither and does not exist stops the script. Each
PLUSARGS string is added to the bench's runs, for the release's new tests.
"""
import json
import os
import sys


def main():
    design_json, src_dir, out_json = sys.argv[1:4]
    plusargs = sys.argv[4:]
    design = json.load(open(design_json))
    moved = 0

    def move(path):
        nonlocal moved
        if path.startswith(("rtl/", "tb/")) or path in ("rtl", "tb"):
            new = os.path.join(src_dir, path)
            if not os.path.exists(new):
                sys.exit(f"patched_design: {new} is missing from the patched copy")
            moved += 1
            return new
        if not os.path.exists(path):
            sys.exit(f"patched_design: {path} does not exist")
        return path

    design["files"] = [move(p) for p in design["files"]]
    design["inc"] = [move(p) for p in design["inc"]]
    bench = design["bench"]
    bench["files"] = [move(p) for p in bench["files"]]
    bench["inc"] = [move(p) for p in bench["inc"]]
    for run in plusargs:
        if run in bench["plusargs"]:
            sys.exit(f"patched_design: {run} is already a bench run")
        bench["plusargs"].append(run)
    if moved == 0:
        sys.exit("patched_design: no file moved under the patched copy")
    with open(out_json + ".tmp", "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    os.replace(out_json + ".tmp", out_json)
    print(f"patched_design: {moved} paths under {src_dir}")


if __name__ == "__main__":
    main()
