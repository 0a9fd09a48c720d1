#!/bin/sh
# Usage: run.sh [OUT_DIR] [PATCH TRACE [PLUSARG] | PATCH --same], TRACE being a file of tests/cases. Exits 0 only when
# every mutant changes the ports of stq_top on its case, and drain_count.patch leaves them as they are.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/mutant_ports}
python=${PYTHON_EXE:-python3}
jobs=${JOBS:-2}
timeout=${TIMEOUT:-600}

# Each mutant patch with the case that shows it, and a plusarg of the bound modules where the case needs one
cases="cancel_owed_other.patch:ports_cancel_owed_other.txt clear_urgent_through.patch:ports_clear_beside_stores.txt
       marker_retired.patch:ports_marker_retired.txt reset_stage_bypass.patch:ports_walk_claim.txt:test_mode
       line_left_flight.patch:ports_last_line_flight.txt map_gate.patch:ports_map_gate.txt
       cancel_decode.patch:ports_cancel.txt"
# A mutant that cannot change the ports
unseen="drain_count.patch"
if [ -n "$2" ]; then
  patch_path="$(cd "$(dirname "$2")" && pwd)/$(basename "$2")"
  if [ "$3" = "--same" ]; then
    cases=""
    unseen=$patch_path
  else
    cases="$patch_path:$3${4:+:$4}"
    unseen=""
  fi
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
      "$here/ports.vlt" $sources $models $bench "$here/ports.sv" "$here/start.sv" "$here/test_mode.sv" > "$out/$1/build.log" 2>&1; then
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

# A run ends with the testbench's verdict, or it has failed. Its log and port dump are named after the run.
replay() {
  build_name=$1
  run=$2
  shift 2
  log=$out/$build_name/$run.log
  status=0
  timeout "$timeout" "$out/$build_name/obj/stq_tb" "$@" +ports_vcd="$out/$build_name/$run.vcd" > "$log" 2>&1 \
    || status=$?
  verdict=$(grep -E -o '^BENCH (PASS|FAIL)' "$log" | tail -1)
  if [ -z "$verdict" ]; then
    tail -5 "$log"
    echo "FAIL: $build_name on $run ended without a verdict (exit $status)"
    exit 1
  fi
}

# The RTL must pass every run that a mutant is compared on.
replay_rtl() {
  if [ ! -f "$out/rtl/$1.vcd" ]; then
    replay rtl "$@"
    if [ "$verdict" != "BENCH PASS" ]; then
      tail -5 "$log"
      echo "FAIL: the RTL fails $1"
      exit 1
    fi
  fi
}

# Port dumps of the RTL and of a mutant: status 0 when they differ, 1 when they are equal
compare() {
  status=0
  $python "$here/compare.py" "$1" "$2" || status=$?
  if [ $status -gt 1 ]; then
    echo "FAIL: $1 and $2 cannot be compared"
    exit 1
  fi
}

for pair in $cases; do
  patch=${pair%%:*}
  trace=$(echo "$pair" | cut -d: -f2)
  if [ ! -f "$patch" ] && [ ! -f "$here/$patch" ] || [ ! -f "tests/cases/$trace" ]; then
    echo "FAIL: $patch or tests/cases/$trace is missing"
    exit 1
  fi
done
for patch in $unseen; do
  if [ ! -f "$patch" ] && [ ! -f "$here/$patch" ]; then
    echo "FAIL: $patch is missing"
    exit 1
  fi
done

rm -rf "$out"
mkdir -p "$out/rtl"
cp -r "$root/rtl" "$out/rtl/rtl"
build rtl

# MUTANTS THAT A CASE SHOWS
failed=0
changed=0
unchanged=0
for pair in $cases; do
  patch=${pair%%:*}
  trace=$(echo "$pair" | cut -d: -f2)
  option=$(echo "$pair" | cut -s -d: -f3)
  run=${trace%.txt}${option:+_$option}
  mutant "$patch"
  replay_rtl "$run" +test=traces +trace="$trace" ${option:++$option}
  replay "$name" "$run" +test=traces +trace="$trace" ${option:++$option}
  echo "$name on $trace${option:+ with +$option} (testbench on the mutant: $verdict)"
  compare "$out/rtl/$run.vcd" "$out/$name/$run.vcd"
  if [ $status -eq 1 ]; then
    echo "FAIL: $name leaves the ports of stq_top as they are on $trace"
    failed=1
  else
    changed=$((changed + 1))
  fi
done

# MUTANT THAT CANNOT CHANGE THE PORTS
# While the bank is in reset its walk stays idle and the drain queue pops its head at every edge, so a count
# left without reset is 0 after at most seven edges. The bank sees at least 16 edges of each reset, so the mutant
# must match the RTL on the core reset run, where resets meet queued drains, and after the first reset from
# each start value of the count (start.sv).
for patch in $unseen; do
  mutant "$patch"
  replay_rtl core_reset +test=core_reset
  replay_rtl ports_walk_claim +test=traces +trace=ports_walk_claim.txt
  replay "$name" core_reset +test=core_reset
  echo "$name on the core reset run (testbench on the mutant: $verdict)"
  compare "$out/rtl/core_reset.vcd" "$out/$name/core_reset.vcd"
  same=$status
  for value in 1 2 3 4 5 6 7; do
    replay "$name" "start_$value" +test=traces +trace=ports_walk_claim.txt +drain_count_start=$value
    echo "$name on ports_walk_claim.txt from a count of $value (testbench on the mutant: $verdict)"
    compare "$out/rtl/ports_walk_claim.vcd" "$out/$name/start_$value.vcd"
    same=$((same * status))
  done
  if [ $same -eq 0 ]; then
    echo "FAIL: $name changes the ports of stq_top"
    failed=1
  else
    unchanged=$((unchanged + 1))
  fi
done

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "PASS: ports changed by $changed mutants on their cases and left as they are by $unchanged"
