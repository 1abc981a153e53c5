"""Exceptions of the ECO's [frozen] table, from its edit and place steps."""
import argparse
import re
import sys
from pathlib import Path

BEGIN = "    # written by eco/frozen_except.py from the edit step's lists\n"
END = "]\n"


def entries(flow):
    # the database escapes the brackets of bus bits
    removed = Path(flow, "eco_removed.txt").read_text().replace("\\", "").split()
    registers = [line.split("\t")[0].replace("\\", "") for line in Path(flow, "eco_clocks.tsv").read_text().splitlines() if line]
    buffers = Path(flow, "eco_clock_buffers.txt").read_text().split()
    if not removed or not registers:
        sys.exit("frozen_except: the edit step's lists are empty")
    flops = [name for name in removed if "$_" in name]
    gates = [name for name in removed if "$_" not in name]
    text = BEGIN
    text += "    # registers that the change removes\n"
    text += "".join(f'    "{name}",\n' for name in flops)
    text += f"    # {len(gates)} gates swept with the old cones of the changed registers\n"
    text += "".join(f'    "{name}",\n' for name in gates)
    text += f"    # {len(registers)} new sinks of the clock tree\n"
    text += "".join(f'    "{name}",\n' for name in registers)
    text += f"    # {len(buffers)} copies of leaf buffers for the new registers\n"
    text += "".join(f'    "{name}",\n' for name in buffers)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="the ECO's signoff configuration")
    parser.add_argument("--flow", required=True, help="the ECO's flow folder, with eco_removed.txt and eco_clocks.tsv")
    parser.add_argument("--check", action="store_true", help="compare instead of writing")
    args = parser.parse_args()

    config = Path(args.config).read_text()
    match = re.search(r"^except = \[\n(.*?)^\]\n", config, re.S | re.M)
    if not match:
        sys.exit(f"frozen_except: no except list in {args.config}")
    old = match.group(1)
    new = entries(args.flow)
    if args.check:
        if old != new:
            sys.exit(f"frozen_except: FAIL, the except list of {args.config} is not the edit step's; "
                     f"run eco/frozen_except.py {args.config} --flow {args.flow}")
        print(f"frozen_except: PASS, {new.count(chr(10)) - 5} names match the edit step's lists")
        return
    Path(args.config).write_text(config[:match.start(1)] + new + config[match.end(1):])
    print(f"frozen_except: {args.config} written")


if __name__ == "__main__":
    main()
