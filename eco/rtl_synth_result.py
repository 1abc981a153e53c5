#!/usr/bin/env python3
"""Read the signoff command's rtl check on the resynthesized netlist (make eco-rtl-synth).

That run judges only the rtl check, with files.odb set to the resynthesized netlist's database.
It passes when each of the check's items ports, outputs, registers, clocks, resets and macros
passed. The one other item that may fail is the pending-row item for soria_mdr_clip:rtl, which
stands for the final database and so matches nothing in this run (with a row whose reason starts
with 'tool:', signoff 1.6d makes that a note instead, run r18). A missing report, check or item,
or any other failure, fails.

    rtl_synth_result.py build/signoff/soria_mdr_clip_rtl_synth/report.json
"""
import json
import sys

ITEMS = ["ports", "outputs", "registers", "clocks", "resets", "macros"]


def main(path):
    try:
        check = json.load(open(path))["checks"]["rtl"]
    except (OSError, ValueError, KeyError) as error:
        print(f"rtl-synth: FAIL: no rtl check in {path}: {error}")
        return 1
    items = {item["name"]: item for item in check.get("items", [])}
    status = 0
    for name in ITEMS:
        item = items.get(name)
        if item is None or item["status"] != "pass":
            print(f"rtl-synth: FAIL: {name}: {item['text'] if item else 'missing'}")
            status = 1
        else:
            print(f"rtl-synth: {name}: {item['text']}")
    for name, item in items.items():
        if name in ITEMS or item["status"] == "pass":
            continue
        if name == "pending/*" and "pending row soria_mdr_clip:rtl:" in item["text"]:
            print(f"rtl-synth: note: {item['text']} (the row stands for the final database)")
            continue
        print(f"rtl-synth: FAIL: {name}: {item['text']}")
        status = 1
    print("rtl-synth: " + ("PASS" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
