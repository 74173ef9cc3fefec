#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equiv.sh
# eqcheck proof of one netlist against the RTL
# ----------------------------------------------------------------------------

set -euo pipefail

usage() {
    echo "usage: equiv.sh --work DIR --top NAME --depth N --netlist FILE --stages DIR" >&2
    echo "       --libs 'LIB..' --sources 'FILE..' --clock NAME.. [--hold PORT=VALUE..]" >&2
    echo "       [--remove-port PORT..] [--box MODULE --box-lib LIB] [--threads N]" >&2
    echo "       [--budget SECONDS]" >&2
    exit 2
}

clocks=()
holds=()
removed=()
box=""
box_lib=""
threads=4
budget=600
while [ $# -gt 0 ]; do
    case $1 in
        --work)        work=$2 ;;
        --top)         top=$2 ;;
        --depth)       depth=$2 ;;
        --netlist)     netlist=$2 ;;
        --stages)      stages=$2 ;;
        --libs)        libs=$2 ;;
        --sources)     sources=$2 ;;
        --clock)       clocks+=("$2") ;;
        --hold)        holds+=("$2") ;;
        --remove-port) removed+=("$2") ;;
        --box)         box=$2 ;;
        --box-lib)     box_lib=$2 ;;
        --threads)     threads=$2 ;;
        --budget)      budget=$2 ;;
        *)             usage ;;
    esac
    shift 2
done
[ -n "${work:-}" ] && [ -n "${top:-}" ] && [ -n "${depth:-}" ] && [ -n "${netlist:-}" ] \
    && [ -n "${stages:-}" ] && [ -n "${libs:-}" ] && [ -n "${sources:-}" ] \
    && [ ${#clocks[@]} -gt 0 ] || usage
for file in "$netlist" "$stages" $sources; do
    [ -e "$file" ] || { echo "equiv.sh: $file is missing" >&2; exit 2; }
done

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs one folder below.
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"
sources=$(for file in $sources; do realpath "$file"; done)

# ============================================================================
# Reference
# ============================================================================

ref_options=(--top "$top" -G "DEPTH=$depth" --findings "$work/in/ref.findings")
for lib in $libs; do
    ref_options+=(--lib "$lib")
done
for port in "${removed[@]}"; do
    ref_options+=(--remove-port "$port")
done
if [ -n "$box" ]; then
    ref_options+=(--blackbox "$box")
fi
gatesyn ref "${ref_options[@]}" -o "$work/in/ref.v" $sources > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

# ============================================================================
# Netlist and hints
# ============================================================================

if [ ${#removed[@]} -gt 0 ]; then
    python3 "$(dirname "$0")/../scripts/drop_ports.py" --netlist "$netlist" \
        --out "$work/in/net.v" $(printf -- '--port %s ' "${removed[@]}")
else
    cp "$netlist" "$work/in/net.v"
fi
cp -r "$stages" "$work/in/stages"

# ============================================================================
# Job
# ============================================================================

quoted() {
    local list=""
    for item in "$@"; do
        list+="${list:+, }'$item'"
    done
    echo "[$list]"
}

# A box with a Liberty view is a cell of both designs. Without one, the
# reference's box file stands for it.
if [ -n "$box_lib" ]; then
    golden="['in/ref.v']"
    candidate="['in/net.v']"
    lib_list=$(quoted $libs "$box_lib")
else
    golden="['in/ref.v', 'in/ref.v.boxes']"
    candidate="['in/net.v', 'in/ref.v.boxes']"
    lib_list=$(quoted $libs)
fi

{
    echo "input_paths:"
    echo "  - $golden"
    echo "  - $candidate"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: $lib_list"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: $(quoted "${clocks[@]}")"
    if [ ${#clocks[@]} -gt 1 ]; then
        echo "control_rule: off"
    fi
    if [ ${#holds[@]} -gt 0 ]; then
        echo "constants: {$(IFS=,; echo "${holds[*]}" | sed 's/=/: /g; s/,/, /g')}"
    fi
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# ============================================================================
# Proof
# ============================================================================

# Exit 0 is a proof. A difference gives 1, and a real fault can also end as
# 2 (no answer), so every other code fails.
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E "Verdict|Found difference|diagnosis" run.log || tail -20 run.log
exit $status
