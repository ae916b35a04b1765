#!/usr/bin/env python3
import re
import sys

CASES = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]


def table(report, mode, corner, run):
    lines = open(report).read().splitlines()
    header = [line.split() for line in lines if line.strip().startswith("placement")]
    rows = [line.split() for line in lines if line.startswith("  u_slice")]
    if len(header) != 1 or len(rows) != 8:
        sys.exit(f"{report}: expected one header and 8 rows, found {len(header)} and {len(rows)}")
    groups = header[0][2:]

    out = [f".. list-table:: Worst slack (ps) through each slice pin group, ``{mode}`` at {corner}, run {run}",
           "   :header-rows: 1",
           "",
           "   * - placement, check"]
    out += [f"     - ``{group}``" for group in groups]
    for row in rows:
        if len(row) != len(groups) + 2:
            sys.exit(f"{report}: unparsed row {' '.join(row)}")

        # setup in shift has microseconds of slack and is left out
        if mode == "shift" and row[1] == "setup":
            continue
        out.append(f"   * - ``{row[0]}``, {row[1]}")
        out += [f"     - {float(value):+,.1f}" for value in row[2:]]
    return "\n".join(out) + "\n"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: budget_tables.py FLAT_TIMING_DIR RUN DOC")
    flat_dir, run, doc = sys.argv[1:4]
    text = open(doc).read()
    for mode, corner in CASES:
        block = table(f"{flat_dir}/{mode}_{corner}_port_groups.txt", mode, corner, run)
        pattern = re.compile(
            r"\.\. list-table:: Worst slack \(ps\) through each slice pin group, ``%s`` at %s, run \w+\n"
            r"   :header-rows: 1\n\n(?:   \* - .*\n(?:     - .*\n)+)+" % (mode, corner))
        if not pattern.search(text):
            sys.exit(f"{doc}: no table for {mode} at {corner}")
        text = pattern.sub(lambda match: block, text, count=1)
    open(doc, "w").write(text)


if __name__ == "__main__":
    main()
