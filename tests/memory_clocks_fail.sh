#!/usr/bin/env bash
# =============================================================================
# memory_clocks_fail.sh - the memory clock pin report fails on a bad database
# =============================================================================
#
# flow/scripts/memory_clocks.tcl stands in for sign-off on the slew at the
# memories' clock pins. This test gives it a bad input: a copy of a
# configuration's final database in which one memory clock pin (the first
# clock pin of the first memory by name) is taken off its net, so that the
# pin has no clock. The report must then end with an error and name that pin
# on a FAIL line. Run it through make, which sets the configuration's
# settings: make memory-clocks-fail (or lp-memory-clocks-fail).
#
# Exit status 0 when the report failed as it should; 1 otherwise.

set -uo pipefail
cd "$(dirname "$0")/.."

: "${BUILD_DIR:?run through make: BUILD_DIR is not set}"
: "${LAYOUT_RUN:?run through make: LAYOUT_RUN is not set}"
source_db=$BUILD_DIR/finish/finish.odb
out=$BUILD_DIR/memory_clocks_fail
if [[ ! -f $source_db ]]; then
    echo "memory_clocks_fail: no database $source_db"
    exit 1
fi
rm -rf "$out"
mkdir -p "$out/finish"

# The bad database: one memory clock pin without its net
cat > "$out/unclock.tcl" <<'EOF'
source flow/lib/stage.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/dawson_acq/setup.tcl
foreach file [kit::lef_files $flavours $memory_masters] {
  read_lef $file
}
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set memories {}
foreach inst [$block getInsts] {
  if {[report::is_macro $inst]} {
    lappend memories [$inst getName]
  }
}
set memory [$block findInst [lindex [lsort -dictionary $memories] 0]]
foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} \
    [$memory getITerms]] {
  if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [regexp {clk$} [[$iterm getMTerm] getName]]} {
    puts "unclocked [string map {\\ ""} [$memory getName]]/[[$iterm getMTerm] getName] (was on [[$iterm getNet] getName])"
    $iterm disconnect
    break
  }
}
write_db $::env(TARGET_DB)
EOF
if ! SOURCE_DB=$source_db TARGET_DB=$out/finish/finish.odb $LAYOUT_RUN "$out/unclock.tcl" > "$out/unclock.log" 2>&1; then
    tail -20 "$out/unclock.log"
    echo "memory_clocks_fail: the bad database could not be written"
    exit 1
fi
pin=$(sed -n 's/^unclocked \([^ ]*\) .*/\1/p' "$out/unclock.log")
if [[ -z $pin ]]; then
    echo "memory_clocks_fail: no memory clock pin was taken off its net"
    exit 1
fi
echo "bad input: $(grep '^unclocked' "$out/unclock.log")"

# The report on the bad database
BUILD_DIR=$out STAGE=finish CORNER=SS $LAYOUT_RUN flow/scripts/memory_clocks.tcl > "$out/report.log" 2>&1
status=$?
sed -n '/^memory clocks /,$p' "$out/report.log"
grep -E '^(Error|\[ERROR)' "$out/report.log"
if [[ $status -eq 0 ]]; then
    echo "memory_clocks_fail: FAIL, the report passed a database whose pin $pin has no clock"
    exit 1
fi
if ! grep -qF "FAIL $pin " "$out/report.log"; then
    echo "memory_clocks_fail: FAIL, the report ended with status $status but named no FAIL on $pin"
    exit 1
fi
echo "memory_clocks_fail: PASS, the report failed (status $status) and named $pin"
