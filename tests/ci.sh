#!/usr/bin/env bash
# =============================================================================
# ci.sh - checks run on every landing
# =============================================================================
#
# The steps run in chains that go side by side; within a chain they run in
# order, and every step runs even if one before it failed. Each step prints
# its PASS or FAIL line when it ends and keeps its log in build/ci/NAME.log.
#
#   phase 1   function: bench, coverage and mutants on the RTL, in two
#                       chains that run to the end: release 1.0 and the
#                       1.1 GHz grade; the 16-lane derivative and the
#                       low-power revision
#             flow:     synthesis and placement, then the placed targets, of
#                       release 1.0, the grade, the derivative and the
#                       low-power revision
#             own:      lane counts, the four-state simulation of the RTL, the
#                       supply source points of both dies, the memory
#                       wrappers' gate assertions
#                       (tests/gate_assert.sh) and the comparison of the
#                       low-power revision's RTL with release 1.0's by the
#                       port traces of every bench run (tests/lp_port_trace.sh)
#   phase 2   early:    sign-off constraints and taps of the four placed
#                       layouts
#             fe_reset: captures after a clk_fe reset that is missed or
#                       taken late (tests/fe_reset.sh, five seeds a form)
#             netlist:  equivalence, four-state simulation, banned cells, of
#                       the four; the bench's dwell tests on the variants of its cases for release
#                       1.0, the grade and the derivative (tests/case_variants.sh)
#
# Phase 2 starts when the flow and own chains of phase 1 have ended. Thread
# and job counts are pinned so that the steps running at one time use about
# 15 cores: 4 + 4 + 4 + 3 in phase 1, and 4 + 4 + 6 + 2 + 3 in phase 2, where
# the function chains end first.

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
rm -f "$out"/*.result

# -----------------------------------------------------------------------------
# Cores
# -----------------------------------------------------------------------------
function_jobs=4       # signoff -j of each function run (two chains side by side)
flow_threads=4        # THREADS of synthesis and placement
early_jobs=6          # signoff -j of the early run, which runs six timing jobs at once
netlist_threads=2     # eqcheck, poppy and Verilator threads in the netlist chain
fe_reset_jobs=3       # one-thread poppy runs at once in the fe_reset chain
# tests/lanes.sh and tools/four_state.sh on the RTL use 3 threads each

# Every step, in the order of the closing count
steps=(model kit_copy function place placed_targets lanes four_state_rtl supply_sources early equivalence
       four_state_netlist banned_cells
       function_g11 place_g11 placed_targets_g11 early_g11 equivalence_g11 four_state_netlist_g11
       banned_cells_g11
       supply_sources_l16 function_l16 place_l16 placed_targets_l16 early_l16 equivalence_l16
       four_state_netlist_l16 banned_cells_l16 case_variants case_variants_g11 case_variants_l16
       function_lp place_lp placed_targets_lp gate_assert lp_port_trace early_lp equivalence_lp
       four_state_netlist_lp banned_cells_lp fe_reset)

# -----------------------------------------------------------------------------
# Steps
# -----------------------------------------------------------------------------
# One step: a name, then the command; its log goes to build/ci/NAME.log and
# its result (pass or fail) to build/ci/NAME.result
step() {
    local name=$1
    shift
    local started=$SECONDS
    local message
    if "$@" > "$out/$name.log" 2>&1; then
        echo pass > "$out/$name.result"
        echo "PASS  $name ($((SECONDS - started)) s)"
        return 0
    else
        echo fail > "$out/$name.result"
        message="FAIL  $name ($((SECONDS - started)) s), log $out/$name.log"
        message+=$'\n'$(tail -20 "$out/$name.log" | sed 's/^/      /')
        printf '%s\n' "$message"
        return 1
    fi
}

# A sign-off run passes only with a PARTIAL verdict, which --only and
# --early give at best when no check fails. The first word names the
# configuration, the second the run.
signoff_partial() {
    local config=$1
    local name=$2
    shift 2
    signoff run "$config" "$@" --out "$out/$name" || return 1
    python3 -c 'import json, sys; verdict = json.load(open(sys.argv[1]))["verdict"]; print("verdict", verdict); sys.exit(verdict != "PARTIAL")' \
        "$out/$name/report.json"
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------
# Each exits 1 if any of its steps failed

# Function: bench, coverage, mutants on the RTL, in two chains side by side:
# release 1.0 and the grade in one, the derivative and the revision in the
# other
function_chain_a() {
    local status=0
    step function signoff_partial signoff/dawson_acq.toml function \
        --only lock,design,bench,coverage,mutants -j "$function_jobs" || status=1
    step function_g11 signoff_partial signoff/dawson_acq_g11.toml function_g11 \
        --only lock,design,bench,coverage,mutants -j "$function_jobs" || status=1
    return $status
}

function_chain_b() {
    local status=0
    step function_l16 signoff_partial signoff/dawson_acq_l16.toml function_l16 \
        --only lock,design,bench,coverage,mutants -j "$function_jobs" || status=1
    step function_lp signoff_partial signoff/dawson_acq_lp.toml function_lp \
        --only lock,design,bench,coverage,mutants -j "$function_jobs" || status=1
    return $status
}

# Flow through placement; THREADS goes to both make calls, since it is part of
# the placement's input hash
flow_chain() {
    local status=0
    step place make THREADS="$flow_threads" place || status=1
    step placed_targets make THREADS="$flow_threads" check-placed || status=1
    step place_g11 make THREADS="$flow_threads" g11-place || status=1
    step placed_targets_g11 make THREADS="$flow_threads" g11-check-placed || status=1
    step place_l16 make THREADS="$flow_threads" l16-place || status=1
    step placed_targets_l16 make THREADS="$flow_threads" l16-check-placed || status=1
    step place_lp make THREADS="$flow_threads" lp-place || status=1
    step placed_targets_lp make THREADS="$flow_threads" lp-check-placed || status=1
    return $status
}

# Own checks of the RTL
own_chain() {
    local status=0
    step lanes tests/lanes.sh || status=1
    step four_state_rtl tools/four_state.sh --out "$out/four_state_rtl" || status=1
    step supply_sources python3 flow/scripts/bump_sources.py --check signoff/dawson_acq.supply.toml || status=1
    step supply_sources_l16 python3 flow/scripts/bump_sources.py \
        --core $(GRADE=l16 tclsh flow/scripts/setting.tcl fixed_core) \
        --check signoff/dawson_acq_l16.supply.toml || status=1
    step gate_assert tests/gate_assert.sh --out "$out/gate_assert" || status=1
    step lp_port_trace tests/lp_port_trace.sh --out "$out/lp_port_trace" || status=1
    return $status
}

# Sign-off constraints and taps of the placed layout
early_chain() {
    local status=0
    step early signoff_partial signoff/dawson_acq.toml early \
        --early build/dawson_acq/place/place.def -j "$early_jobs" || status=1
    step early_g11 signoff_partial signoff/dawson_acq_g11.toml early_g11 \
        --early build/dawson_acq_g11/place/place.def -j "$early_jobs" || status=1
    step early_l16 signoff_partial signoff/dawson_acq_l16.toml early_l16 \
        --early build/dawson_acq_l16/place/place.def -j "$early_jobs" || status=1
    step early_lp signoff_partial signoff/dawson_acq_lp.toml early_lp \
        --early build/dawson_acq_lp/place/place.def -j "$early_jobs" || status=1
    return $status
}

# Equivalence of the placed netlist to the RTL, then own checks of the netlist
netlist_chain() {
    local status=0
    step equivalence env EQCHECK_THREADS="$netlist_threads" tools/eqcheck_rtl.sh || status=1
    step four_state_netlist env FOUR_STATE_THREADS="$netlist_threads" \
        tools/four_state.sh --netlist build/dawson_acq/synth/synth.v --out "$out/four_state_netlist" \
        || status=1
    step banned_cells python3 flow/scripts/count_banned.py build/dawson_acq/synth/synth.v --budget 8 \
        || status=1
    step equivalence_g11 env EQCHECK_THREADS="$netlist_threads" BUILD_DIR=build/dawson_acq_g11 \
        RTL_DEFINES="$(GRADE=g11 tclsh flow/scripts/setting.tcl rtl_defines | tr '\n' ' ')" EQCHECK_WORK=rtl_g11 \
        tools/eqcheck_rtl.sh || status=1
    step four_state_netlist_g11 env FOUR_STATE_THREADS="$netlist_threads" \
        tools/four_state.sh --netlist build/dawson_acq_g11/synth/synth.v --out "$out/four_state_netlist_g11" \
        || status=1
    step banned_cells_g11 python3 flow/scripts/count_banned.py build/dawson_acq_g11/synth/synth.v --budget 0 \
        || status=1
    step equivalence_l16 env EQCHECK_THREADS="$netlist_threads" BUILD_DIR=build/dawson_acq_l16 \
        LANES=16 SCAN_CHAINS=34 RTL_DEFINES="$(GRADE=l16 tclsh flow/scripts/setting.tcl rtl_defines | tr '\n' ' ')" \
        EQCHECK_WORK=rtl_l16 tools/eqcheck_rtl.sh || status=1
    step four_state_netlist_l16 env FOUR_STATE_THREADS="$netlist_threads" \
        tools/four_state.sh --netlist build/dawson_acq_l16/synth/synth.v --out "$out/four_state_netlist_l16" \
        || status=1
    step banned_cells_l16 python3 flow/scripts/count_banned.py build/dawson_acq_l16/synth/synth.v --budget 0 \
        || status=1
    step equivalence_lp env EQCHECK_THREADS="$netlist_threads" BUILD_DIR=build/dawson_acq_lp \
        RTL_DEFINES="$(GRADE=lp tclsh flow/scripts/setting.tcl rtl_defines | tr '\n' ' ')" EQCHECK_WORK=rtl_lp \
        tools/eqcheck_rtl.sh || status=1
    step four_state_netlist_lp env FOUR_STATE_THREADS="$netlist_threads" \
        tools/four_state.sh --netlist build/dawson_acq_lp/synth/synth.v --out "$out/four_state_netlist_lp" \
        || status=1
    step banned_cells_lp python3 flow/scripts/count_banned.py build/dawson_acq_lp/synth/synth.v --budget 0 \
        || status=1
    step case_variants env CASE_VARIANTS_THREADS="$netlist_threads" tests/case_variants.sh \
        --out "$out/case_variants" || status=1
    step case_variants_g11 env CASE_VARIANTS_THREADS="$netlist_threads" tests/case_variants.sh \
        --design design_g11.json --out "$out/case_variants_g11" || status=1
    step case_variants_l16 env CASE_VARIANTS_THREADS="$netlist_threads" tests/case_variants.sh \
        --design design_l16.json --out "$out/case_variants_l16" || status=1
    return $status
}

# Captures after a clk_fe reset that is missed or taken late: the first five
# seeds of each form (tests/fe_reset.sh)
fe_reset_chain() {
    step fe_reset env FE_RESET_JOBS="$fe_reset_jobs" tests/fe_reset.sh --per-form 5 --out "$out/fe_reset"
}

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
chain_failures=0

# Waits for each named background chain; a chain that fails counts once here
wait_chains() {
    local pid
    for pid in "$@"; do
        wait "$pid" || chain_failures=$((chain_failures + 1))
    done
}

started=$SECONDS

# Reference model
step model python3 -m unittest discover -s model || chain_failures=$((chain_failures + 1))

# The updated kit's copy, which the derivative's and the revision's function
# runs read at once in phase 1, is made before any chain starts
step kit_copy make kit || chain_failures=$((chain_failures + 1))

# Phase 1
function_chain_a &
function_a_pid=$!
function_chain_b &
function_b_pid=$!
flow_chain &
flow_pid=$!
own_chain &
own_pid=$!
wait_chains "$flow_pid" "$own_pid"

# Phase 2, beside the function chains
early_chain &
early_pid=$!
netlist_chain &
netlist_pid=$!
fe_reset_chain &
fe_reset_pid=$!
wait_chains "$function_a_pid" "$function_b_pid" "$early_pid" "$netlist_pid" "$fe_reset_pid"

# -----------------------------------------------------------------------------
# Count
# -----------------------------------------------------------------------------
# A step without a result did not end: it counts as failed
passed=0
failed=0
for name in "${steps[@]}"; do
    result=$(cat "$out/$name.result" 2>/dev/null)
    if [[ $result == pass ]]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        [[ $result == fail ]] || echo "FAIL  $name: no result"
    fi
done
if [[ $failed -eq 0 && $chain_failures -ne 0 ]]; then
    echo "FAIL  $chain_failures chains ended with an error although every step passed"
    failed=$chain_failures
fi

echo "ci: all steps ended after $((SECONDS - started)) s"
echo "ci: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
