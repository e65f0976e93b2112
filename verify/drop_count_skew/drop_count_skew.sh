#!/usr/bin/env bash
# =============================================================================
# drop_count_skew.sh : DROP_COUNT across pkt_rst_n with a skewed Gray copy
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

out=""
rtl_dir=rtl
case_file=""
case_target=""
seeds="1 2 3 4"
resets=60
while [ $# -gt 0 ]; do
    case $1 in
        --out)    out=$2; shift 2 ;;
        --rtl)    rtl_dir=${2%/}; shift 2 ;;
        --case)   case_file=$2; shift 2 ;;
        --on)     case_target=$2; shift 2 ;;
        --seeds)  seeds=$2; shift 2 ;;
        --resets) resets=$2; shift 2 ;;
        *) echo "drop_count_skew: unknown argument $1"; exit 2 ;;
    esac
done
test -n "$out" || { echo "drop_count_skew: --out DIR is required"; exit 2; }
test -n "$seeds" || { echo "drop_count_skew: no seeds"; exit 2; }

for tool in verilator python3 make; do
    command -v $tool >/dev/null || { echo "drop_count_skew: missing tool $tool"; exit 1; }
done

mkdir -p "$out"
rm -f "$out"/drop_count_skew_seed*.log

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

# The file list of design.json, read from another RTL folder where one is given
mapfile -t rtl < <(python3 -c 'import json, sys
for name in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + name[len("rtl"):] if name.startswith("rtl/") else name)' "$rtl_dir")
test ${#rtl[@]} -gt 0 || { echo "drop_count_skew: no RTL in design.json"; exit 1; }
for file in "${rtl[@]}"; do
    test -f "$file" || { echo "drop_count_skew: missing $file"; exit 1; }
done

source verify/defect_case.sh
if [ -n "$case_file" ]; then
    apply_defect_case drop_count_skew
fi

verify/asap7_models.sh "$out/models" >/dev/null
models=("$out"/models/asap7_*.v "$out"/models/fakeram*.v tb/models/fakeregfile_64x64.v)

# Verilator, since Icarus merges the port with the net that drives it and
# a force there would reach the packet side as well
rm -rf "$out/obj"
if ! timeout 900 verilator --binary --timing -j 3 --build-jobs 3 \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        --top-module drop_count_skew_tb -Mdir "$out/obj" -Iverify/common \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
        verify/drop_count_skew/drop_count_skew_tb.sv "${rtl[@]}" "${models[@]}" \
        > "$out/drop_count_skew_build.log" 2>&1; then
    tail -n 20 "$out/drop_count_skew_build.log"
    echo "drop_count_skew: build failed, log in $out/drop_count_skew_build.log"
    exit 1
fi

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

if [ $failed -gt 0 ]; then
    echo "drop_count_skew: FAIL in $failed of $(echo $seeds | wc -w) seeds"
    exit 1
fi
echo "drop_count_skew: PASS in $(echo $seeds | wc -w) seeds"
