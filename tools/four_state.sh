#!/usr/bin/env bash
# =============================================================================
# four_state.sh - four-state reset simulation with poppy
# =============================================================================
#
# Usage: tools/four_state.sh [--source DIR] [--netlist FILE] [--out DIR] [--seed N]
# Exit status 0 when every scenario passes, 1 otherwise.
# FOUR_STATE_THREADS sets the threads of each poppy run (3).

set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

# -----------------------------------------------------------------------------
# Options
# -----------------------------------------------------------------------------
source_dir=""
netlist=""
out_dir=""
seed=1
while [[ $# -gt 0 ]]; do
    case "$1" in
        --source)  source_dir=$2; shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --out)     out_dir=$2; shift 2 ;;
        --seed)    seed=$2; shift 2 ;;
        *)         echo "four_state: unknown option $1"; exit 1 ;;
    esac
done

if [[ -n "$netlist" ]]; then
    form=netlist
    netlist=$(realpath -ms "$netlist")
else
    form=rtl
fi
source_dir=$(realpath -ms "${source_dir:-$root}")
out_dir=$(realpath -ms "${out_dir:-$root/build/checks/four_state_$form}")
cd "$root"

threads=${FOUR_STATE_THREADS:-3}
time_limit=600
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell
bench=tests/four_state_tb.sv

# -----------------------------------------------------------------------------
# Scenarios
# -----------------------------------------------------------------------------
# Only the long reset spans the clk_fe edges that reset the clk_fe domain
# before release; in the other two that domain runs unreset for a while after
# release, as the specification allows.
# name          plusargs
scenarios=(
    "reset_min   +reset_ns=8"
    "reset_long  +reset_ns=250"
    "fe_stopped  +reset_ns=8 +fe_stopped"
)

# -----------------------------------------------------------------------------
# File list
# -----------------------------------------------------------------------------
rm -rf "$out_dir"
mkdir -p "$out_dir/models"
file_list=$out_dir/files.f

fail_setup() {
    echo "four_state: $1"
    echo "four_state: 0 passed, ${#scenarios[@]} failed"
    exit 1
}

[[ -d "$cell_models" ]] || fail_setup "no cell models in $cell_models"
[[ -f "$bench" ]]       || fail_setup "no testbench $bench"

# The kit models only the R flavour; L and SL run on renamed copies.
kit_models=("$cell_models"/asap7sc7p5t_*.v "$cell_models"/empty.v)
for model in "${kit_models[@]}"; do
    [[ -f "$model" ]] || fail_setup "missing cell model $model"
    name=$(basename "$model" .v)
    cp "$model" "$out_dir/models/${name}_R.v"
    for flavour in L SL; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$model" > "$out_dir/models/${name}_${flavour}.v"
    done
done

if [[ $form == netlist ]]; then
    [[ -f "$netlist" ]] || fail_setup "no netlist $netlist"
    design_files=("-nospecify" "--timescale 1ns/1ps" "$netlist")
else
    listing=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
        "$source_dir/design.json" 2>&1) || fail_setup "cannot read $source_dir/design.json"
    design_files=()
    while read -r file; do
        design_files+=("$source_dir/$file")
    done <<< "$listing"
fi

{
    printf '%s\n' "${design_files[@]}"
    for model in "$out_dir"/models/*.v "$source_dir"/sim/macros/*.v; do
        echo "-v $model"
    done
    echo "$bench"
} > "$file_list"

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
passed=0
failed=0
for scenario in "${scenarios[@]}"; do
    read -r name plusargs <<< "$scenario"
    log=$out_dir/$name.log

    # shellcheck disable=SC2086
    timeout "$time_limit" poppy sim -f "$file_list" --top four_state_tb --seed "$seed" \
        --threads "$threads" --build-threads "$threads" $plusargs > "$log" 2>&1
    status=$?

    summary=$(grep -m1 -E '^FOUR-STATE (PASS|FAIL)' "$log")
    if [[ $status -eq 0 && $summary == "FOUR-STATE PASS"* ]]; then
        passed=$((passed + 1))
        echo "PASS  $form $name: ${summary#FOUR-STATE PASS: }"
    else
        failed=$((failed + 1))
        first_error=$(grep -m1 -E 'ERROR|FATAL|FOUR-STATE FAIL|[Ee]rror' "$log")
        echo "FAIL  $form $name: exit $status; ${first_error:-no result line} (${log#$root/})"
    fi
done

echo "four_state: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
