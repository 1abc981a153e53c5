#!/usr/bin/env python3
"""Compare two flat gate-level netlists of soria_mdr register by register.

The project's own check that stands in for the signoff command's rtl check on the ECO (see the
README, "Release 1.1"). Each netlist is cut at its registers, clock gates and macros: a register
becomes an input (its state) and an output (its next state, with scan_en held at 0), a clock
gate's enable and each macro input become outputs, and each macro output an input. Registers,
clock gates and macros pair by instance name, so both netlists must have the same ones. Yosys
reads the cells' functions from the kit's Liberty and builds the miter of the two cut netlists
(scan_out aside, since the chains differ in the layout); ABC proves it.

    compare_netlists.py --gold SYNTH.v --gate FINAL.v --work DIR --liberty LIB ... [--mutate] [--named-nets]

With --named-nets, every net whose name is an RTL name (u_..., no $) becomes an output too; both
netlists must then keep the same such names. That serves two layouts of one synthesis, not a
netlist against its resynthesis.

PASS only if ABC proves the miter unsatisfiable. A difference, an unpaired register, an
unparsed statement, a failing tool or an undecided proof fails. With --mutate, one gate of the
gate netlist (the first two-input AND, NAND, OR or NOR in file order) takes the opposite
function, and the check must then report a difference: that is the check's own failing run.
"""
import argparse
import os
import re
import subprocess
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "rd_out"}
SWAP = {"AND2": "OR2", "OR2": "AND2", "NAND2": "NOR2", "NOR2": "NAND2"}


def fail(message):
    print(f"compare: FAIL: {message}")
    sys.exit(1)


def escaped(name):
    """A net as written in Verilog: an escaped identifier ends with a space."""
    name = name.strip()
    return name + " " if name.startswith("\\") else name


def nets_of(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [escaped(n) for n in re.findall(r"(\\\S+\s|[^,\s]+)", expression[1:-1]) if n.strip()]
    return [escaped(expression)] if expression else []


def cut(source, module, output, mutate=False, named_nets=False):
    """Write the cut netlist; return its cut input and output port names."""
    text = re.sub(r"\(\*.*?\*\)", "", open(source).read())
    start = text.index("module")
    head_end = text.index(";", start) + 1
    body = text[head_end:text.rindex("endmodule")]
    lines, ports, cut_in, cut_out = [], [], [], []
    mutated = None
    for statement in re.finditer(r"(.*?;)", body, re.S):
        s = statement.group(1).strip()
        if not s:
            continue
        word = s.split(None, 1)[0]
        if word == "wire" and named_nets:
            for net in re.findall(r"\\(u_\S+)\s", s):
                if "$" not in net:
                    port = f"\\cutn.{net} "
                    cut_out.append(port)
                    lines.append(f"assign {port} = \\{net} ;")
        if word in ("input", "output", "wire", "assign"):
            if word == "input" and re.search(r"\bscan_en\s*;", s):
                lines += ["wire scan_en;", "assign scan_en = 1'b0;"]
                continue
            if word in ("input", "output"):
                ports.append(s)
            lines.append(s)
            continue
        m = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\((.*)\)\s*;$", s, re.S)
        if not m:
            fail(f"{source}: unparsed statement: {s[:120]}")
        cell, name, connections = m.groups()
        name = name.lstrip("\\")
        pins = {p: nets_of(e) for p, e in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", connections)}
        if not pins:
            continue  # a cell without pins: fill, tap, decap
        if cell.startswith(("SDFH", "DFFH")):
            q, d = f"\\cutq.{name} ", f"\\cutd.{name} "
            cut_in.append(q)
            cut_out.append(d)
            if "QN" in pins:
                lines.append(f"assign {pins['QN'][0]} = ~{q};")
            if "Q" in pins:
                lines.append(f"assign {pins['Q'][0]} = {q};")
            lines.append(f"assign {d} = {pins['D'][0]};")
        elif cell.startswith("ICG"):
            d = f"\\cutd.{name}.ENA "
            cut_out.append(d)
            lines.append(f"assign {d} = {pins['ENA'][0]};")
        elif cell.startswith("fakeram"):
            for pin, nets in sorted(pins.items()):
                if pin == "clk":
                    continue
                for index, net in enumerate(reversed(nets)):
                    port = f"\\cut{'q' if pin in OUTPUT_PINS else 'd'}.{name}.{pin}[{index}] "
                    if pin in OUTPUT_PINS:
                        cut_in.append(port)
                        lines.append(f"assign {net} = {port};")
                    else:
                        cut_out.append(port)
                        lines.append(f"assign {port} = {net};")
        elif re.match(r"[A-Z]", cell):
            if mutate and mutated is None:
                kind = re.match(r"(NAND2|NOR2|AND2|OR2)(x\w+_ASAP7_75t_\w+)$", cell)
                if kind:
                    new_cell = SWAP[kind.group(1)] + kind.group(2)
                    s = new_cell + s[len(cell):]
                    mutated = f"{name}: {cell} -> {new_cell}"
            lines.append(s)
        else:
            fail(f"{source}: unknown cell {cell}")
    if mutate and mutated is None:
        fail("no gate to mutate")
    names = []
    for p in ports:
        declaration = p.split(None, 1)[1]
        declaration = declaration.split("]", 1)[1] if declaration.lstrip().startswith("[") else declaration
        names += [n.strip() + (" " if n.startswith("\\") else "") for n in re.findall(r"(\\\S+|[A-Za-z_]\w*)\s*[,;]", declaration)]
    names = [n for n in names if n.strip() != "scan_en"]
    with open(output, "w") as f:
        f.write("// generated by eco/compare_netlists.py from " + source + "\n")
        f.write(f"module {module} (" + ", ".join(names + cut_in + cut_out) + ");\n")
        f.writelines(f"input {x};\n" for x in cut_in)
        f.writelines(f"output {x};\n" for x in cut_out)
        f.write("\n".join(lines) + "\nendmodule\n")
    return set(cut_in), set(cut_out), mutated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gold", required=True)
    parser.add_argument("--gate", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--mutate", action="store_true")
    parser.add_argument("--named-nets", action="store_true",
                        help="also compare every net that keeps an RTL name (u_...) in both netlists")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    for f in [args.gold, args.gate] + args.liberty:
        if not os.path.isfile(f):
            fail(f"missing input {f}")
    gold_in, gold_out, _ = cut(args.gold, "gold", os.path.join(args.work, "gold.v"), named_nets=args.named_nets)
    gate_in, gate_out, mutated = cut(args.gate, "gate", os.path.join(args.work, "gate.v"), args.mutate, args.named_nets)
    if gold_in != gate_in or gold_out != gate_out:
        unpaired = sorted((gold_in ^ gate_in) | (gold_out ^ gate_out))
        fail(f"{len(unpaired)} cut points without a partner: {', '.join(u.strip() for u in unpaired[:8])}")
    print(f"compare: {len(gold_in)} state and macro-output inputs, {len(gold_out)} next-state, "
          f"clock-gate enable, macro-input{' and named-net' if args.named_nets else ''} outputs paired by name")
    if mutated:
        print(f"compare: mutated {mutated}")
    script = os.path.join(args.work, "miter.ys")
    aig = os.path.join(args.work, "miter.aig")
    with open(script, "w") as f:
        f.write("# generated by eco/compare_netlists.py\n")
        for lib in args.liberty:
            f.write(f"read_liberty -ignore_miss_func {lib}\n")
        f.write(f"read_verilog {args.work}/gold.v\nread_verilog {args.work}/gate.v\n"
                "hierarchy -check\nflatten\nopt_clean\n"
                "delete -port gold/scan_out gate/scan_out\n"
                "setundef -undriven -zero gold gate\nsetundef -zero gold gate\nopt_clean\n"
                "miter -equiv -flatten -ignore_gold_x gold gate miter\n"
                "hierarchy -top miter\nflatten\nopt -fast\ntechmap\naigmap\nopt_clean\nsetundef -zero\n"
                f"write_aiger -map {args.work}/miter.map {aig}\n")
    if os.path.exists(aig):
        os.remove(aig)
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(args.work, "yosys.log"), script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(aig):
        fail(f"yosys failed ({result.returncode}): {(result.stderr or result.stdout)[-300:]}")
    outputs = [l for l in open(os.path.join(args.work, "miter.map")) if l.startswith("output")]
    if len(outputs) != 1 or "trigger" not in outputs[0]:
        fail(f"the miter has {len(outputs)} outputs, not one trigger")
    abc = ["yosys-abc", "-c", f"read_aiger {aig}; strash; print_stats; &get; &fraig -x -C 100000; &put; "
                               "print_stats; iprove -v"]
    result = subprocess.run(abc, capture_output=True, text=True, timeout=3600)
    with open(os.path.join(args.work, "abc.log"), "w") as f:
        f.write(result.stdout + result.stderr)
    verdicts = re.findall(r"^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)", result.stdout, re.M)
    if result.returncode != 0 or len(verdicts) != 1:
        fail(f"ABC gave no single verdict (exit {result.returncode}): {result.stdout[-300:]}")
    if verdicts[0] == "UNSATISFIABLE":
        print(f"compare: PASS: the miter of {len(gold_out)} outputs is proved unsatisfiable "
              f"({args.gate} equals {args.gold})")
        return 0
    fail(f"ABC: {verdicts[0]}: the netlists differ or the proof is undecided")


if __name__ == "__main__":
    main()
