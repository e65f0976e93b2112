#!/usr/bin/env bash
# =============================================================================
# bench_rtl.sh : sign-off bench runs on any RTL folder, in Verilator
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

source verify/common/bench_args.sh
source verify/common/bench_verilator.sh

rtl_dir=rtl
bench_name=design
runs=""
bench_rtl_option() {
    case $1 in
        --rtl)   rtl_dir=${2%/} ;;
        --bench) bench_name=$2 ;;
        --runs)  runs=$2 ;;
        *) return 1 ;;
    esac
}
read_bench_args bench_rtl bench_rtl_option "$@"
case $bench_name in
    design|extra) ;;
    *) echo "bench_rtl: --bench is design or extra"; exit 2 ;;
esac

need_tools bench_rtl verilator python3 make

mkdir -p "$out"
rm -f "$out"/run.*.log

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# The design's bench from design.json, or the [[extra_bench]] of the sign-off
# configuration, with its runs. A run is its plusargs, with commas between
# them and no plus signs.
mapfile -t bench < <(python3 - "$bench_name" <<'EOF'
import json, sys, tomllib
design = json.load(open("design.json"))
if sys.argv[1] == "design":
    table = design["bench"]
else:
    table = tomllib.load(open("signoff/prudhoe_map.toml", "rb"))["extra_bench"][0]
print(table["top"])
print(" ".join(table["files"]))
print(" ".join(",".join(word.lstrip("+") for word in entry.split()) for entry in table["plusargs"]))
print(design["clocks"][0]["period_ns"])
EOF
)
test ${#bench[@]} -eq 4 || { echo "bench_rtl: no $bench_name bench in design.json or signoff/prudhoe_map.toml"; exit 1; }
top=${bench[0]}
read -r -a files <<< "${bench[1]}"
test -n "$runs" || runs=${bench[2]}
period=${bench[3]}

design_rtl bench_rtl "${files[@]}"
bench_models bench_rtl

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

# The design's bench inlines long tasks, which take minutes to compile
# optimized, so its build is left unoptimized.
optimize=-O1
test "$bench_name" = design && optimize=-O0
verilator_build bench_rtl 1800 $optimize --top-module "$top" -Itb \
    "${files[@]}" "${rtl[@]}" "${models[@]}"

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# A run passes as a sign-off run does: BENCH PASS last, and no BENCH FAIL or
# failed assertion.
run_one() {
    local status=0
    local log=$1/run.$3.log
    timeout 600 "$1/obj/V$2" $(echo "+$3" | sed 's/,/ +/g') +period_ns=$4 > "$log" 2>&1 || status=$?
    echo "run status $status" >> "$log"
}
export -f run_one
printf '%s\n' $runs | xargs -P 3 -I{} bash -c 'run_one "$0" "$1" {} "$2"' "$out" "$top" "$period"

failed=0
for run in $runs; do
    log=$out/run.$run.log
    echo "== $run"
    grep -E '^(note: run|BENCH |FIGURE )' "$log" | head -n 12 || true
    if ! grep -q '^run status 0$' "$log" || grep -q -e 'BENCH FAIL' -e '%Error' "$log" \
            || [ "$(grep -E '^(BENCH|run status)' "$log" | tail -n 2 | head -n 1)" != "BENCH PASS" ]; then
        grep -E '^(run status|%Error)' "$log" | head -n 4 || true
        echo "bench_rtl: $run FAILED, log in $log"
        failed=$((failed + 1))
    fi
done

bench_verdict bench_rtl $failed $(echo $runs | wc -w) runs
