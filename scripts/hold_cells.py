#!/usr/bin/env python3
import glob
import gzip
import os
import re
import sys

LIBRARY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
CELLS = ["BUFx2", "BUFx3", "BUFx4", "HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67"]
VTS = [("LVT", "L"), ("RVT", "R"), ("SLVT", "SL")]

# One load cell's input and a short wire, and the input slew of a lightly loaded net at each corner
LOAD_FF = 1.0
SLEW = {"FF": 15.0, "SS": 30.0}


def read_cells(corner, vt):
    files = glob.glob(os.path.join(LIBRARY, f"asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_*.lib.gz"))
    if len(files) != 1:
        sys.exit(f"hold_cells: no single INVBUF {vt} {corner} library in {LIBRARY}")
    with gzip.open(files[0], "rt") as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r"\n  cell \((\w+)\) \{", text):
        end = text.find("\n  cell (", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        tables = {}
        for kind in ("cell_rise", "cell_fall"):
            table = re.search(kind + r' \(\w+\) \{\s*index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);\s*values \((.*?)\);',
                              body, re.S)
            if not table:
                continue
            slews = [float(x) for x in table.group(1).split(",")]
            loads = [float(x) for x in table.group(2).split(",")]
            rows = [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]+)"', table.group(3))]
            tables[kind] = (slews, loads, rows)
        area = re.search(r"area : ([\d.]+)", body)
        cells[match.group(1)] = (float(area.group(1)) if area else None, tables)
    return cells


def interpolate(table, slew, load):
    slews, loads, rows = table

    def bracket(axis, value):
        for k in range(len(axis) - 1):
            if value <= axis[k + 1]:
                return k, (value - axis[k]) / (axis[k + 1] - axis[k])
        return len(axis) - 2, (value - axis[-2]) / (axis[-1] - axis[-2])

    i, fi = bracket(slews, slew)
    j, fj = bracket(loads, load)
    low = rows[i][j] + (rows[i][j + 1] - rows[i][j]) * fj
    high = rows[i + 1][j] + (rows[i + 1][j + 1] - rows[i + 1][j]) * fj
    return low + (high - low) * fi


def delay(cell, corner):
    area, tables = cell
    if set(tables) != {"cell_rise", "cell_fall"}:
        return None
    return sum(interpolate(tables[kind], SLEW[corner], LOAD_FF) for kind in tables) / 2


print(f"Mean of rise and fall delay at {LOAD_FF} fF, input slew {SLEW['FF']} ps at FF and {SLEW['SS']} ps at SS")
print()
print(f"{'cell':22s} {'area um2':>9s} {'FF ps':>7s} {'SS ps':>7s} {'FF ps/um2':>10s} {'SS/FF':>6s}")
failed = False
for vt, suffix in VTS:
    fast = read_cells("FF", vt)
    slow = read_cells("SS", vt)
    for base in CELLS:
        name = f"{base}_ASAP7_75t_{suffix}"
        if name not in fast or name not in slow or fast[name][0] is None:
            print(f"{name:22s} missing")
            failed = True
            continue
        ff, ss = delay(fast[name], "FF"), delay(slow[name], "SS")
        if ff is None or ss is None:
            print(f"{name:22s} no delay table")
            failed = True
            continue
        area = fast[name][0]
        print(f"{name:22s} {area:9.4f} {ff:7.1f} {ss:7.1f} {ff / area:10.1f} {ss / ff:6.2f}")
sys.exit(1 if failed else 0)
