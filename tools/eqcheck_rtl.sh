#!/usr/bin/env bash
# =============================================================================
# eqcheck_rtl.sh - equivalence of the placed netlist and the RTL
# =============================================================================
#
# Usage: tools/eqcheck_rtl.sh [NETLIST]
# Proves the netlist written from place/place.odb, or NETLIST, equal to the RTL
# with scan enable held low. Needs the stages of synthesis (make synth).
# RTL_DEFINES (NAME=VALUE words) are given to the reference as to synthesis,
# and EQCHECK_WORK names the work folder.
# Exit status 0 only for a proof; the work folder is build/eq/rtl, or
# build/eq/EQCHECK_WORK.

set -uo pipefail

netlist=""
if [[ $# -gt 1 ]]; then
    echo "eqcheck_rtl: usage: tools/eqcheck_rtl.sh [NETLIST]"
    exit 5
elif [[ $# -eq 1 ]]; then
    netlist=$(realpath -e "$1") || { echo "eqcheck_rtl: FAIL, no netlist $1"; exit 5; }
fi

source "$(dirname "$0")/eqcheck_common.sh"

stages=$build_dir/synth/stages
database=$build_dir/place/place.odb
require "$stages/hints.lec"
work_folder "${EQCHECK_WORK:-rtl}"

# -----------------------------------------------------------------------------
# Reference
# -----------------------------------------------------------------------------
# RTL as word-level cells, library cells and memories kept
if [[ -n "${RTL_FILES:-}" ]]; then
    read -r -a sources <<< "$RTL_FILES"
else
    mapfile -t sources < <(ls rtl/*.sv | LC_ALL=C sort)
fi
require "${sources[@]}"
library_options=()
for library in "${libraries[@]}"; do
    library_options+=(--lib "$library")
done
define_options=()
for define in ${RTL_DEFINES:-}; do
    define_options+=(-D "$define")
done

gatesyn ref --top "$design" -G LANES="$lanes" -G SCAN_CHAINS="$scan_chains" "${define_options[@]}" "${library_options[@]}" \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1 \
    || { cat "$work/ref.log"; echo "eqcheck_rtl: FAIL, no reference"; exit 5; }

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
if [[ -z "$netlist" ]]; then
    require "$database"
    EQCHECK_DATABASE=$database EQCHECK_NETLIST=$work/in/netlist.v \
        laypnr -no_init -no_splash -exit tools/eqcheck_netlist.tcl > "$work/netlist.log" 2>&1 \
        || { cat "$work/netlist.log"; echo "eqcheck_rtl: FAIL, no netlist"; exit 5; }
    grep -h '^eqcheck netlist:' "$work/netlist.log"
else
    require "$netlist"
    cp "$netlist" "$work/in/netlist.v"
fi

# Stages
cp -rL "$stages" "$work/in/stages"

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
    common_keys
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "hints: ['in/stages']"
} > "$work/job.yaml"

run_job eqcheck_rtl
