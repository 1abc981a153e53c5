#!/usr/bin/env bash
# Four-state reset simulation

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=${XCHECK_WORK:-$root/build/checks/xreset}
timeout_seconds=${XCHECK_TIMEOUT:-600}
cells=""
netlist=""
while [ $# -gt 0 ]; do
    case $1 in
        --cells) cells=$2; shift 2 ;;
        -*) echo "usage: $0 [--cells MODELS.v] [NETLIST.v]"; echo "xreset: FAIL, unknown option $1"; exit 1 ;;
        *) netlist=$1; shift ;;
    esac
done
mkdir -p "$work"
cd "$root" || exit 1

# Compile and run one design, and pass only on the testbench's PASS line
run() {
    local name=$1
    shift
    local start=$SECONDS
    for file in "$@"; do
        if [ ! -f "$file" ]; then
            echo "xreset: FAIL $name, no file $file"
            return 1
        fi
    done
    echo "xreset: compiling $name ($# files)"
    if ! iverilog -g2012 -o "$work/$name.vvp" -s reset_xcheck_tb tb/reset_xcheck_tb.sv "$@" \
        > "$work/$name.build.log" 2>&1; then
        grep -v -e 'sorry: constant selects' -e 'cannot be synthesized' "$work/$name.build.log" | tail -20
        echo "xreset: FAIL $name, iverilog stopped, see $work/$name.build.log"
        return 1
    fi
    echo "xreset: simulating $name, log in $work/$name.log"
    timeout "$timeout_seconds" vvp -n "$work/$name.vvp" > "$work/$name.log" 2>&1
    local status=$?
    sed "s/^xreset: /xreset: $name: /" "$work/$name.log" | grep '^xreset: '
    if [ $status -eq 124 ]; then
        echo "xreset: FAIL $name, simulation ran past $timeout_seconds s"
        return 1
    fi
    if [ $status -ne 0 ] || ! tail -n 3 "$work/$name.log" | grep -q '^xreset: PASS'; then
        echo "xreset: FAIL $name ($((SECONDS - start)) s)"
        return 1
    fi
    echo "xreset: $name passed in $((SECONDS - start)) s"
}

# RTL with the kit cells and SRAM models
# XCHECK_RTL can replace the file list of design.json, for a patched copy of the RTL.
if [ -n "${XCHECK_RTL:-}" ]; then
    read -r -a rtl <<< "$XCHECK_RTL"
else
    mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
fi
if [ ${#rtl[@]} -eq 0 ]; then
    echo "xreset: FAIL, no RTL files"
    exit 1
fi
failures=0
run rtl sim/models/*.v "${rtl[@]}" || failures=$((failures + 1))

# Netlist with cell models
if [ -n "$netlist" ]; then
    if [ -z "$cells" ]; then
        echo "xreset: FAIL, a netlist needs --cells"
        exit 1
    fi
    run netlist "$cells" sim/models/*.v "$netlist" || failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
    echo "xreset: FAIL, $failures of $([ -n "$netlist" ] && echo 2 || echo 1) designs have unknown control outputs or did not run"
    exit 1
fi
echo "xreset: PASS, no control output unknown after reset in the RTL${netlist:+ and $netlist}"
