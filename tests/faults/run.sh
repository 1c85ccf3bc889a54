#!/bin/bash
# Plants each fault of the fault list in its own copy of the RTL and runs the bench runs named
# for it. Passes only when the unmodified RTL passes every named run and every fault fails one.
#   tests/faults/run.sh                  every fault
#   tests/faults/run.sh prefetch_19      the faults whose names start with these words
#   FAULTS_LIST=file FAULTS_RTL=dir      another list, or faults planted in a copy of another folder
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
list=${FAULTS_LIST:-tests/faults/faults.list}
source_rtl=${FAULTS_RTL:-rtl}
work=build/faults
mkdir -p "$work"
report=$work/report.txt
: > "$report"

say() {
  echo "$*" | tee -a "$report"
}

if [ ! -f "$list" ] || [ ! -d "$source_rtl" ]; then
  say "FAULTS FAIL no fault list $list or no RTL in $source_rtl"
  exit 1
fi

# the list: blocks of name, fault, file, change and runs lines, one block per fault
names=()
descriptions=()
files=()
changes=()
runs=()
while IFS= read -r line || [ -n "$line" ]; do
  case "$line" in
    name:*) names+=("$(echo "${line#name:}" | sed 's/^ *//')"); descriptions+=(""); files+=(""); changes+=(""); runs+=("") ;;
    fault:*) descriptions[${#names[@]}-1]=$(echo "${line#fault:}" | sed 's/^ *//') ;;
    file:*) files[${#names[@]}-1]=$(echo "${line#file:}" | sed 's/^ *//') ;;
    change:*) changes[${#names[@]}-1]=$(echo "${line#change:}" | sed 's/^ *//') ;;
    runs:*) runs[${#names[@]}-1]=$(echo "${line#runs:}" | sed 's/^ *//') ;;
    ''|'#'*) ;;
    *) say "FAULTS FAIL unparsed line in $list: $line"; exit 1 ;;
  esac
done < "$list"

selected=()
for index in "${!names[@]}"; do
  if [ -z "${descriptions[$index]}" ] || [ -z "${files[$index]}" ] || [ -z "${changes[$index]}" ] || [ -z "${runs[$index]}" ]; then
    say "FAULTS FAIL fault ${names[$index]} lacks its fault, file, change or runs line"
    exit 1
  fi
  if [ $# -eq 0 ]; then
    selected+=("$index")
  else
    for word in "$@"; do
      case "${names[$index]}" in "$word"*) selected+=("$index"); break ;; esac
    done
  fi
done
if [ ${#selected[@]} -eq 0 ]; then
  say "FAULTS FAIL no fault matches $*"
  exit 1
fi

# Runs the named runs against the RTL in folder; writes one line per run to folder/verdicts:
# the run, PASS or FAIL, and the first failing check. A bench that does not build is BUILD.
run_benches() {
  local folder=$1
  shift
  local top=() config=() datapath=() item name log line
  for item in "$@"; do
    case "$item" in
      bench:*) top+=("${item#bench:}") ;;
      config:*) config+=("${item#config:}") ;;
      datapath:*) datapath+=("${item#datapath:}") ;;
      *) echo "$item BUILD unknown bench" >> "$folder/verdicts"; return ;;
    esac
  done
  : > "$folder/verdicts"

  if [ ${#top[@]} -gt 0 ]; then
    BENCH_RTL="$folder/rtl" BENCH_OUT="$folder/bench" tb/run_bench.sh "${top[@]}" > "$folder/bench.log" 2>&1
    if grep -q 'the bench does not build' "$folder/bench.log"; then
      for name in "${top[@]}"; do echo "bench:$name BUILD see $folder/bench/build.log" >> "$folder/verdicts"; done
    else
      for name in "${top[@]}"; do
        line=$(grep -E "^test=$name[ ,]" "$folder/bench.log" | head -1)
        log=$(ls "$folder/bench/run.test=$name"*.log 2>/dev/null | head -1)
        case "$line" in
          *" PASS "*) echo "bench:$name PASS" >> "$folder/verdicts" ;;
          *" FAIL "*) echo "bench:$name FAIL $(grep -m 1 'BENCH FAIL' "$log" | sed 's/^BENCH FAIL //')" >> "$folder/verdicts" ;;
          *) echo "bench:$name FAIL no verdict" >> "$folder/verdicts" ;;
        esac
      done
    fi
  fi

  if [ ${#config[@]} -gt 0 ]; then
    CONFIG_RTL="$root/$folder/rtl" CONFIG_BUILD="$root/$folder/config" tb/unit/run_config.sh "${config[@]}" \
      > "$folder/config.log" 2>&1
    if grep -q '^FAIL build' "$folder/config.log"; then
      for name in "${config[@]}"; do echo "config:$name BUILD see $folder/config/build.log" >> "$folder/verdicts"; done
    else
      for name in "${config[@]}"; do
        if grep -q "^PASS $name\$" "$folder/config.log"; then
          echo "config:$name PASS" >> "$folder/verdicts"
        else
          echo "config:$name FAIL $(grep -m 1 '^FAIL' "$folder/config/$name.log" 2>/dev/null | sed 's/^FAIL [0-9]*: //')" >> "$folder/verdicts"
        fi
      done
    fi
  fi

  if [ ${#datapath[@]} -gt 0 ]; then
    DATAPATH_RTL="$folder/rtl" DATAPATH_BUILD="$folder/datapath" tb/unit/run_datapath.sh "${datapath[@]}" \
      > "$folder/datapath.log" 2>&1
    for name in "${datapath[@]}"; do
      line=$(grep -E "^(PASS|FAIL) $name[ :]" "$folder/datapath.log" | head -1)
      case "$line" in
        PASS*) echo "datapath:$name PASS" >> "$folder/verdicts" ;;
        *build*) echo "datapath:$name BUILD see $folder/datapath/unit" >> "$folder/verdicts" ;;
        FAIL*) echo "datapath:$name FAIL $(grep -m 1 '^mismatch' "$folder/datapath/unit/$name.log" 2>/dev/null)" >> "$folder/verdicts" ;;
        *) echo "datapath:$name FAIL no verdict" >> "$folder/verdicts" ;;
      esac
    done
  fi
}

# unmodified RTL: every run named by a selected fault must pass
all_runs=$(for index in "${selected[@]}"; do echo "${runs[$index]}"; done | tr ' ' '\n' | sort -u | tr '\n' ' ')
baseline=$work/unmodified
rm -rf "$baseline"
mkdir -p "$baseline"
cp -r "$source_rtl" "$baseline/rtl"
# shellcheck disable=SC2086
run_benches "$baseline" $all_runs
failed=0
say "unmodified RTL:"
while read -r run verdict detail; do
  say "  $run $verdict $detail"
  [ "$verdict" = PASS ] || failed=1
done < "$baseline/verdicts"
if [ $failed -ne 0 ]; then
  say "FAULTS FAIL the unmodified RTL does not pass every run"
  exit 1
fi

for index in "${selected[@]}"; do
  name=${names[$index]}
  folder=$work/$name
  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r "$source_rtl" "$folder/rtl"
  target=$folder/rtl/${files[$index]}
  if [ ! -f "$target" ]; then
    say "$name: FAIL no file ${files[$index]}"
    failed=1
    continue
  fi
  perl -0pi -e "${changes[$index]}" "$target"
  if cmp -s "$target" "$source_rtl/${files[$index]}"; then
    say "$name: FAIL the change matches nothing in ${files[$index]}"
    failed=1
    continue
  fi
  diff -u "$source_rtl/${files[$index]}" "$target" > "$folder/fault.diff"

  # shellcheck disable=SC2086
  run_benches "$folder" ${runs[$index]}
  caught=""
  built=1
  while read -r run verdict detail; do
    [ "$verdict" = BUILD ] && built=0
    if [ "$verdict" = FAIL ] && [ -z "$caught" ]; then caught="$run: $detail"; fi
  done < "$folder/verdicts"
  if [ $built -eq 0 ]; then
    say "$name: FAIL the planted RTL does not build ($(grep -m 1 BUILD "$folder/verdicts"))"
    failed=1
  elif [ -z "$caught" ]; then
    say "$name: FAIL no run fails ($(tr '\n' ' ' < "$folder/verdicts"))"
    failed=1
  else
    say "$name: caught, $(grep -c ' FAIL' "$folder/verdicts") of $(wc -l < "$folder/verdicts") runs fail; first $caught"
  fi
done

if [ $failed -eq 0 ]; then
  say "FAULTS PASS"
else
  say "FAULTS FAIL"
fi
exit $failed
