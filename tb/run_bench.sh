#!/usr/bin/env bash
# Runs the bench as sign-off does: each run from the project's root with +period_ns last, and
# a pass only for a last line of BENCH PASS with no BENCH FAIL, error or crash.
#   tb/run_bench.sh                 every run
#   tb/run_bench.sh config window   the runs whose names start with these words
#   BENCH_RTL=dir BENCH_OUT=dir     design files from dir instead of rtl/, build in another folder
#   BENCH_PLUSARGS=...              more plusargs for every run, ahead of +period_ns

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rtl_dir=${BENCH_RTL:-rtl}
out=${BENCH_OUT:-build/testbench/bench}
mkdir -p "$out"

# design files, bench files and runs as design.json lists them
mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' | sed "s#^rtl/#$rtl_dir/#")
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
if [ ${#design[@]} -eq 0 ] || [ ${#bench[@]} -eq 0 ] || [ ${#runs[@]} -eq 0 ] || [ -z "$period_ns" ]; then
  echo "BENCH FAIL design.json does not give the design, the bench, its runs and the first clock"
  exit 1
fi

packages=()
others=()
for file in "${design[@]}" "${bench[@]}"; do
  if [ ! -f "$file" ]; then
    echo "BENCH FAIL design file $file is missing"
    exit 1
  fi
done
for file in "${design[@]}"; do
  if grep -q '^\s*package\b' "$file"; then packages+=("$file"); else others+=("$file"); fi
done

models=(tb/macros/*.sv)
for macro in fakeram7_128x64 fakeram7_256x32 fakeregfile_32x46; do
  if [ ! -f "tb/macros/$macro.sv" ]; then
    echo "BENCH FAIL no model tb/macros/$macro.sv"
    exit 1
  fi
done

# The clock gate cell's function, from its Liberty: GCLK = CLK and a latch of (ENA or SE)
# that is open while CLK is low. Sign-off makes its own model of every kit cell.
cat > "$out/cells.sv" <<'CELLS'
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
CELLS

start=$(date +%s.%N)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -j 4 \
  --x-initial unique --x-assign unique \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --Mdir "$out/obj" --top-module samarkand_dsm_tb -o bench \
  -I"$rtl_dir" "${packages[@]}" "${others[@]}" "$out/cells.sv" "${models[@]}" "${bench[@]}" \
  > "$out/build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -m 5 -E '%Error|error:' "$out/build.log"
  echo "BENCH FAIL the bench does not build; see $out/build.log"
  exit 1
fi
printf 'built in %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

failed=0
total=0
ran=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  if [ $# -gt 0 ]; then
    wanted=0
    for word in "$@"; do
      case "$name" in "test=$word"*) wanted=1 ;; esac
    done
    [ $wanted -eq 1 ] || continue
  fi
  log="$out/run.$name.log"
  ran=$((ran + 1))
  begin=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 600 "$out/obj/bench" +verilator+seed+1 $run ${BENCH_PLUSARGS:-} "+period_ns=$period_ns" > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v -E '^\s*$|^FIGURE |^- (Verilator|S i m|.*: Verilog )' "$log" | tail -n 1)
  if grep -q 'BENCH FAIL' "$log" || grep -q -E '%(Error|Fatal)' "$log" || [ "$last" != "BENCH PASS" ] || [ $code -ne 0 ]; then
    verdict="FAIL"
    failed=$((failed + 1))
  else
    verdict="PASS"
  fi
  figures=$(grep '^FIGURE ' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  printf '%-28s %s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$figures"
  if [ "$verdict" = FAIL ]; then
    grep -m 3 'BENCH FAIL' "$log" | sed 's/^/    /'
  fi
done
if [ "$ran" -eq 0 ]; then
  echo "BENCH FAIL no run matches $*"
  failed=1
fi
printf 'runs together: %.1f s (40 s at most)\n' "$total"
if [ "$(echo "$total > 40" | bc)" -eq 1 ]; then
  echo "BENCH FAIL the runs take more than 40 s together"
  failed=$((failed + 1))
fi
[ $failed -eq 0 ] && echo "BENCH PASS" || echo "BENCH FAIL $failed runs"
[ $failed -eq 0 ]
