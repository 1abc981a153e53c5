"""Design description of the patched copy, from the frozen one."""
import json
import sys


def main():
    source, copy, cases = sys.argv[1:4]
    design = json.load(open(source))

    # name the patched sources
    design["files"] = [f"{copy}/{name}" for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [f"{copy}/{name}" for name in bench["files"]]
    bench["data"] = [cases]
    design["model"] = f"{copy}/{design['model']}"

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
