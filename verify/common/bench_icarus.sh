# =============================================================================
# bench_icarus.sh : RTL, cell models and Icarus build of a bench
# =============================================================================

# Builds $out/NAME.vvp from verify/NAME/NAME_tb.sv, the RTL listed in
# design.json and the cell models, on the defect case when one is given
icarus_build() {
    local name=$1

    mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
    test ${#rtl[@]} -gt 0 || { echo "$name: no RTL in design.json"; exit 1; }

    # A defect case is a sed script applied to a copy of one RTL file
    source verify/defect_case.sh
    if [ -n "$case_file" ]; then
        apply_defect_case $name
    fi

    verify/asap7_models.sh "$out/models" >/dev/null
    models=("$out"/models/asap7_*.v "$out"/models/fakeram*.v tb/models/fakeregfile_64x64.v)

    iverilog -g2012 -I verify/common -s ${name}_tb -o "$out/$name.vvp" \
        verify/$name/${name}_tb.sv "${rtl[@]}" "${models[@]}" > "$out/${name}_build.log" 2>&1 || true
    grep -v -e 'sorry: ifnone with an edge-sensitive path' -e 'Using SystemVerilog .N bit vector' \
        "$out/${name}_build.log" || true
    test -s "$out/$name.vvp" || { echo "$name: build failed"; exit 1; }
}
