# =============================================================================
# bench_args.sh : command line of the simulation runners
# =============================================================================

# Sets out, case_file and case_target, with the runner's name in front of
# every error message. Every other option goes to the function named second,
# which sets it from its value and returns 1 for an option the runner lacks.
read_bench_args() {
    local name=$1
    local own=$2
    shift 2
    out=""
    case_file=""
    case_target=""
    while [ $# -gt 0 ]; do
        case $1 in
            --out)  out=$2 ;;
            --case) case_file=$2 ;;
            --on)   case_target=$2 ;;
            *) $own "$@" || { echo "$name: unknown argument $1"; exit 2; } ;;
        esac
        shift 2
    done
    test -n "$out" || { echo "$name: --out DIR is required"; exit 2; }
}

# Seeded mux simulations
seeds_option() {
    case $1 in
        --seeds) seeds=$2 ;;
        *) return 1 ;;
    esac
}

parse_bench_args() {
    local name=$1
    shift
    seeds="1 2 3 4 5 6 7 8"
    read_bench_args $name seeds_option "$@"
}
