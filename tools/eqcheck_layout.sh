#!/usr/bin/env bash
# =============================================================================
# eqcheck_layout.sh - equivalence of the routed and synthesized netlists
# =============================================================================
#
# Usage: tools/eqcheck_layout.sh [NETLIST]
# Proves finish/finish.v, or NETLIST, equal to synth/synth.v register by
# register, with scan enable held low and the scan outputs off both.
# Exit status 0 only for a proof; the work folder is build/eq/layout.

set -uo pipefail

netlist=""
if [[ $# -gt 1 ]]; then
    echo "eqcheck_layout: usage: tools/eqcheck_layout.sh [NETLIST]"
    exit 5
elif [[ $# -eq 1 ]]; then
    netlist=$(realpath -e "$1") || { echo "eqcheck_layout: FAIL, no netlist $1"; exit 5; }
fi

source "$(dirname "$0")/eqcheck_common.sh"

golden=$build_dir/synth/synth.v
netlist=${netlist:-$build_dir/finish/finish.v}
require "$golden" "$netlist"
work_folder layout

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
# Copies without the scan outputs, which only the stitched chains drive.
python3 tools/remove_ports.py "$golden" "$work/in/synth.v" "$scan_out" \
    && python3 tools/remove_ports.py "$netlist" "$work/in/finish.v" "$scan_out" \
    || { echo "eqcheck_layout: FAIL, no netlist copies"; exit 5; }

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------
{
    echo "input_paths: ['in/synth.v', 'in/finish.v']"
    common_keys
    echo "mode: strict"
} > "$work/job.yaml"

run_job eqcheck_layout
