#!/usr/bin/env bash
# =============================================================================
# drop_count_skew.sh : DROP_COUNT across pkt_rst_n with a skewed Gray copy
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

source verify/common/bench_args.sh
source verify/common/bench_verilator.sh

rtl_dir=rtl
seeds="1 2 3 4"
resets=60
drop_count_skew_option() {
    case $1 in
        --rtl)    rtl_dir=${2%/} ;;
        --seeds)  seeds=$2 ;;
        --resets) resets=$2 ;;
        *) return 1 ;;
    esac
}
read_bench_args drop_count_skew drop_count_skew_option "$@"
test -n "$seeds" || { echo "drop_count_skew: no seeds"; exit 2; }

need_tools drop_count_skew verilator python3 make

mkdir -p "$out"
rm -f "$out"/drop_count_skew_seed*.log

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

design_rtl drop_count_skew
bench_models drop_count_skew

# Verilator, since Icarus merges the port with the net that drives it and
# a force there would reach the packet side as well
verilator_build drop_count_skew 900 -O1 --top-module drop_count_skew_tb -Iverify/common \
    verify/drop_count_skew/drop_count_skew_tb.sv "${rtl[@]}" "${models[@]}"

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# Each seed draws the clock phases, the skew of every bit at each reset, the
# counts reached and the phase of each reset.
run_seed() {
    local status=0
    timeout 300 "$1/obj/Vdrop_count_skew_tb" +seed=$2 +resets=$3 > "$1/drop_count_skew_seed$2.log" 2>&1 || status=$?
    echo "run status $status" >> "$1/drop_count_skew_seed$2.log"
}
export -f run_seed
printf '%s\n' $seeds | xargs -P 3 -I{} bash -c 'run_seed "$0" {} "$1"' "$out" "$resets"

failed=0
for seed in $seeds; do
    log=$out/drop_count_skew_seed$seed.log
    echo "== seed $seed"
    grep -E '^(note: |DROP-SKEW )' "$log" | grep -v '^note: counts cleared' || true
    if ! grep -q '^run status 0$' "$log" || ! grep -q '^DROP-SKEW PASS' "$log" || grep -q 'DROP-SKEW FAIL' "$log"; then
        grep -E '^run status' "$log" || echo "drop_count_skew: seed $seed left no status"
        echo "drop_count_skew: seed $seed FAILED, log in $log"
        failed=$((failed + 1))
    fi
done

bench_verdict drop_count_skew $failed $(echo $seeds | wc -w) seeds
