#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh    Four-state reset check of samtsel_ccr
# ------------------------------------------------------------------

set -uo pipefail

cd "$(dirname "$0")/../.."
root=$PWD
build=$root/build/own-sim/fourstate
bench=tests/fourstate/fourstate_tb.v
timeout_seconds=${FOURSTATE_TIMEOUT:-3600}

verdict() {
    echo "fourstate $1: $2"
}

require_files() {
    local file
    for file in "$@"; do
        [[ -f $file ]] || { echo "missing $file"; return 1; }
    done
}

# ------------------------------------------------------------------
# One simulation: label, output directory, design files
# ------------------------------------------------------------------

simulate() {
    local label=$1 out=$2
    shift 2
    local missing
    mkdir -p "$out"

    if ! missing=$(require_files "$bench" "$@"); then
        verdict "$label" "FAIL, $missing"
        return 1
    fi

    if ! iverilog -g2012 -s fourstate_tb -o "$out/fourstate.vvp" "$bench" "$@" > "$out/compile.log" 2>&1; then
        grep -v 'ifnone with an edge-sensitive path' "$out/compile.log" | head -20
        verdict "$label" "FAIL, compile error (see $out/compile.log)"
        return 1
    fi

    timeout "$timeout_seconds" vvp -n "$out/fourstate.vvp" > "$out/sim.log" 2>&1
    local status=$?
    grep '^FOURSTATE' "$out/sim.log" | grep -v '^FOURSTATE UNKNOWN' | sed 's/^/  /'
    grep '^FOURSTATE UNKNOWN' "$out/sim.log" | head -5 | sed 's/^/  /'

    local end_line
    end_line=$(grep '^FOURSTATE END' "$out/sim.log")
    if [[ $status -eq 124 ]]; then
        verdict "$label" "FAIL, no end after $timeout_seconds s"
        return 1
    fi
    if [[ $status -ne 0 || -z $end_line ]]; then
        verdict "$label" "FAIL, the bench did not reach its end line (status $status, see $out/sim.log)"
        return 1
    fi

    local summary=${end_line#FOURSTATE END }
    if grep -q '^FOURSTATE PASS$' "$out/sim.log"; then
        verdict "$label" "PASS, $summary"
        return 0
    fi
    verdict "$label" "FAIL, $summary"
    return 1
}

# ------------------------------------------------------------------
# Design files
# ------------------------------------------------------------------

rtl_files() {
    jq -r '.files[]' design.json || return 1
}

models=(models/fakeram_256x128.v models/fakeram_256x64.v models/fakeregfile_64x64.v)

mode=${1:-rtl}

case $mode in
    rtl)
        mapfile -t files < <(rtl_files)
        if [[ ${#files[@]} -eq 0 ]]; then
            verdict rtl "FAIL, design.json lists no files"
            exit 1
        fi
        simulate rtl "$build/rtl" "${files[@]}" "${models[@]}"
        exit $?
        ;;

    netlist)
        netlist=${2:-build/samtsel_ccr/1_synth.v}
        cells=$build/netlist/asap7_cells.v
        if ! tests/fourstate/cell_models.sh "$cells"; then
            verdict "netlist $netlist" "FAIL, no cell models"
            exit 1
        fi
        simulate "netlist $netlist" "$build/netlist" "$netlist" "${models[@]}" "$cells"
        exit $?
        ;;

    cases)
        mapfile -t files < <(rtl_files)
        if [[ ${#files[@]} -eq 0 ]]; then
            verdict cases "FAIL, design.json lists no files"
            exit 1
        fi
        patches=(tests/cases/fourstate/*.patch)
        if [[ ! -f ${patches[0]} ]]; then
            verdict cases "FAIL, no patches in tests/cases/fourstate"
            exit 1
        fi
        wrong=0
        for patch_file in "${patches[@]}"; do
            name=$(basename "$patch_file" .patch)
            copy=$build/case_$name
            rm -rf "$copy"
            mkdir -p "$copy"

            # Patched copy of the RTL
            if ! cp --parents "${files[@]}" "$copy/" || ! patch -s -p1 -d "$copy" < "$patch_file"; then
                verdict "case $name" "FAIL, the patch does not apply"
                wrong=$((wrong + 1))
                continue
            fi

            simulate "case $name" "$copy/sim" "${files[@]/#/$copy/}" "${models[@]}"
            if grep -q '^FOURSTATE UNKNOWN' "$copy/sim/sim.log" 2>/dev/null; then
                verdict "case $name" "the check failed as it must"
            else
                verdict "case $name" "FAIL, the check did not report an unknown output"
                wrong=$((wrong + 1))
            fi
        done
        if [[ $wrong -ne 0 ]]; then
            verdict cases "FAIL, $wrong of ${#patches[@]} planted faults were not caught"
            exit 1
        fi
        verdict cases "PASS, all ${#patches[@]} planted faults were caught"
        exit 0
        ;;

    *)
        echo "usage: tests/fourstate/run.sh [rtl | netlist [NETLIST] | cases]" >&2
        exit 2
        ;;
esac
