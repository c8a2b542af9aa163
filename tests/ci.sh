#!/usr/bin/env bash
# =============================================================================
# ci.sh - checks run on every landing
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0

# One step: a name, then the command; its log goes to build/ci/NAME.log
step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name ($((SECONDS - started)) s), log $out/$name.log"
        tail -20 "$out/$name.log" | sed 's/^/      /'
    fi
}

# A sign-off run passes only with a PARTIAL verdict, which --only and
# --early give at best when no check fails
signoff_partial() {
    local name=$1
    shift
    signoff run signoff/dawson_acq.toml "$@" --out "$out/$name" || return 1
    python3 -c 'import json, sys; verdict = json.load(open(sys.argv[1]))["verdict"]; print("verdict", verdict); sys.exit(verdict != "PARTIAL")' \
        "$out/$name/report.json"
}

# --- Reference model ----------------------------------------------------------
step model python3 -m unittest discover -s model

# --- Function: bench, coverage, mutants on the RTL ----------------------------
step function signoff_partial function --only lock,design,bench,coverage,mutants -j 4

# --- Flow through placement ---------------------------------------------------
step place make place
step placed_targets make check-placed
step early signoff_partial early --early build/dawson_acq/place/place.def

# --- Equivalence of the placed netlist to the RTL -----------------------------
step equivalence tools/eqcheck_rtl.sh

# --- Own checks ---------------------------------------------------------------
step lanes tests/lanes.sh
step four_state_rtl tools/four_state.sh --out "$out/four_state_rtl"
step four_state_netlist tools/four_state.sh --netlist build/dawson_acq/synth/synth.v \
    --out "$out/four_state_netlist"
step banned_cells python3 flow/scripts/count_banned.py build/dawson_acq/synth/synth.v --budget 8

echo "ci: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
