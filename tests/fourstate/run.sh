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
# One design in each HREADY wiring
# ------------------------------------------------------------------

wirings=(alone multiplexor)

run_wiring() {
    local label=$1 out=$2 wiring=$3
    local log=$out/$wiring/sim.log

    timeout "$timeout_seconds" vvp -n "$out/fourstate.vvp" "+wiring=$wiring" > "$log" 2>&1
    local status=$?
    grep '^FOURSTATE' "$log" | grep -v '^FOURSTATE UNKNOWN' | sed 's/^/  /'
    grep '^FOURSTATE UNKNOWN' "$log" | head -5 | sed 's/^/  /'

    local end_line
    end_line=$(grep '^FOURSTATE END' "$log")
    if [[ $status -eq 124 ]]; then
        verdict "$label" "FAIL, no end after $timeout_seconds s"
        return 1
    fi
    if [[ $status -ne 0 || -z $end_line ]]; then
        verdict "$label" "FAIL, the bench did not reach its end line (status $status, see $log)"
        return 1
    fi

    local summary=${end_line#FOURSTATE END }
    if grep -q '^FOURSTATE PASS$' "$log"; then
        verdict "$label" "PASS, $summary"
        return 0
    fi
    verdict "$label" "FAIL, $summary"
    return 1
}

# Label, output directory, design files. The wirings run side by side
# and report in turn.
simulate() {
    local label=$1 out=$2
    shift 2
    local missing wiring
    mkdir -p "$out"

    if ! missing=$(require_files "$bench" "$@"); then
        for wiring in "${wirings[@]}"; do
            verdict "$label $wiring" "FAIL, $missing"
        done
        return 1
    fi

    if ! iverilog -g2012 -s fourstate_tb -o "$out/fourstate.vvp" "$bench" "$@" > "$out/compile.log" 2>&1; then
        grep -v 'ifnone with an edge-sensitive path' "$out/compile.log" | head -20
        for wiring in "${wirings[@]}"; do
            verdict "$label $wiring" "FAIL, compile error (see $out/compile.log)"
        done
        return 1
    fi

    local -a jobs=()
    for wiring in "${wirings[@]}"; do
        rm -rf "${out:?}/$wiring"
        mkdir -p "$out/$wiring"
        run_wiring "$label $wiring" "$out" "$wiring" > "$out/$wiring/report.txt" &
        jobs+=($!)
    done

    local failed=0 index
    for index in "${!wirings[@]}"; do
        wait "${jobs[$index]}" || failed=1
        cat "$out/${wirings[$index]}/report.txt"
    done
    return $failed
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

            # A case runs in both wirings unless its header names them
            read -ra wirings <<< "$(sed -n 's/^Wirings: //p' "$patch_file" | head -1)"
            [[ ${#wirings[@]} -gt 0 ]] || wirings=(alone multiplexor)

            simulate "case $name" "$copy/sim" "${files[@]/#/$copy/}" "${models[@]}"
            missed=0
            for wiring in "${wirings[@]}"; do
                if grep -q '^FOURSTATE UNKNOWN' "$copy/sim/$wiring/sim.log" 2>/dev/null; then
                    verdict "case $name $wiring" "the check failed as it must"
                else
                    verdict "case $name $wiring" "FAIL, the check did not report an unknown output"
                    missed=1
                fi
            done
            wrong=$((wrong + missed))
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
