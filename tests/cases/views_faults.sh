#!/usr/bin/env bash
# usage: VIEWS_DIR=DIR REPORTS=DIR tests/cases/views_faults.sh
# deliberate faults in a copy of the hand-off views; scripts/check_views.sh must report every one
set -u
: "${VIEWS_DIR:?names the hand-off views}" "${REPORTS:?names the report folder}"
design=samarkand_dsm
faults=$REPORTS/views
rm -rf "$faults"
mkdir -p "$faults"
for file in "$VIEWS_DIR"/*; do
  ln -s "$(realpath "$file")" "$faults/$(basename "$file")"
done

# supply pins without their M8 straps
rm "$faults/$design.lef"
awk '/^      LAYER M8 ;/ { skip = 1; next } skip && /^        RECT/ { next } { skip = 0; print }' \
  "$VIEWS_DIR/$design.lef" > "$faults/$design.lef"

# a GDS cut short
rm "$faults/$design.gds"
head -c 1000000 "$VIEWS_DIR/$design.gds" > "$faults/$design.gds"

# a slow model whose rx0_data[0] needs 20 ps more setup than the layout, and whose
# hresp arrives 8 ps before it, as an output wire left out of the tables would
rm "$faults/${design}_slow.lib"
awk '/pin\("rx0_data\[0\]"\)/ { port = 1 } /^    pin\(/ && !/rx0_data\[0\]/ { port = 0 }
     port && /timing_type : setup_rising/ { setup = 1 } port && /timing_type : hold_rising/ { setup = 0 }
     port && setup && /values\("/ { match($0, /"[-0-9.]+"/); value = substr($0, RSTART + 1, RLENGTH - 2)
       sub(/"[-0-9.]+"/, "\"" sprintf("%.5f", value + 20) "\"") }
     { print }' "$VIEWS_DIR/${design}_slow.lib" |
  awk '/pin\("hresp"\)/ { port = 1 } /^    pin\(/ && !/"hresp"/ { port = 0 }
     port && /cell_(rise|fall)\(/ { delay = 1 } port && /_transition\(/ { delay = 0 }
     port && delay && /values\("/ { match($0, /"[-0-9.,]+"/); count = split(substr($0, RSTART + 1, RLENGTH - 2), values, ",")
       text = sprintf("%.5f", values[1] - 8); for (i = 2; i <= count; i++) text = text "," sprintf("%.5f", values[i] - 8)
       sub(/"[-0-9.,]+"/, "\"" text "\"") }
     { print }' > "$faults/${design}_slow.lib"

# no typical parasitics
rm "$faults/${design}_typical.spef"

# a shift-mode budget counted from a pin that is not in the netlist
rm "$faults/${design}_shift.sdc"
sed '0,/-reference_pin \[get_pins {[^}]*}\]/s//-reference_pin [get_pins {u_missing\/CLK}]/' \
  "$VIEWS_DIR/${design}_shift.sdc" > "$faults/${design}_shift.sdc"

VIEWS_DIR=$faults REPORTS=$REPORTS VIEW_CORNERS=slow "$(dirname "$0")/../../scripts/check_views.sh" > "$REPORTS/faults.log" 2>&1
code=$?
misses=0
for expected in \
  'views: FAIL, supply pin VDD has no M8 straps' \
  "gds: FAIL, .*$design.gds cannot be read" \
  "netlist, func: FAIL, .*${design}_typical.spef cannot be read" \
  'netlist, shift: FAIL, .*u_missing' \
  'model comparison at slow: FAIL'; do
  if ! grep -q -E "$expected" "$REPORTS/views_check.txt"; then
    echo "views faults: the checks missed '$expected'"
    misses=$((misses + 1))
  fi
done
if ! grep -q -E '^slow +lane +rx0_data\[0\] .* setup .*FAIL' "$REPORTS/model_slow.txt"; then
  echo "views faults: the model comparison did not flag the setup of rx0_data[0]"
  misses=$((misses + 1))
fi
if ! grep -q -E '^slow +ahb +hresp .* c-to-q max .*FAIL' "$REPORTS/model_slow.txt"; then
  echo "views faults: the model comparison did not flag the clock-to-output of hresp"
  misses=$((misses + 1))
fi
if [ $code -eq 0 ]; then
  echo "views faults: scripts/check_views.sh passed the faulty views"
  misses=$((misses + 1))
fi
if [ $misses -ne 0 ]; then
  exit 1
fi
echo "views faults: every planted fault was reported"
