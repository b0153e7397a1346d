#!/usr/bin/env python3
"""Cones of the changed registers, taken from a synthesized netlist, as an edit list for flow/eco11.tcl.

usage: eco_cones.py NETLIST REGISTERS OUTPUT LEF...

REGISTERS lists one register instance a line, as the netlist names it, followed by "changed" (its
next-state logic differs) or "new SIBLING" (a register that the start lacks, clocked like SIBLING).
OUTPUT holds tab-separated lines that flow/eco11.tcl reads:
  cell NAME MASTER PIN=REF ...     a copied gate or a new register
  register NAME SIBLING            a new register, hung on the clock of SIBLING
  reconnect NAME PIN REF           an existing register's pin taken to REF
REF is new:NET (a net of the copy), port:NAME or pin:INSTANCE/PIN (an output of the start).
"""

import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fake)")


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def read_netlist(path):
    cells = {}
    inputs = set()
    name = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
    instance = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)\s+" + name + r"\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s()]*)\s*\)")
    port = re.compile(r"^input\s+(?:\[(\d+):(\d+)\]\s*)?" + name + r"$")
    with open(path) as netlist:
        text = re.sub(r"\(\*.*?\*\)|/\*.*?\*/|//[^\n]*", " ", netlist.read(), flags=re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("module"):
            statement = statement[statement.index(")") + 1:].strip()
        words = statement.split()
        if not words or words[0] in ("output", "wire", "endmodule", "inout"):
            continue
        if words[0] == "assign":
            raise SystemExit(f"eco_cones.py: assign statements are not read: {statement[:80]}")
        if words[0] == "input":
            found = port.match(statement)
            if not found:
                raise SystemExit(f"eco_cones.py: unparsed port: {statement[:80]}")
            base = found.group(3).lstrip("\\")
            if found.group(1) is None:
                inputs.add(base)
            else:
                high, low = int(found.group(1)), int(found.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.add(f"{base}[{bit}]")
            continue
        found = instance.match(statement)
        if not found:
            raise SystemExit(f"eco_cones.py: unparsed statement: {statement[:80]}")
        current = found.group(2).lstrip("\\")
        pins = {}
        for pin, value in connection.findall(found.group(3)):
            if value.startswith("{"):
                bits = [bit.strip().lstrip("\\").strip() for bit in value.strip("{}").split(",")]
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net
            elif value.strip():
                pins[pin] = value.lstrip("\\").strip()
        cells[current] = {"master": found.group(1), "pins": pins}
    return cells, inputs


def main():
    if len(sys.argv) < 6:
        raise SystemExit(__doc__)
    netlist, start_netlist, registers_file, output = sys.argv[1:5]
    directions = read_directions(sys.argv[5:])
    cells, inputs = read_netlist(netlist)

    driver = {}
    for cell, data in cells.items():
        pins = directions.get(data["master"])
        if pins is None:
            raise SystemExit(f"eco_cones.py: no LEF for {data['master']}")
        for pin, net in data["pins"].items():
            if pin not in pins:
                raise SystemExit(f"eco_cones.py: {data['master']} has no pin {pin}")
            if pins[pin] == "OUTPUT":
                if net in driver:
                    raise SystemExit(f"eco_cones.py: net {net} has two drivers")
                driver[net] = (cell, pin)

    registers = []
    with open(registers_file) as listing:
        for line in listing:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] not in cells:
                raise SystemExit(f"eco_cones.py: register {words[0]} is not in {netlist}")
            if words[1] == "changed" and len(words) == 2:
                registers.append((words[0], None))
            elif words[1] == "new" and len(words) == 3:
                registers.append((words[0], words[2]))
            else:
                raise SystemExit(f"eco_cones.py: unparsed register line: {line.rstrip()}")
    new_registers = {name for name, sibling in registers if sibling}

    # the start's netlist, and where each boundary of the copy lies in it
    start_cells, start_inputs = read_netlist(start_netlist)
    start_driver = {}
    start_loads = defaultdict(list)
    for cell, data in start_cells.items():
        pins = directions.get(data["master"])
        if pins is None:
            raise SystemExit(f"eco_cones.py: no LEF for {data['master']}")
        for pin, net in data["pins"].items():
            if pins.get(pin) == "OUTPUT":
                start_driver[net] = (cell, pin)
            elif pin in pins:
                start_loads[net].append((cell, pin))

    # an input port is read behind its input and hold buffers, where the logic of the start reads it
    def start_port(name):
        if name not in start_inputs:
            raise SystemExit(f"eco_cones.py: port {name} is not an input of the start")
        net = name
        while len(start_loads[net]) == 1:
            cell, pin = start_loads[net][0]
            if not re.match(r"^BUFx", start_cells[cell]["master"]):
                break
            net = start_cells[cell]["pins"]["Y"]
        return net

    def start_pin(cell, pin):
        if cell not in start_cells:
            raise SystemExit(f"eco_cones.py: register {cell} is not in the start")
        net = start_cells[cell]["pins"].get(pin)
        if net is None:
            raise SystemExit(f"eco_cones.py: {cell}/{pin} is unconnected in the start")
        return net

    def function(master):
        return re.sub(r"x[0-9p]+f?_ASAP7_75t_(L|R|SL)$", "", master)

    mapped = {}
    copied = []
    reused = []
    visiting = set()

    # a gate of the start with the same function on the same nets is reused, anything else is copied
    def reference(net):
        if net in mapped:
            return mapped[net]
        if net in inputs:
            mapped[net] = f"start:{start_port(net)}"
            return mapped[net]
        if net not in driver:
            raise SystemExit(f"eco_cones.py: net {net} has no driver")
        cell, pin = driver[net]
        master = cells[cell]["master"]
        if cell in new_registers:
            mapped[net] = f"new:{net}"
            return mapped[net]
        if SEQUENTIAL.match(master):
            mapped[net] = f"start:{start_pin(cell, pin)}"
            return mapped[net]
        if cell in visiting:
            raise SystemExit(f"eco_cones.py: loop through {cell}")
        visiting.add(cell)
        refs = {}
        for input_pin, input_net in cells[cell]["pins"].items():
            if directions[master][input_pin] != "OUTPUT":
                refs[input_pin] = reference(input_net)
        outputs = [output_pin for output_pin in cells[cell]["pins"] if directions[master][output_pin] == "OUTPUT"]
        if function(master) == "BUF" and len(outputs) == 1:
            mapped[cells[cell]["pins"][outputs[0]]] = refs["A"]
            return mapped[net]
        match = None
        if refs and all(ref.startswith("start:") for ref in refs.values()):
            first = next(iter(refs.values()))[6:]
            for candidate, candidate_pin in start_loads[first]:
                data = start_cells[candidate]
                if function(data["master"]) != function(master):
                    continue
                if all(data["pins"].get(input_pin) == ref[6:] for input_pin, ref in refs.items()) \
                        and all(output_pin in data["pins"] for output_pin in outputs):
                    match = candidate
                    break
        if match:
            reused.append((cell, match))
            for output_pin in outputs:
                mapped[cells[cell]["pins"][output_pin]] = f"start:{start_cells[match]['pins'][output_pin]}"
        else:
            copied.append((cell, refs))
            for output_pin in outputs:
                mapped[cells[cell]["pins"][output_pin]] = f"new:{cells[cell]['pins'][output_pin]}"
        return mapped[net]

    edits = []
    for name, sibling in registers:
        data = cells[name]
        if sibling:
            refs = {pin: reference(net) for pin, net in data["pins"].items() if pin != "CLK"}
            edits.append(("register", name, sibling))
            edits.append(("cell", name, data["master"], refs))
        else:
            ref = reference(data["pins"]["D"])
            if ref == f"start:{start_pin(name, 'D')}":
                print(f"unchanged: {name}")
                continue
            edits.append(("reconnect", name, "D", ref))

    # a copy whose outputs nothing reads is dead
    read = defaultdict(int)
    for cell, refs in copied:
        for ref in refs.values():
            read[ref] += 1
    for edit in edits:
        for ref in (edit[3].values() if edit[0] == "cell" else [edit[3]] if edit[0] == "reconnect" else []):
            read[ref] += 1
    live = []
    for cell, refs in copied:
        master = cells[cell]["master"]
        outputs = [net for pin, net in cells[cell]["pins"].items() if directions[master][pin] == "OUTPUT"]
        if any(read[f"new:{net}"] for net in outputs):
            live.append((cell, refs))
        else:
            print(f"dead copy swept: {cell}")

    with open(output, "w") as stream:
        stream.write(f"# generated by scripts/eco_cones.py from {netlist}, {start_netlist} and {registers_file}\n")
        for cell, refs in live:
            master = cells[cell]["master"]
            fields = [f"{pin}={ref}" for pin, ref in refs.items()]
            for pin, net in cells[cell]["pins"].items():
                if directions[master][pin] == "OUTPUT":
                    fields.append(f"{pin}=new:{net}" if read[f"new:{net}"] else f"{pin}=")
            stream.write("\t".join(["cell", cell, master] + fields) + "\n")
        for edit in edits:
            if edit[0] == "cell":
                stream.write("\t".join(["cell", edit[1], edit[2]] + [f"{pin}={ref}" for pin, ref in edit[3].items()]) + "\n")
            else:
                stream.write("\t".join(edit) + "\n")
        for cell, match in reused:
            stream.write(f"reused\t{cell}\t{match}\n")
    masters = defaultdict(int)
    for cell, refs in live:
        masters[cells[cell]["master"]] += 1
    print(f"{len(live)} gates copied, {len(reused)} reused from the start, {len(new_registers)} new registers, "
          f"{sum(1 for edit in edits if edit[0] == 'reconnect')} changed registers")
    for master, count in sorted(masters.items()):
        print(f"  {master} {count}")


if __name__ == "__main__":
    main()
