# =============================================================================
# bench_args.sh : command line of the seeded mux simulations
# =============================================================================

# Sets out, case_file, case_target and seeds, with the bench name in front of
# every error message
parse_bench_args() {
    local name=$1
    shift
    out=""
    case_file=""
    case_target=""
    seeds="1 2 3 4 5 6 7 8"
    while [ $# -gt 0 ]; do
        case $1 in
            --out)   out=$2; shift 2 ;;
            --case)  case_file=$2; shift 2 ;;
            --on)    case_target=$2; shift 2 ;;
            --seeds) seeds=$2; shift 2 ;;
            *) echo "$name: unknown argument $1"; exit 2 ;;
        esac
    done
    test -n "$out" || { echo "$name: --out DIR is required"; exit 2; }
}
