#!/usr/bin/env python3
import glob
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def default_files(level):
    common = sorted(glob.glob(os.path.join(ROOT, "rtl/common/*.sv")))
    package = os.path.join(ROOT, "rtl/common/dtu_pkg.sv")
    files = [package] + [name for name in common if name != package]
    files += sorted(glob.glob(os.path.join(ROOT, "rtl/slice/*.sv")))
    if level == "dtu_top":
        files += sorted(glob.glob(os.path.join(ROOT, "rtl/top/*.sv")))
    return files


def main():
    level = sys.argv[1]
    design = os.path.join(ROOT, "designs", level + ".json")
    if os.path.exists(design):
        with open(design) as handle:
            patterns = json.load(handle)["files"]
        files = []
        for pattern in patterns:
            files += sorted(glob.glob(os.path.join(ROOT, pattern))) or [os.path.join(ROOT, pattern)]
    else:
        files = default_files(level)
    # Behavioural models of macros and cells are the kit's Liberty in synthesis.
    files = [name for name in files if not name.startswith(os.path.join(ROOT, "sim"))]
    missing = [name for name in files if not os.path.exists(name)]
    if missing or not files:
        sys.exit("rtl_files: missing " + " ".join(missing or [level]))
    print(" ".join(files))


if __name__ == "__main__":
    main()
