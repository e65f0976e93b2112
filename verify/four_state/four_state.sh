#!/usr/bin/env bash
# =============================================================================
# four_state.sh : four-state reset simulation of the RTL in Icarus
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

out=""
case_file=""
case_target=""
seed=1
window_ns=5000
while [ $# -gt 0 ]; do
    case $1 in
        --out)       out=$2; shift 2 ;;
        --case)      case_file=$2; shift 2 ;;
        --on)        case_target=$2; shift 2 ;;
        --seed)      seed=$2; shift 2 ;;
        --window-ns) window_ns=$2; shift 2 ;;
        *) echo "four_state: unknown argument $1"; exit 2 ;;
    esac
done
test -n "$out" || { echo "four_state: --out DIR is required"; exit 2; }

for tool in iverilog vvp python3; do
    command -v $tool >/dev/null || { echo "four_state: missing tool $tool"; exit 1; }
done

mkdir -p "$out"
rm -f "$out/four_state.log" "$out/four_state.vvp"

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

source verify/common/bench_icarus.sh
icarus_build four_state

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

status=0
timeout 600 vvp -n "$out/four_state.vvp" +seed=$seed +window_ns=$window_ns > "$out/four_state.log" 2>&1 || status=$?
grep -v '^warning: ce_in=1' "$out/four_state.log" | tail -n 60

if [ $status -ne 0 ]; then
    echo "four_state: simulation ended with status $status (124 is the time-out)"
    exit 1
fi
if grep -q 'FOUR-STATE FAIL' "$out/four_state.log" || ! grep -q '^FOUR-STATE PASS' "$out/four_state.log"; then
    echo "four_state: FAIL, log in $out/four_state.log"
    exit 1
fi
echo "four_state: PASS, log in $out/four_state.log"
