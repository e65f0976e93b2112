# =============================================================================
# bench_verilator.sh : RTL, cell models and Verilator build of a bench
# =============================================================================

need_tools() {
    local name=$1
    local tool
    shift
    for tool in "$@"; do
        command -v $tool >/dev/null || { echo "$name: missing tool $tool"; exit 1; }
    done
}

# Sets rtl to the file list of design.json, read from rtl_dir where another
# RTL folder is given, and checks that it and any further files exist
design_rtl() {
    local name=$1
    local file
    shift
    mapfile -t rtl < <(python3 -c 'import json, sys
for name in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + name[len("rtl"):] if name.startswith("rtl/") else name)' "$rtl_dir")
    test ${#rtl[@]} -gt 0 || { echo "$name: no RTL in design.json"; exit 1; }
    for file in "${rtl[@]}" "$@"; do
        test -f "$file" || { echo "$name: missing $file"; exit 1; }
    done
}

# Applies the defect case when one is given, and sets models
bench_models() {
    local name=$1

    source verify/defect_case.sh
    if [ -n "$case_file" ]; then
        apply_defect_case $name
    fi

    verify/asap7_models.sh "$out/models" >/dev/null
    models=("$out"/models/asap7_*.v "$out"/models/fakeram*.v tb/models/fakeregfile_64x64.v)
}

# Builds $out/obj from the options and sources that follow the time-out and
# the C++ optimization, on three cores
verilator_build() {
    local name=$1
    local seconds=$2
    local optimize=$3
    local log=$out/${name}_build.log
    shift 3

    rm -rf "$out/obj"
    if ! timeout $seconds verilator --binary --timing -j 3 --build-jobs 3 \
            -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Mdir "$out/obj" \
            -MAKEFLAGS "OPT_FAST=$optimize OPT_SLOW=-O0 OPT_GLOBAL=$optimize" \
            "$@" > "$log" 2>&1; then
        tail -n 20 "$log"
        echo "$name: build failed, log in $log"
        exit 1
    fi
}

# Closing line, with the exit status
bench_verdict() {
    local name=$1
    local failed=$2
    local total=$3
    local unit=$4
    if [ $failed -gt 0 ]; then
        echo "$name: FAIL in $failed of $total $unit"
        exit 1
    fi
    echo "$name: PASS in $total $unit"
}
