#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
work=${PEAK_CLOCK_WORK:-$root/build/peak_clock}
design=${PEAK_CLOCK_DESIGN:-build/eco1/design.json}
runs=("+test=small +seed=1" "+test=small +seed=2 +hclk_phase_ns=13.3")
time_limit=120

fail() {
    echo "FAIL  $*"
    echo "peak clock check failed"
    exit 1
}

# TOOLS AND INPUTS
for tool in verilator patch python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[ -f "$design" ] || fail "no design file $design"
source_dir=$(dirname "$design")/src
[ -d "$source_dir/rtl" ] && [ -d "$source_dir/tb" ] || fail "no patched sources in $source_dir"
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
    "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    tests/models/sg13g2_slgcp_1.v
)
for macro in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' "$design"); do
    models+=("$sram_dir/$macro.v")
done
for file in "${models[@]}"; do
    [ -f "$file" ] || fail "no model $file"
done
read -r -a rtl_names <<<"$(python3 -c 'import json, os, sys; print(" ".join(os.path.basename(path) for path in json.load(open(sys.argv[1]))["files"]))' "$design")"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

# SOURCES
# The stuck copy keeps a lane's peak clock enable at 1 once it is set, as
# mutant 112 does, and must fail the check in both lanes.
rm -rf "$work"
mkdir -p "$work/good" "$work/stuck"
cp -r "$source_dir/rtl" "$source_dir/tb" "$work/good/"
patch -s -p1 -d "$work/good" < tests/peak_clock/acq_tb.patch || fail "tests/peak_clock/acq_tb.patch does not apply"
cp -r "$work/good/rtl" "$work/good/tb" "$work/stuck/"
sed -i "119s/peak_enable <= 1'b0;/peak_enable <= 1'b1;/" "$work/stuck/rtl/acq_lane.sv"
changed=$(diff "$work/good/rtl/acq_lane.sv" "$work/stuck/rtl/acq_lane.sv" | grep -c '^>' || true)
[ "$changed" = 1 ] || fail "line 119 of acq_lane.sv is not the clear of peak_enable"

# BUILDS
# The C++ is compiled without optimization. The runs are short, and at -Os
# the build takes three times as long as the runs save.
build() {
    local name=$1
    echo "building $name"
    verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        --top-module acq_tb --Mdir "$work/$name/obj" -o bench -I"$work/$name/rtl" \
        "${models[@]}" "${rtl_names[@]/#/$work/$name/rtl/}" "$work/$name/tb/acq_tb.sv" \
        >"$work/$name/build.log" 2>&1 \
        || { tail -20 "$work/$name/build.log"; fail "$name: Verilator failed, see $work/$name/build.log"; }
}

build good
build stuck

# RUNS
# run NAME PLUSARGS runs one bench from the project's root and leaves its log
# in $log. A run that crashes or times out prints no count line.
run() {
    local name=$1
    local plusargs=$2
    local label=${plusargs#+}
    log=$work/$name/run.${label// +/,}.log
    echo "running $name $plusargs"
    timeout "$time_limit" "$work/$name/obj/bench" $plusargs +period_ns="$period" >"$log" 2>&1 || true
    grep -q "^PEAK CLOCK inverse transforms" "$log" || fail "$name $plusargs: no result line, see $log"
}

status=0
for plusargs in "${runs[@]}"; do
    run good "$plusargs"
    read -r lane0 lane1 <<<"$(sed -n 's/^PEAK CLOCK inverse transforms \([0-9]*\) in lane 0, \([0-9]*\) in lane 1$/\1 \2/p' "$log")"
    if grep -q "^BENCH FAIL" "$log" || [ "$(grep "^BENCH " "$log" | tail -1)" != "BENCH PASS" ]; then
        grep "^BENCH FAIL" "$log" | head -5 || true
        echo "FAIL  good $plusargs: the bench does not pass, see $log"
        status=1
    elif (( ${lane0:-0} == 0 || ${lane1:-0} == 0 )); then
        echo "FAIL  good $plusargs: a lane ran no inverse transform, see $log"
        status=1
    else
        echo "PASS  good $plusargs: enable as specified over $lane0 inverse transforms in lane 0 and $lane1 in lane 1"
    fi

    run stuck "$plusargs"
    if grep -q "^BENCH PASS" "$log" \
        || ! grep -q "lane 0 peak clock enable is 1, expected 0" "$log" \
        || ! grep -q "lane 1 peak clock enable is 1, expected 0" "$log"; then
        echo "FAIL  stuck $plusargs: the stuck enable was not caught in both lanes, see $log"
        status=1
    else
        echo "PASS  stuck $plusargs fails: $(grep -m1 "^BENCH FAIL" "$log")"
    fi
done

[ "$status" = 0 ] || fail "see above"
echo "peak clock check passed"
