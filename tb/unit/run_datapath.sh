#!/bin/bash
# unit benches of the interpolators, the NCO and mixer and the modulator, bit-exact against the model
#   tb/unit/run_datapath.sh                    every unit
#   tb/unit/run_datapath.sh modulator mixer    the named units (first, second, mixer, datapath, modulator)
#   DATAPATH_RTL=dir DATAPATH_BUILD=dir        design files from dir instead of rtl/, build in another folder
set -u
cd "$(dirname "$0")/../.."
design=${DATAPATH_RTL:-rtl}
out=${DATAPATH_BUILD:-build/datapath}/unit
vectors=${DATAPATH_BUILD:-build/datapath}/vectors
units=${*:-first second mixer datapath modulator}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$out"
python3 tb/unit/datapath_vectors.py --out "$vectors" || { echo "FAIL vectors"; exit 1; }

rtl="$design/halfband_coefficients.sv $design/halfband_branch.sv $design/halfband_first.sv $design/halfband_second.sv \
     $design/nco_phase.sv $design/slot_mixer.sv $design/sine_table.sv $design/nco_mixer.sv tb/macros/fakeram7_256x32.sv"
loop="$design/modulator_slot.sv $design/modulator_far.sv $design/modulator.sv $design/clock_gate.sv $cells"
failed=0
results=()

wanted() {
  case " $units " in *" $1 "*) return 0 ;; esac
  return 1
}

build() {
  local name=$1 top=$2
  shift 2
  verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTHEXPAND -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-SPECIFYIGN \
    --top-module "$top" -Mdir "$out/$name" -o "$name" $rtl "tb/unit/$top.sv" "$@" \
    > "$out/$name.build.log" 2>&1 || { results+=("FAIL $name: build"); failed=1; return 1; }
}

run() {
  local name=$1 log=$2
  shift 2
  local line
  line=$("$out/$name/$name" "$@" 2>&1 | tee "$out/$log.log" | grep -E '^(PASS|FAIL)' | tail -1)
  [ -n "$line" ] || line="FAIL $log: no verdict"
  results+=("$line")
  case "$line" in PASS*) ;; *) failed=1 ;; esac
}

if wanted first; then
  for taps in 23 27 31 35 39 43 47; do
    build "first_$taps" halfband_first_tb -GTaps=$taps && run "first_$taps" "first_$taps" "+vectors=$vectors/first_$taps"
  done
fi
if wanted second; then
  build second halfband_second_tb && run second second "+vectors=$vectors/second"
fi
if wanted mixer; then
  build mixer nco_mixer_tb && { run mixer mixer_sine "+vectors=$vectors/mixer_sine"; run mixer mixer_random "+vectors=$vectors/mixer_random"; }
fi
if wanted datapath || wanted modulator; then
  if build datapath datapath_tb $loop; then
    wanted datapath && run datapath datapath "+vectors=$vectors/datapath"
    wanted modulator && run datapath modulator "+vectors=$vectors/modulator" +modulator
  fi
fi

printf '%s\n' "${results[@]}"
[ "$failed" = 0 ] && [ ${#results[@]} -gt 0 ] && echo "UNIT PASS" || echo "UNIT FAIL"
[ "$failed" = 0 ] && [ ${#results[@]} -gt 0 ]
