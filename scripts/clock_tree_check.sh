#!/usr/bin/env bash
# Clock tree skew and insertion delay of a final database at both corners
# (scripts/clock_tree_report.tcl), each with parasitics extracted at its own
# RC corner as sign-off's timing takes them: ss with the kit's maximum-RC
# OpenRCX rules, ff with its minimum-RC rules (scripts/extract_spef.tcl).
# The flow's 6_final.spef is extracted with the nominal rules, which no
# sign-off corner uses.
#
# Usage: clock_tree_check.sh ODB SRAM_LIB_DIR LOG_DIR
# Writes LOG_DIR/clock_tree_{slow,fast}.log and their parasitics, prints
# each corner's summary and fails if either corner's extraction or report
# fails.
set -uo pipefail
cd "$(dirname "$0")/.."
if [ $# -ne 3 ]; then
  echo "clock_tree_check.sh: usage: clock_tree_check.sh ODB SRAM_LIB_DIR LOG_DIR" >&2
  exit 2
fi
odb=$1
libs=$2
logs=$3
rules=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.tech/openlane/rules.openrcx.sky130A
mkdir -p "$logs"
failed=0
for corner in slow fast; do
  rc=max
  [ $corner = fast ] && rc=min
  spef=$logs/clock_tree_$corner.spef
  rm -f "$spef"
  if ! EXTRACT_ODB=$odb EXTRACT_SPEF=$spef RCX_RULES=$rules.$rc.calibre \
      openroad -no_init -no_splash -exit -threads 4 scripts/extract_spef.tcl \
      > "$logs/clock_tree_${corner}_extract.log" 2>&1 || [ ! -s "$spef" ]; then
    echo "clock_tree_check.sh: $corner: extraction failed (log $logs/clock_tree_${corner}_extract.log)"
    failed=$((failed + 1))
    continue
  fi
  if ! CLOCK_ODB=$odb CLOCK_SPEF=$spef CLOCK_CORNER=$corner CLOCK_LIB_DIR=$libs \
      openroad -no_init -no_splash -exit -threads 4 scripts/clock_tree_report.tcl \
      > "$logs/clock_tree_$corner.log" 2>&1; then
    failed=$((failed + 1))
  fi
  grep -E '^(clock|  sram)' "$logs/clock_tree_$corner.log" | head -n 3
  grep -E 'FAIL' "$logs/clock_tree_$corner.log"
done
rm -f "$logs"/clock_tree_*.spef
echo "clock_tree_check.sh: $failed of 2 corners failed"
[ $failed -eq 0 ]
