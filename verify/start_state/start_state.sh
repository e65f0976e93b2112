#!/usr/bin/env bash
# =============================================================================
# start_state.sh : power-up from random flop states in Verilator
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

source verify/common/bench_args.sh
source verify/common/bench_verilator.sh

rtl_dir=rtl
first=1
count=200
args=""
start_state_option() {
    case $1 in
        --rtl)   rtl_dir=${2%/} ;;
        --first) first=$2 ;;
        --count) count=$2 ;;
        --args)  args=$2 ;;
        *) return 1 ;;
    esac
}
read_bench_args start_state start_state_option "$@"
test "$count" -gt 0 || { echo "start_state: no seeds"; exit 2; }

need_tools start_state verilator python3 make

mkdir -p "$out"
rm -f "$out"/start_state_seed*.log

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

design_rtl start_state
bench_models start_state

# Unknown start values are left to the run, which fills them from its seed.
verilator_build start_state 900 -O1 --x-initial unique --x-assign unique \
    --top-module start_state_tb -Iverify/common \
    verify/start_state/start_state_tb.sv "${rtl[@]}" "${models[@]}"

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
bench_verdict start_state $failed "$count" seeds
