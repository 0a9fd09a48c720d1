#!/bin/sh
# Usage: run.sh [OUT_DIR] [PATCH TRACE [PLUSARG]], TRACE being a file of tests/cases. Exits 0 only when the
# testbench of the bank's extra bench passes each case on the RTL and fails it on the case's mutant patch.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/bank_survivors}
python=${PYTHON_EXE:-python3}
jobs=${JOBS:-2}
timeout=${TIMEOUT:-600}

# Each mutant patch with its case and the plusarg that the case needs, as in the extra bench
cases="../mutant_ports/line_left_flight.patch:bank_survivors/report_last_line.txt
       yield_spent.patch:bank_survivors/yield_burst.txt:stall_free_requests=77
       stores_full.patch:bank_survivors/yield_full_queue.txt:stall_free_requests=90"
if [ -n "$2" ]; then
  patch_path="$(cd "$(dirname "$2")" && pwd)/$(basename "$2")"
  cases="$patch_path:$3${4:+:$4}"
fi

if [ -z "$PDK_ROOT" ]; then
  echo "FAIL: PDK_ROOT is not set"
  exit 1
fi
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
for sram in RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist; do
  models="$models $kit/sg13g2_sram/verilog/$sram.v"
done
cd "$root"

# The RTL of the top around the bank, then the bench files of the bank's extra bench with the case checks
files=$($python -c '
import json, tomllib
design = json.load(open("designs/stq_top.json"))["files"]
extra = tomllib.load(open("signoff/stq_bank.toml", "rb"))["extra_bench"][0]["files"]
print(" ".join(design + [f for f in extra if not f.startswith("rtl/")]))')
for check in report_order.sv stall_free.sv; do
  case " $files " in
    *" tests/cases/bank_survivors/$check "*) ;;
    *) echo "FAIL: tests/cases/bank_survivors/$check is not in the extra bench of signoff/stq_bank.toml"; exit 1 ;;
  esac
done

# BUILD
# The cases run for a few hundred cycles, so the C++ is compiled without optimization.
build() {
  sources=$(echo "$files" | sed -E "s#(^| )rtl/#\\1$out/$1/rtl/#g")
  if ! verilator --binary --timing -Wno-fatal --top-module stq_tb --timescale 1ns/1ps -DFUNCTIONAL \
      -j "$jobs" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$out/$1/obj" -o stq_tb \
      $models $sources > "$out/$1/build.log" 2>&1; then
    tail -20 "$out/$1/build.log"
    echo "FAIL: the testbench of $1 does not build"
    exit 1
  fi
}

# A copy of the RTL with the patch applied, built
mutant() {
  case $1 in
    /*) patch=$1 ;;
    *) patch=$here/$1 ;;
  esac
  name=$(basename "$patch" .patch)
  mkdir -p "$out/$name"
  cp -r "$root/rtl" "$out/$name/rtl"
  if ! patch -s -p0 -d "$out/$name" < "$patch"; then
    echo "FAIL: $patch does not apply"
    exit 1
  fi
  build "$name"
}

# A run passes when it ends with BENCH PASS and exit 0 and prints no error. The reason is the first error.
replay() {
  log=$out/$1/$2.log
  build_name=$1
  shift 2
  status=0
  timeout "$timeout" "$out/$build_name/obj/stq_tb" "$@" +verilator+seed+1 +verilator+rand+reset+1 +period_ns=7.518 \
    > "$log" 2>&1 || status=$?
  verdict=$(grep -E -o '^BENCH (PASS|FAIL)' "$log" | tail -1)
  reason=$(grep -E -m 1 '%Error|BENCH FAIL' "$log" | cut -c1-240 || true)
  if [ "$verdict" = "BENCH PASS" ] && [ $status -eq 0 ] && [ -z "$reason" ]; then
    passed=1
  else
    passed=0
    [ -n "$verdict" ] || verdict="no verdict (exit $status)"
    [ -n "$reason" ] || reason=$(tail -1 "$log")
  fi
}

for triple in $cases; do
  patch=${triple%%:*}
  trace=$(echo "$triple" | cut -d: -f2)
  if { [ ! -f "$patch" ] && [ ! -f "$here/$patch" ]; } || [ ! -f "tests/cases/$trace" ]; then
    echo "FAIL: $patch or tests/cases/$trace is missing"
    exit 1
  fi
done

rm -rf "$out"
mkdir -p "$out/rtl"
cp -r "$root/rtl" "$out/rtl/rtl"
build rtl

failed=0
caught=0
for triple in $cases; do
  patch=${triple%%:*}
  trace=$(echo "$triple" | cut -d: -f2)
  option=$(echo "$triple" | cut -s -d: -f3)
  run=$(basename "$trace" .txt)
  arguments="+test=traces +trace=$trace${option:+ +$option}"
  replay rtl "$run" $arguments
  if [ $passed -ne 1 ]; then
    echo "FAIL: the RTL fails $trace: $verdict, $reason"
    failed=1
    continue
  fi
  mutant "$patch"
  replay "$name" "$run" $arguments
  if [ $passed -eq 1 ]; then
    echo "FAIL: $name passes $trace"
    failed=1
  else
    echo "$name on $trace: $verdict, $reason"
    caught=$((caught + 1))
  fi
done

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "PASS: the RTL passes every case and $caught mutants fail theirs"
