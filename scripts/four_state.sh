#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
work=${FOUR_STATE_WORK:-$root/build/checks/four_state}
time_limit=600

fail() {
    echo "FAIL  $*"
    echo "four-state check failed"
    exit 1
}

if [ $# -gt 1 ]; then
    fail "usage: scripts/four_state.sh [SYNTHESIZED_NETLIST]"
fi
netlist=${1:-}
[ -z "$netlist" ] || [ -f "$netlist" ] || fail "no netlist $netlist"

# TOOLS AND KIT FILES
for tool in iverilog vvp python3 tclsh timeout; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[ -z "$netlist" ] || command -v yosys >/dev/null || fail "yosys is not installed"
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_models=(
    "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
# FOUR_STATE_DESIGN names another design file, such as an ECO's patched copy.
design=${FOUR_STATE_DESIGN:-design.json}
[ -f "$design" ] || fail "no design file $design"
include=$(python3 -c 'import json, sys; print(" ".join("-I" + path for path in json.load(open(sys.argv[1]))["inc"]))' "$design")
periods=$(python3 -c 'import json, sys; print(" ".join("-D%s_PERIOD_NS=%s" % (clock["port"].upper(), clock["period_ns"]) for clock in json.load(open(sys.argv[1]))["clocks"]))' "$design") \
    || fail "$design gives no clock periods"
[[ "$periods" == *-DCLK_ACQ_PERIOD_NS=*-DHCLK_PERIOD_NS=* ]] || fail "$design gives no period for clk_acq and hclk"
for macro in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' "$design"); do
    sram_models+=("$sram_dir/$macro.v")
done
for file in "${sram_models[@]}" "$cell_dir/sg13g2_stdcell.v" "$cell_dir/sg13g2_udp.v"; do
    [ -f "$file" ] || fail "no kit model $file"
done
mkdir -p "$work"

# ONE RUN
# simulate NAME SOURCES... compiles the bench with the given design sources,
# runs it and passes only on the bench's own verdict with no X reported.
simulate() {
    local name=$1
    shift
    local log=$work/$name.log
    echo "running $name"
    iverilog -g2012 -DFUNCTIONAL $periods $include -s four_state_tb -o "$work/$name.vvp" \
        tests/four_state/four_state_tb.sv "$@" "${sram_models[@]}" >"$work/$name.compile.log" 2>&1 \
        || { grep -v "sorry: \(ifnone\|constant selects\)" "$work/$name.compile.log" | tail -20; \
             fail "$name: iverilog failed, see $work/$name.compile.log"; }
    timeout "$time_limit" vvp -n "$work/$name.vvp" >"$log" 2>&1 \
        || fail "$name: vvp failed or ran past $time_limit s, see $log"
    grep -E "^(X at|OUTPUT|cm_req_ready did|no result)" "$log" | sed "s/^/$name: /" || true
    verdicts=$(grep -c "^FOUR STATE " "$log" || true)
    [ "$verdicts" = 1 ] || fail "$name: the bench gave no single verdict, see $log"
    grep -q "^FOUR STATE PASS$" "$log" || fail "$name: $(grep '^FOUR STATE ' "$log")"
    echo "PASS  $name: no output unknown after reset"
}

# RTL
read -r -a rtl_files <<<"$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")"
simulate rtl "${rtl_files[@]}" "$cell_dir/sg13g2_stdcell.v" "$cell_dir/sg13g2_udp.v"

# SYNTHESIZED NETLIST
# The kit's cell models are built from primitives that update Q in the same
# delta as the clock, so flops behind the clock gates would see their inputs
# change first. The netlist therefore runs on models generated from Liberty,
# whose flops update with nonblocking assignments, and the bench's own clock
# gate model.
if [ -n "$netlist" ]; then
    library=$(tclsh <<<'source flow/settings.tcl; puts [lindex $slow_libs 0]')
    [ -f "$library" ] || fail "no Liberty file $library"
    yosys -q -p "read_liberty -ignore_miss_func $library; write_verilog -noattr $work/cells.v" \
        >"$work/yosys.log" 2>&1 || fail "yosys could not read $library, see $work/yosys.log"
    simulate netlist "$netlist" "$work/cells.v" tests/models/sg13g2_slgcp_1.v
fi

echo "four-state check passed"
