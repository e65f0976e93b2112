#!/usr/bin/env bash
# =============================================================================
# four_state.sh : four-state reset simulation of the netlist in Icarus
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

out=""
netlist=""
rtl_mode=0
case_file=""
case_target=""
seed=1
traffic_ns=2000
run_limit=3600
cores=4
while [ $# -gt 0 ]; do
    case $1 in
        --out)        out=$2; shift 2 ;;
        --netlist)    netlist=$2; shift 2 ;;
        --rtl)        rtl_mode=1; shift ;;
        --case)       case_file=$2; shift 2 ;;
        --on)         case_target=$2; shift 2 ;;
        --seed)       seed=$2; shift 2 ;;
        --traffic-ns) traffic_ns=$2; shift 2 ;;
        --run-limit)  run_limit=$2; shift 2 ;;
        --cores)      cores=$2; shift 2 ;;
        *) echo "four_state: unknown argument $1"; exit 2 ;;
    esac
done
test -n "$out" || { echo "four_state: --out DIR is required"; exit 2; }
if [ $rtl_mode = 0 ] && [ -z "$netlist" ] && [ -z "$case_file" ]; then
    echo "four_state: --netlist FILE, --case FILE or --rtl is required"
    exit 2
fi

tools=(iverilog vvp python3 timeout)
[ -n "$case_file" ] && [ $rtl_mode = 0 ] && tools+=(make yosys)
for tool in "${tools[@]}"; do
    command -v $tool >/dev/null || { echo "four_state: FAIL, missing tool $tool"; exit 1; }
done

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out"/four_state.log "$out"/four_state.vvp "$out"/cell_models.log "$out"/cell_models.vvp

# -----------------------------------------------------------------------------
# Design sources
# -----------------------------------------------------------------------------

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
test ${#rtl[@]} -gt 0 || { echo "four_state: FAIL, no RTL in design.json"; exit 1; }

# A defect case is a sed script applied to a copy of one RTL file
if [ -n "$case_file" ]; then
    rm -rf "$out/rtl"
    source verify/defect_case.sh
    apply_defect_case four_state
    printf '%s\n' "${rtl[@]}" | grep -q "^$out/rtl/" \
        || { echo "four_state: FAIL, $case_target is not a file of design.json"; exit 1; }
fi

# The netlist of a defect case comes from the project's synthesis rule, on a
# folder that holds the RTL with the one file replaced.
if [ $rtl_mode = 0 ] && [ -n "$case_file" ]; then
    for file in "${rtl[@]}"; do
        [ "$(dirname "$file")" = "$out/rtl" ] || cp "$file" "$out/rtl/"
    done
    echo "four_state: synthesis of the defect case, log in $out/synth.log"
    start=$(date +%s)
    if ! env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make synth BUILD_DIR="$out/synth" RTL_DIR="$out/rtl" \
            NUM_CORES=$cores > "$out/synth.log" 2>&1; then
        tail -n 20 "$out/synth.log"
        echo "four_state: FAIL, synthesis of the defect case failed"
        exit 1
    fi
    echo "four_state: synthesis took $(( $(date +%s) - start )) s"
    netlist=$out/synth/1_synth.v
fi

if [ $rtl_mode = 0 ]; then
    test -s "$netlist" || { echo "four_state: FAIL, no netlist $netlist"; exit 1; }
    design=("$netlist")
    echo "four_state: netlist $netlist"
else
    design=("${rtl[@]}")
    echo "four_state: RTL of design.json"
fi

# -----------------------------------------------------------------------------
# Models
# -----------------------------------------------------------------------------

if ! verify/asap7_models.sh "$out/models" > "$out/models.log" 2>&1; then
    cat "$out/models.log"
    echo "four_state: FAIL, cell and macro models not prepared"
    exit 1
fi
models=("$out"/models/asap7_*.v "$out"/models/fakeram*.v tb/models/fakeregfile_64x64.v)
for file in "${models[@]}"; do
    test -s "$file" || { echo "four_state: FAIL, missing model $file"; exit 1; }
done

# Icarus output is shown but for two messages that every model build gives
icarus() {
    local log=$1
    shift
    local status=0
    iverilog -g2012 "$@" > "$log" 2>&1 || status=$?
    grep -v -e 'sorry: ifnone with an edge-sensitive path' -e 'Using SystemVerilog .N bit vector' "$log" || true
    return $status
}

# Every cell that the netlist uses must turn an unknown input into an unknown
# output wherever a real cell's output is in doubt.
if [ $rtl_mode = 0 ]; then
    python3 verify/four_state/netlist.py cells --netlist "$netlist" --models "$out"/models/asap7_*.v \
        --out "$out/cell_models_tb.sv" || { echo "four_state: FAIL, cell bench not written"; exit 1; }
    if ! icarus "$out/cell_models_build.log" -s cell_models_tb -o "$out/cell_models.vvp" \
            "$out/cell_models_tb.sv" "${models[@]}"; then
        echo "four_state: FAIL, cell bench build failed"
        exit 1
    fi
    status=0
    timeout 600 vvp -n "$out/cell_models.vvp" > "$out/cell_models.log" 2>&1 || status=$?
    grep -E '^(note: |CELLS )' "$out/cell_models.log" || true
    if [ $status -ne 0 ] || ! grep -q '^CELLS PASS' "$out/cell_models.log"; then
        echo "four_state: FAIL, cell models hide unknowns or did not finish (status $status)"
        exit 1
    fi
fi

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

state_args=(--netlist "$netlist" --models "$out"/models/asap7_*.v)
[ $rtl_mode = 1 ] && state_args=(--rtl)
python3 verify/four_state/netlist.py state --names verify/four_state/state_names.txt \
    --out "$out/four_state_state.svh" "${state_args[@]}" > "$out/state.log" \
    || { cat "$out/state.log"; echo "four_state: FAIL, state list not written"; exit 1; }
grep 'unchecked' "$out/state.log" || true

start=$(date +%s)
if ! icarus "$out/four_state_build.log" -I verify/common -I tb -I "$out" -s four_state_tb -o "$out/four_state.vvp" \
        verify/four_state/four_state_tb.sv "${design[@]}" "${models[@]}"; then
    echo "four_state: FAIL, build failed"
    exit 1
fi
test -s "$out/four_state.vvp" || { echo "four_state: FAIL, build wrote no simulation"; exit 1; }
echo "four_state: build took $(( $(date +%s) - start )) s"

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

start=$(date +%s)
status=0
timeout $run_limit vvp -n "$out/four_state.vvp" +seed=$seed +traffic_ns=$traffic_ns \
    > "$out/four_state.log" 2>&1 || status=$?
{ grep -v '^warning: ce_in=1' "$out/four_state.log" || true; } | tail -n 60
echo "four_state: simulation took $(( $(date +%s) - start )) s"

if [ $status -ne 0 ]; then
    echo "four_state: FAIL, simulation ended with status $status (124 is the limit of $run_limit s)"
    exit 1
fi
if grep -q 'FOUR-STATE FAIL' "$out/four_state.log" || ! grep -q '^FOUR-STATE PASS' "$out/four_state.log"; then
    echo "four_state: FAIL, log in $out/four_state.log"
    exit 1
fi
echo "four_state: PASS, log in $out/four_state.log"
