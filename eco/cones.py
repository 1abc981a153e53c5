"""Fan-in cones of the ECO's new and changed registers, as an edit list for the database."""
import argparse
import json
import re
import sys

BOUNDARY = re.compile(r"^(DFF|SDF|ICG|fakeram)")
REGISTER = re.compile(r"^(DFF|SDF)")


def load(path, top):
    return json.load(open(path))["modules"][top]


def port_bits(module):
    names = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        for index, bit in enumerate(port["bits"]):
            names[bit] = name if width == 1 else f"{name}[{index}]"
    return names


def drivers(module):
    driver = {}
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) != "output":
                continue
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    driver[bit] = (name, pin if len(bits) == 1 else f"{pin}[{index}]")
    return driver


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="yosys JSON of the resynthesized netlist")
    parser.add_argument("--old-netlist", required=True, help="synthesized Verilog netlist of the start database")
    parser.add_argument("--changed", required=True, help="changed registers, a line each, # for comments")
    parser.add_argument("--removed", required=True, help="registers of the start netlist that the change removes")
    parser.add_argument("--top", default="soria_mdr")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    module = load(args.netlist, args.top)
    cells = module["cells"]
    ports = port_bits(module)
    driver = drivers(module)
    old_registers = set(re.findall(r"^\s*(?:DFF|SDF)\S+\s+\\?(\S+)", open(args.old_netlist).read(), re.M))
    registers = {name for name, cell in cells.items() if REGISTER.match(cell["type"])}

    # expand the changed registers; a * stands for any text, such as a bus index
    changed = []
    for line in open(args.changed):
        pattern = line.split("#")[0].strip()
        if not pattern:
            continue
        if "*" not in pattern:
            if pattern not in registers:
                sys.exit(f"cones: changed register {pattern} is not in the new netlist")
            changed.append(pattern)
            continue
        expression = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
        matches = sorted(name for name in registers & old_registers if expression.match(name))
        if not matches:
            sys.exit(f"cones: changed registers {pattern} match no register of both netlists")
        changed += matches

    # sort the registers
    new_registers = sorted(registers - old_registers)
    removed = sorted(old_registers - registers)
    listed = [line.split("#")[0].strip() for line in open(args.removed)]
    listed = sorted(name for name in listed if name)
    if removed != listed:
        sys.exit(f"cones: the start netlist's registers that the new one lacks are {removed}, not {listed}")
    print(f"cones: {len(registers)} registers, {len(new_registers)} new, {len(changed)} changed, {len(removed)} removed")
    for name in new_registers:
        print(f"cones: new register {name} ({cells[name]['type']})")

    # trace the cones back to registers, clock gates, macros, ports and constants
    copied = {}
    order = []

    def reference(bit):
        if bit in ("0", "1"):
            return ("const", bit)
        if bit in ports and bit not in driver:
            return ("port", ports[bit])
        if bit not in driver:
            sys.exit(f"cones: bit {bit} has no driver")
        name, pin = driver[bit]
        cell = cells[name]
        if BOUNDARY.match(cell["type"]) and name not in new_registers:
            return ("inst", name, pin)
        trace(name)
        return ("new", bit)

    def trace(name):
        if name in copied:
            return
        copied[name] = None
        cell = cells[name]
        connections = {}
        for pin, bits in sorted(cell["connections"].items()):
            if len(bits) != 1:
                sys.exit(f"cones: {name} pin {pin} has {len(bits)} bits")
            bit = bits[0]
            if cell["port_directions"][pin] == "output":
                connections[pin] = ("new", bit)
            elif REGISTER.match(cell["type"]) and pin == "CLK":
                connections[pin] = ("clock", clock_root(bit))
            else:
                connections[pin] = reference(bit)
        copied[name] = connections
        order.append(name)

    def clock_root(bit):
        if bit in ports and bit not in driver:
            return ports[bit]
        name, pin = driver[bit]
        if not cells[name]["type"].startswith("ICG"):
            sys.exit(f"cones: clock bit {bit} is driven by {name} ({cells[name]['type']})")
        return f"{name}/{pin}"

    for name in new_registers:
        trace(name)
    rewires = []
    for name in changed:
        cell = cells[name]
        rewires.append((name, "D", reference(cell["connections"]["D"][0])))

    # write the edit list
    def text(ref):
        if ref[0] == "new":
            return f"new\t{args.prefix}net_{ref[1]}"
        return "\t".join(ref)

    def cell_name(name):
        if name in new_registers:
            return name
        return args.prefix + name.strip("_").replace("$", "_")

    combinational = 0
    with open(args.output, "w") as output:
        output.write("# generated by eco/cones.py\n")
        for name in order:
            kind = "register" if name in new_registers else "cell"
            combinational += kind == "cell"
            output.write(f"{kind}\t{cell_name(name)}\t{cells[name]['type']}\n")
            for pin, ref in copied[name].items():
                output.write(f"pin\t{cell_name(name)}\t{pin}\t{text(ref)}\n")
        for name, pin, ref in rewires:
            output.write(f"rewire\t{name}\t{pin}\t{text(ref)}\n")
        for name in removed:
            output.write(f"remove\t{name}\n")
    print(f"cones: {combinational} gates and {len(new_registers)} registers to copy, "
          f"{len(rewires)} registers to rewire, {len(removed)} to remove, written to {args.output}")


if __name__ == "__main__":
    main()
