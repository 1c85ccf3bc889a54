#!/usr/bin/env bash
# usage: VIEWS_DIR=DIR REPORTS=DIR [VIEW_CORNERS="slow typical fast"] scripts/check_views.sh
# every check runs to the end, so that one miss hides no other
set -u
: "${VIEWS_DIR:?names the hand-off views}" "${REPORTS:?names the report folder}"
corners=${VIEW_CORNERS:-slow typical fast}
here=$(dirname "$0")
mkdir -p "$REPORTS"
summary=$REPORTS/views_check.txt
: > "$summary"
status=0

# check NAME VERDICT_PATTERN COMMAND...
check() {
  local name=$1 pattern=$2
  shift 2
  local log=$REPORTS/$name.log
  "$@" > "$log" 2>&1
  local code=$?
  local verdict
  verdict=$(grep -E "$pattern" "$log")
  if [ $code -ne 0 ] || ! grep -q PASS <<< "$verdict"; then
    status=1
    [ -n "$verdict" ] || verdict="$name: FAIL, exit $code without a verdict (see $log)"
  fi
  echo "$verdict" | tee -a "$summary"
}

export VIEWS_DIR
check abstract '^views:' env REPORT_DIR="$REPORTS" openroad -no_init -exit "$here/check_abstract.tcl"
check gds '^gds:' klayout -b -r "$here/check_gds.py" -rd views="$VIEWS_DIR"
check netlist_func '^netlist, func:' env VIEW_MODE=func sta -no_init -exit "$here/check_netlist.tcl"
check netlist_shift '^netlist, shift:' env VIEW_MODE=shift sta -no_init -exit "$here/check_netlist.tcl"

table=$REPORTS/model_comparison.txt
{
  echo "Timing model against flat timing of the final netlist with its SPEF, in ps."
  echo "model: the Liberty view in a top of its own; flat: the same arc from the final netlist"
  echo "with the functional SDC; no OCV: flat with the derates left out, as the model is written."
  echo "setup and hold: data arrival less capture clock latency plus the check, worst over"
  echo "the port's registers; c-to-q: arrival at the port from the clock edge, at the SDC's load."
  echo "diff: model less flat. An arc that starts or ends at an SRAM macro rests on its"
  echo "typical-only view and is marked an estimate at slow and fast."
  echo
} > "$table"
for corner in $corners; do
  rm -f "$REPORTS/model_$corner.txt"
  check "model_$corner" '^model comparison' env VIEW_CORNER="$corner" REPORT="$REPORTS/model_$corner.txt" \
    sta -no_init -exit "$here/compare_model.tcl"
  if [ -f "$REPORTS/model_$corner.txt" ]; then
    cat "$REPORTS/model_$corner.txt" >> "$table"
    echo >> "$table"
  fi
done

if [ $status -ne 0 ]; then
  echo "views: FAIL, see $summary" | tee -a "$summary"
  exit 1
fi
echo "views: every view read back; model comparison in $table" | tee -a "$summary"
