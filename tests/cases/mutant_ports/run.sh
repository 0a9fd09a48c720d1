#!/bin/sh
# Usage: run.sh [OUT_DIR] [PATCH TRACE], TRACE being a file of tests/cases. Exits 0 only when every mutant changes
# the ports of stq_top on its case.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/mutant_ports}
python=${PYTHON_EXE:-python3}
jobs=${JOBS:-2}
timeout=${TIMEOUT:-600}

# Each mutant patch with the case that shows it
cases="walk_claim.patch:ports_walk_claim.txt yield_retired.patch:ports_yield_retired.txt set_done.patch:ports_set_pace.txt"
if [ -n "$2" ]; then
  cases="$(cd "$(dirname "$2")" && pwd)/$(basename "$2"):$3"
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
design=$($python -c 'import json; print(" ".join(json.load(open("designs/stq_top.json"))["files"]))')
bench=$($python -c 'import json; print(" ".join(json.load(open("designs/stq_top.json"))["bench"]["files"]))')

# BUILD
# The cases run for a few hundred cycles, so the C++ is compiled without optimization, which builds in about a
# minute. Tracing is limited to the port dump by ports.vlt.
build() {
  sources=$(echo "$design" | sed -E "s#(^| )rtl/#\\1$out/$1/rtl/#g")
  if ! verilator --binary --timing --trace -Wno-fatal --top-module stq_tb --timescale 1ns/1ps -DFUNCTIONAL \
      -j "$jobs" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$out/$1/obj" -o stq_tb \
      "$here/ports.vlt" $sources $models $bench "$here/ports.sv" > "$out/$1/build.log" 2>&1; then
    tail -20 "$out/$1/build.log"
    echo "FAIL: the testbench of $1 does not build"
    exit 1
  fi
}

# A run ends with the testbench's verdict, or it has failed.
replay() {
  log=$out/$1/${2%.txt}.log
  status=0
  timeout "$timeout" "$out/$1/obj/stq_tb" +test=traces +trace="$2" +ports_vcd="$out/$1/${2%.txt}.vcd" \
    > "$log" 2>&1 || status=$?
  verdict=$(grep -E -o '^BENCH (PASS|FAIL)' "$log" | tail -1)
  if [ -z "$verdict" ]; then
    tail -5 "$log"
    echo "FAIL: $1 on $2 ended without a verdict (exit $status)"
    exit 1
  fi
}

for pair in $cases; do
  patch=${pair%%:*}
  trace=${pair#*:}
  if [ ! -f "$patch" ] && [ ! -f "$here/$patch" ] || [ ! -f "tests/cases/$trace" ]; then
    echo "FAIL: $patch or tests/cases/$trace is missing"
    exit 1
  fi
done

rm -rf "$out"
mkdir -p "$out/rtl"
cp -r "$root/rtl" "$out/rtl/rtl"
build rtl

failed=0
for pair in $cases; do
  patch=${pair%%:*}
  trace=${pair#*:}
  case $patch in
    /*) ;;
    *) patch=$here/$patch ;;
  esac
  name=$(basename "$patch" .patch)
  mkdir -p "$out/$name"
  cp -r "$root/rtl" "$out/$name/rtl"
  if ! patch -s -p0 -d "$out/$name" < "$patch"; then
    echo "FAIL: $patch does not apply"
    exit 1
  fi
  build "$name"

  replay rtl "$trace"
  if [ "$verdict" != "BENCH PASS" ]; then
    tail -5 "$log"
    echo "FAIL: the RTL fails $trace"
    exit 1
  fi
  replay "$name" "$trace"
  mutant_verdict=$verdict

  echo "$name on $trace (testbench on the mutant: $mutant_verdict)"
  status=0
  $python "$here/compare.py" "$out/rtl/${trace%.txt}.vcd" "$out/$name/${trace%.txt}.vcd" || status=$?
  if [ $status -eq 1 ]; then
    echo "FAIL: $name leaves the ports of stq_top as they are on $trace"
    failed=1
  elif [ $status -ne 0 ]; then
    echo "FAIL: the port dumps of $trace cannot be compared"
    exit 1
  fi
done

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "PASS: every mutant changes the ports"
