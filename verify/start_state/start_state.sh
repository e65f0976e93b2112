#!/usr/bin/env bash
# =============================================================================
# start_state.sh : power-up from random flop states in Verilator
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

out=""
rtl_dir=rtl
case_file=""
case_target=""
first=1
count=200
args=""
while [ $# -gt 0 ]; do
    case $1 in
        --out)   out=$2; shift 2 ;;
        --rtl)   rtl_dir=${2%/}; shift 2 ;;
        --case)  case_file=$2; shift 2 ;;
        --on)    case_target=$2; shift 2 ;;
        --first) first=$2; shift 2 ;;
        --count) count=$2; shift 2 ;;
        --args)  args=$2; shift 2 ;;
        *) echo "start_state: unknown argument $1"; exit 2 ;;
    esac
done
test -n "$out" || { echo "start_state: --out DIR is required"; exit 2; }
test "$count" -gt 0 || { echo "start_state: no seeds"; exit 2; }

for tool in verilator python3 make; do
    command -v $tool >/dev/null || { echo "start_state: missing tool $tool"; exit 1; }
done

mkdir -p "$out"
rm -f "$out"/start_state_seed*.log

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

# The file list of design.json, read from another RTL folder where one is given
mapfile -t rtl < <(python3 -c 'import json, sys
for name in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + name[len("rtl"):] if name.startswith("rtl/") else name)' "$rtl_dir")
test ${#rtl[@]} -gt 0 || { echo "start_state: no RTL in design.json"; exit 1; }
for file in "${rtl[@]}"; do
    test -f "$file" || { echo "start_state: missing $file"; exit 1; }
done

source verify/defect_case.sh
if [ -n "$case_file" ]; then
    apply_defect_case start_state
fi

verify/asap7_models.sh "$out/models" >/dev/null
models=("$out"/models/asap7_*.v "$out"/models/fakeram*.v tb/models/fakeregfile_64x64.v)

# Unknown start values are left to the run, which fills them from its seed.
rm -rf "$out/obj"
if ! timeout 900 verilator --binary --timing -j 3 --build-jobs 3 \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        --x-initial unique --x-assign unique \
        --top-module start_state_tb -Mdir "$out/obj" -Iverify/common \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
        verify/start_state/start_state_tb.sv "${rtl[@]}" "${models[@]}" \
        > "$out/start_state_build.log" 2>&1; then
    tail -n 20 "$out/start_state_build.log"
    echo "start_state: build failed, log in $out/start_state_build.log"
    exit 1
fi

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# Each seed fills the flops and memories, draws the forced FIFO states, the
# clock phases, the reset length and the order of the releases.
#
# The RTL assertions run on random state until the resets reach their flops,
# so a failed assertion stops nothing and only those from 20 ns on count.
# Every reset is held to 28 ns at least.
ASSERT_FROM_PS=20000
run_seed() {
    local status=0
    local log=$1/start_state_seed$2.log
    timeout 120 "$1/obj/Vstart_state_tb" +verilator+rand+reset+2 +verilator+seed+$2 +seed=$2 \
        +verilator+error+limit+100000 $4 > "$log" 2>&1 || status=$?
    echo "run status $status" >> "$log"
    awk -v from=$3 '/^\[[0-9]+\] %Error/ && substr($1, 2, length($1) - 2) + 0 >= from { late++ }
                    END { print "assertions failed after reset: " late + 0 }' "$log" >> "$log"
}
export -f run_seed
seq "$first" $((first + count - 1)) | xargs -P 3 -I{} bash -c 'run_seed "$0" {} "$1" "$2"' "$out" "$ASSERT_FROM_PS" "$args"

failed=0
forced=0
for seed in $(seq "$first" $((first + count - 1))); do
    log=$out/start_state_seed$seed.log
    grep -q 'start state forced in: .*fifo' "$log" && forced=$((forced + 1))
    if ! grep -q '^run status 0$' "$log" || ! grep -q '^START-STATE PASS' "$log" || grep -q 'START-STATE FAIL' "$log" \
            || ! grep -q '^assertions failed after reset: 0$' "$log"; then
        echo "== seed $seed"
        grep -E '^(note: |START-STATE |run status|assertions failed)' "$log" || true
        echo "start_state: seed $seed FAILED, log in $log"
        failed=$((failed + 1))
    fi
done

echo "start_state: $forced of $count seeds started with a forced flush state"
if [ $failed -gt 0 ]; then
    echo "start_state: FAIL in $failed of $count seeds"
    exit 1
fi
echo "start_state: PASS in $count seeds"
