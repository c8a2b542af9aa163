# =============================================================================
# eqcheck_common.sh - settings and steps shared by the equivalence checks
# =============================================================================
#
# Sourced by tools/eqcheck_rtl.sh and tools/eqcheck_layout.sh.
# Settings from the environment: DESIGN, LANES, SCAN_CHAINS, BUILD_DIR as in
# the Makefile, EQCHECK_THREADS (6) and EQCHECK_BUDGET (seconds, 1800).

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"

design=${DESIGN:-dawson_acq}
lanes=${LANES:-20}
scan_chains=${SCAN_CHAINS:-39}
build_dir=${BUILD_DIR:-build/$design}
threads=${EQCHECK_THREADS:-6}
budget=${EQCHECK_BUDGET:-1800}

# Ports and clocks
clocks=(clk_core clk_cfg clk_fe)
scan_enable=scan_en
scan_out=scan_out

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# Cells of every flavour at the synthesis corner, then the memories
libraries=$(tclsh <<'EOF'
source flow/lib/kit.tcl
source flow/dawson_acq/setup.tcl
puts [join [concat [kit::liberty_files $setup_corner $flavours] [kit::macro_liberty_files $memory_masters]] "\n"]
EOF
) || { echo "eqcheck: the library list could not be read"; exit 5; }
mapfile -t libraries <<< "$libraries"
for library in "${libraries[@]}"; do
    [[ -f "$library" ]] || { echo "eqcheck: missing library $library"; exit 5; }
done

# -----------------------------------------------------------------------------
# Steps
# -----------------------------------------------------------------------------

# Work folder under the real build path, inputs one folder below
work_folder() {
    local name=$1
    mkdir -p build
    work=$(cd build && pwd -P)/eq/$name
    work_shown=build/eq/$name
    rm -rf "$work"
    mkdir -p "$work/in"
}

require() {
    local file
    for file in "$@"; do
        [[ -e "$file" ]] || { echo "eqcheck: missing input $file"; exit 5; }
    done
}

# Job keys of both checks
common_keys() {
    local list
    list=$(printf "'%s', " "${libraries[@]}")
    echo "verilog_design1_top: '$design'"
    echo "verilog_design2_top: '$design'"
    echo "liberty_files: [${list%, }]"
    list=$(printf "'%s', " "${clocks[@]}")
    echo "clock: [${list%, }]"
    echo "control_rule: off"
    echo "constants: {$scan_enable: 0}"
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
}

# Job run, exit 0 only for a proof
run_job() {
    local name=$1 status start
    start=$SECONDS
    ( cd "$work" && timeout --kill-after=60 $((budget + 300)) eqcheck --config job.yaml ) \
        > "$work/run.log" 2>&1
    status=$?
    grep -h 'Verdict:' "$work/run.log" | sed 's/^.*\] //'
    if [[ $status -eq 0 ]] && ! grep -q 'Verdict: EQUIVALENT (exit 0)' "$work/run.log"; then
        status=5
    fi
    if [[ $status -eq 0 ]]; then
        echo "$name: PASS, proved in $((SECONDS - start)) s; report $work_shown/report.json"
    else
        echo "$name: FAIL, exit $status after $((SECONDS - start)) s; log $work_shown/run.log"
    fi
    return $status
}
