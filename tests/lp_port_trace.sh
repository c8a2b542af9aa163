#!/usr/bin/env bash
# =============================================================================
# lp_port_trace.sh - the low-power revision's ports against release 1.0's
# =============================================================================
#
# Usage: tests/lp_port_trace.sh [--reference FILE] [--revision FILE] [--out DIR]
#                               [--tests "T ..."] [--reference-defines "N=V ..."]
#                               [--mutate-edge N] [--alter-trace EDGE:PORT]
#
# The low-power revision (design_lp.json) is release 1.0's RTL (design.json)
# with the define ACQ_LP, which puts each memory clock pin behind a clock gate
# of its own, enabled when the memory is accessed. A memory whose ce (ren,
# wen) is low keeps its contents and its read data, so the gates must change
# nothing at the ports of dawson_acq.
#
# Why a trace comparison and not an equivalence proof: eqcheck compares the
# two designs' memories as boxes, at their pins. In the revision each
# memory's clock pin is the output of a clock gate, in release 1.0 it is
# clk_core itself, so the box pins differ and the two RTLs cannot be proved
# equivalent memory by memory as they are: that the gate is closed only
# while ce (ren, wen) is low, which makes the gated edges no-ops, is a
# property of the macro's function, which a box does not have. The tool's
# job key clock_gates: as_enables, which lets a library clock gate stand for
# an enable, keeps the memories' clock pins as compare points: with it the
# proof of the revision's placed netlist against release 1.0's RTL ends
# NOT-EQUIVALENT at u_replay.g_snap[0].u_sram.u_macro.clk
# (runs/lp/eqcheck_as_enables.txt). This check
# shows instead, for every run of the bench, that both RTLs give the same
# values on every port of dawson_acq at every clock edge. It covers the
# bench's stimulus, not every input sequence.
#
# For every test of the bench (the plusargs of the reference's bench
# section), the bench is built twice with tests/port_trace_monitor.sv bound
# into dawson_acq: once from the reference (release 1.0's RTL and defines)
# and once from the revision (its RTL and defines). Each run writes two
# traces: every input and output port at every rising edge of clk_core
# (clk_cfg rises at every other one, in the same time step), and the
# front-end ports at every rising edge of clk_fe, each line the edge's
# number and time and the values sampled just before the edge. The traces
# of the two RTLs must be equal byte for byte; on a difference the first
# differing edge, time and port are printed. The bench runs in a folder of
# its own with the design file's data folders linked into it.
#
# Items, each PASS or FAIL:
#   designs     both design files name the same RTL files, clocks and bench
#   build reference, build revision
#               the bench with the monitor builds from each design file
#   +test=T     for every test: on both RTLs exit 0, no BENCH FAIL, error or
#               failed assertion and the last line BENCH PASS; both traces
#               of each RTL written and equal to the other RTL's
#
# Options that make a bad input, to see the check fail:
#   --reference-defines "N=V ..."   defines added to the reference's build
#   --mutate-edge N   the revision is built with a mutant of
#               rtl/acq_clock_gate.sv, written into the output folder, in
#               which the memory clock gates (the instances named
#               *clock_gate, which the memory wrappers hold with ACQ_LP) pass
#               no pulse at the Nth rising edge of clk_core: one memory
#               access of each gated memory is lost at that one edge
#   --alter-trace EDGE:PORT   after the runs, the lowest bit of PORT at
#               clk_core edge EDGE is inverted in the revision's core trace
#               of every run that reaches that edge
#   --tests "T ..."   only these tests (names without +test=)
#
# Threads: LP_TRACE_THREADS (default 3); the two builds share them, and as
# many runs as threads go side by side. With 3 threads the whole check took
# about 320 s: 65 s of builds, then the 20 runs, which take about 350 s of
# one thread for each RTL (workload, dwell2 and coherent about 50 s each);
# the tracing adds about a tenth to a run.
# Exit status 0 when every item passes, 1 otherwise.

set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

reference=design.json
revision=design_lp.json
out=""
only_tests=""
reference_extra_defines=""
mutate_edge=""
alter_trace=""
while [[ $# -gt 0 ]]; do
    case "$1" in
        --reference)         reference=$2; shift 2 ;;
        --revision)          revision=$2; shift 2 ;;
        --out)               out=$2; shift 2 ;;
        --tests)             only_tests=$2; shift 2 ;;
        --reference-defines) reference_extra_defines=$2; shift 2 ;;
        --mutate-edge)       mutate_edge=$2; shift 2 ;;
        --alter-trace)       alter_trace=$2; shift 2 ;;
        *) echo "lp_port_trace: unknown argument $1"; exit 2 ;;
    esac
done
if [[ -n $mutate_edge && ! $mutate_edge =~ ^[1-9][0-9]*$ ]]; then
    echo "lp_port_trace: --mutate-edge takes an edge number from 1, not '$mutate_edge'"
    exit 2
fi
if [[ -n $alter_trace && ! $alter_trace =~ ^[1-9][0-9]*:[a-z_]+$ ]]; then
    echo "lp_port_trace: --alter-trace takes EDGE:PORT, not '$alter_trace'"
    exit 2
fi

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
threads=${LP_TRACE_THREADS:-3}
build_limit=1200
run_limit=300
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell
monitor=$root/tests/port_trace_monitor.sv
rtls=(reference revision)
start_seconds=$SECONDS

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
    echo "lp_port_trace: $passed passed, $failed failed in $((SECONDS - start_seconds)) s"
    [[ $failed -eq 0 && $passed -gt 0 ]]
    exit $?
}

first_error() {
    grep -m1 -E 'BENCH FAIL|%Error|Error:|ERROR|error:|Assertion failed' "$1" || echo "no error message"
}

if ! [[ $threads =~ ^[1-9][0-9]*$ ]]; then
    report fail "settings" "LP_TRACE_THREADS is '$threads', not a thread count"
    finish
fi

# -----------------------------------------------------------------------------
# Designs
# -----------------------------------------------------------------------------
# Lines: rtl FILE, bench FILE, data FOLDER, define NAME=VALUE, plusarg ARG,
# top NAME, period P (of the first clock, which the runs take as
# +period_ns, as the sign-off does), timescale T, and same (the files,
# clocks and bench of both design files agree) or differs WHAT
read_designs() {
    python3 - "$root" "$reference" "$revision" <<'END'
import json
import sys
from pathlib import Path

root = Path(sys.argv[1])
designs = []
for name in sys.argv[2:]:
    with open(root / name, encoding="utf-8") as handle:
        designs.append(json.load(handle))
for label, design in zip(("reference", "revision"), designs):
    for file in design["files"]:
        print(label, "rtl", root / file)
    for file in design["bench"]["files"]:
        print(label, "bench", root / file)
    for name, value in design.get("defines", {}).items():
        print(label, "define", f"{name}={value}")
reference, revision = designs
bench = reference["bench"]
for folder in bench.get("data", []):
    print("both", "data", folder)
for plusarg in bench["plusargs"]:
    print("both", "plusarg", plusarg)
print("both", "top", bench["top"])
print("both", "period", reference["clocks"][0]["period_ns"])
print("both", "timescale", bench.get("timescale", "1ns/1ps"))
differs = [key for key in ("top", "files", "inc", "clocks", "reset", "bench", "macros", "platform")
           if reference.get(key) != revision.get(key)]
print("both", "differs" if differs else "same", " ".join(differs) or "-")
END
}

declare -A rtl_list bench_list define_list
rtl_list=([reference]="" [revision]="")
bench_list=([reference]="" [revision]="")
define_list=([reference]="" [revision]="")
data_folders=()
plusargs=()
bench_top=""
core_period_ns=""
timescale=""
designs_agree=""
if ! description=$(read_designs 2>&1); then
    report fail "designs" "cannot read $reference and $revision: $(tail -n 1 <<< "$description")"
    finish
fi
while read -r owner kind value; do
    case "$kind" in
        rtl)       rtl_list[$owner]+="$value"$'\n' ;;
        bench)     bench_list[$owner]+="$value"$'\n' ;;
        define)    define_list[$owner]+="-D$value"$'\n' ;;
        data)      data_folders+=("$value") ;;
        plusarg)   plusargs+=("$value") ;;
        top)       bench_top=$value ;;
        period)    core_period_ns=$value ;;
        timescale) timescale=$value ;;
        same)      designs_agree=yes ;;
        differs)   designs_agree="differ in: $value" ;;
    esac
done <<< "$description"
for define in $reference_extra_defines; do
    define_list[reference]+="-D$define"$'\n'
done

if [[ -z $core_period_ns || ${#plusargs[@]} -eq 0 ]]; then
    report fail "designs" "$reference gives no clock period or no bench plusargs"
    finish
fi
if [[ $designs_agree != yes ]]; then
    report fail "designs" "$reference and $revision $designs_agree"
    finish
fi

# The tests: every plusarg +test=T of the bench section, or those of --tests
tests=()
for plusarg in "${plusargs[@]}"; do
    if [[ ! $plusarg =~ ^\+test=([A-Za-z0-9_]+)$ ]]; then
        report fail "designs" "bench plusarg '$plusarg' is not +test=NAME"
        finish
    fi
    tests+=("${BASH_REMATCH[1]}")
done
if [[ -n $only_tests ]]; then
    for test in $only_tests; do
        if [[ " ${tests[*]} " != *" $test "* ]]; then
            report fail "designs" "--tests names $test, which is not a test of the bench"
            finish
        fi
    done
    read -r -a tests <<< "$only_tests"
fi

# The defines of one RTL, on one line
defines_of() {
    local line
    line=$(printf '%s' "${define_list[$1]}" | tr '\n' ' ' | sed 's/ *$//')
    echo "${line:-no defines}"
}
reference_defines=$(defines_of reference)
revision_defines=$(defines_of revision)
report pass "designs" "same RTL files, clocks and bench; reference: $reference_defines; revision: $revision_defines"

out=${out:-$root/build/lp_trace}
mkdir -p "$out" && out=$(cd "$out" && pwd)
echo "lp_port_trace: $reference against $revision, ${#tests[@]} tests, core period $core_period_ns ns, $threads threads, output ${out#$root/}"
[[ -n $mutate_edge ]] && echo "lp_port_trace: bad input: the revision's memory clock gates drop clk_core edge $mutate_edge"
[[ -n $alter_trace ]] && echo "lp_port_trace: bad input: the revision's core traces are altered at $alter_trace"
[[ -n $reference_extra_defines ]] && echo "lp_port_trace: bad input: reference built with $reference_extra_defines"

# -----------------------------------------------------------------------------
# Mutant clock gate (--mutate-edge)
# -----------------------------------------------------------------------------
# Written here, so that rtl/ holds no mutant; it takes the place of
# rtl/acq_clock_gate.sv in the revision's build.
write_mutant_gate() {
    local file=$1 edge=$2
    cat > "$file" <<END
// Generated by tests/lp_port_trace.sh --mutate-edge $edge: a mutant of
// rtl/acq_clock_gate.sv whose memory clock gates (instances named
// *clock_gate) pass no pulse at rising edge $edge of their clock.
module acq_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  localparam longint DROP_EDGE = $edge;

  logic   cell_gclk;
  logic   drop        = 1'b0;
  logic   would_pulse = 1'b0;
  longint edges       = 0;
  bit     memory_gate = 1'b0;
  string  path;

  // No variable is declared in this block, so that %m names the instance
  initial begin
    path = \$sformatf("%m");
    memory_gate = path.len() >= 10 && path.substr(path.len() - 10, path.len() - 1) == "clock_gate";
  end

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (cell_gclk)
  );

  always @(posedge clk)
    edges <= edges + 1;

  // Set while clk is low, before the edge that is dropped
  always @(negedge clk) begin
    drop        <= memory_gate && edges + 1 == DROP_EDGE;
    would_pulse <= enable | test_enable;
  end

  assign gclk = cell_gclk & ~drop;

  always @(posedge clk)
    if (drop && would_pulse)
      \$display("MUTANT: %m passes no pulse at edge %0d", DROP_EDGE);

endmodule
END
}

# -----------------------------------------------------------------------------
# Builds
# -----------------------------------------------------------------------------
# As tests/case_variants.sh builds the bench: the bench's main process
# compiles to one very large C++ function, so it is built unoptimised. The
# two builds go side by side and share the threads.
model_options=()
for model in "$cell_models"/asap7sc7p5t_*.v "$root"/sim/macros/*.v; do
    model_options+=(-v "$model")
done

declare -A build_jobs
build_jobs[reference]=$(( (threads + 1) / 2 ))
build_jobs[revision]=$(( threads / 2 ))
[[ ${build_jobs[revision]} -ge 1 ]] || build_jobs[revision]=1

build() {
    local rtl=$1 dir=$out/$1
    local sources defines
    mapfile -t sources <<< "${rtl_list[$rtl]%$'\n'}"
    mapfile -t defines < <(printf '%s' "${define_list[$rtl]}")
    if [[ $rtl == revision && -n $mutate_edge ]]; then
        write_mutant_gate "$dir/acq_clock_gate_mutant.sv" "$mutate_edge"
        for index in "${!sources[@]}"; do
            if [[ $(basename "${sources[$index]}") == acq_clock_gate.sv ]]; then
                sources[$index]=$dir/acq_clock_gate_mutant.sv
            fi
        done
    fi
    local bench_sources
    mapfile -t bench_sources <<< "${bench_list[$rtl]%$'\n'}"
    timeout "$build_limit" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
        --timescale "$timescale" --top-module "$bench_top" -j "${build_jobs[$rtl]}" --output-split 20000 \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" "${defines[@]}" \
        -I"$root/tb" -I"$root/rtl" \
        -Mdir "$dir/bench" -o bench "${model_options[@]}" "${sources[@]}" "${bench_sources[@]}" "$monitor" \
        > "$dir/build.log" 2>&1 && [[ -x $dir/bench/bench ]]
    echo $? > "$dir/build.status"
}

if [[ ! -f $monitor ]]; then
    report fail "build" "no monitor at ${monitor#$root/}"
    finish
fi
for rtl in "${rtls[@]}"; do
    rm -rf "${out:?}/$rtl"
    mkdir -p "$out/$rtl/traces" "$out/$rtl/logs"
    build "$rtl" &
done
wait
built=yes
for rtl in "${rtls[@]}"; do
    status=$(cat "$out/$rtl/build.status" 2>/dev/null || echo none)
    if [[ $status == 0 ]]; then
        defines=$(defines_of "$rtl")
        if [[ $rtl == revision && -n $mutate_edge ]]; then
            defines+=", the mutant clock gate of --mutate-edge $mutate_edge"
        fi
        report pass "build $rtl" "$defines, $(grep -o -m1 'Walltime [0-9.]* s' "$out/$rtl/build.log" || echo 'no build time in the log')"
    else
        report fail "build $rtl" "status $status: $(first_error "$out/$rtl/build.log")"
        built=no
    fi
done
[[ $built == yes ]] || finish

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
# The bench reads its data (tests/cases/...) from its working folder, where
# each data folder of the design file is linked.
run_dir=$out/run
rm -rf "$run_dir"
for folder in "${data_folders[@]}"; do
    mkdir -p "$run_dir/$(dirname "$folder")"
    ln -s "$root/$folder" "$run_dir/$folder"
done
mkdir -p "$run_dir"

run() {
    local rtl=$1 test=$2
    local log=$out/$rtl/logs/$test.log trace=$out/$rtl/traces/$test
    rm -f "$log" "$log.status" "$trace.core" "$trace.fe"
    (cd "$run_dir" && timeout "$run_limit" "$out/$rtl/bench/bench" +test="$test" \
        +period_ns="$core_period_ns" +port_trace="$trace" > "$log" 2>&1)
    echo $? > "$log.status"
}

# As many runs as threads at one time, each keeping its exit status
for test in "${tests[@]}"; do
    for rtl in "${rtls[@]}"; do
        while [[ $(jobs -r -p | wc -l) -ge $threads ]]; do
            wait -n
        done
        run "$rtl" "$test" &
    done
done
wait

# -----------------------------------------------------------------------------
# Altered trace (--alter-trace)
# -----------------------------------------------------------------------------
# Inverts the lowest bit of one port at one clk_core edge of a trace;
# prints "altered" or "short" (the run ended before that edge)
alter() {
    python3 - "$1" "$2" "$3" <<'END'
import os
import sys

path, edge, port = sys.argv[1], sys.argv[2], sys.argv[3]
with open(path, encoding="ascii") as handle:
    header = handle.readline().split()[1:]
    if port not in header:
        sys.exit(f"no port {port} in {path}")
    column = header.index(port)
    altered = False
    with open(path + ".altered", "w", encoding="ascii") as output:
        output.write("# " + " ".join(header) + "\n")
        for line in handle:
            fields = line.split()
            if fields[0] == edge:
                value = fields[column]
                digit = "0123456789abcdef"[int(value[-1], 16) ^ 1]
                fields[column] = value[:-1] + digit
                line = " ".join(fields) + "\n"
                altered = True
            output.write(line)
os.replace(path + ".altered", path)
print("altered" if altered else "short")
END
}

if [[ -n $alter_trace ]]; then
    for test in "${tests[@]}"; do
        trace=$out/revision/traces/$test.core
        [[ -f $trace ]] || continue
        if ! result=$(alter "$trace" "${alter_trace%%:*}" "${alter_trace#*:}" 2>&1); then
            echo "lp_port_trace: cannot alter ${trace#$root/}: $(tail -n 1 <<< "$result")"
        elif [[ $result == altered ]]; then
            echo "lp_port_trace: altered ${trace#$root/} at clk_core edge ${alter_trace%%:*}, port ${alter_trace#*:}"
        fi
    done
fi

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
# First difference of two traces: the edge, its time and the first port
# that differs, or the trace that ends first
first_difference() {
    python3 - "$1" "$2" <<'END'
import sys

names = ("reference", "revision")
with open(sys.argv[1], encoding="ascii") as first, open(sys.argv[2], encoding="ascii") as second:
    line_number = 0
    header = None
    while True:
        lines = (first.readline(), second.readline())
        line_number += 1
        if lines[0] == lines[1]:
            if not lines[0]:
                print("no difference")
                break
            if line_number == 1:
                header = lines[0].split()[1:]
            continue
        if not lines[0] or not lines[1]:
            ended = names[0] if not lines[0] else names[1]
            other = lines[1] if not lines[0] else lines[0]
            print(f"the {ended} trace ends at line {line_number}, where the other has '{other.strip()}'")
            break
        if line_number == 1 or header is None:
            print(f"the headers differ: '{lines[0].strip()}' and '{lines[1].strip()}'")
            break
        fields = [line.split() for line in lines]
        if len(fields[0]) != len(header) or len(fields[1]) != len(header):
            print(f"line {line_number} has not {len(header)} columns: '{lines[0].strip()}' and '{lines[1].strip()}'")
            break
        for name, one, two in zip(header, fields[0], fields[1]):
            if one != two:
                print(f"first difference at edge {fields[0][0]}, {fields[0][1]} ps: {name} is {one} in the "
                      f"reference and {two} in the revision (the revision's line: edge {fields[1][0]}, {fields[1][1]} ps)")
                break
        break
END
}

# The bench's verdict of one run: empty when it passed, else why not
bench_verdict() {
    local log=$1 status last_line
    status=$(cat "$log.status" 2>/dev/null || echo "none")
    last_line=$(grep -v -e '^[[:space:]]*$' -e '^- ' "$log" 2>/dev/null | tail -n 1)
    if [[ $status != 0 ]]; then
        echo "exit status $status: $(first_error "$log")"
    elif grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
        first_error "$log"
    elif [[ $last_line != "BENCH PASS" ]]; then
        echo "last line is '$last_line'"
    fi
}

# Edge lines of a trace, or why it is no trace
trace_edges() {
    local trace=$1
    if [[ ! -s $trace ]]; then
        echo "missing"
    elif [[ $(head -c 7 "$trace") != "# edge " ]]; then
        echo "no header"
    else
        local edges
        edges=$(( $(wc -l < "$trace") - 1 ))
        if [[ $edges -lt 1 ]]; then
            echo "no edge"
        else
            echo "$edges"
        fi
    fi
}

for test in "${tests[@]}"; do
    item="+test=$test"
    problems=()
    for rtl in "${rtls[@]}"; do
        verdict=$(bench_verdict "$out/$rtl/logs/$test.log")
        [[ -z $verdict ]] || problems+=("$rtl bench: $verdict")
    done
    counts=()
    for kind in core fe; do
        reference_trace=$out/reference/traces/$test.$kind
        revision_trace=$out/revision/traces/$test.$kind
        reference_edges=$(trace_edges "$reference_trace")
        revision_edges=$(trace_edges "$revision_trace")
        if [[ ! $reference_edges =~ ^[0-9]+$ ]]; then
            problems+=("reference $kind trace: $reference_edges")
        elif [[ ! $revision_edges =~ ^[0-9]+$ ]]; then
            problems+=("revision $kind trace: $revision_edges")
        elif cmp -s "$reference_trace" "$revision_trace"; then
            counts+=("$reference_edges $([[ $kind == core ]] && echo clk_core || echo clk_fe) edges")
        else
            problems+=("$kind traces differ, $(first_difference "$reference_trace" "$revision_trace")")
        fi
    done
    # With --mutate-edge, how many memory clock pulses the mutant dropped
    note=""
    if [[ -n $mutate_edge ]]; then
        note=" (the mutant clock gates dropped $(grep -c '^MUTANT: ' "$out/revision/logs/$test.log") pulses)"
    fi
    if [[ ${#problems[@]} -eq 0 ]]; then
        report pass "$item" "BENCH PASS on both RTLs, traces equal: ${counts[0]}, ${counts[1]}$note"
    else
        detail=$(printf '%s; ' "${problems[@]}")
        report fail "$item" "${detail%; }$note"
    fi
done

finish
