#!/usr/bin/env bash
# =============================================================================
# case_variants.sh - the bench's dwell tests on variants of its cases
# =============================================================================
#
# Usage: tests/case_variants.sh [--design FILE] [--out DIR] [--bench BINARY]
#                               [--plusargs "ARGS"]
#
# Variants of five of the bench's cases, written by model/gen_cases.py --set
# variants and committed under tests/cases/variants/lanesN, each change one
# thing that the bench's cases leave out:
#   workload, coherent1, coherent64   LANE_SPACING up to one chip, so that the
#       last lanes trail lane 0 by up to LANES - 1 chips and read the upper
#       half of the code unit's chip window (acq_code.sv), which the bench's
#       cases, at half a chip a lane or in dual mode, never read
#   short, short2   PRNs 2 and 3 placed as PRN 0, so that three of the four
#       peak lists get their largest cells of pass 0 out of value order
# This check runs the bench's tests "workload" (cases workload, short and
# short2) and "coherent" (coherent1 and coherent64) on them. The bench is
# built from the design file's RTL, defines and bench files, and runs in a
# folder of its own whose tests/cases/lanesN links each case with a variant
# to the variant and every other to the bench's case; the expected records
# and cells are the model's.
#
# Items, each PASS or FAIL:
#   generated   the committed variants equal a fresh run of the generator
#   build       the bench builds (left out with --bench, which runs a
#               binary built elsewhere, such as a sign-off mutant build)
#   cases       every variant stands in for a case of the bench
#   +test=T     for workload and coherent: exit 0, no BENCH FAIL, error or
#               failed assertion, the last line BENCH PASS, and the lane
#               count of the cases' folder reported by the bench
#
# --plusargs adds arguments to every run (such as +signoff_mutant=N).
# Exit status 0 when every item passes, 1 otherwise.

set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

design=design.json
out=""
bench_binary=""
extra_plusargs=""
while [[ $# -gt 0 ]]; do
    case "$1" in
        --design)   design=$2; shift 2 ;;
        --out)      out=$2; shift 2 ;;
        --bench)    bench_binary=$2; shift 2 ;;
        --plusargs) extra_plusargs=$2; shift 2 ;;
        *) echo "case_variants: unknown argument $1"; exit 2 ;;
    esac
done

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
tests=(workload coherent)
core_period_ns=""
threads=${CASE_VARIANTS_THREADS:-3}
build_limit=1200
run_limit=300
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell

passed=0
failed=0

report() {
    local status=$1 item=$2 detail=$3
    if [[ $status == pass ]]; then
        passed=$((passed + 1))
        echo "PASS  $item: $detail"
    else
        failed=$((failed + 1))
        echo "FAIL  $item: $detail"
    fi
}

finish() {
    echo "case_variants: $passed passed, $failed failed"
    [[ $failed -eq 0 && $passed -gt 0 ]]
    exit $?
}

first_error() {
    grep -m1 -E 'BENCH FAIL|%Error|Error:|ERROR|error:|Assertion failed' "$1" || echo "no error message"
}

# -----------------------------------------------------------------------------
# Design: sources, defines and the lane count
# -----------------------------------------------------------------------------
# Lines: rtl FILE, bench FILE, define NAME=VALUE, top NAME, period P (of the
# first clock, which the runs take as +period_ns, as the sign-off does),
# timescale T, lanes N (ACQ_LANES if defined, else the literal default of
# LANES in the top)
read_design() {
    python3 - "$root" "$design" <<'END'
import json
import re
import sys
from pathlib import Path

root = Path(sys.argv[1])
with open(root / sys.argv[2], encoding="utf-8") as handle:
    design = json.load(handle)
for file in design["files"]:
    print("rtl", root / file)
for file in design["bench"]["files"]:
    print("bench", root / file)
defines = design.get("defines", {})
for name, value in defines.items():
    print("define", f"{name}={value}")
print("top", design["bench"]["top"])
print("period", design["clocks"][0]["period_ns"])
print("timescale", design["bench"].get("timescale", "1ns/1ps"))
if "ACQ_LANES" in defines:
    print("lanes", defines["ACQ_LANES"])
else:
    top = next(root / file for file in design["files"] if file.endswith("/dawson_acq.sv"))
    found = re.findall(r"\bparameter\s+int\s+LANES\s*=\s*(\d+)", top.read_text(encoding="utf-8"))
    if len(found) != 1:
        sys.exit(f"expected one literal default of LANES in {top}, found {len(found)}")
    print("lanes", found[0])
END
}

rtl_files=()
bench_files=()
define_options=()
bench_top=""
timescale=""
lanes=""
if ! description=$(read_design 2>&1); then
    report fail "design" "cannot read $design: $(tail -n 1 <<< "$description")"
    finish
fi
while read -r kind value; do
    case "$kind" in
        rtl)       rtl_files+=("$value") ;;
        bench)     bench_files+=("$value") ;;
        define)    define_options+=("-D$value") ;;
        top)       bench_top=$value ;;
        period)    core_period_ns=$value ;;
        timescale) timescale=$value ;;
        lanes)     lanes=$value ;;
    esac
done <<< "$description"

if [[ -z $core_period_ns ]]; then
    report fail "design" "$design gives no clock period"
    finish
fi
out=${out:-$root/build/checks/case_variants/$(basename "$design" .json)}
mkdir -p "$out" && out=$(cd "$out" && pwd)
locked_cases=$root/tests/cases/lanes$lanes
variant_cases=$root/tests/cases/variants/lanes$lanes
echo "case_variants: $design, $lanes lanes, core period $core_period_ns ns, cases ${variant_cases#$root/}, output ${out#$root/}"

# -----------------------------------------------------------------------------
# Generated cases
# -----------------------------------------------------------------------------
rm -rf "$out/generated"
if ! python3 "$root/model/gen_cases.py" --set variants --lanes "$lanes" --output "$out/generated" \
        > "$out/generate.log" 2>&1; then
    report fail "generated" "the generator failed: $(tail -n 1 "$out/generate.log")"
elif [[ ! -d $variant_cases ]]; then
    report fail "generated" "no committed variants in ${variant_cases#$root/}"
elif ! diff -r "$out/generated/lanes$lanes" "$variant_cases" > "$out/generated.diff" 2>&1; then
    report fail "generated" "${variant_cases#$root/} differs from a fresh run (${out#$root/}/generated.diff)"
else
    report pass "generated" "$(ls "$variant_cases" | tr '\n' ' ')equal a fresh run of model/gen_cases.py --set variants"
fi

# -----------------------------------------------------------------------------
# Bench
# -----------------------------------------------------------------------------
# The bench's main process compiles to one very large C++ function, which
# took over 20 minutes at the default -Os; unoptimised it builds in about one.
model_options=()
for model in "$cell_models"/asap7sc7p5t_*.v "$root"/sim/macros/*.v; do
    model_options+=(-v "$model")
done

if [[ -n $bench_binary ]]; then
    if [[ ! -x $bench_binary || -d $bench_binary ]]; then
        report fail "build" "no bench binary at $bench_binary"
        finish
    fi
    binary=$(cd "$(dirname "$bench_binary")" && pwd)/$(basename "$bench_binary")
    echo "bench: $binary (built elsewhere)"
else
    binary=$out/bench/bench
    rm -rf "$out/bench"
    if timeout "$build_limit" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
            --timescale "$timescale" --top-module "$bench_top" -j "$threads" --output-split 20000 \
            -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" "${define_options[@]}" \
            -I"$root/tb" -I"$root/rtl" \
            -Mdir "$out/bench" -o bench "${model_options[@]}" "${rtl_files[@]}" "${bench_files[@]}" \
            > "$out/bench_build.log" 2>&1 && [[ -x $binary ]]; then
        report pass "build" "${define_options[*]:-no defines}"
    else
        report fail "build" "$(first_error "$out/bench_build.log")"
        finish
    fi
fi

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
# The bench reads tests/cases/lanesN/NAME from its working folder: there each
# case with a variant links to the variant, every other to the bench's own
# case.
run_dir=$out/run
rm -rf "$run_dir"
mkdir -p "$run_dir/tests/cases/lanes$lanes"
for case_dir in "$locked_cases"/*/; do
    name=$(basename "$case_dir")
    if [[ -d $variant_cases/$name ]]; then
        ln -s "$variant_cases/$name" "$run_dir/tests/cases/lanes$lanes/$name"
    else
        ln -s "$locked_cases/$name" "$run_dir/tests/cases/lanes$lanes/$name"
    fi
done
# Every variant must stand in for one of the bench's cases
variants=()
orphans=()
for case_dir in "$variant_cases"/*/; do
    [[ -d $case_dir ]] || continue
    name=$(basename "$case_dir")
    if [[ -d $locked_cases/$name ]]; then
        variants+=("$name")
    else
        orphans+=("$name")
    fi
done
if [[ ${#orphans[@]} -gt 0 ]]; then
    report fail "cases" "variants with no case of that name in ${locked_cases#$root/}: ${orphans[*]}"
elif [[ ${#variants[@]} -eq 0 ]]; then
    report fail "cases" "no variant in ${variant_cases#$root/}"
    finish
else
    report pass "cases" "${variants[*]} stand in for the bench's cases of those names"
fi

# The runs go side by side, one thread each; each keeps its exit status
for test in "${tests[@]}"; do
    log=$out/$test.log
    rm -f "$log" "$log.status"
    # shellcheck disable=SC2086
    (cd "$run_dir" && timeout "$run_limit" "$binary" +test="$test" $extra_plusargs \
        +period_ns=$core_period_ns > "$log" 2>&1; echo $? > "$log.status") &
done
wait

for test in "${tests[@]}"; do
    item="+test=$test"
    log=$out/$test.log
    status=$(cat "$log.status" 2>/dev/null || echo "none")
    last_line=$(grep -v -e '^[[:space:]]*$' -e '^- ' "$log" | tail -n 1)
    if [[ $status != 0 ]]; then
        report fail "$item" "exit status $status: $(first_error "$log")"
    elif grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
        report fail "$item" "$(first_error "$log")"
    elif [[ $last_line != "BENCH PASS" ]]; then
        report fail "$item" "last line is '$last_line'"
    elif ! grep -q "with $lanes lanes" "$log"; then
        report fail "$item" "the bench did not report $lanes lanes"
    else
        report pass "$item" "$(grep -m1 -E '^[0-9]+ checks passed' "$log"), BENCH PASS with $lanes lanes"
    fi
done

finish
