#!/usr/bin/env bash
# Static drop of the top and one slice added per rail, against the 3% that the specification gives both together.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

# folders of both levels
slice_dir=${1:-$root/build/signoff/dtu_slice}
top_dir=${2:-$root/build/signoff/dtu_top}

# Each level's share is judged by signoff; only the sum is judged here. A missing or unread log fails.
python3 - "$slice_dir" "$top_dir" <<'EOF'
import os
import re
import sys

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")

slice_dir, top_dir = sys.argv[1], sys.argv[2]
problems = []


def worst_drop(level, folder, rail):
    log = os.path.join(folder, "ir", f"{rail}.log")
    if not os.path.isdir(folder):
        problems.append(f"{level}: no sign-off folder {folder}")
        return None
    if not os.path.isfile(log):
        problems.append(f"{level}: no IR log for {rail} ({log}); run signoff in full on this level first")
        return None
    with open(log, errors="replace") as handle:
        text = handle.read()

    # log of another net
    nets = set(re.findall(r"^Net\s*:\s*(\S+)", text, re.M))
    if nets - {rail}:
        problems.append(f"{level}: {log} reports net {', '.join(sorted(nets))}, not {rail}")
        return None

    # A log may hold more than one report; the worst one counts.
    lines = re.findall(r"^Percentage drop\s*:(.*)$", text, re.M)
    if not lines:
        problems.append(f"{level}: {log} has no 'Percentage drop' line")
        return None
    drops = []
    for line in lines:
        match = re.fullmatch(r"([0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?)\s*%", line.strip())
        if not match:
            problems.append(f"{level}: {log} has an unreadable drop '{line.strip()}'")
            return None
        drops.append(float(match.group(1)))
    return max(drops)


# READ BOTH LEVELS
rows = []
for rail in RAILS:
    top = worst_drop("top", top_dir, rail)
    slice_ = worst_drop("slice", slice_dir, rail)
    rows.append((rail, top, slice_))
if problems:
    for problem in dict.fromkeys(problems):
        print(f"TOTAL IR FAIL: {problem}")
    sys.exit(1)
rows = [(rail, top, slice_, top + slice_) for rail, top, slice_ in rows]

# TABLE
print(f"top:   {top_dir}")
print(f"slice: {slice_dir}")
print(f"{'rail':<6}{'top %':>8}{'slice %':>10}{'total %':>10}{'limit %':>10}")
for rail, top, slice_, total in rows:
    verdict = "over" if total > LIMIT_PCT else "ok"
    print(f"{rail:<6}{top:>8.2f}{slice_:>10.2f}{total:>10.2f}{LIMIT_PCT:>10.2f}  {verdict}")

# VERDICT
over = [rail for rail, _, _, total in rows if total > LIMIT_PCT]
if over:
    print(f"TOTAL IR FAIL: {', '.join(over)} over {LIMIT_PCT:.0f}% for top and slice together")
    sys.exit(1)
print("TOTAL IR PASS")
EOF
