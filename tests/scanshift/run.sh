#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh    Scan shift check of a stitched netlist
# ------------------------------------------------------------------

set -uo pipefail

cd "$(dirname "$0")/../.."
root=$PWD
build=$root/build/own-sim/scanshift
cells=$build/asap7_cells.v
timeout_seconds=${SCANSHIFT_TIMEOUT:-3600}
models=(models/fakeram_256x128.v models/fakeram_256x64.v models/fakeregfile_64x64.v)

verdict() {
    echo "scanshift $1: $2"
}

# ------------------------------------------------------------------
# Check of one netlist: label, netlist, output directory
# ------------------------------------------------------------------

check_netlist() {
    local label=$1 netlist=$2 out=$3
    local file
    rm -rf "$out"
    mkdir -p "$out"

    for file in "$netlist" tests/scanshift/scanshift_tb.v "${models[@]}"; do
        if [[ ! -f $file ]]; then
            verdict "$label" "FAIL, missing $file"
            return 1
        fi
    done

    # Chains
    tclsh tests/scanshift/trace_chains.tcl "$netlist" "$out" > "$out/trace.log" 2>&1
    local status=$?
    sed 's/^/  /' "$out/trace.log" | head -40
    if [[ $status -ne 0 ]]; then
        verdict "$label" "FAIL, $(grep -c 'FAIL' "$out/trace.log") faults in the chain structure"
        return 1
    fi

    # Shift simulation
    if ! iverilog -g2012 -s scanshift_tb -I "$out" -o "$out/scanshift.vvp" \
            tests/scanshift/scanshift_tb.v "$netlist" "${models[@]}" "$cells" > "$out/compile.log" 2>&1; then
        grep -v 'ifnone with an edge-sensitive path' "$out/compile.log" | head -20
        verdict "$label" "FAIL, compile error (see $out/compile.log)"
        return 1
    fi

    timeout "$timeout_seconds" vvp -n "$out/scanshift.vvp" > "$out/sim.log" 2>&1
    status=$?
    grep '^SCANSHIFT' "$out/sim.log" | grep -v '^SCANSHIFT END' | head -40 | sed 's/^/  /'

    local end_line
    end_line=$(grep '^SCANSHIFT END' "$out/sim.log")
    if [[ $status -eq 124 ]]; then
        verdict "$label" "FAIL, no end after $timeout_seconds s"
        return 1
    fi
    if [[ $status -ne 0 || -z $end_line ]]; then
        verdict "$label" "FAIL, the bench did not reach its end line (status $status, see $out/sim.log)"
        return 1
    fi
    if grep -q '^SCANSHIFT PASS$' "$out/sim.log"; then
        verdict "$label" "PASS, ${end_line#SCANSHIFT END }"
        return 0
    fi
    verdict "$label" "FAIL, ${end_line#SCANSHIFT END }"
    return 1
}

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

if [[ $# -ne 1 ]]; then
    echo "usage: tests/scanshift/run.sh NETLIST | selftest" >&2
    exit 2
fi

if ! tests/fourstate/cell_models.sh "$cells"; then
    verdict "$1" "FAIL, no cell models"
    exit 1
fi

if [[ $1 != selftest ]]; then
    check_netlist "$1" "$1" "$build/$(basename "$1" .v)"
    exit $?
fi

# Self-test on the small netlist and its planted faults
cases=tests/cases/scanshift
selftest=$build/selftest
rm -rf "$selftest"
mkdir -p "$selftest"

write_openroad_netlist() {
    local source=$1 name=$2
    NETLIST_IN=$source NETLIST_OUT=$selftest/$name.v NETLIST_TOP=scan_pair \
        openroad -no_init -no_splash -exit $cases/write_netlist.tcl > "$selftest/$name.openroad.log" 2>&1 &&
        [[ -f $selftest/$name.v ]]
}

wrong=0
if ! write_openroad_netlist $cases/scan_pair.v scan_pair; then
    verdict "selftest scan_pair" "FAIL, OpenROAD could not write the netlist (see $selftest/scan_pair.openroad.log)"
    exit 1
fi
if ! check_netlist "selftest scan_pair" "$selftest/scan_pair.v" "$selftest/check_scan_pair"; then
    wrong=$((wrong + 1))
fi

patches=($cases/*.patch)
for patch_file in "${patches[@]}"; do
    name=$(basename "$patch_file" .patch)
    copy=$selftest/source_$name
    mkdir -p "$copy/$cases"
    cp $cases/scan_pair.v "$copy/$cases/"
    if ! patch -s -p1 -d "$copy" < "$patch_file" || ! write_openroad_netlist "$copy/$cases/scan_pair.v" "$name"; then
        verdict "selftest $name" "FAIL, the planted netlist could not be made"
        wrong=$((wrong + 1))
        continue
    fi
    if check_netlist "selftest $name" "$selftest/$name.v" "$selftest/check_$name"; then
        verdict "selftest $name" "FAIL, the planted fault passed"
        wrong=$((wrong + 1))
    else
        verdict "selftest $name" "the check failed as it must"
    fi
done

if [[ $wrong -ne 0 ]]; then
    verdict selftest "FAIL, $wrong of $((1 + ${#patches[@]})) netlists gave the wrong result"
    exit 1
fi
verdict selftest "PASS, the clean netlist passed and all ${#patches[@]} planted faults failed"
exit 0
