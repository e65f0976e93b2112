#!/usr/bin/env bash
# =============================================================================
# mux_select.sh : core clock mux select timing assertion in Icarus
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

source verify/common/bench_args.sh
parse_bench_args mux_select "$@"
test -n "$seeds" || { echo "mux_select: no seeds"; exit 2; }

for tool in iverilog vvp python3; do
    command -v $tool >/dev/null || { echo "mux_select: missing tool $tool"; exit 1; }
done

mkdir -p "$out"
rm -f "$out"/mux_select_seed*.log "$out/mux_select.vvp"

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

source verify/common/bench_icarus.sh
icarus_build mux_select

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# Each seed draws the start phase of every clock and the pauses between
# the changes.
run_seed() {
    local status=0
    timeout 120 vvp -n "$1/mux_select.vvp" +seed=$2 > "$1/mux_select_seed$2.log" 2>&1 || status=$?
    echo "vvp status $status" >> "$1/mux_select_seed$2.log"
}
export -f run_seed
printf '%s\n' $seeds | xargs -P 4 -I{} bash -c 'run_seed "$0" {}' "$out"

failed=0
for seed in $seeds; do
    log=$out/mux_select_seed$seed.log
    echo "== seed $seed"
    grep -E '^(note: |MUX-SELECT )' "$log" || true
    if ! grep -q '^vvp status 0$' "$log" || ! grep -q '^MUX-SELECT PASS' "$log" || grep -q 'MUX-SELECT FAIL' "$log"; then
        grep -E '^vvp status' "$log" || echo "mux_select: seed $seed left no status"
        echo "mux_select: seed $seed FAILED, log in $log"
        failed=$((failed + 1))
    fi
done

if [ $failed -gt 0 ]; then
    echo "mux_select: FAIL in $failed of $(echo $seeds | wc -w) seeds"
    exit 1
fi
echo "mux_select: PASS in $(echo $seeds | wc -w) seeds"
