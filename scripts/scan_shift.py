import argparse
import pathlib
import re
import sys

PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\b\n?", re.M | re.S)
MODULE = re.compile(r"^module\s+(\w+).*?^endmodule\b\n?", re.M | re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
SLICE_CHAINS = 4
SLICES = 4
ORDER_FAILED = 3


class ScanError(Exception):
    pass


# CELL LIBRARY
# The kit's models are of RVT cells only; the other flavours behave the same under their own names. Each of the kit's
# files defines the same UDPs again, which one compilation unit cannot hold, so they are written once. Only the cells
# of the netlists go in, which keeps out the set-reset flops whose specify blocks Icarus does not support.
def cells(kit, netlists, out):
    kit_files = sorted(kit.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not kit_files:
        raise ScanError(f"no cell models in {kit}")

    primitives = {}
    models = {}
    for path in kit_files:
        text = path.read_text()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(0).split()[1], match.group(0))
        for match in MODULE.finditer(PRIMITIVE.sub("", text)):
            models[match.group(1)] = match.group(0)

    used = set()
    for path in netlists:
        if not path.is_file():
            raise ScanError(f"no netlist {path}")
        used.update(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", path.read_text(), re.M))

    body = ["`timescale 1ns/10ps\n"] + list(primitives.values())
    for name in sorted(used):
        base = name.rsplit("_", 1)[0]
        model = models.get(f"{base}_R")
        if model is None:
            raise ScanError(f"no model of {name}")
        body.append(re.sub(rf"^module {base}_R\b", f"module {name}", model))
    out.write_text("".join(body))


# CHAIN REPORT
def chains(report):
    """Chain number to (length, end cell, clock) and chain number to its registers, from the stitch stage's report."""
    if not report.is_file():
        raise ScanError(f"no chain report {report}")
    lines = report.read_text().splitlines()
    table = {}
    for line in lines[1:]:
        if not line.strip():
            break
        fields = line.split()
        table[int(fields[0])] = (int(fields[2]), fields[3], fields[1])

    listed = {}
    number = None
    for line in lines:
        header = re.match(r"chain (\d+): scan_in", line)
        if header:
            number = int(header.group(1))
            listed[number] = []
        elif number is not None and line.startswith("  ") and " to scan_out" not in line:
            listed[number].append(line.strip().replace("\\", ""))

    for number, (length, _, _) in table.items():
        if len(listed.get(number, [])) != length:
            raise ScanError(f"chain {number}: {len(listed.get(number, []))} registers listed for a length of {length}")
    return table, listed


def inverted(length, end, _):
    # Each SDFH gives out QN; the end cell is a buffer or an inverter.
    if end not in ("BUFx2", "INVx2"):
        raise ScanError(f"unknown end cell {end}")
    return (length + (end == "INVx2")) % 2


# ORDER IN THE NETLIST
# Each scan input is traced back through buffers and inverters to the register or scan port in front of it. A chain
# report from a later run of the flow than the database shows up here, as would a chain that the simulation passes
# by chance.
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")


def order_errors(text, listed):
    driver = {}
    scan_input = {}
    for master, name, pins in INSTANCE.findall(text):
        name = name.lstrip("\\")
        pins = dict(CONNECTION.findall(pins))
        for output in ("Y", "QN"):
            if output in pins:
                driver[pins[output]] = (master, name, pins)
        if master.startswith("SDFH"):
            scan_input[name] = pins.get("SI")

    following = {}
    for name, net in scan_input.items():
        while net in driver and not driver[net][0].startswith("SDFH"):
            net = driver[net][2].get("A")
        source = driver[net][1] if net in driver else net
        following.setdefault(source, name)

    errors = []
    for number, registers in sorted(listed.items()):
        previous = f"scan_in[{number}]"
        for position, register in enumerate(registers):
            current = following.get(previous)
            if current is None:
                errors.append(f"chain {number}: nothing follows {previous} in the netlist, {register} in the chain report")
                break
            if current != register:
                errors.append(f"chain {number}: register {position + 1} is {current} in the netlist, {register} in the "
                              "chain report")
                break
            previous = current
    return errors


# LEVEL HEADERS
# The bench includes the chain table and the device under test, with every input but the clocks, scan_en and scan_in
# held at 0.
def level(name, netlist, slice_netlist, reports, out):
    if not netlist.is_file():
        raise ScanError(f"no netlist {netlist}")
    text = netlist.read_text()
    start = re.search(rf"^module {name}\b", text, re.M)
    if not start:
        raise ScanError(f"{netlist} has no module {name}")
    end = text.index("endmodule", start.start())
    ports = {port: (direction, int(msb) - int(lsb) + 1 if msb else 1)
             for direction, msb, lsb, port in PORT.findall(text[start.start():end])}

    out.mkdir(parents=True, exist_ok=True)
    table, listed = chains(reports[0])
    errors = order_errors(text[start.start():end], listed)
    clocks = {"core_clk"} | {clock for _, _, clock in table.values()}
    if name == "dtu_top":
        slice_table, slice_listed = chains(reports[1])
        slice_text = slice_netlist.read_text() if slice_netlist and slice_netlist.is_file() else ""
        slice_start = re.search(r"^module dtu_slice\b", slice_text, re.M)
        if not slice_start:
            raise ScanError("no netlist of dtu_slice")
        slice_body = slice_text[slice_start.start():slice_text.index("endmodule", slice_start.start())]
        errors += [f"slice {error}" for error in order_errors(slice_body, slice_listed)]
        for number in range(SLICES * SLICE_CHAINS):
            if number % SLICE_CHAINS in slice_table:
                table[number] = slice_table[number % SLICE_CHAINS]

    count = ports.get("scan_in", ("input", 0))[1]
    if count == 0 or ports.get("scan_out", ("output", 0))[1] != count or "scan_en" not in ports:
        raise ScanError(f"{name} lacks its scan ports")
    missing = [number for number in range(count) if number not in table]
    if missing:
        raise ScanError(f"the chain report lacks chain {' '.join(map(str, missing))}")
    extra = [number for number in table if number >= count]
    if extra:
        raise ScanError(f"no scan port for chain {' '.join(map(str, extra))}")
    for clock in clocks:
        if ports.get(clock, ("", 0))[0] != "input":
            raise ScanError(f"{name} has no clock input {clock}")

    lines = [f"localparam int CHAINS = {count};", f"localparam int LONGEST = {max(length for length, _, _ in table.values())};", ""]
    lines.append("function automatic int chain_length(input int chain);")
    lines.append("  case (chain)")
    lines += [f"    {number}: return {table[number][0]};" for number in sorted(table)]
    lines += ["    default: return 0;", "  endcase", "endfunction", ""]
    lines.append("function automatic bit chain_inverted(input int chain);")
    lines.append("  case (chain)")
    lines += [f"    {number}: return 1'b{inverted(*table[number])};" for number in sorted(table)]
    lines += ["    default: return 1'b0;", "  endcase", "endfunction", ""]

    (out / "scan_shift_chains.svh").write_text("\n".join(lines) + "\n")

    connections = []
    for port, (direction, width) in ports.items():
        if port in clocks:
            connections.append(f".{port}(clock)")
        elif port in ("scan_en", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}({width}'b0)")
        else:
            connections.append(f".{port}()")
    device = f"{name} dut (\n" + ",\n".join(f"  {item}" for item in connections) + "\n);\n"
    (out / "scan_shift_device.svh").write_text(device)
    return errors


def main():
    parser = argparse.ArgumentParser(description="inputs of the scan shift bench")
    commands = parser.add_subparsers(dest="command", required=True)
    library = commands.add_parser("cells")
    library.add_argument("--kit", type=pathlib.Path, required=True)
    library.add_argument("--out", type=pathlib.Path, required=True, help="model file")
    library.add_argument("netlists", type=pathlib.Path, nargs="+")
    header = commands.add_parser("level")
    header.add_argument("--name", required=True)
    header.add_argument("--netlist", type=pathlib.Path, required=True)
    header.add_argument("--slice-netlist", type=pathlib.Path, help="netlist of the slices in the top")
    header.add_argument("--out", type=pathlib.Path, required=True, help="folder of the two headers")
    header.add_argument("reports", type=pathlib.Path, nargs="+")
    arguments = parser.parse_args()

    try:
        if arguments.command == "cells":
            cells(arguments.kit, arguments.netlists, arguments.out)
        else:
            errors = level(arguments.name, arguments.netlist, arguments.slice_netlist, arguments.reports, arguments.out)
            for error in errors:
                print(error)
            if errors:
                sys.exit(ORDER_FAILED)
    except ScanError as error:
        print(f"scan shift: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
