#!/usr/bin/env bash
# =============================================================================
# memory_access.sh - per-port memory accesses on the bench's workload run, and
#                    the memory clock-pin power that gating them would leave
# =============================================================================
#
# Usage: tools/memory_access.sh [--design FILE] [--out DIR] [--bench BINARY]
#                               [--monitor FILE] [--liberty-dir DIR]
#                               [--report REPORT_JSON | --window-ns NS]
#
# Builds the locked bench (design file's "bench": top dawson_acq_tb, bench
# files, data folder tests/cases) with Verilator on the design file's RTL and
# defines, as tests/case_variants.sh does, adding tests/memory_access_monitor.sv
# (with its counters, tests/memory_access_port_counter.sv), which binds a monitor
# into dawson_acq_tb and reaches the ten memories by
# hierarchical reference (nothing under tb/ or rtl/ is edited). It runs
# +test=workload, the run whose whole length is the sign-off power check's
# window, at +period_ns of the design's first clock (clk_core), and counts per
# memory clock pin: the clk_core cycles, the cycles in which the port is
# accessed (ce for the SRAMs; ren for rclk and wen for wclk of the register
# files) and the rising edges that reach the macro's pin.
#
# From the counts and each clock pin's internal energy in the macro's Liberty
# (rise_power and fall_power of the clock pin, pJ an edge; default
# $FLOW_HOME/platforms/asap7/lib/NLDM/CELL.lib) it prints, per pin:
#   ungated   every clk_core cycle: cycles x (E_rise + E_fall) / run time
#   gated     accessed cycles only: accessed x (E_rise + E_fall) / run time,
#             what a gate enabled exactly on access would leave
#   at pin    the edges that the pin did get in this run (equal to ungated in
#             release 1.0; in the low-power revision, what its gates let by)
# and the sums over the pins.
#
# --report takes a sign-off report.json and checks that the run's length
# equals its workload_ns (the power check's window: the whole run, from 0 to
# $finish); --window-ns gives that figure directly.
#
# Exit status 1 when the bench does not build, the run fails (non-zero exit,
# BENCH FAIL, an error or failed assertion, or no BENCH PASS as its last
# line), the monitor reports no pin or no access at all, an access sees no
# edge at its pin in the same step as clk_core's (a monitor on the wrong
# signal, or a gate that drops an access), the Liberty gives no
# clock-pin energy, or the run's length differs from the window; 0 otherwise.

set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

design=design.json
out=""
bench_binary=""
monitor=$root/tests/memory_access_monitor.sv
counter=$root/tests/memory_access_port_counter.sv
liberty_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
report=""
window_ns=""
while [[ $# -gt 0 ]]; do
    case "$1" in
        --design)      design=$2; shift 2 ;;
        --out)         out=$2; shift 2 ;;
        --bench)       bench_binary=$2; shift 2 ;;
        --monitor)     monitor=$2; shift 2 ;;
        --liberty-dir) liberty_dir=$2; shift 2 ;;
        --report)      report=$2; shift 2 ;;
        --window-ns)   window_ns=$2; shift 2 ;;
        *) echo "memory_access: unknown argument $1"; exit 2 ;;
    esac
done

fail() {
    echo "memory_access: FAIL: $*"
    exit 1
}

threads=${MEMORY_ACCESS_THREADS:-3}
build_limit=1800
run_limit=1800
cell_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

[[ -f $monitor ]] || fail "no monitor $monitor"
[[ -f $counter ]] || fail "no counter $counter"
monitor=$(cd "$(dirname "$monitor")" && pwd)/$(basename "$monitor")

# -----------------------------------------------------------------------------
# Design: sources, defines, bench top and clk_core's period (as case_variants)
# -----------------------------------------------------------------------------
if ! description=$(python3 - "$root" "$design" <<'END'
import json
import sys
from pathlib import Path

root = Path(sys.argv[1])
path = Path(sys.argv[2]) if Path(sys.argv[2]).is_absolute() else root / sys.argv[2]
with open(path, encoding="utf-8") as handle:
    design = json.load(handle)
for file in design["files"]:
    print("rtl", root / file)
for file in design["bench"]["files"]:
    print("bench", root / file)
for name, value in design.get("defines", {}).items():
    print("define", f"{name}={value}")
print("top", design["bench"]["top"])
clock = design["clocks"][0]
if clock["port"] != "clk_core":
    sys.exit(f"the first clock is {clock['port']}, not clk_core")
print("period", clock["period_ns"])
print("timescale", design["bench"].get("timescale", "1ns/1ps"))
if "+test=workload" not in design["bench"].get("plusargs", []):
    sys.exit("the bench has no run +test=workload")
END
); then
    fail "cannot read $design: $(tail -n 1 <<< "$description")"
fi
rtl_files=()
bench_files=()
define_options=()
bench_top=""
period_ns=""
timescale=""
while read -r kind value; do
    case "$kind" in
        rtl)       rtl_files+=("$value") ;;
        bench)     bench_files+=("$value") ;;
        define)    define_options+=("-D$value") ;;
        top)       bench_top=$value ;;
        period)    period_ns=$value ;;
        timescale) timescale=$value ;;
    esac
done <<< "$description"

out=${out:-$root/build/power_analysis/memory_access/$(basename "$design" .json)}
mkdir -p "$out" && out=$(cd "$out" && pwd)
echo "memory_access: $design, defines: ${define_options[*]:-none}, clk_core $period_ns ns, monitor ${monitor#$root/}, output ${out#$root/}"

# -----------------------------------------------------------------------------
# Bench with the monitor
# -----------------------------------------------------------------------------
if [[ -n $bench_binary ]]; then
    [[ -x $bench_binary && ! -d $bench_binary ]] || fail "no bench binary at $bench_binary"
    binary=$(cd "$(dirname "$bench_binary")" && pwd)/$(basename "$bench_binary")
    echo "bench: $binary (built elsewhere)"
else
    model_options=()
    for model in "$cell_models"/asap7sc7p5t_*.v "$root"/sim/macros/*.v; do
        model_options+=(-v "$model")
    done
    binary=$out/bench/bench
    rm -rf "$out/bench"
    started=$SECONDS
    # As tests/case_variants.sh: unoptimised C++ builds in minutes, not tens of them
    if timeout "$build_limit" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
            --timescale "$timescale" --top-module "$bench_top" -j "$threads" --output-split 20000 \
            -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" "${define_options[@]}" \
            -I"$root/tb" -I"$root/rtl" \
            -Mdir "$out/bench" -o bench "${model_options[@]}" "${rtl_files[@]}" "${bench_files[@]}" "$counter" "$monitor" \
            > "$out/bench_build.log" 2>&1 && [[ -x $binary ]]; then
        echo "bench: built in $((SECONDS - started)) s (${out#$root/}/bench_build.log)"
    else
        fail "the bench did not build: $(grep -m1 -E '%Error|Error:|error:' "$out/bench_build.log" || tail -n 1 "$out/bench_build.log")"
    fi
fi

# -----------------------------------------------------------------------------
# The workload run, from the project root (the bench reads tests/cases there)
# -----------------------------------------------------------------------------
log=$out/workload.log
started=$SECONDS
(cd "$root" && timeout "$run_limit" "$binary" +test=workload +period_ns="$period_ns" > "$log" 2>&1)
status=$?
echo "run: +test=workload +period_ns=$period_ns, exit status $status after $((SECONDS - started)) s (${out#$root/}/workload.log)"
last_line=$(grep -v -e '^[[:space:]]*$' -e '^- ' -e '^MEMORY_ACCESS ' "$log" | tail -n 1)
if [[ $status != 0 ]]; then
    fail "the bench exited with status $status: $(grep -m1 -E 'BENCH FAIL|%Error|Error|Assertion failed' "$log" || tail -n 1 "$log")"
elif grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    fail "the bench failed: $(grep -m1 -E 'BENCH FAIL|%Error|Assertion failed' "$log")"
elif [[ $last_line != "BENCH PASS" ]]; then
    fail "the bench printed no BENCH PASS as its last line (last line: '$last_line')"
fi
grep -E '^\[.*\] (run|case) |^FIGURE |checks passed|^BENCH PASS' "$log" | sed 's/^/bench| /'

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
python3 - "$root" "$log" "$liberty_dir" "$period_ns" "$report" "$window_ns" <<'END'
import json
import os
import sys
from pathlib import Path

root, log, liberty_dir, period_ns, report, window_ns = sys.argv[1:]
sys.path.insert(0, str(Path(root) / "flow" / "scripts"))
from power_split import clock_pins  # noqa: E402  (the Liberty reader of power_split.py)

period_ns = float(period_ns)
rows = []
for line in Path(log).read_text(errors="replace").splitlines():
    if line.startswith("MEMORY_ACCESS "):
        fields = line.split()
        if len(fields) != 10:
            sys.exit(f"memory_access: FAIL: cannot read the monitor's line '{line}'")
        label, cell, instance, pin = fields[1:5]
        cycles, accessed, edges, missed, end_ps = map(int, fields[5:10])
        rows.append(dict(label=label, cell=cell, instance=instance, pin=pin, cycles=cycles, accessed=accessed,
                         edges=edges, missed=missed, end_ns=end_ps / 1000))
if not rows:
    sys.exit("memory_access: FAIL: the monitor printed nothing (not bound, or the run did not end with $finish)")
if len({(row["instance"], row["pin"]) for row in rows}) != len(rows):
    sys.exit("memory_access: FAIL: the monitor names a pin twice")
if sum(row["accessed"] for row in rows) == 0:
    sys.exit("memory_access: FAIL: the monitor found no access at all")

problems = []
length_ns = rows[0]["end_ns"]
cycles = rows[0]["cycles"]
for row in rows:
    if row["cycles"] != cycles or row["end_ns"] != length_ns:
        problems.append(f"{row['label']} {row['pin']} counts {row['cycles']} clk_core cycles, {rows[0]['label']} {cycles}")
    if row["edges"] < row["accessed"] or row["missed"]:
        problems.append(f"{row['label']} {row['pin']}: {row['missed']} of {row['accessed']} accesses without an edge at the "
                        f"pin in the same step ({row['edges']} edges in all)")
    if row["accessed"] == 0:
        print(f"note: {row['label']} {row['pin']} is never accessed in the run")

energies = {}
for cell in sorted({row["cell"] for row in rows}):
    path = Path(liberty_dir) / f"{cell}.lib"
    try:
        energies[cell] = clock_pins(path.read_text(), cell)
    except (OSError, ValueError) as error:
        sys.exit(f"memory_access: FAIL: no clock-pin energy for {cell} in {path}: {error}")
for row in rows:
    if row["pin"] not in energies[row["cell"]]:
        sys.exit(f"memory_access: FAIL: {row['cell']} has no clock pin {row['pin']} with internal power in its Liberty")
    row["rise"], row["fall"] = energies[row["cell"]][row["pin"]]

def mw(count, row):
    return count * (row["rise"] + row["fall"]) * 1e-12 / (length_ns * 1e-9) * 1e3

print()
print(f"run: +test=workload, {length_ns:.1f} ns, {cycles} clk_core cycles at {period_ns:g} ns")
shown_dir = liberty_dir.replace(os.environ.get("FLOW_HOME", "\0"), "$FLOW_HOME", 1)
print(f"energy a clock-pin edge from {shown_dir}/CELL.lib: "
      + ", ".join(f"{cell} {pin} {r:g}+{f:g} pJ" for cell, pins in energies.items() for pin, (r, f) in pins.items()))
print()
head = (f"{'memory':6} {'cell':17} {'pin':4} {'cycles':>7} {'accessed':>8} {'share':>6} {'edges@pin':>9} "
        f"{'ungated mW':>10} {'gated mW':>9} {'at pin mW':>9}  instance")
print(head)
print("-" * len(head))
total = dict(accessed=0, edges=0, ungated=0.0, gated=0.0, pin=0.0)
for row in rows:
    ungated, gated, at_pin = mw(row["cycles"], row), mw(row["accessed"], row), mw(row["edges"], row)
    total["accessed"] += row["accessed"]
    total["edges"] += row["edges"]
    total["ungated"] += ungated
    total["gated"] += gated
    total["pin"] += at_pin
    print(f"{row['label']:6} {row['cell']:17} {row['pin']:4} {row['cycles']:7d} {row['accessed']:8d} "
          f"{100 * row['accessed'] / row['cycles']:5.1f}% {row['edges']:9d} {ungated:10.4f} {gated:9.4f} {at_pin:9.4f}  {row['instance']}")
print("-" * len(head))
pins = len(rows)
print(f"{'sum':6} {str(pins) + ' pins':17} {'':4} {cycles * pins:7d} {total['accessed']:8d} "
      f"{100 * total['accessed'] / (cycles * pins):5.1f}% {total['edges']:9d} {total['ungated']:10.4f} {total['gated']:9.4f} {total['pin']:9.4f}")
print()
print(f"accessed cycles: {total['accessed']} of {cycles * pins} pin-cycles ({2 * total['accessed']} clock-pin edges)")
print(f"memory clock pins ungated: {total['ungated']:.3f} mW; gated on access: {total['gated']:.3f} mW; "
      f"saving {total['ungated'] - total['gated']:.3f} mW")
print(f"edges at the pins in this run: {total['edges']} rising, {total['pin']:.3f} mW")

window = float(window_ns) if window_ns else None
if report:
    try:
        window = float(json.loads(Path(report).read_text())["figures"]["workload_ns"])
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"memory_access: FAIL: no figures.workload_ns in {report}: {error}")
if window is not None:
    same = abs(window - length_ns) < 1e-3
    print(f"window: the sign-off's workload_ns {window:.1f} ns, this run {length_ns:.1f} ns: {'equal' if same else 'DIFFERENT'}")
    if not same:
        problems.append(f"the run lasts {length_ns:.1f} ns, the sign-off's window {window:.1f} ns")
for problem in problems:
    print(f"memory_access: FAIL: {problem}")
if problems:
    sys.exit(1)
print("memory_access: PASS")
END
