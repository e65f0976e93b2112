#!/usr/bin/env bash
# =============================================================================
# mux_switch.sh : core clock mux switch simulation in both directions
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

source verify/common/bench_args.sh
parse_bench_args mux_switch "$@"

for tool in verilator python3 make; do
    command -v $tool >/dev/null || { echo "mux_switch: missing tool $tool"; exit 1; }
done

mkdir -p "$out"
rm -f "$out"/mux_switch_seed*.log

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
mapfile -t include < <(python3 -c 'import json; print("\n".join("-I" + d for d in json.load(open("design.json"))["bench"]["inc"]))')
test ${#rtl[@]} -gt 0 -a ${#bench[@]} -gt 0 || { echo "mux_switch: no RTL or bench in design.json"; exit 1; }

# A defect case is a sed script applied to a copy of one RTL file
source verify/defect_case.sh
if [ -n "$case_file" ]; then
    apply_defect_case mux_switch
fi

verify/asap7_models.sh "$out/models" >/dev/null
models=("$out"/models/asap7_*.v "$out"/models/fakeram*.v tb/models/fakeregfile_64x64.v)

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

# No C++ optimization: the build would take minutes, against seconds per run
rm -rf "$out/obj"
if ! timeout 900 verilator --binary --timing -j 4 --build-jobs 4 \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        --top-module mux_switch_top -Mdir "$out/obj" "${include[@]}" \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        verify/mux_switch/mux_switch_top.sv "${bench[@]}" "${rtl[@]}" "${models[@]}" \
        > "$out/mux_switch_build.log" 2>&1; then
    tail -n 20 "$out/mux_switch_build.log"
    echo "mux_switch: build failed, log in $out/mux_switch_build.log"
    exit 1
fi

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# Each seed also seeds the simulator, which draws the start phase of every
# clock of the bench.
run_seed() {
    timeout 300 "$1/obj/Vmux_switch_top" +test=mode_swap +seed=$2 +verilator+seed+$2 \
        > "$1/mux_switch_seed$2.log" 2>&1
}
export -f run_seed
printf '%s\n' $seeds | xargs -P 4 -I{} bash -c 'run_seed "$0" {} || true' "$out"

failed=0
for seed in $seeds; do
    log=$out/mux_switch_seed$seed.log
    echo "== seed $seed"
    grep -E '^(note: .*(switch|phases|first rose)|MUX |BENCH )' "$log" || true
    if ! grep -q '^BENCH PASS' "$log" || ! grep -q '^MUX PASS' "$log" || grep -q -e 'MUX FAIL' -e 'BENCH FAIL' "$log"; then
        echo "mux_switch: seed $seed FAILED, log in $log"
        failed=$((failed + 1))
    fi
done

if [ $failed -gt 0 ]; then
    echo "mux_switch: FAIL in $failed of $(echo $seeds | wc -w) seeds"
    exit 1
fi
echo "mux_switch: PASS in $(echo $seeds | wc -w) seeds"
