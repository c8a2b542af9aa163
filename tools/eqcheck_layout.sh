#!/usr/bin/env bash
# =============================================================================
# eqcheck_layout.sh - equivalence of the routed and synthesized netlists
# =============================================================================
#
# Usage: tools/eqcheck_layout.sh [NETLIST] [--golden FILE] [--work NAME]
# Proves finish/finish.v, or NETLIST, equal to synth/synth.v, or the golden
# FILE (the frozen routed netlist, for an ECO), register by register, with
# scan enable held low and the scan outputs off both.
# Exit status 0 only for a proof; the work folder is build/eq/NAME (layout).

set -uo pipefail

netlist=""
golden=""
work_name=layout
while [[ $# -gt 0 ]]; do
    case "$1" in
        --golden) golden=$(realpath -e "${2:-}") || { echo "eqcheck_layout: FAIL, no golden netlist ${2:-}"; exit 5; }; shift 2 ;;
        --work)   work_name=${2:-}; [[ -n "$work_name" ]] || { echo "eqcheck_layout: --work needs a name"; exit 5; }; shift 2 ;;
        -*)       echo "eqcheck_layout: unknown option $1"; exit 5 ;;
        *)        [[ -z "$netlist" ]] || { echo "eqcheck_layout: one netlist only"; exit 5; }
                  netlist=$(realpath -e "$1") || { echo "eqcheck_layout: FAIL, no netlist $1"; exit 5; }; shift ;;
    esac
done

source "$(dirname "$0")/eqcheck_common.sh"

golden=${golden:-$build_dir/synth/synth.v}
netlist=${netlist:-$build_dir/finish/finish.v}
require "$golden" "$netlist"
work_folder "$work_name"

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
