#!/usr/bin/env bash
# =============================================================================
# gate_assert.sh - the memory wrappers of the low-power revision behind their
#                  clock gates, and their assertions
# =============================================================================
#
# Usage: tests/gate_assert.sh [--rtl DIR] [--out DIR] [--seed N]
#
# With ACQ_LP each memory wrapper feeds its memory's clock pins through clock
# gates of its own (acq_clock_gate.sv) and asserts that no port is accessed
# while its gate is disabled. This check builds each wrapper alone with
# ACQ_LP, its memory model and the kit's model of the clock gate cell, under
# tests/gate_assert_tb.sv, and runs it four-state with poppy in two
# scenarios:
#   good    random writes and reads whose gate enables equal the accesses,
#           with test_enable low and then high as in scan shift; read data
#           against a reference array, gated clock edges against the enabled
#           cycles, and read data held through idle cycles with the gates
#           disabled
#   wrong   one access with its gate's enable low (and test_enable low), for
#           each port of the register file
#
# Items, each PASS or FAIL:
#   WRAPPER good          exit 0, the bench's GATE-ASSERT PASS line, no error
#                         and no failed assertion
#   WRAPPER wrong [PORT]  exit 1, exactly one error in the log: the failed
#                         assertion of that port (its name in the wrapper
#                         file), at the rising edge of the access that the
#                         bench reports, and the bench's GATE-ASSERT END line
#                         with no error of its own; a wrong scenario whose
#                         assertion does not fire fails
#
# --rtl takes the wrappers and acq_clock_gate.sv from another folder (rtl/ by
# default); --seed sets poppy's seed (1). GATE_ASSERT_THREADS sets the threads
# of each poppy run (2). Logs and file lists go to --out (build/gate_assert).
# Exit status 0 when every item passes, 1 otherwise.

set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

# -----------------------------------------------------------------------------
# Options
# -----------------------------------------------------------------------------
rtl_dir=$root/rtl
out=$root/build/gate_assert
seed=1
while [[ $# -gt 0 ]]; do
    case "$1" in
        --rtl)  rtl_dir=$2; shift 2 ;;
        --out)  out=$2; shift 2 ;;
        --seed) seed=$2; shift 2 ;;
        *) echo "gate_assert: unknown argument $1"; exit 2 ;;
    esac
done
rtl_dir=$(realpath -ms "$rtl_dir")
out=$(realpath -ms "$out")

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
threads=${GATE_ASSERT_THREADS:-2}
time_limit=300
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell
clock_gate_cell=ICGx1_ASAP7_75t_R
bench=$root/tests/gate_assert_tb.sv
bench_top=gate_assert_tb

# Wrappers: the bench's define, the memory model in sim/macros, and the
# assertion of each port the wrong scenario drives (the single-port SRAMs
# take a write)
# wrapper             define                      model                 port:assertion ...
wrappers=(
    "acq_sram_2048x39   GATE_ASSERT_SRAM_2048X39    fakeram7_2048x39.v    write:a_access_gated"
    "acq_sram_256x64    GATE_ASSERT_SRAM_256X64     fakeram_256x64.v      write:a_access_gated"
    "acq_sram_256x128   GATE_ASSERT_SRAM_256X128    fakeram_256x128.v     write:a_access_gated"
    "acq_rf_32x46       GATE_ASSERT_RF_32X46        fakeregfile_32x46.v   read:a_read_gated write:a_write_gated"
)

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
    echo "gate_assert: $passed passed, $failed failed"
    [[ $failed -eq 0 && $passed -gt 0 ]]
    exit $?
}

first_error() {
    grep -m1 -E 'GATE-ASSERT FAIL|ERROR|FATAL|[Ee]rror' "$1" || echo "no error message"
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
mkdir -p "$out"
rm -f "$out"/*.f "$out"/*.log
echo "gate_assert: wrappers from ${rtl_dir#$root/}, seed $seed, $threads threads, output ${out#$root/}"

command -v poppy > /dev/null || { report fail "setup" "no poppy on PATH"; finish; }
[[ -f $bench ]] || { report fail "setup" "no bench ${bench#$root/}"; finish; }
[[ -f $rtl_dir/acq_clock_gate.sv ]] || { report fail "setup" "no acq_clock_gate.sv in $rtl_dir"; finish; }
# The kit file that models the clock gate cell, named by its module
cell_files=$(grep -l -E "^[[:space:]]*module[[:space:]]+$clock_gate_cell\b" "$cell_models"/*.v 2>/dev/null)
if [[ $(wc -w <<< "$cell_files") -ne 1 ]]; then
    report fail "setup" "expected one model of $clock_gate_cell in $cell_models, found: ${cell_files:-none}"
    finish
fi

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
# One poppy run: the item's log and exit status
simulate() {
    local file_list=$1 log=$2
    shift 2
    timeout "$time_limit" poppy sim -f "$file_list" --top "$bench_top" --seed "$seed" \
        --threads "$threads" --build-threads "$threads" "$@" > "$log" 2>&1
}

check_good() {
    local item=$1 wrapper=$2 log=$3 status=$4
    local summary
    summary=$(grep -m1 -E "^GATE-ASSERT PASS: $wrapper," "$log")
    if [[ $status -eq 124 ]]; then
        report fail "$item" "timed out after $time_limit s (${log#$root/})"
    elif [[ $status -ne 0 ]]; then
        report fail "$item" "exit $status: $(first_error "$log") (${log#$root/})"
    elif grep -q -E 'GATE-ASSERT FAIL|ERROR|FATAL|[Ee]rror|assertion failed' "$log"; then
        report fail "$item" "$(first_error "$log") (${log#$root/})"
    elif [[ -z $summary ]]; then
        report fail "$item" "no GATE-ASSERT PASS line (${log#$root/})"
    else
        report pass "$item" "${summary#GATE-ASSERT PASS: $wrapper, }"
    fi
}

# The failed assertion is reported as
#   ERROR: FILE:LINE: [ProcAssertFail] concurrent assertion failed
#          Time: T  Scope: gate_assert_tb.dut.NAME
check_wrong() {
    local item=$1 wrapper=$2 port=$3 assertion=$4 log=$5 status=$6
    local errors failure scope fired_at access_at end_line
    errors=$(grep -c -E 'ERROR|FATAL' "$log")
    failure=$(grep -m1 -A1 -E '^ERROR: .*concurrent assertion failed' "$log")
    scope=$(sed -n -E 's/.*Scope: ([^[:space:]]+).*/\1/p' <<< "$failure")
    fired_at=$(sed -n -E 's/.*Time: ([0-9]+).*/\1/p' <<< "$failure")
    access_at=$(sed -n -E "s/^$bench_top: $wrapper, scenario wrong, a $port with its gate disabled at ([0-9]+)\$/\1/p" "$log")
    end_line=$(grep -m1 -E "^GATE-ASSERT END: $wrapper, scenario wrong, $port port," "$log")
    if [[ $status -eq 124 ]]; then
        report fail "$item" "timed out after $time_limit s (${log#$root/})"
    elif [[ -z $failure ]]; then
        report fail "$item" "exit $status, and the assertion $assertion did not fire: $(first_error "$log") (${log#$root/})"
    elif [[ $status -ne 1 ]]; then
        report fail "$item" "exit $status after a failed assertion, expected 1 (${log#$root/})"
    elif [[ $scope != "$bench_top.dut.$assertion" ]]; then
        report fail "$item" "the failed assertion is ${scope:-unnamed}, expected $bench_top.dut.$assertion (${log#$root/})"
    elif [[ $failure != *"/$wrapper.sv:"* ]]; then
        report fail "$item" "the failed assertion is not in $wrapper.sv: $(head -n 1 <<< "$failure")"
    elif grep -q 'GATE-ASSERT FAIL' "$log"; then
        report fail "$item" "$(grep -m1 'GATE-ASSERT FAIL' "$log")"
    elif [[ $errors -ne 1 ]]; then
        report fail "$item" "$errors errors in the log, expected the assertion's alone (${log#$root/})"
    elif [[ -z $access_at || $fired_at != "$access_at" ]]; then
        report fail "$item" "the assertion fired at ${fired_at:-no time}, the access was at ${access_at:-no time} (${log#$root/})"
    elif [[ $end_line != *", 0 errors of the bench" ]]; then
        report fail "$item" "the bench did not reach its GATE-ASSERT END line with no error (${log#$root/})"
    else
        report pass "$item" "exit 1, $assertion fired at $fired_at; the gate passed no edge and the memory kept its data"
    fi
}

# The wrong scenario's item: the port is named where a wrapper has two
wrong_item() {
    local wrapper=$1 port=$2 port_count=$3
    if [[ $port_count -gt 1 ]]; then
        echo "$wrapper wrong $port"
    else
        echo "$wrapper wrong"
    fi
}

for entry in "${wrappers[@]}"; do
    read -r wrapper define model ports <<< "$entry"
    port_count=$(wc -w <<< "$ports")
    wrapper_file=$rtl_dir/$wrapper.sv
    model_file=$root/sim/macros/$model
    if [[ ! -f $wrapper_file || ! -f $model_file ]]; then
        missing=$wrapper_file
        [[ -f $wrapper_file ]] && missing=$model_file
        report fail "$wrapper good" "no ${missing#$root/}"
        for pair in $ports; do
            report fail "$(wrong_item "$wrapper" "${pair%%:*}" "$port_count")" "no ${missing#$root/}"
        done
        continue
    fi

    # This wrapper alone, with the clock gate, its memory model and the cell
    file_list=$out/$wrapper.f
    {
        echo "--timescale 1ns/1ps"
        echo "-DACQ_LP=1"
        echo "-D$define"
        echo "$rtl_dir/acq_clock_gate.sv"
        echo "$wrapper_file"
        echo "-v $model_file"
        echo "-v $cell_files"
        echo "$bench"
    } > "$file_list"

    log=$out/${wrapper}_good.log
    simulate "$file_list" "$log" +scenario=good
    check_good "$wrapper good" "$wrapper" "$log" $?

    for pair in $ports; do
        port=${pair%%:*}
        assertion=${pair#*:}
        item=$(wrong_item "$wrapper" "$port" "$port_count")
        log=$out/${wrapper}_wrong_$port.log
        simulate "$file_list" "$log" +scenario=wrong +port="$port"
        check_wrong "$item" "$wrapper" "$port" "$assertion" "$log" $?
    done
done

finish
