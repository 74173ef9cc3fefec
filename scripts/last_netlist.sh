#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# last_netlist.sh
# Netlist of the latest stage of a layout
# ----------------------------------------------------------------------------

set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: last_netlist.sh RESULTS_DIR OUT.v" >&2
    exit 2
fi
results=$1
out=$2
mkdir -p "$(dirname "$out")"

# The flow writes Verilog only at its end, so an earlier stage is written
# out from its database.
latest=""
for stage in 6_final.v 5_route.odb 4_cts.odb 3_place.odb; do
    if [ -e "$results/$stage" ] && { [ -z "$latest" ] || [ "$results/$stage" -nt "$latest" ]; }; then
        latest=$results/$stage
    fi
done
if [ -z "$latest" ]; then
    echo "last_netlist: $results holds no placed layout" >&2
    exit 1
fi
echo "last_netlist: $out from $latest"

case $latest in
    *.v)
        cp "$latest" "$out"
        ;;
    *.odb)
        NETLIST_DB=$latest NETLIST_OUT=$out \
            "${OPENROAD_EXE:-openroad}" -threads 4 -exit "$(dirname "$0")/write_netlist.tcl" \
            > "$out.log" 2>&1 || { tail -20 "$out.log"; exit 1; }
        ;;
esac
