#!/usr/bin/env python3
"""Fan-in cones of an ECO's registers

Reads the patched netlist, flattened by Yosys into JSON, and writes the Tcl
that an ECO script sources: each named register with the cone of gates that
drives its data pin, copied gate by gate. A cone ends at registers, macros,
clock gates, ports and constants, which the database holds under the same
names, so the copy connects to them there. Gate and net names of the two
netlists do not match, so every copied gate and net gets a new name, which
begins with the ECO's prefix (eco1 unless --prefix gives another).

A register's name ends in the Yosys cell type that it was mapped from
($_SDFF_PP0_, $_SDFF_PN0_), which follows the polarity that synthesis chose
for its reset term and can differ between two syntheses. With --start, the
netlist of the database that the ECO starts from, a register missing there
under its full name takes the name of the one register there with the same
name up to the '$'.

    eco/cones.py [--prefix eco2] [--start START.v] NETLIST.json OUT.tcl 'u_ahb/g_profile_store\[\d+\]\.written.*' ...

Each pattern is a regular expression that matches whole register names.
"""

import json
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
PREFIX = "eco1"


def tcl_word(text):
    return "{" + text + "}"


def start_registers(path):
    """Register instance names in a structural netlist, unescaped."""
    names = set()
    instance = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match and SEQUENTIAL.match(match.group(1)):
                names.add(match.group(2).lstrip("\\").replace("\\[", "[").replace("\\]", "]"))
    if not names:
        sys.exit(f"cones: no register found in {path}")
    return names


def main():
    global PREFIX
    arguments = sys.argv[1:]
    start_names = None
    while arguments[:1] in (["--prefix"], ["--start"]):
        if len(arguments) < 2:
            sys.exit(f"cones: {arguments[0]} needs a value")
        if arguments[0] == "--prefix":
            if not re.fullmatch(r"[a-z][a-z0-9]*", arguments[1]):
                sys.exit("cones: --prefix needs a name of lower-case letters and digits")
            PREFIX = arguments[1]
        else:
            start_names = start_registers(arguments[1])
        arguments = arguments[2:]
    if len(arguments) < 2:
        sys.exit("cones: give the netlist, the output file and register patterns")
    netlist_path, out_path, patterns = arguments[0], arguments[1], arguments[2:]
    if not patterns:
        sys.exit("cones: name at least one register pattern")

    with open(netlist_path) as handle:
        design = json.load(handle)
    module = design["modules"]["dsctx"]
    cells = module["cells"]

    # map each bit to its driver
    drivers = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                drivers[bit] = ("port", label, None)
    for name, cell in cells.items():
        directions = cell.get("port_directions")
        if not directions:
            sys.exit(f"cones: cell {name} ({cell['type']}) has no pin directions; read its Liberty")
        for pin, bits in cell["connections"].items():
            if directions[pin] == "output":
                for bit in bits:
                    drivers[bit] = ("cell", name, pin)

    # pick the registers
    registers = []
    for pattern in patterns:
        found = sorted(name for name, cell in cells.items()
                       if re.fullmatch(pattern, name) and SEQUENTIAL.match(cell["type"]))
        if not found:
            sys.exit(f"cones: no register matches {pattern}")
        print(f"cones: {len(found)} registers match {pattern}")
        registers.extend(found)

    # the start database's name of each register that the cones name
    renamed = {}

    def start_name(name):
        if start_names is None or name in start_names or "$" not in name:
            return name
        if name not in renamed:
            base = name.split("$", 1)[0]
            found = [other for other in start_names if other.split("$", 1)[0] == base and "$" in other]
            if len(found) > 1:
                sys.exit(f"cones: {len(found)} registers in the start netlist are named {base}")
            renamed[name] = found[0] if found else name
            if found:
                print(f"cones: {name} is {found[0]} in the start netlist")
        return renamed[name]

    copied = {}
    order = []

    def key_of(bit):
        if bit in ("0", "1"):
            return f"const {bit}"
        if bit not in drivers:
            sys.exit(f"cones: bit {bit} has no driver")
        kind, name, pin = drivers[bit]
        if kind == "port":
            return f"port {tcl_word(name)}"
        if SEQUENTIAL.match(cells[name]["type"]):
            return f"pin {tcl_word(start_name(name))} {pin}"
        copy(name)
        return f"net {PREFIX}_n{bit}"

    def copy(name):
        if name in copied:
            return
        copied[name] = None
        cell = cells[name]
        pins = []
        for pin, bits in sorted(cell["connections"].items()):
            if len(bits) != 1:
                sys.exit(f"cones: {name}/{pin} is {len(bits)} bits wide")
            if cell["port_directions"][pin] == "output":
                pins.append(f"{pin} {{net {PREFIX}_n{bits[0]}}}")
            else:
                pins.append(f"{pin} {{{key_of(bits[0])}}}")
        head, _, tail = name.rpartition("/")
        new_name = f"{head}/{PREFIX}{tail}" if head else f"{PREFIX}{tail}"
        order.append(f"eco_gate {tcl_word(new_name)} {cell['type']} {{{' '.join(pins)}}}")

    # registers, each with its cone and the registers on its clock
    by_clock = {}
    for name, cell in cells.items():
        if cell["type"].startswith("DFF") and "CLK" in cell["connections"]:
            by_clock.setdefault(cell["connections"]["CLK"][0], []).append(name)
    lines = []
    for register in registers:
        cell = cells[register]
        data = cell["connections"]["D"]
        clock = cell["connections"]["CLK"][0]
        neighbours = sorted(set(by_clock.get(clock, [])) - set(registers))
        if not neighbours:
            sys.exit(f"cones: no other register shares the clock of {register}")
        data_key = key_of(data[0])
        lines.append(f"eco_register {tcl_word(start_name(register))} {cell['type']} {{{data_key}}} "
                     f"{{{' '.join(tcl_word(start_name(name)) for name in neighbours)}}}")

    with open(out_path, "w") as handle:
        handle.write(f"# Generated by eco/cones.py from {netlist_path}\n")
        handle.write("\n# copied gates\n")
        handle.write("\n".join(order) + "\n")
        handle.write("\n# registers\n")
        handle.write("\n".join(lines) + "\n")
    print(f"cones: {len(order)} gates copied for {len(registers)} registers into {out_path}")


if __name__ == "__main__":
    main()
