#!/usr/bin/env bash
# =============================================================================
# fe_reset.sh - captures after a clk_fe reset that is missed or taken late
# =============================================================================
#
# Usage: tests/fe_reset.sh [--rtl DIR] [--out DIR] [--per-form N]
#
# Runs the bench's fe_reset run (+test=fe_reset in tb/acq_tests.sv) with
# poppy, once for each form and seed listed below, with
# tests/fe_reset_probe.sv bound into the bench. Every run starts the design
# from a random two-state state drawn from its seed
# (--two-state=random:SEED --two-state-module dawson_acq), as silicon powers
# up, and passes the same seed to the bench (+seed). The forms:
#   power_up_clock_at_reset          clk_fe side not reset: clk_fe stopped
#                                    through a reset of 6 to 26 ns and started
#                                    at its end; CAPTURE written in the first
#                                    clk_cfg cycle after reset
#   power_up_clock_after_start       the same, clk_fe started 2 us after the
#                                    capture start
#   power_up_clock_before_start      the same, clk_fe running 200 periods
#                                    before the capture start
#   sync_asserted_clock_at_reset     the clk_fe reset synchronizer asserting
#   sync_asserted_clock_after_start  at power-up (stage0, stage1 or both 0),
#                                    clk_fe started at the end of the reset
#                                    or 2 us after the capture start
#   reset_across_edge                a capture stopped after 50 to 550
#                                    samples, rst_n low for 6 to 10 ns across
#                                    one rising clk_fe edge, CAPTURE written
#                                    in the first clk_cfg cycle after it
#   reset_across_edge_clock_stopped  the same, clk_fe stopped after that edge
#                                    and started 2 to 22 us after the capture
#                                    start
# In each run the capture's run level must rise, not before clk_fe runs
# where it was stopped, its snapshot must hold consecutive samples from one
# of the first five offered after that rise, and STATUS.OVERRUN and
# IRQ_STATUS.OVERRUN must be 0 after the capture.
#
# Items, one a run, each PASS or FAIL:
#   FORM seed N   exit 0, no ERROR or FATAL line, no BENCH FAIL line, the
#                 run's closing line (snapshot ... OVERRUN 0) and BENCH PASS
#                 as the last line of the log; a time-out, a crash or a run
#                 that ends otherwise fails
# A missing tool or file fails the check as a setup item.
#
# poppy's batch mode cannot take a two-state part, so each run builds the
# bench itself; the file list is checked once (--lint-only) before the runs.
# --per-form N runs the first N seeds of each form (all by default); CI runs
# five, which on the RTL before the mend of the clk_fe reset failed in every
# form (runs/capture_reset.rst).
# --rtl takes the design files that design.json lists under rtl/ from another
# folder (rtl/ by default).
# FE_RESET_THREADS sets the threads of each poppy run (1) and FE_RESET_JOBS
# the runs at once (6). Logs and the file list go to --out (build/fe_reset).
# Exit status 0 when every run passes, 1 otherwise.

set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

# -----------------------------------------------------------------------------
# Options
# -----------------------------------------------------------------------------
rtl_dir=$root/rtl
out=$root/build/fe_reset
per_form=0
while [[ $# -gt 0 ]]; do
    case "$1" in
        --rtl) rtl_dir=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --per-form) per_form=$2; shift 2 ;;
        *) echo "fe_reset: unknown argument $1"; exit 2 ;;
    esac
done
rtl_dir=$(realpath -ms "$rtl_dir")
out=$(realpath -ms "$out")
cd "$root"

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
threads=${FE_RESET_THREADS:-1}
jobs=${FE_RESET_JOBS:-6}
time_limit=900
lint_time_limit=300
cell_models=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
probe=$root/tests/fe_reset_probe.sv
bench_top=dawson_acq_tb
design_top=dawson_acq

# Forms and their seeds; each form has seeds of its own, so that no two
# forms start the design from the same state
# form                              first seed  runs
forms=(
    "power_up_clock_at_reset          1          16"
    "power_up_clock_after_start       17         16"
    "power_up_clock_before_start      33         16"
    "sync_asserted_clock_at_reset     49         16"
    "sync_asserted_clock_after_start  65         16"
    "reset_across_edge                81         12"
    "reset_across_edge_clock_stopped  93         12"
)

passed=0
failed=0
started_at=$SECONDS
declare -A form_failed=()
declare -A form_runs=()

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
    local entry form first count
    for entry in "${forms[@]}"; do
        read -r form first count <<< "$entry"
        if [[ -n ${form_runs[$form]:-} ]]; then
            echo "fe_reset: $form: ${form_failed[$form]:-0} of ${form_runs[$form]} runs failed"
        fi
    done
    echo "fe_reset: $passed passed, $failed failed in $((SECONDS - started_at)) s"
    [[ $failed -eq 0 && $passed -gt 0 ]]
    exit $?
}

first_error() {
    grep -m1 -E 'BENCH FAIL|ERROR|FATAL|[Ee]rror' "$1" || echo "no error message"
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
mkdir -p "$out"
rm -f "$out"/*.f "$out"/*.log "$out"/*.status "$out"/*.status.new
echo "fe_reset: design from ${rtl_dir#$root/}, $threads threads a run, $jobs runs at once, output ${out#$root/}"

command -v poppy > /dev/null || { report fail "setup" "no poppy on PATH"; finish; }
command -v python3 > /dev/null || { report fail "setup" "no python3 on PATH"; finish; }
[[ -f $probe ]] || { report fail "setup" "no probe ${probe#$root/}"; finish; }
[[ -d $cell_models ]] || { report fail "setup" "no cell models in ${cell_models:-an unset FLOW_HOME}"; finish; }
[[ $threads =~ ^[1-9][0-9]*$ && $jobs =~ ^[1-9][0-9]*$ ]] \
    || { report fail "setup" "FE_RESET_THREADS and FE_RESET_JOBS must be positive numbers"; finish; }

# The design and bench files in the order of design.json
if ! listing=$(python3 - "$root/design.json" 2>&1 <<'END'
import json
import sys

with open(sys.argv[1], encoding="utf-8") as handle:
    design = json.load(handle)
for file in design["files"]:
    print("rtl", file)
for file in design["bench"]["files"]:
    print("bench", file)
print("timescale", design["bench"].get("timescale", "1ns/1ps"))
END
); then
    report fail "setup" "cannot read design.json: $(tail -n 1 <<< "$listing")"
    finish
fi

rtl_files=()
bench_files=()
timescale=""
while read -r kind value; do
    case "$kind" in
        rtl)       if [[ $value == rtl/* ]]; then
                       rtl_files+=("$rtl_dir/${value#rtl/}")
                   else
                       rtl_files+=("$root/$value")
                   fi ;;
        bench)     bench_files+=("$root/$value") ;;
        timescale) timescale=$value ;;
    esac
done <<< "$listing"

for file in "${rtl_files[@]}" "${bench_files[@]}"; do
    [[ -f $file ]] || { report fail "setup" "no ${file#$root/}"; finish; }
done
models=("$cell_models"/asap7sc7p5t_*.v "$root"/sim/macros/*.v)
for model in "${models[@]}"; do
    [[ -f $model ]] || { report fail "setup" "no model $model"; finish; }
done

file_list=$out/files.f
{
    echo "--timescale $timescale"
    printf '%s\n' "${rtl_files[@]}"
    for model in "${models[@]}"; do
        echo "-v $model"
    done
    printf '%s\n' "${bench_files[@]}"
    echo "$probe"
} > "$file_list"

# The bench with the probe, built once without running
lint_log=$out/lint.log
timeout "$lint_time_limit" poppy sim -f "$file_list" --top "$bench_top" --lint-only \
    --two-state=random:1 --two-state-module "$design_top" \
    --threads "$threads" --build-threads "$threads" > "$lint_log" 2>&1
status=$?
if [[ $status -ne 0 ]] || grep -q -E 'ERROR|FATAL' "$lint_log"; then
    report fail "build" "exit $status: $(first_error "$lint_log") (${lint_log#$root/})"
    finish
fi

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
names=()
run_forms=()
run_seeds=()
for entry in "${forms[@]}"; do
    read -r form first count <<< "$entry"
    if [[ $per_form -gt 0 && $per_form -lt $count ]]; then
        count=$per_form
    fi
    for ((seed = first; seed < first + count; seed++)); do
        names+=("${form}_$seed")
        run_forms+=("$form")
        run_seeds+=("$seed")
    done
done

# One poppy run in the background; its exit status goes to NAME.status
launch() {
    local index=$1
    local name=${names[$index]} form=${run_forms[$index]} seed=${run_seeds[$index]}
    (
        timeout --kill-after=30 "$time_limit" poppy sim -f "$file_list" --top "$bench_top" \
            --seed "$seed" --two-state=random:"$seed" --two-state-module "$design_top" \
            --threads "$threads" --build-threads "$threads" \
            +test=fe_reset +form="$form" +seed="$seed" > "$out/$name.log" 2>&1
        echo $? > "$out/$name.status.new"
        mv "$out/$name.status.new" "$out/$name.status"
    ) &
}

check_run() {
    local index=$1
    local name=${names[$index]} form=${run_forms[$index]} seed=${run_seeds[$index]}
    local log=$out/$name.log
    local verdict=fail detail status summary last bench_fails
    status=$(cat "$out/$name.status" 2>/dev/null)
    summary=$(grep -m1 -E "^\[[^]]*\] fe_reset form $form seed $seed: snapshot [01] holds .*; OVERRUN 0\$" "$log" 2>/dev/null)
    last=$(grep -v -E '^[[:space:]]*$' "$log" 2>/dev/null | tail -n 1)
    bench_fails=$(grep -c 'BENCH FAIL' "$log" 2>/dev/null)
    if [[ ! -f $log ]]; then
        detail="no log ${log#$root/}"
    elif [[ ! $status =~ ^[0-9]+$ ]]; then
        detail="no exit status (${log#$root/})"
    elif [[ $status -eq 124 || $status -eq 137 ]]; then
        detail="timed out after $time_limit s (${log#$root/})"
    elif [[ $status -ne 0 ]]; then
        detail="exit $status: $(first_error "$log") (${log#$root/})"
    elif [[ $bench_fails -gt 0 ]] || grep -q -E 'ERROR|FATAL' "$log"; then
        detail="$(first_error "$log") ($bench_fails BENCH FAIL lines, ${log#$root/})"
    elif [[ $last != "BENCH PASS" ]]; then
        detail="the log does not end in BENCH PASS (${log#$root/})"
    elif [[ -z $summary ]]; then
        detail="no closing line of the run (${log#$root/})"
    else
        verdict=pass
        detail=${summary#*seed $seed: }
    fi
    report "$verdict" "$form seed $seed" "$detail"
    form_runs[$form]=$(( ${form_runs[$form]:-0} + 1 ))
    if [[ $verdict == fail ]]; then
        form_failed[$form]=$(( ${form_failed[$form]:-0} + 1 ))
    fi
}

# On an interrupt, the runs under way end too: each background shell's
# timeout passes the signal on to its poppy run
stop_runs() {
    local pid
    for pid in $(jobs -p); do
        pkill -TERM -P "$pid" 2> /dev/null
    done
    echo "fe_reset: interrupted"
    exit 1
}
trap stop_runs INT TERM

echo "fe_reset: ${#names[@]} runs"
next=0
print_finished() {
    while [[ $next -lt ${#names[@]} && -f $out/${names[$next]}.status ]]; do
        check_run "$next"
        next=$((next + 1))
    done
}

for index in "${!names[@]}"; do
    while [[ $(jobs -rp | wc -l) -ge $jobs ]]; do
        wait -n
        print_finished
    done
    launch "$index"
done
wait
print_finished
# A run whose background shell ended without a status file
while [[ $next -lt ${#names[@]} ]]; do
    check_run "$next"
    next=$((next + 1))
done

finish
