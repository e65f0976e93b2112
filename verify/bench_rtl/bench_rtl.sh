#!/usr/bin/env bash
# =============================================================================
# bench_rtl.sh : sign-off bench runs on any RTL folder, in Verilator
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

out=""
rtl_dir=rtl
bench_name=design
case_file=""
case_target=""
runs=""
while [ $# -gt 0 ]; do
    case $1 in
        --out)   out=$2; shift 2 ;;
        --rtl)   rtl_dir=${2%/}; shift 2 ;;
        --bench) bench_name=$2; shift 2 ;;
        --case)  case_file=$2; shift 2 ;;
        --on)    case_target=$2; shift 2 ;;
        --runs)  runs=$2; shift 2 ;;
        *) echo "bench_rtl: unknown argument $1"; exit 2 ;;
    esac
done
test -n "$out" || { echo "bench_rtl: --out DIR is required"; exit 2; }
case $bench_name in
    design|extra) ;;
    *) echo "bench_rtl: --bench is design or extra"; exit 2 ;;
esac

for tool in verilator python3 make; do
    command -v $tool >/dev/null || { echo "bench_rtl: missing tool $tool"; exit 1; }
done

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

# The file list of design.json, read from another RTL folder where one is given
mapfile -t rtl < <(python3 -c 'import json, sys
for name in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + name[len("rtl"):] if name.startswith("rtl/") else name)' "$rtl_dir")
test ${#rtl[@]} -gt 0 || { echo "bench_rtl: no RTL in design.json"; exit 1; }
for file in "${rtl[@]}" "${files[@]}"; do
    test -f "$file" || { echo "bench_rtl: missing $file"; exit 1; }
done

source verify/defect_case.sh
if [ -n "$case_file" ]; then
    apply_defect_case bench_rtl
fi

verify/asap7_models.sh "$out/models" >/dev/null
models=("$out"/models/asap7_*.v "$out"/models/fakeram*.v tb/models/fakeregfile_64x64.v)

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

# The design's bench inlines long tasks, which take minutes to compile
# optimized, so its build is left unoptimized.
optimize=-O1
test "$bench_name" = design && optimize=-O0
rm -rf "$out/obj"
if ! timeout 1800 verilator --binary --timing -j 3 --build-jobs 3 \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        --top-module "$top" -Mdir "$out/obj" -Itb \
        -MAKEFLAGS "OPT_FAST=$optimize OPT_SLOW=-O0 OPT_GLOBAL=$optimize" \
        "${files[@]}" "${rtl[@]}" "${models[@]}" > "$out/bench_rtl_build.log" 2>&1; then
    tail -n 20 "$out/bench_rtl_build.log"
    echo "bench_rtl: build failed, log in $out/bench_rtl_build.log"
    exit 1
fi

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

if [ $failed -gt 0 ]; then
    echo "bench_rtl: FAIL in $failed of $(echo $runs | wc -w) runs"
    exit 1
fi
echo "bench_rtl: PASS in $(echo $runs | wc -w) runs"
