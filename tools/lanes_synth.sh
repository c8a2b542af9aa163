#!/usr/bin/env bash
# =============================================================================
# lanes_synth.sh - synthesis elaboration of the top with gatesyn
# =============================================================================
#
# Usage: tools/lanes_synth.sh OUT_DIR SOURCE...
# Exit status 0 when the top elaborates, else non-zero; the log is OUT_DIR/elab.log.

set -uo pipefail

if [[ $# -lt 2 ]]; then
    echo "lanes_synth: usage: tools/lanes_synth.sh OUT_DIR SOURCE..."
    exit 2
fi
out_dir=$1
shift
root=$(cd "$(dirname "$0")/.." && pwd)

top=dawson_acq
threads=3
corner=SS
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# Every flavour that synthesis reads; the memories come last, because the
# first library sets the time unit.
libraries=()
for flavour in LVT RVT SLVT; do
    libraries+=("$lib_dir"/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_*.lib)
    for group in AO OA SIMPLE INVBUF; do
        libraries+=("$lib_dir"/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib.gz)
    done
done
for model in "$root"/sim/macros/*.v; do
    libraries+=("$lib_dir/$(basename "$model" .v).lib")
done

mkdir -p "$out_dir"
for library in "${libraries[@]}"; do
    if [[ ! -f "$library" ]]; then
        echo "lanes_synth: missing library $library" | tee "$out_dir/elab.log"
        exit 2
    fi
done

# -----------------------------------------------------------------------------
# Elaboration
# -----------------------------------------------------------------------------
lib_options=()
for library in "${libraries[@]}"; do
    lib_options+=(--lib "$library")
done

gatesyn elab --top "$top" "${lib_options[@]}" --threads "$threads" \
    -o "$out_dir/elab.v" "$@" > "$out_dir/elab.log" 2>&1
