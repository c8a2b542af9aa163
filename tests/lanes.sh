#!/usr/bin/env bash
# =============================================================================
# lanes.sh - legal and illegal LANES values at elaboration
# =============================================================================
#
# Usage: tests/lanes.sh [SOURCE_DIR]
# Exit status 0 when every item passes, 1 otherwise.

set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
source_dir=$(cd "${1:-$root}" && pwd)
check_dir=${CHECK_DIR:-$root/build/checks}
mkdir -p "$check_dir" && check_dir=$(cd "$check_dir" && pwd)

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
illegal_lanes=(17)
legal_lanes=(12 20)
bench_test=axi
core_period_ns=1
threads=3
time_limit=1200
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

first_error() {
    grep -m1 -E '%Error|Error:|ERROR|error:' "$1" || echo "no error message"
}

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
# The sign-off design description lists the RTL and bench files in order.
read_design() {
    python3 - "$source_dir/design.json" <<'END'
import json
import sys

with open(sys.argv[1], encoding="utf-8") as handle:
    design = json.load(handle)
for file in design["files"]:
    print("rtl", file)
for file in design["bench"]["files"]:
    print("bench", file)
print("top", design["bench"]["top"])
print("timescale", design["bench"].get("timescale", "1ns/1ps"))
END
}

rtl_files=()
bench_files=()
bench_top=""
timescale=""
design_error=""
if design=$(read_design 2>&1); then
    while read -r kind value; do
        case "$kind" in
            rtl)       rtl_files+=("$source_dir/$value") ;;
            bench)     bench_files+=("$source_dir/$value") ;;
            top)       bench_top=$value ;;
            timescale) timescale=$value ;;
        esac
    done <<< "$design"
else
    design_error="cannot read $source_dir/design.json: $(tail -n 1 <<< "$design")"
fi

# The top comes from the copy
rtl_sources() {
    local copy=$1 file
    for file in "${rtl_files[@]}"; do
        if [[ $(basename "$file") == dawson_acq.sv ]]; then
            echo "$copy"
        else
            echo "$file"
        fi
    done
}

model_options() {
    local model
    for model in "$cell_models"/asap7sc7p5t_*.v "$source_dir"/sim/macros/*.v; do
        echo "-v"
        echo "$model"
    done
}

# The copy differs from rtl/dawson_acq.sv only in the default of LANES
make_copy() {
    local lanes=$1 copy=$2
    [[ -z "$design_error" ]] || { echo "$design_error"; return 1; }
    python3 - "$source_dir/rtl/dawson_acq.sv" "$copy" "$lanes" <<'END'
import re
import sys

source, copy, lanes = sys.argv[1:]
with open(source, encoding="utf-8") as handle:
    text = handle.read()
pattern = r"(\bparameter\s+(?:int\s+(?:unsigned\s+)?)?LANES\s*=\s*)\d+"
text, count = re.subn(pattern, lambda match: match.group(1) + lanes, text)
if count != 1:
    sys.exit(f"expected one default of LANES in {source}, found {count}")
with open(copy, "w", encoding="utf-8") as handle:
    handle.write(text)
END
}

# -----------------------------------------------------------------------------
# Steps
# -----------------------------------------------------------------------------
# Verilator reports an elaboration-time $error as a warning; only those are
# made errors here, so that the kit models' warnings stop nothing.
lint() {
    local dir=$1
    mapfile -t sources < <(rtl_sources "$dir/dawson_acq.sv")
    mapfile -t models < <(model_options)
    timeout "$time_limit" verilator --lint-only --timing -Wno-fatal \
        -Werror-USERERROR -Werror-USERFATAL --top-module dawson_acq \
        "${models[@]}" "${sources[@]}" > "$dir/lint.log" 2>&1
}

synthesis_elaboration() {
    local dir=$1
    mapfile -t sources < <(rtl_sources "$dir/dawson_acq.sv")
    timeout "$time_limit" "$root/tools/lanes_synth.sh" "$dir/synth" "${sources[@]}"
}

# The bench's main process compiles to one very large C++ function, which
# took over 20 minutes at the default -Os; unoptimised it builds in about one.
bench_build() {
    local dir=$1
    mapfile -t sources < <(rtl_sources "$dir/dawson_acq.sv")
    mapfile -t models < <(model_options)
    timeout "$time_limit" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
        --timescale "$timescale" --top-module "$bench_top" -j "$threads" --output-split 20000 \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        -Mdir "$dir/bench" -o bench "${models[@]}" "${sources[@]}" "${bench_files[@]}" \
        > "$dir/bench_build.log" 2>&1
}

# The bench reads its cases relative to the project root
bench_run() {
    local dir=$1
    (cd "$source_dir" && timeout "$time_limit" "$dir/bench/bench" \
        +test=$bench_test +period_ns=$core_period_ns) > "$dir/bench_run.log" 2>&1
}

# -----------------------------------------------------------------------------
# Illegal values: both readers must refuse them for the lane count
# -----------------------------------------------------------------------------
for lanes in "${illegal_lanes[@]}"; do
    dir=$check_dir/lanes$lanes
    rm -rf "$dir"
    mkdir -p "$dir"
    if ! make_copy "$lanes" "$dir/dawson_acq.sv" > "$dir/copy.log" 2>&1; then
        report fail "lanes $lanes lint" "$(tail -n 1 "$dir/copy.log")"
        report fail "lanes $lanes synthesis elaboration" "no copy of the top"
        continue
    fi

    if lint "$dir"; then
        report fail "lanes $lanes lint" "accepted ($dir/lint.log)"
    elif grep -q -E '%Error.*LANES' "$dir/lint.log"; then
        report pass "lanes $lanes lint" "refused: $(grep -m1 -E '%Error.*LANES' "$dir/lint.log")"
    else
        report fail "lanes $lanes lint" "refused for another reason: $(first_error "$dir/lint.log")"
    fi

    if synthesis_elaboration "$dir"; then
        report fail "lanes $lanes synthesis elaboration" "accepted ($dir/synth/elab.log)"
    elif grep -q 'LANES' "$dir/synth/elab.log"; then
        report pass "lanes $lanes synthesis elaboration" "refused: $(grep -m1 'LANES' "$dir/synth/elab.log")"
    else
        report fail "lanes $lanes synthesis elaboration" \
            "refused for another reason: $(first_error "$dir/synth/elab.log")"
    fi
done

# -----------------------------------------------------------------------------
# Legal values: elaboration and a short bench run
# -----------------------------------------------------------------------------
for lanes in "${legal_lanes[@]}"; do
    dir=$check_dir/lanes$lanes
    item="lanes $lanes bench +test=$bench_test"
    rm -rf "$dir"
    mkdir -p "$dir"
    if ! make_copy "$lanes" "$dir/dawson_acq.sv" > "$dir/copy.log" 2>&1; then
        report fail "lanes $lanes lint" "$(tail -n 1 "$dir/copy.log")"
        report fail "lanes $lanes synthesis elaboration" "no copy of the top"
        report fail "$item" "no copy of the top"
        continue
    fi

    if lint "$dir"; then
        report pass "lanes $lanes lint" "elaborates"
    else
        report fail "lanes $lanes lint" "$(first_error "$dir/lint.log")"
    fi

    if synthesis_elaboration "$dir"; then
        report pass "lanes $lanes synthesis elaboration" "elaborates"
    else
        report fail "lanes $lanes synthesis elaboration" "$(first_error "$dir/synth/elab.log")"
    fi

    # The run must end on BENCH PASS, fail nothing, and see the copy's lane count
    if ! bench_build "$dir"; then
        report fail "$item" "build failed: $(first_error "$dir/bench_build.log")"
        continue
    fi
    bench_run "$dir"
    status=$?
    last_line=$(grep -v -e '^[[:space:]]*$' -e '^- ' "$dir/bench_run.log" | tail -n 1)
    if [[ $status -ne 0 ]]; then
        report fail "$item" "exit $status: $(grep -m1 -E 'BENCH FAIL|%Error|Error' "$dir/bench_run.log")"
    elif grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$dir/bench_run.log"; then
        report fail "$item" "$(grep -m1 -E 'BENCH FAIL|%Error|Assertion failed' "$dir/bench_run.log")"
    elif [[ $last_line != "BENCH PASS" ]]; then
        report fail "$item" "last line is '$last_line'"
    elif ! grep -q "with $lanes lanes" "$dir/bench_run.log"; then
        report fail "$item" "the bench did not report $lanes lanes"
    else
        report pass "$item" "BENCH PASS with $lanes lanes"
    fi
done

echo "lanes: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
