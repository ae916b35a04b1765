"""Writes a SPEF whose listed nets come from a second SPEF and every other net from the first."""
import re
import sys

base, patch, names, target = sys.argv[1:5]
listed = set(line.strip().replace("\\", "") for line in open(names) if line.strip())


def read(path):
    header, index, nets = [], {}, []
    section = "header"
    with open(path) as stream:
        for line in stream:
            if section == "header" and line.startswith("*NAME_MAP"):
                section = "map"
                header.append(line)
                continue
            if line.startswith("*D_NET"):
                section = "body"
                nets.append([line])
                continue
            if section == "body":
                if nets:
                    nets[-1].append(line)
                continue
            if line.startswith("*PORTS"):
                section = "ports"
            if section == "map" and re.match(r"\*\d+ ", line):
                key, name = line.rstrip("\n").split(" ", 1)
                index[key] = name
            header.append(line)
    return header, index, nets


SCALE = {"FS": 1e-15, "PS": 1e-12, "NS": 1e-9, "FF": 1e-15, "PF": 1e-12, "OHM": 1.0, "KOHM": 1e3, "HENRY": 1.0}


def units(header):
    found = {}
    for line in header:
        fields = line.split()
        if fields and fields[0] in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
            found[fields[0]] = float(fields[1]) * SCALE[fields[2].upper()]
    return found


def net_name(lines, index):
    key = lines[0].split()[1]
    return index.get(key, key).replace("\\", "")


base_header, base_index, base_nets = read(base)
patch_header, patch_index, patch_nets = read(patch)
base_units, patch_units = units(base_header), units(patch_header)
if set(base_units) != {"*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"} or set(patch_units) != set(base_units):
    sys.exit(f"spef_merge: units not found: {base_units} and {patch_units}")
cap = patch_units["*C_UNIT"] / base_units["*C_UNIT"]
res = patch_units["*R_UNIT"] / base_units["*R_UNIT"]


# Values of the patch in the base's units: the total and each capacitance, each resistance, and pin loads.
def rescale(line, section):
    fields = line.split()
    if not fields:
        return line
    if fields[0] == "*D_NET":
        fields[2] = f"{float(fields[2]) * cap:.6g}"
    elif section == "*CAP" and fields[0][0] != "*":
        fields[-1] = f"{float(fields[-1]) * cap:.6g}"
    elif section == "*RES" and fields[0][0] != "*":
        fields[-1] = f"{float(fields[-1]) * res:.6g}"
    elif section == "*CONN" and "*L" in fields:
        at = fields.index("*L") + 1
        fields[at] = f"{float(fields[at]) * cap:.6g}"
    else:
        return line
    return " ".join(fields) + "\n"

# The patch's nets are written with full names, since its name map differs from the base's.
mapped = re.compile(r"\*(\d+)(?=[:\s])")
kept = replaced = 0
with open(target, "w") as out:
    out.writelines(base_header)
    for lines in base_nets:
        if net_name(lines, base_index) in listed:
            continue
        out.writelines(lines)
        kept += 1
    for lines in patch_nets:
        if net_name(lines, patch_index) not in listed:
            continue
        section = ""
        for line in lines:
            if line.split()[:1] in (["*CONN"], ["*CAP"], ["*RES"], ["*INDUC"], ["*END"]):
                section = line.split()[0]
            line = mapped.sub(lambda match: patch_index.get("*" + match.group(1), match.group(0)), line)
            out.write(rescale(line, section))
        replaced += 1
print(f"spef_merge: {kept} nets from {base}, {replaced} from {patch}")
if replaced < len(listed):
    missing = len(listed) - replaced
    print(f"spef_merge: {missing} listed nets have no parasitics in {patch}")
