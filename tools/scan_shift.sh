#!/usr/bin/env bash
# =============================================================================
# scan_shift.sh - scan shift simulation of the routed netlist with poppy
# =============================================================================
#
# Usage: tools/scan_shift.sh [--netlist FILE] [--report FILE] [--orders DIR]
#                            [--out DIR] [--seed N]
# Exit status 0 when every chain passes, 1 otherwise.

set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

# -----------------------------------------------------------------------------
# Options
# -----------------------------------------------------------------------------
netlist=$root/build/dawson_acq/finish/finish.v
report=$root/build/dawson_acq/finish/finish.chains.rpt
orders=$root/build/dawson_acq/cts/chains
out_folder=$root/build/scan_shift/routed
seed=1
while [[ $# -gt 0 ]]; do
    case "$1" in
        --netlist) netlist=$2; shift 2 ;;
        --report)  report=$2; shift 2 ;;
        --orders)  orders=$2; shift 2 ;;
        --out)     out_folder=$2; shift 2 ;;
        --seed)    seed=$2; shift 2 ;;
        *)         echo "scan_shift: unknown option $1"; exit 1 ;;
    esac
done
netlist=$(realpath -ms "$netlist")
report=$(realpath -ms "$report")
orders=$(realpath -ms "$orders")
out_folder=$(realpath -ms "$out_folder")
cd "$root"

# The make default; make exports its own value
chains=${SCAN_CHAINS:-39}
threads=4
time_limit=600
bench=tests/scan_shift_tb.sv

fail_setup() {
    echo "scan_shift: $1"
    echo "scan_shift: 0 passed, $chains failed"
    exit 1
}

[[ -n "${FLOW_HOME:-}" ]] || fail_setup "FLOW_HOME is not set"
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell

# -----------------------------------------------------------------------------
# Chain table
# -----------------------------------------------------------------------------
rm -rf "$out_folder"
mkdir -p "$out_folder/models"
table=$out_folder/chains.txt

[[ -f "$netlist" ]] || fail_setup "no netlist $netlist"
[[ -f "$report" ]]  || fail_setup "no chain report $report"
[[ -d "$orders" ]]  || fail_setup "no order folder $orders"
[[ -f "$bench" ]]   || fail_setup "no testbench $bench"

# Each row of the chain report must agree with the header and flop count of
# its order file, and name scan_in[N] and scan_out[N] of its own index.
python3 - "$report" "$orders" "$chains" "$table" 2>&1 <<'EOF' || fail_setup "chain table not made from $report and $orders"
import os
import re
import sys

report, orders, count, table = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
rows = {}
with open(report, encoding="utf-8") as handle:
    for line in handle:
        text = line.strip()
        if text.startswith("chain ") and "domain" in text:
            continue
        if re.fullmatch(r"chains \d+, flops \d+ of \d+, longest \d+, shortest \d+", text):
            continue
        if text == "scan chains: pass":
            continue
        if text.startswith(("FAIL ", "scan chains:")):
            sys.exit(f"{report} lists a failure: {text}")
        match = re.fullmatch(r"(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s+([01])", text)
        if not match:
            sys.exit(f"{report}: unreadable line {text!r}")
        index = int(match.group(1))
        if index in rows:
            sys.exit(f"{report}: chain {index} listed twice")
        rows[index] = (match.group(2), int(match.group(3)), match.group(4), match.group(5),
                       int(match.group(6)))
if sorted(rows) != list(range(count)):
    sys.exit(f"{report}: chains {sorted(rows)}, expected 0 to {count - 1}")

with open(table, "w", encoding="utf-8") as output:
    for index in range(count):
        domain, length, scan_in, scan_out, parity = rows[index]
        if (scan_in, scan_out) != (f"scan_in[{index}]", f"scan_out[{index}]"):
            sys.exit(f"{report}: chain {index} runs from {scan_in} to {scan_out}")
        path = os.path.join(orders, f"chain_{index:02d}.order")
        header = {}
        flops = 0
        with open(path, encoding="utf-8") as handle:
            for line in handle:
                text = line.strip()
                match = re.fullmatch(r"# chain (\d+), (\S+), (\d+) flops, (\S+) to (\S+)", text)
                if match:
                    header.update(index=int(match.group(1)), domain=match.group(2),
                                  length=int(match.group(3)), scan_in=match.group(4),
                                  scan_out=match.group(5))
                    continue
                match = re.fullmatch(r"# scan output parity ([01])", text)
                if match:
                    header["parity"] = int(match.group(1))
                    continue
                if not re.fullmatch(r"\d+ [01] \S+", text):
                    sys.exit(f"{path}: unreadable line {text!r}")
                flops += 1
        expected = dict(index=index, domain=domain, length=length, scan_in=scan_in,
                        scan_out=scan_out, parity=parity)
        if header != expected or flops != length:
            sys.exit(f"{path}: header {header} and {flops} flops, the report has {expected}")
        output.write(f"{index} {length} {parity} {domain}\n")
EOF

width=$(grep -m1 -E '^\s*input \[[0-9]+:0\] scan_in;' "$netlist" | sed -E 's/.*\[([0-9]+):0\].*/\1/')
[[ "$width" == "$((chains - 1))" ]] || fail_setup "$netlist has scan_in[${width:-?}:0], expected $chains chains"

# -----------------------------------------------------------------------------
# File list
# -----------------------------------------------------------------------------
# Cell models: the kit's R flavour, renamed copies for L and SL
[[ -d "$cell_models" ]] || fail_setup "no cell models in $cell_models"
kit_models=("$cell_models"/asap7sc7p5t_*.v "$cell_models"/empty.v)
for model in "${kit_models[@]}"; do
    [[ -f "$model" ]] || fail_setup "missing cell model $model"
    name=$(basename "$model" .v)
    cp "$model" "$out_folder/models/${name}_R.v"
    for flavour in L SL; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$model" > "$out_folder/models/${name}_${flavour}.v"
    done
done

file_list=$out_folder/files.f
{
    echo "-nospecify"
    echo "--timescale 1ns/1ps"
    echo "$netlist"
    for model in "$out_folder"/models/*.v "$root"/sim/macros/*.v; do
        echo "-v $model"
    done
    echo "$bench"
} > "$file_list"

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
log=$out_folder/scan_shift.log
started=$SECONDS
timeout "$time_limit" poppy sim -f "$file_list" --top scan_shift_tb --seed "$seed" \
    -G CHAINS="$chains" +chains="$table" \
    --threads "$threads" --build-threads "$threads" > "$log" 2>&1
status=$?
elapsed=$((SECONDS - started))

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
# A chain passes only on its PASS line in a run that ended cleanly: every
# chain reported once, and one error with exit 1 only when a chain failed.
passed=0
failed=0
results=$(grep -E '^SCAN-SHIFT (PASS|FAIL) ' "$log" | sed 's/^SCAN-SHIFT //')
ending=$(grep -m1 -E '^SCAN-SHIFT END ' "$log")
lines=$(grep -c . <<< "$results")
indices=$(awk '{print $3}' <<< "$results" | sort -un | wc -l)
errors=$(grep -c -E '^(ERROR|FATAL)' "$log")
expected_status=0
if grep -q '^FAIL' <<< "$results"; then
    expected_status=1
fi
clean=1
if [[ $status -ne $expected_status || $errors -ne $expected_status || -z "$ending" ||
      $lines -ne $chains || $indices -ne $chains ]]; then
    clean=0
fi
while read -r verdict rest; do
    [[ -z "$verdict" ]] && continue
    echo "$verdict  $rest"
    if [[ $verdict == PASS && $clean -eq 1 ]]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done <<< "$results"
if [[ $clean -eq 0 ]]; then
    first_error=$(grep -m1 -E 'ERROR|FATAL|[Ee]rror' "$log")
    echo "scan_shift: run not clean, exit $status after $elapsed s, $lines chain lines;" \
         "${first_error:-no error line} (${log#$root/})"
    failed=$((chains - passed))
else
    echo "scan_shift: ${ending#SCAN-SHIFT END  } in $elapsed s, exit $status (${log#$root/})"
fi

echo "scan_shift: $passed passed, $failed failed"
[[ $failed -eq 0 && $clean -eq 1 ]]
