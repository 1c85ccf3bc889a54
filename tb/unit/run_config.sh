#!/bin/sh
# builds and runs the configuration unit bench, one run per test
# (CONFIG_RTL=dir takes the design files from dir, CONFIG_BUILD=dir builds there)
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${CONFIG_RTL:-$root/rtl}
build=${CONFIG_BUILD:-$root/build/config/unit}
synchronizer=${SYNCHRONIZER:-$rtl/bit_synchronizer.sv}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tests=${*:-registers first_cycle bridge store band tables}

for file in "$synchronizer" "$cells"; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing $file"
    exit 1
  fi
done

mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --top-module config_tb --Mdir "$build/obj" -o config_tb \
  "$root/tb/unit/config_tb.sv" \
  "$rtl/ahb_slave.sv" "$rtl/config_bridge_host.sv" "$rtl/status_register.sv" \
  "$rtl/config_bridge_core.sv" "$rtl/core_config.sv" "$rtl/coefficient_store.sv" \
  "$rtl/coefficient_macro.sv" "$rtl/clock_gate.sv" "$synchronizer" \
  "$root/tb/macros/fakeram7_128x64.sv" "$cells" > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$build/build.log"
  echo "FAIL build"
  exit 1
fi

status=0
for test in $tests; do
  "$build/obj/config_tb" +verilator+quiet +test=$test > "$build/$test.log" 2> "$build/$test.err"
  # the simulator's own closing lines start with a dash
  if [ "$(grep -v '^- ' "$build/$test.log" | tail -1)" = "BENCH PASS" ]; then
    echo "PASS $test"
  else
    grep "^FAIL" "$build/$test.log" | head -10
    echo "FAIL $test"
    status=1
  fi
done
exit $status
